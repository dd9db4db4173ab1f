# Lichen-D2D: partition chan and top lichen

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD := build
THREADS := 8

# sources, as each level's design description lists them
design_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(or $(wildcard $(pattern)),$(pattern)))
CHAN_RTL := $(call design_files,chan)
TOP_RTL := $(call design_files,lichen)

# netlists into the layout flow, and the placed partition out of it
PD_DIR := $(BUILD)/pd
CHAN_NETLIST := $(BUILD)/chan/synth/chan.v
LICHEN_NETLIST := $(BUILD)/lichen/synth/lichen.v
CHAN_PLACED_DEF := $(PD_DIR)/chan/3_place.def
CHAN_PLACED_NETLIST := $(PD_DIR)/chan/3_place.v
CHAN_EQUIV_NETLIST ?= $(CHAN_PLACED_NETLIST)

include tools/tools.mk
include flow/flow.mk

$(CHAN_PLACED_DEF) $(CHAN_PLACED_NETLIST): $(PD_DIR)/chan/3_place.odb ;

# synthesis
.PHONY: synth synth-chan synth-lichen
synth: synth-chan synth-lichen
synth-chan: $(BUILD)/chan/synth/chan.v
synth-lichen: $(BUILD)/lichen/synth/lichen.v

# equivalence
.PHONY: equiv-chan
equiv-chan: $(BUILD)/chan/equiv/pass

# sign-off
.PHONY: lock function-chan function-lichen early-chan early-lichen
lock:
	signoff lock

function-chan:
	signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/chan.function

function-lichen:
	signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/lichen.function

early-chan: $(CHAN_PLACED_DEF)
	signoff run signoff/chan.toml --early $(CHAN_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/chan.early

# The top is not placed in CI, so its constraints are judged on its netlist.
early-lichen: $(BUILD)/lichen/synth/lichen.v
	signoff run signoff/lichen.toml --early $(BUILD)/lichen/synth/lichen.v -j $(THREADS) --out $(BUILD)/ci/lichen.early

# continuous integration
.PHONY: ci
# The three chains (each level's function checks, and the partition's layout steps) run side by side
# on five cores each.
CI_STEPS := lock function-chan function-lichen synth-chan pd-chan floorplan-check-chan floorplan-check-bad \
  equiv-chan early-chan synth-lichen early-lichen

ci:
	$(MAKE) -j 3 --output-sync=target ci-steps THREADS=5
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: ci-steps
ci-steps: $(CI_STEPS)

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# whole sign-off, outside CI
# Every level is rebuilt to GDS first. The partition runs whole before the top, whose levels check
# reads the partition's report; then the project's own checks run on the routed levels.
.PHONY: signoff signoff-chan signoff-lichen
signoff: signoff-lichen checks

signoff-chan: gds-chan
	signoff run signoff/chan.toml -j $(THREADS)

signoff-lichen: signoff-chan gds-lichen
	signoff run signoff/lichen.toml -j 4

# hand-off views
# GDS, abstract, timing views and netlist come from the layout flow, parasitics from sign-off's own
# extraction, and the constraints are the committed ones.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff pin-orders
handoff: signoff pin-orders
	mkdir -p $(HANDOFF)
	for level in chan lichen; do \
	  cp $(PD_DIR)/$$level/final.gds $(PD_DIR)/$$level/final.v $(HANDOFF)/ && \
	  mv $(HANDOFF)/final.gds $(HANDOFF)/$$level.gds && mv $(HANDOFF)/final.v $(HANDOFF)/$$level.v && \
	  cp $(PD_DIR)/$$level/views/$$level.lef $(PD_DIR)/$$level/views/$$level\_*.lib $(HANDOFF)/ && \
	  for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do cp $$spef $(HANDOFF)/$$level\_$$(basename $$spef); done && \
	  cp sdc/$$level\_func.sdc sdc/$$level\_shift.sdc views/$$level\_pin_order.txt $(HANDOFF)/ ; \
	done

# The pin orders are committed; this target writes them again from the final layouts.
pin-orders: $(PD_DIR)/chan/final.def $(PD_DIR)/lichen/final.def
	mkdir -p views
	python3 flow/pin_order.py $(PD_DIR)/chan/final.def > views/chan_pin_order.txt
	python3 flow/pin_order.py $(PD_DIR)/lichen/final.def > views/lichen_pin_order.txt

# The top's bump feed points for sign-off are committed; this target writes them again from the
# routed top.
.PHONY: power-sources
power-sources: $(PD_DIR)/lichen/power_sources.toml
	{ echo "# Bump feed points of the top for sign-off, written by make power-sources from the layout flow's"; \
	  echo "# finish stage (flow/lichen/bumps.tcl)."; cat $<; } > signoff/lichen_power.toml
