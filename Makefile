# Thornbill-ECC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place

BUILD ?= build
THREADS ?= 8
export BUILD_DIR := $(abspath $(BUILD))
export THREADS

RTL_PACKAGES ?= $(wildcard rtl/*_pkg.sv)
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
export RTL_FILES
SDC := constraints/thornbill_ecc.sdc

include tools/tools.mk

B := $(BUILD_DIR)
STAGE_SCRIPTS := flow/settings.tcl flow/open.tcl $(SDC)

# Refresh a stage's digest only when the content of its inputs or its command changes,
# so that a stage is redone on content and never on file dates
define refresh_digest
@mkdir -p $(@D) $(B)/logs $(B)/reports
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage and log it with its run time
define layout_stage
@echo "== $(1)"
@start=$$(date +%s.%N); \
$(3) $(LAYOUT_RUN) -log $(B)/logs/$(1).log flow/$(2).tcl > /dev/null || { grep -E "^(Error|\[ERROR|check )" $(B)/logs/$(1).log | tail -20; exit 1; }; \
echo "$(1) $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" | tee $(B)/logs/$(1).time
endef

.PHONY: synth floorplan scan grid global_place stitch place timing picture checks check-floorplan check-floorplan-case ci-flow clean FORCE
FORCE:

# Synthesis
$(B)/digests/synth: $(RTL_FILES) $(SDC) tools/synth.tcl flow/settings.tcl FORCE
	$(call refresh_digest,$(SYNTH_VERSION) $(SYNTH_RUN))

$(B)/synth.v: $(B)/digests/synth
	@echo "== synth"
	@start=$$(date +%s.%N); \
	$(SYNTH_RUN) > $(B)/logs/synth.log 2>&1 || { tail -20 $(B)/logs/synth.log; exit 1; }; \
	echo "synth $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" | tee $(B)/logs/synth.time
	@cat $(B)/reports/synth_units.rpt

synth: $(B)/synth.v

# Floorplan, macros, blockages and pins
$(B)/digests/floorplan: $(B)/synth.v flow/floorplan.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/floorplan.odb: $(B)/digests/floorplan
	$(call layout_stage,floorplan,floorplan)

floorplan: $(B)/floorplan.odb

# Scan flops in place of plain ones
$(B)/digests/scan: $(B)/floorplan.odb flow/scan_swap.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/scan.odb: $(B)/digests/scan
	$(call layout_stage,scan,scan_swap)

scan: $(B)/scan.odb

# Power grid and supply pins
$(B)/digests/grid: $(B)/scan.odb flow/power_grid.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/grid.odb: $(B)/digests/grid
	$(call layout_stage,grid,power_grid)

grid: $(B)/grid.odb

# Global placement
$(B)/digests/global_place: $(B)/grid.odb flow/global_place.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/global_place.odb: $(B)/digests/global_place
	$(call layout_stage,global_place,global_place)

global_place: $(B)/global_place.odb

# Scan chains stitched by placement
$(B)/digests/stitched: $(B)/global_place.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/stitched.odb: $(B)/digests/stitched
	$(call layout_stage,stitched,scan_stitch)

stitch: $(B)/stitched.odb

# Port buffers, repair and legal placement
$(B)/digests/placed: $(B)/stitched.odb flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/placed.odb: $(B)/digests/placed
	$(call layout_stage,placed,place)

place: $(B)/placed.odb

# Setup timing after placement, ideal clocks
$(B)/digests/timing: $(B)/placed.odb flow/timing.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/reports/timing.rpt: $(B)/digests/timing
	$(call layout_stage,timing,timing)
	@head -4 $@

timing: $(B)/reports/timing.rpt

# Small layout picture for the README
$(B)/digests/picture: $(B)/placed.odb flow/picture.tcl flow/settings.tcl FORCE
	$(call refresh_digest,$(PICTURE_VERSION) $(PICTURE_RUN))

$(B)/layout.png: $(B)/digests/picture
	@echo "== picture"
	@$(PICTURE_RUN) -log $(B)/logs/picture.log flow/picture.tcl > /dev/null || { tail -20 $(B)/logs/picture.log; exit 1; }
	@test -s $@

picture: $(B)/layout.png

# Flow checks on a stage's database in each mode, placed unless CHECK_STAGE names another
CHECK_STAGE ?= placed
export CHECK_STAGE
MODES := func shift

$(B)/digests/checks_$(CHECK_STAGE)_%: $(B)/$(CHECK_STAGE).odb flow/checks.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN) $*)

$(B)/reports/checks_$(CHECK_STAGE)_%.rpt: $(B)/digests/checks_$(CHECK_STAGE)_%
	$(call layout_stage,checks_$(CHECK_STAGE)_$*,checks,SIGNOFF_MODE=$*)

checks: $(foreach mode,$(MODES),$(B)/reports/checks_$(CHECK_STAGE)_$(mode).rpt)

# Floorplan and scan targets on the placed design
check-floorplan: $(B)/floorplan.odb $(B)/placed.odb
	@echo "== check-floorplan"
	@$(CHECK_RUN) scripts/check_floorplan.py --floorplan $(B)/floorplan.def --placed $(B)/placed.def

# The floorplan check must reject its bad case
check-floorplan-case:
	@echo "== check-floorplan-case"
	@status=0; $(CHECK_RUN) scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad/layout.def \
	    --placed tests/cases/floorplan_bad/layout.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-case: expected the check to fail with 1, it gave $$status"; exit 1; fi; \
	echo "check-floorplan-case: the bad case is rejected"

# What CI runs: synthesis through legal placement, then the flow checks in both modes and the floorplan check
ci-flow:
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory checks CHECK_STAGE=placed
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-case

clean:
	@test -n "$(BUILD)" -a "$(B)" != "/"
	rm -rf $(B)/digests $(B)/logs $(B)/reports $(B)/*.odb $(B)/*.def $(B)/synth.v $(B)/layout.png
