# Shared ECO steps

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

# Take the wires off every net whose pins changed or moved since BEFORE, and route those nets again
proc route_changed_nets {before report violations_report} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name members} [net_pins] {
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
    file delete $violations_report
    detailed_route -output_drc $violations_report -verbose 1
}

# Write a stage's database, DEF, netlist and SPEF of each corner, then time it on its own extraction. The
# database and the DEF are written before extraction, which drops the router's patches.
proc finish_stage {name report label} {
    global build_dir physical_cells modes corners
    save_stage $name 1
    write_verilog -remove_cells $physical_cells $build_dir/$name.v
    write_corner_spefs $name
    read_corner_spefs $name $modes
    lassign [count_misses] setup_misses hold_misses slew_misses capacitance_misses
    puts "$label: after, $setup_misses setup, $hold_misses hold, $slew_misses slew and $capacitance_misses capacitance misses"
    puts $report "after: setup $setup_misses hold $hold_misses slew $slew_misses capacitance $capacitance_misses"
    close $report
    report_scenes $build_dir/reports/$name.rpt $modes $label
    report_checks -path_delay max -scenes func_slow -format full -fields {slew capacitance fanout} -digits 3 \
        >> $build_dir/reports/$name.rpt
    report_checks -path_delay min -scenes func_fast -format full -digits 3 >> $build_dir/reports/$name.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/$name.rpt
}
