# Hand-off views of the final layout

source flow/corners.tcl
open_libraries final
set ::clock_tree_built 1
set handoff_dir $build_dir/handoff

# Write the abstract, the netlist and the constraints of each mode
write_abstract_lef $handoff_dir/$top.lef
write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
read_modes $modes
foreach mode $modes {
    write_sdc -mode $mode $handoff_dir/$top.$mode.sdc
}
