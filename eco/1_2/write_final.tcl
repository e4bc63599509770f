# Final layout from the spliced DEF

source flow/corners.tcl
source eco/1_1/eco_common.tcl
source eco/1_2/eco_timing.tcl
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/spliced.def
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Set the dont_touch flags of the start layout again
set block [ord::get_db_block]
set held 0
foreach line [split [string trim [read [open $build_dir/dont_touch.txt]]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL" || $object eq ""} {
        error "eco: dont_touch $kind $name is not in the spliced DEF"
    }
    $object setDoNotTouch 1
    incr held
}
puts "eco: $held dont_touch flags set again"

set ::clock_tree_built 1
read_modes $modes

# Write the database and DEF before extraction, then the netlist and each corner's SPEF, and time them
save_stage final 1
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_corner_spefs final
read_corner_spefs final $modes
# Time the crossing from the failed rows field on its own too
report_eco_timing final {u_sequencer\.result_data\[(2[7-9]|3[0-5])\]\$_DFFE.*}
