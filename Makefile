# Chasmophyte-ESP: synthesis, layout and the project's checks; every result goes under build/

BUILD ?= build
STAGE := $(BUILD)/esp_stage
TOP := $(BUILD)/esp_top

include flow/platform.mk
include tools/tools.mk
-include model/model.mk

# Sources, packages first
rtl_of = $(sort $(filter %_pkg.sv,$(1))) $(sort $(filter-out %_pkg.sv,$(1)))
STAGE_FILES ?= $(call rtl_of,$(wildcard rtl/common/*.sv rtl/stage/*.sv))
TOP_FILES ?= $(call rtl_of,$(wildcard rtl/common/*.sv rtl/stage/*.sv rtl/top/*.sv))

include flow/esp_stage.mk
include flow/esp_top.mk

.PHONY: synth-stage floorplan-stage place-stage views-stage synth-top floorplan-top place-top \
    check-stage check-top check-targets-bad ci-flow ci-checks-bad equivalence-stage \
    equivalence-bad pictures
.DELETE_ON_ERROR:

# Partition
synth-stage: $(STAGE)/synth.v
floorplan-stage: $(STAGE)/1_floorplan.odb
place-stage: $(STAGE)/4_place.odb

$(STAGE)/synth.v: $(STAGE_FILES) $(wildcard constraints/esp_stage_*.sdc) tools/synth.tcl
	$(call synthesize,esp_stage,$(STAGE_FILES),constraints/esp_stage_func.sdc,,)

$(STAGE)/1_floorplan.odb: $(STAGE)/synth.v flow/stage_floorplan.tcl flow/setup.tcl
	$(call lay_out,flow/stage_floorplan.tcl,1_floorplan)

$(STAGE)/2_scan.odb: $(STAGE)/1_floorplan.odb flow/scan_swap.tcl
	$(call lay_out,flow/scan_swap.tcl,2_scan)

$(STAGE)/3_grid.odb: $(STAGE)/2_scan.odb flow/stage_grid.tcl
	$(call lay_out,flow/stage_grid.tcl,3_grid)

$(STAGE)/4_place.odb: $(STAGE)/3_grid.odb flow/place.tcl
	$(call lay_out,flow/place.tcl,4_place)

# Views of the placed partition for the top
STAGE_VIEWS := $(STAGE)/esp_stage_SS.lib $(STAGE)/esp_stage_FF.lib $(STAGE)/esp_stage_TT.lib
views-stage: $(STAGE_VIEWS)
$(STAGE)/esp_stage.lef $(STAGE)/esp_stage.area: $(STAGE)/esp_stage_SS.lib

$(STAGE)/esp_stage_%.lib: $(STAGE)/4_place.odb flow/stage_views.tcl
	$(call lay_out,flow/stage_views.tcl,views_$*)

# Top level, with the partition as a black box until its views exist
synth-top: $(TOP)/synth.v

$(TOP)/synth.v: $(TOP_FILES) $(wildcard constraints/esp_top_*.sdc) tools/synth.tcl
	$(call synthesize,esp_top,$(TOP_FILES),constraints/esp_top_func.sdc,esp_stage,)

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(STAGE_VIEWS) flow/top_floorplan.tcl flow/setup.tcl
	$(call lay_out,flow/top_floorplan.tcl,1_floorplan)

$(TOP)/2_scan.odb: $(TOP)/1_floorplan.odb flow/scan_swap.tcl
	$(call lay_out,flow/scan_swap.tcl,2_scan)

$(TOP)/3_grid.odb: $(TOP)/2_scan.odb flow/top_grid.tcl
	$(call lay_out,flow/top_grid.tcl,3_grid)

$(TOP)/4_place.odb: $(TOP)/3_grid.odb flow/place.tcl
	$(call lay_out,flow/place.tcl,4_place)

# Floorplan and scan targets of the plan: partitions route to M6, the top to M7, eight chains a level
SCAN_CHAINS := 8
check_stage_env = CHECK_LEVEL=esp_stage TOP_LAYER=M6 ROUTING_LAYERS=$(STAGE_ROUTING_LAYERS) \
    CORE_UTILIZATION=$(STAGE_UTILIZATION) MACRO_HALO=$(STAGE_MACRO_HALO) CORRIDOR=$(STAGE_CORRIDOR) \
    SCAN_CHAINS=$(SCAN_CHAINS) BLOCK_LEFS=
check_top_env = CHECK_LEVEL=esp_top TOP_LAYER=M7 ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
    CORE_UTILIZATION=$(TOP_UTILIZATION) MACRO_HALO=$(TOP_MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) \
    BLOCK_LEFS=$(STAGE)/esp_stage.lef BLOCK_AREA=$(STAGE)/esp_stage.area

check-stage: $(STAGE)/4_place.odb
	$(check_stage_env) CHECK_DEF=$(STAGE)/4_place.def $(call open_check,scripts/check_targets.tcl,$(STAGE)/check_targets.log)

check-top: $(TOP)/4_place.odb
	$(check_top_env) CHECK_DEF=$(TOP)/4_place.def $(call open_check,scripts/check_targets.tcl,$(TOP)/check_targets.log)

# The check must fail on a partition whose bank is turned into the corridor
check-targets-bad: $(STAGE)/4_place.odb
	CHECK_SOURCE=$(STAGE)/4_place.def CHECK_DEF=$(STAGE)/turned_bank.def $(VIEWER) -no_init -no_splash -exit \
	    tests/cases/turned_bank.tcl > $(STAGE)/turned_bank.log 2>&1
	if $(check_stage_env) CHECK_DEF=$(STAGE)/turned_bank.def $(VIEWER) -no_init -no_splash -exit \
	    scripts/check_targets.tcl > $(STAGE)/check_turned_bank.log 2>&1; then \
	    echo "the target check passed a turned bank"; exit 1; \
	else grep MISS $(STAGE)/check_turned_bank.log; echo "the target check failed on the bad input, as it must"; fi

# CI: the partition through placement, each mode's constraints against it, the targets, and the proof
# of its placed netlist against the RTL
CI_MODES := func shift capture bist
ci-flow: $(foreach mode,$(CI_MODES),$(STAGE)/ci_$(mode).ok) check-stage check-targets-bad ci-checks-bad \
    equivalence-stage equivalence-bad

$(STAGE)/ci_%.ok: $(STAGE)/4_place.odb flow/ci_checks.tcl constraints/esp_stage_%.sdc
	START=$(STAGE)/4_place.odb SDC=constraints/esp_stage_$*.sdc \
	    $(call lay_out_strict,flow/ci_checks.tcl,$(STAGE)/ci_$*.log)
	touch $@

# The CI checks must fail on constraints that leave ports open, on one that matches nothing, and on
# a partition with overlapping banks and a cell cut off its supply
ci-checks-bad: $(STAGE)/4_place.odb
	for case in ci_unconstrained ci_unmatched; do \
	    if (START=$(STAGE)/4_place.odb SDC=tests/cases/$$case.sdc RESULTS=$(STAGE) \
	        $(call lay_out_strict,flow/ci_checks.tcl,$(STAGE)/$$case.log)) > /dev/null; then \
	        echo "the CI checks passed tests/cases/$$case.sdc"; exit 1; \
	    else echo "the CI checks failed on tests/cases/$$case.sdc, as they must"; fi; \
	done
	START=$(STAGE)/4_place.odb SDC=constraints/esp_stage_func.sdc RESULTS=$(STAGE) \
	    BROKEN_DB=$(STAGE)/broken.odb $(call lay_out_with,tests/cases/broken_macro_supply.tcl,$(STAGE)/broken.log)
	if (START=$(STAGE)/broken.odb SDC=constraints/esp_stage_func.sdc RESULTS=$(STAGE) \
	    $(call lay_out_strict,flow/ci_checks.tcl,$(STAGE)/ci_broken.log)) > /dev/null; then \
	    echo "the CI checks passed a broken partition"; exit 1; \
	else grep FAIL $(STAGE)/ci_broken.log; echo "the CI checks failed on the broken partition, as they must"; fi

# The layout proof must refuse a placed netlist with one gate changed
equivalence-bad: $(STAGE)/equivalence.ok
	mkdir -p $(STAGE)/equivalence/swapped
	tclsh tests/cases/swapped_gate.tcl $(STAGE)/equivalence/placed/net.v $(STAGE)/equivalence/swapped/net.v
	$(call refuse_swapped,$(realpath $(BUILD))/esp_stage/equivalence)

equivalence-stage: $(STAGE)/equivalence.ok
$(STAGE)/equivalence.ok: $(STAGE)/4_place.odb $(EQUIVALENCE_JOBS)
	$(call prove_stage,$(realpath $(BUILD))/esp_stage/equivalence)
	touch $@

# Pictures of the placed levels for the README
pictures: doc/esp_stage_placed.png doc/esp_top_placed.png

doc/esp_stage_placed.png: $(STAGE)/4_place.odb flow/picture.tcl | $(BUILD)/flow
	PICTURE_DEF=$(STAGE)/4_place.def PICTURE=$@ PICTURE_WIDTH=480 BLOCK_LEFS= \
	    $(call draw,flow/picture.tcl,picture_esp_stage)

doc/esp_top_placed.png: $(TOP)/4_place.odb flow/picture.tcl | $(BUILD)/flow
	PICTURE_DEF=$(TOP)/4_place.def PICTURE=$@ PICTURE_WIDTH=960 BLOCK_LEFS=$(STAGE)/esp_stage.lef \
	    $(call draw,flow/picture.tcl,picture_esp_top)

$(BUILD)/flow:
	mkdir -p $@

# Sign-off's own checks, each run in a folder of its own; an early run on each placed level
SIGNOFF := signoff
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: ci signoff-function signoff-early
signoff-function:
	$(SIGNOFF) run signoff/esp_stage.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_stage
	$(SIGNOFF) run signoff/esp_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_top

signoff-early: $(STAGE)/4_place.odb $(TOP)/4_place.odb
	$(SIGNOFF) run signoff/esp_stage.toml --early $(STAGE)/4_place.def
	$(SIGNOFF) run signoff/esp_top.toml --early $(TOP)/4_place.def

# What every landing must pass
ci: signoff-function ci-flow check-top signoff-early
