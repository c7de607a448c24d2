SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys
PYTHON_EXE ?= python3

BUILD ?= build
export THREADS ?= 8
export KIT_DIR := $(BUILD)/kit
export ABC_TARGET_PS := 600

SLICE := $(BUILD)/reduce_slice
TOP := $(BUILD)/allreduce_engine

-include model/model.mk
-include tb/bench.mk
-include tb/netlist.mk
-include tb/tap_select.mk
-include scripts/own.mk

.PHONY: synth-slice place-slice cts-slice route-slice eco-slice final-slice abstract-slice \
        synth-top place-top cts-top route-top eco-top final-top \
        check-floorplan check-floorplan-top check-floorplan-bad clean-flow
.PHONY: FORCE
FORCE:

synth-slice: $(SLICE)/synth.v
place-slice: $(SLICE)/4_place.odb
cts-slice: $(SLICE)/5_1_cts.odb
route-slice: $(SLICE)/5_3_route.odb
eco-slice: $(SLICE)/5_5_vt.odb
final-slice: $(SLICE)/6_final.gds
# Slice views for the top, by default those of the final slice that sign-off
# reads. An earlier stage (4_place, 5_2_grt) lets the top start sooner.
ABSTRACT_SOURCE ?= 6_final
view_files = $(SLICE)/$(1)/reduce_slice.lef $(foreach corner,slow typical fast,$(SLICE)/$(1)/reduce_slice_$(corner).lib)
view_folder = $(if $(filter 6_final,$(1)),views,views_$(1))
SLICE_VIEWS = $(call view_files,views)
PLACE_VIEWS = $(call view_files,views_4_place)
TOP_VIEWS = $(call view_files,$(call view_folder,$(ABSTRACT_SOURCE)))
TOP_VIEW_SET = $(call view_folder,$(ABSTRACT_SOURCE))
abstract-slice: $(SLICE_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_1_cts.odb
route-top: $(TOP)/5_3_route.odb
eco-top: $(TOP)/5_7_patch.odb
final-top: $(TOP)/6_final.gds

# KIT VIEWS
# Expanded Liberty for Yosys and ABC
KIT_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120
KIT_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS FF TT, \
    $(foreach group,$(KIT_GROUPS),$(KIT_DIR)/asap7sc7p5t_$(subst %,$(flavour)_$(corner)_nldm,$(group)).lib))) \
    $(KIT_DIR)/fakeregfile_128x64.lib $(KIT_DIR)/fakeram_256x128.lib

$(KIT_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [[ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]]; then zcat $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# STAGE STAMPS
# Stamps follow input content and settings
stamp = STAMP_SETTINGS='$(2)' flow/stamp.sh $(1) $(3)

# RTL FILE LISTS
rtl_files = $(if $(wildcard designs/$(1).json), \
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json), \
    $(wildcard $(shell cat $(or $(FILE_LIST_$(1)),flow/$(1).files))))

# SYNTHESIS
SYNTH_SETTINGS = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FILE_LIST=$(BUILD)/$(1)/rtl.files \
    BLACK_BOXES="$(2)" MAP_FLAVOURS="LVT SLVT" TIGHT_MODULES=prefix_adder TIGHT_TARGET_PS=150

