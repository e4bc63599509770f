# Equivalence with release 3.0's RTL: eqcheck

.PHONY: rtl-equivalence rtl-equivalence-case

RTL_EQUIVALENCE := $(B)/rtl_equivalence
RELEASE_COMMIT := 1efb159
RELEASE_RTL := $(RTL_EQUIVALENCE)/release_3_0
CHANGED_REGISTERS := tests/cases/equivalence/changed_registers.txt
# Cut clock pins become clock inputs of both netlists, so that every macro clock still comes from a clock input
CUT_CLOCKS := $(shell sed -n 's/^pin:\([^ #]*_CLK\).*/\1/p' $(CHANGED_REGISTERS) | sed 's/[^A-Za-z0-9_]/_/g; s/^/, '"'"'cut_pin_/; s/$$/'"'"'/' | tr -d '\n')
RTL_EQUIVALENCE_CASE_PATCH := tests/cases/equivalence/row_syndrome_load.patch

# RTL files of a folder, packages first as make orders rtl/: $(1) folder
folder_rtl_files = $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$')

# Synthesize the RTL of a folder with the flow's script: $(1) folder, $(2) build folder, $(3) stages folder or empty
define synth_folder
rm -rf $(2) && mkdir -p $(2)/logs $(2)/reports; \
RTL_FILES="$(call folder_rtl_files,$(1))" BUILD_DIR=$(2) STAGES_DIR=$(3) gatesyn -e \
    $(if $(3),'rename synthesize synthesize_flow' 'proc synthesize {args} {synthesize_flow -stages $$::env(STAGES_DIR) {*}$$args}') \
    'source tools/synth.tcl' > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; echo "rtl-equivalence: FAIL, synthesis of $(1)"; exit 1; }
endef

# Reduce the test-mode multiplexers to their functional input, then cut the changed registers and tie the new
# ones idle: $(1) netlist, $(2) copy, $(3) list of the cut registers, $(4) options for the current netlist
define prepare_netlist
python3 scripts/functional_muxes.py $(1) $(2).muxes || { echo "rtl-equivalence: FAIL, no test-mode multiplexer in $(1)"; exit 1; }; \
python3 scripts/cut_registers.py --top $(TOP_MODULE) --list $(CHANGED_REGISTERS) --cuts $(3) $(4) $(2).muxes $(2) || exit 1; \
rm $(2).muxes
endef

# The register proof pairs the flops of both netlists by name from the first frame. Clock gates are read as
# enables, so that a bank moved under a new gate with its own load kept pairs with 3.0's enabled flops.
# controls: plain wants clocks through buffers and gates alone, which the test-mode multiplexers would break,
# so both netlists get them reduced to their functional input under the held test_mode.
define eqcheck_registers_job
input_paths:
  - ['in/release.v']
  - ['in/current.v']
verilog_design1_top: '$(TOP_MODULE)'
verilog_design2_top: '$(TOP_MODULE)'
registers: paired
mode: strict
polarity: same
controls: plain
clock_gates: as_enables
$(eqcheck_common)
endef
export eqcheck_registers_job

# Release 3.0's RTL from its commit, its synthesis with stages and its reference
$(RELEASE_RTL)/synth/synth.v: tools/synth.tcl flow/settings.tcl $(SDC)
	@echo "== rtl-equivalence: release 3.0 RTL from $(RELEASE_COMMIT), synthesis with stages"
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	@$(call synth_folder,$(RELEASE_RTL)/rtl,$(RELEASE_RTL)/synth,$(RELEASE_RTL)/stages)

# Prove a current netlist against release 3.0's register by register: $(1) step name, $(2) netlist, $(3) folder,
# $(4) wall budget
define prove_registers
rm -rf $(3) && mkdir -p $(3)/in; \
$(call prepare_netlist,$(RELEASE_RTL)/synth/synth.v,$(3)/in/release.v,$(3)/release.cuts); \
$(call prepare_netlist,$(2),$(3)/in/current.v,$(3)/current.cuts,--current --tied $(3)/current.idle); \
echo "$(1): new registers tied to their idle value: $$(grep -c . $(3)/current.idle || true), listed in $(3)/current.idle"; \
sed 's/^/    /' $(3)/current.idle; \
echo "$(1): $$(grep -c . $(3)/release.cuts || true) flops cut in release 3.0, $$(grep -c . $(3)/current.cuts || true) in the current netlist"; \
python3 scripts/match_cut_ports.py --top $(TOP_MODULE) $(3)/in/release.v $(3)/in/current.v || exit 1; \
echo "$$eqcheck_registers_job" | sed 's/^budget_wall_s: .*/budget_wall_s: $(4)/' \
    | sed "s/^clock: \[\(.*\)\]$$/clock: [\1$(CUT_CLOCKS)]/" > $(3)/job.yaml; \
$(call run_eqcheck,$(1),$(3),$(4)) | tee $(3).result
endef

