NETLIST_SLICE ?= build/reduce_slice/6_final.v
NETLIST_TOP   ?= build/allreduce_engine/6_final.v
NETSIM_DIR    ?= build/netsim
NETSIM_JOBS   ?= 3
NETSIM_KIT    ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

NETSIM_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
NETSIM_CELLS    := $(NETSIM_DIR)/cells.v
NETSIM_BENCH    := tb/ingress_agent.sv tb/egress_agent.sv tb/ring_agent.sv tb/result_scoreboard.sv tb/allreduce_tb.sv
NETSIM_VERILATE := verilator --main --exe --timing -j $(NETSIM_JOBS) --output-groups 40 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps
NETSIM_IVERILOG := iverilog -g2012 -DNETSIM_FOUR_STATE
NETSIM_TRACE    := python3 tb/netlist/scan_chains.py --models tb/models/fakeram_256x128.v \
    --models tb/models/fakeregfile_128x64.v
NETSIM_TIMES    := $(NETSIM_DIR)/run_times.txt

# The C++ is compiled once Verilator has exited, in 40 groups, because the top's
# verilation alone holds about 8 GB and three default groups took 3.5 GB each.
# It is compiled without optimisation, since the top's traced model is 1 GB of
# C++ and the runs are short.
# $(1) object folder, $(2) testbench module
netsim_compile = $(MAKE) -C $(1) -f V$(2).mk -j $(NETSIM_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 V$(2) \
    > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }

# BIST fault: one stuck bit in one macro of one slice, and the STATUS bit that must report it
NETSIM_STUCK_SLICE ?= 5
NETSIM_STUCK_MACRO ?= residual_1.macro
NETSIM_STUCK_ROW   ?= 37
NETSIM_STUCK_BIT   ?= 90
NETSIM_STUCK_VALUE ?= 1
NETSIM_WORKLOAD_CYCLES ?= 300

.PHONY: netlist-sim netlist-scan-slice netlist-scan-top netlist-four-state-slice netlist-four-state-top \
        netlist-bist netlist-shift-workload netlist-shift-workload-slice netlist-bad netlist-scan-bad netlist-four-state-bad \
        netlist-scan-en-bad netlist-placed

netlist-sim: netlist-scan-slice netlist-scan-top netlist-four-state-slice netlist-four-state-top netlist-bist \
             netlist-shift-workload-slice netlist-shift-workload

# SIMULATION COPIES
# The kit ships models of its RVT cells alone. The flavours are renamed copies,
# and the sequential cells are the project's own.
$(NETSIM_CELLS): tb/netlist/cell_library.py tb/netlist/netsim_storage.v tb/netlist/kit_sequential.v
	@mkdir -p $(@D)
	python3 tb/netlist/cell_library.py --kit $(NETSIM_KIT) --storage tb/netlist/netsim_storage.v \
	    --cells tb/netlist/kit_sequential.v --out $@

# Each copy also follows the name of its netlist, which is rewritten only when it changes.
.PHONY: netsim-always
$(NETSIM_DIR)/slice/source.txt: netsim-always
	@mkdir -p $(@D)
	@echo "$(NETLIST_SLICE)" | cmp -s - $@ || echo "$(NETLIST_SLICE)" > $@

$(NETSIM_DIR)/top/source.txt: netsim-always
	@mkdir -p $(@D)
	@echo "$(NETLIST_TOP)" | cmp -s - $@ || echo "$(NETLIST_TOP)" > $@

$(NETSIM_DIR)/slice/netlist.v: $(NETLIST_SLICE) $(NETSIM_DIR)/slice/source.txt tb/netlist/netlist_copy.py
	python3 tb/netlist/netlist_copy.py $< $@

$(NETSIM_DIR)/top/netlist.v: $(NETLIST_TOP) $(NETSIM_DIR)/top/source.txt tb/netlist/netlist_copy.py
	python3 tb/netlist/netlist_copy.py $< $@

# CHAIN TRACES
$(NETSIM_DIR)/slice/scan_probes.svh: $(NETSIM_DIR)/slice/netlist.v tb/netlist/scan_chains.py $(NETSIM_MODELS)
	$(NETSIM_TRACE) --netlist $< --top reduce_slice --out $(@D)/scan > $(@D)/scan_trace.log \
	    || { grep -v "^scan_in" $(@D)/scan_trace.log | tail -20; rm -f $@; exit 1; }

