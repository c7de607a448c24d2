SHELL := /bin/bash
FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 4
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
	    [ "$$(grep -c '^; yosys-smt2-assert ' $(FORMAL_DIR)/lookahead/prove/model/design_smt2.smt2)" -eq 12 ]; then \
	  echo "lookahead-proof: proved, 12 assertions"; \
	else \
	  tail -20 $(FORMAL_DIR)/lookahead/prove.log; echo "lookahead-proof: FAIL"; exit 1; \
	fi

# MUTANTS
# Every mutant must give a counterexample within 20 clock cycles of reset
lookahead-mutants: $(FORMAL_RTL) $(FORMAL_HARNESS) $(LOOKAHEAD_MUTANTS) tb/formal/mutant.sh
	@(( $$(grep -c . $(LOOKAHEAD_MUTANTS)) > 0 )) || { echo "lookahead-mutants: no mutant read"; exit 1; }
	grep . $(LOOKAHEAD_MUTANTS) | xargs -d '\n' -P $(FORMAL_JOBS) -I {} \
	    tb/formal/mutant.sh $(FORMAL_DIR) {} $(FORMAL_RTL) $(FORMAL_HARNESS)
