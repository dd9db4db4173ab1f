# Lichen-D2D: partition chan and top lichen

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD := build
THREADS := 8
# cores for the top's sign-off, whose checks take the most memory
TOP_THREADS := 4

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

# release 1.4: the top's functional ECO
# The RTL and test patches in eco/ apply to copies of rtl/ and tb/, and the copies' design
# description lists the patched files. The frozen RTL and scripts stay as they are, so that the
# released top is rebuilt first and the ECO then runs on its routed database.
ECO_DIR := $(BUILD)/eco1
ECO_STAMP := $(ECO_DIR)/patched
ECO_PATCHES := eco/credit_rule.patch eco/return_outage.patch
ECO_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv)
ECO_TOP_RTL = $(patsubst build/eco1/%,$(ECO_DIR)/%,$(call design_files,lichen_eco1))
ECO_NETLIST := $(ECO_DIR)/synth/lichen.v

.PHONY: eco-copies eco-frozen-except
eco-copies: $(ECO_STAMP)

# The ECO's [frozen] except list is the patch stage's list of the cells it removed.
eco-frozen-except: $(PD_DIR)/lichen_eco1/5_route.odb flow/eco_except.py
	python3 flow/eco_except.py $(PD_DIR)/lichen_eco1/eco_removed.txt signoff/lichen_eco1.toml

.PHONY: eco2-frozen-except eco3-frozen-except
eco2-frozen-except: $(PD_DIR)/lichen_eco2/5_route.odb flow/eco_except.py
	python3 flow/eco_except.py $(PD_DIR)/lichen_eco2/eco_removed.txt signoff/lichen_eco2.toml

eco3-frozen-except: $(PD_DIR)/lichen_eco3/5_route.odb flow/eco_except.py
	python3 flow/eco_except.py $(PD_DIR)/lichen_eco3/eco_removed.txt signoff/lichen_eco3.toml

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	$(foreach patch_file,$(ECO_PATCHES),patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -i $(abspath $(patch_file)) > /dev/null;)
	touch $@

# release 1.5: the second functional ECO
# Its copies take release 1.4's patches and then its own, and its layout starts from release 1.4's
# routed top.
ECO2_DIR := $(BUILD)/eco2
ECO2_STAMP := $(ECO2_DIR)/patched
ECO2_PATCHES := $(ECO_PATCHES) eco/report_channel.patch eco/late_report.patch
ECO2_TOP_RTL = $(patsubst build/eco2/%,$(ECO2_DIR)/%,$(call design_files,lichen_eco2))
ECO2_NETLIST := $(ECO2_DIR)/synth/lichen.v

.PHONY: eco2-copies
eco2-copies: $(ECO2_STAMP)

