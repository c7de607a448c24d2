SHELL := /bin/bash
TAP_SELECT_DIR     ?= build/tap_select
TAP_SELECT_CORNERS ?= FF SS
TAP_SELECT_TIMEOUT ?= 120

TAP_SELECT_CELLS  = tb/timed_cells.v
TAP_SELECT_LINE   = rtl/common/shift_clock_delay.sv rtl/common/clock_mux.sv
TAP_SELECT_RTL    = rtl/top/test_clock_control.sv
TAP_SELECT_TB     = tb/tap_select_tb.sv
TAP_SELECT_FLAGS  = -g2012 -DTIMED_CELLS -s tap_select_tb

# DAMAGED COPIES
# Each moves the tap select to a clock edge at which some group's mux clock is
# high: tap 0 rising (every group), tap 0 falling (groups 1 to 3) and tap 2
# falling (group 3 only). Names take no hyphen.
TAP_SELECT_DAMAGE ?= posedge_tap0 negedge_tap0 negedge_tap2
TAP_SELECT_EDIT_posedge_tap0 = s/@(negedge tap\[3\])/@(posedge tap[0])/
TAP_SELECT_EDIT_negedge_tap0 = s/@(negedge tap\[3\])/@(negedge tap[0])/
TAP_SELECT_EDIT_negedge_tap2 = s/@(negedge tap\[3\])/@(negedge tap[2])/
TAP_SELECT_EXPECTED = select changed while a mux clock was high

TAP_SELECT_RUNS     = $(addprefix tap-select-,$(TAP_SELECT_CORNERS))
TAP_SELECT_BAD_RUNS = $(foreach name,$(TAP_SELECT_DAMAGE),$(addprefix tap-select-bad-$(name)-,$(TAP_SELECT_CORNERS)))

.PHONY: tap-select tap-select-bad $(TAP_SELECT_RUNS) $(TAP_SELECT_BAD_RUNS)

# SIMULATION
# Builds and runs corner $$corner in $$dir with $$rtl as test_clock_control, and
# leaves built, status and the verdict line. A missing corner stops the build,
# since its delays are then undefined.
TAP_SELECT_SIMULATE = \
	built=0; status=0; \
	rm -f $$dir/sim $$dir/build.log $$dir/run.log $$dir/verdict; \
	if iverilog $(TAP_SELECT_FLAGS) -DCORNER_$$corner -o $$dir/sim \
	    $(TAP_SELECT_CELLS) $(TAP_SELECT_LINE) $$rtl $(TAP_SELECT_TB) > $$dir/build.log 2>&1; then \
	  built=1; \
	  timeout $(TAP_SELECT_TIMEOUT) vvp -n $$dir/sim > $$dir/run.log 2>&1 || status=$$?; \
	fi; \
	line=$$(grep '^TAP SELECT ' $$dir/run.log 2>/dev/null | tail -n 1 || true); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)

# CORNERS
$(TAP_SELECT_RUNS): tap-select-%: $(TAP_SELECT_CELLS) $(TAP_SELECT_LINE) $(TAP_SELECT_RTL) $(TAP_SELECT_TB)
	@corner=$*; dir=$(TAP_SELECT_DIR)/$*; rtl=$(TAP_SELECT_RTL); mkdir -p $$dir; \
	start=$$(date +%s.%N); \
	$(TAP_SELECT_SIMULATE); \
	if (( built )) && [ $$status = 0 ] && [[ "$$line" == "TAP SELECT PASS "* ]] \
	    && ! grep -q "^ERROR\|^FATAL\|TAP SELECT FAIL" $$dir/run.log; then \
	  printf "tap-select %s pass  %5.2f s  %s\n" $$corner $$seconds "$$line" | tee $$dir/verdict; \
	elif (( built )); then \
	  printf "tap-select %s FAIL  %5.2f s  status %s, %s (%s)\n" $$corner $$seconds $$status "$${line:-no verdict}" $$dir/run.log | tee $$dir/verdict; \
	  false; \
	else \
	  printf "tap-select %s FAIL  build failed (%s)\n" $$corner $$dir/build.log | tee $$dir/verdict; \
	  false; \
	fi

tap-select: $(TAP_SELECT_RUNS)
	@(( $(words $(TAP_SELECT_CORNERS)) > 0 )) || { echo "tap-select: no corner given"; exit 1; }; \
	failed=0; \
	for corner in $(TAP_SELECT_CORNERS); do \
	  grep -q "^tap-select $$corner pass " $(TAP_SELECT_DIR)/$$corner/verdict 2>/dev/null || failed=1; \
	done; \
	test $$failed = 0

# BAD CASES
# A damaged copy counts as rejected only if the run ends in the failing verdict
# with the select check's own message. A timeout, a crash before the verdict or
# a copy the edit did not change counts against the check.
$(TAP_SELECT_BAD_RUNS): tap-select-bad-%: $(TAP_SELECT_CELLS) $(TAP_SELECT_LINE) $(TAP_SELECT_RTL) $(TAP_SELECT_TB)
	@name=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	dir=$(TAP_SELECT_DIR)/bad/$$name/$$corner; rtl=$$dir/test_clock_control.sv; mkdir -p $$dir; \
	start=$$(date +%s.%N); \
	sed '$(TAP_SELECT_EDIT_$(word 1,$(subst -, ,$*)))' $(TAP_SELECT_RTL) > $$rtl; \
	if cmp -s $(TAP_SELECT_RTL) $$rtl; then \
	  verdict="NOT rejected: the edit did not apply"; \
	else \
	  $(TAP_SELECT_SIMULATE); \
	  if ! (( built )); then \
	    verdict="NOT rejected: build failed ($$dir/build.log)"; \
	  elif [ $$status != 0 ] && [ $$status != 124 ] && [[ "$$line" == "TAP SELECT FAIL "* ]] \
	      && grep -q "$(TAP_SELECT_EXPECTED)" $$dir/run.log; then \
	    verdict="rejected"; \
	  else \
	    verdict="NOT rejected: status $$status ($$dir/run.log)"; \
	  fi; \
	fi; \
	printf "tap-select-bad %s %s %s  %5.2f s  %s\n" $$name $$corner "$$verdict" $${seconds:-0} "$$line" | tee $$dir/verdict; \
	[ "$$verdict" = rejected ]

tap-select-bad: $(TAP_SELECT_BAD_RUNS)
	@(( $(words $(TAP_SELECT_BAD_RUNS)) > 0 )) || { echo "tap-select-bad: no damaged copy given"; exit 1; }; \
	failed=0; \
	for name in $(TAP_SELECT_DAMAGE); do \
	  for corner in $(TAP_SELECT_CORNERS); do \
	    grep -q "^tap-select-bad $$name $$corner rejected " $(TAP_SELECT_DIR)/bad/$$name/$$corner/verdict 2>/dev/null || failed=1; \
	  done; \
	done; \
	test $$failed = 0
