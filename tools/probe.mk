# Acknowledgement loop probe, outside the sign-off testbench

PROBE := $(BUILD)/probe
VERILATOR ?= verilator
PROBE_THREADS ?= 4
PROBE_RTL = rtl/lichen_pkg.sv $(filter-out rtl/lichen_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/fakeregfile_128x64.sv
PROBE_TB = $(wildcard tb/cells/*.sv) tests/probe/ack_loop_monitor.sv tests/probe/ack_loop_tb.sv
PROBE_BUILD = $(VERILATOR) --binary --timing -j $(PROBE_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ack_loop_tb

.PHONY: ack-loop ack-loop-bad

ack-loop: $(PROBE_RTL) $(PROBE_TB)
	rm -rf $(PROBE)/ack_loop
	mkdir -p $(PROBE)/ack_loop
	$(PROBE_BUILD) -Mdir $(PROBE)/ack_loop/obj $(PROBE_RTL) $(PROBE_TB) > $(PROBE)/ack_loop/build.log 2>&1 \
	  || { grep -h "%Error" $(PROBE)/ack_loop/build.log | head; exit 1; }
	$(PROBE)/ack_loop/obj/Vack_loop_tb > $(PROBE)/ack_loop/run.log 2>&1
	grep -h "^FIGURE\|^BENCH" $(PROBE)/ack_loop/run.log
	grep -q "^BENCH PASS" $(PROBE)/ack_loop/run.log
	! grep -q "^BENCH FAIL" $(PROBE)/ack_loop/run.log

# Twelve more register stages on local_ack must push the loop past its limit.
ack-loop-bad: $(PROBE_RTL) $(PROBE_TB) tests/cases/ack_loop_extra_stages.patch
	rm -rf $(PROBE)/ack_loop_bad
	mkdir -p $(PROBE)/ack_loop_bad
	cp -r rtl $(PROBE)/ack_loop_bad/rtl
	patch -d $(PROBE)/ack_loop_bad -p1 < tests/cases/ack_loop_extra_stages.patch
	$(PROBE_BUILD) -Mdir $(PROBE)/ack_loop_bad/obj $(addprefix $(PROBE)/ack_loop_bad/,$(PROBE_RTL)) $(PROBE_TB) \
	  > $(PROBE)/ack_loop_bad/build.log 2>&1 || { grep -h "%Error" $(PROBE)/ack_loop_bad/build.log | head; exit 1; }
	$(PROBE)/ack_loop_bad/obj/Vack_loop_tb > $(PROBE)/ack_loop_bad/run.log 2>&1
	grep -h "^FIGURE ack_loop_cycles_max" $(PROBE)/ack_loop_bad/run.log
	grep -h "^BENCH FAIL: acknowledgement loop" $(PROBE)/ack_loop_bad/run.log
	! grep -q "^BENCH PASS" $(PROBE)/ack_loop_bad/run.log
