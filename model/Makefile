# Murphi models of the link protocol, checked with rumur outside CI

BUILD ?= ../build/model
THREADS ?= 4
MODELS := link_messages tx_scheduler

.PHONY: model
model: $(MODELS:%=$(BUILD)/%.run) $(BUILD)/link_messages_rotating.run \
	$(BUILD)/link_messages_any_slot.other_class \
	$(BUILD)/link_messages_any_channel.stale $(BUILD)/link_messages_half_range.deadlock

# message model variants
# Releases up to 1.5 rotate every class through every channel's slots.
ROTATING := -e 's/^  REPORT_SLOTS: SLOTS_PAIRED;/  REPORT_SLOTS: SLOTS_ROTATE;/'
ROTATING_CHECK = grep -q "^  REPORT_SLOTS: SLOTS_ROTATE;" $@

$(BUILD)/link_messages_rotating.m: link_messages.m
	mkdir -p $(BUILD)
	sed $(ROTATING) $< > $@
	$(ROTATING_CHECK)

$(BUILD)/link_messages_any_slot.m: link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  CREDIT_SOURCE: SOURCE_ONE_CHANNEL;/  CREDIT_SOURCE: SOURCE_ANY_SLOT;/' $< > $@
	grep -q "^  CREDIT_SOURCE: SOURCE_ANY_SLOT;" $@

$(BUILD)/link_messages_any_channel.m: link_messages.m
	mkdir -p $(BUILD)
	sed $(ROTATING) -e 's/^  CREDIT_SOURCE: SOURCE_ONE_CHANNEL;/  CREDIT_SOURCE: SOURCE_ANY_CHANNEL;/' $< > $@
	$(ROTATING_CHECK)
	grep -q "^  CREDIT_SOURCE: SOURCE_ANY_CHANNEL;" $@

# The outage needs no held block, so release 1.3 runs without one.
$(BUILD)/link_messages_half_range.m: link_messages.m
	mkdir -p $(BUILD)
	sed $(ROTATING) -e 's/^  CREDIT_RULE: RULE_OUTSTANDING;/  CREDIT_RULE: RULE_HALF_RANGE;/' \
	    -e 's/^  CREDIT_SOURCE: SOURCE_ONE_CHANNEL;/  CREDIT_SOURCE: SOURCE_ANY_CHANNEL;/' \
	    -e 's/^  HOLD_CONTROL: true;/  HOLD_CONTROL: false;/' $< > $@
	$(ROTATING_CHECK)
	grep -q "^  CREDIT_RULE: RULE_HALF_RANGE;" $@
	grep -q "^  CREDIT_SOURCE: SOURCE_ANY_CHANNEL;" $@
	grep -q "^  HOLD_CONTROL: false;" $@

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
	grep -A 6 "^Status" $@.log
	tail -n 1 $@.log
	touch $@

# Release 1.4's rule with reports taken from every channel must fail, and only
# by the credit invariant, when a held report lies far enough behind.
$(BUILD)/link_messages_any_channel.stale: $(BUILD)/link_messages_any_channel
	! /usr/bin/time -f "link_messages_any_channel: %e s" $< > $@.log 2>&1
	grep 'invariant "no credit returned before delivery" failed' $@.log
	grep "fired\." $@.log
	grep -A 6 "^Status" $@.log
	tail -n 1 $@.log
	touch $@

# Release 1.6's slots with every report of a channel taken by both of its
# classes must fail by the credit invariant, once a class takes its partner's count.
$(BUILD)/link_messages_any_slot.other_class: $(BUILD)/link_messages_any_slot
	! /usr/bin/time -f "link_messages_any_slot: %e s" $< > $@.log 2>&1
	grep 'invariant "no credit returned before delivery" failed' $@.log
	grep "fired\." $@.log
	grep -A 6 "^Status" $@.log
	tail -n 1 $@.log
	touch $@

# The release 1.3 credit rule must fail on the return-path outage, and only by
# the liveness property, so the counterexample is seen on every run.
$(BUILD)/link_messages_half_range.deadlock: $(BUILD)/link_messages_half_range
	! /usr/bin/time -f "link_messages_half_range: %e s" $< > $@.log 2>&1
	! grep "error trace for the error" $@.log
	grep 'liveness property "link drains" violated' $@.log
	grep -A 6 "^Status" $@.log
	tail -n 1 $@.log
	touch $@
