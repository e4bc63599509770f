# Detailed routing

source flow/corners.tcl
open_libraries groute
set ::clock_tree_built 1
read_modes func
estimate_parasitics -global_routing

# Route on the global guides, with the router's own antenna repair
set violations_report $build_dir/reports/route_drc.rpt
file delete $violations_report
detailed_route -output_drc $violations_report -verbose 1

# Count what the router left
set violations 0
if {[file exists $violations_report]} {
    set input [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
set report [open $build_dir/reports/detailed_route.rpt w]
puts $report "router_violations $violations"
close $report
puts "detailed route: $violations violations left"

save_stage routed 1

# Extract the wires for the ECO, once the database and DEF are written, since extraction drops the router's patches
write_corner_spefs routed