$(NETSIM_DIR)/top/scan_probes.svh: $(NETSIM_DIR)/top/netlist.v $(NETSIM_DIR)/slice/netlist.v tb/netlist/scan_chains.py \
                                   $(NETSIM_MODELS)
	$(NETSIM_TRACE) --netlist $< --top allreduce_engine --block reduce_slice=$(NETSIM_DIR)/slice/netlist.v \
	    --top-chains 23 --out $(@D)/scan > $(@D)/scan_trace.log \
	    || { grep -v "^scan_in" $(@D)/scan_trace.log | tail -20; rm -f $@; exit 1; }

# SCAN SHIFT AND CAPTURE
$(NETSIM_DIR)/slice/scan/Vscan_tb: $(NETSIM_DIR)/slice/scan_probes.svh $(NETSIM_CELLS) $(NETSIM_MODELS) tb/netlist/scan_tb.sv
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(NETSIM_VERILATE) --top-module scan_tb -I$(NETSIM_DIR)/slice --Mdir $(@D) $(NETSIM_CELLS) $(NETSIM_MODELS) \
	    $(NETSIM_DIR)/slice/netlist.v tb/netlist/scan_tb.sv > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }; \
	$(call netsim_compile,$(@D),scan_tb); \
	echo "scan slice build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

$(NETSIM_DIR)/top/scan/Vscan_tb: $(NETSIM_DIR)/top/scan_probes.svh $(NETSIM_CELLS) $(NETSIM_MODELS) tb/netlist/scan_tb.sv
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(NETSIM_VERILATE) --top-module scan_tb -DNETSIM_TOP -I$(NETSIM_DIR)/top --Mdir $(@D) $(NETSIM_CELLS) \
	    $(NETSIM_MODELS) $(NETSIM_DIR)/slice/netlist.v $(NETSIM_DIR)/top/netlist.v tb/netlist/scan_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	$(call netsim_compile,$(@D),scan_tb); \
	echo "scan top build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

# $(1) level, $(2) netlist shown in the verdict
define netsim_scan_run
	@grep -E "^(block|flops and|scan_chains:)" $(NETSIM_DIR)/$(1)/scan_trace.log
	@start=$$(date +%s); dir=$(NETSIM_DIR)/$(1); \
	$$dir/scan/Vscan_tb +chains=$$dir/scan_chains.hex +flops=$$dir/scan_flops.hex > $$dir/scan.log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); echo "scan $(1) run $$seconds s" >> $(NETSIM_TIMES); \
	grep -E "^(ERROR|shift |stagger|scan_en)" $$dir/scan.log | head -12 || true; \
	trace=$$(sed -n 's/^scan_chains: PASS, //p' $$dir/scan_trace.log); \
	clocked=$$(sed -n 's/^FIGURE capture_clocked_flops //p' $$dir/scan.log); \
	edges=$$(sed -n 's/^FIGURE scan_en_shift_edges //p' $$dir/scan.log); \
	if grep -q "^SCAN PASS" $$dir/scan.log && ! grep -q "^SCAN FAIL\|%Error" $$dir/scan.log; then \
	    echo "netlist-scan-$(1): PASS on $(2): $$trace; shift, load and capture match, $$clocked flops captured;" \
	        "scan_en high at all $$edges shift edges; $$seconds s"; \
	else \
	    echo "netlist-scan-$(1): FAIL on $(2) (see $$dir/scan.log)"; exit 1; \
	fi
endef

netlist-scan-slice: $(NETSIM_DIR)/slice/scan/Vscan_tb
	$(call netsim_scan_run,slice,$(NETLIST_SLICE))

netlist-scan-top: $(NETSIM_DIR)/top/scan/Vscan_tb
	$(call netsim_scan_run,top,$(NETLIST_TOP) with $(NETLIST_SLICE))

# SCAN ENABLE DROPPED
# The scan run of a level again, with scan_en low for one shift edge of the
# flush, which its scan_en check must report.
NETSIM_SCAN_EN_LEVEL ?= slice
NETSIM_SCAN_EN_DROP ?= 100

