BENCH_DIR   ?= build/bench
BENCH_JOBS  ?= 4
PYTHON      ?= python3
PERIOD_NS   ?= 0.941

BENCH_RTL    = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS = $(wildcard tb/models/*.vlt) $(wildcard tb/models/*.v) $(wildcard tb/models/*.sv)
BENCH_CELLS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
BENCH_TB     = tb/ingress_agent.sv tb/egress_agent.sv tb/ring_agent.sv tb/result_scoreboard.sv tb/allreduce_tb.sv
BENCH_FLAGS  = --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Irtl/common

# One run per entry, plusargs separated by commas
BENCH_RUNS = \
	test=workload \
	test=requant \
	test=mixed \
	test=overflow \
	test=credits \
	test=table \
	test=ring \
	test=bist \
	test=resets,verilator+rand+reset+2,verilator+seed+11 \
	test=handshake \
	test=groups \
	test=scan

.PHONY: bench bench_build cases latency latency_limit_check

# BENCH
$(BENCH_DIR)/obj/Vallreduce_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module allreduce_tb --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench_build: $(BENCH_DIR)/obj/Vallreduce_tb

bench: $(BENCH_DIR)/obj/Vallreduce_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(BENCH_DIR)/obj/Vallreduce_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE' | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "%-60s pass  %6.1f s\n" "$$run" $$seconds; \
	  else \
	    printf "%-60s FAIL  %6.1f s  (%s)\n" "$$run" $$seconds $$log; failed=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	test $$failed = 0

cases:
	$(PYTHON) model/reference.py
	$(PYTHON) model/gen_cases.py

# LATENCY
$(BENCH_DIR)/latency/Vlatency_tb: $(BENCH_RTL) $(BENCH_MODELS) tb/ring_agent.sv tb/latency_tb.sv
	@mkdir -p $(BENCH_DIR)/latency
	verilator $(BENCH_FLAGS) --top-module latency_tb --Mdir $(BENCH_DIR)/latency \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) tb/ring_agent.sv tb/latency_tb.sv > $(BENCH_DIR)/latency_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/latency_build.log; false)

latency: $(BENCH_DIR)/latency/Vlatency_tb
	$(BENCH_DIR)/latency/Vlatency_tb +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/latency.log
	@grep -q " 0 failed" $(BENCH_DIR)/latency.log

# The limit lowered to 7 cycles must fail, so the test is seen to catch a late write
latency_limit_check: $(BENCH_DIR)/latency/Vlatency_tb
	$(BENCH_DIR)/latency/Vlatency_tb +period_ns=$(PERIOD_NS) +limit=7 > $(BENCH_DIR)/latency_limit7.log
	@tail -n 2 $(BENCH_DIR)/latency_limit7.log
	@if grep -q " 0 failed" $(BENCH_DIR)/latency_limit7.log || ! grep -q "failed" $(BENCH_DIR)/latency_limit7.log; then \
	  echo "latency test passed with a limit of 7 cycles"; false; fi
