# Verification targets and their tool command lines

.PHONY: test test-model test-top latency-case storage-units-case port-spacing-case row-ring-case refresh-case check-tools equivalence equivalence-case equivalence-case-rtl \
    equivalence-case-netlist clean-verify

VERIFY := $(B)/verify
TEST_RESULTS := $(VERIFY)/results
TEST_TIMEOUT ?= 300
BENCH_SEED ?= 1

# Simulation: Poppy
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := tb/models/kit_cells.sv $(addprefix $(SRAM_MODEL_DIR)/, \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
# Zero-delay RTL trips the SRAM models' hold checks at every edge, so the specify blocks are off
SIM_RUN = timeout $(TEST_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(THREADS) \
    --cache $(VERIFY)/cache --seed $(BENCH_SEED)

# Installed tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck openroad; do \
	    command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "gatesyn: $$(gatesyn --version)"
	@echo "laypnr: $$(laypnr --version)"
	@echo "poppy: $$(poppy --version)"
	@echo "eqcheck: $$(eqcheck --version)"
	@echo "openroad: $$(openroad -version)"

# Run one simulation and record its result as passed, failed and skipped counts.
# As in sign-off, a run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL,
# error or fatal line. The smoke bench closes with its own count of 'N passed, 0 failed' instead.
define run_sim
rm -f $(2); start=$$(date +%s.%N); status=0; \
$(3) > $(2) 2>&1 || status=$$?; \
seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
if [ $$status -eq 0 ] && ! grep -qE '^(BENCH FAIL|ERROR|FATAL)' $(2) \
    && grep -v '^[[:space:]]*$$' $(2) | tail -1 | grep -qxE 'BENCH PASS|[a-z_]+: [0-9]+ passed, 0 failed'; then \
    echo "1 0 0 $(1)" > "$(TEST_RESULTS)/$(1)"; \
    echo "$(1): pass, $$seconds s"; \
else \
    echo "0 1 0 $(1)" > "$(TEST_RESULTS)/$(1)"; \
    tail -15 $(2) | sed 's/^/    /'; \
    echo "$(1): FAIL, exit $$status, $$seconds s, log $(2)"; \
    false; \
fi
endef

$(TEST_RESULTS):
	@mkdir -p $@

# Reference model tests
test-model: | $(TEST_RESULTS)
	@echo "== model tests"
	@status=0; python3 -u model/test_model.py 2>&1 | tee $(VERIFY)/model.log || status=$$?; \
	counts=$$(sed -nE 's/^([0-9]+) of ([0-9]+) tests passed$$/\1 \2/p' $(VERIFY)/model.log | tail -1); \
	if [ -z "$$counts" ]; then \
	    echo "0 1 0 model" > $(TEST_RESULTS)/model; \
	    echo "model tests: FAIL, exit $$status, no closing count"; \
	    exit 1; \
	fi; \
	set -- $$counts; \
	echo "$$1 $$(($$2 - $$1)) 0 model" > $(TEST_RESULTS)/model; \
	test $$status -eq 0 -a $$1 -eq $$2

# Unit benches, with the outer decoder's vectors written by the reference model
UNIT_BENCHES := row_decoder_tb outer_decoder_tb apb_registers_tb storage_units_tb core_smoke_tb
OUTER_VECTORS = $(VERIFY)/outer_decoder_vectors
BENCH_SETUP_outer_decoder_tb = python3 tests/units/outer_decoder_vectors.py $(OUTER_VECTORS) > $(OUTER_VECTORS).log 2>&1 &&
BENCH_ARGS_outer_decoder_tb = +vectors=$(OUTER_VECTORS)

$(addprefix test-unit-,$(UNIT_BENCHES)): test-unit-%: | $(TEST_RESULTS)
	@echo "== $*"
	@$(call run_sim,$*,$(VERIFY)/$*.log,$(BENCH_SETUP_$*) $(SIM_RUN) --top $* $(RTL_FILES) $(SIM_MODELS) \
	    tests/units/$*.sv $(BENCH_ARGS_$*))

# Top-level bench, one run for each entry of design.json's plusargs, with the first clock's period added last
TOP_BENCH := tb/thornbill_ecc_tb.sv
TOP_BENCH_QUERY = import json, shlex, sys; \
    design = json.load(open("design.json")); bench = design["bench"]; \
    pairs = lambda value: [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else list(value or []); \
    words = ["--top", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps"]; \
    words += ["+incdir+" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])]; \
    words += ["+define+" + pair for pair in pairs(design.get("defines")) + pairs(bench.get("defines"))]; \
    words += design["files"] + sys.argv[1:] + bench["files"]; \
    print(" ".join(shlex.quote(word) for word in words)); \
    period = design["clocks"][0]["period_ns"]; \
    [print(",".join(run.replace("+", "").split()) + "\t" + run + f" +period_ns={period}") for run in bench["plusargs"]]

test-top: | $(TEST_RESULTS)
	@echo "== thornbill_ecc_tb"
	@if [ ! -f $(TOP_BENCH) ] || [ ! -f design.json ]; then \
	    echo "0 0 1 thornbill_ecc_tb" > $(TEST_RESULTS)/thornbill_ecc_tb; \
	    echo "thornbill_ecc_tb: SKIPPED until $(TOP_BENCH) and design.json exist"; \
	    exit 0; \
	fi; \
	mkdir -p $(VERIFY)/top; \
	if ! python3 -c '$(TOP_BENCH_QUERY)' $(SIM_MODELS) > $(VERIFY)/top/runs.txt; then \
	    echo "0 1 0 thornbill_ecc_tb" > $(TEST_RESULTS)/thornbill_ecc_tb; \
	    echo "thornbill_ecc_tb: FAIL, design.json's bench cannot be read"; \
	    exit 1; \
	fi; \
	arguments=$$(head -1 $(VERIFY)/top/runs.txt); \
	failed=0; \
	runs=0; \
	while IFS=$$'\t' read -r name plusargs; do \
	    runs=$$((runs + 1)); \
	    $(call run_sim,thornbill_ecc_tb:$$name,$(VERIFY)/top/$$name.log,eval $(SIM_RUN) $$arguments $$plusargs) \
	        || failed=$$((failed + 1)); \
	done < <(tail -n +2 $(VERIFY)/top/runs.txt); \
	if [ $$runs -eq 0 ]; then \
	    echo "0 1 0 thornbill_ecc_tb" > $(TEST_RESULTS)/thornbill_ecc_tb; \
	    echo "thornbill_ecc_tb: FAIL, design.json's bench lists no runs"; \
	    exit 1; \
	fi; \
	test $$failed -eq 0

# The latency bad case: the top-level bench's workload run, with make test's command line, on a copy of the RTL
# whose east outputs leave one cycle late. It passes only when the bench fails the run with its latency message
# for exactly one cycle over the built latency.
LATENCY_PLUS_ONE_PATCH := tests/cases/latency_plus_one/row_output_late.patch
LATENCY_PLUS_ONE := $(VERIFY)/latency_plus_one

latency-case:
	@echo "== latency-case"
	@rm -rf $(LATENCY_PLUS_ONE) && mkdir -p $(LATENCY_PLUS_ONE)
	@cp -r rtl $(LATENCY_PLUS_ONE)/rtl
	@patch -s -p1 -d $(LATENCY_PLUS_ONE) < $(LATENCY_PLUS_ONE_PATCH) || \
	    { echo "latency-case: FAIL, $(LATENCY_PLUS_ONE_PATCH) does not apply to rtl/"; exit 1; }
	@echo "latency-case: $(LATENCY_PLUS_ONE_PATCH) applied to a copy in $(LATENCY_PLUS_ONE)/rtl"
	@python3 -c '$(TOP_BENCH_QUERY)' $(SIM_MODELS) > $(LATENCY_PLUS_ONE)/runs.txt || \
	    { echo "latency-case: FAIL, design.json's bench cannot be read"; exit 1; }
	@arguments=$$(head -1 $(LATENCY_PLUS_ONE)/runs.txt | sed -E 's#(^| )rtl/#\1$(LATENCY_PLUS_ONE)/rtl/#g'); \
	plusargs=$$(awk -F '\t' '$$1 == "test=workload" { print $$2 }' $(LATENCY_PLUS_ONE)/runs.txt); \
	if [ -z "$$plusargs" ] || echo "$$arguments" | grep -qE '(^| )rtl/' \
	    || ! echo "$$arguments" | grep -q ' $(LATENCY_PLUS_ONE)/rtl/row_output.sv '; then \
	    echo "latency-case: FAIL, no workload run on the copy's RTL in $(LATENCY_PLUS_ONE)/runs.txt"; exit 1; \
	fi; \
	echo "latency-case: running $$plusargs on the copy"; \
	start=$$(date +%s.%N); status=0; \
	eval $(SIM_RUN) $$arguments $$plusargs > $(LATENCY_PLUS_ONE)/workload.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E '^(ERROR|BENCH)' $(LATENCY_PLUS_ONE)/workload.log | head -6 | sed 's/^/    /'; \
	found=$$(sed -nE 's/^ERROR .*: latency: first row of .* left after ([0-9]+) cycles, not ([0-9]+)$$/\1 \2/p' \
	    $(LATENCY_PLUS_ONE)/workload.log | head -1); \
	if [ $$status -ne 0 ] && [ $$status -ne 1 ]; then \
	    echo "latency-case: FAIL, the simulator ended with exit $$status after $$seconds s, log $(LATENCY_PLUS_ONE)/workload.log"; \
	    exit 1; \
	fi; \
	if grep -q '^BENCH PASS' $(LATENCY_PLUS_ONE)/workload.log || ! grep -q '^BENCH FAIL' $(LATENCY_PLUS_ONE)/workload.log; then \
	    echo "latency-case: FAIL, the bench did not fail the late copy, log $(LATENCY_PLUS_ONE)/workload.log"; exit 1; \
	fi; \
	set -- $$found; \
	if [ $$# -ne 2 ] || [ $$1 -ne $$(($$2 + 1)) ]; then \
	    echo "latency-case: FAIL, the bench failed without the latency message for one cycle late, log $(LATENCY_PLUS_ONE)/workload.log"; \
	    exit 1; \
	fi; \
	echo "latency-case: PASS, the bench fails the run with latency $$1 against $$2 cycles (exit $$status, $$seconds s)"

# The storage bench's bad case: the bench on a copy of the RTL whose east output registers keep the last
# row after a drain. It passes only when the bench fails the copy on data between rows.
STORAGE_CASE_PATCH := tests/cases/storage_units/row_output_no_clear.patch
STORAGE_CASE := $(VERIFY)/storage_units_case

storage-units-case:
	@echo "== storage-units-case"
	@rm -rf $(STORAGE_CASE) && mkdir -p $(STORAGE_CASE)
	@cp -r rtl $(STORAGE_CASE)/rtl
	@patch -s -p1 -d $(STORAGE_CASE) < $(STORAGE_CASE_PATCH) || \
	    { echo "storage-units-case: FAIL, $(STORAGE_CASE_PATCH) does not apply to rtl/"; exit 1; }
	@status=0; $(SIM_RUN) --top storage_units_tb $(addprefix $(STORAGE_CASE)/,$(RTL_FILES)) $(SIM_MODELS) \
	    tests/units/storage_units_tb.sv > $(STORAGE_CASE)/bench.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|BENCH)' $(STORAGE_CASE)/bench.log | head -4 | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && [ $$status -ne 1 ]; then \
	    echo "storage-units-case: FAIL, the simulator ended with exit $$status, log $(STORAGE_CASE)/bench.log"; exit 1; \
	fi; \
	if grep -q '^BENCH PASS' $(STORAGE_CASE)/bench.log || ! grep -q '^BENCH FAIL' $(STORAGE_CASE)/bench.log \
	    || ! grep -q '^ERROR storage_units_tb.*between rows' $(STORAGE_CASE)/bench.log; then \
	    echo "storage-units-case: FAIL, the bench did not fail the copy on data between rows, log $(STORAGE_CASE)/bench.log"; \
	    exit 1; \
	fi; \
	echo "storage-units-case: PASS, the bench fails the copy whose output registers keep the last row"

# The port spacing bad case: the core smoke bench on a copy of the RTL whose syndrome memories read the word
# that stage D writes in the same cycle. It passes only when the bench fails the copy on port spacing.
PORT_SPACING_PATCH := tests/cases/port_spacing/read_written_word.patch
PORT_SPACING_CASE := $(VERIFY)/port_spacing_case

port-spacing-case:
	@echo "== port-spacing-case"
	@rm -rf $(PORT_SPACING_CASE) && mkdir -p $(PORT_SPACING_CASE)
	@cp -r rtl $(PORT_SPACING_CASE)/rtl
	@patch -s -p1 -d $(PORT_SPACING_CASE) < $(PORT_SPACING_PATCH) || \
	    { echo "port-spacing-case: FAIL, $(PORT_SPACING_PATCH) does not apply to rtl/"; exit 1; }
	@status=0; $(SIM_RUN) --top core_smoke_tb $(addprefix $(PORT_SPACING_CASE)/,$(RTL_FILES)) $(SIM_MODELS) \
	    tests/units/core_smoke_tb.sv > $(PORT_SPACING_CASE)/bench.log 2>&1 || status=$$?; \
	grep -E 'port spacing: ' $(PORT_SPACING_CASE)/bench.log | head -2 | sed 's/^/    /'; \
	if [ $$status -ne 1 ]; then \
	    echo "port-spacing-case: FAIL, the simulator ended with exit $$status, not 1, log $(PORT_SPACING_CASE)/bench.log"; exit 1; \
	fi; \
	if ! grep -q 'port spacing: u_syndrome_memory[01] read a word in the cycle of its write' $(PORT_SPACING_CASE)/bench.log; then \
	    echo "port-spacing-case: FAIL, the bench did not fail the copy on port spacing, log $(PORT_SPACING_CASE)/bench.log"; \
	    exit 1; \
	fi; \
	echo "port-spacing-case: PASS, the bench fails the copy whose syndrome reads meet the same cycle's writes (exit $$status)"

# The request ring's bad case: the row decoder's unit bench, with make test's command line, on a copy of the RTL
# whose ring is one entry shorter than a row's flight from stage 1 to the result stage, and whose rows read the
# entry they wrote. Rows far apart still decode, and back-to-back rows write over entries not yet read. It passes
# only when the bench fails the run with the ring's message for an entry written again before its row read it.
ROW_RING_PATCH := tests/cases/row_ring/short_ring.patch
ROW_RING_CASE := $(VERIFY)/row_ring_case

row-ring-case:
	@echo "== row-ring-case"
	@rm -rf $(ROW_RING_CASE) && mkdir -p $(ROW_RING_CASE)
	@cp -r rtl $(ROW_RING_CASE)/rtl
	@patch -s -p1 -d $(ROW_RING_CASE) < $(ROW_RING_PATCH) || \
	    { echo "row-ring-case: FAIL, $(ROW_RING_PATCH) does not apply to rtl/"; exit 1; }
	@echo "row-ring-case: $(ROW_RING_PATCH) applied to a copy in $(ROW_RING_CASE)/rtl"
	@log=$(ROW_RING_CASE)/row_decoder_tb.log; \
	start=$$(date +%s.%N); status=0; \
	$(SIM_RUN) --top row_decoder_tb $(addprefix $(ROW_RING_CASE)/,$(RTL_FILES)) $(SIM_MODELS) \
	    tests/units/row_decoder_tb.sv > $$log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E '^(ERROR|BENCH)' $$log | head -4 | sed 's/^/    /'; \
	if [ $$status -gt 1 ]; then \
	    echo "row-ring-case: FAIL, the simulator ended with exit $$status after $$seconds s, log $$log"; exit 1; \
	fi; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "row-ring-case: FAIL, the bench did not fail the short ring, log $$log"; exit 1; \
	fi; \
	if ! grep -qE '^ERROR: ring: entry [0-9]+ written again at cycle [0-9]+ before row [0-9]+ read it$$' $$log; then \
	    echo "row-ring-case: FAIL, the bench failed without the ring's overwrite message, log $$log"; exit 1; \
	fi; \
	echo "row-ring-case: PASS, the bench fails the short ring with an entry written before its row read it (exit $$status, $$seconds s)"

# Every test, then the count. A step that left no result counts as failed.
TEST_STEPS := model $(UNIT_BENCHES) thornbill_ecc_tb
TALLY = { passed += $$1; failed += $$2; skipped += $$3 } \
    END { \
        failed += missing; \
        printf "%d passed, %d failed", passed, failed; \
        if (skipped) printf ", %d skipped", skipped; \
        printf "\n"; \
        exit failed ? 1 : 0 \
    }

test:
	@rm -rf $(TEST_RESULTS)
	@mkdir -p $(TEST_RESULTS)
	@$(MAKE) --no-print-directory -k test-model $(addprefix test-unit-,$(UNIT_BENCHES)) test-top || true
	@missing=0; \
	for step in $(TEST_STEPS); do \
	    if ! ls $(TEST_RESULTS)/$$step* > /dev/null 2>&1; then \
	        echo "$$step: no result"; \
	        missing=$$((missing + 1)); \
	    fi; \
	done; \
	cat $(TEST_RESULTS)/* | awk -v missing=$$missing '$(TALLY)'

# Netlist of the placed database
$(B)/digests/placed_netlist: $(B)/placed.odb flow/placed_netlist.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/placed.v: $(B)/digests/placed_netlist
	$(call layout_stage,placed_netlist,placed_netlist)

# Equivalence of the placed netlist and the RTL: eqcheck
EQCHECK := $(B)/eqcheck
EQCHECK_WALL_S ?= 600
TOP_MODULE := thornbill_ecc
EQCHECK_CLOCKS := clk pclk
EQCHECK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
space := $() $()
comma := ,

# Synthesize once more with the inner stages, which the flow's synthesis does not write.
# The netlist must match the flow's byte for byte, or the stages would not guide this proof.
STAGES_RUN = BUILD_DIR=$(EQCHECK)/synth STAGES_DIR=$(EQCHECK)/in/stages gatesyn -e \
    'rename synthesize synthesize_flow' \
    'proc synthesize {args} {synthesize_flow -stages $$::env(STAGES_DIR) {*}$$args}' \
    'source tools/synth.tcl'

$(EQCHECK)/synth/synth.v: $(B)/synth.v
	@echo "== eqcheck: synthesis with stages"
	@rm -rf $(EQCHECK)/synth $(EQCHECK)/in/stages
	@mkdir -p $(EQCHECK)/synth/logs $(EQCHECK)/synth/reports $(EQCHECK)/in
	@$(STAGES_RUN) > $(EQCHECK)/synth/synth.log 2>&1 || { tail -20 $(EQCHECK)/synth/synth.log; exit 1; }
	@cmp -s $@ $(B)/synth.v || { echo "eqcheck: synthesis with stages gave a netlist unlike the flow's"; exit 1; }

# Write the reference without the scan outputs, which the RTL ties to 0
SCAN_OUTPUTS := scan_out
REFERENCE_RUN = gatesyn ref --top $(TOP_MODULE) $(addprefix --lib ,$(EQCHECK_LIBS)) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQCHECK)/in/ref.findings \
    -o $(EQCHECK)/in/ref.v $(RTL_FILES)

# Copy a netlist with the scan outputs turned into plain wires: $(1) netlist, $(2) copy
scan_pattern = $(subst $(space),|,$(strip $(SCAN_OUTPUTS)))
NETLIST_COPY = perl -0pe ' \
    s{^(module $(TOP_MODULE) ?\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*($(scan_pattern))\s*$$/ } split(/,/, $$2)) . $$3}mse; \
    s{^(\s*)output (\[\d+:\d+\] )?($(scan_pattern));}{$$1wire $$2$$3;}mg; \
    '
define copy_netlist
$(NETLIST_COPY) $(1) > $(2); \
if grep -qE '^\s*output .*\b($(scan_pattern))\b' $(2) || ! grep -qE '^\s*wire (\[[0-9]+:[0-9]+\] )?($(scan_pattern));' $(2) \
    || perl -0ne 'exit(/^module $(TOP_MODULE) ?\((.*?)\);/ms && $$1 !~ /\b($(scan_pattern))\b/ ? 1 : 0)' $(2); then \
    echo "eqcheck: the copy $(2) still has the scan outputs as ports"; exit 1; \
fi
endef

# Job files. The first proves the synthesized netlist against the RTL, guided by the inner stages of
# synthesis; an x of the reference may take any value only where its findings report one. Both resets are
# named and held for the 16 cycles of the shorter minimum, so registers that synthesis merged or recoded
# are compared from the reset state. The second proves the layout's netlist against the synthesized one
# register by register (mode strict, registers paired by name), so that scan insertion and the repairs of
# layout are judged against a netlist of the same registers. With two clocks control_rule is off, so
# glitches and crossings are left to sign-off.
define eqcheck_common
liberty_files: $(call quoted_list,$(EQCHECK_LIBS))
clock: $(call quoted_list,$(EQCHECK_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $(EQCHECK_WALL_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

define eqcheck_rtl_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP_MODULE)'
verilog_design2_top: '$(TOP_MODULE)'
golden_x: GOLDEN_X
coarse_cells: true
hints: ['in/stages']
mode: replace
reset: {rst_n: 0, presetn: 0}
reset_cycles: 16
$(eqcheck_common)
endef

define eqcheck_netlist_job
input_paths:
  - ['in/synth.v']
  - ['in/netlist.v']
verilog_design1_top: '$(TOP_MODULE)'
verilog_design2_top: '$(TOP_MODULE)'
registers: paired
mode: strict
$(eqcheck_common)
endef
export eqcheck_rtl_job eqcheck_netlist_job

# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so each step runs in its folder's real path with its inputs in in/.
# A run still going EQCHECK_GRACE_S after its wall budget is stopped, which fails the step.
# $(1) step name, $(2) folder, $(3) wall budget in seconds; passes on exit 0 only
EQCHECK_GRACE_S ?= 120
EQCHECK_RUN = eqcheck --config job.yaml
define run_eqcheck
start=$$(date +%s.%N); \
status=0; \
( cd "$$(cd $(2) && pwd -P)" && timeout --kill-after=30 $$(($(3) + $(EQCHECK_GRACE_S))) $(EQCHECK_RUN) > run.log 2>&1 ) \
    || status=$$?; \
seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
verdict=$$(grep -o 'Verdict: .*' $(2)/run.log | tail -1 | cut -c1-400 || true); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
    verdict="stopped after $$seconds s, $(EQCHECK_GRACE_S) s past its budget of $(3) s"; \
fi; \
echo "$(1): $${verdict:-no verdict in $(2)/run.log}"; \
echo "$(1): exit $$status, $$seconds s"
endef

# The netlist that the second step proves: the placed one in CI, the final one in make signoff
EQUIVALENCE_NETLIST ?= $(B)/placed.v

equivalence: $(EQUIVALENCE_NETLIST) $(EQCHECK)/synth/synth.v
	@echo "== eqcheck, RTL and synthesized netlist"
	@rm -rf $(EQCHECK)/rtl $(EQCHECK)/netlist
	@mkdir -p $(EQCHECK)/rtl/in $(EQCHECK)/netlist/in
	@$(REFERENCE_RUN) > $(EQCHECK)/reference.log 2>&1 || { tail -20 $(EQCHECK)/reference.log; exit 1; }
	@mv $(EQCHECK)/in/ref.v $(EQCHECK)/in/ref.v.boxes $(EQCHECK)/in/ref.findings $(EQCHECK)/rtl/in/
	@cp -r $(EQCHECK)/in/stages $(EQCHECK)/rtl/in/stages
	@$(call copy_netlist,$(B)/synth.v,$(EQCHECK)/rtl/in/synth.v)
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK)/rtl/in/ref.findings; then \
	    golden_x=dont_care; \
	fi; \
	echo "$$eqcheck_rtl_job" | sed "s/GOLDEN_X/$$golden_x/" > $(EQCHECK)/rtl/job.yaml
	@$(call run_eqcheck,eqcheck rtl,$(EQCHECK)/rtl,$(EQCHECK_WALL_S)) | tee $(EQCHECK)/rtl.result
	@echo "== eqcheck, synthesized netlist and $(notdir $(EQUIVALENCE_NETLIST))"
	@cp $(EQCHECK)/rtl/in/synth.v $(EQCHECK)/netlist/in/synth.v
	@$(call copy_netlist,$(EQUIVALENCE_NETLIST),$(EQCHECK)/netlist/in/netlist.v)
	@echo "$$eqcheck_netlist_job" > $(EQCHECK)/netlist/job.yaml
	@$(call run_eqcheck,eqcheck netlist,$(EQCHECK)/netlist,$(EQCHECK_WALL_S)) | tee $(EQCHECK)/netlist.result
	@failed=""; \
	grep -q '^eqcheck rtl: exit 0,' $(EQCHECK)/rtl.result || failed="$$failed rtl"; \
	grep -q '^eqcheck netlist: exit 0,' $(EQCHECK)/netlist.result || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "eqcheck: FAIL:$$failed"; exit 1; fi; \
	echo "eqcheck: pass, RTL = synthesized netlist = $(notdir $(EQUIVALENCE_NETLIST))"

# Bad cases, one for each step, on copies of the inputs that make equivalence left.
# A case passes only on exit 1 with its edited point among the differences, so an undecided
# proof (exit 2) or a run stopped at its budget fails the case.
EQCHECK_CASE_WALL_S ?= 240

# Read a report: verdict, differing points of the golden, longest trace in frames
CASE_REPORT_QUERY = import json, sys; \
    report = json.load(open(sys.argv[1])); \
    points = report["comparison"]["differences"]; \
    print(report["verdict"], ",".join(point["golden"] for point in points) or "none", \
        max([point.get("frames") or 0 for point in points] or [0]))

# Copy a step's job with the bad case's budget: $(1) job, $(2) copy
define copy_case_job
sed 's/^budget_wall_s: .*/budget_wall_s: $(EQCHECK_CASE_WALL_S)/' $(1) > $(2); \
grep -qx 'budget_wall_s: $(EQCHECK_CASE_WALL_S)' $(2) || { echo "eqcheck: $(1) sets no budget_wall_s"; exit 1; }
endef

# Judge a bad case: $(1) target, $(2) folder, $(3) point that must differ, $(4) step
define judge_case
status=$$(sed -nE 's/^.*: exit (-?[0-9]+), [0-9.]+ s$$/\1/p' $(2).result | tail -1); \
seconds=$$(sed -nE 's/^.*: exit -?[0-9]+, ([0-9.]+) s$$/\1/p' $(2).result | tail -1); \
summary=$$(python3 -c '$(CASE_REPORT_QUERY)' $(2)/report.json 2> $(2)/report.err) || summary=""; \
set -- $$summary; \
if [ "$$status" != 1 ]; then \
    echo "$(1): FAIL, $(4) ended with exit $${status:-unknown}, not with a counterexample (exit 1), log $(2)/run.log"; \
    exit 1; \
fi; \
if [ $$# -ne 3 ] || [ "$$1" != NOT-EQUIVALENT ]; then \
    echo "$(1): FAIL, $(2)/report.json gives no counterexample"; \
    exit 1; \
fi; \
case ",$$2," in \
    *",$(3),"*) ;; \
    *) echo "$(1): FAIL, $(4) found $${2//,/, } unequal, but not $(3)"; exit 1 ;; \
esac; \
echo "$(1): PASS, $(4) found $${2//,/, } unequal in frame $$3 of its counterexample (exit 1, $$seconds s)"
endef

# Step 1: the D pin of the out_valid register tied to 1 in a copy of the synthesized netlist
EQCHECK_CASE_RTL := $(EQCHECK)/case_rtl

equivalence-case-rtl:
	@echo "== eqcheck, bad case of step 1"
	@test -f $(B)/synth.v -a -f $(EQCHECK)/rtl/job.yaml -a -f $(EQCHECK)/rtl/in/ref.v -a -d $(EQCHECK)/rtl/in/stages || \
	    { echo "equivalence-case-rtl: FAIL, no reference in $(EQCHECK)/rtl: run make equivalence first"; exit 1; }
	@rm -rf $(EQCHECK_CASE_RTL) $(EQCHECK_CASE_RTL).result && mkdir -p $(EQCHECK_CASE_RTL)/in
	@cp -r $(EQCHECK)/rtl/in/ref.v $(EQCHECK)/rtl/in/ref.v.boxes $(EQCHECK)/rtl/in/stages $(EQCHECK_CASE_RTL)/in/
	@$(call copy_netlist,$(B)/synth.v,$(EQCHECK_CASE_RTL)/synth.v)
	@perl tests/cases/equivalence_synth/tie_out_valid.pl $(EQCHECK_CASE_RTL)/synth.v $(EQCHECK_CASE_RTL)/in/synth.v || \
	    { echo "equivalence-case-rtl: FAIL, the out_valid register was not found as expected in $(B)/synth.v"; exit 1; }
	@diff $(EQCHECK_CASE_RTL)/synth.v $(EQCHECK_CASE_RTL)/in/synth.v > $(EQCHECK_CASE_RTL)/edit.diff || true; \
	if [ $$(grep -c '^<' $(EQCHECK_CASE_RTL)/edit.diff) -ne 1 ] || [ $$(grep -c '^>' $(EQCHECK_CASE_RTL)/edit.diff) -ne 1 ] \
	    || ! grep -qE "^> +\.D\(1'b1\),?$$" $(EQCHECK_CASE_RTL)/edit.diff; then \
	    head -20 $(EQCHECK_CASE_RTL)/edit.diff; \
	    echo "equivalence-case-rtl: FAIL, the copy differs from the netlist in more than the D pin of out_valid"; \
	    exit 1; \
	fi; \
	echo "equivalence-case-rtl: one line changed, $$(sed -nE 's/^< *(.*\)),?$$/\1/p' $(EQCHECK_CASE_RTL)/edit.diff) to .D(1'b1)"
	@$(call copy_case_job,$(EQCHECK)/rtl/job.yaml,$(EQCHECK_CASE_RTL)/job.yaml)
	@$(call run_eqcheck,eqcheck case rtl,$(EQCHECK_CASE_RTL),$(EQCHECK_CASE_WALL_S)) | tee $(EQCHECK_CASE_RTL).result
	@$(call judge_case,equivalence-case-rtl,$(EQCHECK_CASE_RTL),out_valid,step 1)

# Step 2: the pins that drive out_data[0] and out_data[1] swapped in a copy of the layout's netlist
EQCHECK_CASE_NETLIST := $(EQCHECK)/case_netlist
SWAP_OUT_DATA = perl -pe 's/\(out_data\[0\]\)/(OUT_DATA_SWAP)/g; s/\(out_data\[1\]\)/(out_data[0])/g; \
    s/\(OUT_DATA_SWAP\)/(out_data[1])/g'

equivalence-case-netlist:
	@echo "== eqcheck, bad case of step 2"
	@test -f $(EQCHECK)/netlist/in/netlist.v -a -f $(EQCHECK)/netlist/in/synth.v -a -f $(EQCHECK)/netlist/job.yaml || \
	    { echo "equivalence-case-netlist: FAIL, no netlist copy in $(EQCHECK)/netlist: run make equivalence first"; exit 1; }
	@rm -rf $(EQCHECK_CASE_NETLIST) $(EQCHECK_CASE_NETLIST).result && mkdir -p $(EQCHECK_CASE_NETLIST)/in
	@cp $(EQCHECK)/netlist/in/synth.v $(EQCHECK_CASE_NETLIST)/in/
	@$(SWAP_OUT_DATA) $(EQCHECK)/netlist/in/netlist.v > $(EQCHECK_CASE_NETLIST)/in/netlist.v
	@diff $(EQCHECK)/netlist/in/netlist.v $(EQCHECK_CASE_NETLIST)/in/netlist.v > $(EQCHECK_CASE_NETLIST)/edit.diff || true; \
	changed=$$(grep -c '^[<>]' $(EQCHECK_CASE_NETLIST)/edit.diff || true); \
	for pair in '<.*\(out_data\[0\]\)' '<.*\(out_data\[1\]\)' '>.*\(out_data\[0\]\)' '>.*\(out_data\[1\]\)'; do \
	    [ $$(grep -cE "^$$pair" $(EQCHECK_CASE_NETLIST)/edit.diff) -eq 1 ] || changed=0; \
	done; \
	if [ "$$changed" -ne 4 ]; then \
	    head -20 $(EQCHECK_CASE_NETLIST)/edit.diff; \
	    echo "equivalence-case-netlist: FAIL, out_data[0] and out_data[1] were not found as one pin each in the netlist"; \
	    exit 1; \
	fi; \
	echo "equivalence-case-netlist: two lines changed, the pins on out_data[0] and out_data[1] swapped"
	@$(call copy_case_job,$(EQCHECK)/netlist/job.yaml,$(EQCHECK_CASE_NETLIST)/job.yaml)
	@$(call run_eqcheck,eqcheck case netlist,$(EQCHECK_CASE_NETLIST),$(EQCHECK_CASE_WALL_S)) \
	    | tee $(EQCHECK_CASE_NETLIST).result
	@$(call judge_case,equivalence-case-netlist,$(EQCHECK_CASE_NETLIST),out_data[0],step 2)

# Both bad cases, each judged on its own
equivalence-case:
	@$(MAKE) --no-print-directory -k equivalence-case-rtl equivalence-case-netlist || \
	    { echo "equivalence-case: FAIL, a step did not end its bad case with a counterexample"; exit 1; }
	@echo "equivalence-case: PASS, each step found its bad case unequal"

clean: clean-verify

clean-verify:
	@test -n "$(BUILD)" -a "$(B)" != "/"
	rm -rf $(VERIFY) $(EQCHECK) $(B)/placed.v

# The refresh threshold's bad cases: the top-level bench's registers run, with make test's command line, on
# copies of the RTL that ask for a refresh only above the threshold, judge a page against a threshold written
# on its own load edge, leave the failed rows out, or take them from the page before. Each passes only when the
# bench fails the run with the refresh case's message.
REFRESH_CASES := $(wildcard tests/cases/refresh_threshold/*.patch)
REFRESH_CASE_DIR := $(VERIFY)/refresh_cases

refresh-case:
	@echo "== refresh-case"
	@test -n "$(REFRESH_CASES)" || { echo "refresh-case: FAIL, no patch in tests/cases/refresh_threshold"; exit 1; }
	@mkdir -p $(REFRESH_CASE_DIR)
	@python3 -c '$(TOP_BENCH_QUERY)' $(SIM_MODELS) > $(VERIFY)/refresh_runs.txt || \
	    { echo "refresh-case: FAIL, design.json's bench cannot be read"; exit 1; }
	@plusargs=$$(awk -F '\t' '$$1 == "test=registers" { print $$2 }' $(VERIFY)/refresh_runs.txt); \
	test -n "$$plusargs" || { echo "refresh-case: FAIL, design.json's bench has no registers run"; exit 1; }; \
	for patch in $(REFRESH_CASES); do \
	    case_dir=$(REFRESH_CASE_DIR)/$$(basename $$patch .patch); \
	    rm -rf $$case_dir && mkdir -p $$case_dir && cp -r rtl $$case_dir/rtl; \
	    patch -s -p1 -d $$case_dir < $$patch || { echo "refresh-case: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
	    arguments=$$(head -1 $(VERIFY)/refresh_runs.txt | sed -E "s#(^| )rtl/#\1$$case_dir/rtl/#g"); \
	    status=0; eval $(SIM_RUN) $$arguments $$plusargs > $$case_dir/registers.log 2>&1 || status=$$?; \
	    grep -E '^(ERROR|BENCH)' $$case_dir/registers.log | head -3 | sed 's/^/    /'; \
	    if [ $$status -gt 1 ] || ! grep -q '^BENCH FAIL' $$case_dir/registers.log \
	        || ! grep -qE 'refresh case [0-9]+: register 004 reads' $$case_dir/registers.log; then \
	        echo "refresh-case: FAIL, the bench did not fail $$(basename $$patch) with a refresh case (exit $$status)"; exit 1; \
	    fi; \
	    echo "refresh-case: PASS, the bench fails $$(basename $$patch) (exit $$status)"; \
	done

include tools/gating.mk
include tools/rtl_equivalence.mk
