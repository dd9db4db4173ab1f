# ECO testbench runs in the simulator, included by the Makefile

ECO_TEST ?= return_outage
ECO_SEED ?= 1
ECO_THREADS ?= 4

# RTL under eco-bench, the patched copy unless another is named
ECO_RTL ?= $(ECO_DIR)/rtl

# Each RTL and seed has a folder of its own, so that no run replaces another's log.
eco_rtl_name = $(if $(filter $(abspath rtl),$(abspath $(1))),frozen,$(if $(filter $(abspath $(ECO_DIR)/rtl),$(abspath $(1))),patched,$(subst /,_,$(patsubst /%,%,$(abspath $(1))))))
ECO_BENCH_DIR = $(ECO_DIR)/bench/$(call eco_rtl_name,$(ECO_RTL))/seed$(ECO_SEED)

# The design and bench file lists are those of the design description, with the bench from the copy.
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/lichen.json)
ECO_BENCH := $(patsubst tb/%,$(ECO_DIR)/tb/%,$(wildcard tb/cells/*.sv) $(bench_files))
eco_files = $(abspath $(patsubst rtl/%,$(1)/%,$(TOP_RTL) rtl/models/fakeregfile_128x64.sv) $(ECO_BENCH))

# the ECO configuration's runs, each entry a single +test=NAME
ECO_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.startswith("+test=") and " " not in entry))' designs/lichen_eco1.json)

# One simulation in the folder $(1), on the RTL in $(2), of the run $(3). The testbench draws from
# its own +seed, and the simulator's seed is set to match.
eco_sim = cd $(1) && $(POPPY) sim $(call eco_files,$(2)) --top lichen_tb --seed $(ECO_SEED) --threads $(ECO_THREADS) \
  --build-threads $(ECO_THREADS) +test=$(3) +seed=$(ECO_SEED) > sim.log 2>&1

define eco_run
rm -rf $(1)
mkdir -p $(1)
$(call eco_sim,$(1),$(2),$(ECO_TEST)) || { tail -20 $(1)/sim.log; exit 1; }
grep -h "^FIGURE\|^BENCH" $(1)/sim.log
endef

.PHONY: eco-bench eco-bench-frozen eco-bench-all

eco-bench: $(ECO_STAMP)
	$(call eco_run,$(ECO_BENCH_DIR)/$(ECO_TEST),$(ECO_RTL))
	tail -n 1 $(ECO_BENCH_DIR)/$(ECO_TEST)/sim.log | grep -q "^BENCH PASS$$"
	! grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$(ECO_TEST)/sim.log

# The outage cases of a run: each way of losing the return direction at each limit.
ECO_LIMITS := 200 255
eco_ways = $(if $(filter return_outage,$(1)),resets control,$(patsubst outage_%,%,$(filter outage_resets outage_control,$(1))))
ECO_CASES = $(foreach way,$(call eco_ways,$(ECO_TEST)),$(foreach limit,$(ECO_LIMITS),$(way)_$(limit)))
ECO_FROZEN_DIR = $(ECO_DIR)/bench/frozen/seed$(ECO_SEED)/$(ECO_TEST)
ECO_FROZEN_LOG = $(ECO_FROZEN_DIR)/sim.log

# On the frozen RTL every case must stop its class, and the run must go on to the next case and
# end with exactly those failures.
eco-bench-frozen: $(ECO_STAMP)
	$(call eco_run,$(ECO_FROZEN_DIR),rtl)
	$(foreach case,$(ECO_CASES),grep -q "^BENCH FAIL at .*: outage_$(case): class [0-7] at limit $(lastword $(subst _, ,$(case))) stopped at cycle" \
	  $(ECO_FROZEN_LOG) || { echo "outage_$(case) did not stop its class"; exit 1; };)
	tail -n 1 $(ECO_FROZEN_LOG) | grep -q "^BENCH FAIL: $(words $(ECO_CASES)) failures in test $(ECO_TEST)$$" \
	  || { echo "$(ECO_TEST) ends with \"$$(tail -n 1 $(ECO_FROZEN_LOG))\", not with one failure per outage case"; exit 1; }
	! grep -q "^BENCH PASS" $(ECO_FROZEN_LOG)

# every run of the ECO configuration, one line each
eco-bench-all: $(ECO_STAMP)
	test $(words $(ECO_RUNS)) -gt 0 || { echo "no runs in designs/lichen_eco1.json"; exit 1; }
	@failed=0; \
	for run in $(ECO_RUNS); do \
	  folder=$(ECO_BENCH_DIR)/$$run; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  if ( $(call eco_sim,$$folder,$(ECO_RTL),$$run) ) && tail -n 1 $$folder/sim.log | grep -q "^BENCH PASS$$" \
	    && ! grep -q "^BENCH FAIL" $$folder/sim.log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(tail -n 1 $$folder/sim.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(ECO_RUNS)) runs failed on $(ECO_RTL)"; \
	test $$failed -eq 0

# Mutants of the accept line, each a patch of tests/cases on the patched top_credit.sv
ECO_MUTANTS ?= strict unbounded loose
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANT_PATCHES = $(patsubst %,tests/cases/credit_rule_%.patch,$(ECO_MUTANTS))

# The unmutated copy must pass every run first, or no failure says anything about a mutant. A
# mutant counts as killed only by a run that ends on the bench's own verdict, so a build error or
# a crash stops the check instead of killing the mutant.
.PHONY: eco-rule-mutants eco-rule-mutants-bad

eco-rule-mutants: $(ECO_STAMP) $(ECO_MUTANT_PATCHES)
	@mkdir -p $(ECO_MUTANT_DIR)
	@$(MAKE) --no-print-directory eco-bench-all ECO_RTL=$(ECO_DIR)/rtl > $(ECO_MUTANT_DIR)/patched.log 2>&1 \
	  || { cat $(ECO_MUTANT_DIR)/patched.log; echo "the patched RTL fails its own runs"; exit 1; }
	@survived=0; \
	for mutant in $(ECO_MUTANTS); do \
	  folder=$(ECO_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r $(ECO_DIR)/rtl $$folder/rtl; \
	  patch -d $$folder -p1 -s --no-backup-if-mismatch -i $(abspath tests/cases/credit_rule_$$mutant.patch) \
	    || { echo "credit_rule_$$mutant.patch does not apply to $(ECO_DIR)/rtl"; exit 1; }; \
	  $(MAKE) --no-print-directory eco-bench-all ECO_RTL=$$folder/rtl > $$folder/runs.log 2>&1 || true; \
	  if [ $$(grep -c "^PASS \|^FAIL " $$folder/runs.log) -ne $(words $(ECO_RUNS)) ]; then \
	    tail -20 $$folder/runs.log; echo "mutant $$mutant did not get all $(words $(ECO_RUNS)) runs"; exit 1; \
	  fi; \
	  if grep "^FAIL " $$folder/runs.log | grep -v "^FAIL [a-z_]*: BENCH FAIL"; then \
	    echo "mutant $$mutant: a run ended without the bench's verdict"; exit 1; \
	  fi; \
	  killers=$$(sed -n "s/^FAIL \([a-z_]*\): BENCH FAIL.*/\1/p" $$folder/runs.log | paste -sd " " -); \
	  if [ -n "$$killers" ]; then \
	    echo "KILLED $$mutant by $$killers"; \
	  else \
	    echo "SURVIVED $$mutant: all $(words $(ECO_RUNS)) runs pass"; \
	    survived=$$((survived + 1)); \
	  fi; \
	done; \
	echo "$$survived of $(words $(ECO_MUTANTS)) mutants survived"; \
	test $$survived -eq 0

# A patch that edits only a comment must survive every run and fail the check.
eco-rule-mutants-bad: $(ECO_STAMP) tests/cases/credit_rule_comment_only.patch
	@mkdir -p $(ECO_MUTANT_DIR)
	! $(MAKE) --no-print-directory eco-rule-mutants ECO_MUTANTS=comment_only > $(ECO_MUTANT_DIR)/bad.log 2>&1
	cat $(ECO_MUTANT_DIR)/bad.log
	grep -q "^SURVIVED comment_only: all $(words $(ECO_RUNS)) runs pass$$" $(ECO_MUTANT_DIR)/bad.log
