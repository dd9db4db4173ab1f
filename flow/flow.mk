# Layout of the partition and the top, from the netlist to GDS and hand-off views

PD_DIR ?= build/pd
PNR ?= openroad
PNR_THREADS ?= 8
PNR_CPUS ?= 0-7
PICTURE ?= openroad
EXTRACTOR ?= openroad
SLEW_TIMER ?= sta
CHAN_NETLIST ?= build/synth/chan/chan.v
LICHEN_NETLIST ?= build/synth/lichen/lichen.v
CHAN_SDC ?= sdc/chan_func.sdc
CHAN_SHIFT_SDC ?= sdc/chan_shift.sdc
LICHEN_SDC ?= sdc/lichen_func.sdc
LICHEN_SHIFT_SDC ?= sdc/lichen_shift.sdc

KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= build/signoff
SLOW_SPEF ?= SS.spef
FAST_SPEF ?= FF.spef

PD_RUN = taskset -c $(PNR_CPUS) $(PNR) -threads $(PNR_THREADS) -exit
PD_COMMON = flow/common.tcl flow/scan_insert.tcl
CHAN_DIR ?= $(PD_DIR)/chan
LICHEN_DIR = $(PD_DIR)/lichen
CHAN_VIEWS ?= $(CHAN_DIR)/views
LICHEN_VIEWS = $(LICHEN_DIR)/views
PARTITION_LEF = $(CHAN_VIEWS)/chan.lef
PARTITION_LIBS = $(foreach corner,slow typical fast,$(CHAN_VIEWS)/chan_$(corner).lib)
CORNERS = slow typical fast

# GDS merge with the platform's layer map; the register file has no layout of its own. A partition's
# GDS is merged as a partition: its own cells keep their layouts under its name as a prefix.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*
STREAM = taskset -c $(PNR_CPUS) $(KLAYOUT) -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "allow_empty=$(GDS_ALLOW_EMPTY)"

.PHONY: pd pd-chan pd-lichen pd-pictures floorplan-check floorplan-check-bad gds-merge-check
.PHONY: gds gds-chan gds-lichen views-chan views-lichen eco-chan eco-lichen

pd: pd-chan pd-lichen pd-pictures floorplan-check

pd-chan: $(CHAN_DIR)/3_place.odb

pd-lichen: $(LICHEN_DIR)/3_place.odb

gds: gds-chan gds-lichen

gds-chan: $(CHAN_DIR)/final.gds views-chan

gds-lichen: $(LICHEN_DIR)/final.gds views-lichen

views-chan: $(foreach corner,$(CORNERS),$(CHAN_VIEWS)/chan_$(corner).lib) $(CHAN_VIEWS)/chan.lef $(CHAN_VIEWS)/chan.gds

views-lichen: $(foreach corner,$(CORNERS),$(LICHEN_VIEWS)/lichen_$(corner).lib) $(LICHEN_VIEWS)/lichen.lef $(LICHEN_DIR)/power_sources.toml

# partition
$(CHAN_DIR)/1_floorplan.odb: $(CHAN_NETLIST) $(PD_COMMON) flow/chan/setup.tcl flow/chan/floorplan.tcl flow/chan/pins.tcl
	mkdir -p $(CHAN_DIR)
	RESULTS=$(CHAN_DIR) NETLIST=$(CHAN_NETLIST) $(PD_RUN) flow/chan/floorplan.tcl > $(CHAN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(CHAN_DIR)/1_floorplan.log; exit 1)

$(CHAN_DIR)/2_pdn.odb: $(CHAN_DIR)/1_floorplan.odb flow/chan/pdn.tcl
	RESULTS=$(CHAN_DIR) $(PD_RUN) flow/chan/pdn.tcl > $(CHAN_DIR)/2_pdn.log 2>&1 || (tail -20 $(CHAN_DIR)/2_pdn.log; exit 1)

$(CHAN_DIR)/3_place.odb $(CHAN_DIR)/chan.lef &: $(CHAN_DIR)/2_pdn.odb flow/chan/place.tcl flow/chan/abstract.tcl flow/scan_stitch.tcl
	RESULTS=$(CHAN_DIR) SDC=$(CHAN_SDC) $(PD_RUN) flow/chan/place.tcl > $(CHAN_DIR)/3_place.log 2>&1 || (tail -20 $(CHAN_DIR)/3_place.log; exit 1)

$(CHAN_DIR)/4_cts.odb: $(CHAN_DIR)/3_place.odb flow/chan/cts.tcl flow/chan/capture.tcl flow/chan/modes.tcl flow/scan_order.tcl $(CHAN_SHIFT_SDC)
	RESULTS=$(CHAN_DIR) SDC=$(CHAN_SDC) SHIFT_SDC=$(CHAN_SHIFT_SDC) $(PD_RUN) flow/chan/cts.tcl > $(CHAN_DIR)/4_cts.log 2>&1 || (tail -20 $(CHAN_DIR)/4_cts.log; exit 1)

$(CHAN_DIR)/5_route.odb: $(CHAN_DIR)/4_cts.odb flow/chan/route.tcl flow/chan/modes.tcl $(CHAN_SHIFT_SDC)
	RESULTS=$(CHAN_DIR) SDC=$(CHAN_SDC) SHIFT_SDC=$(CHAN_SHIFT_SDC) $(PD_RUN) flow/chan/route.tcl > $(CHAN_DIR)/5_route.log 2>&1 || (tail -20 $(CHAN_DIR)/5_route.log; exit 1)

$(CHAN_DIR)/6_final.odb $(CHAN_DIR)/final.def $(CHAN_DIR)/final.v &: $(CHAN_DIR)/5_route.odb flow/chan/finish.tcl
	RESULTS=$(CHAN_DIR) SDC=$(CHAN_SDC) $(PD_RUN) flow/chan/finish.tcl > $(CHAN_DIR)/6_final.log 2>&1 || (tail -20 $(CHAN_DIR)/6_final.log; exit 1)

$(CHAN_DIR)/final.gds: $(CHAN_DIR)/final.def flow/stream_gds.py
	$(STREAM) -rd def_file=$< -rd out_file=$@ -rd "lef_files=$(CELL_LEFS)" -rd "gds_files=$(CELL_GDS)" > $(CHAN_DIR)/gds.log 2>&1 || (tail -20 $(CHAN_DIR)/gds.log; exit 1)

