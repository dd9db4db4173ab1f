# The project's own checks beside sign-off, included by tools.mk

CHECKS := $(BUILD)/checks
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# levels under check
# Until the levels are routed, netlists and parasitics come from the placed DEFs, with estimated wires.
PLACED_CHAN_DEF ?= $(BUILD)/pd/chan/3_place.def
PLACED_LICHEN_DEF ?= $(BUILD)/pd/lichen/3_place.def
PLACED_CHAN_LEF ?= $(BUILD)/pd/chan/chan.lef
TOP_NETLIST ?= $(CHECKS)/placed/lichen.v
PARTITION_NETLIST ?= $(CHECKS)/placed/chan.v
TOP_SPEF_ss ?= $(CHECKS)/placed/lichen.spef
TOP_SPEF_ff ?= $(CHECKS)/placed/lichen.spef
PARTITION_SPEF_ss ?= $(CHECKS)/placed/chan.spef
PARTITION_SPEF_ff ?= $(CHECKS)/placed/chan.spef
TOP_CHAIN_REPORT ?= $(BUILD)/pd/lichen/scan_chains.rpt
PARTITION_CHAIN_REPORT ?= $(BUILD)/pd/chan/scan_chains.rpt
PARTITION_REPORT ?= $(BUILD)/signoff/chan/report.json
TOP_REPORT ?= $(BUILD)/signoff/lichen/report.json
TOP_LAYOUT_DIR ?= $(LICHEN_DIR)
TOP_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/lichen
XCHECK_RTL ?= $(TOP_RTL)

# Flat timing runs in OpenSTA: laypnr 0.25.0 (and openroad with link_design -hier) annotated only
# the first partition copy when the same SPEF was read with -path for each of the four.
TIMER ?= sta
TIMER_THREADS ?= 2
# The routed checks read the hand-off constraints, whose port budgets count from the register that
# the top's own timing chose; the committed SDC would choose it among the partitions' registers too.
TIMING_SDC_DIR ?= sdc
TIMING = CORNER=$(1) MODE=$(2) SDC=$(TIMING_SDC_DIR)/lichen_$(2).sdc TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
  TOP_SPEF=$(TOP_SPEF_$(1)) PARTITION_SPEF=$(PARTITION_SPEF_$(1))
TIMING_INPUTS = scripts/timing_setup.tcl $(TIMING_SDC_DIR)/lichen_func.sdc $(TIMING_SDC_DIR)/lichen_shift.sdc

.PHONY: checks checks-bad flat-timing clock-report lane-report vt-share ir-sum xcheck scan-shift eco-parasitics wiring-report \
  wiring-report-bad

checks: flat-timing clock-report lane-report vt-share ir-sum xcheck scan-shift eco-parasitics

# placed netlists and estimated parasitics
# The layout's files are read as they stand and never named as prerequisites, so that no check
# starts a layout run.
.PHONY: placed-views
placed-views: scripts/placed_views.tcl
	mkdir -p $(CHECKS)/placed
	test -f $(PLACED_CHAN_DEF) && test -f $(PLACED_LICHEN_DEF) && test -f $(PLACED_CHAN_LEF)
	DEF=$(PLACED_CHAN_DEF) NETLIST=$(CHECKS)/placed/chan.v SPEF=$(CHECKS)/placed/chan.spef \
	  $(PNR) -threads $(TIMER_THREADS) -exit scripts/placed_views.tcl > $(CHECKS)/placed/chan.log 2>&1 \
	  || { tail -20 $(CHECKS)/placed/chan.log; exit 1; }
	DEF=$(PLACED_LICHEN_DEF) PARTITION_LEF=$(PLACED_CHAN_LEF) NETLIST=$(CHECKS)/placed/lichen.v SPEF=$(CHECKS)/placed/lichen.spef \
	  $(PNR) -threads $(TIMER_THREADS) -exit scripts/placed_views.tcl > $(CHECKS)/placed/lichen.log 2>&1 \
	  || { tail -20 $(CHECKS)/placed/lichen.log; exit 1; }

