# Timing figures of the ECO

# Write every scene's worst slack, the miss counts and the crossing paths into the refresh register, the worst of
# all and, where SOURCES matches registers, the worst from them
proc report_eco_timing {name {sources ""}} {
    global build_dir modes
    set report_file $build_dir/reports/eco_timing_$name.rpt
    report_scenes $report_file $modes "eco timing $name"
    lassign [count_misses] setup hold slew capacitance
    set fanout [sta::max_fanout_violation_count]
    set summary "eco timing $name: $setup setup, $hold hold, $slew slew, $capacitance capacitance and $fanout fanout misses"
    puts $summary
    set report [open $report_file a]
    puts $report $summary
    close $report

    # Find the crossing into refresh_due at each corner against its maximum delay
    set register [get_cells {u_apb_registers.refresh_due$_DFFE_PN0P_}]
    set pin [get_pins -of_objects $register -filter "name == D"]
    set groups [list all {}]
    if {$sources ne ""} {
        lappend groups field [list -from [get_cells -regexp $sources]]
    }
    foreach scene {func_slow func_fast} {
        foreach {group from} $groups {
            set paths_file $build_dir/reports/eco_crossing_${name}_${group}_$scene.rpt
            report_checks {*}$from -to $pin -path_delay max -scenes $scene -format full \
                -fields {slew capacitance fanout} -digits 3 > $paths_file
            set input [open $paths_file]
            set text [read $input]
            close $input
            if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text found slack]} {
                error "eco timing: no path into refresh_due at $scene"
            }
            regexp {Startpoint: (\S+)} $text found start
            regexp {\n\s*(-?[0-9.]+)\s+[-0-9.]+\s+max_delay} $text found bound
            set line [format "eco timing %s: crossing into refresh_due at %s (%s), slack %.3f ns against %.3f ns from %s" \
                $name $scene $group $slack $bound $start]
            puts $line
            set report [open $report_file a]
            puts $report $line
            close $report
        }
    }
}