# partition views
# Each mode and corner is timed in a session of its own, from an SDC without the driving cells. The
# two modes are then merged into one view per corner, with each arc conditioned on test_mode,
# because the top binds a single view per corner for both of its modes.
$(CHAN_VIEWS)/modes/chan_func.sdc: $(CHAN_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(CHAN_VIEWS)/modes/chan_shift.sdc: $(CHAN_SHIFT_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

CHAN_VIEW_INPUTS = $(CHAN_DIR)/6_final.odb flow/chan/views.tcl flow/chan/abstract.tcl
chan_mode_view = RESULTS=$(CHAN_DIR) SDC=$(CHAN_VIEWS)/modes/chan_$(1).sdc MODE=$(1) CORNER=$* LIBERTY=$@ $(2) \
  $(PD_RUN) flow/chan/views.tcl > $(CHAN_VIEWS)/modes/$(1)_$*.log 2>&1 || (tail -20 $(CHAN_VIEWS)/modes/$(1)_$*.log; exit 1)

$(CHAN_VIEWS)/modes/chan_func_%.lib: $(CHAN_VIEWS)/modes/chan_func.sdc $(CHAN_VIEW_INPUTS)
	$(call chan_mode_view,func,$(if $(filter slow,$*),ABSTRACT=$(CHAN_VIEWS)/chan.lef))

$(CHAN_VIEWS)/modes/chan_shift_%.lib: $(CHAN_VIEWS)/modes/chan_shift.sdc $(CHAN_VIEW_INPUTS)
	$(call chan_mode_view,shift)

$(CHAN_VIEWS)/chan_%.lib: $(CHAN_VIEWS)/modes/chan_func_%.lib $(CHAN_VIEWS)/modes/chan_shift_%.lib flow/merge_modes.py
	python3 flow/merge_modes.py --library chan_$* --pin test_mode --mode 0 $(word 1,$^) --mode 1 $(word 2,$^) -o $@ \
	  > $(CHAN_VIEWS)/modes/merge_$*.log 2>&1 || (tail -20 $(CHAN_VIEWS)/modes/merge_$*.log; exit 1)

# The single-mode views are kept, so that make does not write them again.
.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(CHAN_VIEWS)/modes/chan_$(mode)_$(corner).lib))

$(CHAN_VIEWS)/chan.lef: $(CHAN_VIEWS)/modes/chan_func_slow.lib

$(CHAN_VIEWS)/chan.gds: $(CHAN_DIR)/final.gds
	cp $< $@

# partition ECO on sign-off's parasitics
eco-chan: $(CHAN_DIR)/eco.gds

$(CHAN_DIR)/7_eco.odb: $(CHAN_DIR)/6_final.odb $(SIGNOFF_DIR)/chan/parasitics/$(SLOW_SPEF) $(SIGNOFF_DIR)/chan/parasitics/$(FAST_SPEF) flow/chan/eco.tcl
	RESULTS=$(CHAN_DIR) SDC=$(CHAN_SDC) SPEF_DIR=$(SIGNOFF_DIR)/chan/parasitics SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) \
	  $(PD_RUN) flow/chan/eco.tcl > $(CHAN_DIR)/7_eco.log 2>&1 || (tail -20 $(CHAN_DIR)/7_eco.log; exit 1)

$(CHAN_DIR)/eco.gds: $(CHAN_DIR)/7_eco.odb flow/stream_gds.py
	$(STREAM) -rd def_file=$(CHAN_DIR)/7_eco.def -rd out_file=$@ -rd "lef_files=$(CELL_LEFS)" -rd "gds_files=$(CELL_GDS)" > $(CHAN_DIR)/eco_gds.log 2>&1 || (tail -20 $(CHAN_DIR)/eco_gds.log; exit 1)

# top, on the routed partition's abstract and timing views
$(LICHEN_DIR)/1_floorplan.odb: $(LICHEN_NETLIST) $(PARTITION_LEF) $(PARTITION_LIBS) $(PD_COMMON) flow/lichen/setup.tcl flow/lichen/floorplan.tcl flow/lichen/pins.tcl
	mkdir -p $(LICHEN_DIR)
	RESULTS=$(LICHEN_DIR) NETLIST=$(LICHEN_NETLIST) PARTITION_LEF=$(PARTITION_LEF) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/floorplan.tcl > $(LICHEN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(LICHEN_DIR)/1_floorplan.log; exit 1)

$(LICHEN_DIR)/2_pdn.odb: $(LICHEN_DIR)/1_floorplan.odb flow/lichen/pdn.tcl
	RESULTS=$(LICHEN_DIR) $(PD_RUN) flow/lichen/pdn.tcl > $(LICHEN_DIR)/2_pdn.log 2>&1 || (tail -20 $(LICHEN_DIR)/2_pdn.log; exit 1)

$(LICHEN_DIR)/3_place.odb: $(LICHEN_DIR)/2_pdn.odb flow/lichen/place.tcl flow/scan_stitch.tcl flow/tie_share.tcl
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/place.tcl > $(LICHEN_DIR)/3_place.log 2>&1 || (tail -20 $(LICHEN_DIR)/3_place.log; exit 1)

$(LICHEN_DIR)/4_cts.odb: $(LICHEN_DIR)/3_place.odb flow/lichen/cts.tcl flow/lichen/modes.tcl flow/scan_order.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/cts.tcl > $(LICHEN_DIR)/4_cts.log 2>&1 || (tail -20 $(LICHEN_DIR)/4_cts.log; exit 1)

$(LICHEN_DIR)/5_route.odb: $(LICHEN_DIR)/4_cts.odb flow/lichen/route.tcl
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/route.tcl > $(LICHEN_DIR)/5_route.log 2>&1 || (tail -20 $(LICHEN_DIR)/5_route.log; exit 1)

