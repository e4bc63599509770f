# Release 1.1: the page refresh threshold, as a functional ECO on the release 1.0 layout

R11 := $(B)/release_1_1
R11_PATCHES := eco/1_1/design.patch tools/eco_1_1.patch
R11_SCRIPTS := eco/1_1/functional_eco.tcl eco/1_1/eco_common.tcl eco/1_1/read_path_repair.tcl \
    eco/1_1/spare_cells.tcl flow/corners.tcl flow/open.tcl flow/settings.tcl constraints/thornbill_ecc.sdc \
    $(LAYOUT_HOOKS)
R11_START_FILES := final.odb final.def final.v final.slow.spef final.fast.spef final.gds synth.v

.PHONY: release-1.1 copy-1.1 synth-1.1 start-1.1 eco-patch-1.1 final-1.1 gds-1.1 eco-picture-1.1
.PHONY: check-frozen-except-1.1 check-frozen-except-case-1.1 frozen-except-1.1

# Patched copy of the 1.0 sources
$(R11)/src/design.json: FORCE
	$(call release_copy,$(R11),$(CURDIR),$(R11_PATCHES))

copy-1.1: $(R11)/src/design.json

# Synthesis of the 1.1 RTL, by the 1.0 flow in the copy
$(R11)/synth.v: $(R11)/src/design.json FORCE
	@$(call in_release,$(R11)) synth

synth-1.1: $(R11)/synth.v

# Start: the release 1.0 layout and the netlist it was synthesized from
$(R11)/digests/start: $(R10)/final.gds
	@mkdir -p $(@D)
	@cd $(R10) && sha256sum -c --quiet $(CURDIR)/eco/release_1_0.sha256
	@cd $(R10) && sha256sum $(R11_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R11)/start.odb: $(R11)/digests/start
	@for file in $(R11_START_FILES); do cp $(R10)/$$file $(R11)/start.$${file#final.}; done
	@mv $(R11)/start.synth.v $(R11)/start_synth.v
	@echo "start-1.1: release 1.0 layout copied from $(R10)"

start-1.1: $(R11)/start.odb

# Changed cones, from the new synthesis against the start's, and the start's netlist with the same patch
R11_PATCH_RUN = $(CHECK_RUN) eco/1_1/eco_patch.py --new $(R11)/synth.v --old $(R11)/start_synth.v \
    $(addprefix --liberty ,$(SCAN_LIBERTY)) --scope u_apb_registers.

$(R11)/digests/eco_patch: $(R11)/synth.v $(R11)/start.odb eco/1_1/eco_patch.py FORCE
	$(call refresh_digest,$(R11_PATCH_RUN))

$(R11)/eco_patch.tcl: $(R11)/digests/eco_patch
	@echo "== eco-patch-1.1"
	@$(R11_PATCH_RUN) --patch $@ --report $(R11)/reports/eco_patch.rpt --patched $(R11)/synth_eco.v

$(R11)/synth_eco.v: $(R11)/eco_patch.tcl

eco-patch-1.1: $(R11)/eco_patch.tcl

# Functional ECO on the start layout
$(R11)/digests/final: $(R11)/start.odb $(R11)/eco_patch.tcl $(R11_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(R11)/final.odb: $(R11)/digests/final
	$(call eco_stage,$(R11),final-1.1,eco/1_1/functional_eco.tcl)
	@head -6 $(R11)/reports/final.rpt

$(R11)/final.def $(R11)/final.v $(R11)/final.slow.spef $(R11)/final.fast.spef \
    $(R11)/reports/final_scan_chains.rpt $(R11)/reports/frozen_changes.txt: $(R11)/final.odb

final-1.1: $(R11)/final.odb

# GDS of the final DEF, by the 1.0 stream step
$(R11)/final.gds: $(R11)/final.odb $(R11)/src/design.json FORCE
	@$(call in_release,$(R11)) gds

gds-1.1: $(R11)/final.gds

release-1.1: $(R11)/final.gds
	$(call release_compare,1.1,$(R11))

# Pictures of the ECO cells over the block and of the spare group nearest them
$(R11)/digests/eco_picture: $(R11)/final.def $(R11)/start.odb eco/1_1/eco_picture.tcl eco/1_1/eco_picture_views.tcl \
    flow/settings.tcl FORCE
	$(call refresh_digest,$(PICTURE_VERSION) $(PICTURE_RUN))

$(R11)/final_eco.png: $(R11)/digests/eco_picture
	@echo "== eco-picture-1.1"
	@BUILD_DIR=$(R11) $(PICTURE_RUN) -log $(R11)/logs/eco_picture.log eco/1_1/eco_picture.tcl > /dev/null || \
	    { tail -20 $(R11)/logs/eco_picture.log; exit 1; }
	@grep "^eco picture:" $(R11)/logs/eco_picture.log
	@test -s $@ -a -s $(R11)/final_spare_group.png

eco-picture-1.1: $(R11)/final_eco.png

# The frozen start's exceptions of the 1.1 configuration, written from the ECO's list of changes, and the check
# that the committed list is that of the build
R11_CONFIG := eco/1_1/thornbill_ecc.toml
R11_EXCEPT_RUN = $(CHECK_RUN) eco/1_1/frozen_except.py --changes $(R11)/reports/frozen_changes.txt

frozen-except-1.1: $(R11)/final.odb
	@$(R11_EXCEPT_RUN) --config $(R11_CONFIG)

check-frozen-except-1.1: $(R11)/final.odb
	@$(R11_EXCEPT_RUN) --config $(R11_CONFIG) --check

check-frozen-except-case-1.1: $(R11)/final.odb
	@echo "== check-frozen-except-case-1.1"
	@mkdir -p $(R11)/checks/frozen_except
	@grep -v '^    "clkbuf_eco_0",$$' $(R11_CONFIG) > $(R11)/checks/frozen_except/thornbill_ecc.toml
	@status=0; $(R11_EXCEPT_RUN) --config $(R11)/checks/frozen_except/thornbill_ecc.toml --check \
	    > $(R11)/checks/frozen_except/check.log 2>&1 || status=$$?; \
	sed 's/^/    /' $(R11)/checks/frozen_except/check.log | tail -5; \
	if [ $$status -ne 1 ] || ! grep -q "is not that of" $(R11)/checks/frozen_except/check.log; then \
	    echo "check-frozen-except-case-1.1: FAIL, the list without clkbuf_eco_0 gave exit $$status"; exit 1; \
	fi; \
	echo "check-frozen-except-case-1.1: PASS, the bad case is caught (exit $$status)"
