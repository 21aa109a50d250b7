BUILD ?= ../build/models
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS = link_messages link_messages_faults link_retry

.PHONY: model
model: $(MODELS:%=$(BUILD)/%.log)

# The message model runs twice, once with resets and no channel faults as written, once with faults and no resets.
$(BUILD)/link_messages_faults.m: link_messages.m
	mkdir -p $(BUILD)
	sed -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 0;/' -e 's/^  MAX_FAULTS: 0;/  MAX_FAULTS: 2;/' $< > $@
	grep -q '^  MAX_RESETS: 0;' $@
	grep -q '^  MAX_FAULTS: 2;' $@

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

# A run that finds an error, is cut off by the time limit, or ends without its verdict fails.
$(BUILD)/%.log: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	grep 'states, ' $@.part
	mv $@.part $@
