# Global routing

source flow/corners.tcl
open_libraries cts
set ::clock_tree_built 1
read_modes $modes

# Estimate as the clock tree stage did, with the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Reserve part of the lower layers for pin access. The 20 um channels between the macros of the middle strips
# carry most signals that change band, and with the cuts that suit an open die (0.65 on Metal2, 0.5 on
# Metal3, 0.15 above) they overflowed, so only Metal1 and Metal3 give up a share.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# Close the narrow gaps between strips that lie back to back to signal wires. Each gcell over such a gap is
# mostly macro, and routes squeezed along the gap overflowed its small share of tracks. The gaps stop at the
# macros' own edges, so the channels between the macros of a strip stay open.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set widest_gap [expr {round(2 * $strip_gap * [$block getDbUnitsPerMicron])}]
set strip_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_master} {
        lappend strip_macros [$inst getBBox]
    }
}
set gaps 0
foreach lower $strip_macros {
    foreach upper $strip_macros {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap <= $widest_gap} {
            foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
                odb::dbObstruction_create $block [$tech findLayer $layer] \
                    [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
            }
            incr gaps
        }
    }
}
puts "global route: $gaps gaps between strips closed to signal wires"

# Keep Metal1 wires 0.5 um off every macro. The kit's SRAMs have wide Metal1 at their edges, which their LEF
# shows only as one blanket obstruction, so the router's own spacing let a wire come closer than the 0.22 um
# that rule M1.e asks beside a wide line. The pins are on Metal2 and stay reachable.
set keep_off [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set metal1 [$tech findLayer Metal1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $keep_off}] [expr {$y0 - $keep_off}] $x0 [expr {$y1 + $keep_off}]
    odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $keep_off}] [expr {$x1 + $keep_off}] [expr {$y1 + $keep_off}]
    odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $keep_off}] $x1 $y0
    odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $keep_off}]
}

# Route, and fail on any overflow: the router writes the congestion report only where some is left. The
# last track or two of overflow, at the corners of the macros, depends on the order of the nets, so a route
# that leaves any is tried again with two other seeds.
set congestion_report $build_dir/reports/congestion.rpt
proc route_without_overflow {} {
    global congestion_report block
    foreach seed {0 1 2} {
        if {$seed > 0} {
            set_global_routing_random -seed $seed
        }
        # Drop the markers of the route before. A route that leaves no overflow stores none, and the router
        # would then write the old ones into this route's report, which reads as overflow left.
        set category [$block findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            odb::dbMarkerCategory_destroy $category
        }
        file delete $congestion_report
        global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose
        if {![file exists $congestion_report] || [file size $congestion_report] == 0} {
            puts "global route: no overflow, seed $seed"
            return
        }
        puts "global route: overflow left with seed $seed"
    }
    error "global route: overflow left with every seed, see $congestion_report"
}

# Repair on the global routes, twice, since the first repair moves cells and so the routes: slew and
# capacitance of the long nets that only the routes show, setup only where it fails, since the tree stage left
# margin, and hold with its margin for the SRAM inputs. The margins on slew and capacitance cover what the
# extracted wires add to the estimate; write data fanned out to the three page buffers comes out up to 40% over it.
for {set round 1} {$round <= 2} {incr round} {
    route_without_overflow
    estimate_parasitics -global_routing
    puts "global route: round $round, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
    repair_design_all_nets -slew_margin 30 -cap_margin 20
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0.05
    }
    repair_timing -hold -hold_margin 0.1
    detailed_placement
}

# Route again over the repaired placement, then protect gates from long wires
route_without_overflow
repair_antennas sg13g2_antennanp -ratio_margin 30
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global route: antenna repair left overflow, see $congestion_report"
}
estimate_parasitics -global_routing
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"

# Fill the rows before detailed routing, with decap cells where they fit and plain fill in the rest.
# Placed now, the router keeps its wires clear of the decap cells' Metal1 (rule M1.b).
filler_placement $physical_cells
global_connect
check_placement -verbose

# Report slack; overflow is nil, or the stage has failed
report_scenes $build_dir/reports/global_route.rpt $modes "global route"
report_checks -path_delay max -scenes func_slow -format full -digits 3 >> $build_dir/reports/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/global_route.rpt

save_stage groute
