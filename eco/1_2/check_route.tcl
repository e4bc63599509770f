# Router rule check, antennas and wiring of the final layout

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set layout $::env(ECO_CHECK_DEF)
read_def $layout
set name [file rootname [file tail $layout]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Count the violations that the router finds in the whole layout, without routing
set violations_report $build_dir/reports/eco_check_${name}_drc.rpt
file delete $violations_report
detailed_route -check_only -output_drc $violations_report -verbose 1
set violations 0
if {[file exists $violations_report]} {
    set input [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
}
set antennas [check_antennas -report_file $build_dir/reports/eco_check_${name}_antennas.rpt]
set wiring [check_wiring]
puts "eco check: $violations router violations, $antennas antenna violations, $wiring wiring faults in $layout"
if {$violations || $antennas || $wiring} {
    error "eco check: $layout is not clean"
}
