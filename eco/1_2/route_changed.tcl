# Route the changed nets with every other net held

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/scratch.def
set block [ord::get_db_block]

# Count the nets left to route, which must be the changed ones alone
set routed_nets 0
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr held_nets
    } else {
        incr routed_nets
    }
}
puts "eco route: $routed_nets nets to route, $held_nets held"

# Keep the changed nets below Metal5, so that Metal5 and Via4 stay exactly as they are
set top_layer Metal4
set_routing_layers -signal $min_routing_layer-$top_layer -clock $min_routing_layer-$top_layer
global_route -verbose

# Route without timing and with metal bridges alone against antennas, since any other cure adds cells
set violations_report $build_dir/reports/eco_route_drc.rpt
file delete $violations_report
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $top_layer -no_timing -bridge_antennas \
    -output_drc $violations_report -verbose 1
set violations 0
if {[file exists $violations_report]} {
    set input [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
set antennas [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
puts "eco route: $violations router violations, $antennas antenna violations"

write_def $build_dir/scratch_routed.def
