# Routed ECO

source flow/corners.tcl
open_libraries routed
set ::clock_tree_built 1
read_modes $modes
read_corner_spefs routed $modes

# The SRAMs' BIST inputs take their hold against the port's gated clock, whose late arrival sign-off reads up to
# 0.27 ns later than this extraction does. Give those clock pins 0.2 ns more hold uncertainty in every mode, so
# that the ECO pads their inputs.
foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold 0.2 [get_pins -hierarchical *u_macro/?_BIST_CLK]
}
set_mode [lindex $modes 0]

set block [ord::get_db_block]

# Count the setup, hold, slew and capacitance misses over every scene. Slew and capacitance are counted with
# the mode pins free, as in repair, so that the scan enable nets count too.
proc count_misses {} {
    set timing [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    set_mode func
    unset_case_analysis [get_ports {test_mode scan_en}]
    set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    concat $timing $electrical
}

# Record each net's pins with their cells' masters and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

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

    # Take the wires off every net whose pins changed or moved, and route those nets again
    set after [net_pins]
    set touched 0
    dict for {name members} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $members} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL" && $wire ne ""} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets touched"
    puts $report "nets rerouted: $touched"
    global_route -end_incremental
    set violations_report $build_dir/reports/eco_drc.rpt
    file delete $violations_report
    detailed_route -output_drc $violations_report -verbose 1
    check_placement -verbose
}

# Write the database and the DEF before extraction, which drops the router's patches
save_stage final 1
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_corner_spefs final

# Time the final layout on its own extraction
foreach mode $modes {
    foreach corner $corners {
        read_spef -corner ${mode}_$corner $build_dir/final.$corner.spef
    }
}
lassign [count_misses] setup_misses hold_misses slew_misses capacitance_misses
puts "eco: after, $setup_misses setup, $hold_misses hold, $slew_misses slew and $capacitance_misses capacitance misses"
puts $report "after: setup $setup_misses hold $hold_misses slew $slew_misses capacitance $capacitance_misses"
close $report
report_scenes $build_dir/reports/final.rpt $modes "eco"
report_checks -path_delay max -scenes func_slow -format full -fields {slew capacitance fanout} -digits 3 >> $build_dir/reports/final.rpt
report_checks -path_delay min -scenes func_fast -format full -digits 3 >> $build_dir/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/final.rpt