# hold repair on the routed top's own extracted wires
$(LICHEN_DIR)/5_eco.odb: $(LICHEN_DIR)/5_route.odb flow/lichen/eco.tcl flow/lichen/modes.tcl flow/extract.tcl flow/slew_check.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) ECO_FROM=5_route ECO_TO=5_eco EXTRACTOR=$(EXTRACTOR) SLEW_TIMER=$(SLEW_TIMER) $(PD_RUN) flow/lichen/eco.tcl > $(LICHEN_DIR)/5_eco.log 2>&1 || (tail -20 $(LICHEN_DIR)/5_eco.log; exit 1)

$(LICHEN_DIR)/6_final.odb $(LICHEN_DIR)/final.def $(LICHEN_DIR)/final.v $(LICHEN_DIR)/power_sources.toml &: $(LICHEN_DIR)/5_eco.odb flow/lichen/finish.tcl flow/lichen/bumps.tcl
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/finish.tcl > $(LICHEN_DIR)/6_final.log 2>&1 || (tail -20 $(LICHEN_DIR)/6_final.log; exit 1)

$(LICHEN_DIR)/final.gds: $(LICHEN_DIR)/final.def $(CHAN_VIEWS)/chan.gds flow/stream_gds.py
	$(STREAM) -rd def_file=$< -rd out_file=$@ -rd "lef_files=$(CELL_LEFS) $(PARTITION_LEF)" -rd "gds_files=$(CELL_GDS)" -rd partition_gds=$(CHAN_VIEWS)/chan.gds > $(LICHEN_DIR)/gds.log 2>&1 || (tail -20 $(LICHEN_DIR)/gds.log; exit 1)

# top views
# As the partition's: each mode and corner in a session of its own, merged into one view per corner.
$(LICHEN_VIEWS)/modes/lichen_func.sdc: $(LICHEN_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LICHEN_VIEWS)/modes/lichen_shift.sdc: $(LICHEN_SHIFT_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

LICHEN_VIEW_INPUTS = $(LICHEN_DIR)/6_final.odb flow/lichen/views.tcl flow/lichen/abstract.tcl
lichen_mode_view = RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_VIEWS)/modes/lichen_$(1).sdc MODE=$(1) CORNER=$* LIBERTY=$@ $(2) \
  PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/views.tcl > $(LICHEN_VIEWS)/modes/$(1)_$*.log 2>&1 \
  || (tail -20 $(LICHEN_VIEWS)/modes/$(1)_$*.log; exit 1)

$(LICHEN_VIEWS)/modes/lichen_func_%.lib: $(LICHEN_VIEWS)/modes/lichen_func.sdc $(LICHEN_VIEW_INPUTS)
	$(call lichen_mode_view,func,$(if $(filter slow,$*),ABSTRACT=$(LICHEN_VIEWS)/lichen.lef))

$(LICHEN_VIEWS)/modes/lichen_shift_%.lib: $(LICHEN_VIEWS)/modes/lichen_shift.sdc $(LICHEN_VIEW_INPUTS)
	$(call lichen_mode_view,shift)

$(LICHEN_VIEWS)/lichen_%.lib: $(LICHEN_VIEWS)/modes/lichen_func_%.lib $(LICHEN_VIEWS)/modes/lichen_shift_%.lib flow/merge_modes.py
	python3 flow/merge_modes.py --library lichen_$* --pin test_mode --mode 0 $(word 1,$^) --mode 1 $(word 2,$^) -o $@ \
	  > $(LICHEN_VIEWS)/modes/merge_$*.log 2>&1 || (tail -20 $(LICHEN_VIEWS)/modes/merge_$*.log; exit 1)

.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(LICHEN_VIEWS)/modes/lichen_$(mode)_$(corner).lib))

$(LICHEN_VIEWS)/lichen.lef: $(LICHEN_VIEWS)/modes/lichen_func_slow.lib

# The abstract must refuse a block that has a shape of its own in a bus stripe.
.PHONY: abstract-bad
abstract-bad: $(LICHEN_DIR)/6_final.odb flow/lichen/abstract.tcl tests/cases/abstract_stripe_intruder.tcl
	mkdir -p $(LICHEN_VIEWS)/bad
	! RESULTS=$(LICHEN_DIR) ODB=$(LICHEN_DIR)/6_final.odb LEF=$(LICHEN_VIEWS)/bad/lichen.lef \
	  $(PD_RUN) tests/cases/abstract_stripe_intruder.tcl > $(LICHEN_VIEWS)/bad/abstract.log 2>&1
	grep "^error: 1 shapes of the block on M7 inside a bus stripe" $(LICHEN_VIEWS)/bad/abstract.log

# top ECO on sign-off's parasitics
eco-lichen: $(LICHEN_DIR)/eco.gds

$(LICHEN_DIR)/7_eco.odb: $(LICHEN_DIR)/6_final.odb $(SIGNOFF_DIR)/lichen/parasitics/$(SLOW_SPEF) $(SIGNOFF_DIR)/lichen/parasitics/$(FAST_SPEF) flow/lichen/eco.tcl flow/lichen/modes.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) ECO_FROM=6_final ECO_TO=7_eco \
	  SPEF_DIR=$(SIGNOFF_DIR)/lichen/parasitics SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) $(PD_RUN) flow/lichen/eco.tcl > $(LICHEN_DIR)/7_eco.log 2>&1 || (tail -20 $(LICHEN_DIR)/7_eco.log; exit 1)

$(LICHEN_DIR)/eco.gds: $(LICHEN_DIR)/7_eco.odb $(CHAN_VIEWS)/chan.gds flow/stream_gds.py
	$(STREAM) -rd def_file=$(LICHEN_DIR)/7_eco.def -rd out_file=$@ -rd "lef_files=$(CELL_LEFS) $(PARTITION_LEF)" -rd "gds_files=$(CELL_GDS)" -rd partition_gds=$(CHAN_VIEWS)/chan.gds > $(LICHEN_DIR)/eco_gds.log 2>&1 || (tail -20 $(LICHEN_DIR)/eco_gds.log; exit 1)

# pictures
pd-pictures: $(CHAN_DIR)/place.png $(LICHEN_DIR)/place.png

$(CHAN_DIR)/place.png: $(CHAN_DIR)/3_place.odb flow/picture.tcl
	RESULTS=$(CHAN_DIR) DEF=$(CHAN_DIR)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PNR_CPUS) $(PICTURE) -threads $(PNR_THREADS) -exit flow/picture.tcl > $(CHAN_DIR)/picture.log 2>&1

