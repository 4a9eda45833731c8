# Protocol models

BUILD   ?= $(abspath $(CURDIR)/../build/model)
MODELS  := link_messages tx_pipeline
THREADS := 4
LIMIT   := 300

RUMUR   := rumur --threads $(THREADS) --colour off --counterexample-trace diff
CC      := gcc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread

.PHONY: all run clean early-timeout no-stall-replay $(addprefix run-,$(MODELS))
.SECONDARY:

all: run

run: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@echo "model: generating $@"
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $@"
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Run one verifier; fail on an error, a timeout or a missing verdict.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@echo "model: running $* (limit $(LIMIT) s, $(THREADS) threads)"
	@rc=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	grep -E "states explored|cover|Status|error|states, " $(BUILD)/$*.log | tail -n 12; \
	if [ $$rc -eq 124 ]; then echo "model: $* did not finish in $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ]; then echo "model: $* FAILED (exit $$rc), see $(BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$*.log; then echo "model: $* gave no verdict"; exit 1; fi; \
	echo "model: $* passed"

# Repeat the retry request without waiting a round trip; this must fail.
$(BUILD)/early_timeout.m: link_messages.m | $(BUILD)
	sed 's/TIMEOUT_AFTER_RTT: true;/TIMEOUT_AFTER_RTT: false;/' $< > $@
	grep -q "TIMEOUT_AFTER_RTT: false;" $@

$(BUILD)/early_timeout.c: $(BUILD)/early_timeout.m
	$(RUMUR) --output $@ $<

early-timeout: $(BUILD)/early_timeout
	@echo "model: running link_messages with an early retry timeout (must fail)"
	@rc=0; timeout $(LIMIT) $< > $(BUILD)/early_timeout.log 2>&1 || rc=$$?; \
	grep -E "Assertion failed|violated|states, " $(BUILD)/early_timeout.log | head -n 4; \
	if [ $$rc -eq 0 ]; then echo "model: early timeout was not caught"; exit 1; fi; \
	if [ $$rc -eq 124 ]; then echo "model: early timeout run did not finish"; exit 1; fi; \
	echo "model: early timeout caught as expected"

# Drop the replay on a stalled acknowledge, which must leave a vanished flit unrecovered.
$(BUILD)/no_stall_replay.m: link_messages.m Makefile | $(BUILD)
	sed -e 's/STALL_REPLAY: true;/STALL_REPLAY: false;/' \
	    -e '/^cover "vanished flit replayed on a stall"/d' $< > $@
	grep -q "STALL_REPLAY: false;" $@

$(BUILD)/no_stall_replay.c: $(BUILD)/no_stall_replay.m
	$(RUMUR) --output $@ $<

no-stall-replay: $(BUILD)/no_stall_replay
	@echo "model: running link_messages without the stall replay (must fail)"
	@rc=0; timeout $(LIMIT) $< > $(BUILD)/no_stall_replay.log 2>&1 || rc=$$?; \
	grep -E "Assertion failed|failed|violated|deadlock|not hit|states, " $(BUILD)/no_stall_replay.log | head -n 4; \
	if [ $$rc -eq 124 ]; then echo "model: run without the stall replay did not finish"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "model: vanished flit was not caught"; exit 1; fi; \
	if ! grep -q -E "Assertion failed|invariant .* failed|liveness property .* violated|deadlock" \
	    $(BUILD)/no_stall_replay.log; then echo "model: run failed without finding the fault"; exit 1; fi; \
	echo "model: vanished flit caught as expected"

clean:
	rm -rf $(BUILD)
