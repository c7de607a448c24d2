SHELL := /bin/bash
FORMAL_DIR ?= build/formal
FORMAL_RTL  = rtl/common/clock_gate.sv rtl/top/link_fifo.sv rtl/top/link_credit_return.sv rtl/top/round_robin_pick.sv \
              rtl/top/ingress_port.sv rtl/top/ingress_steering.sv
FORMAL_HARNESS = tb/formal/icg_model.sv tb/formal/lookahead_top.sv tb/formal/lookahead.sby

# Each line of the mutant list is a name, an RTL file and a sed edit of it
LOOKAHEAD_MUTANTS ?= tests/cases/lookahead_mutants.txt

.PHONY: lookahead-proof lookahead-mutants

# PROOF
# The registered grant equals the arbitration of the current heads, pointer
# and lock in every state reachable after a core reset, by k-induction
lookahead-proof: $(FORMAL_RTL) $(FORMAL_HARNESS)
	@mkdir -p $(FORMAL_DIR)/lookahead/src
	cp $(FORMAL_RTL) $(FORMAL_HARNESS) $(FORMAL_DIR)/lookahead/src/
	cd $(FORMAL_DIR)/lookahead/src && sby -f -d ../prove lookahead.sby prove > ../prove.log 2>&1 || true
	@if grep -q "DONE (PASS" $(FORMAL_DIR)/lookahead/prove.log && \
	    grep -q "successful proof by k-induction" $(FORMAL_DIR)/lookahead/prove.log && \
	    [ "$$(grep -c '^; yosys-smt2-assert ' $(FORMAL_DIR)/lookahead/prove/model/design_smt2.smt2)" -eq 8 ]; then \
	  echo "lookahead-proof: proved, 8 assertions"; \
	else \
	  tail -20 $(FORMAL_DIR)/lookahead/prove.log; echo "lookahead-proof: FAIL"; exit 1; \
	fi

# MUTANTS
# Every mutant must give a counterexample within 20 clock cycles of reset
lookahead-mutants: $(FORMAL_RTL) $(FORMAL_HARNESS) $(LOOKAHEAD_MUTANTS)
	@failed=0; count=0; \
	while IFS='|' read -r name file edit; do \
	  count=$$((count + 1)); \
	  dir=$(FORMAL_DIR)/mutant_$$name; rm -rf $$dir; mkdir -p $$dir/src; \
	  cp $(FORMAL_RTL) $(FORMAL_HARNESS) $$dir/src/; \
	  sed -i "$$edit" $$dir/src/$$(basename $$file); \
	  if cmp -s $$file $$dir/src/$$(basename $$file); then \
	    echo "mutant $$name: the edit did not apply"; failed=1; continue; \
	  fi; \
	  (cd $$dir/src && sby -f -d ../bmc lookahead.sby bmc > ../prove.log 2>&1) || true; \
	  if grep -q "DONE (FAIL" $$dir/prove.log && grep -q "Assert failed" $$dir/prove.log; then \
	    echo "mutant $$name: rejected"; \
	  else \
	    echo "mutant $$name: NOT rejected ($$dir/prove.log)"; failed=1; \
	  fi; \
	done < $(LOOKAHEAD_MUTANTS); \
	(( count > 0 )) || { echo "lookahead-mutants: no mutant read"; exit 1; }; \
	exit $$failed
