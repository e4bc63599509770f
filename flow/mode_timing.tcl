# Timing of one mode at both corners

source flow/corners.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
open_libraries $stage
set ::clock_tree_built 1
read_modes $mode

# Read the stage's extraction where it has one, else estimate from the global routes or the placement
if {[file exists $build_dir/$stage.slow.spef]} {
    read_corner_spefs $stage $mode
    set parasitics extracted
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# Report the worst paths of each corner, and fail where one misses
set report_file $build_dir/reports/timing_${mode}_$stage.rpt
report_scenes $report_file $mode "$mode timing"
set report [open $report_file a]
puts $report "stage $stage, $parasitics parasitics"
close $report
set misses {}
foreach corner $corners {
    set scene ${mode}_$corner
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $report_file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report_file
    report_checks -path_delay max -scenes $scene -format full -digits 3 >> $report_file
    report_checks -path_delay min -scenes $scene -format full -digits 3 >> $report_file
    foreach side {max min} {
        set slack [sta::worst_slack -$side -scene $scene]
        if {$slack < 0} {
            lappend misses [format "%s %s %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}
if {[llength $misses]} {
    error "$mode timing: [join $misses {, }]; see $report_file"
}
puts "$mode timing: setup and hold met at both corners on $stage"