$(ECO2_STAMP): $(ECO2_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $@
	mkdir -p $(ECO2_DIR)
	cp -r rtl tb $(ECO2_DIR)/
	$(foreach patch_file,$(ECO2_PATCHES),patch -d $(ECO2_DIR) -p1 --no-backup-if-mismatch -i $(abspath $(patch_file)) > /dev/null;)
	touch $@

# release 1.6: the third functional ECO
# Partition c's report slots carry only classes c and c + 4. Its copies take release 1.5's patches
# and then its own, and its layout starts from release 1.5's routed top.
ECO3_DIR := $(BUILD)/eco3
ECO3_STAMP := $(ECO3_DIR)/patched
ECO3_PATCHES := $(ECO2_PATCHES) eco/report_pairs.patch eco/report_wait.patch
ECO3_TOP_RTL = $(patsubst build/eco3/%,$(ECO3_DIR)/%,$(call design_files,lichen_eco3))
ECO3_NETLIST := $(ECO3_DIR)/synth/lichen.v

.PHONY: eco3-copies
eco3-copies: $(ECO3_STAMP)

$(ECO3_STAMP): $(ECO3_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $@
	mkdir -p $(ECO3_DIR)
	cp -r rtl tb $(ECO3_DIR)/
	$(foreach patch_file,$(ECO3_PATCHES),patch -d $(ECO3_DIR) -p1 --no-backup-if-mismatch -i $(abspath $(patch_file)) > /dev/null;)
	touch $@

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
.PHONY: lock function-chan function-lichen function-lichen-eco1 function-lichen-eco2 function-lichen-eco3 early-chan early-lichen
lock:
	signoff lock

function-chan:
	signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/chan.function

function-lichen:
	signoff run signoff/lichen.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/lichen.function

early-chan: $(CHAN_PLACED_DEF)
	signoff run signoff/chan.toml --early $(CHAN_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/chan.early

# The ECO's configuration runs its patched bench on the patched RTL.
function-lichen-eco1: $(ECO_STAMP)
	signoff run signoff/lichen_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/lichen_eco1.function

function-lichen-eco2: $(ECO2_STAMP)
	signoff run signoff/lichen_eco2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/lichen_eco2.function

# Release 1.6's copies hold every earlier patch too, so CI runs this one only.
function-lichen-eco3: $(ECO3_STAMP)
	signoff run signoff/lichen_eco3.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/lichen_eco3.function

# The top is not placed in CI, so its constraints are judged on its netlist.
early-lichen: $(BUILD)/lichen/synth/lichen.v
	signoff run signoff/lichen.toml --early $(BUILD)/lichen/synth/lichen.v -j $(THREADS) --out $(BUILD)/ci/lichen.early

# continuous integration
.PHONY: ci
# The three chains (each level's function checks, and the partition's layout steps) run side by side
# on five cores each.
CI_STEPS := lock function-chan function-lichen function-lichen-eco3 synth-chan pd-chan floorplan-check-chan floorplan-check-bad \
  gds-merge-check equiv-chan early-chan synth-lichen early-lichen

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
# reads the partition's report; then the project's own checks run on the routed netlists with
# sign-off's own extraction. Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)_work
# Release 1.6 hands off the third ECO's top, so the routed checks and the hand-off read its layout,
# its sign-off run and the patched RTL.
HANDOFF_TOP := lichen_eco3
ROUTED_CHECKS = TOP_NETLIST=$(PD_DIR)/$(HANDOFF_TOP)/final.v PARTITION_NETLIST=$(PD_DIR)/chan/final.v \
  TOP_SPEF_ss=$(BUILD)/signoff/$(HANDOFF_TOP)/parasitics/SS.spef TOP_SPEF_ff=$(BUILD)/signoff/$(HANDOFF_TOP)/parasitics/FF.spef \
  PARTITION_SPEF_ss=$(BUILD)/signoff/chan/parasitics/SS.spef PARTITION_SPEF_ff=$(BUILD)/signoff/chan/parasitics/FF.spef \
  TOP_REPORT=$(BUILD)/signoff/$(HANDOFF_TOP)/report.json TOP_LAYOUT_DIR=$(PD_DIR)/$(HANDOFF_TOP) \
  TOP_SIGNOFF_DIR=$(BUILD)/signoff/$(HANDOFF_TOP) XCHECK_RTL="$(ECO3_TOP_RTL)"

.PHONY: signoff signoff-levels signoff-chan signoff-lichen signoff-lichen-eco1 signoff-lichen-eco2 signoff-lichen-eco3 routed-checks
signoff:
	status=0; $(MAKE) signoff-levels || status=1; $(MAKE) -k routed-checks || status=1; exit $$status

routed-checks: $(HANDOFF_WORK)/lichen_func.sdc $(HANDOFF_WORK)/lichen_shift.sdc
	$(MAKE) -k checks $(ROUTED_CHECKS) TIMING_SDC_DIR=$(HANDOFF_WORK)

signoff-chan: gds-chan
	signoff run signoff/chan.toml -j $(THREADS) $(SIGNOFF_RECORD)

signoff-lichen: signoff-chan gds-lichen
	signoff run signoff/lichen.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# The ECO's run compares its layout with the released top's, so both are built first. Its levels
# check reads the partition's report that signoff-chan wrote, which is not run a second time.
signoff-lichen-eco1: gds-chan gds-lichen gds-lichen-eco1 $(ECO_STAMP) $(ECO_NETLIST)
	signoff run signoff/lichen_eco1.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# Release 1.5: its top's run compares its layout with release 1.4's, so the three tops are built
# first. In the whole run the partition's sign-off goes beside the tops' layout, and the earlier
# tops' sign-off stays a target of its own.
ECO2_SIGNOFF_INPUTS = gds-chan gds-lichen gds-lichen-eco1 gds-lichen-eco2 $(ECO2_STAMP) $(ECO2_NETLIST)
signoff-lichen-eco2: $(ECO2_SIGNOFF_INPUTS)
	signoff run signoff/lichen_eco2.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# Release 1.6: its top's run compares its layout with release 1.5's, so the four tops are built first.
ECO3_SIGNOFF_INPUTS = gds-chan gds-lichen gds-lichen-eco1 gds-lichen-eco2 gds-lichen-eco3 $(ECO3_STAMP) $(ECO3_NETLIST)
signoff-lichen-eco3: $(ECO3_SIGNOFF_INPUTS)
	signoff run signoff/lichen_eco3.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD)

signoff-levels: signoff-chan $(ECO3_SIGNOFF_INPUTS)
	signoff run signoff/lichen_eco3.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# The release bars on the same build, after `make signoff` and a commit of the figures that it
# recorded: every check runs, nothing may stand open, and the figures must lie within 2% of the
# record. Each level's run has a folder of its own, so the sign-off reports stay as they are.
.PHONY: signoff-release signoff-release-chan signoff-release-lichen signoff-release-lichen-eco1 signoff-release-lichen-eco2 \
  signoff-release-lichen-eco3
signoff-release: signoff-release-chan signoff-release-lichen-eco3

signoff-release-chan:
	signoff run signoff/chan.toml --release -j $(THREADS) --out $(BUILD)/release/chan

signoff-release-lichen:
	signoff run signoff/lichen.toml --release -j $(TOP_THREADS) --out $(BUILD)/release/lichen

signoff-release-lichen-eco1:
	signoff run signoff/lichen_eco1.toml --release -j $(TOP_THREADS) --out $(BUILD)/release/lichen_eco1

signoff-release-lichen-eco2:
	signoff run signoff/lichen_eco2.toml --release -j $(TOP_THREADS) --out $(BUILD)/release/lichen_eco2

signoff-release-lichen-eco3:
	signoff run signoff/lichen_eco3.toml --release -j $(TOP_THREADS) --out $(BUILD)/release/lichen_eco3

# hand-off views
# GDS, abstract, timing views and netlist come from the layout flow, parasitics from sign-off's own
# extraction of the same layout, and the pin orders are the committed ones. Every input is named by
# file, so that a missing one stops the target, and sign-off itself never runs from here.
HANDOFF_LEVELS := chan lichen
layout_dir_chan = $(CHAN_DIR)
layout_dir_lichen = $(PD_DIR)/$(HANDOFF_TOP)
views_dir_chan = $(CHAN_VIEWS)
views_dir_lichen = $(PD_DIR)/$(HANDOFF_TOP)/views
signoff_dir_chan = $(SIGNOFF_DIR)/chan
signoff_dir_lichen = $(SIGNOFF_DIR)/$(HANDOFF_TOP)
handoff_inputs = $(addprefix $(layout_dir_$(1))/,final.gds final.def final.v) $(views_dir_$(1))/$(1).lef \
  $(foreach corner,$(CORNERS),$(views_dir_$(1))/$(1)_$(corner).lib) \
  $(foreach corner,SS TT FF,$(signoff_dir_$(1))/parasitics/$(corner).spef) $(signoff_dir_$(1))/report.json \
  views/$(1)_pin_order.txt $(HANDOFF_WORK)/$(1)_func.sdc $(HANDOFF_WORK)/$(1)_shift.sdc

.PHONY: handoff handoff-bad pin-orders
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) signoff/lichen_power.toml flow/handoff.py flow/pin_order.py
	python3 flow/handoff.py --out $(HANDOFF) --sdc-dir $(HANDOFF_WORK) --pin-orders views --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --power signoff/lichen_power.toml \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(layout_dir_$(level)) $(views_dir_$(level)) $(signoff_dir_$(level)))