define synth_rules
$(BUILD)/$(1)/synth.stamp: $(KIT_LIBS) FORCE
	@mkdir -p $$(@D)/logs
	@printf '%s\n' $(call rtl_files,$(1)) > $$(@D)/rtl.files
	@$$(call stamp,$$@,$(call SYNTH_SETTINGS,$(1),$(2)),flow/synth.tcl $$(@D)/rtl.files $(call rtl_files,$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$(call SYNTH_SETTINGS,$(1),$(2)) $(YOSYS) -c flow/synth.tcl > $$(@D)/logs/1_synth.log 2>&1 \
	    || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
	python3 flow/synth_report.py $$(@D)/synth_stat.txt | tee $$(@D)/synth_report.txt
endef
$(eval $(call synth_rules,reduce_slice,))
$(eval $(call synth_rules,allreduce_engine,reduce_slice))

# PHYSICAL STAGES
reduce_slice_SETTINGS := LEVEL=reduce_slice BUILD_DIR=$(SLICE) FLOW_SDC=constraints/reduce_slice.flow.sdc \
    BLOCK_LIBS= BLOCK_LEFS= TOP_LAYER=M6 BUFFER_ALLOWANCE=0.15 PLACE_DENSITY=0.55 CTS_EXTRA=-balance_levels
allreduce_engine_SETTINGS = LEVEL=allreduce_engine BUILD_DIR=$(TOP) FLOW_SDC=constraints/allreduce_engine.flow.sdc \
    BLOCK_LIBS="$(SLICE)/$(TOP_VIEW_SET)/reduce_slice_CORNER.lib" BLOCK_LEFS=$(filter %.lef,$(TOP_VIEWS)) \
    TOP_LAYER=M7 PLACE_DENSITY=0.60 CTS_EXTRA=-balance_levels CTS_CASE=scan_mode BALANCE_GROUPS=1 MAX_WIRE_LENGTH=100

FLOW_COMMON := flow/setup.tcl flow/settings.tcl

# $(1) level, $(2) stage, $(3) script, $(4) inputs
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	@$$(call stamp,$$@,$$($(1)_SETTINGS),$(3) $(FLOW_COMMON) $(4))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $$(@D)/logs
	$$($(1)_SETTINGS) $(OPENROAD) $(3) > $$(@D)/logs/$(2).log 2>&1 \
	    || { tail -30 $$(@D)/logs/$(2).log; exit 1; }
	@grep -E "^(outline|scan|hold room|bumps):" $$(@D)/logs/$(2).log || true
	@! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)|$(MISMATCHED)" $$(@D)/logs/$(2).log
endef

# Log patterns that fail a stage
UNMATCHED := STA-[0-9]+\] .*'.*' not found|no valid objects specified
UNCONSTRAINED := There (are|is) [0-9]+ unconstrained endpoint
MISMATCHED := port [^ ]+ size [0-9]+ does not match net size

$(eval $(call stage_rules,reduce_slice,2_floorplan,flow/floorplan_slice.tcl,$(SLICE)/synth.v flow/scan_swap.tcl))
$(eval $(call stage_rules,reduce_slice,3_pdn,flow/pdn_slice.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call stage_rules,reduce_slice,4_1_global,flow/global_place.tcl,$(SLICE)/3_pdn.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc flow/scan_stitch.tcl))
$(eval $(call stage_rules,reduce_slice,4_place,flow/place.tcl,$(SLICE)/4_1_global.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))

$(eval $(call stage_rules,reduce_slice,5_1_cts,flow/cts.tcl,$(SLICE)/4_place.odb flow/cts_reduce_slice.tcl flow/scan_reorder.tcl \
    flow/gate_balance.tcl \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))

$(eval $(call stage_rules,reduce_slice,5_2_grt,flow/global_route.tcl,$(SLICE)/5_1_cts.odb flow/blocks.tcl \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))
$(eval $(call stage_rules,reduce_slice,5_3_route,flow/detail_route.tcl,$(SLICE)/5_2_grt.odb))
$(eval $(call stage_rules,reduce_slice,5_4_eco,flow/eco.tcl,$(SLICE)/5_3_route.odb flow/eco_reduce_slice.tcl flow/blocks.tcl \
    flow/eco_first_reduce_slice.tcl flow/gate_balance.tcl flow/launch_advance.tcl \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))
