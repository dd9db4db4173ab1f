# ECO testbench runs in the simulator, included by the Makefile

ECO_TEST ?= return_outage
ECO_SEED ?= 1
ECO_THREADS ?= 4

# Copies under test: release 1.5's (eco2) unless ECO_COPY=eco1 names release 1.4's. Their bench runs
# on their own RTL unless ECO_RTL names another.
ECO_COPY ?= eco2
ECO_COPY_DIR = $(BUILD)/$(ECO_COPY)
ECO_COPY_STAMP = $(ECO_COPY_DIR)/patched
ECO_RTL ?= $(ECO_COPY_DIR)/rtl

# Each RTL and seed has a folder of its own, so that no run replaces another's log.
eco_rtl_name = $(if $(filter $(abspath rtl),$(abspath $(1))),frozen,$(if $(filter $(abspath $(ECO_COPY_DIR)/rtl),$(abspath $(1))),patched,$(if $(filter $(abspath $(ECO_DIR)/rtl),$(abspath $(1))),release_1_4,$(if $(filter $(abspath $(ECO2_DIR)/rtl),$(abspath $(1))),release_1_5,$(subst /,_,$(patsubst /%,%,$(abspath $(1))))))))
ECO_BENCH_DIR = $(ECO_COPY_DIR)/bench/$(call eco_rtl_name,$(ECO_RTL))/seed$(ECO_SEED)