netlist-scan-en-bad: $(NETSIM_DIR)/$(NETSIM_SCAN_EN_LEVEL)/scan/Vscan_tb
	@dir=$(NETSIM_DIR)/$(NETSIM_SCAN_EN_LEVEL); \
	$$dir/scan/Vscan_tb +chains=$$dir/scan_chains.hex +flops=$$dir/scan_flops.hex +scan_en_drop=$(NETSIM_SCAN_EN_DROP) \
	    > $$dir/scan_en_bad.log 2>&1 || true; \
	grep -E "^(ERROR: scan_en|scan_en)" $$dir/scan_en_bad.log | head -3 || true; \
	if grep -q "^SCAN FAIL" $$dir/scan_en_bad.log && grep -q "^ERROR: scan_en: scan_en is 0 at the shift edge" $$dir/scan_en_bad.log; then \
	    echo "netlist-scan-en-bad: PASS, the $(NETSIM_SCAN_EN_LEVEL) scan run reported scan_en dropped after flush cycle $(NETSIM_SCAN_EN_DROP)"; \
	else \
	    echo "netlist-scan-en-bad: FAIL, scan_en dropped for one shift edge was not reported (see $$dir/scan_en_bad.log)"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
$(NETSIM_DIR)/slice/four_state.vvp: $(NETSIM_DIR)/slice/netlist.v $(NETSIM_CELLS) $(NETSIM_MODELS) tb/netlist/four_state_tb.sv
	start=$$(date +%s); \
	$(NETSIM_IVERILOG) -s four_state_tb -o $@ $(NETSIM_CELLS) $(NETSIM_MODELS) $< tb/netlist/four_state_tb.sv \
	    > $(@D)/four_state_build.log 2>&1 || { tail -20 $(@D)/four_state_build.log; exit 1; }; \
	echo "four_state slice build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

$(NETSIM_DIR)/top/four_state.vvp: $(NETSIM_DIR)/top/netlist.v $(NETSIM_DIR)/slice/netlist.v $(NETSIM_CELLS) $(NETSIM_MODELS) \
                                  tb/netlist/four_state_tb.sv
	start=$$(date +%s); \
	$(NETSIM_IVERILOG) -DNETSIM_TOP -s four_state_tb -o $@ $(NETSIM_CELLS) $(NETSIM_MODELS) \
	    $(NETSIM_DIR)/slice/netlist.v $< tb/netlist/four_state_tb.sv \
	    > $(@D)/four_state_build.log 2>&1 || { tail -20 $(@D)/four_state_build.log; exit 1; }; \
	echo "four_state top build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

# $(1) level, $(2) netlist shown in the verdict, $(3) core cycles after reset
define netsim_four_state_run
	@start=$$(date +%s); dir=$(NETSIM_DIR)/$(1); \
	timeout 900 vvp -n $$dir/four_state.vvp +cycles=$(3) > $$dir/four_state.log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); echo "four_state $(1) run $$seconds s" >> $(NETSIM_TIMES); \
	grep -E "^(ERROR|control|data|excluded)" $$dir/four_state.log | head -14 || true; \
	scan=$$(sed -n 's/^FIGURE unknown_scan_out_bits //p' $$dir/four_state.log); \
	if grep -q "^FOUR STATE PASS" $$dir/four_state.log && ! grep -q "^FOUR STATE FAIL" $$dir/four_state.log; then \
	    echo "netlist-four-state-$(1): PASS on $(2): no control output unknown in $(3) core cycles after a 16 ns reset," \
	        "scan_out excluded by name ($$scan bits unknown); $$seconds s"; \
	else \
	    echo "netlist-four-state-$(1): FAIL on $(2) (see $$dir/four_state.log)"; exit 1; \
	fi
endef

netlist-four-state-slice: $(NETSIM_DIR)/slice/four_state.vvp
	$(call netsim_four_state_run,slice,$(NETLIST_SLICE),400)

netlist-four-state-top: $(NETSIM_DIR)/top/four_state.vvp
	$(call netsim_four_state_run,top,$(NETLIST_TOP) with $(NETLIST_SLICE),300)

# BIST ON THE TOP NETLIST
# The bench's own BIST run on both netlists and all 48 macro models, then again
# with one stuck bit, which must show in the STATUS of its slice.
$(NETSIM_DIR)/bist/Vallreduce_tb: $(NETSIM_DIR)/top/netlist.v $(NETSIM_DIR)/slice/netlist.v $(NETSIM_CELLS) \
                                  $(NETSIM_MODELS) $(NETSIM_BENCH)
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(NETSIM_VERILATE) --top-module allreduce_tb --Mdir $(@D) $(NETSIM_CELLS) $(NETSIM_MODELS) \
	    $(NETSIM_DIR)/slice/netlist.v $(NETSIM_DIR)/top/netlist.v $(NETSIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }; \
	$(call netsim_compile,$(@D),allreduce_tb); \
	echo "bist build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

