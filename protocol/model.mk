# ============================================================================
# model.mk : Murphi model checks of the page protocol
# ============================================================================

PROTOCOL_DIR   := protocol
PROTOCOL_BUILD := build/protocol
RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  := 2
MODEL_TIMEOUT  := 300

# ============================================================================
# Expected failures of the earlier rule sets
# ============================================================================

MESSAGE_VARIANTS := 1 2 3 4 5 6 7 8 9 10 11
message_expect_1  := invariant "line writes land in the open page" failed
message_expect_2  := invariant "a page in DDR has a valid copy" failed
message_expect_3  := invariant "line writes land in the open page" failed
message_expect_4  := combined with data of an older transport block
message_expect_5  := spill reads a frame that its page no longer holds
message_expect_6  := deadlock
message_expect_7  := combined with data of an older transport block
message_expect_8  := combined with data that is not the latest
message_expect_9  := invariant "line writes land in the open page" failed
message_expect_10 := deadlock
message_expect_11 := combined with data of an older transport block

pipeline_expect_COMPARE0    := descriptor update lost
pipeline_expect_PORT_STALL0 := descriptor SRAM read and write at one edge

# ============================================================================
# Targets
# ============================================================================

MESSAGE_FAILS  := $(addprefix $(PROTOCOL_BUILD)/page_messages_v,$(addsuffix .fail,$(MESSAGE_VARIANTS)))
PIPELINE_FAILS := $(PROTOCOL_BUILD)/page_pipeline_COMPARE0.fail $(PROTOCOL_BUILD)/page_pipeline_PORT_STALL0.fail
MODEL_PASSES   := $(PROTOCOL_BUILD)/page_messages.pass $(PROTOCOL_BUILD)/page_pipeline.pass \
                  $(PROTOCOL_BUILD)/page_pipeline_COMPARE1.pass

.PHONY: model
model: $(MODEL_PASSES) $(MESSAGE_FAILS) $(PIPELINE_FAILS)
	@echo "MODEL PASS"

# every run is repeated on each call, because its figures go into the report
.PHONY: model_force
model_force:

$(PROTOCOL_BUILD):
	mkdir -p $@

# ============================================================================
# Sources with one constant changed
# ============================================================================

$(PROTOCOL_BUILD)/page_messages.m: $(PROTOCOL_DIR)/page_messages.m | $(PROTOCOL_BUILD)
	cp $< $@

$(PROTOCOL_BUILD)/page_pipeline.m: $(PROTOCOL_DIR)/page_pipeline.m | $(PROTOCOL_BUILD)
	cp $< $@

$(PROTOCOL_BUILD)/page_messages_v%.m: $(PROTOCOL_DIR)/page_messages.m | $(PROTOCOL_BUILD)
	sed 's/^  VARIANT : 0;$$/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;$$' $@

$(PROTOCOL_BUILD)/page_pipeline_COMPARE%.m: $(PROTOCOL_DIR)/page_pipeline.m | $(PROTOCOL_BUILD)
	sed 's/^  COMPARE    : [0-9];$$/  COMPARE    : $*;/' $< > $@
	grep -q '^  COMPARE    : $*;$$' $@

$(PROTOCOL_BUILD)/page_pipeline_PORT_STALL%.m: $(PROTOCOL_DIR)/page_pipeline.m | $(PROTOCOL_BUILD)
	sed 's/^  PORT_STALL : [0-9];$$/  PORT_STALL : $*;/' $< > $@
	grep -q '^  PORT_STALL : $*;$$' $@

# ============================================================================
# Verifiers
# ============================================================================

.SECONDARY:

$(PROTOCOL_BUILD)/%.c: $(PROTOCOL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(PROTOCOL_BUILD)/%.bin: $(PROTOCOL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

# A run must end inside the time limit with no error, deadlock or liveness
# failure. The timeout exit code (124) is reported as a failure.
$(PROTOCOL_BUILD)/%.pass: $(PROTOCOL_BUILD)/%.bin model_force
	@log=$(PROTOCOL_BUILD)/$*.log; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  echo "FAIL $*: exit $$status after $$seconds s, see $$log"; exit 1; \
	fi; \
	echo "pass $*: $$(grep -o '[0-9]* states, [0-9]* rules fired' $$log), $$seconds s"

# An earlier rule set must still fail, with its own error.
$(PROTOCOL_BUILD)/page_messages_v%.fail: $(PROTOCOL_BUILD)/page_messages_v%.bin model_force
	@log=$(PROTOCOL_BUILD)/page_messages_v$*.log; \
	timeout $(MODEL_TIMEOUT) ./$< > $$log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(message_expect_$*)' $$log; then \
	  echo "FAIL page_messages_v$*: exit $$status, expected '$(message_expect_$*)', see $$log"; exit 1; \
	fi; \
	echo "fails as expected page_messages_v$*: $(message_expect_$*)"

$(PROTOCOL_BUILD)/page_pipeline_%.fail: $(PROTOCOL_BUILD)/page_pipeline_%.bin model_force
	@log=$(PROTOCOL_BUILD)/page_pipeline_$*.log; \
	timeout $(MODEL_TIMEOUT) ./$< > $$log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(pipeline_expect_$*)' $$log; then \
	  echo "FAIL page_pipeline_$*: exit $$status, expected '$(pipeline_expect_$*)', see $$log"; exit 1; \
	fi; \
	echo "fails as expected page_pipeline_$*: $(pipeline_expect_$*)"
