# At-speed scan test: the launch-on-capture check and the scan test power, with their tool command lines.
# Include after tools/checks.mk, whose cell models, SRAM models, bad case macro and power command are used here.

.PHONY: check-at-speed check-at-speed-case test-power test-power-case

ATSPEED := $(CHECKS)/atspeed
LOC_NETLIST ?= $(B)/final.v
LOC_REFERENCE ?= $(B)/synth.v
LOC_CHAINS ?= $(B)/reports/scan_chains.rpt
LOC_SEEDS ?= 1 2 3 4
LOC_PATTERNS ?= 16
LOC_CASE_FLOP ?= u_row_output.read_valid[0]$$_DFF_PN0_
LOC_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
LOC_LIBERTY := $(CELL_LIBERTY) $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
LOC_SIM_OPTIONS := +verilator+rand+reset+2
# A port that a bench leaves open fails the build, so that no input of a new netlist floats outside the hold check
LOC_BUILD_OPTIONS := --timing --assert -j $(LOC_THREADS) -Wno-fatal -Wno-lint -Wno-style -Werror-PINMISSING \
    --x-initial unique --x-assign unique --timescale 1ns/1ps
LOC_REFERENCE_MODEL := $(ATSPEED)/reference/loc_reference_tb

# Netlists under test: the final netlist, and a copy of it with one flop's functional D input inverted
$(ATSPEED)/final/netlist.v: $(LOC_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@

$(ATSPEED)/case/netlist.v: $(LOC_NETLIST) tests/atspeed/invert_flop.py
	@mkdir -p $(@D)
	@python3 tests/atspeed/invert_flop.py --netlist $< --flop '$(LOC_CASE_FLOP)' --output $@

# Chain positions, traced from the netlist under test
$(ATSPEED)/%/listing.txt: $(ATSPEED)/%/netlist.v $(LOC_CHAINS) scripts/scan_description.py
	@echo "== check-at-speed: chain listing of the $* netlist"
	@python3 -u scripts/scan_description.py $(addprefix --liberty ,$(LOC_LIBERTY)) --spare 'spare_*_dff0' \
	    --netlist $< --chains $(LOC_CHAINS) --output $@ > $(@D)/listing.log 2>&1 || { tail -5 $(@D)/listing.log; exit 1; }
	@tail -1 $(@D)/listing.log

# Access to the flops, clock gate latches and SRAM arrays by instance name
$(ATSPEED)/%/access/loc_state.svh: $(ATSPEED)/%/listing.txt $(LOC_REFERENCE) scripts/loc_patterns.py
	@python3 -u scripts/loc_patterns.py access --listing $< --netlist $(ATSPEED)/$*/netlist.v \
	    --reference $(LOC_REFERENCE) --output $(@D)

# The model of a netlist under test, with the trace harness. Only the netlist is traced. Tracing stays on for the
# lines of the dut instance, or Verilator traces nothing below it, and off for the rest of the bench and the cell
# models.
$(ATSPEED)/%/model/loc_tb: $(ATSPEED)/%/netlist.v $(SCAN_SOURCES) tests/atspeed/loc_tb.sv tests/atspeed/loc_trace.cpp \
    $(ATSPEED)/%/access/loc_state.svh
	@echo "== check-at-speed: building the model of the $* netlist"
	@rm -rf $(@D) && mkdir -p $(@D)
	@first=$$(grep -n '^ *thornbill_ecc dut ($$' tests/atspeed/loc_tb.sv | cut -d: -f1); \
	last=$$(awk -v start="$$first" 'NR > start && /^ *\);/ { print NR; exit }' tests/atspeed/loc_tb.sv); \
	if [ -z "$$first" ] || [ -z "$$last" ]; then echo "check-at-speed: no dut instance in tests/atspeed/loc_tb.sv"; exit 1; fi; \
	{ echo '`verilator_config'; \
	  echo "tracing_off -file \"*tests/atspeed/loc_tb.sv\" -lines 1-$$((first - 1))"; \
	  echo "tracing_off -file \"*tests/atspeed/loc_tb.sv\" -lines $$((last + 1))-1000000"; \
	  for file in $(SCAN_SOURCES); do echo "tracing_off -file \"*$$file\""; done; } > $(ATSPEED)/$*/trace.vlt
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) verilator --cc --exe --build $(LOC_BUILD_OPTIONS) --trace --trace-underscore \
	    --top-module loc_tb --Mdir $(@D) -o loc_tb +incdir+$(ATSPEED)/$*/access $(ATSPEED)/$*/trace.vlt \
	    $(SCAN_SOURCES) $< tests/atspeed/loc_tb.sv $(abspath tests/atspeed/loc_trace.cpp) \
	    > $(ATSPEED)/$*/model.log 2>&1 || { grep -E '%Error|error:' $(ATSPEED)/$*/model.log | head -20; exit 1; }; \
	echo "check-at-speed: model built in $$(( $$(date +%s) - start )) s"