# Hops count the ring from the top node, then slices 0, 1, 2, 3, 7, 6, 5 and 4.
NETSIM_STUCK_HOP := $(word $(shell expr $(NETSIM_STUCK_SLICE) + 1),1 2 3 4 8 7 6 5)
NETSIM_FAIL_BITS := regfile[0]:2 regfile[1]:3 regfile[2]:4 regfile[3]:5 residual_0:6 residual_1:7
NETSIM_STUCK_UNIT := $(basename $(basename $(NETSIM_STUCK_MACRO)))
NETSIM_STUCK_FAIL_BIT := $(patsubst $(NETSIM_STUCK_UNIT):%,%,$(filter $(NETSIM_STUCK_UNIT):%,$(NETSIM_FAIL_BITS)))

netlist-bist: $(NETSIM_DIR)/bist/Vallreduce_tb
	@start=$$(date +%s); dir=$(NETSIM_DIR)/bist; \
	$$dir/Vallreduce_tb +test=bist +period_ns=0.941 > $$dir/clean.log 2>&1 || true; \
	clean_seconds=$$(( $$(date +%s) - start )); \
	grep -E "^(ERROR|test |cycle )" $$dir/clean.log | head -8 || true; \
	verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $$dir/clean.log | grep -v '^FIGURE' | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" $$dir/clean.log; then \
	    echo "netlist-bist: FAIL, clean run did not pass (see $$dir/clean.log)"; exit 1; fi; \
	start=$$(date +%s); \
	$$dir/Vallreduce_tb +test=bist +period_ns=0.941 +stuck_macro=allreduce_tb.dut.u_slice_$(NETSIM_STUCK_SLICE).$(NETSIM_STUCK_MACRO) \
	    +stuck_row=$(NETSIM_STUCK_ROW) +stuck_bit=$(NETSIM_STUCK_BIT) +stuck_value=$(NETSIM_STUCK_VALUE) > $$dir/stuck.log 2>&1 || true; \
	stuck_seconds=$$(( $$(date +%s) - start )); \
	echo "bist clean run $$clean_seconds s, stuck run $$stuck_seconds s" >> $(NETSIM_TIMES); \
	grep -E "^(stuck bit|ERROR: poll)" $$dir/stuck.log | head -4 || true; \
	planted=$$(grep -c "^stuck bit planted in" $$dir/stuck.log); \
	status=$$(sed -n 's/^ERROR: poll of $(NETSIM_STUCK_HOP)451 gave [0-9a-f]* \([0-9a-f]*\),.*/\1/p' $$dir/stuck.log | head -1); \
	if [ "$$planted" != 1 ]; then \
	    echo "netlist-bist: FAIL, the stuck bit was planted in $$planted macros (see $$dir/stuck.log)"; exit 1; fi; \
	if [ -z "$$status" ] || [ $$(( 0x$$status >> $(NETSIM_STUCK_FAIL_BIT) & 1 )) != 1 ] || [ $$(( 0x$$status & 1 )) != 1 ] \
	    || ! grep -q "^BENCH FAIL" $$dir/stuck.log; then \
	    echo "netlist-bist: FAIL, BIST did not report the stuck bit in slice $(NETSIM_STUCK_SLICE) (see $$dir/stuck.log)"; exit 1; fi; \
	echo "netlist-bist: PASS on $(NETLIST_TOP) with $(NETLIST_SLICE): test=bist passes with 48 macros in $$clean_seconds s;" \
	    "a stuck bit in u_slice_$(NETSIM_STUCK_SLICE).$(NETSIM_STUCK_MACRO) gives STATUS $$status (fail bit $(NETSIM_STUCK_FAIL_BIT)) in $$stuck_seconds s"

# SHIFT WORKLOAD
# Random shift at the shift period of 10 ns, dumped for the IR analysis of the
# shift workload. Each level has a traced build of the scan testbench of its
# own. OpenSTA takes a pin's activity only from a variable in its instance's
# scope, so these builds read a copy of the cell models with every port traced,
# and the nets alone are not enough.
NETSIM_TRACED_CELLS := $(NETSIM_DIR)/cells_traced.v

