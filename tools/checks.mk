# Project checks beside sign-off, and their tool command lines

.PHONY: own-checks own-check-cases check-topmetal2 check-topmetal2-case check-em check-em-case \
    check-scan check-scan-case check-reset check-reset-case latency-final latency-final-case peak-power \
    peak-power-case

CHECKS := $(B)/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_VERILOG := $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_VERILOG := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_TIMEOUT ?= 900

# Expect a command to fail with a given status and a given line, for the bad cases
# $(1) name, $(2) expected status ('nonzero' for any), $(3) pattern in the log, $(4) log, $(5) command
define expect_failure
status=0; $(5) > $(4) 2>&1 || status=$$?; \
sed 's/^/    /' $(4) | tail -12; \
if [ "$(2)" = nonzero ]; then test $$status -ne 0; else test $$status -eq $(2); fi || { \
    echo "$(1): FAIL, the bad case gave exit $$status, expected $(2)"; exit 1; \
}; \
if ! grep -qE '$(3)' $(4); then \
    echo "$(1): FAIL, the bad case failed without the expected finding ($(3))"; exit 1; \
fi; \
echo "$(1): PASS, the bad case is caught (exit $$status)"
endef

# TopMetal2 spacing: Python, on the layout DEF; the grid is final once the grid stage has run
TOPMETAL2_DEF ?= $(B)/placed.def
TOPMETAL2_RUN = python3 -u scripts/check_topmetal2.py $(addprefix --lef ,$(CHECK_LEFS))

check-topmetal2: $(TOPMETAL2_DEF:.def=.odb)
	@echo "== check-topmetal2"
	@mkdir -p $(CHECKS)
	@$(TOPMETAL2_RUN) --def $(TOPMETAL2_DEF) --report $(CHECKS)/topmetal2.rpt

check-topmetal2-case:
	@echo "== check-topmetal2-case"
	@mkdir -p $(CHECKS)/cases
	@$(call expect_failure,check-topmetal2-case,1,FAIL .2 pairs closer,$(CHECKS)/cases/topmetal2.log, \
	    $(TOPMETAL2_RUN) --def tests/cases/topmetal2_bad/layout.def)

# Current density and drop: Python, on the sign-off run's current files and the DEF that it read, scaled to 1.25
# times the highest of the functional peak and the test figures at typ. The run must cover the window that
# peak-power measured and reach its peak, and stands for the functional peak.
EM_RUN_DIR ?= $(B)/signoff/$(SIGNOFF_NAME)
EM_DEF ?= $(B)/final.def
HANDOFF := $(B)/handoff
EM_CHECK_RUN = python3 -u scripts/check_em.py $(addprefix --lef ,$(CHECK_LEFS))
EM_FIGURES = $(PEAK_POWER_FIGURES):peak-power $(MBIST_POWER_FIGURES):mbist-power $(TEST_POWER_FIGURES):test-power
EM_CASES := tests/cases/em