$(LICHEN_DIR)/place.png: $(LICHEN_DIR)/3_place.odb flow/picture.tcl
	RESULTS=$(LICHEN_DIR) DEF=$(LICHEN_DIR)/3_place.def PARTITION_LEF=$(PARTITION_LEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PNR_CPUS) $(PICTURE) -threads $(PNR_THREADS) -exit flow/picture.tcl > $(LICHEN_DIR)/picture.log 2>&1

# Pictures of the routed levels in the README and the documents
.PHONY: layout-pictures
layout-pictures: doc/images/lichen_routed.png doc/images/chan_routed.png doc/images/lichen_eco1_routed.png doc/images/lichen_eco2_routed.png \
  doc/images/lichen_eco3_routed.png

DRAW = taskset -c $(PNR_CPUS) $(KLAYOUT) -zz -r flow/gds_picture.py -rd "lefs=$(CELL_LEFS)"

doc/images/lichen_routed.png: $(LICHEN_DIR)/final.def $(CHAN_DIR)/final.def flow/gds_picture.py
	$(DRAW) -rd def=$(LICHEN_DIR)/final.def -rd partition_def=$(CHAN_DIR)/final.def -rd "straps=M8 M9" -rd width=1000 \
	  -rd image=$@ > $(LICHEN_DIR)/routed_picture.log 2>&1 || (tail -20 $(LICHEN_DIR)/routed_picture.log; exit 1)

doc/images/chan_routed.png: $(CHAN_DIR)/final.def flow/gds_picture.py
	$(DRAW) -rd def=$(CHAN_DIR)/final.def -rd "straps=M5 M6" -rd width=800 \
	  -rd image=$@ > $(CHAN_DIR)/routed_picture.log 2>&1 || (tail -20 $(CHAN_DIR)/routed_picture.log; exit 1)

# Placed cells of both levels by the step that added them
.PHONY: cell-count
# The partition's hold buffers are broken down by the stage that added them and by the pin each
# chain of them pads.
cell-count: $(CHAN_DIR)/final.def $(LICHEN_DIR)/final.def scripts/cell_count.py
	python3 scripts/cell_count.py --partition-def $(CHAN_DIR)/final.def --partition-netlist $(CHAN_NETLIST) \
	  --top-def $(LICHEN_DIR)/final.def --top-netlist $(LICHEN_NETLIST) \
	  --partition-stage placement $(CHAN_DIR)/3_place.def --partition-stage "clock tree" $(CHAN_DIR)/4_cts.def \
	  --partition-stage "global route" $(CHAN_DIR)/5_route.def --partition-routed-netlist $(CHAN_DIR)/final.v

# floorplan and scan plan
.PHONY: floorplan-check-chan floorplan-check-lichen
floorplan-check: floorplan-check-chan floorplan-check-lichen

floorplan-check-chan: $(CHAN_DIR)/3_place.odb
	python3 flow/check_floorplan.py chan $(CHAN_DIR)/3_place.def

floorplan-check-lichen: $(LICHEN_DIR)/3_place.odb
	python3 flow/check_floorplan.py lichen $(LICHEN_DIR)/3_place.def --partition-lef $(PARTITION_LEF)

# The bad cases must fail, so this target passes only when the check runs to its end and rejects
# them. The port band case must fail on the band's own items, since it breaks other items too.
FLOORPLAN_BAD = $(PD_DIR)/floorplan_bad
floorplan-check-bad:
	mkdir -p $(FLOORPLAN_BAD)
	! python3 flow/check_floorplan.py lichen tests/cases/floorplan_bad_lichen.def --partition-lef tests/cases/floorplan_bad_chan.lef \
	  > $(FLOORPLAN_BAD)/lichen.log
	grep -x 'lichen: [1-9][0-9]* failed' $(FLOORPLAN_BAD)/lichen.log
	! python3 flow/check_floorplan.py lichen tests/cases/floorplan_bad_band.def --partition-lef tests/cases/floorplan_bad_chan.lef \
	  > $(FLOORPLAN_BAD)/band.log
	grep -x 'lichen: [1-9][0-9]* failed' $(FLOORPLAN_BAD)/band.log
	grep '^FAIL  2 PHY ports .*, 1 not)' $(FLOORPLAN_BAD)/band.log
	grep "^FAIL  .* cells in the port band.*'rebuffer1'" $(FLOORPLAN_BAD)/band.log

# The GDS merge on a small case: a top and a partition that both define a via of one name with
# different landings. Merged as a partition, each keeps its own layout; merged as a plain library,
# the merge must stop on the shared name, so this target passes only when it does.
GDS_MERGE_CASE = $(PD_DIR)/gds_merge_case
GDS_MERGE = $(KLAYOUT) -zz -r flow/stream_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(GDS_MERGE_CASE)/top.def \
  -rd "lef_files=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(GDS_MERGE_CASE)/part.lef"
gds-merge-check: flow/stream_gds.py tests/cases/gds_merge_case.py
	rm -rf $(GDS_MERGE_CASE)
	$(KLAYOUT) -zz -r tests/cases/gds_merge_case.py -rd out=$(GDS_MERGE_CASE)
	$(GDS_MERGE) -rd out_file=$(GDS_MERGE_CASE)/good.gds -rd partition_gds=$(GDS_MERGE_CASE)/part.gds > $(GDS_MERGE_CASE)/good.log 2>&1
	grep -x 'part.gds: partition part, 1 cells of its own renamed with the prefix part_' $(GDS_MERGE_CASE)/good.log
	$(KLAYOUT) -zz -r tests/cases/gds_merge_case.py -rd check=$(GDS_MERGE_CASE)/good.gds
	! $(GDS_MERGE) -rd out_file=$(GDS_MERGE_CASE)/bad.gds -rd gds_files=$(GDS_MERGE_CASE)/part.gds > $(GDS_MERGE_CASE)/bad.log 2>&1
	grep -x 'error: part.gds: 1 cells share a name with a different layout already in top: VIA_VIA45_1_2_58_58' $(GDS_MERGE_CASE)/bad.log
	test ! -e $(GDS_MERGE_CASE)/bad.gds