# The synthesized netlist's model, whose flops and macros the reference bench sets by name
$(LOC_REFERENCE_MODEL): $(LOC_REFERENCE) $(SCAN_SOURCES) tests/atspeed/loc_reference_tb.sv \
    $(ATSPEED)/final/access/loc_state.svh
	@echo "== check-at-speed: building the reference model of $(notdir $(LOC_REFERENCE))"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) verilator --binary $(LOC_BUILD_OPTIONS) --top-module loc_reference_tb --Mdir $(@D) \
	    -o loc_reference_tb +incdir+$(ATSPEED)/final/access $(SCAN_SOURCES) $(LOC_REFERENCE) \
	    tests/atspeed/loc_reference_tb.sv > $(ATSPEED)/reference.log 2>&1 || \
	    { grep -E '%Error|error:' $(ATSPEED)/reference.log | head -20; exit 1; }; \
	echo "check-at-speed: reference model built in $$(( $$(date +%s) - start )) s"

# The files of one run of the final netlist's model; $(1) folder
loc_files = +patterns=$(1)/patterns.txt +unload=$(1)/unload.txt +state=$(1)/state.txt

# Run one seed on a netlist under test and on the reference; $(1) folder, $(2) seed
define loc_seed
run=$(1)/seed$(2); mkdir -p $$run; \
python3 -u scripts/loc_patterns.py patterns --listing $(1)/listing.txt --seed $(2) --patterns $(LOC_PATTERNS) \
    --output $$run | tail -1; \
start=$$(date +%s.%N); status=0; \
timeout $(CHECK_TIMEOUT) $(1)/model/loc_tb $(LOC_SIM_OPTIONS) +verilator+seed+$(2) $(call loc_files,$$run) \
    > $$run/final.log 2>&1 || status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^loc_tb: done' $$run/final.log; then \
    grep -E '^(loc_tb|loc_trace|%Error)' $$run/final.log | tail -8 | sed 's/^/    /'; \
    echo "check-at-speed: FAIL, the final netlist's run of seed $(2) gave exit $$status, log $$run/final.log"; exit 1; \
fi; \
echo "check-at-speed: seed $(2), final netlist run in $$(awk -v start=$$start -v end=$$(date +%s.%N) \
    'BEGIN { printf "%.1f", end - start }') s, $$(grep -c '^loc_tb: pattern .* launched' $$run/final.log) patterns launched"; \
start=$$(date +%s.%N); status=0; \
timeout $(CHECK_TIMEOUT) $(LOC_REFERENCE_MODEL) $(LOC_SIM_OPTIONS) +verilator+seed+$(2) +loads=$$run/reference_load.txt \
    +state=$$run/state.txt +capture=$$run/reference.txt > $$run/reference.log 2>&1 || status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^loc_reference_tb: done' $$run/reference.log; then \
    grep -E '^(loc_reference_tb|%Error)' $$run/reference.log | tail -8 | sed 's/^/    /'; \
    echo "check-at-speed: FAIL, the reference run of seed $(2) gave exit $$status, log $$run/reference.log"; exit 1; \
fi; \
echo "check-at-speed: seed $(2), reference run in $$(awk -v start=$$start -v end=$$(date +%s.%N) \
    'BEGIN { printf "%.1f", end - start }') s"
endef

# Run every seed and compare each unloaded bit with the reference; $(1) folder, $(2) netlist, $(3) seeds
define loc_check
$(foreach seed,$(3),$(call loc_seed,$(1),$(seed));) \
python3 -u scripts/loc_compare.py --listing $(1)/listing.txt --flops $(ATSPEED)/final/access/flops.txt \
    --patterns $(LOC_PATTERNS) $(addprefix --run $(1)/seed,$(3)) --netlist $(2) --reference $(LOC_REFERENCE) \
    --report $(1)/at_speed.rpt
endef

check-at-speed: $(ATSPEED)/final/model/loc_tb $(LOC_REFERENCE_MODEL)
	@echo "== check-at-speed"
	@$(call loc_check,$(ATSPEED)/final,$(LOC_NETLIST),$(LOC_SEEDS))

