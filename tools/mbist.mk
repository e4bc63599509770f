# Memory test runs and their tool command lines

.PHONY: mbist-rtl mbist-final mbist-rtl-case mbist-final-case

# The top-level bench's memory tests, built with the memory probes, which reach into the kit's SRAM models to put
# faults in and to watch the BIST pins and arrays. design.json's bench is built without them.
MBIST := $(B)/mbist
MBIST_TESTS ?= mbist mbist_faults mbist_start_during_page mbist_core_reset mbist_apb_reset mbist_apb_after
MBIST_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
MBIST_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MBIST_PROBES := tb/thornbill_mbist_probes.svh
# Ten fault cases of about 20,600 cycles each exceed the bench's own watchdog
MBIST_PLUSARGS = +period_ns=$(MBIST_PERIOD) +watchdog=400000
# Start state of the netlist's registers and memories: random, from sign-off's first seed
MBIST_START ?= +verilator+rand+reset+2 +verilator+seed+1

# Judge one run's log: exit 0, BENCH PASS last, no BENCH FAIL or ERROR line, and the lines that show the run did
# what the test is for. $(1) test, $(2) log, $(3) exit status, $(4) target
define judge_mbist
missing=""; \
case $(1) in \
    mbist) grep -q 'every word of the 11 macros holds its checkerboard value' $(2) || missing="the checkerboard line"; \
        grep -q '^FIGURE mbist_cycles ' $(2) || missing="$$missing, FIGURE mbist_cycles" ;; \
    mbist_faults) cases=$$(grep -cE '^cycle [0-9]+: fault case [0-9]+: answer on' $(2) || true); \
        [ "$$cases" -eq 10 ] || missing="answers of 10 fault cases (found $$cases)" ;; \