# release 1.4: functional ECO on the released top
# The patch is worked out from the frozen and patched syntheses and the released top's routed
# netlist (flow/eco_cone.py). The patch stage writes the patched and routed top under the route
# stage's name, so the top's own ECO, finish and view scripts then run on it as they stand.
LICHEN_ECO_DIR = $(PD_DIR)/lichen_eco1
LICHEN_ECO_VIEWS = $(LICHEN_ECO_DIR)/views
ECO_NETLIST ?= build/eco1/synth/lichen.v
# the changed registers: returned[0..7][7:0] of the credit manager
ECO_EXPECT_ENDS := 64
ECO_CONE_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)
ECO_CONE_LIBS = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

.PHONY: eco-lichen-eco1 gds-lichen-eco1 views-lichen-eco1
eco-lichen-eco1: $(LICHEN_ECO_DIR)/6_final.odb

gds-lichen-eco1: $(LICHEN_ECO_DIR)/final.gds views-lichen-eco1

views-lichen-eco1: $(foreach corner,$(CORNERS),$(LICHEN_ECO_VIEWS)/lichen_$(corner).lib) $(LICHEN_ECO_VIEWS)/lichen.lef

$(LICHEN_ECO_DIR)/patch.tcl: $(LICHEN_NETLIST) $(ECO_NETLIST) $(LICHEN_DIR)/final.v $(LICHEN_DIR)/final.def $(PARTITION_LEF) flow/eco_cone.py
	mkdir -p $(@D)
	python3 flow/eco_cone.py --frozen $(LICHEN_NETLIST) --patched $(ECO_NETLIST) --routed $(LICHEN_DIR)/final.v \
	  --routed-def $(LICHEN_DIR)/final.def --lef $(ECO_CONE_LEFS) --liberty $(ECO_CONE_LIBS) \
	  --macro fakeregfile_128x64 --macro chan --expect-ends $(ECO_EXPECT_ENDS) --tcl $@ > $(@D)/patch.log 2>&1 \
	  || { tail -5 $(@D)/patch.log; exit 1; }
	grep -v "^patch: end" $(@D)/patch.log

$(LICHEN_ECO_DIR)/5_route.odb: $(LICHEN_DIR)/6_final.odb $(LICHEN_ECO_DIR)/patch.tcl flow/lichen/eco_function.tcl
	RESULTS=$(LICHEN_ECO_DIR) ECO_BASE=$(LICHEN_DIR) PATCH=$(LICHEN_ECO_DIR)/patch.tcl ECO_PREFIX=eco1_ SDC=$(LICHEN_SDC) \
	  PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_function.tcl > $(LICHEN_ECO_DIR)/5_route.log 2>&1 || (tail -20 $(LICHEN_ECO_DIR)/5_route.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO_DIR)/5_route.log

# The top's own hold and slew repair on the patched wires, then the released cells are free again.
$(LICHEN_ECO_DIR)/5_eco.odb: $(LICHEN_ECO_DIR)/5_route.odb flow/lichen/eco.tcl flow/lichen/modes.tcl flow/extract.tcl flow/slew_check.tcl \
  flow/lichen/eco_release_hold.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_ECO_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) ECO_FROM=5_route ECO_TO=5_eco \
	  EXTRACTOR=$(EXTRACTOR) SLEW_TIMER=$(SLEW_TIMER) $(PD_RUN) flow/lichen/eco.tcl > $(LICHEN_ECO_DIR)/5_eco.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO_DIR)/5_eco.log; exit 1)
	RESULTS=$(LICHEN_ECO_DIR) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_release_hold.tcl \
	  > $(LICHEN_ECO_DIR)/5_eco_release.log 2>&1 || (tail -20 $(LICHEN_ECO_DIR)/5_eco_release.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO_DIR)/5_eco.log $(LICHEN_ECO_DIR)/5_eco_release.log

$(LICHEN_ECO_DIR)/6_final.odb $(LICHEN_ECO_DIR)/final.def $(LICHEN_ECO_DIR)/final.v $(LICHEN_ECO_DIR)/power_sources.toml &: \
  $(LICHEN_ECO_DIR)/5_eco.odb flow/lichen/finish.tcl flow/lichen/bumps.tcl
	RESULTS=$(LICHEN_ECO_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/finish.tcl \
	  > $(LICHEN_ECO_DIR)/6_final.log 2>&1 || (tail -20 $(LICHEN_ECO_DIR)/6_final.log; exit 1)
	cmp $(LICHEN_ECO_DIR)/power_sources.toml $(LICHEN_DIR)/power_sources.toml

$(LICHEN_ECO_DIR)/final.gds: $(LICHEN_ECO_DIR)/final.def $(CHAN_VIEWS)/chan.gds flow/stream_gds.py
	$(STREAM) -rd def_file=$< -rd out_file=$@ -rd "lef_files=$(CELL_LEFS) $(PARTITION_LEF)" -rd "gds_files=$(CELL_GDS)" \
	  -rd partition_gds=$(CHAN_VIEWS)/chan.gds > $(LICHEN_ECO_DIR)/gds.log 2>&1 || (tail -20 $(LICHEN_ECO_DIR)/gds.log; exit 1)

# The ECO's top views, each mode and corner in a session of its own as the released top's
LICHEN_ECO_VIEW_INPUTS = $(LICHEN_ECO_DIR)/6_final.odb flow/lichen/views.tcl flow/lichen/abstract.tcl
lichen_eco_mode_view = mkdir -p $(@D) && RESULTS=$(LICHEN_ECO_DIR) SDC=$(LICHEN_VIEWS)/modes/lichen_$(1).sdc MODE=$(1) CORNER=$* \
  LIBERTY=$@ $(2) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/views.tcl > $(LICHEN_ECO_VIEWS)/modes/$(1)_$*.log 2>&1 \
  || (tail -20 $(LICHEN_ECO_VIEWS)/modes/$(1)_$*.log; exit 1)

$(LICHEN_ECO_VIEWS)/modes/lichen_func_%.lib: $(LICHEN_VIEWS)/modes/lichen_func.sdc $(LICHEN_ECO_VIEW_INPUTS)
	$(call lichen_eco_mode_view,func,$(if $(filter slow,$*),ABSTRACT=$(LICHEN_ECO_VIEWS)/lichen.lef))

$(LICHEN_ECO_VIEWS)/modes/lichen_shift_%.lib: $(LICHEN_VIEWS)/modes/lichen_shift.sdc $(LICHEN_ECO_VIEW_INPUTS)
	$(call lichen_eco_mode_view,shift)

$(LICHEN_ECO_VIEWS)/lichen_%.lib: $(LICHEN_ECO_VIEWS)/modes/lichen_func_%.lib $(LICHEN_ECO_VIEWS)/modes/lichen_shift_%.lib flow/merge_modes.py
	python3 flow/merge_modes.py --library lichen_$* --pin test_mode --mode 0 $(word 1,$^) --mode 1 $(word 2,$^) -o $@ \
	  > $(LICHEN_ECO_VIEWS)/modes/merge_$*.log 2>&1 || (tail -20 $(LICHEN_ECO_VIEWS)/modes/merge_$*.log; exit 1)

.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(LICHEN_ECO_VIEWS)/modes/lichen_$(mode)_$(corner).lib))

