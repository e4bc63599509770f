# Memory test power, with its tool command lines. Include after tools/checks.mk, whose cell models, power
# command and bad case macro are used here.

.PHONY: mbist-power mbist-power-case

# The top-level bench's +test=mbist run on the final netlist in Verilator, with the memory probes. An untraced run
# finds the test, a trace of the whole test gives the clock edges of each pass, one traced run a pass gives its
# activity, and laypnr reports every pass at each corner in the functional mode.
MBIST_POWER := $(CHECKS)/mbist_power
MBIST_POWER_NETLIST ?= $(B)/final.v
MBIST_POWER_ODB ?= $(B)/final.odb
MBIST_POWER_SPEF ?= $(B)/final.slow.spef
MBIST_POWER_CORNERS ?= typ slow
MBIST_POWER_FIGURES ?= $(B)/reports/mbist_power.json
MBIST_POWER_REPORT ?= $(B)/reports/mbist_power.rpt
MBIST_POWER_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
MBIST_POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
MBIST_POWER_PROBES := tb/thornbill_mbist_probes.svh
MBIST_POWER_SCOPE := TOP/thornbill_ecc_tb/dut
MBIST_POWER_RUN := $(MBIST_POWER)/run
# The start state and watchdog of mbist-final
MBIST_POWER_SIM = timeout $(CHECK_TIMEOUT) $(MBIST_POWER)/model/power_trace +test=mbist +period_ns=$(MBIST_POWER_PERIOD) \
    +watchdog=400000 +verilator+rand+reset+2
MBIST_POWER_BUILD = timeout $(CHECK_TIMEOUT) verilator --cc --exe --build --timing -j $(MBIST_POWER_THREADS) -Wno-fatal \
    -Wno-lint -Wno-style --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module thornbill_ecc_tb \
    --trace --trace-underscore +define+THORNBILL_MBIST_PROBES +define+THORNBILL_NETLIST +incdir+tb
MBIST_POWER_LAYOUT = laypnr -exit -no_init -no_splash -threads $(MBIST_POWER_THREADS)

# Seconds since a start time taken with date +%s.%N
mbist_power_seconds = $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')

