# ============================================================================
# model.mk   Build and run the Murphi models
# ============================================================================

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

FORMAL_DIR     := formal
FORMAL_BUILD   := build/formal
RUMUR          ?= rumur
RUMUR_THREADS  ?= 2
RUMUR_FLAGS    := --threads $(RUMUR_THREADS) --deadlock-detection off
MODEL_CC       := cc -O2 -mcx16
MODEL_SECONDS  := 300
MODEL_MEMORY   := 16000000

MODEL_MESSAGES := $(FORMAL_DIR)/keycache_messages.m
MODEL_PIPELINE := $(FORMAL_DIR)/keycache_pipeline.m

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a name, its source, a sed expression applied to the source and
# the message that its verifier must print. "No error found." marks a run
# that must pass. A fault variant is selected through the FAULT constant or
# a size constant, never through a separate source.

MODEL_FAULT_SED = s/^  FAULT    : 0;/  FAULT    : $(1);/
MODEL_UNCHANGED := s/^//

MODEL_RUNS :=

define model_run
MODEL_RUNS += $(1)
MODEL_SOURCE_$(1) := $(2)
MODEL_SED_$(1)    := $(3)
MODEL_EXPECT_$(1) := $(4)
endef

MODEL_ONE_LANE := s/^  CREDITS  : 1;/  CREDITS  : 2;/;s/^  LANES    : 2;/  LANES    : 1;/;s/^  SPIS     : 2;/  SPIS     : 3;/;s/^  INDEXES  : 1;/  INDEXES  : 2;/;s/^  SLOTS    : 1;/  SLOTS    : 2;/

$(eval $(call model_run,messages_two_lanes,$(MODEL_MESSAGES),$(MODEL_UNCHANGED),No error found.))
$(eval $(call model_run,messages_one_lane,$(MODEL_MESSAGES),$(MODEL_ONE_LANE),No error found.))
$(eval $(call model_run,pipeline,$(MODEL_PIPELINE),$(MODEL_UNCHANGED),No error found.))

$(eval $(call model_run,messages_fault01,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,1),a hitting entry holds the key of the current master key))
$(eval $(call model_run,messages_fault02,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,2),a hitting entry holds the key of the current master key))
$(eval $(call model_run,messages_fault04,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,4),key derived from a retired master key))
$(eval $(call model_run,messages_fault05,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,5),derivation uses another master key than the one current at lookup))
$(eval $(call model_run,messages_fault06,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,6),a hitting entry holds the key of the current master key))
$(eval $(call model_run,messages_fault07,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,7),derivation uses another master key than the one current at lookup))
$(eval $(call model_run,messages_fault08,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,8),derivation uses another master key than the one current at lookup))
$(eval $(call model_run,messages_fault09,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,9),IV repeats under a live master key))
$(eval $(call model_run,messages_fault10,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,10),IV repeats under a live master key))
$(eval $(call model_run,messages_fault11,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,11),miss queue overflow))
$(eval $(call model_run,messages_fault12,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,12),no packet is left waiting))
$(eval $(call model_run,messages_fault13,$(MODEL_MESSAGES),$(call MODEL_FAULT_SED,13),dispatch queue overflow))
$(eval $(call model_run,messages_missq_short,$(MODEL_MESSAGES),s/^  MISSQ    : LANES \* CREDITS;/  MISSQ    : LANES * CREDITS - 1;/,miss queue overflow))