# stand-alone constraints
# The committed SDC is read as sign-off reads it, on the routed netlist with sign-off's SS parasitics,
# and written out with the helper's port budgets against a register clock pin. A session that never
# sourced the helper then reads the result back, which must give no warning and the same constraints.
HANDOFF_TIMER = taskset -c $(PNR_CPUS) sta -threads 1 -exit flow/handoff_sdc.tcl
define handoff_sdc
mkdir -p $(@D)
STEP=resolve LEVEL=$(1) NETLIST=$(layout_dir_$(1))/final.v $(2) SPEF=$(signoff_dir_$(1))/parasitics/SS.spef \
  FAST_SPEF=$(signoff_dir_$(1))/parasitics/FF.spef SDC=$< OUT=$@ \
  WRITTEN=$(@D)/$(1)_$*.committed.sdc $(HANDOFF_TIMER) > $(@D)/$(1)_$*.resolve.log 2>&1 \
  || { grep -h "handoff\|rror" $(@D)/$(1)_$*.resolve.log; exit 1; }
STEP=check LEVEL=$(1) NETLIST=$(layout_dir_$(1))/final.v $(2) SDC=$@ REFERENCE=$(@D)/$(1)_$*.committed.sdc \
  WRITTEN=$(@D)/$(1)_$*.read.sdc LOG=$(@D)/$(1)_$*.read.log $(HANDOFF_TIMER) > $(@D)/$(1)_$*.check.log 2>&1 \
  || { grep -h "handoff\|rror" $(@D)/$(1)_$*.check.log; exit 1; }
grep -h "^handoff" $(@D)/$(1)_$*.check.log
endef

$(HANDOFF_WORK)/chan_%.sdc: sdc/chan_%.sdc $(CHAN_DIR)/final.v $(SIGNOFF_DIR)/chan/parasitics/SS.spef \
  $(SIGNOFF_DIR)/chan/parasitics/FF.spef flow/handoff_sdc.tcl
	$(call handoff_sdc,chan)

