SHELL := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
WEST_DIR   ?= build/west_end
WEST_JOBS  ?= 4
WEST_SEEDS ?= 1 2 3 4
WEST_CYCLES ?= 1000000

WEST_RTL   = rtl/common/clock_gate.sv rtl/top/link_fifo.sv rtl/top/link_credit_return.sv rtl/top/ingress_port.sv \
             rtl/top/round_robin_pick.sv rtl/top/ingress_steering.sv rtl/top/slice_input_mux.sv
WEST_CELLS = tb/models/kit_cells.vlt $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WEST_FLAGS = --binary --timing --assert -j $(WEST_JOBS) -Wno-fatal

.PHONY: west-end

$(WEST_DIR)/obj/Vwest_end_tb: $(WEST_RTL) tb/west_end_tb.sv
	@mkdir -p $(WEST_DIR)
	verilator $(WEST_FLAGS) --top-module west_end_tb --Mdir $(WEST_DIR)/obj \
	  $(WEST_CELLS) $(WEST_RTL) tb/west_end_tb.sv > $(WEST_DIR)/build.log 2>&1 || (tail -40 $(WEST_DIR)/build.log; false)

# SEEDS
# One target a seed, so that make -j runs them side by side. Each seed also
# randomizes the register contents before the first reset.
WEST_SEED_RUNS = $(addprefix west-seed-,$(WEST_SEEDS))
.PHONY: $(WEST_SEED_RUNS)

$(WEST_SEED_RUNS): west-seed-%: $(WEST_DIR)/obj/Vwest_end_tb
	@log=$(WEST_DIR)/seed_$*.log; rm -f $(WEST_DIR)/seed_$*.verdict; \
	start=$$(date +%s.%N); \
	$(WEST_DIR)/obj/Vwest_end_tb +verilator+seed+$* +verilator+rand+reset+2 +cycles=$(WEST_CYCLES) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if grep -q "^WEST END PASS" $$log && ! grep -q "%Error\|WEST END FAIL" $$log; then \
	  printf "seed %-4s pass  %6.1f s  %s\n" $* $$seconds "$$(grep '^WEST END' $$log)" | tee $(WEST_DIR)/seed_$*.verdict; \
	else \
	  printf "seed %-4s FAIL  %6.1f s  (%s)\n" $* $$seconds $$log | tee $(WEST_DIR)/seed_$*.verdict; \
	fi

west-end: $(WEST_SEED_RUNS)
	@(( $(words $(WEST_SEEDS)) > 0 )) || { echo "west-end: no seed given"; exit 1; }; \
	failed=0; \
	for seed in $(WEST_SEEDS); do \
	  grep -q " pass " $(WEST_DIR)/seed_$$seed.verdict 2>/dev/null || failed=1; \
	done; \
	test $$failed = 0

# MUTANTS
# Faults in the arbitration rule that the look-ahead check cannot see, since it
# shares the rule and the state with the design. Each line of the list is a
# name, an RTL file and a sed edit of it, and seed 1 must fail on every one.
WEST_MUTANTS ?= tests/cases/west_end_mutants.txt

# One target a mutant, side by side under make -j; the summary reads their
# verdicts, so a mutant that did not run counts as a failure.
WEST_MUTANT_NAMES = $(shell cut -d'|' -f1 $(WEST_MUTANTS))
WEST_MUTANT_RUNS = $(addprefix west-mutant-,$(WEST_MUTANT_NAMES))
.PHONY: west-end-mutants $(WEST_MUTANT_RUNS)

$(WEST_MUTANT_RUNS): west-mutant-%: $(WEST_RTL) tb/west_end_tb.sv $(WEST_MUTANTS)
	@name=$*; dir=$(WEST_DIR)/mutant_$$name; rm -rf $$dir; mkdir -p $$dir/src; \
	IFS='|' read -r _ file edit < <(grep "^$$name|" $(WEST_MUTANTS)); \
	cp $(WEST_RTL) $$dir/src/; \
	sed -i "$$edit" $$dir/src/$$(basename $$file); \
	if cmp -s $$file $$dir/src/$$(basename $$file); then \
	  verdict="the edit did not apply"; \
	elif ! $(MAKE) -s -f tb/west_end.mk $$dir/obj/Vwest_end_tb WEST_DIR=$$dir \
	    WEST_RTL="$(addprefix $$dir/src/,$(notdir $(WEST_RTL)))" > $$dir/make.log 2>&1; then \
	  verdict="build failed ($$dir/make.log)"; \
	else \
	  $$dir/obj/Vwest_end_tb +verilator+seed+1 +verilator+rand+reset+2 +cycles=$(WEST_CYCLES) > $$dir/seed_1.log 2>&1; \
	  if grep -q "WEST END FAIL\|%Error" $$dir/seed_1.log; then \
	    verdict="rejected"; rm -rf $$dir/obj; \
	  else \
	    verdict="NOT rejected ($$dir/seed_1.log)"; \
	  fi; \
	fi; \
	echo "mutant $$name: $$verdict" | tee $$dir/verdict

west-end-mutants: $(WEST_MUTANT_RUNS)
	@(( $(words $(WEST_MUTANT_NAMES)) > 0 )) || { echo "west-end-mutants: no mutant read"; exit 1; }; \
	failed=0; \
	for name in $(WEST_MUTANT_NAMES); do \
	  grep -q ": rejected$$" $(WEST_DIR)/mutant_$$name/verdict 2>/dev/null || failed=1; \
	done; \
	test $$failed = 0