# The threshold stages below name their databases as target variables, which
# make passes on to every prerequisite that it builds for that target: each
# threshold stage names its own, or a whole build from synthesis would run
# 5_5_vt and 5_6_seqvt on the patch's names.
$(SLICE)/5_5_vt.odb: export VT_IN = 5_4_eco
$(SLICE)/5_5_vt.odb: export VT_SPEF = 5_4_eco
$(SLICE)/5_5_vt.odb: export VT_OUT = 5_5_vt
$(SLICE)/5_6_seqvt.odb: export VT_IN = 5_5_vt
$(SLICE)/5_6_seqvt.odb: export VT_SPEF = 5_4_eco
$(SLICE)/5_6_seqvt.odb: export VT_OUT = 5_6_seqvt
$(eval $(call stage_rules,reduce_slice,5_5_vt,flow/vt_swap.tcl,$(SLICE)/5_4_eco.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))
# REGISTER THRESHOLD SWAP
# The registers at both ends of the paths still under 3 ps of setup slack, and
# the drivers of pins over the slew limit, take their SLVT twins, without new
# wires (flow/seq_vt.tcl)
$(eval $(call stage_rules,reduce_slice,5_6_seqvt,flow/seq_vt.tcl,$(SLICE)/5_5_vt.odb $(SLICE)/5_4_eco.spef \
    constraints/reduce_slice.flow.sdc))
# ROUTED PATCH
# Register clock pins over the slew limit and the registers that start the
# last setup misses get private clock buffers, higher in their own branch of
# the tree; sizing and hold repair follow, every signal wire is routed again,
# and setup and hold are repaired once more on the new global routes ahead of
# the detailed route (flow/patch_reduce_slice.tcl)
SLICE_PATCH_INPUTS := $(SLICE)/5_6_seqvt.odb $(SLICE)/5_4_eco.spef flow/patch_reduce_slice.tcl flow/gate_balance.tcl \
    flow/launch_advance.tcl constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc
$(SLICE)/5_7_patch.stamp: $(SLICE_PATCH_INPUTS) FORCE
	@$(call stamp,$@,$(reduce_slice_SETTINGS),$(FLOW_COMMON) $(SLICE_PATCH_INPUTS))

$(SLICE)/5_7_patch.odb: $(SLICE)/5_7_patch.stamp
	@mkdir -p $(@D)/logs
	$(reduce_slice_SETTINGS) PATCH_IN=$(SLICE)/5_6_seqvt.odb PATCH_SPEF=$(SLICE)/5_4_eco.spef PATCH_OUT=$@ \
	    PATCH_LOG=$(@D)/logs/5_7_patch.log \
	    $(OPENROAD) flow/patch_reduce_slice.tcl > $(@D)/logs/5_7_patch.log 2>&1 \
	    || { tail -30 $(@D)/logs/5_7_patch.log; exit 1; }
	@grep -E "^patch: .*(registers|pins|removed)" $(@D)/logs/5_7_patch.log
	@! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)|$(MISMATCHED)" $(@D)/logs/5_7_patch.log

# THRESHOLD SWAPS ON THE PATCH
# Both threshold stages again on the patch's own route and extraction, since
# its new wires move paths by some ps; neither changes a footprint or a wire
$(SLICE)/5_8_vt.odb: export VT_IN = 5_7_patch
$(SLICE)/5_8_vt.odb: export VT_SPEF = 5_7_patch
$(SLICE)/5_8_vt.odb: export VT_OUT = 5_8_vt
$(eval $(call stage_rules,reduce_slice,5_8_vt,flow/vt_swap.tcl,$(SLICE)/5_7_patch.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))
$(SLICE)/5_9_seqvt.odb: export VT_IN = 5_8_vt
$(SLICE)/5_9_seqvt.odb: export VT_SPEF = 5_7_patch
$(SLICE)/5_9_seqvt.odb: export VT_OUT = 5_9_seqvt
$(eval $(call stage_rules,reduce_slice,5_9_seqvt,flow/seq_vt.tcl,$(SLICE)/5_8_vt.odb $(SLICE)/5_7_patch.odb \
    constraints/reduce_slice.flow.sdc))
# CLOCK BUFFER THRESHOLD SWAP
# Clock buffers above the last setup misses take slower threshold twins where
# the capture registers have room, again without new wires (flow/clock_vt.tcl)
$(SLICE)/5_10_clockvt.odb: export VT_IN = 5_9_seqvt
$(SLICE)/5_10_clockvt.odb: export VT_SPEF = 5_7_patch
$(SLICE)/5_10_clockvt.odb: export VT_OUT = 5_10_clockvt
$(eval $(call stage_rules,reduce_slice,5_10_clockvt,flow/clock_vt.tcl,$(SLICE)/5_9_seqvt.odb $(SLICE)/5_7_patch.odb \
    constraints/reduce_slice.flow.sdc))