# flat timing, each mode at each corner
FLAT_RUNS := func-ss func-ff shift-ss shift-ff
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%: $(TIMING_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(CHECKS)/flat
	$(call TIMING,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*))) REPORT=$(CHECKS)/flat/$*.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1 \
	  || { grep -h "^FAIL\|^PASS\|rror" $(CHECKS)/flat/$*.log; exit 1; }
	grep -h "^PASS" $(CHECKS)/flat/$*.log

# paths through the partitions' delivered_count pins, which release 1.6 rewired
wiring-report: wiring-report-ss wiring-report-ff

wiring-report-%: $(TIMING_INPUTS) scripts/wiring_report.tcl
	mkdir -p $(CHECKS)/wiring
	$(call TIMING,$*,func) REPORT=$(CHECKS)/wiring/$*.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/wiring_report.tcl > $(CHECKS)/wiring/$*.log 2>&1 \
	  || { grep -h "^FAIL\|^PASS\|rror" $(CHECKS)/wiring/$*.log; exit 1; }
	grep -h "^PASS" $(CHECKS)/wiring/$*.log

# clock trees and receive lanes, functional mode at each corner
clock-report: clock-report-ss clock-report-ff
lane-report: lane-report-ss lane-report-ff

clock-report-%: $(TIMING_INPUTS) scripts/clock_report.tcl
	mkdir -p $(CHECKS)/clocks
	$(call TIMING,$*,func) REPORT=$(CHECKS)/clocks/$*.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/clock_report.tcl > $(CHECKS)/clocks/$*.log 2>&1 \
	  || { grep -h "^FAIL\|rror" $(CHECKS)/clocks/$*.log; exit 1; }
	cat $(CHECKS)/clocks/$*.rpt

lane-report-%: $(TIMING_INPUTS) scripts/lane_report.tcl
	mkdir -p $(CHECKS)/lanes
	rm -f $(CHECKS)/lanes/$*.rst $(CHECKS)/lanes/$*.csv
	$(call TIMING,$*,func) TABLE=$(CHECKS)/lanes/$*.rst ROWS=$(CHECKS)/lanes/$*.csv \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/lane_report.tcl > $(CHECKS)/lanes/$*.log 2>&1 \
	  || { cat $(CHECKS)/lanes/$*.rst 2>/dev/null || grep -h "^FAIL\|rror" $(CHECKS)/lanes/$*.log; exit 1; }
	cat $(CHECKS)/lanes/$*.rst

# The lane document is written from the rows that lane-report left in this build folder, so it is
# made after that report (make checks runs it), misses included. A corner without rows stops it.
.PHONY: lane-report-doc
lane-report-doc: scripts/lane_report_doc.py
	python3 scripts/lane_report_doc.py --target lane-report-doc --build $(BUILD) \
	  $(CHECKS)/lanes/ss.csv $(CHECKS)/lanes/ff.csv > $(CHECKS)/lanes/lane_report.rst
	cp $(CHECKS)/lanes/lane_report.rst doc/lane_report.rst

# the top ECO's parasitics against sign-off's, on the worst hold ends
# Both sessions are set up as the ECO's, on the routed top and the sign-off run that the build holds,
# and differ only in where the wires come from: the extraction that the ECO read last, or sign-off's.
# ECO_OWN=extract times the router's own extraction instead, as the ECO of release 1.2 did.
ECO_STAGE ?= 6_final
ECO_OWN ?= eco
ECO_OWN_SPEF = $(if $(filter eco,$(ECO_OWN)),SPEF_DIR=$(TOP_LAYOUT_DIR) SLOW_SPEF=eco_extraction.spef FAST_SPEF=eco_extraction.spef)
ECO_PARASITICS_DIR = $(CHECKS)/eco_parasitics
ECO_SESSION = STEP=time RESULTS=$(TOP_LAYOUT_DIR) STAGE=$(ECO_STAGE) PARTITION_VIEWS=$(CHAN_VIEWS) SDC=$(LICHEN_SDC) \
  SHIFT_SDC=$(LICHEN_SHIFT_SDC)