$(LICHEN_ECO_VIEWS)/lichen.lef: $(LICHEN_ECO_VIEWS)/modes/lichen_func_slow.lib

# The ECO's top, with the cells that the ECO added marked
doc/images/lichen_eco1_routed.png: $(LICHEN_ECO_DIR)/final.def $(CHAN_DIR)/final.def flow/gds_picture.py
	$(DRAW) -rd def=$(LICHEN_ECO_DIR)/final.def -rd partition_def=$(CHAN_DIR)/final.def -rd "straps=M8 M9" -rd width=1000 \
	  -rd mark=eco1_ -rd "mark_label=ECO cells" -rd image=$@ > $(LICHEN_ECO_DIR)/routed_picture.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO_DIR)/routed_picture.log; exit 1)

# release 1.5: second functional ECO, on release 1.4's routed top
# The frozen side of the patch is now release 1.4's patched synthesis, and the routed side its
# routed top. Readers of an output port's own net move ahead of its port buffer, so that the top's
# ECO stage finds no bare port and adds no second buffer.
LICHEN_ECO2_DIR = $(PD_DIR)/lichen_eco2
LICHEN_ECO2_VIEWS = $(LICHEN_ECO2_DIR)/views
ECO2_NETLIST ?= build/eco2/synth/lichen.v
# the changed registers: selected_valid[0..7] and selected_count[0..7][7:0] of the credit manager
ECO2_EXPECT_ENDS := 72

.PHONY: eco-lichen-eco2 gds-lichen-eco2 views-lichen-eco2
eco-lichen-eco2: $(LICHEN_ECO2_DIR)/6_final.odb

gds-lichen-eco2: $(LICHEN_ECO2_DIR)/final.gds views-lichen-eco2

views-lichen-eco2: $(foreach corner,$(CORNERS),$(LICHEN_ECO2_VIEWS)/lichen_$(corner).lib) $(LICHEN_ECO2_VIEWS)/lichen.lef

$(LICHEN_ECO2_DIR)/patch.tcl: $(ECO_NETLIST) $(ECO2_NETLIST) $(LICHEN_ECO_DIR)/final.v $(LICHEN_ECO_DIR)/final.def $(PARTITION_LEF) flow/eco_cone.py
	mkdir -p $(@D)
	python3 flow/eco_cone.py --frozen $(ECO_NETLIST) --patched $(ECO2_NETLIST) --routed $(LICHEN_ECO_DIR)/final.v \
	  --routed-def $(LICHEN_ECO_DIR)/final.def --lef $(ECO_CONE_LEFS) --liberty $(ECO_CONE_LIBS) \
	  --macro fakeregfile_128x64 --macro chan --prefix eco2_ --expect-ends $(ECO2_EXPECT_ENDS) --tcl $@ > $(@D)/patch.log 2>&1 \
	  || { tail -5 $(@D)/patch.log; exit 1; }
	grep -v "^patch: end" $(@D)/patch.log

$(LICHEN_ECO2_DIR)/5_route.odb: $(LICHEN_ECO_DIR)/6_final.odb $(LICHEN_ECO2_DIR)/patch.tcl flow/lichen/eco_function.tcl
	RESULTS=$(LICHEN_ECO2_DIR) ECO_BASE=$(LICHEN_ECO_DIR) PATCH=$(LICHEN_ECO2_DIR)/patch.tcl ECO_PREFIX=eco2_ PORT_READERS=move \
	  SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_function.tcl > $(LICHEN_ECO2_DIR)/5_route.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO2_DIR)/5_route.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO2_DIR)/5_route.log

$(LICHEN_ECO2_DIR)/5_eco.odb: $(LICHEN_ECO2_DIR)/5_route.odb flow/lichen/eco.tcl flow/lichen/modes.tcl flow/extract.tcl flow/slew_check.tcl \
  flow/lichen/eco_release_hold.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_ECO2_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) ECO_FROM=5_route ECO_TO=5_eco \
	  EXTRACTOR=$(EXTRACTOR) SLEW_TIMER=$(SLEW_TIMER) $(PD_RUN) flow/lichen/eco.tcl > $(LICHEN_ECO2_DIR)/5_eco.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO2_DIR)/5_eco.log; exit 1)
	RESULTS=$(LICHEN_ECO2_DIR) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_release_hold.tcl \
	  > $(LICHEN_ECO2_DIR)/5_eco_release.log 2>&1 || (tail -20 $(LICHEN_ECO2_DIR)/5_eco_release.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO2_DIR)/5_eco.log $(LICHEN_ECO2_DIR)/5_eco_release.log
	! grep -h "^eco: buffer at port" $(LICHEN_ECO2_DIR)/5_eco.log