# The bad cases: the copy with one flop's D input inverted must fail the comparison, and runs in which in_valid
# or scan_en moves 20 ns ahead of the launch pulse must trip the hold assertion
check-at-speed-case: $(ATSPEED)/case/model/loc_tb $(ATSPEED)/final/model/loc_tb $(LOC_REFERENCE_MODEL)
	@echo "== check-at-speed-case"
	@echo 'check-at-speed-case: the D input of $(LOC_CASE_FLOP) inverted'
	@$(call expect_failure,check-at-speed-case,1,^check-at-speed: FAIL. [0-9]+ bits compared .* [1-9][0-9]* mismatches, \
	    $(ATSPEED)/case.log,( $(call loc_check,$(ATSPEED)/case,$(ATSPEED)/case/netlist.v,$(firstword $(LOC_SEEDS))) ))
	@mkdir -p $(ATSPEED)/hold_case
	@python3 -u scripts/loc_patterns.py patterns --listing $(ATSPEED)/final/listing.txt --seed 1 --patterns 2 \
	    --output $(ATSPEED)/hold_case > /dev/null
	@echo "check-at-speed-case: in_valid moves 20 ns ahead of the launch pulse"
	@$(call expect_failure,check-at-speed-case,nonzero,a held input moved 20.000 ns before the capture pulse, \
	    $(ATSPEED)/hold_input.log,timeout $(CHECK_TIMEOUT) $(ATSPEED)/final/model/loc_tb $(LOC_SIM_OPTIONS) \
	    +late_input_ns=20 $(call loc_files,$(ATSPEED)/hold_case))
	@echo "check-at-speed-case: scan_en falls 20 ns ahead of the launch pulse"
	@$(call expect_failure,check-at-speed-case,nonzero,scan_en moved 20.000 ns before the capture pulse, \
	    $(ATSPEED)/hold_scan_en.log,timeout $(CHECK_TIMEOUT) $(ATSPEED)/final/model/loc_tb $(LOC_SIM_OPTIONS) \
	    +late_scan_en_ns=20 $(call loc_files,$(ATSPEED)/hold_case))

# Scan test power: the launch-on-capture run of one seed on the final netlist, traced over one whole load and
# unload and over each pattern's launch-to-capture window, and reported by laypnr at each corner in the test
# mode's constraints
TEST_POWER := $(CHECKS)/test_power
TEST_POWER_ODB ?= $(B)/final.odb
TEST_POWER_SPEF ?= $(B)/final.slow.spef
TEST_POWER_SEED ?= $(firstword $(LOC_SEEDS))
TEST_POWER_CORNERS ?= typ slow
TEST_POWER_FIGURES ?= $(B)/reports/test_power.json
TEST_POWER_REPORT ?= $(B)/reports/test_power.rpt
TEST_POWER_SCOPE := TOP/loc_tb/dut