ECO_SIGNOFF_SPEF = SPEF_DIR=$(TOP_SIGNOFF_DIR)/parasitics SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF)
ECO_COMPARE = STEP=compare SIGNOFF_TIMING=$(TOP_SIGNOFF_DIR)/timing tclsh scripts/eco_parasitics.tcl
define eco_session
$(ECO_SESSION) $(2) ENDS=$(1).tsv $(PNR) -threads $(TIMER_THREADS) -exit scripts/eco_parasitics.tcl > $(1).log 2>&1 \
  || { grep -h "^FAIL\|rror" $(1).log; exit 1; }
endef

.PHONY: eco-parasitics eco-parasitics-bad
eco-parasitics: scripts/eco_parasitics.tcl
	mkdir -p $(ECO_PARASITICS_DIR)
	$(call eco_session,$(ECO_PARASITICS_DIR)/own,$(ECO_OWN_SPEF))
	$(call eco_session,$(ECO_PARASITICS_DIR)/signoff,$(ECO_SIGNOFF_SPEF))
	OWN_ENDS=$(ECO_PARASITICS_DIR)/own.tsv SIGNOFF_ENDS=$(ECO_PARASITICS_DIR)/signoff.tsv REPORT=$(ECO_PARASITICS_DIR)/report.txt \
	  $(ECO_COMPARE) > $(ECO_PARASITICS_DIR)/compare.log || { cat $(ECO_PARASITICS_DIR)/compare.log; exit 1; }
	cat $(ECO_PARASITICS_DIR)/compare.log

# threshold share and the summed IR drop
vt-share:
	python3 scripts/vt_share.py $(PARTITION_NETLIST) --top chan
	python3 scripts/vt_share.py $(TOP_NETLIST) --top lichen

ir-sum:
	python3 scripts/ir_sum.py --partition $(PARTITION_REPORT) --top $(TOP_REPORT)

# four-state check of the top's control outputs after reset
XCHECK_FILES = $(XCHECK_RTL) rtl/models/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv) tb/xcheck_tb.sv
xcheck: $(XCHECK_FILES)
	rm -rf $(CHECKS)/xcheck
	mkdir -p $(CHECKS)/xcheck
	cd $(CHECKS)/xcheck && $(POPPY) sim $(abspath $(XCHECK_FILES)) --top xcheck_tb --seed 1 > sim.log 2>&1 \
	  || { grep -h "xcheck\|rror" sim.log; exit 1; }
	grep -h "xcheck:" $(CHECKS)/xcheck/sim.log

# scan shift through every chain, on the netlists with cell models made from Liberty
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
$(CHECKS)/models/asap7_cells.v: scripts/liberty_models.py
	mkdir -p $(@D)
	python3 scripts/liberty_models.py $@ $(CELL_LIBERTY) --empty TAPCELL_ASAP7_75t_R \
	  $(foreach vt,R L SL,$(foreach cell,DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5,--empty $(cell)_ASAP7_75t_$(vt)))

SCAN_FILES = $(CHECKS)/models/asap7_cells.v rtl/models/fakeregfile_128x64.sv
scan-shift: $(CHECKS)/models/asap7_cells.v tb/scan_shift_tb.sv scripts/scan_chains.py
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --top $(TOP_CHAIN_REPORT) --partition $(PARTITION_CHAIN_REPORT) $(CHECKS)/scan/chains.txt
	cd $(CHECKS)/scan && $(POPPY) sim $(abspath $(SCAN_FILES) $(PARTITION_NETLIST) $(TOP_NETLIST) tb/scan_shift_tb.sv) \
	  --top scan_shift_tb +chains=chains.txt > sim.log 2>&1 || { grep -h "scan_shift\|rror" sim.log; exit 1; }
	grep -h "scan_shift:" $(CHECKS)/scan/sim.log

