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