# The design and bench file lists are those of the design description, with the bench from the copy.
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/lichen.json)
ECO_BENCH = $(patsubst tb/%,$(ECO_COPY_DIR)/tb/%,$(wildcard tb/cells/*.sv) $(bench_files))
eco_files = $(abspath $(patsubst rtl/%,$(1)/%,$(TOP_RTL) rtl/models/fakeregfile_128x64.sv) $(ECO_BENCH))

# the ECO configuration's runs, each entry a single +test=NAME
ECO_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.startswith("+test=") and " " not in entry))' designs/lichen_$(ECO_COPY).json)

# One simulation in the folder $(1), on the RTL in $(2), of the run $(3). The testbench draws from
# its own +seed, and the simulator's seed is set to match. ECO_PLUSARGS go to the testbench as well.
ECO_PLUSARGS ?=
eco_sim = cd $(1) && $(POPPY) sim $(call eco_files,$(2)) --top lichen_tb --seed $(ECO_SEED) --threads $(ECO_THREADS) \
  --build-threads $(ECO_THREADS) +test=$(3) +seed=$(ECO_SEED) $(ECO_PLUSARGS) > sim.log 2>&1

# ECO_TEST in the folder $(1) on the RTL in $(2), or the run $(3) where one is named
define eco_run
rm -rf $(1)
mkdir -p $(1)
$(call eco_sim,$(1),$(2),$(or $(3),$(ECO_TEST))) || { tail -20 $(1)/sim.log; exit 1; }
grep -h "^FIGURE\|^BENCH" $(1)/sim.log
endef

.PHONY: eco-bench eco-bench-frozen eco-bench-late eco-bench-all

eco-bench: $(ECO_COPY_STAMP)
	$(call eco_run,$(ECO_BENCH_DIR)/$(ECO_TEST),$(ECO_RTL))
	tail -n 1 $(ECO_BENCH_DIR)/$(ECO_TEST)/sim.log | grep -q "^BENCH PASS$$"
	! grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$(ECO_TEST)/sim.log

# The outage cases of a run: each way of losing the return direction at each limit.
ECO_LIMITS := 200 255
eco_ways = $(if $(filter return_outage,$(1)),resets control,$(patsubst outage_%,%,$(filter outage_resets outage_control,$(1))))
ECO_CASES = $(foreach way,$(call eco_ways,$(ECO_TEST)),$(foreach limit,$(ECO_LIMITS),$(way)_$(limit)))
ECO_FROZEN_DIR = $(ECO_COPY_DIR)/bench/frozen/seed$(ECO_SEED)/$(ECO_TEST)
ECO_FROZEN_LOG = $(ECO_FROZEN_DIR)/sim.log

# On the frozen RTL every case must stop its class, and the run must go on to the next case and
# end with exactly those failures.
eco-bench-frozen: $(ECO_COPY_STAMP)
	$(call eco_run,$(ECO_FROZEN_DIR),rtl)
	$(foreach case,$(ECO_CASES),grep -q "^BENCH FAIL at .*: outage_$(case): class [0-7] at limit $(lastword $(subst _, ,$(case))) stopped at cycle" \
	  $(ECO_FROZEN_LOG) || { echo "outage_$(case) did not stop its class"; exit 1; };)
	tail -n 1 $(ECO_FROZEN_LOG) | grep -q "^BENCH FAIL: $(words $(ECO_CASES)) failures in test $(ECO_TEST)$$" \
	  || { echo "$(ECO_TEST) ends with \"$$(tail -n 1 $(ECO_FROZEN_LOG))\", not with one failure per outage case"; exit 1; }
	! grep -q "^BENCH PASS" $(ECO_FROZEN_LOG)

# The late-report cases, one per limit, on release 1.4's RTL with this copy's bench
ECO_LATE_LIMITS := 255 200
ECO_LATE_DIR = $(ECO_COPY_DIR)/bench/release_1_4/seed$(ECO_SEED)/late_report
ECO_LATE_LOG = $(ECO_LATE_DIR)/sim.log

# Release 1.4 takes a late report, so every case must number cells past its limit, and the run
# must go on to the next case and end with exactly those failures.
eco-bench-late: $(ECO_COPY_STAMP) $(ECO_STAMP)
	$(call eco_run,$(ECO_LATE_DIR),$(ECO_DIR)/rtl,late_report)
	$(foreach limit,$(ECO_LATE_LIMITS),grep -q "^BENCH FAIL at .*: late_report_$(limit): class [0-7] at limit $(limit) has [0-9]* cells numbered and undelivered at cycle [0-9]*$$" \
	  $(ECO_LATE_LOG) || { echo "late_report_$(limit) did not number past its limit"; exit 1; };)
	tail -n 1 $(ECO_LATE_LOG) | grep -q "^BENCH FAIL: $(words $(ECO_LATE_LIMITS)) failures in test late_report$$" \
	  || { echo "late_report ends with \"$$(tail -n 1 $(ECO_LATE_LOG))\", not with one failure per case"; exit 1; }
	! grep -q "^BENCH PASS" $(ECO_LATE_LOG)

# The report_wait cases on release 1.5's RTL with this copy's bench, which reads the credit field
# as release 1.5 wrote it. Release 1.5 reports a class on its channel once in every 32 cells when
# each cell is followed by one idle, so that case must fall short of its offered rate, and the run
# must go on and end with exactly that failure.
ECO_WAIT_FAILING := one_idle
ECO_WAIT_DIR = $(ECO_COPY_DIR)/bench/release_1_5/seed$(ECO_SEED)/report_wait
ECO_WAIT_LOG = $(ECO_WAIT_DIR)/sim.log

.PHONY: eco-bench-wait eco-bench-order
eco-bench-wait: ECO_PLUSARGS += +report_slots=class
eco-bench-wait: $(ECO_COPY_STAMP) $(ECO2_STAMP)
	$(call eco_run,$(ECO_WAIT_DIR),$(ECO2_DIR)/rtl,report_wait)
	$(foreach case,$(ECO_WAIT_FAILING),grep -q "^BENCH FAIL at .*: report_wait_$(case): class [0-7] at limit [0-9]* delivered one cell every [0-9.]* cycles, offered every [0-9.]*$$" \
	  $(ECO_WAIT_LOG) || { echo "report_wait_$(case) carried what was offered"; exit 1; };)
	tail -n 1 $(ECO_WAIT_LOG) | grep -q "^BENCH FAIL: $(words $(ECO_WAIT_FAILING)) failures in test report_wait$$" \
	  || { echo "report_wait ends with \"$$(tail -n 1 $(ECO_WAIT_LOG))\", not with one failure per failing case"; exit 1; }
	! grep -q "^BENCH PASS" $(ECO_WAIT_LOG)

# The order check's bad input: partition 1's slot 3 carries class 1's count, so class 5's counts
# on channel 1 go back to class 1's. The run must report it.
ECO_ORDER_DIR = $(ECO_COPY_DIR)/bench/report_pairs_other_class/seed$(ECO_SEED)/report_wait
ECO_ORDER_LOG = $(ECO_ORDER_DIR)/sim.log

eco-bench-order: $(ECO_COPY_STAMP) tests/cases/report_pairs_other_class.patch
	rm -rf $(ECO_ORDER_DIR)/rtl
	mkdir -p $(ECO_ORDER_DIR)
	cp -r $(ECO_COPY_DIR)/rtl $(ECO_ORDER_DIR)/rtl
	patch -d $(ECO_ORDER_DIR) -p1 -s --no-backup-if-mismatch -i $(abspath tests/cases/report_pairs_other_class.patch)
	$(call eco_sim,$(ECO_ORDER_DIR),$(ECO_ORDER_DIR)/rtl,report_wait) || true
	grep -m 3 "^BENCH" $(ECO_ORDER_LOG)
	grep -q "^BENCH FAIL at .*: link 1 transmit: class 5 reported [0-9]* after [0-9]* on this channel, [0-9]* behind$$" $(ECO_ORDER_LOG) \
	  || { echo "the order check did not report class 5 going back on channel 1"; exit 1; }
	! grep -q "^BENCH PASS" $(ECO_ORDER_LOG)

# every run of the ECO configuration, one line each
eco-bench-all: $(ECO_COPY_STAMP)
	test $(words $(ECO_RUNS)) -gt 0 || { echo "no runs in designs/lichen_$(ECO_COPY).json"; exit 1; }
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

# Mutants of the credit rule, each a patch of tests/cases on the copy's top_credit.sv: the accept
# line of release 1.4, and on release 1.5's copy its report channel. There the accept line's
# unbounded and loose mutants differ from the rule only on a report behind the stored count or past
# the cells numbered, which reports from one channel in order never give, so they survive every run
# and are left out; ECO_MUTANTS names them to show it. Release 1.6's copy takes the same mutants
# rewritten for its slot match (no_parity is no_class there), mutants of the slot wiring in
# lichen.sv, and sign-off's survivor in class 6's accept test (bit 0 of the returned count stuck at 0).
ECO3_MUTANTS := $(addprefix report_pairs_,credit_rule_strict any_channel other_count no_parity parity_bit swapped other_class ahead_bit)
ECO_MUTANTS ?= $(if $(filter eco3,$(ECO_COPY)),$(ECO3_MUTANTS),$(if $(filter eco2,$(ECO_COPY)),credit_rule_strict $(addprefix report_channel_,any_channel other_count no_class),\
  $(addprefix credit_rule_,strict unbounded loose)))
ECO_MUTANT_DIR = $(ECO_COPY_DIR)/mutants
ECO_MUTANT_PATCHES = $(patsubst %,tests/cases/%.patch,$(ECO_MUTANTS))

# The unmutated copy must pass every run first, or no failure says anything about a mutant. A
# mutant counts as killed only by a run that ends on the bench's own verdict, so a build error or
# a crash stops the check instead of killing the mutant.
.PHONY: eco-rule-mutants eco-rule-mutants-bad

eco-rule-mutants: $(ECO_COPY_STAMP) $(ECO_MUTANT_PATCHES)
	@mkdir -p $(ECO_MUTANT_DIR)
	@$(MAKE) --no-print-directory eco-bench-all ECO_RTL=$(ECO_COPY_DIR)/rtl > $(ECO_MUTANT_DIR)/patched.log 2>&1 \
	  || { cat $(ECO_MUTANT_DIR)/patched.log; echo "the patched RTL fails its own runs"; exit 1; }
	@survived=0; \
	for mutant in $(ECO_MUTANTS); do \
	  folder=$(ECO_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r $(ECO_COPY_DIR)/rtl $$folder/rtl; \
	  patch -d $$folder -p1 -s --no-backup-if-mismatch -i $(abspath tests/cases/$$mutant.patch) \
	    || { echo "$$mutant.patch does not apply to $(ECO_COPY_DIR)/rtl"; exit 1; }; \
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
eco-rule-mutants-bad: $(ECO_COPY_STAMP) tests/cases/credit_rule_comment_only.patch
	@mkdir -p $(ECO_MUTANT_DIR)
	! $(MAKE) --no-print-directory eco-rule-mutants ECO_MUTANTS=credit_rule_comment_only > $(ECO_MUTANT_DIR)/bad.log 2>&1
	cat $(ECO_MUTANT_DIR)/bad.log
	grep -q "^SURVIVED credit_rule_comment_only: all $(words $(ECO_RUNS)) runs pass$$" $(ECO_MUTANT_DIR)/bad.log