# Bad inputs: each check must fail on its own case, and say why.
.PHONY: vt-share-bad ir-sum-cases ir-sum-bad xcheck-bad scan-shift-bad flat-timing-bad clock-report-bad lane-report-bad \
  timing-parasitics-bad
checks-bad: vt-share-bad ir-sum-cases ir-sum-bad xcheck-bad scan-shift-bad flat-timing-bad clock-report-bad lane-report-bad \
  timing-parasitics-bad eco-parasitics-bad wiring-report-bad

vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v > $(CHECKS)/vt_share_bad.log
	grep "FAIL vt_share_slvt_heavy: SLVT" $(CHECKS)/vt_share_bad.log

# The sign-off reports have no IR figure before routing, so the sum is shown on made-up reports.
ir-sum-cases:
	python3 scripts/ir_sum.py --partition tests/cases/ir_sum_chan.json --top tests/cases/ir_sum_lichen.json

ir-sum-bad:
	mkdir -p $(CHECKS)
	! python3 scripts/ir_sum.py --partition tests/cases/ir_sum_chan.json --top tests/cases/ir_sum_lichen_over.json > $(CHECKS)/ir_sum_bad.log
	grep "FAIL static IR drop over both levels is 3.030%" $(CHECKS)/ir_sum_bad.log
	! python3 scripts/ir_sum.py --partition tests/cases/ir_sum_chan.json --top tests/cases/ir_sum_lichen_missing.json > $(CHECKS)/ir_sum_bad.log
	grep "FAIL top: .* has no ir_drop_pct figure" $(CHECKS)/ir_sum_bad.log

xcheck-bad: $(XCHECK_FILES) tests/cases/xcheck_valid_unreset.patch
	rm -rf $(CHECKS)/xcheck_bad
	mkdir -p $(CHECKS)/xcheck_bad
	cp -r rtl $(CHECKS)/xcheck_bad/rtl
	patch -d $(CHECKS)/xcheck_bad -p1 < tests/cases/xcheck_valid_unreset.patch
	cd $(CHECKS)/xcheck_bad && ! $(POPPY) sim $(addprefix $(abspath $(CHECKS)/xcheck_bad)/,$(filter rtl/%,$(XCHECK_FILES))) \
	  $(abspath $(filter tb/%,$(XCHECK_FILES))) --top xcheck_tb --seed 1 > sim.log 2>&1
	grep -h "xcheck: sw_rx_valid is x" $(CHECKS)/xcheck_bad/sim.log

scan-shift-bad: $(CHECKS)/models/asap7_cells.v tb/scan_shift_tb.sv tests/cases/scan_shift_broken_chain.sed
	mkdir -p $(CHECKS)/scan $(CHECKS)/scan_bad
	python3 scripts/scan_chains.py --top $(TOP_CHAIN_REPORT) --partition $(PARTITION_CHAIN_REPORT) $(CHECKS)/scan/chains.txt
	sed -f tests/cases/scan_shift_broken_chain.sed $(PARTITION_NETLIST) > $(CHECKS)/scan_bad/chan.v
	cd $(CHECKS)/scan_bad && ! $(POPPY) sim $(abspath $(SCAN_FILES) $(CHECKS)/scan_bad/chan.v $(TOP_NETLIST) tb/scan_shift_tb.sv) \
	  --top scan_shift_tb +chains=$(abspath $(CHECKS)/scan/chains.txt) > sim.log 2>&1
	grep -h "scan_shift: FAIL, 4 of 60 chains" $(CHECKS)/scan_bad/sim.log

