include = ["signoff/thornbill_ecc.limits.toml", "signoff/thornbill_ecc_design.toml"]
name = "thornbill_ecc"
design = "design.json"

# The build folder, which a run on another build can name with -D build=FOLDER
[vars]
build = "build"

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

# Release 5.2's block is a new layout that the chip top takes as a drop-in for release 4.0's: its ports, pin
# shapes, pin order and outline are those of release 4.0's final layout, as the committed DEF of its pins holds
# them
[frozen]
start = "signoff/release_4_0_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 5.2's block replaces release 4.0's in the chip top without a change to its abstract pins or outline"

# The 160 MHz speed grade of release 3.0, kept: the core clock of func at 6.25 ns, inside the specification's
# longest period of 7.5 ns
[[goal]]
figure = "period_ns"
max = 6.25

# Power of the sign-off workload at 160 MHz: release 2.0's energy a page, held within 5%
[[goal]]
figure = "power_mw"
max = 53.6

# The kit's own technology LEF, which has the TopMetal via arrays and the TopMetal2 spacing table of the grid
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Hand-off views, committed by make views and rebuilt by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "views/*_spares.txt"
built = "$build/handoff/*_spares.txt"
