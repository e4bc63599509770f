# Placement repair and legalization

source flow/open.tcl
source flow/spare_cells.tcl
open_stage stitched

estimate_parasitics -placement

# Buffer the ports, and the mode pins that case analysis hides from buffer_ports
buffer_ports
foreach port {test_mode scan_en} {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout with the mode pins free, since repair leaves nets under case analysis
# unbuffered and scan_en needs its own tree. The flow times the functional mode, so both return to 0.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Size and buffer the setup paths that placement left long, with the functional case analysis in force
repair_timing -setup -setup_margin 0.05

detailed_placement
check_placement -verbose

# Check the legal spare groups and their reach
report_spare_groups $build_dir/reports/spare_cells.txt

save_stage placed 1
