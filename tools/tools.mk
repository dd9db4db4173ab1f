# Synthesis and equivalence commands, included by the Makefile

GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy

# the layout flow's scripts run in the place-and-route tool, with its own settings
PNR := $(LAYPNR)
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# versions the scripts were written against
GATESYN_VERSION := 0.19.0
EQCHECK_VERSION := 0.14.0
LAYPNR_VERSION := 0.25.0
POPPY_VERSION := 2026-12-14

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(EQCHECK) --version
	@$(LAYPNR) -version
	@$(POPPY) --version

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# slow corner libraries, in the order synthesis reads them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# synthesis
$(BUILD)/chan/synth/chan.v: tools/synth.tcl sdc/chan_func.sdc designs/chan.json $(CHAN_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl chan sdc/chan_func.sdc $(@D) $(CHAN_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/vt.txt

# The partition is a black box here; its own netlist comes from the rule above.
$(BUILD)/lichen/synth/lichen.v: tools/synth.tcl sdc/lichen_func.sdc designs/lichen.json $(TOP_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl lichen sdc/lichen_func.sdc $(@D) $(TOP_RTL) -blackbox chan > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/vt.txt

# The patched top for the functional ECO, with the frozen top's script and constraints
$(ECO_NETLIST): tools/synth.tcl sdc/lichen_func.sdc designs/lichen_eco1.json $(ECO_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl lichen sdc/lichen_func.sdc $(@D) $(ECO_TOP_RTL) -blackbox chan > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/vt.txt

# The top patched twice, for release 1.5's ECO
$(ECO2_NETLIST): tools/synth.tcl sdc/lichen_func.sdc designs/lichen_eco2.json $(ECO2_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl lichen sdc/lichen_func.sdc $(@D) $(ECO2_TOP_RTL) -blackbox chan > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/vt.txt

# The top patched three times, for release 1.6's ECO
$(ECO3_NETLIST): tools/synth.tcl sdc/lichen_func.sdc designs/lichen_eco3.json $(ECO3_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl lichen sdc/lichen_func.sdc $(@D) $(ECO3_TOP_RTL) -blackbox chan > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/vt.txt

# equivalence of a partition netlist with its RTL
# eqcheck refuses linked paths and inputs in its own folder, so it runs in the real folder with its inputs
# one level down. Scan is compared in functional mode, with scan_out taken off both sides.
CHAN_CLOCKS := core_clk rx_clk tx_clk test_clk
EQUIV_BUDGET_S := 1800

$(BUILD)/chan/equiv/pass: $(CHAN_EQUIV_NETLIST) $(BUILD)/chan/synth/chan.v tools/drop_port.tcl $(CHAN_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/ref $(@D)/net
	$(GATESYN) ref --top chan $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(@D)/ref/findings.txt -o $(@D)/ref/chan.ref.v $(CHAN_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	tclsh tools/drop_port.tcl scan_out $(CHAN_EQUIV_NETLIST) $(@D)/net/chan.v
	cp -r $(BUILD)/chan/synth/stages $(@D)/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/chan.ref.v', 'ref/chan.ref.v.boxes']"; \
	  echo "  - ['net/chan.v', 'ref/chan.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'chan'"; \
	  echo "verilog_design2_top: 'chan'"; \
	  echo "liberty_files: $(call quoted_list,$(SLOW_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(CHAN_CLOCKS))"; \
	  echo "hints: ['stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	grep -h "Verdict" $(@D)/eqcheck.log
	touch $@
include tools/checks.mk
include tools/probe.mk
