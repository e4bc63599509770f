# What both configurations of the block share: power workload, macros, scan, unread inputs, crossings and
# coverage exclusions of the RTL

# Peak power: the workload's steady state, a whole number of page periods in which fill, decode and drain all
# run on pages with the most correctable errors at every level
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# The SRAM port clocks run only while their port is enabled, but the power check weighs each clock edge by the
# time that the enable is high. Each master's figure is its largest instance's edge energy left out over the
# window, rounded up to 0.05 mW, by the method of the SRAM clock power record; scripts/macro_mw.py derived them
# from the 160 MHz workload (the speed grade record)
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 2.20
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.90

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode at 0"

# APB write data bits that no register implements
[[allow]]
what = "unread_input"
names = ["pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
         "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
         "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the register map uses pwdata[10:0] only; writes ignore the other bits"

# Resets in scan capture, ahead of the functional entries
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so in capture the tester drives every register's asynchronous reset from the ports; a scan test holds both resets inactive while it shifts and captures"

# Resets, each released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage", "u_apb_registers.u_core_reset_sync.sync_stage"]
modes = ["func"]
reason = "rst_n is asynchronous; it enters clk through the core reset synchronizer and pclk through the two-flop copy that blanks the result detectors"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_registers.u_apb_reset.sync_stage"]
modes = ["func"]
reason = "presetn is asynchronous and is released through the APB reset synchronizer"

# Level and toggle signals between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.enable", "u_row_input.framing_toggle", "u_sequencer.result_toggle"]
reason = "CTRL.ENABLE is a level taken into clk by two flops; the framing and result toggles enter pclk through three flops each"

# Memory test request, answer and core state: levels, each taken by its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.mbist_request", "u_mbist_controller.answer", "u_mbist_controller.busy"]
reason = "the memory test handshake is a request level into clk through two flops and an answer level and the core's test state into pclk through three flops each; each level holds until the other side has seen it"

# Memory test result held while the answer crosses
[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.ran", "u_mbist_controller.fail_map", "u_mbist_controller.first_macro", "u_mbist_controller.first_port", "u_mbist_controller.first_address", "u_mbist_controller.first_record"]
to = ["u_apb_registers.mbist_done", "u_apb_registers.mbist_failed", "u_apb_registers.mbist_refused", "u_apb_registers.mbist_map", "u_apb_registers.mbist_macro", "u_apb_registers.mbist_port", "u_apb_registers.mbist_address", "u_apb_registers.mbist_bits"]
reason = "the core loads the result before it raises the answer and holds it until the next start, and the APB domain samples it only on the synchronized answer's rising edge"

# Page result held while its toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_data"]
to = ["u_apb_registers.page_status", "u_apb_registers.failed_rows", "u_apb_registers.refresh_due"]
reason = "the held page result is loaded before the result toggle flips and is sampled only on the synchronized toggle's edge, into PAGE_STATUS and FAILED_ROWS and, through the sum of its correction figures and its failed rows, into the refresh judgement"

# The hold arm of a register bank under a gate of its own runs only on an edge that the gate passes while the
# bank does not load, which scan shift alone gives (test enable); the bench holds scan_en at 0
[[coverage.exclude]]
module = "apb_registers"
text = ["end else if (result_load) begin", "end else if (counter_load) begin", "end else if (framing_load) begin", "end else if (mbist_result_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "coset_reencoder"
text = ["if (figures_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "outer_chien"
text = ["end else if (run) begin", "end else if (count_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "outer_control"
text = ["end else if (solved_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "outer_solver"
text = ["end else if (shift) begin", "end else if (search) begin", "end else if (iterate) begin", "end else if (iterate && grow) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "outer_syndromes"
text = ["if (accumulator_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "outer_table"
text = ["end else if (used_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "page_buffers"
text = ["if (decode_data_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "row_decoder"
text = ["if (request_valid) begin", "if (ring_load[entry]) begin", "if (ring_read_load) begin", "if (request_final_load) begin", "if (row_valid[ROW_DECODER_LATENCY - 1]) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "row_syndrome"
text = ["if (word_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "sequencer"
text = ["if (request_load) begin", "if (lane_load) begin", "if (word_load) begin", "if (level4_load) begin", "if (solved_load) begin", "if (result_load) begin"]
reason = "the hold arm of a bank under its own clock gate is reached only in scan shift, where the gate opens without a load"

[[coverage.exclude]]
module = "sram_2p_256x32"
text = ["always_ff @(posedge b_read_clk) begin"]
reason = "no two-port memory of this design reads on port B, so the port B read register and its gate have no load"
