# Routed ECO

source flow/corners.tcl
open_libraries routed
set ::clock_tree_built 1
read_modes $modes
read_corner_spefs routed $modes

set block [ord::get_db_block]

source flow/eco_common.tcl

lassign [count_misses] setup_misses hold_misses slew_misses capacitance_misses
puts "eco: before, $setup_misses setup, $hold_misses hold, $slew_misses slew and $capacitance_misses capacitance misses"
set report [open $build_dir/reports/eco.rpt w]
puts $report "before: setup $setup_misses hold $hold_misses slew $slew_misses capacitance $capacitance_misses"
puts $report [format "before: worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep a margin on setup for the difference between this extraction and sign-off's
set setup_margin 0.1
if {$setup_misses + $hold_misses + $slew_misses + $capacitance_misses > 0 || [sta::worst_slack -max] < $setup_margin} {
    set before [net_pins]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Size and buffer on the extracted wires, with the fill taken out to make room
    remove_fillers
    global_route -start_incremental
    repair_design_all_nets -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.05

    # Legalize only new and resized cells, with every other cell held where it is
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Fill the rows again before routing, decap cells where they fit, so that the router works around them
    filler_placement $physical_cells
    global_connect

    route_changed_nets $before $report $build_dir/reports/eco_drc.rpt
    check_placement -verbose
}

finish_stage repaired $report "eco"