esac; \
last=$$(grep -v '^[[:space:]]*$$' $(2) | grep -v '^- ' | tail -1); \
if [ $(3) -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^(BENCH FAIL|ERROR|%Error)' $(2) && [ -z "$$missing" ]; then \
    echo "$(4): $(1): PASS"; \
else \
    grep -E '^(ERROR|BENCH|%Error)' $(2) | head -6 | sed 's/^/    /'; \
    echo "$(4): $(1): FAIL, exit $(3)$${missing:+, no $$missing}, log $(2)"; \
    false; \
fi
endef

# Run tests with one command and report each; $(1) command, $(2) log folder, $(3) target, $(4) tests
define run_mbist_tests
mkdir -p $(2); \
failed=0; \
for test in $(4); do \
    status=0; $(1) +test=$$test $(MBIST_PLUSARGS) > $(2)/$$test.log 2>&1 || status=$$?; \
    grep -E '^FIGURE mbist' $(2)/$$test.log | sed 's/^/    /' || true; \
    { $(call judge_mbist,$$test,$(2)/$$test.log,$$status,$(3)); } || failed=$$((failed + 1)); \
done; \
echo "$(3): $$(($(words $(4)) - failed)) passed, $$failed failed"; \
test $$failed -eq 0
endef

# RTL: poppy, with make test's command line; $(1) RTL files
MBIST_RTL_RUN = $(SIM_RUN) --top thornbill_ecc_tb --timescale 1ns/1ps +define+THORNBILL_MBIST_PROBES +incdir+tb \
    $(1) $(SIM_MODELS) $(MBIST_BENCH_FILES)

mbist-rtl:
	@echo "== mbist-rtl"
	@rm -rf $(MBIST)/rtl
	@$(call run_mbist_tests,$(call MBIST_RTL_RUN,$(RTL_FILES)),$(MBIST)/rtl,mbist-rtl,$(MBIST_TESTS))

# Netlist: Verilator, with the cell models that Yosys writes from the kit's Liberty, the clock gate's own model
# and the kit's SRAM models, as latency-final builds it. A flattened netlist escapes the macros' names.
NETLIST ?= $(B)/final.v
MBIST_BUILD = timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module thornbill_ecc_tb \
    +define+THORNBILL_MBIST_PROBES +define+THORNBILL_NETLIST +incdir+tb

# Build the bench on a netlist; $(1) netlist, $(2) folder
define build_mbist_netlist
rm -rf $(2) && mkdir -p $(2); \
$(MBIST_BUILD) --Mdir $(2) -o thornbill_ecc_tb $(RTL_PACKAGES) $(SCAN_SOURCES) $(1) $(MBIST_BENCH_FILES) \
    > $(2)/build.log 2>&1 || { grep -E '%Error' $(2)/build.log | head -20; echo "the model of $(1) does not build"; exit 1; }
endef

$(MBIST)/final/bench/thornbill_ecc_tb: $(NETLIST) $(SCAN_SOURCES) $(MBIST_BENCH_FILES) $(MBIST_PROBES)
	@echo "== mbist-final: building the netlist model of $(NETLIST)"
	@$(call build_mbist_netlist,$(NETLIST),$(MBIST)/final/bench)

mbist-final: $(MBIST)/final/bench/thornbill_ecc_tb
	@echo "== mbist-final"
	@$(call run_mbist_tests,timeout $(CHECK_TIMEOUT) $< $(MBIST_START),$(MBIST)/final/runs,mbist-final,$(MBIST_TESTS))

# Bad cases: the decided-symbol macro's A_BIST_EN pin tied to 0 in a copy, so that the test never reaches it.
# Each passes only when the mbist run fails on the test's report and on the BIST pins.
MBIST_CASE := $(MBIST)/case
MBIST_CASE_REPORT := memory test: MBIST_STATUS, MBIST_FAILURE and MBIST_FAIL_BITS read [0-9a-f]{8} [0-9a-f]{8} [0-9a-f]{8}, expected 00000002
MBIST_CASE_PINS := BIST_MEN at a clock edge with BIST_EN 0

# Judge a bad case's run; $(1) target, $(2) log of the run, $(3) exit status
define judge_mbist_case
sed 's/^/    /' $(2) | tail -8; \
if [ $(3) -eq 0 ] || ! grep -q ': mbist: FAIL' $(2); then \
    echo "$(1): FAIL, the mbist run passed on the bad copy"; exit 1; \
fi; \
if ! grep -qE '$(MBIST_CASE_REPORT)' $(dir $(2))runs/mbist.log || ! grep -qE '$(MBIST_CASE_PINS)' $(dir $(2))runs/mbist.log; then \
    echo "$(1): FAIL, the mbist run failed without both findings ($(MBIST_CASE_REPORT); $(MBIST_CASE_PINS))"; exit 1; \
fi; \
echo "$(1): PASS, the bad case is caught (exit $(3))"
endef

mbist-rtl-case:
	@echo "== mbist-rtl-case"
	@rm -rf $(MBIST_CASE)/rtl && mkdir -p $(MBIST_CASE)/rtl
	@cp -r rtl $(MBIST_CASE)/rtl/rtl
	@perl -0pi -e '$$n = s{(\.A_BIST_EN\s*\()[^()]*(\))}{$${1}1'"'"'b0$$2}s; END { exit($$n == 1 ? 0 : 1) }' \
	    $(MBIST_CASE)/rtl/rtl/sram_1p_256x32.sv || \
	    { echo "mbist-rtl-case: FAIL, no single A_BIST_EN connection in rtl/sram_1p_256x32.sv"; exit 1; }
	@echo "mbist-rtl-case: A_BIST_EN of the one-port macro tied to 0 in a copy of the RTL"
	@status=0; \
	( $(call run_mbist_tests,$(call MBIST_RTL_RUN,$(addprefix $(MBIST_CASE)/rtl/,$(RTL_FILES))),$(MBIST_CASE)/rtl/runs,mbist-rtl-case,mbist) ) \
	    > $(MBIST_CASE)/rtl/run.log 2>&1 || status=$$?; \
	$(call judge_mbist_case,mbist-rtl-case,$(MBIST_CASE)/rtl/run.log,$$status)

# Tie one pin in the netlist: the decided-symbol macro's A_BIST_EN, exactly once
TIE_NETLIST_BIST_EN = perl -0pe '$$n = s{(\\u_symbol_memory\.u_macro\s*\([^;]*?\.A_BIST_EN\s*\()[^()]*(\))}{$${1}1'"'"'b0$$2}s; END { exit($$n == 1 ? 0 : 1) }'

mbist-final-case: $(NETLIST) $(SCAN_SOURCES) $(MBIST_BENCH_FILES) $(MBIST_PROBES)
	@echo "== mbist-final-case"
	@rm -rf $(MBIST_CASE)/final && mkdir -p $(MBIST_CASE)/final
	@$(TIE_NETLIST_BIST_EN) $(NETLIST) > $(MBIST_CASE)/final/netlist.v || \
	    { echo "mbist-final-case: FAIL, no single A_BIST_EN pin of \\u_symbol_memory.u_macro in $(NETLIST)"; exit 1; }
	@test $$(diff $(NETLIST) $(MBIST_CASE)/final/netlist.v | grep -c '^<') -eq 1 || \
	    { echo "mbist-final-case: FAIL, the copy differs from $(NETLIST) in more than one line"; exit 1; }
	@echo "mbist-final-case: A_BIST_EN of \\u_symbol_memory.u_macro tied to 0 in a copy of $(NETLIST)"
	@$(call build_mbist_netlist,$(MBIST_CASE)/final/netlist.v,$(MBIST_CASE)/final/bench)
	@status=0; \
	( $(call run_mbist_tests,timeout $(CHECK_TIMEOUT) $(MBIST_CASE)/final/bench/thornbill_ecc_tb $(MBIST_START),$(MBIST_CASE)/final/runs,mbist-final-case,mbist) ) \
	    > $(MBIST_CASE)/final/run.log 2>&1 || status=$$?; \
	$(call judge_mbist_case,mbist-final-case,$(MBIST_CASE)/final/run.log,$$status)
