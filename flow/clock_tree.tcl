# Clock tree

source flow/corners.tcl
open_libraries placed
read_modes func

# Options of the tree builder and estimates that only the layout tool's own hook names
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
estimate_parasitics -placement

set block [ord::get_db_block]

# Find the SRAM clock pins, each behind its port's clock gate
set sram_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[$block findInst [get_name [get_property $pin instance]]] getMaster] isBlock]} {
        lappend sram_clock_pins $pin
    }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins"
if {[llength $sram_clock_pins] == 0} {
    error "clock tree: no SRAM clock pin found"
}

# Clock the SRAMs ahead of the registers. The earlier edge adds to the read margin of the 5.6 ns access and
# takes up most of the 0.95 to 1.05 ns hold at the SRAM inputs, and is paid for in setup at the SRAM inputs,
# where the row update writes back within the cycle of its reads. A larger advance for the read ports alone
# needs a deeper register tree, which draws more power.
set sram_clock_advance 0.7
set_clock_latency -[expr {$sram_clock_advance}] $sram_clock_pins

# Build one tree for clk, and one for pclk behind the APB clock multiplexer, within the fanout limit of 8.
# Keep each leaf cluster within 200 um, less than the 278 um of a strip pair: clustered by distance alone, a leaf
# can take registers on both sides of a pair, and its net then routes round the macros and breaks the clock slew
# limit.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 200 {*}$clock_tree_options
unset_clock_latency $sram_clock_pins

# Keep clk's root buffer within 300 um of its port. The tree builder can put the root among the sinks, and the
# port then drives the long wire to it. A timing model holds that wire's delay at the port's own driving cell, so
# a long one puts the model's clk groups far from the flat layout's. A root farther than 300 um moves to the
# port's row, onto the supply strap nearest the pin that has straps of the other rail on both sides: the root
# draws more current than any other cell, which then goes up one rail's via stack under it and splits between
# two stacks of the other, where at the core's edge a rail is fed from one side only.
proc strap_centres {net y} {
    set core [[ord::get_db_block] getCoreArea]
    set centres {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE"
                && [$sbox yMin] <= $y && [$sbox yMax] >= $y && [$sbox xMin] >= [$core xMin] && [$sbox xMax] <= [$core xMax]} {
                lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
    error "clock tree: no root buffer clkbuf_0_clk"
}
set units [$block getDbUnitsPerMicron]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
lassign [$root getLocation] root_x root_y
set root_distance [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($units)}]
if {$root_distance > 300} {
    set centres [dict create VDD [strap_centres [$block findNet VDD] $port_y] VSS [strap_centres [$block findNet VSS] $port_y]]
    set best {}
    foreach {own other} {VDD VSS VSS VDD} {
        foreach x [dict get $centres $own] {
            set west 0
            set east 0
            foreach other_x [dict get $centres $other] {
                incr west [expr {$other_x < $x}]
                incr east [expr {$other_x > $x}]
            }
            if {$west && $east && ($best eq "" || abs($x - $port_x) < abs($best - $port_x))} {
                set best $x
            }
        }
    }
    if {$best eq ""} {
        error "clock tree: no supply strap on clk's row with straps of the other rail on both sides"
    }
    set width [[$root getMaster] getWidth]
    $root setLocation [expr {$best - $width / 2}] $port_y
    detailed_placement
    lassign [$root getLocation] root_x root_y
    puts [format "clock tree: clk's root moved from %.1f um of its port to (%.2f, %.2f), on the strap at %.2f um" \
        $root_distance [expr {$root_x / double($units)}] [expr {$root_y / double($units)}] [expr {$best / double($units)}]]
} else {
    puts [format "clock tree: clk's root %.1f um from its port" $root_distance]
}

# Give the tree's nets the routing that the hook asks for
if {[info procs hold_clock_routes] ne ""} {
    hold_clock_routes $block
}

# Count the tree
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_cells
    }
}
puts "clock tree: $tree_cells tree cells"

save_stage tree
