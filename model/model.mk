MODEL_BUILD := build/model
RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection stuck --threads 2
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

# BUILD AND RUN
# The verifier exits non-zero on an error, a deadlock or a cover that is never
# reached. The log is kept for the state count and the trace.
define model_check
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

model:
	$(call model_check,messages,model/messages.m)
	$(call model_check,pipeline,model/pipeline.m)

# FAULT VARIANTS
# Each variant turns one rule of the design off and must fail with the named
# message. A substitution that matches nothing leaves the model unchanged and
# fails the target.
model_set = -e 's/^\( *$(1) *:\) *[^;]*;/\1 $(2);/'

define model_fault
	mkdir -p $(MODEL_BUILD)
	sed $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/$(1).log
	@echo '$(1): fails as expected with "$(4)"'
endef

model-faults:
	$(call model_fault,no_sender_rule,messages,$(call model_set,SENDER_RULE,false) $(call model_set,SHARE_CHECK,false) \
	    $(call model_set,SLOTS,2) $(call model_set,SHARE,2) $(call model_set,BLOCKS,4) \
	    $(call model_set,POSITIONS,4) $(call model_set,CORE_RESET,false),deadlock)
	$(call model_fault,reset_release_skew,messages,$(call model_set,FREE_RELEASE,true),ingress credits are conserved)
	$(call model_fault,repeat_open_block,messages,$(call model_set,BLOCKS,2),result mixes contributions of two blocks)
	$(call model_fault,no_forward,pipeline,$(call model_set,FORWARD,false),row sum differs from its contributions)
	$(call model_fault,fresh_per_slot,pipeline,$(call model_set,FRESH_PER_ROW,false),row read that no write of its block produced)
	$(call model_fault,late_tracker_update,pipeline,$(call model_set,SAME_STAGE_ALLOC,false),a block holds at most one slot)
	$(call model_fault,mxfp8_tail_late,pipeline,$(call model_set,WAIT_FOR_TAIL,false),row sum differs from its contributions)
