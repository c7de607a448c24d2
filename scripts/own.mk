# OWN_STAGE can name a stage before 6_final. Its netlists are then written from
# the databases, it has no parasitics and its power is vectorless.
OWN_STAGE ?= 6_final
OWN_BUILD ?= build/own
OWN_RUN := $(OWN_BUILD)/$(OWN_STAGE)
OWN_SLICE_DIR ?= build/reduce_slice
OWN_TOP_DIR ?= build/allreduce_engine
OWN_SLICE_ODB ?= $(OWN_SLICE_DIR)/$(OWN_STAGE).odb
OWN_TOP_ODB ?= $(OWN_TOP_DIR)/$(OWN_STAGE).odb
OWN_SOURCES ?= signoff/allreduce_engine.power.toml
OWN_KIT ?= build/kit
OWN_THREADS ?= 3
OWN_LIMITS ?=
OWN_DAMAGE ?=

ifeq ($(OWN_STAGE),6_final)
OWN_SLICE_NETLIST ?= $(OWN_SLICE_DIR)/6_final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_DIR)/6_final.v
OWN_SLICE_SPEF ?= $(OWN_SLICE_DIR)/6_final.spef
OWN_TOP_SPEF ?= $(OWN_TOP_DIR)/6_final.spef
OWN_FUNC_ACTIVITY ?= signoff
OWN_SHIFT_ACTIVITY ?= build/netsim/shift_workload.vcd
else
OWN_SLICE_NETLIST ?= $(OWN_RUN)/netlist/reduce_slice.v
OWN_TOP_NETLIST ?= $(OWN_RUN)/netlist/allreduce_engine.v
OWN_SLICE_SPEF ?= none
OWN_TOP_SPEF ?= none
OWN_FUNC_ACTIVITY ?= vectorless
OWN_SHIFT_ACTIVITY ?= vectorless
endif

# Functional power from the sign-off runs
OWN_SIGNOFF_DIR ?= build/signoff
OWN_SIGNOFF_SLICE ?= $(OWN_SIGNOFF_DIR)/reduce_slice
OWN_SIGNOFF_TOP ?= $(OWN_SIGNOFF_DIR)/allreduce_engine
OWN_FUNC_SCOPE ?= allreduce_tb/dut
OWN_SHIFT_SCOPE ?= scan_tb/dut
OWN_SLICE_SHIFT_ACTIVITY ?= build/netsim/slice/shift_workload.vcd

OWN_OPENROAD := openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_STA := sta -no_init -no_splash -exit
OWN_JUDGE := OWN_LIMITS=$(OWN_LIMITS) tclsh scripts/own_judge.tcl
OWN_LEVELS := reduce_slice allreduce_engine
OWN_FLAT_ENV := KIT_DIR=$(OWN_KIT) THREADS=$(OWN_THREADS) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) \
    OWN_SLICE_NETLIST=$(OWN_SLICE_NETLIST) OWN_TOP_SPEF=$(OWN_TOP_SPEF) OWN_SLICE_SPEF=$(OWN_SLICE_SPEF)

.PHONY: own-checks own-flat-timing own-clocks own-shift-hold own-reset-skew own-vt-share own-floor own-ir \
    own-checks-bad own-flat-timing-bad own-clocks-bad own-shift-hold-bad own-reset-skew-bad own-vt-share-bad \
    own-floor-bad own-ir-bad own-ir-vcd-bad own-power-slice own-netlists own-inputs-changed

own-checks: own-flat-timing own-clocks own-shift-hold own-reset-skew own-vt-share own-floor own-ir
own-checks-bad: own-flat-timing-bad own-clocks-bad own-shift-hold-bad own-reset-skew-bad own-vt-share-bad \
    own-floor-bad own-ir-bad own-ir-vcd-bad

# INPUT STAMP
# The flow's outputs are never prerequisites, so that no check starts a flow
# stage. A stamp of their sizes and times stands in for them.
own-inputs-changed:
OWN_INPUTS = $(OWN_SLICE_ODB) $(OWN_TOP_ODB) $(filter-out $(OWN_RUN)/%,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST)) \
    $(filter-out none,$(OWN_SLICE_SPEF) $(OWN_TOP_SPEF)) $(OWN_SOURCES) \
    $(filter-out signoff vectorless random,$(OWN_FUNC_ACTIVITY) $(OWN_SHIFT_ACTIVITY)) \
    $(if $(filter signoff,$(OWN_FUNC_ACTIVITY)),$(foreach run,$(OWN_SIGNOFF_SLICE) $(OWN_SIGNOFF_TOP), \
        $(run)/power/instances.tsv $(run)/report.json)) \
    $(wildcard constraints/allreduce_engine.*.sdc)

