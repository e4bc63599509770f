# Release 1.2: failed rows ask for a refresh, as a metal-only ECO on the spare cells of the release 1.1 layout

R12 := $(B)/release_1_2
R12_PATCHES := eco/1_2/design.patch tools/eco_1_2.patch
R12_START_FILES := final.odb final.def final.v final.slow.spef final.fast.spef final.gds synth_eco.v \
    reports/final_scan_chains.rpt

.PHONY: release-1.2 copy-1.2 start-1.2 final-1.2 gds-1.2 handoff-1.2 final-picture-1.2 eco-picture-1.2 views

# Patched copy of the 1.1 sources
$(R12)/src/design.json: $(R11)/src/design.json FORCE
	$(call release_copy,$(R12),$(R11)/src,$(R12_PATCHES))

copy-1.2: $(R12)/src/design.json

# Start: the release 1.1 layout as make rebuilds it, held to its release notes
$(R12)/digests/start: $(R11)/final.gds
	@mkdir -p $(@D)
	@cd $(R11) && sha256sum -c --quiet $(CURDIR)/eco/release_1_1.sha256
	@cd $(R11) && sha256sum $(R12_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R12)/start.odb: $(R12)/digests/start
	@mkdir -p $(R12)/reports $(R12)/logs $(R12)/bad
	@for file in $(R12_START_FILES); do \
	    case $$file in final.*) cp $(R11)/$$file $(R12)/start.$${file#final.};; *) cp $(R11)/$$file $(R12)/start_$$(basename $$file);; esac; \
	done
	@echo "start-1.2: release 1.1 layout copied from $(R11)"

start-1.2: $(R12)/start.odb

# The ECO's layout sessions run on four threads, on which their results were seen to repeat exactly
R12_LAYOUT_SCRIPTS := flow/settings.tcl flow/open.tcl flow/corners.tcl eco/1_1/eco_common.tcl eco/1_2/eco_timing.tcl \
    $(LAYOUT_HOOKS)
R12_PYTHON := eco/1_2/netlist.py eco/1_2/defio.py
R12_PLAN := eco/1_2/spare_plan.tcl
R12_FROZEN_LAYERS := TopMetal1,TopMetal2,TopVia1,TopVia2,Metal5,Via4

define r12_session
@echo "== $(1)"
@mkdir -p $(R12)/logs $(R12)/reports
@start=$$(date +%s.%N); \
BUILD_DIR=$(R12) $(2) $(subst -threads $(FLOW_THREADS),-threads 4,$(LAYOUT_RUN)) -log $(R12)/logs/$(1).log eco/1_2/$(3).tcl \
    > /dev/null || { grep -E "^(Error|\[ERROR)" $(R12)/logs/$(1).log | tail -20; exit 1; }; \
echo "$(1) $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" | tee $(R12)/logs/$(1).time
endef

# Run a check on its bad input, which it must fail with the given finding: $(1) name, $(2) command, $(3) finding
define r12_bad_case
@mkdir -p $(R12)/bad
@if $(2) > $(R12)/bad/$(1).log 2>&1; then echo "bad case $(1): FAIL, the check passed"; exit 1; fi
@grep -q -E "$(3)" $(R12)/bad/$(1).log || { tail -5 $(R12)/bad/$(1).log; echo "bad case $(1): FAIL, no '$(3)'"; exit 1; }
@echo "bad case $(1): PASS, the check fails with: $$(grep -m 1 -E "$(3)" $(R12)/bad/$(1).log)"
endef

# The 1.1 spare listing, from the start's DEF
$(R12)/start_spares.txt: $(R12)/start.odb eco/1_1/spare_cells.py
	@$(CHECK_RUN) eco/1_1/spare_cells.py --def $(R12)/start.def --output $@.new > /dev/null && mv $@.new $@

# Plan the gates again from the 1.1 netlist, and hold the committed plan to it
$(R12)/spare_plan.tcl: $(R12)/start.odb $(R12)/start_spares.txt eco/1_2/spare_plan.py $(R12_PYTHON) $(R12_PLAN)
	@echo "== plan-1.2"
	@mkdir -p $(R12)/logs $(R12)/reports $(R12)/bad
	@$(CHECK_RUN) eco/1_2/spare_plan.py --netlist $(R12)/start.v --def $(R12)/start.def --spares $(R12)/start_spares.txt \
	    --plan $@.new --report $(R12)/reports/spare_plan.rpt > $(R12)/logs/spare_plan.log
	@tail -3 $(R12)/logs/spare_plan.log
	@cmp -s $@.new $(R12_PLAN) || { diff $(R12_PLAN) $@.new | head; echo "plan-1.2: FAIL, $(R12_PLAN) is not the generated plan"; exit 1; }
	@mv $@.new $@

# Prove the plan on the 1.1 netlist against both releases' judgements; a plan that leaves bit 27 of the field on
# its tie must fail
$(R12)/reports/proof.rpt: $(R12)/spare_plan.tcl eco/1_2/check_plan.py eco/1_2/bad_cases.py $(R12_PYTHON)
	@echo "== proof-1.2"
	@$(CHECK_RUN) eco/1_2/check_plan.py --netlist $(R12)/start.v --plan $(R12_PLAN) > $@.new
	@tail -2 $@.new
	@$(CHECK_RUN) eco/1_2/bad_cases.py plan --input $(R12_PLAN) --output $(R12)/bad/plan.tcl --net _0028_
	$(call r12_bad_case,plan,$(CHECK_RUN) eco/1_2/check_plan.py --netlist $(R12)/start.v --plan $(R12)/bad/plan.tcl,proof: FAIL new cone)
	@mv $@.new $@

# Rewire the spares in the 1.1 database, and take the wires off the nets whose pins changed
$(R12)/patched.def: $(R12)/reports/proof.rpt eco/1_2/apply_plan.tcl $(R12_LAYOUT_SCRIPTS)
	$(call r12_session,apply-1.2,ECO_PLAN=$(R12_PLAN),apply_plan)

$(R12)/changed_nets.txt $(R12)/dont_touch.txt: $(R12)/patched.def

# Hold every other net as special wiring in a scratch DEF; the hold must refuse a changed net that has wires
$(R12)/scratch.def: $(R12)/patched.def eco/1_2/hold_wires.py eco/1_2/bad_cases.py eco/1_2/defio.py
	@echo "== hold-1.2"
	@$(CHECK_RUN) eco/1_2/hold_wires.py --def $(R12)/patched.def --changed $(R12)/changed_nets.txt --out $@.new
	$(call r12_bad_case,hold,$(CHECK_RUN) eco/1_2/hold_wires.py --def $(R12)/start.def --changed $(R12)/changed_nets.txt --out $(R12)/bad/hold.def,still has wires)
	@rm -f $(R12)/bad/hold.def
	@mv $@.new $@

# Route the changed nets alone, on Metal1 to Metal4
$(R12)/scratch_routed.def: $(R12)/scratch.def eco/1_2/route_changed.tcl flow/settings.tcl
	$(call r12_session,route-1.2,,route_changed)
	@grep "^eco route:" $(R12)/logs/route-1.2.log

# Splice their wires into the patched DEF; the splice must refuse a route that moved a cell
$(R12)/spliced.def: $(R12)/scratch_routed.def eco/1_2/splice_routes.py eco/1_2/bad_cases.py eco/1_2/defio.py
	@echo "== splice-1.2"
	@$(CHECK_RUN) eco/1_2/splice_routes.py --patched $(R12)/patched.def --routed $(R12)/scratch_routed.def \
	    --changed $(R12)/changed_nets.txt --out $@.new
	@$(CHECK_RUN) eco/1_2/bad_cases.py moved_cell --input $(R12)/scratch_routed.def --output $(R12)/bad/moved_cell.def
	$(call r12_bad_case,splice,$(CHECK_RUN) eco/1_2/splice_routes.py --patched $(R12)/patched.def --routed $(R12)/bad/moved_cell.def --changed $(R12)/changed_nets.txt --out $(R12)/bad/splice.def,the router changed 2 component entries)
	@rm -f $(R12)/bad/moved_cell.def $(R12)/bad/splice.def
	@mv $@.new $@

# Final database, DEF, netlist and SPEF of each corner, timed; the 1.1 layout timed the same way
$(R12)/final.odb: $(R12)/spliced.def $(R12)/start.odb eco/1_2/write_final.tcl $(R12_LAYOUT_SCRIPTS) \
    constraints/thornbill_ecc.sdc
	$(call r12_session,final-1.2,,write_final)
	@cp $(R12)/start_final_scan_chains.rpt $(R12)/reports/final_scan_chains.rpt

$(R12)/final.def $(R12)/final.v $(R12)/final.slow.spef $(R12)/final.fast.spef \
    $(R12)/reports/final_scan_chains.rpt: $(R12)/final.odb

$(R12)/reports/eco_timing_start.rpt: $(R12)/start.odb eco/1_2/start_timing.tcl $(R12_LAYOUT_SCRIPTS)
	$(call r12_session,start-timing-1.2,,start_timing)

final-1.2: $(R12)/final.odb

# Prove the final netlist's cone against the 1.2 judgement
$(R12)/reports/final_proof.rpt: $(R12)/final.odb eco/1_2/check_plan.py $(R12_PYTHON)
	@echo "== final-proof-1.2"
	@$(CHECK_RUN) eco/1_2/check_plan.py --netlist $(R12)/start.v --final $(R12)/final.v > $@.new
	@tail -1 $@.new
	@mv $@.new $@

# Compare wire shapes by layer; a held net's moved Metal5 wire must fail it
$(R12)/reports/eco_layers.rpt: $(R12)/final.odb eco/1_2/compare_layers.py eco/1_2/bad_cases.py eco/1_2/defio.py
	@echo "== layers-1.2"
	@$(CHECK_RUN) eco/1_2/compare_layers.py --start $(R12)/start.def --final $(R12)/final.def \
	    --changed $(R12)/changed_nets.txt --frozen $(R12_FROZEN_LAYERS) --report $@.new
	@$(CHECK_RUN) eco/1_2/bad_cases.py moved_wire --input $(R12)/final.def --output $(R12)/bad/moved_wire.def \
	    --changed $(R12)/changed_nets.txt
	$(call r12_bad_case,layers,$(CHECK_RUN) eco/1_2/compare_layers.py --start $(R12)/start.def --final $(R12)/bad/moved_wire.def --changed $(R12)/changed_nets.txt --frozen $(R12_FROZEN_LAYERS),frozen layers .*: changed Metal5)
	@rm -f $(R12)/bad/moved_wire.def
	@mv $@.new $@

# Check the whole final layout with the router's own rules; a short must fail it
$(R12)/logs/check-route-1.2.log: $(R12)/final.odb eco/1_2/check_route.tcl eco/1_2/bad_cases.py flow/settings.tcl
	$(call r12_session,check-route-1.2,ECO_CHECK_DEF=$(R12)/final.def,check_route)
	@grep "^eco check:" $@
	@$(CHECK_RUN) eco/1_2/bad_cases.py short --input $(R12)/final.def --output $(R12)/bad/short.def \
	    --changed $(R12)/changed_nets.txt
	$(call r12_bad_case,short,BUILD_DIR=$(R12) ECO_CHECK_DEF=$(R12)/bad/short.def $(LAYOUT_RUN) -log $(R12)/bad/short_session.log eco/1_2/check_route.tcl,is not clean)
	@rm -f $(R12)/bad/short.def

# The synthesized netlist that sign-off compares: the 1.1 one with the same gates
$(R12)/synth_eco.v: $(R12)/start.odb $(R12_PLAN) eco/1_2/synth_patch.py $(R12_PYTHON)
	@$(CHECK_RUN) eco/1_2/synth_patch.py --synth $(R12)/start_synth_eco.v --layout $(R12)/start.v --plan $(R12_PLAN) \
	    --output $@.new
	@mv $@.new $@

# GDS, by the 1.0 stream step in the copy
$(R12)/final.gds: $(R12)/final.odb $(R12)/src/design.json FORCE
	@$(call in_release,$(R12)) gds

gds-1.2: $(R12)/final.gds

# ECO report, with the spare listing's used cells
$(R12)/reports/eco_1_2.md: $(R12)/reports/final_proof.rpt $(R12)/reports/eco_layers.rpt $(R12)/logs/check-route-1.2.log \
    $(R12)/reports/eco_timing_start.rpt eco/1_2/report.py
	@$(CHECK_RUN) eco/1_1/spare_cells.py --def $(R12)/final.def --output $(R12)/reports/thornbill_ecc_spares.txt > /dev/null
	@$(CHECK_RUN) eco/1_2/report.py --out $(R12) --plan $(R12_PLAN) --report $@
	@grep -E "^(cells|nets|spares)" $@ || true

release-1.2: $(R12)/final.gds $(R12)/reports/eco_1_2.md $(R12)/synth_eco.v
	@echo "release-1.2: $(R12)/final.gds and $(R12)/final.v written"

# Hand-off views of the newest release: the 1.0 handoff in the copy, then the spare listing and the manifest
$(R12)/handoff/thornbill_ecc_spares.txt: $(R12)/final.gds FORCE
	@GIT_DIR=$(CURDIR)/.git $(call in_release,$(R12)) handoff
	@$(CHECK_RUN) eco/1_1/spare_cells.py --def $(R12)/final.def --output $@.new > /dev/null && mv $@.new $@
	@commit=$$(git rev-parse --short HEAD); cd $(R12)/handoff && { \
	    echo "# Hand-off views of thornbill_ecc release 1.2, written by make handoff-1.2 at commit $$commit"; \
	    echo "# file, size in bytes, SHA-256"; \
	    for view in $$(awk '!/^#/ { print $$1 }' MANIFEST.txt | grep -v thornbill_ecc_spares.txt) thornbill_ecc_spares.txt; do \
	        printf '%-30s %10d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	    done; } > MANIFEST_1_2.txt
	@cat $(R12)/handoff/MANIFEST_1_2.txt

handoff-1.2: $(R12)/handoff/thornbill_ecc_spares.txt

# Copy the abstract, timing models, constraints and spare listing of the hand-off into views/, to be committed
VIEW_FILES := thornbill_ecc.lef thornbill_ecc_slow.lib thornbill_ecc_typical.lib thornbill_ecc_fast.lib \
    thornbill_ecc.func.sdc thornbill_ecc.shift.sdc thornbill_ecc.capture.sdc thornbill_ecc_spares.txt

views: $(R12)/handoff/thornbill_ecc_spares.txt
	@for view in $(VIEW_FILES); do cp $(R12)/handoff/$$view views/$$view; done
	@echo "views: copied $(words $(VIEW_FILES)) views from $(R12)/handoff into views/"

# Picture of the block and of the changed wires
final-picture-1.2: $(R12)/final.gds
	@$(call in_release,$(R12)) final-picture

$(R12)/final_eco.png: $(R12)/final.odb eco/1_2/eco_picture.tcl flow/settings.tcl
	@echo "== eco-picture-1.2"
	@BUILD_DIR=$(R12) $(PICTURE_RUN) -log $(R12)/logs/eco_picture.log eco/1_2/eco_picture.tcl > /dev/null || \
	    { tail -20 $(R12)/logs/eco_picture.log; exit 1; }
	@grep "^eco picture:" $(R12)/logs/eco_picture.log

eco-picture-1.2: $(R12)/final_eco.png

# What make signoff and CI add for the newest release
NEWEST_SIGNOFF_BUILDS := handoff-1.2 final-picture-1.2 eco-picture-1.2
NEWEST_CHECKS := $(R12)/reports/final_proof.rpt $(R12)/reports/eco_layers.rpt $(R12)/logs/check-route-1.2.log