$(LICHEN_ECO2_DIR)/6_final.odb $(LICHEN_ECO2_DIR)/final.def $(LICHEN_ECO2_DIR)/final.v $(LICHEN_ECO2_DIR)/power_sources.toml &: \
  $(LICHEN_ECO2_DIR)/5_eco.odb flow/lichen/finish.tcl flow/lichen/bumps.tcl
	RESULTS=$(LICHEN_ECO2_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/finish.tcl \
	  > $(LICHEN_ECO2_DIR)/6_final.log 2>&1 || (tail -20 $(LICHEN_ECO2_DIR)/6_final.log; exit 1)
	cmp $(LICHEN_ECO2_DIR)/power_sources.toml $(LICHEN_DIR)/power_sources.toml

$(LICHEN_ECO2_DIR)/final.gds: $(LICHEN_ECO2_DIR)/final.def $(CHAN_VIEWS)/chan.gds flow/stream_gds.py
	$(STREAM) -rd def_file=$< -rd out_file=$@ -rd "lef_files=$(CELL_LEFS) $(PARTITION_LEF)" -rd "gds_files=$(CELL_GDS)" \
	  -rd partition_gds=$(CHAN_VIEWS)/chan.gds > $(LICHEN_ECO2_DIR)/gds.log 2>&1 || (tail -20 $(LICHEN_ECO2_DIR)/gds.log; exit 1)

LICHEN_ECO2_VIEW_INPUTS = $(LICHEN_ECO2_DIR)/6_final.odb flow/lichen/views.tcl flow/lichen/abstract.tcl
lichen_eco2_mode_view = mkdir -p $(@D) && RESULTS=$(LICHEN_ECO2_DIR) SDC=$(LICHEN_VIEWS)/modes/lichen_$(1).sdc MODE=$(1) CORNER=$* \
  LIBERTY=$@ $(2) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/views.tcl > $(LICHEN_ECO2_VIEWS)/modes/$(1)_$*.log 2>&1 \
  || (tail -20 $(LICHEN_ECO2_VIEWS)/modes/$(1)_$*.log; exit 1)

$(LICHEN_ECO2_VIEWS)/modes/lichen_func_%.lib: $(LICHEN_VIEWS)/modes/lichen_func.sdc $(LICHEN_ECO2_VIEW_INPUTS)
	$(call lichen_eco2_mode_view,func,$(if $(filter slow,$*),ABSTRACT=$(LICHEN_ECO2_VIEWS)/lichen.lef))

$(LICHEN_ECO2_VIEWS)/modes/lichen_shift_%.lib: $(LICHEN_VIEWS)/modes/lichen_shift.sdc $(LICHEN_ECO2_VIEW_INPUTS)
	$(call lichen_eco2_mode_view,shift)

$(LICHEN_ECO2_VIEWS)/lichen_%.lib: $(LICHEN_ECO2_VIEWS)/modes/lichen_func_%.lib $(LICHEN_ECO2_VIEWS)/modes/lichen_shift_%.lib flow/merge_modes.py
	python3 flow/merge_modes.py --library lichen_$* --pin test_mode --mode 0 $(word 1,$^) --mode 1 $(word 2,$^) -o $@ \
	  > $(LICHEN_ECO2_VIEWS)/modes/merge_$*.log 2>&1 || (tail -20 $(LICHEN_ECO2_VIEWS)/modes/merge_$*.log; exit 1)

.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(LICHEN_ECO2_VIEWS)/modes/lichen_$(mode)_$(corner).lib))

$(LICHEN_ECO2_VIEWS)/lichen.lef: $(LICHEN_ECO2_VIEWS)/modes/lichen_func_slow.lib

doc/images/lichen_eco2_routed.png: $(LICHEN_ECO2_DIR)/final.def $(CHAN_DIR)/final.def flow/gds_picture.py
	$(DRAW) -rd def=$(LICHEN_ECO2_DIR)/final.def -rd partition_def=$(CHAN_DIR)/final.def -rd "straps=M8 M9" -rd width=1000 \
	  -rd mark=eco2_ -rd "mark_label=release 1.5 ECO cells" -rd image=$@ > $(LICHEN_ECO2_DIR)/routed_picture.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO2_DIR)/routed_picture.log; exit 1)

# release 1.6: third functional ECO, on release 1.5's routed top
# The frozen side of the patch is release 1.5's patched synthesis and the routed side its routed
# top. The partitions' delivered_count pins are wired to the counts of their own two classes, so
# most changed ends are partition pins that move to another existing net.
LICHEN_ECO3_DIR = $(PD_DIR)/lichen_eco3
LICHEN_ECO3_VIEWS = $(LICHEN_ECO3_DIR)/views
ECO3_NETLIST ?= build/eco3/synth/lichen.v
# the changed ends: 7 of the 8 report slots (56 pins) of each partition's delivered_count, and
# selected_valid[0..7] of the credit manager
ECO3_EXPECT_ENDS := 232

.PHONY: eco-lichen-eco3 gds-lichen-eco3 views-lichen-eco3
eco-lichen-eco3: $(LICHEN_ECO3_DIR)/6_final.odb

gds-lichen-eco3: $(LICHEN_ECO3_DIR)/final.gds views-lichen-eco3

views-lichen-eco3: $(foreach corner,$(CORNERS),$(LICHEN_ECO3_VIEWS)/lichen_$(corner).lib) $(LICHEN_ECO3_VIEWS)/lichen.lef

$(LICHEN_ECO3_DIR)/patch.tcl: $(ECO2_NETLIST) $(ECO3_NETLIST) $(LICHEN_ECO2_DIR)/final.v $(LICHEN_ECO2_DIR)/final.def $(PARTITION_LEF) flow/eco_cone.py
	mkdir -p $(@D)
	python3 flow/eco_cone.py --frozen $(ECO2_NETLIST) --patched $(ECO3_NETLIST) --routed $(LICHEN_ECO2_DIR)/final.v \
	  --routed-def $(LICHEN_ECO2_DIR)/final.def --lef $(ECO_CONE_LEFS) --liberty $(ECO_CONE_LIBS) \
	  --macro fakeregfile_128x64 --macro chan --prefix eco3_ --expect-ends $(ECO3_EXPECT_ENDS) --tcl $@ > $(@D)/patch.log 2>&1 \
	  || { tail -5 $(@D)/patch.log; exit 1; }
	grep -v "^patch: end" $(@D)/patch.log