# The timing cases add constraints to the mode's own. Each must fail on the figure it spoils.
flat-timing-bad: $(TIMING_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing_hold_margin.sdc
	mkdir -p $(CHECKS)/bad
	! $(call TIMING,ff,func) EXTRA_SDC=tests/cases/flat_timing_hold_margin.sdc REPORT=$(CHECKS)/bad/flat.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/bad/flat.log 2>&1
	grep -h "^FAIL flat func  ff hold" $(CHECKS)/bad/flat.log

wiring-report-bad: $(TIMING_INPUTS) scripts/wiring_report.tcl tests/cases/flat_timing_hold_margin.sdc
	mkdir -p $(CHECKS)/bad
	! $(call TIMING,ff,func) EXTRA_SDC=tests/cases/flat_timing_hold_margin.sdc REPORT=$(CHECKS)/bad/wiring.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/wiring_report.tcl > $(CHECKS)/bad/wiring.log 2>&1
	grep -h "^FAIL wiring func  ff hold" $(CHECKS)/bad/wiring.log

clock-report-bad: $(TIMING_INPUTS) scripts/clock_report.tcl tests/cases/clock_report_late_tx_clock.sdc
	mkdir -p $(CHECKS)/bad
	! $(call TIMING,ss,func) EXTRA_SDC=tests/cases/clock_report_late_tx_clock.sdc REPORT=$(CHECKS)/bad/clocks.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/clock_report.tcl > $(CHECKS)/bad/clocks.log 2>&1
	grep -h "^FAIL *ss  tx_clk_3 latest flop from the port" $(CHECKS)/bad/clocks.rpt

lane-report-bad: $(TIMING_INPUTS) scripts/lane_report.tcl tests/cases/lane_report_late_data.sdc
	mkdir -p $(CHECKS)/bad
	! $(call TIMING,ss,func) EXTRA_SDC=tests/cases/lane_report_late_data.sdc TABLE=$(CHECKS)/bad/lanes.rst \
	  ROWS=$(CHECKS)/bad/lanes.csv $(TIMER) -threads $(TIMER_THREADS) -exit scripts/lane_report.tcl > $(CHECKS)/bad/lanes.log 2>&1
	grep -h "^2 .*miss" $(CHECKS)/bad/lanes.rst

# The partition's parasitics with some nets taken out, read for all four copies. The session must
# stop on the nets left without wires, before any timing.
timing-parasitics-bad: $(TIMING_INPUTS) scripts/flat_timing.tcl tests/cases/timing_parasitics_dropped_nets.sed
	mkdir -p $(CHECKS)/bad
	sed -E -f tests/cases/timing_parasitics_dropped_nets.sed $(PARTITION_SPEF_ss) > $(CHECKS)/bad/chan.spef
	! $(call TIMING,ss,func) PARTITION_SPEF=$(CHECKS)/bad/chan.spef REPORT=$(CHECKS)/bad/parasitics.rpt \
	  $(TIMER) -threads $(TIMER_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/bad/parasitics.log 2>&1
	grep -h "^FAIL parasitics ss  44 nets without parasitics, 4 partly annotated, [1-9][0-9]* reader warnings" \
	  $(CHECKS)/bad/parasitics.log

# More load on every net in our extraction's session alone must show as a difference at the worst ends.
eco-parasitics-bad: scripts/eco_parasitics.tcl tests/cases/eco_parasitics_net_load.sdc
	mkdir -p $(CHECKS)/bad
	$(call eco_session,$(CHECKS)/bad/eco_own,$(ECO_OWN_SPEF) EXTRA_SHIFT_SDC=tests/cases/eco_parasitics_net_load.sdc)
	$(call eco_session,$(CHECKS)/bad/eco_signoff,$(ECO_SIGNOFF_SPEF))
	! OWN_ENDS=$(CHECKS)/bad/eco_own.tsv SIGNOFF_ENDS=$(CHECKS)/bad/eco_signoff.tsv REPORT=$(CHECKS)/bad/eco_parasitics.txt \
	  $(ECO_COMPARE) > $(CHECKS)/bad/eco_parasitics.log
	grep -h '^FAIL eco_parasitics shift FF: ' $(CHECKS)/bad/eco_parasitics.log
