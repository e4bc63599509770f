# Placed netlist

source flow/open.tcl
open_stage placed

# Write the netlist without supply connections, for the equivalence check
write_verilog $build_dir/placed.v
