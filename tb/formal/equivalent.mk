SHELL := /bin/bash
FORMAL_DIR ?= build/formal
EQUIVALENT_DIR = $(FORMAL_DIR)/equivalent
HARNESS_DIR = tb/formal/equivalent

GROUP_OPEN_FILES = rtl/common/clock_gate.sv tb/formal/icg_model.sv rtl/common/sync_2ff.sv \
                   rtl/slice/slice_config.sv rtl/slice/block_tracker.sv \
                   $(HARNESS_DIR)/group_open.sv $(HARNESS_DIR)/group_open.sby
OLDER_SAME_FILES = rtl/common/clock_gate.sv tb/formal/icg_model.sv rtl/slice/leading_one.sv \
                   rtl/slice/lfsr_lane.sv rtl/slice/requant_lane.sv rtl/slice/requantizer.sv \
                   $(HARNESS_DIR)/older_same.sv $(HARNESS_DIR)/older_same.sby
FREE_GROUP_FILES = rtl/common/sync_2ff.sv rtl/slice/slice_config.sv \
                   $(HARNESS_DIR)/free_group.sv $(HARNESS_DIR)/free_group.sby
PICK_GRANT_FILES = rtl/top/round_robin_pick.sv $(HARNESS_DIR)/pick_grant.sv $(HARNESS_DIR)/pick_grant.sby

.PHONY: equivalent-proofs equivalent-negative \
        group-open-proof older-same-proof free-group-proof pick-grant-proof \
        group-open-negative older-same-negative free-group-cover free-group-negative pick-grant-negative

# SBY RUN
# Arguments: run name, sby file, task, sources. The log is $(EQUIVALENT_DIR)/NAME/TASK.log.
define sby_prepare
rm -rf $(EQUIVALENT_DIR)/$(1)
mkdir -p $(EQUIVALENT_DIR)/$(1)/src
cp $(4) $(EQUIVALENT_DIR)/$(1)/src/
endef

define sby_run
cd $(EQUIVALENT_DIR)/$(1)/src && sby -f -d ../$(3) $(2) $(3) > ../$(3).log 2>&1 || true
endef

# Arguments: run name, task, assertion count, name of the equivalence assertion
define judge_proof
@log=$(EQUIVALENT_DIR)/$(1)/$(2).log; model=$(EQUIVALENT_DIR)/$(1)/$(2)/model/design_smt2.smt2; \
if grep -q "DONE (PASS" $$log && grep -q "successful proof by k-induction" $$log && \
   [ "$$(grep -c '^; yosys-smt2-assert ' $$model)" -eq $(3) ] && grep -q '$(4)' $$model; then \
  echo "$(1): proved, assertions $(3)"; \
else \
  tail -20 $$log; echo "$(1): FAIL"; exit 1; \
fi
endef

# Arguments: run name, task, name of the assertion that must fail
define judge_negative
@log=$(EQUIVALENT_DIR)/$(1)/$(2).log; \
if grep -q "DONE (FAIL" $$log && grep -q "Assert failed in .*$(3)" $$log; then \
  echo "$(1): counterexample to $(3), as expected"; \
else \
  tail -20 $$log; echo "$(1): FAIL, no counterexample to $(3)"; exit 1; \
fi
endef

# Arguments: run name, file, sed edit. The edit is made on the copy in src.
define edit_copy
sed -i '$(3)' $(EQUIVALENT_DIR)/$(1)/src/$(notdir $(2))
@if cmp -s $(2) $(EQUIVALENT_DIR)/$(1)/src/$(notdir $(2)); then \
  echo "$(1): the edit of $(2) did not apply"; exit 1; \
fi
endef

# PROOFS
equivalent-proofs: group-open-proof older-same-proof free-group-proof pick-grant-proof

group-open-proof: $(GROUP_OPEN_FILES)
	$(call sby_prepare,group_open_prove,,,$(GROUP_OPEN_FILES))
	$(call sby_run,group_open_prove,group_open.sby,prove)
	$(call judge_proof,group_open_prove,prove,33,group_open_equal)

