# Synthesis of thornbill_ecc with gatesyn

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, with the macros' Liberty last
foreach lib $slow_libs {
    read_liberty $lib
}

# Read the technology LEF so that wires come from the kit, not a wire-load model
read_lef -tech $tech_lef
read_lef $cell_lef

# Bar clock gates, latches, delay and scan cells, which only the wrappers and layout place
set_dont_use [concat $dont_use_cells $latch_cells $delay_cells [dict values $scan_flops] sg13g2_antennanp]

# Drive constants from the kit's tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module borders only to name cells by unit; logic is still optimized across them
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_file
synthesize

report_results > $build_dir/reports/synth_results.rpt
report_checks -path_count 20 > $build_dir/reports/synth_timing.rpt
report_cell_usage -flat > $build_dir/reports/synth_cells.rpt

# Count cells by top-level unit
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 $slash-1]}]
    if {[get_property $cell is_macro]} {
        set unit "$unit (macro)"
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set total 0
set report [open $build_dir/reports/synth_units.rpt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-32s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    if {![string match "* (macro)" $unit]} {
        incr total [dict get $counts $unit]
    }
}
puts $report [format "%-32s %8d" "total without macros" $total]
close $report

write_netlist -flat -paths $build_dir/synth.v
