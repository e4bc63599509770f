# laypnr options for the layout stages

# Build the latency set on a clock pin as skew, which puts the SRAM clock pins ahead of the registers.
# Bound the skew, or the tree builder spends it on data paths.
set clock_tree_options {-latency_as_skew -max_skew 0.15}

# Estimate wires from the kit's extraction rules. With set_wire_rc alone the long trunks between the bands
# read about half their extracted capacitance, so a tree balanced on them came apart once routed.
set_extraction_rules_file $extraction_rules

# Let the clock nets route first, each within 750 um of its pins' half perimeter, which takes in the way round to
# the nearest channel or strip end. Behind the signals that crowd the channels, trunks across a strip pair had gone
# round by up to 1.6 mm and come out late.
proc hold_clock_routes {block} {
    set units [$block getDbUnitsPerMicron]
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
        set_net_routing -max_length [expr {round($half_perimeter + 750)}] [$net getName]
        incr held
    }
    puts "clock tree: $held clock nets held to short routes"
}