$(SLICE)/6_final.odb: export FINISH_SOURCE = 5_10_clockvt
$(eval $(call stage_rules,reduce_slice,6_final,flow/finish.tcl,$(SLICE)/5_10_clockvt.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))

$(eval $(call stage_rules,allreduce_engine,2_floorplan,flow/floorplan_top.tcl,$(TOP)/synth.v $(TOP_VIEWS) flow/scan_swap.tcl))
$(eval $(call stage_rules,allreduce_engine,3_pdn,flow/pdn_top.tcl,$(TOP)/2_floorplan.odb))
# The placement stages time the slices through their views, so a new slice
# with the same outline places the top again
$(eval $(call stage_rules,allreduce_engine,4_1_global,flow/global_place.tcl,$(TOP)/3_pdn.odb $(TOP_VIEWS) \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc flow/scan_stitch.tcl))
$(eval $(call stage_rules,allreduce_engine,4_place,flow/place.tcl,$(TOP)/4_1_global.odb $(TOP_VIEWS) \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc))

$(eval $(call stage_rules,allreduce_engine,5_1_cts,flow/cts.tcl,$(TOP)/4_place.odb $(TOP_VIEWS) flow/cts_allreduce_engine.tcl flow/leaf_balance.tcl flow/scan_reorder.tcl \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc constraints/allreduce_engine.tree.sdc))
$(eval $(call stage_rules,allreduce_engine,5_2_grt,flow/global_route.tcl,$(TOP)/5_1_cts.odb flow/blocks.tcl \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc constraints/allreduce_engine.tree.sdc))
$(eval $(call stage_rules,allreduce_engine,5_3_route,flow/detail_route.tcl,$(TOP)/5_2_grt.odb))
$(eval $(call stage_rules,allreduce_engine,5_4_eco,flow/eco.tcl,$(TOP)/5_3_route.odb flow/blocks.tcl \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc constraints/allreduce_engine.tree.sdc))
$(eval $(call stage_rules,allreduce_engine,5_5_vt,flow/vt_swap.tcl,$(TOP)/5_4_eco.odb \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc constraints/allreduce_engine.tree.sdc))

# PORT HOLD BY MODE
# Delay cells from one session per sign-off mode at the fast corner, then slew
# repair and a reroute
HOLD_MODES := func shift capture
HOLD_INPUTS := $(TOP)/5_5_vt.odb $(TOP)/5_4_eco.spef flow/eco_hold.tcl flow/eco_reroute.tcl flow/blocks.tcl \
    $(foreach mode,flow tree $(HOLD_MODES),constraints/allreduce_engine.$(mode).sdc)
$(TOP)/5_6_hold.stamp: $(HOLD_INPUTS) FORCE
	@$(call stamp,$@,$(allreduce_engine_SETTINGS),$(FLOW_COMMON) $(HOLD_INPUTS))

$(TOP)/5_6_hold.odb: $(TOP)/5_6_hold.stamp
	@mkdir -p $(@D)/logs
	source=$(TOP)/5_5_vt.odb; \
	for mode in $(HOLD_MODES); do \
	    $(allreduce_engine_SETTINGS) VIEW_CORNER=fast HOLD_MODE=$$mode HOLD_IN=$$source HOLD_SPEF=$(TOP)/5_4_eco.spef \
	        HOLD_OUT=$(TOP)/5_6_hold_$$mode.odb $(OPENROAD) flow/eco_hold.tcl > $(@D)/logs/5_6_hold_$$mode.log 2>&1 \
	        || { tail -30 $(@D)/logs/5_6_hold_$$mode.log; exit 1; }; \
	    grep -E "^hold: .*(ends|round)" $(@D)/logs/5_6_hold_$$mode.log; \
	    source=$(TOP)/5_6_hold_$$mode.odb; \
	done; \
	$(allreduce_engine_SETTINGS) ROUTE_IN=$$source ROUTE_SPEF=$(TOP)/5_4_eco.spef ROUTE_OUT=$@ \
	    $(OPENROAD) flow/eco_reroute.tcl > $(@D)/logs/5_6_reroute.log 2>&1 \
	    || { tail -30 $(@D)/logs/5_6_reroute.log; exit 1; }
	@! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)|$(MISMATCHED)" $(@D)/logs/5_6_reroute.log