$(OWN_RUN)/inputs.stamp: own-inputs-changed
	@mkdir -p $(@D)
	@ls -l --time-style=+%s $(OWN_INPUTS) > $@.new 2>&1 || true
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# NETLISTS OF AN EARLIER STAGE
own-netlists: $(OWN_RUN)/netlist/reduce_slice.v $(OWN_RUN)/netlist/allreduce_engine.v

$(OWN_RUN)/netlist/reduce_slice.v: $(OWN_RUN)/inputs.stamp
	@mkdir -p $(@D)
	DATABASE=$(OWN_SLICE_ODB) NETLIST=$@ $(OWN_OPENROAD) scripts/own_write_netlist.tcl > $@.log 2>&1

$(OWN_RUN)/netlist/allreduce_engine.v: $(OWN_RUN)/inputs.stamp
	@mkdir -p $(@D)
	DATABASE=$(OWN_TOP_ODB) NETLIST=$@ $(OWN_OPENROAD) scripts/own_write_netlist.tcl > $@.log 2>&1

# FLAT SESSIONS
# One OpenSTA session per mode and corner, one after the other, because each
# holds the whole design (about 5 GB before parasitics).
OWN_MODES := func shift capture
OWN_CORNERS := slow fast
OWN_FLAT := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_RUN)/flat/$(mode)_$(corner).txt))

$(OWN_FLAT) &: $(OWN_RUN)/inputs.stamp scripts/own_flat.tcl scripts/own_read_flat.tcl \
        $(filter $(OWN_RUN)/%,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))
	@mkdir -p $(OWN_RUN)/flat
	@for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	    echo "flat session $$mode at $$corner"; \
	    $(OWN_FLAT_ENV) OWN_MODE=$$mode OWN_CORNER=$$corner OWN_OUT=$(OWN_RUN)/flat/$${mode}_$$corner.txt \
	        $(OWN_STA) scripts/own_flat.tcl > $(OWN_RUN)/flat/$${mode}_$$corner.log 2>&1 \
	    || { grep -E "^Error" $(OWN_RUN)/flat/$${mode}_$$corner.log | tail -3 || true; \
	         echo "own: CANNOT RUN, the flat session $$mode at $$corner failed ($(OWN_RUN)/flat/$${mode}_$$corner.log)"; \
	         exit 1; }; \
	done; done

own-flat-timing: $(OWN_FLAT)
	@$(OWN_JUDGE) flat-timing $(OWN_RUN)/flat_timing.rpt $^

own-clocks: $(OWN_FLAT)
	@$(OWN_JUDGE) clocks $(OWN_RUN)/clocks.rpt $^

own-shift-hold: $(OWN_RUN)/flat/shift_fast.txt
	@$(OWN_JUDGE) shift-hold $(OWN_RUN)/shift_hold.rpt $^

# RESET RELEASE
# Clocks stay ideal before the tree is built, because an unbuffered clock net
# gives no arrival worth comparing.
OWN_RESET_CLOCKS ?= $(if $(filter 1_% 2_% 3_% 4_%,$(OWN_STAGE)),ideal,propagated)
OWN_RESET_SKEW := $(foreach corner,$(OWN_CORNERS),$(OWN_RUN)/reset_skew/func_$(corner).txt)

$(OWN_RESET_SKEW) &: $(OWN_RUN)/inputs.stamp scripts/own_reset_skew.tcl scripts/own_read_flat.tcl \
        $(filter $(OWN_RUN)/%,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))
	@mkdir -p $(OWN_RUN)/reset_skew
	@for corner in $(OWN_CORNERS); do \
	    echo "reset release session at $$corner, clocks $(OWN_RESET_CLOCKS)"; \
	    $(OWN_FLAT_ENV) OWN_CORNER=$$corner OWN_CLOCKS=$(OWN_RESET_CLOCKS) OWN_OUT=$(OWN_RUN)/reset_skew/func_$$corner.txt \
	        $(OWN_STA) scripts/own_reset_skew.tcl > $(OWN_RUN)/reset_skew/func_$$corner.log 2>&1 \
	    || { grep -E "^Error" $(OWN_RUN)/reset_skew/func_$$corner.log | tail -3 || true; \
	         echo "own: CANNOT RUN, the reset release session at $$corner failed ($(OWN_RUN)/reset_skew/func_$$corner.log)"; \
	         exit 1; }; \
	done

