# Thornbill-ECC timing constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "constraints: unknown mode '$mode', expected func, shift or capture"
}

# Clocks
if {$mode eq "func"} {
    create_clock -name clk -period 6.25 [get_ports clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
} elseif {$mode eq "capture"} {
    # Launch and capture pulses at the functional period, for transition faults
    create_clock -name clk -period 6.25 [get_ports clk]
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
if {$mode eq "func"} {
    # Functional mode holds test_mode low, so the APB registers run on pclk and the resets pass their synchronizers
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds scan_en low, so every scan flop captures its functional input
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds test_mode high, so clk clocks the APB registers through the clock multiplexer
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode holds scan_en high, so every scan flop loads from its chain
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The capture cycle of a scan test holds test_mode high, so clk clocks the APB registers through the clock
    # multiplexer and every register runs on clk. The paths between the core and the APB registers are then
    # same-clock paths, and they keep their setup and hold checks with none of the functional crossing exceptions.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is left free in capture. The tester moves it between shift and capture at the test clock, so its
    # tree to every scan flop's select and every clock gate's test enable is timed here, with the functional
    # and the shift paths both live.
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

if {$mode eq "func"} {
    set apb_clock [at_mean_arrival pclk]

    # West row input
    set west_inputs [get_ports {in_valid in_first in_data[*]}]
    set_input_delay {*}$core_clock -max 3.4 $west_inputs
    set_input_delay {*}$core_clock -min 0.0 $west_inputs
    set_output_delay {*}$core_clock -max 3.4 [get_ports in_ready]
    set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

    # East corrected rows and page status
    set east_outputs [get_ports {out_valid out_first out_data[*] out_status[*]}]
    set_output_delay {*}$core_clock -max 3.0 $east_outputs
    set_output_delay {*}$core_clock -min 0.0 $east_outputs

    # North APB and interrupt
    set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
    set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
    set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
    set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
    set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
    set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

    # South scan ports, at release 2.0's 1.875 ns, above a quarter of the core period
    set_input_delay {*}$core_clock -max 1.875 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_clock -max 1.875 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

    # Crossings between clk and pclk pass a synchronizer or a toggle-qualified hold register.
    # Bound each path to one core period so the receiving side samples settled data, and drop hold, which the scheme does not need.
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

    # BIST_EN has no timing check in the macros' Liberty. The memory test changes it only with no port clock edge
    # in the cycle before or after, which each SRAM wrapper asserts, so one core period bounds its path.
    # The block's own timing model has no macros, and so no such pin.
    if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]] > 0} {
        set bist_enable_pins [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}]
        if {[llength $bist_enable_pins] != 21} {
            error "constraints: expected the 21 BIST_EN pins of the 11 macros, found [llength $bist_enable_pins]"
        }
        set_max_delay 6.25 -to $bist_enable_pins
    }
} else {
    # Every port in shift and capture, a quarter of the test clock period
    set shift_inputs [get_ports {in_valid in_first in_data[*] psel penable pwrite paddr[*] pwdata[*] scan_in[*]}]
    set shift_outputs [get_ports {in_ready out_valid out_first out_data[*] out_status[*] prdata[*] pready pslverr irq scan_out[*]}]
    set_input_delay {*}$core_clock -max 10.0 $shift_inputs
    set_input_delay {*}$core_clock -min 0.0 $shift_inputs
    set_output_delay {*}$core_clock -max 10.0 $shift_outputs
    set_output_delay {*}$core_clock -min 0.0 $shift_outputs
    if {$mode eq "capture"} {
        set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
        set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

        # The tester moves inputs and scan_en and strobes outputs on its own 40 ns cycle, and holds every input
        # from the launch pulse through the capture pulse, so port paths get six core periods (37.5 ns). The
        # launch-on-capture bench asserts that no input moves within 37.5 ns ahead of a capture pulse.
        set tester_inputs [concat $shift_inputs [get_ports scan_en]]
        set_multicycle_path -setup 6 -from $tester_inputs
        set_multicycle_path -hold 5 -from $tester_inputs
        set_multicycle_path -setup 6 -to $shift_outputs
        set_multicycle_path -hold 5 -to $shift_outputs
    }
}

# Asynchronous resets
# rst_n and presetn assert asynchronously and are released through reset synchronizers (bypassed in test).
# Bound their paths to one core period and drop hold, which an asynchronous input does not have.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