# ROUTED PATCH
# Driver copies on the clock nets over the slew limit, the scan and ring port
# chains built again through the spine, copies of the widest spine buffers,
# then a general hold repair and the port delay cells per mode, and a reroute
# without its repair (flow/eco_patch.tcl)
PATCH_INPUTS := $(TOP)/5_6_hold.odb $(TOP)/5_6_hold.spef flow/eco_patch.tcl flow/eco_hold.tcl flow/eco_reroute.tcl \
    flow/blocks.tcl $(foreach mode,flow tree $(HOLD_MODES),constraints/allreduce_engine.$(mode).sdc)
$(TOP)/5_7_patch.stamp: $(PATCH_INPUTS) FORCE
	@$(call stamp,$@,$(allreduce_engine_SETTINGS),$(FLOW_COMMON) $(PATCH_INPUTS))

$(TOP)/5_7_patch.odb: $(TOP)/5_7_patch.stamp
	@mkdir -p $(@D)/logs
	$(allreduce_engine_SETTINGS) VIEW_CORNER=typical PATCH_IN=$(TOP)/5_6_hold.odb PATCH_SPEF=$(TOP)/5_6_hold.spef \
	    PATCH_OUT=$(TOP)/5_7_patch_edit.odb $(OPENROAD) flow/eco_patch.tcl > $(@D)/logs/5_7_patch.log 2>&1 \
	    || { tail -30 $(@D)/logs/5_7_patch.log; exit 1; }
	@grep -E "^patch: [0-9]+ (chains|clock)" $(@D)/logs/5_7_patch.log
	source=$(TOP)/5_7_patch_edit.odb; \
	for mode in $(HOLD_MODES); do \
	    $(allreduce_engine_SETTINGS) VIEW_CORNER=fast HOLD_MODE=$$mode HOLD_IN=$$source HOLD_SPEF=$(TOP)/5_6_hold.spef \
	        HOLD_REPAIR=1 HOLD_LOGIC_MARGIN=10 HOLD_OUT=$(TOP)/5_7_hold_$$mode.odb $(OPENROAD) flow/eco_hold.tcl \
	        > $(@D)/logs/5_7_hold_$$mode.log 2>&1 || { tail -30 $(@D)/logs/5_7_hold_$$mode.log; exit 1; }; \
	    grep -E "^hold: .*(ends|round)" $(@D)/logs/5_7_hold_$$mode.log; \
	    source=$(TOP)/5_7_hold_$$mode.odb; \
	done; \
	$(allreduce_engine_SETTINGS) ROUTE_IN=$$source ROUTE_SPEF=$(TOP)/5_6_hold.spef ROUTE_OUT=$@ ROUTE_REPAIR=0 \
	    $(OPENROAD) flow/eco_reroute.tcl > $(@D)/logs/5_7_reroute.log 2>&1 \
	    || { tail -30 $(@D)/logs/5_7_reroute.log; exit 1; }
	@! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)|$(MISMATCHED)" $(@D)/logs/5_7_reroute.log

# The top's final stage reads the detailed route. The ECO, port hold and patch
# stages above were written for the layouts of the RTL before 944c590 and have
# not run on the current one; TOP_FINISH_SOURCE = 5_7_patch puts them back.
TOP_FINISH_SOURCE ?= 5_3_route
$(TOP)/6_final.odb: export FINISH_SOURCE = $(TOP_FINISH_SOURCE)
$(eval $(call stage_rules,allreduce_engine,6_final,flow/finish.tcl,$(TOP)/$(TOP_FINISH_SOURCE).odb \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc constraints/allreduce_engine.tree.sdc))

