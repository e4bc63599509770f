# Slow and fast corners

source flow/open.tcl

set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set corners {slow fast}
set modes {func shift capture}

# Fill and decap cells, which have no logic and stay out of the netlists
set physical_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# The kit's extraction rules are nominal. Wire capacitance is scaled by 1.12 at the slow corner and 0.88 at
# the fast one, the spread of the kit's other rule sets.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}

# Read both corners' libraries and a stage's database, with the wire values of the kit
proc open_libraries {name} {
    global slow_libs fast_libs build_dir dont_use_cells min_routing_layer min_clock_layer max_routing_layer
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    read_db $build_dir/$name.odb
    set_wire_parasitics
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Read the constraints of each mode, timed at both corners in scenes named MODE_slow and MODE_fast.
# The first mode stays the mode of later commands.
proc read_modes {modes} {
    global slow_libs fast_libs sdc_file
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        read_sdc -mode $mode $sdc_file
    }
    set_mode [lindex $modes 0]
}

# Open a stage's database with one corner loaded, for views that must not mix corners
proc open_corner {name corner} {
    global slow_libs fast_libs build_dir sdc_file
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    set_wire_parasitics
}

# Extract the routed wires and write one SPEF a corner, with that corner's wire capacitance
proc write_corner_spefs {name} {
    global extraction_rules capacitance_scale build_dir
    extract_parasitics -ext_model_file $extraction_rules
    set nominal $build_dir/$name.nominal.spef
    write_spef $nominal
    set input [open $nominal]
    set text [read $input]
    close $input
    file delete $nominal
    dict for {corner scale} $capacitance_scale {
        if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "parasitics: no capacitance unit of 1 PF in the SPEF of $name"
        }
        set output [open $build_dir/$name.$corner.spef w]
        puts -nonewline $output $scaled
        close $output
    }
}

# Read a stage's SPEF of each corner into every scene of that corner
proc read_corner_spefs {name modes} {
    global corners build_dir
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $build_dir/$name.$corner.spef
        }
    }
}

# Write the worst slack of every scene to a report and the log
proc report_scenes {report_file modes label} {
    global corners
    set report [open $report_file w]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set line [format "%-14s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                [sta::worst_slack -min -scene $scene]]
            puts $report $line
            puts "$label: $line"
        }
    }
    close $report
}

# Repair slew, capacitance and fanout with the mode pins free, since repair leaves nets under case analysis
# unbuffered and scan_en reaches every scan flop and clock gate. The functional mode holds both pins at 0.
proc repair_design_all_nets {args} {
    set_mode func
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design {*}$args
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