older-same-proof: $(OLDER_SAME_FILES)
	$(call sby_prepare,older_same_prove,,,$(OLDER_SAME_FILES))
	$(call sby_run,older_same_prove,older_same.sby,prove)
	$(call judge_proof,older_same_prove,prove,3,read_go_equal)

free-group-proof: $(FREE_GROUP_FILES)
	$(call sby_prepare,free_group_prove,,,$(FREE_GROUP_FILES))
	$(call sby_run,free_group_prove,free_group.sby,prove)
	$(call judge_proof,free_group_prove,prove,1,free_group_equal)

pick-grant-proof: $(PICK_GRANT_FILES)
	$(call sby_prepare,pick_grant_prove,,,$(PICK_GRANT_FILES))
	$(call sby_run,pick_grant_prove,pick_grant.sby,prove)
	$(call judge_proof,pick_grant_prove,prove,2,pick_grant_equal)

# NEGATIVE RUNS
# Each argument is checked again with its premise removed, and the equivalence
# assertion must then fail. The cover shows that a free command is reached
# under the ring clock limit of the proof.
equivalent-negative: group-open-negative older-same-negative free-group-cover free-group-negative \
                     pick-grant-negative

# Group enabled on any count up to 64, zero included
group-open-negative: $(GROUP_OPEN_FILES)
	$(call sby_prepare,group_open_negative,,,$(GROUP_OPEN_FILES))
	$(call edit_copy,group_open_negative,rtl/slice/slice_config.sv,s/hold_data\[7\] && write_expected != 7.d0 && /hold_data[7] \&\& /)
	$(call sby_run,group_open_negative,group_open.sby,bmc)
	$(call judge_negative,group_open_negative,bmc,group_open_equal)

# Read issued without an occupied entry, in the design and in the mutant form
older-same-negative: $(OLDER_SAME_FILES)
	$(call sby_prepare,older_same_negative,,,$(OLDER_SAME_FILES))
	$(call edit_copy,older_same_negative,rtl/slice/requantizer.sv,s/assign read_go      = occupied\[read_entry\] && /assign read_go      = /)
	$(call edit_copy,older_same_negative,$(HARNESS_DIR)/older_same.sv,s/assign read_go_mutant    = occupied\[read_entry\] && /assign read_go_mutant    = /)
	$(call sby_run,older_same_negative,older_same.sby,bmc)
	$(call judge_negative,older_same_negative,bmc,read_go_equal)

free-group-cover: $(FREE_GROUP_FILES)
	$(call sby_prepare,free_group_cover,,,$(FREE_GROUP_FILES))
	$(call sby_run,free_group_cover,free_group.sby,cover)
	@log=$(EQUIVALENT_DIR)/free_group_cover/cover.log; \
	if grep -q "DONE (PASS" $$log && grep -q "reached cover statement .*free_command" $$log; then \
	  echo "free_group_cover: free command reached"; \
	else \
	  tail -20 $$log; echo "free_group_cover: FAIL, free command not reached"; exit 1; \
	fi

# Ring clock free to toggle in every step
free-group-negative: $(FREE_GROUP_FILES)
	$(call sby_prepare,free_group_negative,,,$(FREE_GROUP_FILES))
	$(call sby_run,free_group_negative,free_group.sby,fast_ring)
	$(call judge_negative,free_group_negative,fast_ring,free_group_equal)

# Bit 1 of masked_grant tied to 0 in the mutant form instead of bit 0
pick-grant-negative: $(PICK_GRANT_FILES)
	$(call sby_prepare,pick_grant_negative,,,$(PICK_GRANT_FILES))
	$(call edit_copy,pick_grant_negative,$(HARNESS_DIR)/pick_grant.sv,s/(masked_grant \& ~WIDTH.(1))/(masked_grant \& ~WIDTH'"'"'(2))/)
	$(call sby_run,pick_grant_negative,pick_grant.sby,bmc)
	$(call judge_negative,pick_grant_negative,bmc,pick_grant_equal)