# GDS
# The SRAM abstracts have no layout, so their cells may stay empty.
KLAYOUT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
KLAYOUT_GDS = $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(1) level, $(2) extra LEFs, $(3) extra layouts
define gds_rules
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(BUILD)/$(1)/klayout.lyt --lef-files $(KLAYOUT_LEFS) $(2) --reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	    -rd in_files="$(KLAYOUT_GDS) $(3)" -rd seal_file= -rd out_file=$$@ \
	    -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@! grep -E "^\[ERROR\]" $(BUILD)/$(1)/logs/6_gds.log
endef
$(eval $(call gds_rules,reduce_slice,,))
$(eval $(call gds_rules,allreduce_engine,$(filter %.lef,$(TOP_VIEWS)),$(SLICE)/6_final.gds))

# SIGN-OFF FEED POINTS
# Copy and commit after any outline or grid change
.PHONY: signoff-sources
signoff-sources: $(TOP)/3_pdn.odb
	cp $(TOP)/power_sources.toml signoff/allreduce_engine.power.toml

# LAYOUT PICTURES
.PHONY: pictures
pictures: runs/reduce_slice_routed.png runs/allreduce_engine_routed.png

runs/%_routed.png: $(BUILD)/%/6_final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(PLATFORM)/KLayout/asap7.lyp $@

# SLICE ABSTRACT
# One session per corner

# $(1) view folder, $(2) source stage
define abstract_rules
$(SLICE)/$(1).stamp: $(SLICE)/$(2).odb $(if $(filter 6_final,$(2)),$(SLICE)/6_final.gds) FORCE
	@$$(call stamp,$$@,$(reduce_slice_SETTINGS) VIEW_SOURCE=$(2),flow/abstract.tcl flow/lef_outline.tcl $(FLOW_COMMON) constraints/reduce_slice.func.sdc $(SLICE)/$(2).odb)

$(call view_files,$(1)) &: $(SLICE)/$(1).stamp
	@mkdir -p $(SLICE)/logs $(SLICE)/$(1)
	for corner in slow typical fast; do \
	    $(reduce_slice_SETTINGS) VIEW_CORNER=$$$$corner VIEW_SOURCE=$(2) VIEW_DIR=$(SLICE)/$(1) $(OPENROAD) flow/abstract.tcl \
	        > $(SLICE)/logs/$(1)_$$$$corner.log 2>&1 \
	        || { tail -30 $(SLICE)/logs/$(1)_$$$$corner.log; exit 1; }; \
	done
endef
$(eval $(call abstract_rules,views,6_final))
$(eval $(call abstract_rules,views_4_place,4_place))
ifeq ($(filter 4_place 6_final,$(ABSTRACT_SOURCE)),)
$(eval $(call abstract_rules,views_$(ABSTRACT_SOURCE),$(ABSTRACT_SOURCE)))
endif

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(SLICE)/4_place.odb
	$(reduce_slice_SETTINGS) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.odb
	$(allreduce_engine_SETTINGS) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# Damaged floorplan must be rejected
CHECK_DATABASE ?= $(SLICE)/4_place.odb
check-floorplan-bad: $(CHECK_DATABASE)
	if $(reduce_slice_SETTINGS) DATABASE=$< DAMAGE=tests/cases/floorplan_damage.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a damaged floorplan"; exit 1; \
	elif grep -q "checks failed" $(SLICE)/logs/check_floorplan_bad.log; then \
	    grep FAIL $(SLICE)/logs/check_floorplan_bad.log; echo "check_floorplan rejected the damaged floorplan"; \
	else \
	    tail -5 $(SLICE)/logs/check_floorplan_bad.log; echo "check_floorplan did not run"; exit 1; \
	fi

clean-flow:
	rm -rf $(SLICE) $(TOP)

# CONTINUOUS INTEGRATION
CI := $(BUILD)/ci
CI_THREADS := 8
CI_JOBS := 3
CI_MAKE = $(MAKE) --keep-going --output-sync=target --no-print-directory THREADS=$(CI_THREADS)

