# Timing of the 1.1 layout on its own extraction

source flow/corners.tcl
source eco/1_1/eco_common.tcl
source eco/1_2/eco_timing.tcl
open_libraries start
set ::clock_tree_built 1
read_modes $modes
read_corner_spefs start $modes
report_eco_timing start