# The copy is replaced only when it changes, since the top's traced build takes
# about 50 minutes.
$(NETSIM_TRACED_CELLS): $(NETSIM_CELLS) tb/netlist/trace_ports.py
	python3 tb/netlist/trace_ports.py $< $@.new
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(NETSIM_DIR)/slice/workload/Vscan_tb: $(NETSIM_DIR)/slice/scan_probes.svh $(NETSIM_TRACED_CELLS) $(NETSIM_MODELS) \
                                       tb/netlist/scan_tb.sv
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(NETSIM_VERILATE) --trace --trace-underscore --top-module scan_tb -I$(NETSIM_DIR)/slice --Mdir $(@D) \
	    $(NETSIM_TRACED_CELLS) $(NETSIM_MODELS) $(NETSIM_DIR)/slice/netlist.v tb/netlist/scan_tb.sv > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }; \
	$(call netsim_compile,$(@D),scan_tb); \
	echo "shift workload slice build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

$(NETSIM_DIR)/top/workload/Vscan_tb: $(NETSIM_DIR)/top/scan_probes.svh $(NETSIM_TRACED_CELLS) $(NETSIM_MODELS) \
                                     tb/netlist/scan_tb.sv
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(NETSIM_VERILATE) --trace --trace-underscore --top-module scan_tb -DNETSIM_TOP -I$(NETSIM_DIR)/top --Mdir $(@D) \
	    $(NETSIM_TRACED_CELLS) $(NETSIM_MODELS) $(NETSIM_DIR)/slice/netlist.v $(NETSIM_DIR)/top/netlist.v tb/netlist/scan_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	$(call netsim_compile,$(@D),scan_tb); \
	echo "shift workload top build $$(( $$(date +%s) - start )) s" >> $(NETSIM_TIMES)

# $(1) level, $(2) VCD, $(3) netlist shown in the verdict
define netsim_workload_run
	@start=$$(date +%s); dir=$(NETSIM_DIR)/$(1); \
	$$dir/workload/Vscan_tb +chains=$$dir/scan_chains.hex +flops=$$dir/scan_flops.hex \
	    +workload=$(NETSIM_WORKLOAD_CYCLES) +dump=$(2) > $$dir/workload.log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); echo "shift workload $(1) run $$seconds s" >> $(NETSIM_TIMES); \
	variables=$$(awk '/^\$$enddefinitions/ { exit } $$1 == "$$var" { count++ } END { print count + 0 }' $(2)); \
	if grep -q "^SCAN PASS" $$dir/workload.log && [ -s $(2) ]; then \
	    echo "netlist-shift-workload$(if $(filter slice,$(1)),-slice): PASS on $(3): $(NETSIM_WORKLOAD_CYCLES) cycles of 10 ns," \
	        "$$variables variables, $$(du -m $(2) | cut -f1) MB in $(2); $$seconds s"; \
	else \
	    echo "netlist-shift-workload$(if $(filter slice,$(1)),-slice): FAIL (see $$dir/workload.log)"; exit 1; \
	fi
endef

netlist-shift-workload: $(NETSIM_DIR)/top/workload/Vscan_tb
	$(call netsim_workload_run,top,$(NETSIM_DIR)/shift_workload.vcd,$(NETLIST_TOP) with $(NETLIST_SLICE))

netlist-shift-workload-slice: $(NETSIM_DIR)/slice/workload/Vscan_tb
	$(call netsim_workload_run,slice,$(NETSIM_DIR)/slice/shift_workload.vcd,$(NETLIST_SLICE))

# REJECTED CASES
# Each check must turn down a netlist damaged on purpose. A broken chain stops
# the trace, a flop on the wrong clock fails the shift, and a floating control
# output fails the four-state run. All three damage the slice. A scan_en that
# drops during shift is a tester fault instead, and fails the scan run.
netlist-bad: netlist-scan-bad netlist-four-state-bad netlist-scan-en-bad

$(NETSIM_DIR)/bad/%/netlist.v: $(NETLIST_SLICE) $(NETSIM_DIR)/slice/source.txt tests/cases/netlist_%.txt \
                                tb/netlist/netlist_copy.py
	@mkdir -p $(@D)
	python3 tb/netlist/netlist_copy.py $< $@ --damage tests/cases/netlist_$*.txt

