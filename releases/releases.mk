# Releases 1.0 to 5.1, rebuilt from their declared commits
#
# Each release is exported from the repository's history into build/release_X_Y/src and built there by that
# commit's own make, in build/release_X_Y/build. Its GDS and netlist are then compared with the SHA-256 of
# the release notes (releases/release_X_Y.sha256). These targets need the history: an export of the checkout
# without it builds the checkout's release only. Release 1.1's commit exports release 1.0 from the history itself, so its
# make is given the repository.

RELEASE_COMMIT_1.0 := ed12461
RELEASE_COMMIT_1.1 := 04958cb
RELEASE_COMMIT_1.2 := 6fdc5e6
RELEASE_COMMIT_2.0 := eb438ca
RELEASE_COMMIT_3.0 := 1efb159
RELEASE_COMMIT_4.0 := 71ab550
RELEASE_COMMIT_5.0 := 8695b42
RELEASE_COMMIT_5.1 := cb39659
# What each commit's make is asked for, and where in its build folder the GDS and netlist land
RELEASE_GOALS_1.0 := final gds
RELEASE_GOALS_1.1 := final gds
RELEASE_GOALS_1.2 := release-1.2
RELEASE_GOALS_2.0 := final gds
RELEASE_GOALS_3.0 := final gds
RELEASE_GOALS_4.0 := final gds
RELEASE_GOALS_5.0 := final gds CONFIG=compact
RELEASE_GOALS_5.1 := final gds
RELEASE_OUTPUT_1.0 :=
RELEASE_OUTPUT_1.1 :=
RELEASE_OUTPUT_1.2 := /release_1_2
RELEASE_OUTPUT_2.0 :=
RELEASE_OUTPUT_3.0 :=
RELEASE_OUTPUT_4.0 :=
RELEASE_OUTPUT_5.0 := /compact
RELEASE_OUTPUT_5.1 :=
OLD_RELEASES := 1.0 1.1 1.2 2.0 3.0 4.0 5.0 5.1
GIT_DIR_ABS := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

release_dir = $(B)/release_$(subst .,_,$(1))

.PHONY: $(addprefix release-,$(OLD_RELEASES)) release-compare-case check-release-pins check-release-pins-case

# Export a release's commit once; the export is renewed only where the commit differs from the one recorded
define release_rules
$(call release_dir,$(1))/src/.commit: FORCE
	@test -n "$(GIT_DIR_ABS)" && git cat-file -e $(RELEASE_COMMIT_$(1))^{commit} 2>/dev/null || \
	    { echo "release-$(1): FAIL, commit $(RELEASE_COMMIT_$(1)) is not in this repository; rebuilding release $(1) needs the history"; exit 1; }
	@if [ "$$$$(cat $$@ 2>/dev/null)" != "$$$$(git rev-parse $(RELEASE_COMMIT_$(1)))" ]; then \
	    echo "== release $(1): exporting commit $(RELEASE_COMMIT_$(1))"; \
	    rm -rf $(call release_dir,$(1))/src && mkdir -p $(call release_dir,$(1))/src; \
	    git archive $(RELEASE_COMMIT_$(1)) | tar -x -C $(call release_dir,$(1))/src; \
	    git rev-parse $(RELEASE_COMMIT_$(1)) > $$@; \
	fi

$(call release_dir,$(1))/build$(RELEASE_OUTPUT_$(1))/final.gds: $(call release_dir,$(1))/src/.commit
	@echo "== release $(1): make $(RELEASE_GOALS_$(1)) at commit $(RELEASE_COMMIT_$(1))"
	@mkdir -p $(call release_dir,$(1))/build
	@start=$$$$(date +%s); \
	env -u RTL_FILES -u BUILD_DIR -u LAYOUT_HOOKS -u BUILD -u CONFIG -u FLOW_CONFIG MAKEFLAGS= MAKELEVEL= GIT_DIR=$(GIT_DIR_ABS) \
	    $(MAKE) --no-print-directory -C $(call release_dir,$(1))/src $(RELEASE_GOALS_$(1)) \
	    BUILD=$(call release_dir,$(1))/build > $(call release_dir,$(1))/make.log 2>&1 || \
	    { tail -20 $(call release_dir,$(1))/make.log; echo "release-$(1): FAIL, the build stopped (log $(call release_dir,$(1))/make.log)"; exit 1; }; \
	echo "release $(1): built in $$$$(( $$$$(date +%s) - start )) s"

