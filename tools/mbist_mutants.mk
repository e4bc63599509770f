# Hand mutants of the memory test: each patch in tests/cases/mbist_mutants changes the comparator, the address
# order or the backgrounds in a copy of the RTL, and the memory tests must fail on every copy

.PHONY: mbist-mutants

MBIST_MUTANTS := $(sort $(wildcard tests/cases/mbist_mutants/*.patch))
MBIST_MUTANTS_DIR := $(MBIST)/mutants

mbist-mutants:
	@echo "== mbist-mutants"
	@test -n "$(MBIST_MUTANTS)" || { echo "mbist-mutants: FAIL, no patch in tests/cases/mbist_mutants"; exit 1; }
	@rm -rf $(MBIST_MUTANTS_DIR) && mkdir -p $(MBIST_MUTANTS_DIR)
	@status=0; \
	( $(call run_mbist_tests,$(call MBIST_RTL_RUN,$(RTL_FILES)),$(MBIST_MUTANTS_DIR)/baseline/runs,mbist-mutants baseline,$(MBIST_TESTS)) ) \
	    > $(MBIST_MUTANTS_DIR)/baseline.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	    grep ': FAIL' $(MBIST_MUTANTS_DIR)/baseline.log | sed 's/^/    /'; \
	    echo "mbist-mutants: FAIL, the memory tests fail on the RTL itself, so no mutant can be judged"; exit 1; \
	fi; \
	echo "mbist-mutants: the memory tests pass on the RTL"
	@caught=0; survived=""; \
	for patch in $(MBIST_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(MBIST_MUTANTS_DIR)/$$name; \
	    mkdir -p $$copy && cp -r rtl $$copy/rtl; \
	    patch -s -p1 -d $$copy < $$patch || { echo "mbist-mutants: FAIL, $$patch does not apply"; exit 1; }; \
	    status=0; \
	    ( $(call run_mbist_tests,$(call MBIST_RTL_RUN,$(addprefix $$copy/,$(RTL_FILES))),$$copy/runs,mbist-mutants $$name,$(MBIST_TESTS)) ) \
	        > $$copy/run.log 2>&1 || status=$$?; \
	    failing=$$(grep -c ': FAIL' $$copy/run.log || true); \
	    if [ $$status -ne 0 ] && [ $$failing -gt 0 ]; then \
	        caught=$$((caught + 1)); \
	        echo "mbist-mutants: $$name caught by $$(grep ': FAIL' $$copy/run.log | sed -E 's/^mbist-mutants [^ ]+: ([^:]+): FAIL.*/\1/' | tr '\n' ' ')"; \
	    else \
	        survived="$$survived $$name"; \
	        echo "mbist-mutants: $$name SURVIVED every memory test (log $$copy/run.log)"; \
	    fi; \
	done; \
	echo "mbist-mutants: $$caught of $(words $(MBIST_MUTANTS)) caught"; \
	test -z "$$survived" || { echo "mbist-mutants: FAIL, surviving:$$survived"; exit 1; }