# Two proofs: release 3.0's synthesized netlist against its RTL, as make equivalence proves the current one,
# then the current synthesized netlist against release 3.0's register by register
rtl-equivalence: $(RELEASE_RTL)/synth/synth.v $(B)/synth.v
	@echo "== eqcheck, release 3.0 RTL and its synthesized netlist"
	@rm -rf $(RTL_EQUIVALENCE)/release && mkdir -p $(RTL_EQUIVALENCE)/release/in
	@cd $(RELEASE_RTL) && gatesyn ref --top $(TOP_MODULE) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(RTL_EQUIVALENCE)/release/in/ref.findings \
	    -o $(RTL_EQUIVALENCE)/release/in/ref.v $(call folder_rtl_files,rtl) > $(RTL_EQUIVALENCE)/release/reference.log 2>&1 || \
	    { tail -20 $(RTL_EQUIVALENCE)/release/reference.log; exit 1; }
	@cp -r $(RELEASE_RTL)/stages $(RTL_EQUIVALENCE)/release/in/stages
	@$(call copy_netlist,$(RELEASE_RTL)/synth/synth.v,$(RTL_EQUIVALENCE)/release/in/synth.v)
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(RTL_EQUIVALENCE)/release/in/ref.findings; then \
	    golden_x=dont_care; \
	fi; \
	echo "$$eqcheck_rtl_job" | sed "s/GOLDEN_X/$$golden_x/" > $(RTL_EQUIVALENCE)/release/job.yaml
	@$(call run_eqcheck,eqcheck release,$(RTL_EQUIVALENCE)/release,$(EQCHECK_WALL_S)) | tee $(RTL_EQUIVALENCE)/release.result
	@echo "== eqcheck, release 3.0 and current netlists, register by register"
	@$(call prove_registers,eqcheck registers,$(B)/synth.v,$(RTL_EQUIVALENCE)/registers,$(EQCHECK_WALL_S))
	@failed=""; \
	grep -q '^eqcheck release: exit 0,' $(RTL_EQUIVALENCE)/release.result || failed="$$failed release"; \
	grep -q '^eqcheck registers: exit 0,' $(RTL_EQUIVALENCE)/registers.result || failed="$$failed registers"; \
	if [ -n "$$failed" ]; then echo "rtl-equivalence: FAIL:$$failed"; exit 1; fi; \
	echo "rtl-equivalence: pass, release 3.0 RTL = its netlist = current netlist register by register," \
	    "$$(grep -c . $(RTL_EQUIVALENCE)/registers/current.cuts || true) changed flops cut"

# The bad case: one register's load condition changed in a copy of the RTL, which the second proof must
# refute at that register, or leave undecided with that register's next state named
RTL_EQUIVALENCE_CASE := $(RTL_EQUIVALENCE)/case
RTL_EQUIVALENCE_CASE_REGISTER := u_row_syndrome.write_data
# With the changed registers cut, the checker may end undecided on the case and name the first register whose
# next state differs; that counts as caught only where it is one of the patched unit's word registers
RTL_EQUIVALENCE_CASE_STEM := u_row_syndrome.write_

# Count the differing points of a report that belong to a register: the report, then the register
REGISTER_CASE_QUERY = import json, sys; \
    report = json.load(open(sys.argv[1])); \
    points = [point["golden"] for point in report["comparison"]["differences"]]; \
    mine = [point for point in points if point.startswith(sys.argv[2] + "[")]; \
    print(f"{len(points)} points, {len(mine)} of them bits of {sys.argv[2]},"); \
    sys.exit(report["verdict"] != "NOT-EQUIVALENT" or not mine)

rtl-equivalence-case: $(RELEASE_RTL)/synth/synth.v
	@echo "== eqcheck, bad case of the register proof"
	@rm -rf $(RTL_EQUIVALENCE_CASE) $(RTL_EQUIVALENCE_CASE).result && mkdir -p $(RTL_EQUIVALENCE_CASE)
	@cp -r rtl $(RTL_EQUIVALENCE_CASE)/rtl
	@patch -s -p1 -d $(RTL_EQUIVALENCE_CASE) < $(RTL_EQUIVALENCE_CASE_PATCH) || \
	    { echo "rtl-equivalence-case: FAIL, $(RTL_EQUIVALENCE_CASE_PATCH) does not apply to rtl/"; exit 1; }
	@echo "rtl-equivalence-case: $(RTL_EQUIVALENCE_CASE_PATCH) applied to a copy in $(RTL_EQUIVALENCE_CASE)/rtl"
	@$(call synth_folder,$(RTL_EQUIVALENCE_CASE)/rtl,$(RTL_EQUIVALENCE_CASE)/synth,)
	@$(call prove_registers,eqcheck case registers,$(RTL_EQUIVALENCE_CASE)/synth/synth.v,$(RTL_EQUIVALENCE_CASE)/proof,$(EQCHECK_CASE_WALL_S))
	@status=$$(sed -nE 's/^.*: exit (-?[0-9]+), [0-9.]+ s$$/\1/p' $(RTL_EQUIVALENCE_CASE)/proof.result | tail -1); \
	if [ "$$status" = 1 ]; then \
	    found=$$(python3 -c '$(REGISTER_CASE_QUERY)' $(RTL_EQUIVALENCE_CASE)/proof/report.json $(RTL_EQUIVALENCE_CASE_REGISTER)) || \
	        { echo "rtl-equivalence-case: FAIL, the counterexample does not name $(RTL_EQUIVALENCE_CASE_REGISTER)"; exit 1; }; \
	    echo "rtl-equivalence-case: PASS, the register proof found $$found unequal (exit 1)"; \
	elif [ "$$status" = 2 ] && grep -qE "Verdict: INCONCLUSIVE .*$(subst .,\.,$(RTL_EQUIVALENCE_CASE_STEM))[^ ]*:data differs" \
	        $(RTL_EQUIVALENCE_CASE)/proof/eqcheck.log; then \
	    echo "rtl-equivalence-case: PASS, the register proof is not decided equal and names the changed next state" \
	        "of $(RTL_EQUIVALENCE_CASE_STEM) (exit 2)"; \
	else \
	    echo "rtl-equivalence-case: FAIL, the register proof ended with exit $${status:-unknown} without naming" \
	        "$(RTL_EQUIVALENCE_CASE_STEM)"; \
	    exit 1; \
	fi