# Trace only the design below the bench's dut instance. Verilator stops with an internal error (V3Localize) when
# the bench's own variables are traced, and the probes' forces and monitors hold no power.
$(MBIST_POWER)/model/power_trace: $(MBIST_POWER_NETLIST) $(SCAN_SOURCES) $(BENCH_FILES) $(MBIST_POWER_PROBES) \
    scripts/power_trace.cpp
	@echo "== mbist-power: building the traced netlist model of $(MBIST_POWER_NETLIST)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@first=$$(grep -n '^ *thornbill_ecc dut ($$' $(POWER_BENCH) | cut -d: -f1); \
	last=$$(awk -v start="$$first" 'NR > start && /^ *\);/ { print NR; exit }' $(POWER_BENCH)); \
	if [ -z "$$first" ] || [ -z "$$last" ]; then echo "mbist-power: no dut instance in $(POWER_BENCH)"; exit 1; fi; \
	{ echo '`verilator_config'; \
	  echo 'tracing_off -file "*tb/*_pkg.sv"'; \
	  echo "tracing_off -file \"*$(POWER_BENCH)\" -lines 1-$$((first - 1))"; \
	  echo "tracing_off -file \"*$(POWER_BENCH)\" -lines $$((last + 1))-1000000"; \
	  echo "tracing_off -file \"*$(MBIST_POWER_PROBES)\""; \
	  for file in $(SCAN_SOURCES); do echo "tracing_off -file \"*$$file\""; done; } > $(@D)/trace.vlt
	@start=$$(date +%s.%N); \
	$(MBIST_POWER_BUILD) --Mdir $(@D) -o power_trace $(@D)/trace.vlt $(RTL_PACKAGES) $(SCAN_SOURCES) \
	    $(MBIST_POWER_NETLIST) $(BENCH_FILES) $(abspath scripts/power_trace.cpp) > $(MBIST_POWER)/build.log 2>&1 || \
	    { grep -E '%Error|error:' $(MBIST_POWER)/build.log | head -20; echo "mbist-power: FAIL, the model does not build"; exit 1; }; \
	echo "mbist-power: model built in $(mbist_power_seconds) s"

# Judge a run of the model: exit 0 and BENCH PASS last; $(1) log, $(2) exit status, $(3) target
define mbist_power_judge
last=$$(grep -v '^[[:space:]]*$$' $(1) | grep -vE '^(- |power_trace: )' | tail -1); \
if [ $(2) -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE '^(BENCH FAIL|ERROR|%Error)' $(1); then \
    grep -E '^(ERROR|BENCH|%Error|power_trace)' $(1) | head -6 | sed 's/^/    /'; \
    echo "$(3): FAIL, the run gave exit $(2), log $(1)"; exit 1; \
fi
endef

# Trace the windows of a list (label, from, to in ns) in parallel runs; $(1) list, $(2) folder, $(3) target
define mbist_power_trace
mkdir -p $(2); \
start=$$(date +%s.%N); \
xargs -P $(MBIST_POWER_THREADS) -L 1 sh -c 'status=0; $(MBIST_POWER_SIM) +trace_file=$(2)/$$0.vcd \
    +trace_from_ns=$$1 +trace_to_ns=$$2 > $(2)/$$0.log 2>&1 || status=$$?; echo $$status > $(2)/$$0.status' < $(1); \
for label in $$(awk '{ print $$1 }' $(1)); do \
    status=$$(cat $(2)/$$label.status 2>/dev/null || echo none); \
    $(call mbist_power_judge,$(2)/$$label.log,$${status/none/255},$(3)); \
    grep '^power_trace: window' $(2)/$$label.log | sed "s/^/    $$label: /"; \
done; \
echo "$(3): $$(wc -l < $(1)) traced runs in $(mbist_power_seconds) s"
endef

mbist-power: $(MBIST_POWER)/model/power_trace $(MBIST_POWER_ODB) $(MBIST_POWER_SPEF)
	@echo "== mbist-power"
	@rm -rf $(MBIST_POWER_RUN) $(MBIST_POWER_FIGURES) $(MBIST_POWER_REPORT) && mkdir -p $(MBIST_POWER_RUN)
	@echo "mbist-power: finding the passes in an untraced run"
	@start=$$(date +%s.%N); status=0; $(MBIST_POWER_SIM) > $(MBIST_POWER_RUN)/mbist.log 2>&1 || status=$$?; \
	$(call mbist_power_judge,$(MBIST_POWER_RUN)/mbist.log,$$status,mbist-power); \
	echo "mbist-power: untraced run in $(mbist_power_seconds) s"
	@python3 -u scripts/mbist_power.py windows --log $(MBIST_POWER_RUN)/mbist.log --period-ns $(MBIST_POWER_PERIOD) \
	    --output $(MBIST_POWER_RUN)/windows.json --list $(MBIST_POWER_RUN)/test.txt
	@echo "mbist-power: tracing the whole test to find the clock edges of each pass"
	@$(call mbist_power_trace,$(MBIST_POWER_RUN)/test.txt,$(MBIST_POWER_RUN)/vcd,mbist-power)
	@python3 -u scripts/mbist_power.py passes --netlist $(MBIST_POWER_NETLIST) --vcd $(MBIST_POWER_RUN)/vcd/test.vcd \
	    --scope $(MBIST_POWER_SCOPE) --windows $(MBIST_POWER_RUN)/windows.json --list $(MBIST_POWER_RUN)/windows.txt
	@echo "mbist-power: tracing each pass"
	@$(call mbist_power_trace,$(MBIST_POWER_RUN)/windows.txt,$(MBIST_POWER_RUN)/vcd,mbist-power)
	@start=$$(date +%s.%N); \
	awk '{ print $$1 }' $(MBIST_POWER_RUN)/windows.txt | xargs -P $(MBIST_POWER_THREADS) -I {} sh -c \
	    'python3 -u scripts/mbist_power.py edges --netlist $(MBIST_POWER_NETLIST) --vcd $(MBIST_POWER_RUN)/vcd/{}.vcd \
	    --scope $(MBIST_POWER_SCOPE) --windows $(MBIST_POWER_RUN)/windows.json --window {} \
	    --output $(MBIST_POWER_RUN)/edges_{}.txt > $(MBIST_POWER_RUN)/edges_{}.log 2>&1; echo $$? > $(MBIST_POWER_RUN)/edges_{}.status'; \
	for label in $$(awk '{ print $$1 }' $(MBIST_POWER_RUN)/windows.txt); do \
	    sed 's/^/    /' $(MBIST_POWER_RUN)/edges_$$label.log; \
	    test "$$(cat $(MBIST_POWER_RUN)/edges_$$label.status)" = 0 || { echo "mbist-power: FAIL, the edges of $$label"; exit 1; }; \
	    echo "$$label $(MBIST_POWER_RUN)/vcd/$$label.vcd $(MBIST_POWER_RUN)/edges_$$label.txt" >> $(MBIST_POWER_RUN)/power.windows; \
	done; \
	echo "mbist-power: SRAM clock edges of every pass in $(mbist_power_seconds) s"
	@for corner in $(MBIST_POWER_CORNERS); do \
	    echo "mbist-power: reporting the passes at $$corner"; \
	    start=$$(date +%s.%N); \
	    POWER_CORNER=$$corner POWER_WINDOWS=$(MBIST_POWER_RUN)/power.windows POWER_ODB=$(MBIST_POWER_ODB) \
	    POWER_SPEF=$(MBIST_POWER_SPEF) POWER_SCOPE=$(MBIST_POWER_SCOPE) POWER_VCD_OPTIONS="$(POWER_VCD_OPTIONS)" \
	    POWER_DIR=$(MBIST_POWER_RUN) $(MBIST_POWER_LAYOUT) -log $(MBIST_POWER_RUN)/power_$$corner.log flow/mbist_power.tcl \
	        > /dev/null || { grep -E "^(Error|\[ERROR)" $(MBIST_POWER_RUN)/power_$$corner.log | tail -5; \
	        echo "mbist-power: FAIL, log $(MBIST_POWER_RUN)/power_$$corner.log"; exit 1; }; \
	    grep -E '^memory test power: ' $(MBIST_POWER_RUN)/power_$$corner.log | sed 's/^/    /'; \
	    echo "mbist-power: $$corner reported in $(mbist_power_seconds) s"; \
	done
	@python3 -u scripts/mbist_power.py report --windows $(MBIST_POWER_RUN)/windows.json --folder $(MBIST_POWER_RUN) \
	    $(addprefix --corner ,$(MBIST_POWER_CORNERS)) --liberty-dir $(KIT_REF)/sg13g2_sram/lib \
	    --netlist $(notdir $(MBIST_POWER_NETLIST)) \
	    --netlist-hash $$(sha256sum $(MBIST_POWER_NETLIST) | cut -c1-16) \
	    --commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) \
	    --json $(MBIST_POWER_FIGURES) --report $(MBIST_POWER_REPORT)

# The bad cases: a window of one pass length that starts 16 cycles after the last pass, which holds the decoder's
# pages and no memory test access, and a copy of the figures in which the second pass draws no macro power
MBIST_POWER_CASE := $(MBIST_POWER)/case

mbist-power-case: $(MBIST_POWER)/model/power_trace
	@echo "== mbist-power-case"
	@test -s $(MBIST_POWER_RUN)/windows.json || \
	    { echo "mbist-power-case: FAIL, no passes in $(MBIST_POWER_RUN); run make mbist-power"; exit 1; }
	@rm -rf $(MBIST_POWER_CASE) && mkdir -p $(MBIST_POWER_CASE)
	@python3 -u scripts/mbist_power.py after --windows $(MBIST_POWER_RUN)/windows.json --cycles 16 \
	    --list $(MBIST_POWER_CASE)/windows.txt
	@echo "mbist-power-case: tracing $$(awk '{ printf "%s to %s ns", $$2, $$3 }' $(MBIST_POWER_CASE)/windows.txt), after the test"
	@$(call mbist_power_trace,$(MBIST_POWER_CASE)/windows.txt,$(MBIST_POWER_CASE)/vcd,mbist-power-case)
	@$(call expect_failure,mbist-power-case,2,the window after holds no memory test access,$(MBIST_POWER_CASE)/edges.log, \
	    python3 -u scripts/mbist_power.py edges --netlist $(MBIST_POWER_NETLIST) --vcd $(MBIST_POWER_CASE)/vcd/after.vcd \
	    --scope $(MBIST_POWER_SCOPE) --windows $(MBIST_POWER_RUN)/windows.json --window pass4 --label after \
	    --output $(MBIST_POWER_CASE)/edges_after.txt)
	@mkdir -p $(MBIST_POWER_CASE)/figures
	@cp $(MBIST_POWER_RUN)/power_pass*.json $(MBIST_POWER_RUN)/macros_pass*.tsv $(MBIST_POWER_RUN)/edges_pass*.json \
	    $(MBIST_POWER_RUN)/vcd/pass*.log \
	    $(MBIST_POWER_CASE)/figures/
	@mkdir -p $(MBIST_POWER_CASE)/figures/vcd && mv $(MBIST_POWER_CASE)/figures/pass*.log $(MBIST_POWER_CASE)/figures/vcd/
	@sed -E -i '/^  "macro": /s/[-+]?[0-9][-+0-9.e]*/0.0/g' \
	    $(MBIST_POWER_CASE)/figures/power_pass2_$(firstword $(MBIST_POWER_CORNERS)).json
	@$(call expect_failure,mbist-power-case,2,the macro power of pass2 at $(firstword $(MBIST_POWER_CORNERS)) is 0.0, \
	    $(MBIST_POWER_CASE)/zero.log,python3 -u scripts/mbist_power.py report --windows $(MBIST_POWER_RUN)/windows.json \
	    --folder $(MBIST_POWER_CASE)/figures $(addprefix --corner ,$(MBIST_POWER_CORNERS)) \
	    --liberty-dir $(KIT_REF)/sg13g2_sram/lib --netlist case \
	    --netlist-hash none --commit none --json $(MBIST_POWER_CASE)/zero.json --report $(MBIST_POWER_CASE)/zero.rpt)
	@test ! -e $(MBIST_POWER_CASE)/zero.json || { echo "mbist-power-case: FAIL, figures were written"; exit 1; }
