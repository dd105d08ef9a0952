SHELL := /bin/bash
BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
MEMORY_LIMIT_KB := 8000000
CFLAGS := -O2 -mcx16

# RUNS
# Each run is a model with some of its constants overridden (NAME=VALUE).
CHECKS := link_reset link_both link_deep link_withdraw link_deep_reset link_drop_guard \
          link_down_retrain tx_pipeline

link_reset.model := retry_link
link_reset.set :=

link_both.model := retry_link
link_both.set := DATA_FROM_B=true RESETS=0 SEQ_MOD=3 WINDOW=2 BOUND_DOWN_ERRORS=true DOWN_ERRORS=0

link_deep.model := retry_link
link_deep.set := CHAN_DEPTH=2 RESETS=1 SEQ_MOD=3 WINDOW=2

link_withdraw.model := retry_link
link_withdraw.set := CHAN_DEPTH=3 RESETS=0 SEQ_MOD=2 WINDOW=1 BOUND_DOWN_ERRORS=true DOWN_ERRORS=1

link_deep_reset.model := retry_link
link_deep_reset.set := CHAN_DEPTH=3 RESETS=1 SEQ_MOD=2 WINDOW=1 BOUND_DOWN_ERRORS=true DOWN_ERRORS=0

link_drop_guard.model := retry_link
link_drop_guard.set := CHAN_DEPTH=3 RESETS=0 SEQ_MOD=2 WINDOW=1 BOUND_DOWN_ERRORS=true DOWN_ERRORS=0 DROPS=1

link_down_retrain.model := retry_link
link_down_retrain.set := CHAN_DEPTH=3 RESETS=0 SEQ_MOD=2 WINDOW=1 BOUND_DOWN_ERRORS=true DOWN_ERRORS=1 RETRAINS=1

tx_pipeline.model := tx_pipeline
tx_pipeline.set :=

# COUNTEREXAMPLES
# Each must fail with one of the given messages, so the models keep finding
# them. With two threads the first error found can differ from run to run.
MISALIGNED := settled link agrees on tiles|tile taken out of order|flit taken from another tile
STALE_ACK := acknowledgement outside the window|flit released that the far receiver did not take
COUNTEREXAMPLES := cex_header_crc cex_reset_no_drop cex_silent_reset cex_pattern_in_train \
                   cex_train_kept cex_error_kept cex_error_no_guard cex_train_no_guard \
                   cex_reset_no_guard cex_drop_no_guard cex_new_during_read

cex_header_crc.model := retry_link
cex_header_crc.set := HEADER_NEEDS_CRC=false
cex_header_crc.expect := flit released that the far receiver did not take

cex_reset_no_drop.model := retry_link
cex_reset_no_drop.set := RESET_DROPS_LINK=false
cex_reset_no_drop.expect := $(MISALIGNED)

cex_silent_reset.model := retry_link
cex_silent_reset.set := TRAIN_FIRST=false
cex_silent_reset.expect := flit released that the far receiver did not take|$(MISALIGNED)

cex_pattern_in_train.model := retry_link
cex_pattern_in_train.set := IGNORE_WHILE_TRAIN=false
cex_pattern_in_train.expect := $(MISALIGNED)

cex_train_kept.model := retry_link
cex_train_kept.set := FORGET_ON_TRAIN=false
cex_train_kept.expect := $(MISALIGNED)

cex_error_kept.model := retry_link
cex_error_kept.set := FORGET_ON_ERROR=false
cex_error_kept.expect := $(MISALIGNED)

cex_error_no_guard.model := retry_link
cex_error_no_guard.set := $(link_withdraw.set) WITHDRAW_GUARD=false DROP_GUARD=false
cex_error_no_guard.expect := $(STALE_ACK)|$(MISALIGNED)

cex_train_no_guard.model := retry_link
cex_train_no_guard.set := $(link_deep_reset.set) WITHDRAW_GUARD=false DROP_GUARD=false
cex_train_no_guard.expect := $(STALE_ACK)|$(MISALIGNED)

cex_reset_no_guard.model := retry_link
cex_reset_no_guard.set := $(link_deep_reset.set) RESET_GUARD=false
cex_reset_no_guard.expect := $(STALE_ACK)|$(MISALIGNED)

cex_drop_no_guard.model := retry_link
cex_drop_no_guard.set := $(link_drop_guard.set) DROP_GUARD=false
cex_drop_no_guard.expect := $(STALE_ACK)|$(MISALIGNED)

cex_new_during_read.model := tx_pipeline
cex_new_during_read.set := NEW_WAITS_FOR_READ=false
cex_new_during_read.expect := two flits sent in one cycle

.PHONY: all counterexamples tools clean
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=$(BUILD)/%.pass)
	@cat $^

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.found)
	@cat $^

tools:
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "gcc not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "timeout not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# SOURCE WITH OVERRIDES
$(BUILD)/%.m: $$($$*.model).m Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name:\) *[^;]*;/\1 $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

# VERIFIER
$(BUILD)/%: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@.c $<
	gcc $(CFLAGS) -o $@ $@.c -lpthread

# CHECK RUN
$(BUILD)/%.pass: $(BUILD)/% tools
	rm -f $@
	status=0; ( ulimit -v $(MEMORY_LIMIT_KB); timeout $(TIME_LIMIT) $< ) > $<.out 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: did not finish in $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.out; then \
	  grep -A2 "error trace for" $<.out; echo "$*: FAILED, see $<.out"; exit 1; fi
	printf '%-22s pass  %s\n' $* "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $<.out | tail -1)" > $@

# COUNTEREXAMPLE RUN
$(BUILD)/%.found: $(BUILD)/% tools
	rm -f $@
	status=0; ( ulimit -v $(MEMORY_LIMIT_KB); timeout $(TIME_LIMIT) $< ) > $<.out 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: did not finish in $(TIME_LIMIT) s"; exit 1; fi; \
	if ! grep -A2 "error trace for" $<.out | grep -Eq "$($*.expect)"; then \
	  echo "$*: expected failure not found, see $<.out"; exit 1; fi
	printf '%-22s %s, %s\n' $* "$$(grep -A2 'error trace for' $<.out | tail -1 | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')" \
	  "$$(grep -o '[0-9]* states' $<.out | tail -1)" > $@

clean:
	rm -rf $(BUILD)
