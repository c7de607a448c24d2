SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

BUILD ?= build
export THREADS ?= 8
export KIT_DIR := $(BUILD)/kit
export ABC_TARGET_PS := 600

SLICE := $(BUILD)/reduce_slice
TOP := $(BUILD)/allreduce_engine

-include model/model.mk
-include tb/bench.mk

.PHONY: synth-slice place-slice abstract-slice synth-top place-top \
        check-floorplan check-floorplan-top check-floorplan-bad clean-flow
.PHONY: FORCE
FORCE:

synth-slice: $(SLICE)/synth.v
place-slice: $(SLICE)/4_place.odb
SLICE_VIEWS := $(SLICE)/views/reduce_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/reduce_slice_$(corner).lib)
abstract-slice: $(SLICE_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/4_place.odb

# KIT VIEWS
# Yosys and ABC read plain Liberty, so the kit's compressed views are expanded
# into the build folder once. The list follows the platform's own.
KIT_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120
KIT_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS FF TT, \
    $(foreach group,$(KIT_GROUPS),$(KIT_DIR)/asap7sc7p5t_$(subst %,$(flavour)_$(corner)_nldm,$(group)).lib))) \
    $(KIT_DIR)/fakeregfile_128x64.lib $(KIT_DIR)/fakeram_256x128.lib

$(KIT_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [[ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]]; then zcat $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# STAGE STAMPS
# A stage reruns when the content of its inputs or its settings change. Each
# stamp is rewritten only then, and the stage's output depends on the stamp.
stamp = STAMP_SETTINGS='$(2)' flow/stamp.sh $(1) $(3)

# RTL FILE LISTS
# A design description in designs/ names the files, otherwise the flow's list
# of the rtl/ folders does.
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
# Settings by stage, for each level.
reduce_slice_SETTINGS := LEVEL=reduce_slice BUILD_DIR=$(SLICE) FLOW_SDC=constraints/reduce_slice.flow.sdc \
    BLOCK_LIBS= BLOCK_LEFS= TOP_LAYER=M6 BUFFER_ALLOWANCE=0.05 PLACE_DENSITY=0.55
allreduce_engine_SETTINGS := LEVEL=allreduce_engine BUILD_DIR=$(TOP) FLOW_SDC=constraints/allreduce_engine.flow.sdc \
    BLOCK_LIBS="$(SLICE)/views/reduce_slice_CORNER.lib" BLOCK_LEFS=$(SLICE)/views/reduce_slice.lef \
    TOP_LAYER=M7 PLACE_DENSITY=0.60

FLOW_COMMON := flow/setup.tcl flow/settings.tcl

# $(1) level, $(2) stage, $(3) script, $(4) inputs
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	@$$(call stamp,$$@,$($(1)_SETTINGS),$(3) $(FLOW_COMMON) $(4))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $$(@D)/logs
	$($(1)_SETTINGS) $(OPENROAD) $(3) > $$(@D)/logs/$(2).log 2>&1 \
	    || { tail -30 $$(@D)/logs/$(2).log; exit 1; }
	@grep -E "^(outline|scan|hold room|bumps):" $$(@D)/logs/$(2).log || true
	@! grep -E "$(UNMATCHED)|$(UNCONSTRAINED)|$(MISMATCHED)" $$(@D)/logs/$(2).log
endef

# A constraint that matches nothing, an endpoint that nothing constrains and a
# block whose view has other pins than its instance fail the stage.
UNMATCHED := STA-[0-9]+\] .*'.*' not found|no valid objects specified
UNCONSTRAINED := There (are|is) [0-9]+ unconstrained endpoint
MISMATCHED := port [^ ]+ size [0-9]+ does not match net size

$(eval $(call stage_rules,reduce_slice,2_floorplan,flow/floorplan_slice.tcl,$(SLICE)/synth.v flow/scan_swap.tcl))
$(eval $(call stage_rules,reduce_slice,3_pdn,flow/pdn_slice.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call stage_rules,reduce_slice,4_1_global,flow/global_place.tcl,$(SLICE)/3_pdn.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc flow/scan_stitch.tcl))
$(eval $(call stage_rules,reduce_slice,4_place,flow/place.tcl,$(SLICE)/4_1_global.odb \
    constraints/reduce_slice.flow.sdc constraints/reduce_slice.func.sdc))

$(eval $(call stage_rules,allreduce_engine,2_floorplan,flow/floorplan_top.tcl,$(TOP)/synth.v $(SLICE_VIEWS) flow/scan_swap.tcl))
$(eval $(call stage_rules,allreduce_engine,3_pdn,flow/pdn_top.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call stage_rules,allreduce_engine,4_1_global,flow/global_place.tcl,$(TOP)/3_pdn.odb \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc flow/scan_stitch.tcl))
$(eval $(call stage_rules,allreduce_engine,4_place,flow/place.tcl,$(TOP)/4_1_global.odb \
    constraints/allreduce_engine.flow.sdc constraints/allreduce_engine.func.sdc))

# SLICE ABSTRACT
# The top places the slice from its placed database: an abstract LEF and one
# Liberty view per corner, each written in a session of its own.
$(SLICE)/abstract.stamp: $(SLICE)/4_place.odb FORCE
	@$(call stamp,$@,$(reduce_slice_SETTINGS),flow/abstract.tcl $(FLOW_COMMON) constraints/reduce_slice.func.sdc $<)

$(SLICE_VIEWS) &: $(SLICE)/abstract.stamp
	@mkdir -p $(SLICE)/logs $(SLICE)/views
	for corner in slow typical fast; do \
	    $(reduce_slice_SETTINGS) VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl \
	        > $(SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	done

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(SLICE)/4_place.odb
	$(reduce_slice_SETTINGS) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.odb
	$(allreduce_engine_SETTINGS) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a slice whose floorplan was damaged on purpose.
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
# The README's test command. The function checks run on both levels, the slice
# goes through global placement, each level's constraints are judged early on
# what was built, and the project's own checks run on the placed slice.
CI := $(BUILD)/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-flow ci-early ci-own

ci: ci-function ci-flow ci-early ci-own
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/reduce_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/slice_function
	signoff run signoff/allreduce_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/top_function

# The slice goes on to repair and legalisation, since the floorplan check holds
# legal rows and the repaired area (global placement alone leaves cells against
# the macros).
ci-flow: $(SLICE)/4_place.odb $(TOP)/synth.v

ci-early: ci-flow
	signoff run signoff/reduce_slice.toml --early $(SLICE)/4_place.odb -j $(CI_JOBS) --out $(CI)/slice_early
	signoff run signoff/allreduce_engine.toml --early $(TOP)/synth.v -D slice_views=$(CI)/no_views -j $(CI_JOBS) --out $(CI)/top_early

ci-own: ci-flow
	$(reduce_slice_SETTINGS) DATABASE=$(SLICE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-bad
	$(MAKE) -f tb/bench.mk latency latency_limit_check BENCH_DIR=$(CI)/bench