.PHONY: ci ci-flow ci-sources ci-slice-early ci-top-early ci-slice-function ci-top-function ci-latency \
        ci-west-end ci-lookahead ci-equivalent ci-tap-select

# The slice's stages run in a make of their own with the flow's eight threads,
# which give the same databases as a default build. In a single make a flow
# stage could wait minutes for a free job.
ci: $(KIT_LIBS)
	$(CI_MAKE) --jobs=3 ci-flow & flow=$$!; \
	sources=0; $(CI_MAKE) --jobs=4 ci-sources || sources=$$?; \
	wait $$flow && (( sources == 0 ))
	@echo "ci: every step passed"

ci-flow: ci-slice-early check-floorplan check-floorplan-bad

# Longest first: the top's mutants, then the top's synthesis ahead of its early
# run, then the west-end builds, one mutant a job where slots are free
ci-sources: ci-top-function ci-top-early ci-west-end ci-slice-function ci-lookahead ci-equivalent ci-latency ci-tap-select

# FUNCTION CHECKS
ci-slice-function:
	signoff run signoff/reduce_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/slice_function

ci-top-function:
	signoff run signoff/allreduce_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/top_function

# EARLY CHECKS
# The floorplan check needs legal rows and the repaired area, so the slice goes
# on to repair and legalisation.
ci-slice-early: $(SLICE)/4_place.odb
	signoff run signoff/reduce_slice.toml --early $< -j $(CI_THREADS) --out $(CI)/slice_early

ci-top-early: $(TOP)/synth.v
	signoff run signoff/allreduce_engine.toml --early $< -D slice_views=$(CI)/no_views -j $(CI_JOBS) --out $(CI)/top_early

# WEST END
# The steering's registered grant: its proof, the mutants the proof must
# reject, and the unit testbench with the rule faults only it can see
ci-west-end:
	$(MAKE) -f tb/west_end.mk west-end west-end-mutants WEST_DIR=$(CI)/west_end WEST_JOBS=$(CI_JOBS)

ci-lookahead:
	$(MAKE) -f tb/formal/formal.mk lookahead-proof lookahead-mutants FORMAL_DIR=$(CI)/formal FORMAL_JOBS=$(CI_JOBS)

# EQUIVALENT MUTANTS
# The surviving sign-off mutants, three of the slice and one of the top, each
# proved equivalent, and each proof seen to fail with its premise removed
ci-equivalent:
	$(MAKE) -f tb/formal/equivalent.mk equivalent-proofs equivalent-negative FORMAL_DIR=$(CI)/formal

# TAP SELECT
# The timed testbench behind the tap select's multicycle pair, with its damaged copies
ci-tap-select:
	$(MAKE) -f tb/tap_select.mk tap-select tap-select-bad TAP_SELECT_DIR=$(CI)/tap_select

# LATENCY
ci-latency:
	$(MAKE) -f tb/bench.mk latency latency_limit_check BENCH_DIR=$(CI)/bench BENCH_JOBS=$(CI_JOBS)

# SIGN-OFF
# One folder per run, because a run empties it
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff
OWN_SIGNOFF_TARGETS ?= own-flat-timing own-clocks own-shift-hold own-vt-share own-floor own-ir own-reset-skew

.PHONY: signoff signoff-slice signoff-top signoff-own

signoff: signoff-slice signoff-top signoff-own
	@echo "signoff: every level and every own check ran; see $(SIGNOFF_OUT)"

signoff-slice: $(SLICE)/6_final.gds $(SLICE_VIEWS)
	signoff run signoff/reduce_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/reduce_slice

signoff-top: $(TOP)/6_final.gds $(SLICE_VIEWS)
	signoff run signoff/allreduce_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/allreduce_engine

# The own checks read the sign-off power tables, so they come last.
signoff-own: $(SLICE)/6_final.gds $(TOP)/6_final.gds
	$(MAKE) -k $(OWN_SIGNOFF_TARGETS)
-include scripts/handoff.mk
