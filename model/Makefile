# Murphi models of the link protocol, checked with rumur outside CI

BUILD ?= ../build/model
THREADS ?= 4
MODELS := link_messages tx_scheduler

.PHONY: model
model: $(MODELS:%=$(BUILD)/%.run)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

# No -march=native: the compiler miscompiles the verifier with it.
$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.run: $(BUILD)/%
	/usr/bin/time -f "$*: %e s" $< > $@.log 2>&1 || (tail -n 40 $@.log; exit 1)
	grep -A 3 "^Status" $@.log
	tail -n 1 $@.log
	touch $@
