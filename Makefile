# Thornbill-ECC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place

BUILD ?= build
THREADS ?= 8
# Synthesis and layout run on a pinned thread count, so that each stage repeats exactly whatever THREADS
# gives the checks and simulations
FLOW_THREADS := 8
export THREADS FLOW_THREADS

# Configuration: the block in its own outline (main), or the compact derivative of the same RTL, which builds
# in a folder of its own below the build folder, with its own settings and stages from flow/compact/
CONFIG ?= main
ifeq ($(CONFIG),main)
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_CONFIG :=
SIGNOFF_NAME := thornbill_ecc
VIEWS_DIR := views
CONFIG_SCRIPTS :=
stage_script = flow/$(1).tcl
else ifeq ($(CONFIG),compact)
export BUILD_DIR := $(abspath $(BUILD))/compact
export FLOW_CONFIG := compact
SIGNOFF_NAME := thornbill_ecc_compact
VIEWS_DIR := views/compact
CONFIG_SCRIPTS := flow/compact/settings.tcl
stage_script = $(firstword $(wildcard flow/compact/$(1).tcl) flow/$(1).tcl)
else
$(error CONFIG is main or compact, not $(CONFIG))
endif

RTL_PACKAGES ?= $(wildcard rtl/*_pkg.sv)
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
export RTL_FILES
SDC := constraints/thornbill_ecc.sdc

include tools/tools.mk

B := $(BUILD_DIR)
STAGE_SCRIPTS := flow/settings.tcl flow/open.tcl $(SDC) $(CONFIG_SCRIPTS)

# Refresh a stage's digest only when the content of its inputs or its command changes,
# so that a stage is redone on content and never on file dates. Inputs in the build folder are named
# relative to it, so a build that is copied or moved keeps its digests.
define refresh_digest
@mkdir -p $(@D) $(B)/logs $(B)/reports
@{ sha256sum $(filter-out FORCE,$^) | sed 's|  $(B)/|  build/|'; echo '$(subst $(B)/,build/,$(1))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage and log it with its run time
define layout_stage
@echo "== $(1)"
@start=$$(date +%s.%N); \
$(3) $(LAYOUT_RUN) -log $(B)/logs/$(1).log $(call stage_script,$(2)) > /dev/null || { grep -E "^(Error|\[ERROR|check )" $(B)/logs/$(1).log | tail -20; exit 1; }; \
echo "$(1) $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" | tee $(B)/logs/$(1).time
endef

.PHONY: synth floorplan scan grid global_place spares stitch place timing picture checks check-floorplan check-floorplan-case ci-flow clean FORCE
.PHONY: tree cts clock-report clock-report-case groute route final gds final-picture handoff signoff
.PHONY: scan-description scan-description-case
FORCE:

# Synthesis
$(B)/digests/synth: $(RTL_FILES) $(SDC) tools/synth.tcl flow/settings.tcl $(CONFIG_SCRIPTS) FORCE
	$(call refresh_digest,$(SYNTH_VERSION) $(SYNTH_RUN))

$(B)/synth.v: $(B)/digests/synth
	@echo "== synth"
	@start=$$(date +%s.%N); \
	$(SYNTH_RUN) > $(B)/logs/synth.log 2>&1 || { tail -20 $(B)/logs/synth.log; exit 1; }; \
	echo "synth $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s" | tee $(B)/logs/synth.time
	@cat $(B)/reports/synth_units.rpt

synth: $(B)/synth.v

# Floorplan, macros, blockages and pins
$(B)/digests/floorplan: $(B)/synth.v $(call stage_script,floorplan) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/floorplan.odb: $(B)/digests/floorplan
	$(call layout_stage,floorplan,floorplan)

floorplan: $(B)/floorplan.odb

# Scan flops in place of plain ones
$(B)/digests/scan: $(B)/floorplan.odb $(call stage_script,scan_swap) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/scan.odb: $(B)/digests/scan
	$(call layout_stage,scan,scan_swap)

scan: $(B)/scan.odb

# Power grid and supply pins
$(B)/digests/grid: $(B)/scan.odb $(call stage_script,power_grid) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/grid.odb: $(B)/digests/grid
	$(call layout_stage,grid,power_grid)

grid: $(B)/grid.odb

# Global placement
$(B)/digests/global_place: $(B)/grid.odb $(call stage_script,global_place) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/global_place.odb: $(B)/digests/global_place
	$(call layout_stage,global_place,global_place)

global_place: $(B)/global_place.odb

# Spare cell groups within reach of every cell
$(B)/digests/spares: $(B)/global_place.odb $(call stage_script,spares) flow/spare_cells.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/spares.odb: $(B)/digests/spares
	$(call layout_stage,spares,spares)

spares: $(B)/spares.odb

# Scan chains stitched by placement, the spare flops at their ends
$(B)/digests/stitched: $(B)/spares.odb $(call stage_script,scan_stitch) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/stitched.odb: $(B)/digests/stitched
	$(call layout_stage,stitched,scan_stitch)

stitch: $(B)/stitched.odb

# Port buffers, repair and legal placement
$(B)/digests/placed: $(B)/stitched.odb $(call stage_script,place) flow/spare_cells.tcl $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/placed.odb: $(B)/digests/placed
	$(call layout_stage,placed,place)

place: $(B)/placed.odb

# Setup timing after placement, ideal clocks
$(B)/digests/timing: $(B)/placed.odb $(call stage_script,timing) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/reports/timing.rpt: $(B)/digests/timing
	$(call layout_stage,timing,timing)
	@head -4 $@

timing: $(B)/reports/timing.rpt

# Small layout picture for the README
$(B)/digests/picture: $(B)/placed.odb flow/picture.tcl flow/settings.tcl $(CONFIG_SCRIPTS) FORCE
	$(call refresh_digest,$(PICTURE_VERSION) $(PICTURE_RUN))

$(B)/layout.png: $(B)/digests/picture
	@echo "== picture"
	@$(PICTURE_RUN) -log $(B)/logs/picture.log flow/picture.tcl > /dev/null || { tail -20 $(B)/logs/picture.log; exit 1; }
	@test -s $@

picture: $(B)/layout.png

# Flow checks on a stage's database in each mode, placed unless CHECK_STAGE names another
CHECK_STAGE ?= placed
export CHECK_STAGE
MODES := func shift capture

$(B)/digests/checks_$(CHECK_STAGE)_%: $(B)/$(CHECK_STAGE).odb $(call stage_script,checks) $(STAGE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN) $*)

$(B)/reports/checks_$(CHECK_STAGE)_%.rpt: $(B)/digests/checks_$(CHECK_STAGE)_%
	$(call layout_stage,checks_$(CHECK_STAGE)_$*,checks,SIGNOFF_MODE=$*)

checks: $(foreach mode,$(MODES),$(B)/reports/checks_$(CHECK_STAGE)_$(mode).rpt)

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK_RUN = $(CHECK_RUN) scripts/check_floorplan.py --config $(CONFIG) $(addprefix --settings ,flow/settings.tcl $(CONFIG_SCRIPTS))

check-floorplan: $(B)/floorplan.odb $(B)/placed.odb
	@echo "== check-floorplan"
	@$(FLOORPLAN_CHECK_RUN) --floorplan $(B)/floorplan.def --placed $(B)/placed.def

# The floorplan check must reject its bad case: for the block a small committed layout, and for the compact
# derivative a copy of its placed layout whose die is one tenth wider, over the outline's area
FLOORPLAN_CASE := $(B)/checks/floorplan_case

ifeq ($(CONFIG),compact)
check-floorplan-case: $(B)/floorplan.odb $(B)/placed.odb
	@echo "== check-floorplan-case"
	@mkdir -p $(FLOORPLAN_CASE)
	@awk '/^DIEAREA / && !done { $$7 = int($$7 * 1.1); done = 1 } { print }' $(B)/floorplan.def > $(FLOORPLAN_CASE)/floorplan.def
	@test $$(diff $(B)/floorplan.def $(FLOORPLAN_CASE)/floorplan.def | grep -c '^<') -eq 1 || \
	    { echo "check-floorplan-case: FAIL, the die area was not found in $(B)/floorplan.def"; exit 1; }
	@$(call expect_failure,check-floorplan-case,1,outline: FAIL .* at most 2.600.000,$(FLOORPLAN_CASE)/check.log, \
	    $(FLOORPLAN_CHECK_RUN) --floorplan $(FLOORPLAN_CASE)/floorplan.def --placed $(B)/placed.def)
else
check-floorplan-case:
	@echo "== check-floorplan-case"
	@status=0; $(FLOORPLAN_CHECK_RUN) --floorplan tests/cases/floorplan_bad/layout.def \
	    --placed tests/cases/floorplan_bad/layout.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-case: expected the check to fail with 1, it gave $$status"; exit 1; fi; \
	echo "check-floorplan-case: the bad case is rejected"
endif

# Documents: every reStructuredText file parses without a warning, and the bad case, a simple table whose
# heading is wider than its column, fails
.PHONY: check-docs check-docs-case

check-docs:
	@echo "== check-docs"
	@$(CHECK_RUN) scripts/check_rst.py doc runs releases tools

check-docs-case:
	@echo "== check-docs-case"
	@status=0; output=$$($(CHECK_RUN) scripts/check_rst.py tests/cases/rst_bad/malformed_table.rst 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "check-docs-case: expected the check to fail with 1, it gave $$status"; exit 1; fi; \
	if ! grep -q "malformed_table.rst:[0-9]*: (ERROR/3) Malformed table" <<< "$$output"; then \
	    echo "check-docs-case: the output does not name the malformed table"; exit 1; fi; \
	echo "check-docs-case: the bad case is rejected"

# What CI runs: synthesis through legal placement, then the flow checks in both modes and the floorplan check
ci-flow:
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory checks CHECK_STAGE=placed
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-case

include tools/verify.mk
include tools/checks.mk
include tools/atspeed.mk
include tools/mbist.mk
include tools/mbist_mutants.mk
include tools/mbist_power.mk
include releases/releases.mk

# Clock trees, with the SRAM clock pins ahead of the registers
LATE_SCRIPTS := $(STAGE_SCRIPTS) flow/corners.tcl $(LAYOUT_HOOKS)

$(B)/digests/tree: $(B)/placed.odb $(call stage_script,clock_tree) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/tree.odb: $(B)/digests/tree
	$(call layout_stage,tree,clock_tree)

tree: $(B)/tree.odb

# Setup and hold repair behind the trees, in every mode
$(B)/digests/cts: $(B)/tree.odb $(call stage_script,clock_repair) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/cts.odb: $(B)/digests/cts
	$(call layout_stage,cts,clock_repair)
	@head -6 $(B)/reports/cts.rpt

cts: $(B)/cts.odb

# Skew and insertion delay at every register and macro clock pin, on the stage that CLOCK_STAGE names
CLOCK_STAGE ?= final
export CLOCK_STAGE

$(B)/digests/clock_report_$(CLOCK_STAGE): $(B)/$(CLOCK_STAGE).odb scripts/clock_report.tcl $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/reports/clock_tree_$(CLOCK_STAGE).rpt: $(B)/digests/clock_report_$(CLOCK_STAGE)
	@echo "== clock-report $(CLOCK_STAGE)"
	@$(LAYOUT_RUN) -log $(B)/logs/clock_report_$(CLOCK_STAGE).log scripts/clock_report.tcl > /dev/null || \
	    { grep -E "^(Error|\[ERROR)" $(B)/logs/clock_report_$(CLOCK_STAGE).log | tail -5; exit 1; }
	@grep "^clock report:" $(B)/logs/clock_report_$(CLOCK_STAGE).log

clock-report: $(B)/reports/clock_tree_$(CLOCK_STAGE).rpt

# The bad case drives a leaf net one over the fanout limit and cuts a register off the tree, in a copy of the
# tree stage; the report must fail on both
CLOCK_CASE := $(B)/checks/cases/clock

clock-report-case: $(B)/tree.odb
	@echo "== clock-report-case"
	@rm -rf $(CLOCK_CASE) && mkdir -p $(CLOCK_CASE)/reports
	@CLOCK_CASE_DIR=$(CLOCK_CASE) $(LAYOUT_RUN) -log $(CLOCK_CASE)/case.log tests/cases/clock_bad/make_case.tcl > /dev/null || \
	    { tail -5 $(CLOCK_CASE)/case.log; echo "clock-report-case: FAIL, the bad case was not built"; exit 1; }
	@$(call expect_failure,clock-report-case,1,clock report: 2 faults.*no clock reaches,$(CLOCK_CASE)/report.log, \
	    env CLOCK_STAGE=clock_bad BUILD_DIR=$(CLOCK_CASE) $(LAYOUT_RUN) scripts/clock_report.tcl)
	@grep -q "^FAIL clock net .* is over the fanout limit" $(CLOCK_CASE)/reports/clock_tree_clock_bad.rpt || \
	    { echo "clock-report-case: FAIL, the report does not name the leaf net over the fanout limit"; exit 1; }
	@echo "clock-report-case: both faults are reported"

# Global routing without overflow, antenna repair and fill
$(B)/digests/groute: $(B)/cts.odb $(call stage_script,global_route) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/groute.odb: $(B)/digests/groute
	$(call layout_stage,groute,global_route)
	@head -6 $(B)/reports/global_route.rpt

groute: $(B)/groute.odb

# Detailed routing, and the extraction that the ECO reads
$(B)/digests/routed: $(B)/groute.odb $(call stage_script,detailed_route) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/routed.odb: $(B)/digests/routed
	$(call layout_stage,routed,detailed_route)
	@cat $(B)/reports/detailed_route.rpt

route: $(B)/routed.odb

# ECO on the routed database: the final database, DEF, netlist and SPEF of each corner
$(B)/digests/final: $(B)/routed.odb $(call stage_script,eco) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(B)/final.odb: $(B)/digests/final
	$(call layout_stage,final,eco)
	@head -6 $(B)/reports/final.rpt

$(B)/final.def $(B)/final.v $(B)/final.slow.spef $(B)/final.fast.spef: $(B)/final.odb

final: $(B)/final.odb

# GDS of the final DEF with the kit's cell and SRAM layouts
$(B)/digests/gds: $(B)/final.def flow/stream_gds.py FORCE
	$(call refresh_digest,$(STREAM_VERSION) $(STREAM_RUN))

$(B)/final.gds: $(B)/digests/gds
	@echo "== gds"
	@$(STREAM_RUN) flow/stream_gds.py -rd def_file=$(B)/final.def -rd gds_file=$@ -rd top=thornbill_ecc \
	    > $(B)/logs/gds.log 2>&1 || { tail -5 $(B)/logs/gds.log; exit 1; }
	@grep "^stream: wrote" $(B)/logs/gds.log

gds: $(B)/final.gds

# Picture of the routed block
$(B)/digests/final_picture: $(B)/final.def flow/final_picture.tcl flow/settings.tcl $(CONFIG_SCRIPTS) FORCE
	$(call refresh_digest,$(PICTURE_VERSION) $(PICTURE_RUN))

$(B)/final.png: $(B)/digests/final_picture
	@echo "== final-picture"
	@$(PICTURE_RUN) -log $(B)/logs/final_picture.log flow/final_picture.tcl > /dev/null || { tail -20 $(B)/logs/final_picture.log; exit 1; }
	@test -s $@

final-picture: $(B)/final.png

# Hand-off views: GDS, abstract, netlist, SPEF of each corner, constraints of each mode, and a timing model of
# each corner. Each model is written in a session of its own corner, from constraints without the port drivers.
H := $(B)/handoff
VIEW_CORNERS := slow typical fast
HANDOFF_VIEWS := thornbill_ecc.lef $(foreach corner,$(VIEW_CORNERS),thornbill_ecc_$(corner).lib) \
    $(foreach mode,$(MODES),thornbill_ecc.$(mode).sdc) thornbill_ecc_spares.txt
HANDOFF_FILES := thornbill_ecc.gds $(HANDOFF_VIEWS) thornbill_ecc.v $(foreach corner,$(VIEW_CORNERS),thornbill_ecc.$(corner).spef)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_corners.tcl flow/timing_model.tcl scripts/check_abstract.py \
    scripts/spare_cells.py scripts/layout_files.py
SPARE_LISTING_RUN = $(CHECK_RUN) -u scripts/spare_cells.py --lef $(filter %_stdcell.lef,$(CHECK_LEFS))
ABSTRACT_CHECK_RUN = $(CHECK_RUN) scripts/check_abstract.py --def $(B)/final.def --lef $(filter %_tech.lef,$(CHECK_LEFS)) \
    $(addprefix --macro-lef ,$(filter %_bm_bist.lef,$(CHECK_LEFS)))

.PHONY: views check-abstract-case check-timing-model check-timing-model-case check-spares-case

$(B)/digests/handoff: $(B)/final.odb $(B)/final.gds $(HANDOFF_SCRIPTS) $(LATE_SCRIPTS) FORCE
	$(call refresh_digest,$(LAYOUT_VERSION) $(LAYOUT_RUN))

$(H)/MANIFEST.txt: $(B)/digests/handoff
	@mkdir -p $(H)
	@rm -f $@ $(addprefix $(H)/,$(HANDOFF_FILES))
	$(call layout_stage,handoff,handoff)
	@grep -v "set_driving_cell" $(SDC) > $(H)/model_constraints.sdc
	$(call layout_stage,model_slow,timing_model,MODEL_CORNER=slow MODEL_SDC=$(H)/model_constraints.sdc)
	$(call layout_stage,model_typical,timing_model,MODEL_CORNER=typical MODEL_SDC=$(H)/model_constraints.sdc)
	$(call layout_stage,model_fast,timing_model,MODEL_CORNER=fast MODEL_SDC=$(H)/model_constraints.sdc)
	@rm $(H)/model_constraints.sdc
	@cp $(B)/final.gds $(H)/thornbill_ecc.gds
	@echo "== handoff: abstract against the final DEF"
	@$(ABSTRACT_CHECK_RUN) --abstract $(H)/thornbill_ecc.lef
	@echo "== handoff: spare listing"
	@$(SPARE_LISTING_RUN) --def $(B)/final.def --output $(H)/thornbill_ecc_spares.txt
	@commit=$$(git rev-parse --short HEAD); cd $(H) && { \
	    echo "# Hand-off views of thornbill_ecc, written by make handoff at commit $$commit"; \
	    echo "# file, size in bytes, SHA-256"; \
	    for view in $(HANDOFF_FILES); do \
	        printf '%-30s %10d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	    done; } > $@.new
	@mv $@.new $@
	@cat $@

handoff: $(H)/MANIFEST.txt

# Copy the abstract, the timing models and the constraints of the hand-off into the configuration's views
# folder, to be committed
views: $(H)/MANIFEST.txt
	@mkdir -p $(VIEWS_DIR)
	@for view in $(HANDOFF_VIEWS); do cp $(H)/$$view $(VIEWS_DIR)/$$view; done
	@echo "views: copied $(words $(HANDOFF_VIEWS)) views from $(H) into $(VIEWS_DIR)/"

# The abstract check must reject a copy of the committed abstract without the Metal3 obstruction over the core
ABSTRACT_CASE := $(B)/checks/abstract_case

check-abstract-case: $(B)/final.def
	@echo "== check-abstract-case"
	@mkdir -p $(ABSTRACT_CASE)
	@awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal3 ;/ { drop = 1; print; next } \
	    drop && /RECT/ { drop = 0; next } { print }' $(VIEWS_DIR)/thornbill_ecc.lef > $(ABSTRACT_CASE)/thornbill_ecc.lef
	@test $$(diff $(VIEWS_DIR)/thornbill_ecc.lef $(ABSTRACT_CASE)/thornbill_ecc.lef | grep -c '^<') -eq 1 || \
	    { echo "check-abstract-case: FAIL, the Metal3 obstruction was not found in $(VIEWS_DIR)/thornbill_ecc.lef"; exit 1; }
	@$(call expect_failure,check-abstract-case,1,FAIL Metal3: no obstruction covers the core,$(ABSTRACT_CASE)/check.log, \
	    $(ABSTRACT_CHECK_RUN) --abstract $(ABSTRACT_CASE)/thornbill_ecc.lef)
	@awk '/^  PIN VDD/ { pin = 1 } pin && /^ *RECT / && !tap { tap = $$0 } /^  OBS/ { obs = 1 } { print } \
	    obs && /LAYER TopMetal2 ;/ { print tap }' $(VIEWS_DIR)/thornbill_ecc.lef > $(ABSTRACT_CASE)/covered_tap.lef
	@test $$(diff $(VIEWS_DIR)/thornbill_ecc.lef $(ABSTRACT_CASE)/covered_tap.lef | grep -c '^>') -eq 1 || \
	    { echo "check-abstract-case: FAIL, no obstruction was added over a VDD tap"; exit 1; }
	@$(call expect_failure,check-abstract-case tap,1,FAIL pin VDD: TopMetal2 shape .* lies under,$(ABSTRACT_CASE)/covered_tap.log, \
	    $(ABSTRACT_CHECK_RUN) --abstract $(ABSTRACT_CASE)/covered_tap.lef)

# The spare listing must reject a layout with a cell 289 um from the only group
check-spares-case:
	@echo "== check-spares-case"
	@mkdir -p $(B)/checks/spares_case
	@$(call expect_failure,check-spares-case,1,FAIL. u_far lies 289.1 um from the nearest group centre,\
	    $(B)/checks/spares_case/check.log, \
	    $(SPARE_LISTING_RUN) --def tests/cases/spares_bad/layout.def --output $(B)/checks/spares_case/spares.txt)

# Scan chain listing for the tester, traced from the final netlist and compared with the stitch stage's report
KIT_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(KIT_LIBRARIES)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_DESCRIPTION_NETLIST ?= $(B)/final.v
SCAN_DESCRIPTION_CHAINS := $(B)/reports/scan_chains.rpt
SCAN_DESCRIPTION := $(H)/thornbill_ecc_scan.txt
SCAN_DESCRIPTION_RUN = $(CHECK_RUN) -u scripts/scan_description.py $(addprefix --liberty ,$(SCAN_LIBERTY)) \
    --spare 'spare_*_dff0'

$(SCAN_DESCRIPTION): $(SCAN_DESCRIPTION_NETLIST) $(B)/stitched.odb scripts/scan_description.py
	@echo "== scan-description"
	@mkdir -p $(@D)
	@$(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_DESCRIPTION_NETLIST) --chains $(SCAN_DESCRIPTION_CHAINS) --output $@

scan-description: $(SCAN_DESCRIPTION)

# The listing must pass the good case and reject each bad one with its finding
SCAN_CASES := tests/cases/scan_description
SCAN_CASE_LOGS := $(B)/checks/scan_description

scan-description-case:
	@echo "== scan-description-case"
	@mkdir -p $(SCAN_CASE_LOGS)
	@$(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/good.v --chains $(SCAN_CASES)/chains.rpt \
	    --output $(SCAN_CASE_LOGS)/good.txt > $(SCAN_CASE_LOGS)/good.log 2>&1 || \
	    { tail -5 $(SCAN_CASE_LOGS)/good.log; echo "scan-description-case: FAIL, the good case fails"; exit 1; }
	@grep -q '^     2 inv 1 u_unit.e' $(SCAN_CASE_LOGS)/good.txt || \
	    { echo "scan-description-case: FAIL, the good case's inverted flop is not marked"; exit 1; }
	@echo "scan-description-case: the good case passes"
	@$(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/spares.v --chains $(SCAN_CASES)/spares_chains.rpt \
	    --output $(SCAN_CASE_LOGS)/spares.txt > $(SCAN_CASE_LOGS)/spares.log 2>&1 || \
	    { tail -5 $(SCAN_CASE_LOGS)/spares.log; echo "scan-description-case: FAIL, the good case with a spare fails"; exit 1; }
	@grep -q '^     3 inv 1 spare_1_2_dff0 spare$$' $(SCAN_CASE_LOGS)/spares.txt || \
	    { echo "scan-description-case: FAIL, the good case's spare flop is not marked"; exit 1; }
	@echo "scan-description-case: the good case with a spare flop at the end of chain 1 passes"
	@$(call expect_failure,scan-description-case cut,1,FAIL. chain 0 stops at u_unit.b,$(SCAN_CASE_LOGS)/cut.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/cut.v --chains $(SCAN_CASES)/chains.rpt)
	@$(call expect_failure,scan-description-case fork,1,FAIL. chain 0 forks at u_unit.b,$(SCAN_CASE_LOGS)/fork.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/fork.v --chains $(SCAN_CASES)/chains.rpt)
	@$(call expect_failure,scan-description-case plain flop,1,FAIL. flop u_unit.d.* is no scan flop,$(SCAN_CASE_LOGS)/plain_flop.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/plain_flop.v --chains $(SCAN_CASES)/chains.rpt)
	@$(call expect_failure,scan-description-case report,1,FAIL. chain 1 is missing from,$(SCAN_CASE_LOGS)/report.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/good.v --chains $(SCAN_CASES)/chains_line_removed.rpt)
	@$(call expect_failure,scan-description-case spare ahead,1,FAIL. chain 1: spare flop spare_1_2_dff0 stands ahead of,\
	    $(SCAN_CASE_LOGS)/spare_ahead.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/spare_ahead.v --chains $(SCAN_CASES)/spares_chains.rpt)
	@$(call expect_failure,scan-description-case spare used,1,FAIL. spare flop spare_1_2_dff0 drives function_output/B,\
	    $(SCAN_CASE_LOGS)/spare_used.log, \
	    $(SCAN_DESCRIPTION_RUN) --netlist $(SCAN_CASES)/spare_used.v --chains $(SCAN_CASES)/spares_chains.rpt)

# Timing model check: the ports of the final layout, timed flat with its parasitics, against a wrapper that holds
# the block as its model, at each corner. MODEL_DIR holds the models under test.
MODEL_CHECK ?= $(B)/checks/timing_model
MODEL_DIR ?= $(H)
MODEL_CHECK_RUN = $(CHECK_RUN) scripts/check_timing_model.py

# Time the ports of one side at one corner: $(1) flat or model, $(2) corner
define model_check_run
@echo "== check-timing-model: $(1), $(2)"
@CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(MODEL_CHECK) CHECK_MODEL_DIR=$(MODEL_DIR) \
    $(LAYOUT_RUN) -log $(MODEL_CHECK)/$(1)_$(2).log flow/model_check.tcl > /dev/null || \
    { grep -E "^(Error|\[ERROR)" $(MODEL_CHECK)/$(1)_$(2).log | tail -5; \
      echo "check-timing-model: FAIL, the $(1) run at $(2) stopped (log $(MODEL_CHECK)/$(1)_$(2).log)"; exit 1; }
endef

check-timing-model: $(H)/MANIFEST.txt
	@echo "== check-timing-model"
	@rm -rf $(MODEL_CHECK) && mkdir -p $(MODEL_CHECK)
	@$(MODEL_CHECK_RUN) prepare --netlist $(H)/thornbill_ecc.v --sdc $(SDC) --out $(MODEL_CHECK)
	$(call model_check_run,flat,slow)
	$(call model_check_run,model,slow)
	$(call model_check_run,flat,typical)
	$(call model_check_run,model,typical)
	$(call model_check_run,flat,fast)
	$(call model_check_run,model,fast)
	@$(MODEL_CHECK_RUN) compare --reports $(MODEL_CHECK) --corners "$(VIEW_CORNERS)" --table $(MODEL_CHECK)/comparison.rpt

# The bad case is a copy of the committed models in which the late clock-to-output arc of in_ready at the slow
# corner is 0.1 ns longer
MODEL_CASE := $(B)/checks/timing_model_case

check-timing-model-case: $(H)/MANIFEST.txt
	@echo "== check-timing-model-case"
	@rm -rf $(MODEL_CASE) && mkdir -p $(MODEL_CASE)/models
	@cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/thornbill_ecc_$(corner).lib) $(MODEL_CASE)/models/
	@$(MODEL_CHECK_RUN) edit-arc --liberty $(MODEL_CASE)/models/thornbill_ecc_slow.lib --pin in_ready \
	    --timing-type rising_edge --add 0.1
	@$(call expect_failure,check-timing-model-case,nonzero,FAIL in_ready slow setup,$(MODEL_CASE)/check.log, \
	    $(MAKE) --no-print-directory check-timing-model MODEL_DIR=$(MODEL_CASE)/models MODEL_CHECK=$(MODEL_CASE)/run)

# The routed database's entry into the ECO: within 0.1 ns of the period and with no slew or capacitance miss.
# The compact derivative's flow is held to it; release 4.0's own layout, whose report is the bad case, is not.
.PHONY: check-eco-entry check-eco-entry-case

check-eco-entry: $(B)/final.odb
	@echo "== check-eco-entry"
	@$(CHECK_RUN) scripts/check_eco_entry.py $(B)/reports/eco.rpt

check-eco-entry-case:
	@echo "== check-eco-entry-case"
	@mkdir -p $(B)/checks
	@$(call expect_failure,check-eco-entry-case,1,FAIL .worst setup -0.789 ns,$(B)/checks/eco_entry_case.log, \
	    $(CHECK_RUN) scripts/check_eco_entry.py tests/cases/eco_entry/release_4_0_eco.rpt)

# Every stage to GDS, then the sign-off command, the project's own scripts and their bad cases, for one
# configuration. Each failure is listed, and the target fails while any is open.
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := $(B)/signoff/$(SIGNOFF_NAME)
# Set SIGNOFF_FLAGS=--record to renew runs/signoff.csv from this run, or --release for the release bars
SIGNOFF_FLAGS ?=
ifeq ($(CONFIG),compact)
# The derivative's own layout, netlists and views; the RTL's own checks run once, in the main configuration
OWN_CHECKS := checks check-floorplan check-eco-entry clock-report test-power mbist-power own-checks equivalence \
    check-timing-model scan-description check-release-pins check-at-speed mbist-final
OWN_CHECK_CASES := own-check-cases check-floorplan-case check-eco-entry-case clock-report-case equivalence-case \
    check-abstract-case check-timing-model-case check-spares-case check-release-pins-case check-at-speed-case \
    test-power-case mbist-final-case mbist-power-case
else
OWN_CHECKS := checks check-floorplan clock-report test-power mbist-power own-checks equivalence check-timing-model \
    scan-description check-gating rtl-equivalence check-release-pins check-at-speed mbist-rtl \
    mbist-final mbist-mutants
OWN_CHECK_CASES := own-check-cases check-floorplan-case clock-report-case equivalence-case latency-case \
    check-abstract-case check-timing-model-case scan-description-case check-spares-case refresh-case \
    storage-units-case port-spacing-case row-ring-case check-gating-case rtl-equivalence-case check-release-pins-case \
    release-compare-case check-at-speed-case test-power-case mbist-rtl-case mbist-final-case \
    mbist-power-case
endif

.PHONY: signoff-config signoff-main signoff-compact signoff-releases

signoff-config:
	@$(MAKE) --no-print-directory gds final-picture handoff
	@failed=""; \
	echo "== signoff run $(SIGNOFF_NAME)"; \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -D build=$(B) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    > $(B)/logs/signoff.log 2>&1 || failed="$$failed signoff"; \
	echo "signoff run: $$(( $$(date +%s) - start )) s" | tee $(B)/logs/signoff.time; \
	grep -E "^ *(FAIL|ERROR|SIGNOFF)" $(B)/logs/signoff.log || echo "signoff: no verdict in $(B)/logs/signoff.log"; \
	for target in $(OWN_CHECKS) $(OWN_CHECK_CASES); do \
	    $(MAKE) --no-print-directory $$target CHECK_STAGE=final TOPMETAL2_DEF=$(B)/final.def SCAN_NETLIST=$(B)/final.v \
	        EQUIVALENCE_NETLIST=$(B)/final.v EM_RUN_DIR=$(SIGNOFF_OUT) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(SIGNOFF_NAME) failed:$$failed"; exit 1; fi; \
	echo "signoff: $(SIGNOFF_NAME): the sign-off command and every project script and bad case passed"

# Both configurations and the earlier releases side by side, each with its output held until it ends and each
# serial inside, since some own checks read what an earlier one wrote. The releases' rebuilds are long, so they
# run here and not in CI.
signoff-main:
	@$(MAKE) --no-print-directory -j1 signoff-config CONFIG=main > $(abspath $(BUILD))/signoff_main.log 2>&1; \
	status=$$?; cat $(abspath $(BUILD))/signoff_main.log; exit $$status

signoff-compact:
	@mkdir -p $(abspath $(BUILD))/compact
	@$(MAKE) --no-print-directory -j1 signoff-config CONFIG=compact > $(abspath $(BUILD))/signoff_compact.log 2>&1; \
	status=$$?; cat $(abspath $(BUILD))/signoff_compact.log; exit $$status

signoff-releases:
	@$(MAKE) --no-print-directory -j1 -k release-1.0 release-1.1 release-1.2 release-2.0 release-3.0 release-5.1 CONFIG=main \
	    > $(abspath $(BUILD))/signoff_releases.log 2>&1; status=$$?; cat $(abspath $(BUILD))/signoff_releases.log; exit $$status

signoff:
	@mkdir -p $(abspath $(BUILD))
	@status=0; $(MAKE) --no-print-directory -k -j 3 signoff-main signoff-compact signoff-releases || status=$$?; \
	echo "== signoff summary"; \
	grep -hE "^(SIGNOFF |signoff: |release-[0-9.]+: )" $(abspath $(BUILD))/signoff_main.log $(abspath $(BUILD))/signoff_compact.log \
	    $(abspath $(BUILD))/signoff_releases.log || true; \
	if [ $$status -ne 0 ]; then echo "signoff: failed, see the summary above"; exit 1; fi; \
	echo "signoff: both configurations and the earlier releases passed"

clean:
	@test -n "$(BUILD)" -a "$(B)" != "/"
	rm -rf $(B)/digests $(B)/logs $(B)/reports $(B)/*.odb $(B)/*.def $(B)/synth.v $(B)/layout.png
	rm -rf $(B)/*.spef $(B)/final.v $(B)/final.gds $(B)/final.png $(B)/handoff
