# Timing repair after the clock tree

source flow/corners.tcl
open_libraries tree

# Read the constraints again, so that port budgets count from the mean clock arrival, with the test modes
set ::clock_tree_built 1
read_modes $modes

# Estimate as the clock tree stage did, with the layout tool's own settings, so that repair sees the tree as it
# was balanced
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
estimate_parasitics -placement

# Repair slew and capacitance, setup, then hold with a margin for the SRAM inputs
repair_design_all_nets
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the slack of every scene
report_scenes $build_dir/reports/cts.rpt $modes "clock repair"
report_checks -path_delay max -scenes func_slow -format full -digits 3 >> $build_dir/reports/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/cts.rpt

save_stage cts 1