check-em:
	@echo "== check-em"
	@for entry in $(EM_FIGURES); do \
	    file=$${entry%:*}; target=$${entry##*:}; \
	    test -n "$$file" -a -s "$$file" || { echo "check-em: FAIL, the figures '$$file' are missing or empty; run make $$target"; exit 1; }; \
	done
	@$(EM_CHECK_RUN) --run $(EM_RUN_DIR) --def $(EM_DEF) --handoff $(HANDOFF) --peak-figures $(PEAK_POWER_FIGURES) \
	    --mbist-figures $(MBIST_POWER_FIGURES) --test-figures $(TEST_POWER_FIGURES)

# The good case passes with the functional peak highest. The bad cases: currents over the Metal5 and TopVia1
# limits, a static drop over 2% with the currents within theirs, a run that does not cover the peak window or lies
# below the peak, a scan figure that takes the good case over the limit, and memory and scan figures that are
# missing, unreadable or of another netlist.
check-em-case:
	@echo "== check-em-case"
	@mkdir -p $(CHECKS)/cases
	@$(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def --handoff $(CHECKS)/cases/em_good \
	    --peak-figures $(EM_CASES)/good/peak_power.json --mbist-figures $(EM_CASES)/good/mbist_power.json \
	    --test-figures $(EM_CASES)/good/test_power.json \
	    > $(CHECKS)/cases/em_good.log 2>&1 || { cat $(CHECKS)/cases/em_good.log; echo "check-em-case: FAIL, the good case fails"; exit 1; }
	@grep -q '^check_em: the highest is the functional peak' $(CHECKS)/cases/em_good.log || \
	    { echo "check-em-case: FAIL, the good case does not name the functional peak as the highest"; exit 1; }
	@echo "check-em-case: the good case passes"
	@$(call expect_failure,check-em-case,1,over 70%: .* Metal5 wire,$(CHECKS)/cases/em_bad.log, \
	    $(EM_CHECK_RUN) --run $(EM_CASES)/bad --def $(EM_CASES)/layout.def --handoff $(CHECKS)/cases/em_bad)
	@rm -rf $(CHECKS)/cases/em_ir_over_run && mkdir -p $(CHECKS)/cases/em_ir_over_run && \
	    cp -r $(EM_CASES)/good/ir $(CHECKS)/cases/em_ir_over_run/ && \
	    awk '/"0.9 % \(at most 1.6\), 10.8 mV at / { sub("0.9 %", "1.8 %"); sub("10.8 mV", "21.6 mV"); changed++ } \
	    { print } END { exit changed != 1 }' $(EM_CASES)/good/report.json > $(CHECKS)/cases/em_ir_over_run/report.json || \
	    { echo "check-em-case: FAIL, the good case's drop of VDD was not found in its report"; exit 1; }
	@echo "check-em-case: the good case with its VDD drop at run power doubled to 1.8%, 2.25% at 1.25 x the highest figure"
	@$(call expect_failure,check-em-case,1,over 2%: the static drop of VDD,$(CHECKS)/cases/em_ir_over.log, \
	    $(EM_CHECK_RUN) --run $(CHECKS)/cases/em_ir_over_run --def $(EM_CASES)/layout.def \
	    --handoff $(CHECKS)/cases/em_ir_over --peak-figures $(EM_CASES)/good/peak_power.json \
	    --mbist-figures $(EM_CASES)/good/mbist_power.json --test-figures $(EM_CASES)/good/test_power.json)
	@! grep -q 'over 70%' $(CHECKS)/cases/em_ir_over.log || \
	    { echo "check-em-case: FAIL, the drop case is over the current density limit too"; exit 1; }
	@awk '/^LAYER / { layer = $$2 } layer == "TopVia1" && /DCCURRENTDENSITY AVERAGE 1.4 ;/ { sub("1.4", "2.8"); changed++ } \
	    { print } END { exit changed != 1 }' $(word 1,$(CHECK_LEFS)) > $(CHECKS)/cases/em_via_tech.lef || \
	    { echo "check-em-case: FAIL, the TopVia1 limit of 1.4 mA was not found in the technology LEF"; exit 1; }
	@echo "check-em-case: TopVia1 at 2.8 mA per cut in a copy of the technology LEF, above the process specification"
	@$(call expect_failure,check-em-case,1,over 70%: .* TopVia1 via,$(CHECKS)/cases/em_via_bad.log, \
	    python3 -u scripts/check_em.py $(addprefix --lef ,$(CHECKS)/cases/em_via_tech.lef $(wordlist 2,9,$(CHECK_LEFS))) \
	    --run $(EM_CASES)/via_bad --def $(EM_CASES)/via_bad/layout.def --handoff $(CHECKS)/cases/em_via_bad)
	@$(call expect_failure,check-em-case,2,covers 82863.3 ns. not the window,$(CHECKS)/cases/em_stale.log, \
	    $(EM_CHECK_RUN) --run $(EM_CASES)/stale --def $(EM_CASES)/layout.def --handoff $(CHECKS)/cases/em_stale \
	    --peak-figures $(EM_CASES)/stale/peak_power.json)
	@$(call expect_failure,check-em-case,2,is below the measured peak,$(CHECKS)/cases/em_below_peak.log, \
	    $(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def --handoff $(CHECKS)/cases/em_below_peak \
	    --peak-figures $(EM_CASES)/below_peak/peak_power.json)
	@echo "check-em-case: the good case with a worst launch-to-capture cycle of 1.5 times the run's power"
	@$(call expect_failure,check-em-case,1,^check_em: the highest is the scan test.s worst launch-to-capture cycle, \
	    $(CHECKS)/cases/em_scan_highest.log,$(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def \
	    --handoff $(CHECKS)/cases/em_scan_highest --peak-figures $(EM_CASES)/good/peak_power.json \
	    --mbist-figures $(EM_CASES)/good/mbist_power.json --test-figures $(EM_CASES)/scan_highest/test_power.json)
	@grep -q 'over 70%: .* Metal5 wire' $(CHECKS)/cases/em_scan_highest.log || \
	    { echo "check-em-case: FAIL, the scan figure did not take Metal5 over the limit"; exit 1; }
	@$(call expect_failure,check-em-case,2,cannot read the memory test figures .*em_missing/mbist_power.json, \
	    $(CHECKS)/cases/em_missing.log,$(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def \
	    --handoff $(CHECKS)/cases/em_missing --peak-figures $(EM_CASES)/good/peak_power.json \
	    --mbist-figures $(CHECKS)/cases/em_missing/mbist_power.json --test-figures $(EM_CASES)/good/test_power.json)
	@$(call expect_failure,check-em-case,2,cannot read the scan test figures .*unparsable/test_power.json, \
	    $(CHECKS)/cases/em_unparsable.log,$(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def \
	    --handoff $(CHECKS)/cases/em_unparsable --peak-figures $(EM_CASES)/good/peak_power.json \
	    --mbist-figures $(EM_CASES)/good/mbist_power.json --test-figures $(EM_CASES)/unparsable/test_power.json)
	@$(call expect_failure,check-em-case,2,the test figures are of different netlists,$(CHECKS)/cases/em_other_netlist.log, \
	    $(EM_CHECK_RUN) --run $(EM_CASES)/good --def $(EM_CASES)/layout.def --handoff $(CHECKS)/cases/em_other_netlist \
	    --peak-figures $(EM_CASES)/good/peak_power.json --mbist-figures $(EM_CASES)/other_netlist/mbist_power.json \
	    --test-figures $(EM_CASES)/good/test_power.json)

# Scan shift: Verilator, with cell models that Yosys writes from the kit's Liberty and the clock gate's own model
SCAN_NETLIST ?= $(B)/placed.v
SCAN_CHAINS ?= $(B)/reports/scan_chains.rpt
SCAN := $(CHECKS)/scan
SCAN_SOURCES := $(SCAN)/cells.v tests/scan/clock_gate_cell.sv $(SRAM_VERILOG)
CELL_MODELS_RUN = TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CELL_LIBERTY); \
    write_verilog -noattr $(SCAN)/cells.v"
SCAN_BUILD = timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module scan_shift_tb
SCAN_SIM_OPTIONS = +verilator+rand+reset+2 \
    $$(awk '$$1 == "chain" { printf "+chain%s_length=%s ", $$2, $$4 }' $(SCAN_CHAINS))

$(SCAN)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(SCAN)
	@echo "== check-scan: cell models from Liberty"
	@$(CELL_MODELS_RUN) > $(SCAN)/cells.log 2>&1 || { tail -20 $(SCAN)/cells.log; exit 1; }
	@grep -q '^module sg13g2_sdfrbpq_1' $@ || { echo "check-scan: no scan flop model in $@"; rm -f $@; exit 1; }

$(SCAN)/good/scan_shift: $(SCAN_NETLIST) $(SCAN_SOURCES) tests/scan/scan_shift_tb.sv
	@echo "== check-scan: building the netlist model"
	@rm -rf $(SCAN)/good && mkdir -p $(SCAN)/good
	@$(SCAN_BUILD) --Mdir $(SCAN)/good -o scan_shift $(SCAN_SOURCES) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	    > $(SCAN)/good.build.log 2>&1 || { grep -E '%Error' $(SCAN)/good.build.log | head -20; exit 1; }

check-scan: $(SCAN)/good/scan_shift $(SCAN_CHAINS)
	@echo "== check-scan"
	@test $$(grep -c '^chain ' $(SCAN_CHAINS)) -eq 8 || { echo "check-scan: FAIL, $(SCAN_CHAINS) does not list 8 chains"; exit 1; }
	@awk '$$1 == "chain" { spares = $$9 == "spares" ? $$10 : 0; total += spares; \
	    printf "check-scan: chain %s, %s flops, the last %s of them spares (%s)\n", $$2, $$4, spares, $$8 } \
	    END { printf "check-scan: %d spare flops on the chains\n", total }' $(SCAN_CHAINS)
	@status=0; timeout $(CHECK_TIMEOUT) $(SCAN)/good/scan_shift $(SCAN_SIM_OPTIONS) > $(SCAN)/good.log 2>&1 || status=$$?; \
	grep '^scan_shift_tb:' $(SCAN)/good.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_tb: PASS' $(SCAN)/good.log; then \
	    echo "check-scan: FAIL, exit $$status, log $(SCAN)/good.log"; exit 1; \
	fi; \
	echo "check-scan: PASS, netlist $(SCAN_NETLIST)"

# The bad case cuts the scan input of chain 3's last flop in a copy of the netlist
$(SCAN)/cut/scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES) tests/scan/scan_shift_tb.sv tests/scan/cut_chain.py
	@echo "== check-scan-case: building the cut netlist model"
	@rm -rf $(SCAN)/cut && mkdir -p $(SCAN)/cut
	@python3 tests/scan/cut_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 3 --output $(SCAN)/cut.v
	@$(SCAN_BUILD) --Mdir $(SCAN)/cut -o scan_shift $(SCAN_SOURCES) $(SCAN)/cut.v tests/scan/scan_shift_tb.sv \
	    > $(SCAN)/cut.build.log 2>&1 || { grep -E '%Error' $(SCAN)/cut.build.log | head -20; exit 1; }

check-scan-case: $(SCAN)/cut/scan_shift
	@echo "== check-scan-case"
	@$(call expect_failure,check-scan-case,nonzero,^scan_shift_tb: chain 3 FAILS,$(SCAN)/cut.log, \
	    timeout $(CHECK_TIMEOUT) $(SCAN)/cut/scan_shift $(SCAN_SIM_OPTIONS))

# Reset in four states: Poppy, on the RTL and on the synthesized netlist, with the kit's cell models
RESET := $(CHECKS)/reset
RESET_MODELS := $(CELL_VERILOG)/sg13g2_udp.v -v $(CELL_VERILOG)/sg13g2_stdcell.v $(addprefix -v ,$(SRAM_VERILOG))
RESET_SIM_RUN = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
    --cache $(RESET)/cache --seed 1 -nospecify --top reset_tb
RESET_NETLIST ?= $(B)/synth.v

define run_reset
status=0; $(RESET_SIM_RUN) $(2) $(RESET_MODELS) tests/reset/reset_tb.sv > $(RESET)/$(1).log 2>&1 || status=$$?; \
{ grep -E '^(reset_tb:|ERROR|FATAL)' $(RESET)/$(1).log || true; } | sed 's/^/    /' | tail -20; \
if [ $$status -ne 0 ] || ! grep -q '^reset_tb: PASS' $(RESET)/$(1).log; then \
    echo "check-reset: FAIL on the $(1), exit $$status, log $(RESET)/$(1).log"; exit 1; \
fi; \
echo "check-reset: the $(1) passes"
endef

check-reset: $(RESET_NETLIST)
	@echo "== check-reset"
	@mkdir -p $(RESET)
	@$(call run_reset,rtl,$(RTL_FILES))
	@$(call run_reset,netlist,$(RESET_NETLIST))
	@echo "check-reset: PASS, RTL and synthesized netlist"

# The bad case is a copy of the RTL in which out_valid has lost its reset
check-reset-case:
	@echo "== check-reset-case"
	@rm -rf $(RESET)/case && mkdir -p $(RESET)/case
	@cp $(RTL_FILES) $(RESET)/case/
	@sed -i "/^ *out_valid <= 1'b0;$$/d" $(RESET)/case/row_output.sv
	@test $$(diff rtl/row_output.sv $(RESET)/case/row_output.sv | grep -c '^<') -eq 1 || \
	    { echo "check-reset-case: FAIL, the reset of out_valid was not found in rtl/row_output.sv"; exit 1; }
	@$(call expect_failure,check-reset-case,nonzero,^reset_tb: out_valid is x,$(RESET)/case.log, \
	    $(RESET_SIM_RUN) $(addprefix $(RESET)/case/,$(notdir $(RTL_FILES))) $(RESET_MODELS) tests/reset/reset_tb.sv)

# Latency on the final netlist: the top-level bench's workload run in Verilator, on the netlist with the
# cell models that Yosys writes from the kit's Liberty and the clock gate's own model. The bench fails the
# run where the latency or the page period is outside its limits; the figures go to a report.
LATENCY_NETLIST ?= $(B)/final.v
LATENCY := $(CHECKS)/latency
LATENCY_REPORT := $(HANDOFF)/latency_report.txt
LATENCY_RUN_ARGS := +test=workload +period_ns=6.25
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_BUILD = timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module thornbill_ecc_tb

$(LATENCY)/bench/thornbill_ecc_tb: $(LATENCY_NETLIST) $(SCAN_SOURCES) $(BENCH_FILES)
	@echo "== latency-final: building the netlist model"
	@rm -rf $(LATENCY)/bench && mkdir -p $(LATENCY)/bench
	@$(LATENCY_BUILD) --Mdir $(LATENCY)/bench -o thornbill_ecc_tb $(RTL_PACKAGES) $(SCAN_SOURCES) $(LATENCY_NETLIST) $(BENCH_FILES) \
	    > $(LATENCY)/build.log 2>&1 || { grep -E '%Error' $(LATENCY)/build.log | head -20; exit 1; }

latency-final: $(LATENCY)/bench/thornbill_ecc_tb
	@echo "== latency-final"
	@status=0; timeout $(CHECK_TIMEOUT) $(LATENCY)/bench/thornbill_ecc_tb $(LATENCY_RUN_ARGS) +verilator+rand+reset+2 \
	    > $(LATENCY)/workload.log 2>&1 || status=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $(LATENCY)/workload.log | grep -v '^- ' | tail -1); \
	latency=$$(sed -nE 's/^FIGURE latency_cycles ([0-9]+)$$/\1/p' $(LATENCY)/workload.log | head -1); \
	page=$$(sed -nE 's/^FIGURE page_cycles ([0-9]+)$$/\1/p' $(LATENCY)/workload.log | head -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE '^BENCH FAIL' $(LATENCY)/workload.log \
	    || [ -z "$$latency" ] || [ -z "$$page" ]; then \
	    tail -15 $(LATENCY)/workload.log | sed 's/^/    /'; \
	    echo "latency-final: FAIL, exit $$status, log $(LATENCY)/workload.log"; exit 1; \
	fi; \
	mkdir -p $(dir $(LATENCY_REPORT)); \
	{ echo "Latency measured on the final netlist, in simulation with the kit's cell functions"; \
	  echo "netlist $(notdir $(LATENCY_NETLIST)) (sha256 $$(sha256sum $(LATENCY_NETLIST) | cut -c1-16))"; \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "run $(LATENCY_RUN_ARGS)"; \
	  echo "latency_cycles $$latency (limit 2380, first row in to first row out)"; \
	  echo "page_cycles $$page (limit 2048)"; } > $(LATENCY_REPORT); \
	echo "latency-final: PASS, latency $$latency cycles, page period $$page cycles, netlist $(LATENCY_NETLIST)"

# The bad case runs latency-final on a copy of the netlist in which the pins that drive out_data[0] and
# out_data[1] are swapped; the bench must fail the workload run, and latency-final with it
LATENCY_CASE := $(CHECKS)/latency_case

latency-final-case: $(LATENCY_NETLIST)
	@echo "== latency-final-case"
	@rm -rf $(LATENCY_CASE) && mkdir -p $(LATENCY_CASE)
	@perl -pe 's/\(out_data\[0\]\)/(OUT_DATA_SWAP)/g; s/\(out_data\[1\]\)/(out_data[0])/g; s/\(OUT_DATA_SWAP\)/(out_data[1])/g' \
	    $(LATENCY_NETLIST) > $(LATENCY_CASE)/netlist.v
	@test $$(diff $(LATENCY_NETLIST) $(LATENCY_CASE)/netlist.v | grep -c '^<') -ge 2 || \
	    { echo "latency-final-case: FAIL, out_data[0] and out_data[1] were not found in the netlist"; exit 1; }
	@$(call expect_failure,latency-final-case,nonzero,^latency-final: FAIL,$(LATENCY_CASE).log, \
	    $(MAKE) --no-print-directory latency-final LATENCY_NETLIST=$(LATENCY_CASE)/netlist.v LATENCY=$(LATENCY_CASE)/run \
	    LATENCY_REPORT=$(LATENCY_CASE)/latency.rpt)

# Peak power: the workload run on the final netlist in Verilator, traced over its steady-state window and over the
# whole run, with the power of each reported by laypnr at the slow and the typical corner. PEAK_FROM_NS and
# PEAK_TO_NS give the window; without them it comes from the bench's peak figures, or else from its page lines.
POWER_NETLIST ?= $(B)/final.v
POWER := $(CHECKS)/power
POWER_BENCH := tb/thornbill_ecc_tb.sv
POWER_CORNERS := slow typ
POWER_THREADS := 4
PEAK_POWER_REPORT := $(HANDOFF)/peak_power_report.txt
PEAK_POWER_FIGURES := $(POWER)/peak_power.json
PEAK_FROM_NS ?=
PEAK_TO_NS ?=
POWER_BUILD = timeout $(CHECK_TIMEOUT) verilator --cc --exe --build --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint \
    -Wno-style --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module thornbill_ecc_tb \
    --trace --trace-underscore
POWER_SIM = timeout $(CHECK_TIMEOUT) $(POWER)/model/power_trace $(LATENCY_RUN_ARGS) +verilator+rand+reset+2
POWER_REPORT_RUN = laypnr -exit -no_init -no_splash -threads $(POWER_THREADS)
# The model dumps nets, and laypnr's read_vcd -nets gives each net's activity to every pin on it
POWER_VCD_OPTIONS := -nets
POWER_SCOPE := TOP/thornbill_ecc_tb/dut

# Trace only the design below the bench's dut instance. With the bench's own variables traced, Verilator stops
# with an internal error (V3Localize), and they hold no power.
$(POWER)/model/power_trace: $(POWER_NETLIST) $(SCAN_SOURCES) $(BENCH_FILES) scripts/power_trace.cpp
	@echo "== peak-power: building the traced netlist model"
	@rm -rf $(POWER)/model && mkdir -p $(POWER)/model
	@first=$$(grep -n '^ *thornbill_ecc dut ($$' $(POWER_BENCH) | cut -d: -f1); \
	last=$$(awk -v start="$$first" 'NR > start && /^ *\);/ { print NR; exit }' $(POWER_BENCH)); \
	if [ -z "$$first" ] || [ -z "$$last" ]; then echo "peak-power: no dut instance in $(POWER_BENCH)"; exit 1; fi; \
	{ echo '`verilator_config'; \
	  echo 'tracing_off -file "*tb/*_pkg.sv"'; \
	  echo "tracing_off -file \"*$(POWER_BENCH)\" -lines 1-$$((first - 1))"; \
	  echo "tracing_off -file \"*$(POWER_BENCH)\" -lines $$((last + 1))-1000000"; \
	  for file in $(SCAN_SOURCES); do echo "tracing_off -file \"*$$file\""; done; } > $(POWER)/trace.vlt
	@$(POWER_BUILD) --Mdir $(POWER)/model -o power_trace $(POWER)/trace.vlt $(RTL_PACKAGES) $(SCAN_SOURCES) \
	    $(POWER_NETLIST) $(BENCH_FILES) $(abspath scripts/power_trace.cpp) > $(POWER)/build.log 2>&1 || \
	    { grep -E '%Error|error:' $(POWER)/build.log | head -20; exit 1; }

# Run the model and stop on a bench that fails; $(1) log, $(2) trace options
define power_sim
status=0; $(POWER_SIM) $(2) > $(1) 2>&1 || status=$$?; \
grep '^power_trace:' $(1) | sed 's/^/    /' || true; \
last=$$(grep -v '^[[:space:]]*$$' $(1) | grep -vE '^(- |power_trace: )' | tail -1); \
if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
    tail -15 $(1) | sed 's/^/    /'; echo "peak-power: FAIL, the run gave exit $$status, log $(1)"; exit 1; \
fi
endef

# Report one trace at one corner; $(1) window or run, $(2) corner, $(3) VCD, $(4) the span in words
define power_corner
POWER_LABEL=$(1) POWER_CORNER=$(2) POWER_VCD=$(3) POWER_SPAN="$(4)" POWER_VCD_OPTIONS="$(POWER_VCD_OPTIONS)" \
    POWER_EDGES=$(POWER)/edges_$(1).txt \
    POWER_SCOPE=$(POWER_SCOPE) POWER_DIR=$(POWER) $(POWER_REPORT_RUN) -log $(POWER)/$(1)_$(2).log flow/power_report.tcl > /dev/null || \
    { grep -E "^(Error|\[ERROR)" $(POWER)/$(1)_$(2).log | tail -5; echo "peak-power: FAIL, log $(POWER)/$(1)_$(2).log"; exit 1; }; \
grep -E '^power: ' $(POWER)/$(1)_$(2).log | sed 's/^/    /'
endef

peak-power: $(POWER)/model/power_trace $(B)/final.odb $(B)/final.slow.spef
	@echo "== peak-power"
	@rm -f $(PEAK_POWER_FIGURES) $(POWER)/*.vcd
	@$(call power_sim,$(POWER)/workload.log,)
	@python3 -u scripts/peak_power.py window --log $(POWER)/workload.log --output $(POWER)/window.json \
	    $(if $(PEAK_FROM_NS),--from-ns $(PEAK_FROM_NS)) $(if $(PEAK_TO_NS),--to-ns $(PEAK_TO_NS))
	@from=$$(python3 -c 'import json; print(json.load(open("$(POWER)/window.json"))["from_ns"])'); \
	to=$$(python3 -c 'import json; print(json.load(open("$(POWER)/window.json"))["to_ns"])'); \
	echo "peak-power: tracing the window"; \
	$(call power_sim,$(POWER)/window.log,+trace_file=$(POWER)/window.vcd +trace_from_ns=$$from +trace_to_ns=$$to); \
	echo "peak-power: tracing the whole run"; \
	$(call power_sim,$(POWER)/run.log,+trace_file=$(POWER)/run.vcd +trace_from_ns=0 +trace_to_ns=end)
	@for span in window run; do \
	    python3 -u scripts/peak_power.py edges --netlist $(POWER_NETLIST) --vcd $(POWER)/$$span.vcd --scope $(POWER_SCOPE) \
	        --output $(POWER)/edges_$$span.txt; \
	done
	@window=$$(python3 -c 'import json; print(json.load(open("$(POWER)/window.json"))["text"])'); \
	for corner in $(POWER_CORNERS); do \
	    echo "peak-power: reporting the window at $$corner"; \
	    $(call power_corner,window,$$corner,$(POWER)/window.vcd,$$window); \
	    echo "peak-power: reporting the whole run at $$corner"; \
	    $(call power_corner,run,$$corner,$(POWER)/run.vcd,the whole run of +test=workload); \
	done
	@python3 -u scripts/peak_power.py report --window $(POWER)/window.json --folder $(POWER) \
	    $(addprefix --corner ,$(POWER_CORNERS)) --netlist $(notdir $(POWER_NETLIST)) \
	    --netlist-hash $$(sha256sum $(POWER_NETLIST) | cut -c1-16) --commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) \
	    --output $(PEAK_POWER_REPORT) --figures $(PEAK_POWER_FIGURES)

# The bad cases are a workload log whose peak window is one and a half page periods long, and a dump of the
# final netlist that holds no SRAM clock
peak-power-case: $(POWER_NETLIST)
	@echo "== peak-power-case"
	@mkdir -p $(CHECKS)/cases
	@$(call expect_failure,peak-power-case,2,is 1.5 page periods. not a whole number,$(CHECKS)/cases/peak_power.log, \
	    python3 -u scripts/peak_power.py window --log tests/cases/peak_power/uneven_window.txt \
	    --output $(CHECKS)/cases/peak_window.json)
	@$(call expect_failure,peak-power-case,2,holds no clock net,$(CHECKS)/cases/peak_edges.log, \
	    python3 -u scripts/peak_power.py edges --netlist $(POWER_NETLIST) --vcd tests/cases/peak_power/no_sram_clock.vcd \
	    --scope $(POWER_SCOPE) --output $(CHECKS)/cases/peak_edges.txt)

# Every check, then every bad case
own-checks:
	@$(MAKE) --no-print-directory -k check-topmetal2 peak-power check-em check-scan check-reset latency-final

own-check-cases:
	@$(MAKE) --no-print-directory -k check-topmetal2-case check-em-case peak-power-case check-scan-case check-reset-case \
	    latency-final-case