release-$(1): $(call release_dir,$(1))/build$(RELEASE_OUTPUT_$(1))/final.gds
	@cd $(call release_dir,$(1))/build$(RELEASE_OUTPUT_$(1)) && sha256sum -c $(CURDIR)/releases/release_$(subst .,_,$(1)).sha256 || \
	    { echo "release-$(1): FAIL, the rebuilt layout differs from release $(1)"; exit 1; }
	@echo "release-$(1): the rebuilt GDS and netlist are those of the release notes"
endef

$(foreach release,$(OLD_RELEASES),$(eval $(call release_rules,$(release))))

# The release whose pins and outline the configuration's sign-off holds in [frozen], with the DEF written from
# its rebuilt final layout by scripts/pins_outline_def.py write --def FINAL_DEF --output RELEASE_PINS --source
# "RELEASE_PINS_SOURCE"
ifeq ($(CONFIG),compact)
PINS_RELEASE := 5.0
else
PINS_RELEASE := 4.0
endif
PINS_RELEASE_BUILD := $(call release_dir,$(PINS_RELEASE))/build$(RELEASE_OUTPUT_$(PINS_RELEASE))
PINS_RELEASE_DEF := $(PINS_RELEASE_BUILD)/final.def
RELEASE_PINS := signoff/release_$(subst .,_,$(PINS_RELEASE))_pins.def
RELEASE_PINS_SOURCE := release $(PINS_RELEASE)'s final layout

# Write the pins and outline again from the rebuilt release and compare them with the committed DEF
check-release-pins: release-$(PINS_RELEASE)
	@echo "== check-release-pins"
	@$(CHECK_RUN) scripts/pins_outline_def.py compare --def $(PINS_RELEASE_DEF) --committed $(RELEASE_PINS) \
	    --source "$(RELEASE_PINS_SOURCE)"

# The comparison must fail on a copy of the committed DEF in which one signal pin is moved by one unit (in the
# PINS section: the macros of COMPONENTS are placed with the same keywords)
RELEASE_PINS_CASE := $(B)/checks/release_pins_case

check-release-pins-case: release-$(PINS_RELEASE)
	@echo "== check-release-pins-case"
	@mkdir -p $(RELEASE_PINS_CASE)
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && /^ *- / { signal = ($$0 !~ /USE POWER|USE GROUND/) } \
	    pins && signal && !done && /(PLACED|FIXED) \( [0-9]+ / { sub(/\( [0-9]+/, "( " $$4 + 1); done = 1 } { print }' \
	    $(RELEASE_PINS) > $(RELEASE_PINS_CASE)/pins.def
	@test $$(diff $(RELEASE_PINS) $(RELEASE_PINS_CASE)/pins.def | grep -c '^<') -eq 1 || \
	    { echo "check-release-pins-case: FAIL, no signal pin was moved in the copy"; exit 1; }
	@$(call expect_failure,check-release-pins-case,1,pins-outline: FAIL.*differs,$(RELEASE_PINS_CASE)/check.log, \
	    $(CHECK_RUN) scripts/pins_outline_def.py compare --def $(PINS_RELEASE_DEF) --committed $(RELEASE_PINS_CASE)/pins.def \
	    --source "$(RELEASE_PINS_SOURCE)")

# The release comparison must fail on a list whose first GDS hash is changed in one digit. It runs on the
# rebuild that the pins check needs too.
RELEASE_COMPARE_CASE := $(B)/checks/release_compare
RELEASE_COMPARE_LIST := release_$(subst .,_,$(PINS_RELEASE)).sha256

release-compare-case: release-$(PINS_RELEASE)
	@echo "== release-compare-case"
	@mkdir -p $(RELEASE_COMPARE_CASE)
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	    releases/$(RELEASE_COMPARE_LIST) > $(RELEASE_COMPARE_CASE)/$(RELEASE_COMPARE_LIST)
	@status=0; cd $(PINS_RELEASE_BUILD) && sha256sum -c $(RELEASE_COMPARE_CASE)/$(RELEASE_COMPARE_LIST) \
	    > $(RELEASE_COMPARE_CASE)/check.log 2>&1 || status=$$?; \
	sed 's/^/    /' $(RELEASE_COMPARE_CASE)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "final.gds: FAILED" $(RELEASE_COMPARE_CASE)/check.log; then \
	    echo "release-compare-case: FAIL, the changed hash was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "release-compare-case: PASS, the changed hash fails the comparison (exit $$status)"
