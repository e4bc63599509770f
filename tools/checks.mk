# Project checks beside sign-off, and their tool command lines

.PHONY: own-checks own-check-cases check-topmetal2 check-topmetal2-case check-em check-em-case \
    check-scan check-scan-case check-reset check-reset-case latency-final latency-final-case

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

# Current density: Python, on the sign-off run's current files and the DEF that it read
EM_RUN_DIR ?= $(B)/signoff/thornbill_ecc
EM_DEF ?= $(B)/final.def
HANDOFF := $(B)/handoff
EM_CHECK_RUN = python3 -u scripts/check_em.py $(addprefix --lef ,$(CHECK_LEFS))

check-em:
	@echo "== check-em"
	@$(EM_CHECK_RUN) --run $(EM_RUN_DIR) --def $(EM_DEF) --handoff $(HANDOFF)

check-em-case:
	@echo "== check-em-case"
	@mkdir -p $(CHECKS)/cases
	@$(EM_CHECK_RUN) --run tests/cases/em/good --def tests/cases/em/layout.def --handoff $(CHECKS)/cases/em_good \
	    > $(CHECKS)/cases/em_good.log 2>&1 || { cat $(CHECKS)/cases/em_good.log; echo "check-em-case: FAIL, the good case fails"; exit 1; }
	@echo "check-em-case: the good case passes"
	@$(call expect_failure,check-em-case,1,over 70%: .* Metal5 wire,$(CHECKS)/cases/em_bad.log, \
	    $(EM_CHECK_RUN) --run tests/cases/em/bad --def tests/cases/em/layout.def --handoff $(CHECKS)/cases/em_bad)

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

check-scan: $(SCAN)/good/scan_shift $(B)/stitched.odb
	@echo "== check-scan"
	@test $$(grep -c '^chain ' $(SCAN_CHAINS)) -eq 8 || { echo "check-scan: FAIL, $(SCAN_CHAINS) does not list 8 chains"; exit 1; }
	@status=0; timeout $(CHECK_TIMEOUT) $(SCAN)/good/scan_shift $(SCAN_SIM_OPTIONS) > $(SCAN)/good.log 2>&1 || status=$$?; \
	grep '^scan_shift_tb:' $(SCAN)/good.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_tb: PASS' $(SCAN)/good.log; then \
	    echo "check-scan: FAIL, exit $$status, log $(SCAN)/good.log"; exit 1; \
	fi; \
	echo "check-scan: PASS, netlist $(SCAN_NETLIST)"

# The bad case cuts the scan input of chain 3's last flop in a copy of the netlist
$(SCAN)/cut/scan_shift: $(SCAN_NETLIST) $(B)/stitched.odb $(SCAN_SOURCES) tests/scan/scan_shift_tb.sv tests/scan/cut_chain.py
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
LATENCY_RUN_ARGS := +test=workload +period_ns=7.5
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

# Every check, then every bad case
own-checks:
	@$(MAKE) --no-print-directory -k check-topmetal2 check-em check-scan check-reset latency-final

own-check-cases:
	@$(MAKE) --no-print-directory -k check-topmetal2-case check-em-case check-scan-case check-reset-case latency-final-case