own-reset-skew: $(OWN_RESET_SKEW)
	@$(OWN_JUDGE) reset-skew $(OWN_RUN)/reset_skew.rpt $^

# LAYOUT FIGURES
# $(1) script, $(2) folder, $(3) damage script or nothing
own_layout = mkdir -p $(2) && for level in $(OWN_LEVELS); do \
	    database=$$([ $$level = reduce_slice ] && echo $(OWN_SLICE_ODB) || echo $(OWN_TOP_ODB)); \
	    LEVEL=$$level DATABASE=$$database OWN_DAMAGE=$(3) OWN_OUT=$(2)/$(1)_$$level.txt \
	        $(OWN_OPENROAD) scripts/own_$(1).tcl > $(2)/$(1)_$$level.log 2>&1 \
	    || { grep -E "^\[?ERROR|^Error" $(2)/$(1)_$$level.log | tail -3 || true; \
	         echo "own: CANNOT RUN, scripts/own_$(1).tcl failed on $$database"; exit 1; }; \
	done

own-vt-share:
	@$(call own_layout,vt_share,$(OWN_RUN)/layout,)
	@$(OWN_JUDGE) vt-share $(OWN_RUN)/vt_share.rpt $(foreach level,$(OWN_LEVELS),$(OWN_RUN)/layout/vt_share_$(level).txt)

own-floor:
	@$(call own_layout,floor,$(OWN_RUN)/layout,)
	@$(OWN_JUDGE) floor $(OWN_RUN)/floor.rpt $(foreach level,$(OWN_LEVELS),$(OWN_RUN)/layout/floor_$(level).txt)

# STATIC IR
OWN_WORKLOADS := func shift
OWN_NETS := VDD VSS
OWN_POWER := $(foreach workload,$(OWN_WORKLOADS),$(OWN_RUN)/ir/power_$(workload).tsv)
OWN_DROPS := $(foreach workload,$(OWN_WORKLOADS),$(foreach level,$(OWN_LEVELS),$(foreach net,$(OWN_NETS), \
    $(OWN_RUN)/ir/$(workload)_$(level)_$(net).txt)))
own_activity = $(if $(filter func,$(1)),$(OWN_FUNC_ACTIVITY),$(OWN_SHIFT_ACTIVITY))
own_scope = $(if $(filter func,$(1)),$(OWN_FUNC_SCOPE),$(OWN_SHIFT_SCOPE))

# A refused VCD fails the check, and any other stop means it could not run.
# $(1) log, $(2) what ran
own_power_verdict = if grep -q "^VCD REFUSED" $(1); then \
	    echo "own-ir: FAIL, $$(sed -n 's/^VCD REFUSED: //p' $(1))"; \
	else \
	    grep -E "^Error" $(1) | tail -3 || true; echo "own-ir: CANNOT RUN, $(2) failed ($(1))"; \
	fi; exit 1

# $(1) VCD, $(2) copy without its reals, $(3) options of the copy
own_vcd_copy = python3 scripts/vcd_without_reals.py $(3) $(1) $(2) \
	|| { echo "own-ir: CANNOT RUN, $(1) could not be copied without its reals"; exit 1; }

OWN_POWER_SCRIPTS := scripts/own_power.tcl scripts/own_read_flat.tcl scripts/own_limits.tcl scripts/own_power_from_signoff.tcl \
    scripts/vcd_without_reals.py signoff/reduce_slice.limits.toml

$(OWN_RUN)/ir/power_%.tsv: $(OWN_RUN)/inputs.stamp $(OWN_POWER_SCRIPTS) $(filter $(OWN_RUN)/%,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))
	@mkdir -p $(@D)
	@if [ "$(call own_activity,$*)" = signoff ]; then \
	    tclsh scripts/own_power_from_signoff.tcl $(OWN_SIGNOFF_SLICE) $(OWN_SIGNOFF_TOP) $@ \
	    || { echo "own-ir: CANNOT RUN, no power of the $* workload from the sign-off command"; exit 1; }; \
	else \
	    activity=$(call own_activity,$*); \
	    if [ "$${activity%.vcd}" != "$$activity" ]; then \
	        $(call own_vcd_copy,$$activity,$(@D)/$*_activity.vcd,); \
	        activity=$(@D)/$*_activity.vcd; \
	    fi; \
	    $(OWN_FLAT_ENV) OWN_CORNER=typical OWN_WORKLOAD=$* OWN_ACTIVITY=$$activity \
	        OWN_VCD_SCOPE=$(call own_scope,$*) OWN_OUT=$@ $(OWN_STA) scripts/own_power.tcl > $(@:.tsv=.log) 2>&1 \
	    || { $(call own_power_verdict,$(@:.tsv=.log),the $* power session); }; \
	    grep "^power of" $(@:.tsv=.log); \
	fi