$(LICHEN_ECO3_DIR)/5_route.odb: $(LICHEN_ECO2_DIR)/6_final.odb $(LICHEN_ECO3_DIR)/patch.tcl flow/lichen/eco_function.tcl
	RESULTS=$(LICHEN_ECO3_DIR) ECO_BASE=$(LICHEN_ECO2_DIR) PATCH=$(LICHEN_ECO3_DIR)/patch.tcl ECO_PREFIX=eco3_ PORT_READERS=move \
	  SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_function.tcl > $(LICHEN_ECO3_DIR)/5_route.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO3_DIR)/5_route.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO3_DIR)/5_route.log

$(LICHEN_ECO3_DIR)/5_eco.odb: $(LICHEN_ECO3_DIR)/5_route.odb flow/lichen/eco.tcl flow/lichen/modes.tcl flow/extract.tcl flow/slew_check.tcl \
  flow/lichen/eco_release_hold.tcl $(LICHEN_SHIFT_SDC)
	RESULTS=$(LICHEN_ECO3_DIR) SDC=$(LICHEN_SDC) SHIFT_SDC=$(LICHEN_SHIFT_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) ECO_FROM=5_route ECO_TO=5_eco \
	  EXTRACTOR=$(EXTRACTOR) SLEW_TIMER=$(SLEW_TIMER) $(PD_RUN) flow/lichen/eco.tcl > $(LICHEN_ECO3_DIR)/5_eco.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO3_DIR)/5_eco.log; exit 1)
	RESULTS=$(LICHEN_ECO3_DIR) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/eco_release_hold.tcl \
	  > $(LICHEN_ECO3_DIR)/5_eco_release.log 2>&1 || (tail -20 $(LICHEN_ECO3_DIR)/5_eco_release.log; exit 1)
	grep -h "^eco:" $(LICHEN_ECO3_DIR)/5_eco.log $(LICHEN_ECO3_DIR)/5_eco_release.log
	! grep -h "^eco: buffer at port" $(LICHEN_ECO3_DIR)/5_eco.log

$(LICHEN_ECO3_DIR)/6_final.odb $(LICHEN_ECO3_DIR)/final.def $(LICHEN_ECO3_DIR)/final.v $(LICHEN_ECO3_DIR)/power_sources.toml &: \
  $(LICHEN_ECO3_DIR)/5_eco.odb flow/lichen/finish.tcl flow/lichen/bumps.tcl
	RESULTS=$(LICHEN_ECO3_DIR) SDC=$(LICHEN_SDC) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/finish.tcl \
	  > $(LICHEN_ECO3_DIR)/6_final.log 2>&1 || (tail -20 $(LICHEN_ECO3_DIR)/6_final.log; exit 1)
	cmp $(LICHEN_ECO3_DIR)/power_sources.toml $(LICHEN_DIR)/power_sources.toml

$(LICHEN_ECO3_DIR)/final.gds: $(LICHEN_ECO3_DIR)/final.def $(CHAN_VIEWS)/chan.gds flow/stream_gds.py
	$(STREAM) -rd def_file=$< -rd out_file=$@ -rd "lef_files=$(CELL_LEFS) $(PARTITION_LEF)" -rd "gds_files=$(CELL_GDS)" \
	  -rd partition_gds=$(CHAN_VIEWS)/chan.gds > $(LICHEN_ECO3_DIR)/gds.log 2>&1 || (tail -20 $(LICHEN_ECO3_DIR)/gds.log; exit 1)

LICHEN_ECO3_VIEW_INPUTS = $(LICHEN_ECO3_DIR)/6_final.odb flow/lichen/views.tcl flow/lichen/abstract.tcl
lichen_eco3_mode_view = mkdir -p $(@D) && RESULTS=$(LICHEN_ECO3_DIR) SDC=$(LICHEN_VIEWS)/modes/lichen_$(1).sdc MODE=$(1) CORNER=$* \
  LIBERTY=$@ $(2) PARTITION_VIEWS=$(CHAN_VIEWS) $(PD_RUN) flow/lichen/views.tcl > $(LICHEN_ECO3_VIEWS)/modes/$(1)_$*.log 2>&1 \
  || (tail -20 $(LICHEN_ECO3_VIEWS)/modes/$(1)_$*.log; exit 1)

$(LICHEN_ECO3_VIEWS)/modes/lichen_func_%.lib: $(LICHEN_VIEWS)/modes/lichen_func.sdc $(LICHEN_ECO3_VIEW_INPUTS)
	$(call lichen_eco3_mode_view,func,$(if $(filter slow,$*),ABSTRACT=$(LICHEN_ECO3_VIEWS)/lichen.lef))

$(LICHEN_ECO3_VIEWS)/modes/lichen_shift_%.lib: $(LICHEN_VIEWS)/modes/lichen_shift.sdc $(LICHEN_ECO3_VIEW_INPUTS)
	$(call lichen_eco3_mode_view,shift)

$(LICHEN_ECO3_VIEWS)/lichen_%.lib: $(LICHEN_ECO3_VIEWS)/modes/lichen_func_%.lib $(LICHEN_ECO3_VIEWS)/modes/lichen_shift_%.lib flow/merge_modes.py
	python3 flow/merge_modes.py --library lichen_$* --pin test_mode --mode 0 $(word 1,$^) --mode 1 $(word 2,$^) -o $@ \
	  > $(LICHEN_ECO3_VIEWS)/modes/merge_$*.log 2>&1 || (tail -20 $(LICHEN_ECO3_VIEWS)/modes/merge_$*.log; exit 1)

.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(LICHEN_ECO3_VIEWS)/modes/lichen_$(mode)_$(corner).lib))

$(LICHEN_ECO3_VIEWS)/lichen.lef: $(LICHEN_ECO3_VIEWS)/modes/lichen_func_slow.lib

doc/images/lichen_eco3_routed.png: $(LICHEN_ECO3_DIR)/final.def $(CHAN_DIR)/final.def flow/gds_picture.py
	$(DRAW) -rd def=$(LICHEN_ECO3_DIR)/final.def -rd partition_def=$(CHAN_DIR)/final.def -rd "straps=M8 M9" -rd width=1000 \
	  -rd mark=eco3_ -rd "mark_label=release 1.6 ECO cells" -rd image=$@ > $(LICHEN_ECO3_DIR)/routed_picture.log 2>&1 \
	  || (tail -20 $(LICHEN_ECO3_DIR)/routed_picture.log; exit 1)
