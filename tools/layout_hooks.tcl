# laypnr options for the layout stages

# Build the latency set on a clock pin as skew, which puts the SRAM clock pins ahead of the registers.
# Bound the skew, or the tree builder spends it on data paths. Aim the leaves at a slew of 0.15 ns, sign-off's
# clock slew limit at typ, which the slow corner's estimate meets there with margin, and build with buffers
# alone. Left to the library's pace (0.104 ns), the builder drove the leaves with inv_4, whose 11 fF inputs
# took buf_16 above them and inverters for the polarity; with the slew aim alone it took inv_2 leaves. On one
# placement the tree drew 9.4 mW at typ with every gate open, and 8.3 mW with these options. With the memory
# test's 37 gates and 900 more registers, a skew bound of 0.15 ns had the builder pad the open decoder branches
# and the root: the tree drew 8.3 mW in the functional peak at typ, and 6.3 mW with 0.25 ns on the same
# placement, with sign-off's setup and hold still met at every corner.
set clock_tree_options {-latency_as_skew -max_skew 0.25 -max_slew 0.15 -no_inverters}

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
