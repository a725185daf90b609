# ============================================================================
# Makefile : protocol model checks
# ============================================================================

BUILD   ?= $(CURDIR)/../build/model
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MESSAGES := $(CURDIR)/kangra_messages.m
PIPELINE := $(CURDIR)/kangra_pipeline.m

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

revised  = -e 's/^\( *REVISED *\): false;/\1: true;/'
credits  = -e 's/^\( *CREDIT_COUNT *\): [0-9]*;/\1: $(1);/'
rule_off = -e 's/^\( *$(1) *\): true;/\1: false;/'

CHECKS := messages_base messages_revised \
          pipeline_base_1 pipeline_base_2 pipeline_revised_1 pipeline_revised_2

$(BUILD)/messages_base.pass:      SOURCE = $(MESSAGES)
$(BUILD)/messages_revised.pass:   SOURCE = $(MESSAGES)
$(BUILD)/messages_revised.pass:   EDITS  = $(revised)
$(BUILD)/pipeline_base_1.pass:    SOURCE = $(PIPELINE)
$(BUILD)/pipeline_base_1.pass:    EDITS  = $(call credits,1)
$(BUILD)/pipeline_base_2.pass:    SOURCE = $(PIPELINE)
$(BUILD)/pipeline_base_2.pass:    EDITS  = $(call credits,2)
$(BUILD)/pipeline_revised_1.pass: SOURCE = $(PIPELINE)
$(BUILD)/pipeline_revised_1.pass: EDITS  = $(revised) $(call credits,1)
$(BUILD)/pipeline_revised_2.pass: SOURCE = $(PIPELINE)
$(BUILD)/pipeline_revised_2.pass: EDITS  = $(revised) $(call credits,2)

# Each earlier rule, restored alone, must make its model fail.
FAULTS := messages_queued messages_cancel messages_generation messages_last_burst \
          messages_completion pipeline_queued pipeline_own pipeline_kill_beat \
          pipeline_kill_credit pipeline_last_burst pipeline_generation pipeline_completion

$(BUILD)/messages_queued.fail:      SOURCE = $(MESSAGES)
$(BUILD)/messages_queued.fail:      EDITS  = $(call rule_off,POISON_WAITS_FOR_QUEUED)
$(BUILD)/messages_cancel.fail:      SOURCE = $(MESSAGES)
$(BUILD)/messages_cancel.fail:      EDITS  = $(call rule_off,CANCEL_LEAVES_COUNT)
$(BUILD)/messages_generation.fail:  SOURCE = $(MESSAGES)
$(BUILD)/messages_generation.fail:  EDITS  = $(call rule_off,GENERATION_CHECK)
$(BUILD)/messages_last_burst.fail:  SOURCE = $(MESSAGES)
$(BUILD)/messages_last_burst.fail:  EDITS  = $(call rule_off,LAST_BURST_FLAG)
$(BUILD)/messages_completion.fail:  SOURCE = $(MESSAGES)
$(BUILD)/messages_completion.fail:  EDITS  = $(call rule_off,COMPLETION_AFTER_RELEASE)
$(BUILD)/pipeline_queued.fail:      SOURCE = $(PIPELINE)
$(BUILD)/pipeline_queued.fail:      EDITS  = $(call credits,1) $(call rule_off,POISON_WAITS_FOR_QUEUED)
$(BUILD)/pipeline_own.fail:         SOURCE = $(PIPELINE)
$(BUILD)/pipeline_own.fail:         EDITS  = $(call rule_off,POISON_WAITS_FOR_OWN)
$(BUILD)/pipeline_kill_beat.fail:   SOURCE = $(PIPELINE)
$(BUILD)/pipeline_kill_beat.fail:   EDITS  = $(revised) $(call rule_off,KILL_BLOCKED_AFTER_FIRST_BEAT)
$(BUILD)/pipeline_kill_credit.fail: SOURCE = $(PIPELINE)
$(BUILD)/pipeline_kill_credit.fail: EDITS  = $(revised) $(call rule_off,KILL_RETURNS_CREDIT)
$(BUILD)/pipeline_last_burst.fail:  SOURCE = $(PIPELINE)
$(BUILD)/pipeline_last_burst.fail:  EDITS  = $(call rule_off,LAST_BURST_FLAG)
$(BUILD)/pipeline_generation.fail:  SOURCE = $(PIPELINE)
$(BUILD)/pipeline_generation.fail:  EDITS  = $(call rule_off,GENERATION_CHECK)
$(BUILD)/pipeline_completion.fail:  SOURCE = $(PIPELINE)
$(BUILD)/pipeline_completion.fail:  EDITS  = $(call credits,2) $(call rule_off,COMPLETION_AFTER_RELEASE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model faults clean

model: $(CHECKS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.pass: $(MESSAGES) $(PIPELINE) | $(BUILD)
	sed -e '' $(EDITS) $(SOURCE) > $(BUILD)/$*.m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	/usr/bin/time -f "$* took %e s" $(BUILD)/$* > $(BUILD)/$*.log 2>&1 \
	  || { grep -v "states explored" $(BUILD)/$*.log | tail -n 40; exit 1; }
	grep -h "states, \| took " $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

# The verifier exits non-zero on its first error, which these runs expect.
$(BUILD)/%.fail: $(MESSAGES) $(PIPELINE) | $(BUILD)
	sed -e '' $(EDITS) $(SOURCE) > $(BUILD)/$*.m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -h -m 1 "Assertion failed\|invariant\|deadlock" $(BUILD)/$*.log \
	  | sed 's/^[[:space:]]*/$*: /'
	touch $@

clean:
	rm -rf $(BUILD)