$(HANDOFF_WORK)/lichen_%.sdc: sdc/lichen_%.sdc $(layout_dir_lichen)/final.v $(signoff_dir_lichen)/parasitics/SS.spef \
  $(signoff_dir_lichen)/parasitics/FF.spef $(CHAN_VIEWS)/chan_slow.lib $(CHAN_VIEWS)/chan_fast.lib flow/handoff_sdc.tcl
	$(call handoff_sdc,lichen,PARTITION_LIB=$(CHAN_VIEWS)/chan_slow.lib PARTITION_FAST_LIB=$(CHAN_VIEWS)/chan_fast.lib)

# The bad cases must fail, so this target passes only when both checks reject theirs: an SDC that
# still sources the helper and names a port that the partition lacks, and a hand-off with no SDC.
handoff-bad: $(CHAN_DIR)/final.v flow/handoff_sdc.tcl flow/handoff.py
	mkdir -p $(HANDOFF_WORK)/bad
	! STEP=check LEVEL=chan NETLIST=$(CHAN_DIR)/final.v SDC=tests/cases/handoff_unmatched.sdc WRITTEN=$(HANDOFF_WORK)/bad/read.sdc \
	  LOG=$(HANDOFF_WORK)/bad/read.log $(HANDOFF_TIMER) > $(HANDOFF_WORK)/bad/check.log 2>&1
	grep "sources a file" $(HANDOFF_WORK)/bad/check.log
	grep "port 'chan_identity' not found" $(HANDOFF_WORK)/bad/check.log
	! python3 flow/handoff.py --out $(HANDOFF_WORK)/bad/out --sdc-dir $(HANDOFF_WORK)/bad/none --pin-orders views \
	  --level chan $(CHAN_DIR) $(CHAN_VIEWS) $(SIGNOFF_DIR)/chan > $(HANDOFF_WORK)/bad/missing.log
	grep "FAIL missing $(HANDOFF_WORK)/bad/none/chan_func.sdc" $(HANDOFF_WORK)/bad/missing.log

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

# Sign-off power of both levels and the whole block by class, from the sign-off reports and the
# synthesized netlists as they stand, so nothing is rebuilt. POWER_FORMAT=--csv or --rst gives the
# tables for the documents.
POWER_FORMAT ?=
.PHONY: power-classes power-classes-bad
power-classes: scripts/power_classes.py scripts/cell_count.py
	python3 scripts/power_classes.py --partition-table $(SIGNOFF_DIR)/chan/power/instances.tsv \
	  --partition-report $(SIGNOFF_DIR)/chan/report.json --partition-netlist $(CHAN_NETLIST) \
	  --top-table $(SIGNOFF_DIR)/lichen/power/instances.tsv --top-report $(SIGNOFF_DIR)/lichen/report.json \
	  --top-netlist $(LICHEN_NETLIST) --config signoff/lichen.toml $(POWER_FORMAT)

# The small case passes whole. Cut short by its last two rows, or without its leakage column, the
# partition's table must fail.
POWER_BAD = $(BUILD)/power_classes_bad
POWER_CASE = --partition-report tests/cases/power_classes_chan.json --partition-netlist tests/cases/power_classes_chan.v \
  --top-table tests/cases/power_classes_lichen.tsv --top-report tests/cases/power_classes_lichen.json \
  --top-netlist tests/cases/power_classes_lichen.v --config tests/cases/power_classes.toml
power-classes-bad: scripts/power_classes.py scripts/cell_count.py
	mkdir -p $(POWER_BAD)
	python3 scripts/power_classes.py --partition-table tests/cases/power_classes_chan.tsv $(POWER_CASE) > $(POWER_BAD)/whole.log
	head -n -2 tests/cases/power_classes_chan.tsv > $(POWER_BAD)/truncated.tsv
	! python3 scripts/power_classes.py --partition-table $(POWER_BAD)/truncated.tsv $(POWER_CASE) > $(POWER_BAD)/truncated.log
	grep "^FAIL chan: classes add up to 1.41 mW, sign-off gives 1.71 mW" $(POWER_BAD)/truncated.log
	cut -f 1-4,6 tests/cases/power_classes_chan.tsv > $(POWER_BAD)/no_leakage.tsv
	! python3 scripts/power_classes.py --partition-table $(POWER_BAD)/no_leakage.tsv $(POWER_CASE) > $(POWER_BAD)/no_leakage.log
	grep "^FAIL .*no_leakage.tsv has no column leakage_w" $(POWER_BAD)/no_leakage.log
include tools/eco.mk
