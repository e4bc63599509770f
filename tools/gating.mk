# Clock gating check: poppy

.PHONY: check-gating gating-ceilings check-gating-case

GATING := $(B)/gating
GATING_CEILINGS := tests/cases/gating/ceilings.txt
GATING_CASES := $(wildcard tests/cases/gating/*.patch)
GATING_MONITOR := tests/gating/gate_counter.sv tests/gating/load_probe.sv
GATING_CHECK_RUN = python3 -u scripts/check_gating.py

# Run the top-level bench's workload with a counter bound into every clock_gate instance and a load probe
# beside each gate of a named bank load: $(1) name, $(2) RTL folder, $(3) work folder
define gating_run
mkdir -p $(3); \
python3 -c '$(TOP_BENCH_QUERY)' $(SIM_MODELS) > $(3)/runs.txt || { echo "$(1): FAIL, design.json's bench cannot be read"; exit 1; }; \
arguments=$$(head -1 $(3)/runs.txt | sed -E "s#(^| )rtl/#\1$(2)/#g"); \
plusargs=$$(awk -F '\t' '$$1 == "test=workload" { print $$2 }' $(3)/runs.txt); \
test -n "$$plusargs" || { echo "$(1): FAIL, design.json's bench has no workload run"; exit 1; }; \
python3 scripts/gating_binds.py --binds $(3)/binds.sv --list $(3)/gates.txt \
    $$(for word in $$arguments; do case $$word in $(2)/*.sv) echo $$word ;; esac; done) || exit 1; \
echo "$(1): running $$plusargs on $(2) with the gate monitor"; \
start=$$(date +%s.%N); status=0; \
eval $(SIM_RUN) $$arguments $(GATING_MONITOR) $(3)/binds.sv --top gating_binds $$plusargs > $(3)/workload.log 2>&1 \
    || status=$$?; \
echo "$(1): simulator exit $$status, $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s, log $(3)/workload.log"
endef

check-gating:
	@echo "== check-gating"
	@rm -rf $(GATING)/rtl
	@$(call gating_run,check-gating,rtl,$(GATING)/rtl)
	@$(GATING_CHECK_RUN) --log $(GATING)/rtl/workload.log --gates $(GATING)/rtl/gates.txt --ceilings $(GATING_CEILINGS)

# Write the ceilings from a clean run of the current RTL, to be committed with the gates they cover
GATING_MARGIN ?= 0.02

gating-ceilings:
	@echo "== gating-ceilings"
	@rm -rf $(GATING)/ceilings
	@$(call gating_run,gating-ceilings,rtl,$(GATING)/ceilings)
	@$(GATING_CHECK_RUN) --log $(GATING)/ceilings/workload.log --gates $(GATING)/ceilings/gates.txt \
	    --ceilings $(GATING_CEILINGS) --write-ceilings --margin $(GATING_MARGIN)

# Each bad case is a patch that forces one gate open in a copy of the RTL. The check must fail it with exit 1
# and the finding that the patch's .expect file gives.
check-gating-case:
	@echo "== check-gating-case"
	@test -n "$(GATING_CASES)" || { echo "check-gating-case: FAIL, no patch in tests/cases/gating"; exit 1; }
	@for patch in $(GATING_CASES); do \
	    name=$$(basename $$patch .patch); \
	    case_dir=$(GATING)/cases/$$name; \
	    expected=$$(cat $${patch%.patch}.expect) || { echo "check-gating-case: FAIL, no $${patch%.patch}.expect"; exit 1; }; \
	    rm -rf $$case_dir && mkdir -p $$case_dir && cp -r rtl $$case_dir/rtl; \
	    patch -s -p1 -d $$case_dir < $$patch || { echo "check-gating-case: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
	    echo "check-gating-case: $$patch applied to a copy in $$case_dir/rtl"; \
	    $(call gating_run,check-gating-case $$name,$$case_dir/rtl,$$case_dir); \
	    status=0; \
	    $(GATING_CHECK_RUN) --log $$case_dir/workload.log --gates $$case_dir/gates.txt --ceilings $(GATING_CEILINGS) \
	        > $$case_dir/check.log 2>&1 || status=$$?; \
	    grep -E '^(FAIL|check-gating)' $$case_dir/check.log | sed 's/^/    /'; \
	    if [ $$status -ne 1 ]; then echo "check-gating-case: FAIL, the check gave exit $$status on $$name, expected 1"; exit 1; fi; \
	    if ! grep -qE "$$expected" $$case_dir/check.log; then \
	        echo "check-gating-case: FAIL, the check failed $$name without the finding '$$expected'"; exit 1; \
	    fi; \
	    if ! grep -q '^BENCH PASS' $$case_dir/workload.log; then \
	        echo "check-gating-case: FAIL, the locked bench failed $$name, which should change power only"; exit 1; \
	    fi; \
	    echo "check-gating-case: PASS, $$name is rejected and the bench still passes it"; \
	done