# SLICE ALONE IN SHIFT
# Reported, not judged
own-power-slice: $(OWN_RUN)/ir/slice_power_shift.tsv

$(OWN_RUN)/ir/slice_power_shift.tsv: $(OWN_RUN)/inputs.stamp $(OWN_POWER_SCRIPTS) $(wildcard $(OWN_SLICE_SHIFT_ACTIVITY)) \
        $(filter $(OWN_RUN)/%,$(OWN_SLICE_NETLIST))
	@mkdir -p $(@D)
	@$(call own_vcd_copy,$(OWN_SLICE_SHIFT_ACTIVITY),$(@D)/slice_shift_activity.vcd,)
	@$(OWN_FLAT_ENV) OWN_LEVEL=reduce_slice OWN_WORKLOAD=shift OWN_ACTIVITY=$(@D)/slice_shift_activity.vcd \
	    OWN_VCD_SCOPE=$(OWN_SHIFT_SCOPE) OWN_OUT=$@ $(OWN_STA) scripts/own_power.tcl > $(@:.tsv=.log) 2>&1 \
	|| { $(call own_power_verdict,$(@:.tsv=.log),the slice's shift power session); }
	@grep "^power of" $(@:.tsv=.log)

# Solver sessions by workload
$(foreach workload,$(OWN_WORKLOADS),$(eval $(filter $(OWN_RUN)/ir/$(workload)_%,$(OWN_DROPS)): $(OWN_RUN)/ir/power_$(workload).tsv))

$(OWN_DROPS): $(OWN_RUN)/ir/%.txt: $(OWN_RUN)/inputs.stamp scripts/own_ir.tcl scripts/own_limits.tcl
	@set -- $(subst _, ,$(subst reduce_slice,reduce-slice,$(subst allreduce_engine,allreduce-engine,$*))); \
	workload=$$1; level=$$(echo $$2 | tr - _); net=$$3; \
	database=$$([ $$level = reduce_slice ] && echo $(OWN_SLICE_ODB) || echo $(OWN_TOP_ODB)); \
	LEVEL=$$level DATABASE=$$database OWN_WORKLOAD=$$workload OWN_NET=$$net OWN_POWER=$(OWN_RUN)/ir/power_$$workload.tsv \
	    OWN_SOURCES=$(OWN_SOURCES) OWN_OUT=$@ FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	    $(OWN_OPENROAD) scripts/own_ir.tcl > $(@:.txt=.log) 2>&1 \
	|| { grep -E "^\[?ERROR|^Error" $(@:.txt=.log) | tail -3 || true; echo "own-ir: CANNOT RUN, the solver session $* failed ($(@:.txt=.log))"; exit 1; }

own-ir: $(OWN_DROPS)
	@$(OWN_JUDGE) ir $(OWN_RUN)/ir.rpt $^

# REJECTED INPUTS
# $(1) check, $(2) command
own_rejects = mkdir -p $(OWN_RUN); if { $(2); } > $(OWN_RUN)/$(1)_bad.log 2>&1; then \
	    cat $(OWN_RUN)/$(1)_bad.log; echo "own-$(1) passed a bad input"; exit 1; \
	elif grep -q "^own-$(1): FAIL," $(OWN_RUN)/$(1)_bad.log; then \
	    grep "^own-$(1): FAIL," $(OWN_RUN)/$(1)_bad.log; echo "own-$(1) rejected the bad input"; \
	else \
	    tail -3 $(OWN_RUN)/$(1)_bad.log; echo "own-$(1) did not run on the bad input"; exit 1; \
	fi
OWN_TIGHT := OWN_LIMITS=tests/cases/own_tight_limits.tcl tclsh scripts/own_judge.tcl

own-flat-timing-bad: $(OWN_FLAT)
	@$(call own_rejects,flat-timing,$(OWN_TIGHT) flat-timing $(OWN_RUN)/flat_timing_bad.rpt $^)

own-clocks-bad: $(OWN_FLAT)
	@$(call own_rejects,clocks,$(OWN_TIGHT) clocks $(OWN_RUN)/clocks_bad.rpt $^)

own-shift-hold-bad: $(OWN_RUN)/flat/shift_fast.txt
	@$(call own_rejects,shift-hold,$(OWN_TIGHT) shift-hold $(OWN_RUN)/shift_hold_bad.rpt $^)

own-ir-bad: $(OWN_DROPS)
	@$(call own_rejects,ir,$(OWN_TIGHT) ir $(OWN_RUN)/ir_bad.rpt $^)

# Slice 5's first core flop released 1000 ps later, and slice 7's ring
# synchroniser left out
OWN_RESET_SKEW_BAD := $(foreach corner,$(OWN_CORNERS),$(OWN_RUN)/bad/reset_skew_func_$(corner).txt)

own-reset-skew-bad: $(OWN_RESET_SKEW)
	@mkdir -p $(OWN_RUN)/bad
	@for corner in $(OWN_CORNERS); do \
	    awk '$$2 ~ /^release_latest[.]core[.]slice5[.]stage1[.]/ { $$3 += 1000 } $$2 !~ /[.]ring[.]slice7[.]/' \
	        $(OWN_RUN)/reset_skew/func_$$corner.txt > $(OWN_RUN)/bad/reset_skew_func_$$corner.txt || exit 1; \
	done
	@$(call own_rejects,reset-skew,$(OWN_JUDGE) reset-skew $(OWN_RUN)/reset_skew_bad.rpt $(OWN_RESET_SKEW_BAD))

# Shift VCD without the cell pins
own-ir-vcd-bad:
	@mkdir -p $(OWN_RUN)/bad
	@$(call own_vcd_copy,$(OWN_SLICE_SHIFT_ACTIVITY),$(OWN_RUN)/bad/slice_shift_nets.vcd,--depth 2)
	@if $(OWN_FLAT_ENV) OWN_LEVEL=reduce_slice OWN_WORKLOAD=shift OWN_ACTIVITY=$(OWN_RUN)/bad/slice_shift_nets.vcd \
	        OWN_VCD_SCOPE=$(OWN_SHIFT_SCOPE) OWN_OUT=$(OWN_RUN)/bad/slice_power_shift.tsv $(OWN_STA) scripts/own_power.tcl \
	        > $(OWN_RUN)/bad/slice_power_shift.log 2>&1; then \
	    echo "own-ir passed a VCD of the nets alone"; exit 1; \
	elif grep -q "^VCD REFUSED" $(OWN_RUN)/bad/slice_power_shift.log; then \
	    echo "own-ir: FAIL, $$(sed -n 's/^VCD REFUSED: //p' $(OWN_RUN)/bad/slice_power_shift.log)"; \
	    echo "own-ir rejected the bad input"; \
	else \
	    tail -3 $(OWN_RUN)/bad/slice_power_shift.log; echo "own-ir did not run on the bad input"; exit 1; \
	fi

own-vt-share-bad:
	@$(call own_rejects,vt-share,( $(call own_layout,vt_share,$(OWN_RUN)/bad,tests/cases/own_vt_damage.tcl) ) && \
	    $(OWN_JUDGE) vt-share $(OWN_RUN)/vt_share_bad.rpt $(foreach level,$(OWN_LEVELS),$(OWN_RUN)/bad/vt_share_$(level).txt))

own-floor-bad:
	@$(call own_rejects,floor,( $(call own_layout,floor,$(OWN_RUN)/bad,tests/cases/own_floor_damage.tcl) ) && \
	    $(OWN_JUDGE) floor $(OWN_RUN)/floor_bad.rpt $(foreach level,$(OWN_LEVELS),$(OWN_RUN)/bad/floor_$(level).txt))

# DROP MAPS
# Colour scales end at the level's share of the limit at 1.25 x power.
.PHONY: ir-maps
ir-maps:
	@for workload in func shift; do for net in VDD VSS; do \
	    supply=$$([ $$net = VDD ] && echo 0.7 || echo 0); \
	    $(PYTHON_EXE) scripts/ir_map.py $(OWN_RUN)/ir/$${workload}_allreduce_engine_$$net.txt.voltage.csv \
	        runs/ir_$${workload}_top_$$net.png --supply $$supply --top 21 --bin 4 --scale 2 || exit 1; \
	    $(PYTHON_EXE) scripts/ir_map.py $(OWN_RUN)/ir/$${workload}_reduce_slice_$$net.txt.voltage.csv \
	        runs/ir_$${workload}_slice_$$net.png --supply $$supply --top 4.2 --bin 1 --scale 2 || exit 1; \
	done; done