$(eval $(call model_run,pipeline_fault01,$(MODEL_PIPELINE),$(call MODEL_FAULT_SED,1),a hitting entry holds the key of the current master key))
$(eval $(call model_run,pipeline_fault02,$(MODEL_PIPELINE),$(call MODEL_FAULT_SED,2),a hitting entry holds the key of the current master key))
$(eval $(call model_run,pipeline_fault03,$(MODEL_PIPELINE),$(call MODEL_FAULT_SED,3),hit key reaches the lane port later than the limit))
$(eval $(call model_run,pipeline_fault04,$(MODEL_PIPELINE),$(call MODEL_FAULT_SED,4),key derived from a retired master key))
$(eval $(call model_run,pipeline_fault06,$(MODEL_PIPELINE),$(call MODEL_FAULT_SED,6),a hitting entry holds the key of the current master key))
$(eval $(call model_run,pipeline_fields_short,$(MODEL_PIPELINE),s/^  FIELDSQ  : 4;/  FIELDSQ  : 2;/,fields queue overflow))
$(eval $(call model_run,pipeline_skid_short,$(MODEL_PIPELINE),s/^  SKID     : 2;/  SKID     : 1;/,lookup waits beyond the port and skid registers))
$(eval $(call model_run,pipeline_no_gap,$(MODEL_PIPELINE),s/^  DERIVE   : 5;/  DERIVE   : 2;/;s/^  BURST    : 4;/  BURST    : 8;/;s/^  CREDITS  : 4;/  CREDITS  : 8;/;s/^  FIELDSQ  : 4;/  FIELDSQ  : 8;/;s/^  MISSQ    : 4;/  MISSQ    : 8;/,lookup waits beyond the port and skid registers))

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

.PHONY: model model-clean
.SECONDARY: $(foreach r,$(MODEL_RUNS),$(FORMAL_BUILD)/$(r).m $(FORMAL_BUILD)/$(r).c $(FORMAL_BUILD)/$(r).bin)

$(FORMAL_BUILD):
	mkdir -p $@

$(FORMAL_BUILD)/%.m: $(MODEL_MESSAGES) $(MODEL_PIPELINE) $(FORMAL_DIR)/model.mk | $(FORMAL_BUILD)
	sed -e '$(MODEL_SED_$*)' $(MODEL_SOURCE_$*) > $@
	@if [ "$(MODEL_SED_$*)" != "$(MODEL_UNCHANGED)" ] && cmp -s $@ $(MODEL_SOURCE_$*); then \
	  echo "$@: the variant's sed expression changed nothing"; rm -f $@; exit 1; fi

$(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(FORMAL_BUILD)/%.bin: $(FORMAL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits non-zero when it finds an error, which a fault variant
# must do, so the exit code is kept in the log and judged by the check below.
$(FORMAL_BUILD)/%.log: $(FORMAL_BUILD)/%.bin
	( ulimit -v $(MODEL_MEMORY); /usr/bin/time -f "elapsed %e s" \
	  timeout $(MODEL_SECONDS) ./$< ; echo "exit $$?" ) > $@ 2>&1 || true

model: $(foreach r,$(MODEL_RUNS),$(FORMAL_BUILD)/$(r).log)
	@failed=0; \
	$(foreach r,$(MODEL_RUNS), \
	  if grep -q -F "$(MODEL_EXPECT_$(r))" $(FORMAL_BUILD)/$(r).log \
	     && { [ "$(MODEL_EXPECT_$(r))" != "No error found." ] \
	          || grep -q "^exit 0" $(FORMAL_BUILD)/$(r).log; }; then \
	    if [ "$(MODEL_EXPECT_$(r))" = "No error found." ]; then verdict=passes; else verdict=caught; fi; \
	    printf '%-24s %-8s %s\n' $(r) $$verdict "$$(grep -o '[0-9]* states' $(FORMAL_BUILD)/$(r).log | tail -1), $$(grep -o 'elapsed .*' $(FORMAL_BUILD)/$(r).log)"; \
	  else \
	    printf '%-24s %-8s %s\n' $(r) FAILED "expected: $(MODEL_EXPECT_$(r))"; failed=1; \
	  fi;) \
	exit $$failed

model-clean:
	rm -rf $(FORMAL_BUILD)

# Leave the including makefile's default goal as it was.
ifeq ($(words $(MAKEFILE_LIST)),1)
.DEFAULT_GOAL := model
else
.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
endif
