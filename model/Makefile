# Murphi models of the link protocol, checked with rumur outside CI

BUILD ?= ../build/model
THREADS ?= 4
MODELS := link_messages tx_scheduler

.PHONY: model stale-report
model: $(MODELS:%=$(BUILD)/%.run) $(BUILD)/link_messages_half_range.deadlock

# message model variants
$(BUILD)/link_messages_half_range.m: link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  CREDIT_RULE: RULE_OUTSTANDING;/  CREDIT_RULE: RULE_HALF_RANGE;/' $< > $@
	grep -q "^  CREDIT_RULE: RULE_HALF_RANGE;" $@

$(BUILD)/link_messages_held.m: link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  HOLD_CONTROL: false;/  HOLD_CONTROL: true;/' $< > $@
	grep -q "^  HOLD_CONTROL: true;" $@

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

# No -march=native: the compiler miscompiles the verifier with it.
$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.run: $(BUILD)/%
	/usr/bin/time -f "$*: %e s" $< > $@.log 2>&1 || (tail -n 40 $@.log; exit 1)
	grep -A 3 "^Status" $@.log
	tail -n 1 $@.log
	touch $@

# The release 1.3 credit rule must fail on the return-path outage, and only by
# the liveness property, so the counterexample is seen on every run.
$(BUILD)/link_messages_half_range.deadlock: $(BUILD)/link_messages_half_range
	! /usr/bin/time -f "link_messages_half_range: %e s" $< > $@.log 2>&1
	! grep "error trace for the error" $@.log
	grep 'liveness property "link drains" violated' $@.log
	grep -A 3 "^Status" $@.log
	tail -n 1 $@.log
	touch $@

# A report held on one channel is taken as ahead once it is CREDIT_MOD minus
# the credits outstanding behind. This is a known finding and stays out of model.
stale-report: $(BUILD)/link_messages_held
	! /usr/bin/time -f "link_messages_held: %e s" $< > $(BUILD)/link_messages_held.log 2>&1
	grep -A 2 "error trace for the error" $(BUILD)/link_messages_held.log
	grep "fired\." $(BUILD)/link_messages_held.log
	tail -n 1 $(BUILD)/link_messages_held.log
