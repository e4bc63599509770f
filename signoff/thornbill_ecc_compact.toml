include = ["signoff/thornbill_ecc_compact.limits.toml", "signoff/thornbill_ecc_design.toml"]
name = "thornbill_ecc_compact"
design = "design.json"

# The compact derivative builds in a folder of its own below the build folder
[vars]
build = "build/compact"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thornbill_ecc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thornbill_ecc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/thornbill_ecc.sdc"]

# The derivative of releases 5.1 and 5.2 is a layout that the second chip takes as a drop-in for release 5.0's: its
# ports, pin shapes, pin order and outline are those of release 5.0's final layout, which kept release 4.0's
# ports and the edge and order of every pin, as the committed DEF of its pins holds them
[frozen]
start = "signoff/release_5_0_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative of releases 5.1 and 5.2 replaces release 5.0's in the second chip without a change to its abstract pins or outline"

# The compact outline
[[goal]]
figure = "die_area_um2"
max = 2600000

# Release 4.0's speed grade: the core clock of func at 6.25 ns, inside the specification's longest period of 7.5 ns
[[goal]]
figure = "period_ns"
max = 6.25

# Release 4.0's power bound over the sign-off workload at 160 MHz
[[goal]]
figure = "power_mw"
max = 53.6

# The kit's own technology LEF, which has the TopMetal via arrays and the TopMetal2 spacing table of the grid
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Hand-off views of the derivative, committed by make views CONFIG=compact and rebuilt by make handoff
[[rebuilt]]
committed = "views/compact/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "views/compact/*_spares.txt"
built = "$build/handoff/*_spares.txt"