test-power: $(ATSPEED)/final/model/loc_tb $(TEST_POWER_ODB) $(TEST_POWER_SPEF)
	@echo "== test-power"
	@rm -rf $(TEST_POWER) $(TEST_POWER_FIGURES) $(TEST_POWER_REPORT) && mkdir -p $(TEST_POWER)/vcd
	@python3 -u scripts/loc_patterns.py patterns --listing $(ATSPEED)/final/listing.txt --seed $(TEST_POWER_SEED) \
	    --patterns $(LOC_PATTERNS) --output $(TEST_POWER) | tail -1
	@echo "test-power: tracing the run of seed $(TEST_POWER_SEED)"
	@status=0; timeout $(CHECK_TIMEOUT) $(ATSPEED)/final/model/loc_tb $(LOC_SIM_OPTIONS) +verilator+seed+$(TEST_POWER_SEED) \
	    $(call loc_files,$(TEST_POWER)) +trace_dir=$(TEST_POWER)/vcd > $(TEST_POWER)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^loc_tb: done' $(TEST_POWER)/run.log; then \
	    tail -8 $(TEST_POWER)/run.log | sed 's/^/    /'; echo "test-power: FAIL, the run gave exit $$status"; exit 1; \
	fi
	@grep -E '^loc_trace: [0-9]+ windows' $(TEST_POWER)/run.log | sed 's/^/    /'
	@rm -f $(TEST_POWER)/shift.windows $(TEST_POWER)/capture.windows; \
	for vcd in $(TEST_POWER)/vcd/*.vcd; do \
	    label=$$(basename $$vcd .vcd); \
	    python3 -u scripts/peak_power.py edges --netlist $(ATSPEED)/final/netlist.v --vcd $$vcd \
	        --scope $(TEST_POWER_SCOPE) --output $(TEST_POWER)/edges_$$label.txt > $(TEST_POWER)/edges_$$label.log || \
	        { cat $(TEST_POWER)/edges_$$label.log; exit 1; }; \
	    echo "$$label $$vcd $(TEST_POWER)/edges_$$label.txt" >> $(TEST_POWER)/$${label%%_*}.windows; \
	done
	@for corner in $(TEST_POWER_CORNERS); do \
	    for mode in shift capture; do \
	        echo "test-power: reporting the $$mode windows at $$corner"; \
	        POWER_CORNER=$$corner POWER_MODE=$$mode POWER_WINDOWS=$(TEST_POWER)/$$mode.windows \
	        POWER_ODB=$(TEST_POWER_ODB) POWER_SPEF=$(TEST_POWER_SPEF) POWER_SCOPE=$(TEST_POWER_SCOPE) \
	        POWER_VCD_OPTIONS="$(POWER_VCD_OPTIONS)" POWER_DIR=$(TEST_POWER) \
	        $(POWER_REPORT_RUN) -log $(TEST_POWER)/$${mode}_$$corner.log flow/test_power.tcl > /dev/null || \
	            { grep -E "^(Error|\[ERROR)" $(TEST_POWER)/$${mode}_$$corner.log | tail -5; \
	              echo "test-power: FAIL, log $(TEST_POWER)/$${mode}_$$corner.log"; exit 1; }; \
	        grep -E '^test power: (shift|capture_0) ' $(TEST_POWER)/$${mode}_$$corner.log | sed 's/^/    /'; \
	    done; \
	done
	@python3 -u scripts/loc_power.py --folder $(TEST_POWER) --log $(TEST_POWER)/run.log \
	    $(addprefix --corner ,$(TEST_POWER_CORNERS)) --netlist $(notdir $(LOC_NETLIST)) \
	    --netlist-hash $$(sha256sum $(LOC_NETLIST) | cut -c1-16) --commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) \
	    --json $(TEST_POWER_FIGURES) --report $(TEST_POWER_REPORT)

# The bad cases of the summary are copies of the traced run's figures in which one launch-to-capture window holds no
# power, and of its log in which that window spans one nanosecond more than a core period
test-power-case:
	@echo "== test-power-case"
	@test -s $(TEST_POWER)/run.log || { echo "test-power-case: FAIL, no traced run in $(TEST_POWER); run make test-power"; exit 1; }
	@rm -rf $(TEST_POWER)/case && mkdir -p $(TEST_POWER)/case
	@cp $(TEST_POWER)/power_*.json $(TEST_POWER)/case/
	@sed -E -i '/^  "total": /s/[-+]?[0-9][-+0-9.e]*/0.0/g' $(TEST_POWER)/case/power_capture_3_$(firstword $(TEST_POWER_CORNERS)).json
	@$(call expect_failure,test-power-case,1,the total power of capture_3 at $(firstword $(TEST_POWER_CORNERS)) is 0.0, \
	    $(TEST_POWER)/case/zero.log,python3 -u scripts/loc_power.py --folder $(TEST_POWER)/case --log $(TEST_POWER)/run.log \
	    $(addprefix --corner ,$(TEST_POWER_CORNERS)) --netlist case --netlist-hash none --commit none \
	    --json $(TEST_POWER)/case/zero.json --report $(TEST_POWER)/case/zero.rpt)
	@awk '$$1 == "loc_trace:" && $$3 == "capture_3" && $$4 == "closed" { $$6 = sprintf("%.3f", $$6 + 1); found = 1 } \
	    { print } END { exit !found }' $(TEST_POWER)/run.log > $(TEST_POWER)/case/run.log || \
	    { echo "test-power-case: FAIL, the window capture_3 was not found in $(TEST_POWER)/run.log"; exit 1; }
	@$(call expect_failure,test-power-case,1,the window capture_3 spans 7.25 ns. not one core period, \
	    $(TEST_POWER)/case/span.log,python3 -u scripts/loc_power.py --folder $(TEST_POWER) --log $(TEST_POWER)/case/run.log \
	    $(addprefix --corner ,$(TEST_POWER_CORNERS)) --netlist case --netlist-hash none --commit none \
	    --json $(TEST_POWER)/case/span.json --report $(TEST_POWER)/case/span.rpt)