$(NETSIM_DIR)/bad/scan_clock/scan/Vscan_tb: $(NETSIM_DIR)/bad/scan_clock/netlist.v $(NETSIM_CELLS) $(NETSIM_MODELS) \
                                            tb/netlist/scan_tb.sv tb/netlist/scan_chains.py
	@mkdir -p $(@D)
	$(NETSIM_TRACE) --netlist $< --top reduce_slice --out $(NETSIM_DIR)/bad/scan_clock/scan \
	    > $(NETSIM_DIR)/bad/scan_clock/scan_trace.log || { tail -5 $(NETSIM_DIR)/bad/scan_clock/scan_trace.log; exit 1; }
	$(NETSIM_VERILATE) --top-module scan_tb -I$(NETSIM_DIR)/bad/scan_clock --Mdir $(@D) $(NETSIM_CELLS) $(NETSIM_MODELS) \
	    $< tb/netlist/scan_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(call netsim_compile,$(@D),scan_tb)

netlist-scan-bad: $(NETSIM_DIR)/bad/scan_broken/netlist.v $(NETSIM_DIR)/bad/scan_clock/scan/Vscan_tb
	@dir=$(NETSIM_DIR)/bad/scan_broken; \
	if $(NETSIM_TRACE) --netlist $$dir/netlist.v --top reduce_slice --out $$dir/scan > $$dir/scan_trace.log 2>&1; then \
	    echo "netlist-scan-bad: FAIL, the trace passed a broken chain"; exit 1; \
	elif grep -q "is broken after\|on no chain" $$dir/scan_trace.log; then \
	    grep "^FAIL" $$dir/scan_trace.log | head -3 || true; \
	else \
	    tail -3 $$dir/scan_trace.log; echo "netlist-scan-bad: FAIL, the trace did not run"; exit 1; \
	fi
	@dir=$(NETSIM_DIR)/bad/scan_clock; \
	$$dir/scan/Vscan_tb +chains=$$dir/scan_chains.hex +flops=$$dir/scan_flops.hex > $$dir/scan.log 2>&1 || true; \
	grep -E "^(ERROR|shift )" $$dir/scan.log | head -4 || true; \
	if grep -q "^SCAN FAIL" $$dir/scan.log && grep -q "^ERROR: shift" $$dir/scan.log; then \
	    echo "netlist-scan-bad: PASS, the trace rejected a broken chain and the shift rejected a flop on the wrong clock"; \
	else \
	    echo "netlist-scan-bad: FAIL, the simulation did not reject a flop on the wrong clock (see $$dir/scan.log)"; exit 1; \
	fi

netlist-four-state-bad: $(NETSIM_DIR)/bad/four_state_float/netlist.v $(NETSIM_CELLS) $(NETSIM_MODELS)
	@dir=$(NETSIM_DIR)/bad/four_state_float; \
	$(NETSIM_IVERILOG) -s four_state_tb -o $$dir/four_state.vvp $(NETSIM_CELLS) $(NETSIM_MODELS) $$dir/netlist.v \
	    tb/netlist/four_state_tb.sv > $$dir/four_state_build.log 2>&1 || { tail -20 $$dir/four_state_build.log; exit 1; }; \
	timeout 900 vvp -n $$dir/four_state.vvp +cycles=100 > $$dir/four_state.log 2>&1 || true; \
	grep "^ERROR" $$dir/four_state.log | head -2 || true; \
	if grep -q "^FOUR STATE FAIL" $$dir/four_state.log && grep -q "^ERROR: .*control outputs" $$dir/four_state.log; then \
	    echo "netlist-four-state-bad: PASS, the four-state run rejected a floating control output"; \
	else \
	    echo "netlist-four-state-bad: FAIL, a floating control output was not rejected (see $$dir/four_state.log)"; exit 1; \
	fi

# DEVELOPMENT NETLISTS
# Netlists written from the placed databases, for work before the final ones exist:
# make netlist-sim NETLIST_SLICE=build/netsim/reduce_slice_placed.v NETLIST_TOP=build/netsim/allreduce_engine_placed.v
netlist-placed:
	@mkdir -p $(NETSIM_DIR)
	DATABASE=build/reduce_slice/4_place.odb NETLIST=$(NETSIM_DIR)/reduce_slice_placed.v \
	    openroad -no_init -no_splash -exit -threads 1 tb/netlist/write_netlist.tcl
	DATABASE=build/allreduce_engine/4_place.odb NETLIST=$(NETSIM_DIR)/allreduce_engine_placed.v \
	    openroad -no_init -no_splash -exit -threads 1 tb/netlist/write_netlist.tcl
