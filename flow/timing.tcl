# Placement timing

source flow/open.tcl
open_stage placed

# Time setup at the slow corner in the functional mode, with ideal clocks and placement parasitics
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# List the worst 20 paths by start and end point
set paths $build_dir/reports/timing_paths.tmp
report_checks -path_delay max -group_path_count 20 -format summary -sort_by_slack -digits 3 > $paths
set input [open $paths]
set lines [split [string trimright [read $input]] \n]
close $input
file delete $paths

set report [open $build_dir/reports/timing.rpt w]
puts $report "mode func, corner slow_1p08V_125C, ideal clocks, placement parasitics"
puts $report [format "wns_ns %.3f" $wns]
puts $report [format "tns_ns %.3f" $tns]
puts $report ""
puts $report [join [lrange $lines 0 21] \n]
close $report

# Add the worst path in full, and the limit violations
report_checks -path_delay max -format full -fields {slew capacitance fanout} -digits 3 >> $build_dir/reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/timing.rpt

puts [format "timing: wns %.3f ns, tns %.3f ns" $wns $tns]
