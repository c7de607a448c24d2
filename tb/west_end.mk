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

# Each seed also randomizes the register contents before the first reset
west-end: $(WEST_DIR)/obj/Vwest_end_tb
	@failed=0; \
	for seed in $(WEST_SEEDS); do \
	  log=$(WEST_DIR)/seed_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(WEST_DIR)/obj/Vwest_end_tb +verilator+seed+$$seed +verilator+rand+reset+2 +cycles=$(WEST_CYCLES) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q "^WEST END PASS" $$log && ! grep -q "%Error\|WEST END FAIL" $$log; then \
	    printf "seed %-4s pass  %6.1f s  %s\n" $$seed $$seconds "$$(grep '^WEST END' $$log)"; \
	  else \
	    printf "seed %-4s FAIL  %6.1f s  (%s)\n" $$seed $$seconds $$log; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

# MUTANTS
# Faults in the arbitration rule that the look-ahead check cannot see, since it
# shares the rule and the state with the design. Each line of the list is a
# name, an RTL file and a sed edit of it, and seed 1 must fail on every one.
WEST_MUTANTS ?= tests/cases/west_end_mutants.txt

.PHONY: west-end-mutants

west-end-mutants: $(WEST_RTL) tb/west_end_tb.sv $(WEST_MUTANTS)
	@failed=0; count=0; \
	while IFS='|' read -r name file edit; do \
	  count=$$((count + 1)); \
	  dir=$(WEST_DIR)/mutant_$$name; rm -rf $$dir; mkdir -p $$dir/src; \
	  cp $(WEST_RTL) $$dir/src/; \
	  sed -i "$$edit" $$dir/src/$$(basename $$file); \
	  if cmp -s $$file $$dir/src/$$(basename $$file); then \
	    echo "mutant $$name: the edit did not apply"; failed=1; continue; \
	  fi; \
	  $(MAKE) -s -f tb/west_end.mk $$dir/obj/Vwest_end_tb WEST_DIR=$$dir \
	    WEST_RTL="$(addprefix $$dir/src/,$(notdir $(WEST_RTL)))" > $$dir/make.log 2>&1 \
	    || { echo "mutant $$name: build failed ($$dir/make.log)"; failed=1; continue; }; \
	  $$dir/obj/Vwest_end_tb +verilator+seed+1 +verilator+rand+reset+2 +cycles=$(WEST_CYCLES) > $$dir/seed_1.log 2>&1; \
	  if grep -q "WEST END FAIL\|%Error" $$dir/seed_1.log; then \
	    echo "mutant $$name: rejected"; rm -rf $$dir/obj; \
	  else \
	    echo "mutant $$name: NOT rejected ($$dir/seed_1.log)"; failed=1; \
	  fi; \
	done < $(WEST_MUTANTS); \
	(( count > 0 )) || { echo "west-end-mutants: no mutant read"; exit 1; }; \
	exit $$failed
