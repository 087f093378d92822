# Chasmophyte-ESP: synthesis, layout and the project's checks; every result goes under build/

BUILD ?= build
STAGE := $(BUILD)/esp_stage
TOP := $(BUILD)/esp_top

include flow/platform.mk
include tools/tools.mk
include scripts/stamps.mk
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

# Register names of a level's RTL as sign-off's reader gives them, for synthesis to keep: $(1) top,
# $(2) sources, $(3) black boxes
REGISTER_LIST_SCRIPTS := scripts/rtl_registers.tcl scripts/register_list.tcl
define list_registers
rm -rf $(@D)/registers && mkdir -p $(@D)/registers
REGISTERS_TOP=$(1) REGISTERS_OUT=$(@D)/registers REGISTERS_FILES="$(2)" REGISTERS_BLACKBOXES="$(3)" \
REGISTERS_LIBS="$(LIBS_SS) $(MACRO_LIBS)" yosys -c scripts/rtl_registers.tcl > $(@D)/registers.log 2>&1 \
    || { grep -E "ERROR|rror:" $(@D)/registers.log | head -20; tail -5 $(@D)/registers.log; exit 1; }
tclsh scripts/register_list.tcl $(@D)/registers $(1) $@
endef

$(STAGE)/registers.txt: $(call by_content,$(STAGE_FILES) $(REGISTER_LIST_SCRIPTS))
	$(call list_registers,esp_stage,$(STAGE_FILES),)

$(STAGE)/synth.v: $(call by_content,$(STAGE_FILES) $(wildcard constraints/esp_stage_*.sdc) tools/synth.tcl \
    $(STAGE)/registers.txt)
	$(call synthesize,esp_stage,$(STAGE_FILES),constraints/esp_stage_func.sdc,,,$(STAGE)/registers.txt)

$(STAGE)/1_floorplan.odb: $(call by_content,$(STAGE)/synth.v flow/stage_floorplan.tcl flow/setup.tcl $(PNR_HOOK))
	$(call lay_out,flow/stage_floorplan.tcl,1_floorplan)

$(STAGE)/2_scan.odb: $(call by_content,$(STAGE)/1_floorplan.odb flow/scan_swap.tcl)
	$(call lay_out,flow/scan_swap.tcl,2_scan)

$(STAGE)/3_grid.odb: $(call by_content,$(STAGE)/2_scan.odb flow/stage_grid.tcl flow/clear_pins.tcl)
	$(call lay_out,flow/stage_grid.tcl,3_grid)

$(STAGE)/4_place.odb: $(call by_content,$(STAGE)/3_grid.odb flow/place.tcl flow/stage_guides.tcl flow/regions.tcl)
	$(call lay_out,flow/place.tcl,4_place)

$(STAGE)/5_scan_chains.odb: $(call by_content,$(STAGE)/4_place.odb flow/scan_stitch.tcl)
	$(call lay_out,flow/scan_stitch.tcl,5_scan_chains)

$(STAGE)/6_clock_tree.odb: $(call by_content,$(STAGE)/5_scan_chains.odb flow/clock_tree.tcl)
	$(call lay_out,flow/clock_tree.tcl,6_clock_tree)

$(STAGE)/7_global_route.odb: $(call by_content,$(STAGE)/6_clock_tree.odb flow/global_route.tcl)
	$(call lay_out,flow/global_route.tcl,7_global_route)

$(STAGE)/8_route.odb: $(call by_content,$(STAGE)/7_global_route.odb flow/detail_route.tcl)
	$(call lay_out,flow/detail_route.tcl,8_route)

$(STAGE)/8_route.spef: $(call by_content,$(STAGE)/8_route.odb flow/extract.tcl)
	$(call lay_out,flow/extract.tcl,8_route_extract)

$(STAGE)/9_eco.odb: $(call by_content,$(STAGE)/8_route.spef flow/eco.tcl)
	$(call lay_out,flow/eco.tcl,9_eco)

$(STAGE)/final.def: $(STAGE)/9_eco.odb
	cp $(STAGE)/9_eco.def $@
	cp $(STAGE)/9_eco.v $(STAGE)/final.v

$(STAGE)/final.spef: $(call by_content,$(STAGE)/final.def flow/extract.tcl)
	$(call lay_out,flow/extract.tcl,final_extract)

$(STAGE)/final.slack.txt: $(call by_content,$(STAGE)/final.spef flow/final_report.tcl)
	$(call lay_out,flow/final_report.tcl,final_report)

# Views of the placed partition for the top
STAGE_VIEWS := $(STAGE)/esp_stage_SS.lib $(STAGE)/esp_stage_FF.lib $(STAGE)/esp_stage_TT.lib
views-stage: $(STAGE_VIEWS)
$(STAGE)/esp_stage.lef: $(STAGE)/esp_stage_SS.lib

$(STAGE)/esp_stage_%.lib: $(call by_content,$(STAGE)/4_place.odb flow/views.tcl flow/abstract_clip.tcl)
	$(call lay_out,flow/views.tcl,views_$*)

# The partition's last stage so far, whose views the top's clock tree and timing take
STAGE_FINAL ?= 9_eco
TOP_FINAL ?= 9_eco
# Parasitics of the finished levels, one extraction for every corner
STAGE_SPEF ?= $(STAGE)/final.spef
TOP_SPEF ?= $(TOP)/final.spef
STAGE_FINAL_VIEWS := $(STAGE)/esp_stage_final_SS.lib $(STAGE)/esp_stage_final_FF.lib $(STAGE)/esp_stage_final_TT.lib
$(STAGE)/esp_stage_final.lef $(STAGE)/esp_stage_final.area: $(STAGE)/esp_stage_final_SS.lib
$(STAGE)/esp_stage_final_%.lib: $(call by_content,$(STAGE)/final.spef flow/views.tcl flow/abstract_clip.tcl)
	$(call lay_out,flow/views.tcl,final_views_$*)

# Top level, with the partition as a black box until its views exist
synth-top: $(TOP)/synth.v

$(TOP)/registers.txt: $(call by_content,$(TOP_FILES) $(REGISTER_LIST_SCRIPTS))
	$(call list_registers,esp_top,$(TOP_FILES),esp_stage)

$(TOP)/synth.v: $(call by_content,$(TOP_FILES) $(wildcard constraints/esp_top_*.sdc) tools/synth.tcl \
    $(TOP)/registers.txt)
	$(call synthesize,esp_top,$(TOP_FILES),constraints/esp_top_func.sdc,esp_stage,,$(TOP)/registers.txt)

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb

$(TOP)/1_floorplan.odb: $(call by_content,$(TOP)/synth.v $(STAGE_VIEWS) $(STAGE)/esp_stage_final.area \
    flow/top_floorplan.tcl flow/setup.tcl $(PNR_HOOK))
	$(call lay_out,flow/top_floorplan.tcl,1_floorplan)

$(TOP)/2_scan.odb: $(call by_content,$(TOP)/1_floorplan.odb flow/scan_swap.tcl)
	$(call lay_out,flow/scan_swap.tcl,2_scan)

$(TOP)/3_grid.odb: $(call by_content,$(TOP)/2_scan.odb flow/top_grid.tcl flow/clear_pins.tcl)
	$(call lay_out,flow/top_grid.tcl,3_grid)

$(TOP)/4_place.odb: $(call by_content,$(TOP)/3_grid.odb flow/place.tcl flow/top_guides.tcl flow/regions.tcl)
	$(call lay_out,flow/place.tcl,4_place)

$(TOP)/5_scan_chains.odb: $(call by_content,$(TOP)/4_place.odb flow/scan_stitch.tcl)
	$(call lay_out,flow/scan_stitch.tcl,5_scan_chains)

$(TOP)/6_clock_tree.odb: $(call by_content,$(TOP)/5_scan_chains.odb $(STAGE_FINAL_VIEWS) flow/clock_tree.tcl)
	$(call lay_out,flow/clock_tree.tcl,6_clock_tree)

$(TOP)/7_global_route.odb: $(call by_content,$(TOP)/6_clock_tree.odb flow/global_route.tcl)
	$(call lay_out,flow/global_route.tcl,7_global_route)

$(TOP)/8_route.odb: $(call by_content,$(TOP)/7_global_route.odb flow/detail_route.tcl)
	$(call lay_out,flow/detail_route.tcl,8_route)

$(TOP)/8_route.spef: $(call by_content,$(TOP)/8_route.odb flow/extract.tcl)
	$(call lay_out,flow/extract.tcl,8_route_extract)

$(TOP)/9_eco.odb: $(call by_content,$(TOP)/8_route.spef flow/eco.tcl)
	$(call lay_out,flow/eco.tcl,9_eco)

$(TOP)/final.def: $(TOP)/9_eco.odb
	cp $(TOP)/9_eco.def $@
	cp $(TOP)/9_eco.v $(TOP)/final.v

$(TOP)/final.spef: $(call by_content,$(TOP)/final.def flow/extract.tcl)
	$(call lay_out,flow/extract.tcl,final_extract)

$(TOP)/final.slack.txt: $(call by_content,$(TOP)/final.spef flow/final_report.tcl)
	$(call lay_out,flow/final_report.tcl,final_report)

# Floorplan and scan targets of the plan: partitions route to M6, the top to M7, eight chains a level
SCAN_CHAINS := 8
LOCKUP_CELL := DLLx1_ASAP7_75t_$(VT_FIRST)
export SCAN_CHAINS LOCKUP_CELL
check_stage_env = CHECK_LEVEL=esp_stage TOP_LAYER=M6 ROUTING_LAYERS=$(STAGE_ROUTING_LAYERS) \
    CORE_UTILIZATION=$(STAGE_UTILIZATION) MACRO_HALO=$(STAGE_MACRO_HALO) CORRIDOR=$(STAGE_CORRIDOR) \
    SCAN_CHAINS=$(SCAN_CHAINS) BLOCK_LEFS=
check_top_env = CHECK_LEVEL=esp_top TOP_LAYER=M7 ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
    CORE_UTILIZATION=$(TOP_UTILIZATION) MACRO_HALO=$(TOP_MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) \
    BLOCK_LEFS=$(STAGE)/esp_stage.lef BLOCK_AREA=$(STAGE)/esp_stage_final.area

check-stage: $(STAGE)/4_place.odb
	$(check_stage_env) UTIL_BELOW=3 CHECK_DEF=$(STAGE)/4_place.def $(call open_check,scripts/check_targets.tcl,$(STAGE)/check_targets.log)

check-top: $(TOP)/4_place.odb
	$(check_top_env) UTIL_BELOW=3 CHECK_DEF=$(TOP)/4_place.def $(call open_check,scripts/check_targets.tcl,$(TOP)/check_targets.log)

# The same targets on the finished levels, where the scan chains are judged too
check-stage-final: $(STAGE)/final.def
	$(check_stage_env) CHECK_DEF=$(STAGE)/final.def $(call open_check,scripts/check_targets.tcl,$(STAGE)/check_targets_final.log)

check-top-final: $(TOP)/final.def
	$(check_top_env) CHECK_DEF=$(TOP)/final.def $(call open_check,scripts/check_targets.tcl,$(TOP)/check_targets_final.log)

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

$(STAGE)/ci_%.ok: $(call by_content,$(STAGE)/4_place.odb flow/ci_checks.tcl constraints/esp_stage_%.sdc \
    constraints/esp_stage_shared.sdc)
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
$(STAGE)/equivalence.ok: $(call by_content,$(STAGE)/4_place.odb $(EQUIVALENCE_JOBS) tools/drop_ports.tcl)
	$(call prove_stage,$(realpath $(BUILD))/esp_stage/equivalence)
	touch $@

# Pictures of both levels for the README, and of the top's grid for the power notes
pictures: doc/esp_stage_placed.png doc/esp_stage_routed.png doc/esp_top_placed.png doc/esp_top_routed.png \
    doc/esp_top_grid.png

# One picture: $(1) DEF, $(2) width in pixels, $(3) partition LEFs, $(4) view (cells or grid), $(5) window in um
define picture
PICTURE_DEF=$(1) PICTURE=$@ PICTURE_WIDTH=$(2) BLOCK_LEFS="$(3)" PICTURE_VIEW=$(4) PICTURE_AREA="$(5)" \
    $(call draw,flow/picture.tcl,picture_$(basename $(@F)))
endef

doc/esp_stage_placed.png: $(call by_content,$(STAGE)/4_place.odb flow/picture.tcl) | $(BUILD)/flow
	$(call picture,$(STAGE)/4_place.def,480,,cells)

# At 600 and 660 pixels the partition's rows beat against the pixel grid as a checkerboard, and at 720
# the picture passes 400 kB, so the routed partition is drawn at 560.
doc/esp_stage_routed.png: $(call by_content,$(STAGE)/final.def flow/picture.tcl) | $(BUILD)/flow
	$(call picture,$(STAGE)/final.def,560,,cells)

doc/esp_top_placed.png: $(call by_content,$(TOP)/4_place.odb flow/picture.tcl) | $(BUILD)/flow
	$(call picture,$(TOP)/4_place.def,960,$(STAGE)/esp_stage.lef,cells)

doc/esp_top_routed.png: $(call by_content,$(TOP)/final.def flow/picture.tcl) | $(BUILD)/flow
	$(call picture,$(TOP)/final.def,1400,$(STAGE)/esp_stage.lef,cells)

# The west end: top logic, register files, u_stage0 and the first channel. Below 1100 pixels the
# register files lose their names.
doc/esp_top_grid.png: $(call by_content,$(TOP)/final.def flow/picture.tcl) | $(BUILD)/flow
	$(call picture,$(TOP)/final.def,1100,$(STAGE)/esp_stage.lef,grid,0 0 210 119.07)

$(BUILD)/flow:
	mkdir -p $@

# Sign-off's own checks, each run in a folder of its own; an early run on each placed level
# Verilator's own make reads LIBS as link libraries, so the flow's Liberty list must not reach it
SIGNOFF := env -u LIBS signoff
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: ci ci-layout signoff-function signoff-function-stage signoff-function-top \
    signoff-early signoff-early-stage signoff-early-top
signoff-function: signoff-function-stage signoff-function-top
signoff-function-stage:
	$(SIGNOFF) run signoff/esp_stage.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_stage
signoff-function-top:
	$(SIGNOFF) run signoff/esp_top.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_top

signoff-early: signoff-early-stage signoff-early-top
signoff-early-stage: $(STAGE)/4_place.odb
	$(SIGNOFF) run signoff/esp_stage.toml --early $(STAGE)/4_place.def
signoff-early-top: $(TOP)/4_place.odb $(STAGE_FINAL_VIEWS)
	$(SIGNOFF) run signoff/esp_top.toml --early $(TOP)/4_place.def

# The layout part of CI, one stage after another
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) check-top

# What every landing must pass: the function checks run beside the layout, then the early runs
ci:
	$(MAKE) -j4 signoff-function-stage signoff-function-top ci-layout atpg-capability
	$(MAKE) atpg-capability-bad bench-faults bench-faults-bad
	$(MAKE) -j2 signoff-early-stage signoff-early-top

# Insertion delay and skew at every corner: 595 ps from the top's clock port to any sink and 100 ps
# across all sinks, SRAM clock pins included. The partition alone is held to the limits too, and
# hands the spread of its own sinks to the top's check.
MAX_INSERTION := 595
MAX_SKEW := 100
export LIBS_SS LIBS_FF LIBS_TT

.PHONY: clock-insertion-stage clock-insertion-top clock-insertion-bad
clock-insertion-stage: $(STAGE)/clock_sinks.txt
$(STAGE)/clock_sinks.txt: $(call by_content,$(STAGE)/$(STAGE_FINAL).odb scripts/clock_insertion.tcl \
    constraints/esp_stage_func.sdc constraints/esp_stage_shared.sdc)
	rm -f $@.part
	for corner in SS FF TT; do \
	    CHECK_DEF=$(STAGE)/$(STAGE_FINAL).def CHECK_SDC=constraints/esp_stage_func.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(STAGE_SPEF) BLOCK_LEFS= CHECK_OUT=$@.part MAX_INSERTION=$(MAX_INSERTION) MAX_SKEW=$(MAX_SKEW) \
	    $(VIEWER) -no_init -no_splash -exit scripts/clock_insertion.tcl > $(STAGE)/clock_insertion_$$corner.log 2>&1; \
	    status=$$?; grep -E "^(corner|FAIL|PASS)" $(STAGE)/clock_insertion_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done
	mv $@.part $@

# Scan chain definitions for hand-off, traced from each level's layout, and their balance
.PHONY: scan-chains-stage scan-chains-top scan-balance scan-balance-bad
SCAN_BALANCE_PCT := 5
scan-chains-stage: $(STAGE)/esp_stage.chains
scan-chains-top: $(TOP)/esp_top.chains

$(STAGE)/esp_stage.chains: $(call by_content,$(STAGE)/$(STAGE_FINAL).odb scripts/scan_chains.tcl)
	CHECK_DEF=$(STAGE)/$(STAGE_FINAL).def CHAINS_OUT=$@ SCANDEF_OUT=$(STAGE)/esp_stage.scandef BLOCK_LEFS= \
	    $(call open_check,scripts/scan_chains.tcl,$(STAGE)/scan_chains.log)

$(TOP)/esp_top.chains: $(call by_content,$(TOP)/$(TOP_FINAL).odb $(STAGE)/esp_stage.chains scripts/scan_chains.tcl)
	CHECK_DEF=$(TOP)/$(TOP_FINAL).def CHAINS_OUT=$@ SCANDEF_OUT=$(TOP)/esp_top.scandef \
	    BLOCK_LEFS=$(STAGE)/esp_stage.lef PARTITION_CHAINS=$(STAGE)/esp_stage.chains \
	    $(call open_check,scripts/scan_chains.tcl,$(TOP)/scan_chains.log)

scan-balance: $(STAGE)/esp_stage.chains $(TOP)/esp_top.chains
	tclsh scripts/scan_balance.tcl $(STAGE)/esp_stage.chains $(SCAN_CHAINS) $(SCAN_BALANCE_PCT)
	tclsh scripts/scan_balance.tcl $(TOP)/esp_top.chains $(SCAN_CHAINS) $(SCAN_BALANCE_PCT)

# The balance check must fail on a level whose chain 3 is a tenth short
scan-balance-bad:
	if tclsh scripts/scan_balance.tcl tests/cases/unbalanced.chains $(SCAN_CHAINS) $(SCAN_BALANCE_PCT); then \
	    echo "the balance check passed tests/cases/unbalanced.chains"; exit 1; \
	else echo "the balance check failed on tests/cases/unbalanced.chains, as it must"; fi

# Scan shift simulation through every chain of both levels, on the last netlist of each, with cell
# models written from the kit's Liberty
.PHONY: scan-shift-stage scan-shift-top scan-shift-bad
SHIFT := $(BUILD)/scan_shift
MEMORY_MODELS := $(wildcard rtl/models/*.v)

# Proof behind the top's at-speed false path into the partitions' scan inputs, and its bad case:
# stage_id reaches functional logic, so the same check on it must fail
.PHONY: scan-in-proof scan-in-proof-bad
scan-in-proof: $(STAGE)/final.def scripts/scan_in_proof.tcl
	CHECK_DEF=$(STAGE)/final.def PROOF_PORTS='scan_in*' SCAN_ENABLE=scan_en \
	    $(call open_check,scripts/scan_in_proof.tcl,$(STAGE)/scan_in_proof.log)
scan-in-proof-bad: $(STAGE)/final.def scripts/scan_in_proof.tcl
	if CHECK_DEF=$(STAGE)/final.def PROOF_PORTS='stage_id*' SCAN_ENABLE=scan_en \
	    $(VIEWER) -no_init -no_splash -exit scripts/scan_in_proof.tcl > $(STAGE)/scan_in_proof_bad.log 2>&1; then \
	    echo "the proof passed stage_id"; exit 1; \
	else grep -m2 MISS $(STAGE)/scan_in_proof_bad.log; echo "the proof failed on stage_id, as it must"; fi

# The same proof behind the false path out of the return lanes, on the top's final layout, and its bad
# case: the first partition's pool data reaches the lane registers' D pins
.PHONY: scan-return-proof scan-return-proof-bad
scan-return-proof: $(TOP)/final.def scripts/scan_in_proof.tcl
	CHECK_DEF=$(TOP)/final.def BLOCK_LEFS=$(STAGE)/esp_stage.lef PROOF_PORTS='u_stage0/scan_ret_out*' \
	    SCAN_ENABLE=scan_en $(call open_check,scripts/scan_in_proof.tcl,$(TOP)/scan_return_proof.log)
scan-return-proof-bad: $(TOP)/final.def scripts/scan_in_proof.tcl
	if CHECK_DEF=$(TOP)/final.def BLOCK_LEFS=$(STAGE)/esp_stage.lef PROOF_PORTS='u_stage0/pool_data*' \
	    SCAN_ENABLE=scan_en $(VIEWER) -no_init -no_splash -exit scripts/scan_in_proof.tcl \
	    > $(TOP)/scan_return_proof_bad.log 2>&1; then \
	    echo "the proof passed the pool data"; exit 1; \
	else grep -m2 MISS $(TOP)/scan_return_proof_bad.log; echo "the proof failed on the pool data, as it must"; fi

# Supply vias clear of the memories' pin edges on both levels, and a clearance of 3 um that no
# layout meets, which the check must fail
.PHONY: strap-clearance strap-clearance-bad
strap-clearance: $(STAGE)/final.def $(TOP)/final.def scripts/strap_clearance.py
	python3 scripts/strap_clearance.py $(STAGE)/final.def
	python3 scripts/strap_clearance.py $(TOP)/final.def
strap-clearance-bad: $(STAGE)/final.def scripts/strap_clearance.py
	if python3 scripts/strap_clearance.py $(STAGE)/final.def 3.0 > $(STAGE)/strap_clearance_bad.log; then \
	    echo "the clearance check passed 3 um"; exit 1; \
	else grep -m2 MISS $(STAGE)/strap_clearance_bad.log; echo "the clearance check failed on 3 um, as it must"; fi

# Sign-off's IR feed points under the top's bumps, written from its final layout. The committed
# copy must match the layout, and the partition, which has no M9, must stop the writer.
BUMP_SOURCES := signoff/esp_top.bumps.toml
.PHONY: bump-sources bump-sources-check bump-sources-bad
bump-sources: $(TOP)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP)/final.def $(BUMP_SOURCES)
bump-sources-check: $(TOP)/final.def scripts/bump_sources.py
	mkdir -p $(BUILD)/checks && python3 scripts/bump_sources.py $(TOP)/final.def $(BUILD)/checks/bumps.toml
	cmp $(BUILD)/checks/bumps.toml $(BUMP_SOURCES) || \
	    { echo "$(BUMP_SOURCES) is not the final layout's: run make bump-sources"; exit 1; }
bump-sources-bad: $(STAGE)/final.def scripts/bump_sources.py
	mkdir -p $(BUILD)/checks
	if python3 scripts/bump_sources.py $(STAGE)/final.def $(BUILD)/checks/bumps_bad.toml \
	    2> $(BUILD)/checks/bumps_bad.log; then echo "the writer passed a level without M9"; exit 1; \
	else cat $(BUILD)/checks/bumps_bad.log; echo "the writer failed on the partition, as it must"; fi

include tools/proofs.mk

# Gate-level simulations: outputs known after reset, and BIST through the TAP
include scripts/gate_sims.mk

# Flat timing across the hierarchy and the SLVT share
include scripts/layout_checks.mk

# Flops switching in the workload's busiest cycle
include scripts/workload.mk

# The top's testbench must fail on each fault in tests/faults
include scripts/bench_faults.mk

scan-shift-stage: $(SHIFT)/stage/pass
scan-shift-top: $(SHIFT)/top/pass

$(SHIFT)/cells.v: $(call by_content,scripts/cell_models.py)
	mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(LIBS_SS) --lef $(CELL_LEFS)

$(SHIFT)/stage/pass: $(call by_content,$(STAGE)/esp_stage.chains $(STAGE)/$(STAGE_FINAL).odb $(SHIFT)/cells.v \
    scripts/scan_shift_tb.sv scripts/chains_svh.tcl $(MEMORY_MODELS))
	mkdir -p $(@D)
	tclsh scripts/chains_svh.tcl $(STAGE)/esp_stage.chains $(@D)/scan_chains.svh
	printf '%s\n' +incdir+$(@D) $(SHIFT)/cells.v $(MEMORY_MODELS) $(STAGE)/$(STAGE_FINAL).v \
	    scripts/scan_shift_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_shift_tb,$(@D)/sim.log)
	touch $@

$(SHIFT)/top/pass: $(call by_content,$(TOP)/esp_top.chains $(TOP)/$(TOP_FINAL).odb $(STAGE)/$(STAGE_FINAL).odb \
    $(SHIFT)/cells.v scripts/scan_shift_tb.sv scripts/chains_svh.tcl $(MEMORY_MODELS))
	mkdir -p $(@D)
	tclsh scripts/chains_svh.tcl $(TOP)/esp_top.chains $(@D)/scan_chains.svh
	printf '%s\n' +incdir+$(@D) +define+LEVEL_TOP $(SHIFT)/cells.v $(MEMORY_MODELS) $(STAGE)/$(STAGE_FINAL).v \
	    $(TOP)/$(TOP_FINAL).v scripts/scan_shift_tb.sv > $(@D)/files.f
	$(call simulate,$(@D)/files.f,scan_shift_tb,$(@D)/sim.log)
	touch $@

# The simulation must fail when the partition's definitions claim one flop more in chain 5 than it
# holds, and when they give the flop in the middle of chain 3 the wrong parity
scan-shift-bad: $(SHIFT)/stage/pass
	for case in longer_chain:5 flipped_parity:3; do \
	    name=$${case%:*}; mkdir -p $(SHIFT)/$$name; \
	    tclsh tests/cases/$$name.tcl $(STAGE)/esp_stage.chains $(SHIFT)/$$name/esp_stage.chains $${case#*:} || exit 1; \
	    tclsh scripts/chains_svh.tcl $(SHIFT)/$$name/esp_stage.chains $(SHIFT)/$$name/scan_chains.svh || exit 1; \
	    sed -e "s|^+incdir+.*|+incdir+$(SHIFT)/$$name|" $(SHIFT)/stage/files.f > $(SHIFT)/$$name/files.f; \
	    if ($(call simulate,$(SHIFT)/$$name/files.f,scan_shift_tb,$(SHIFT)/$$name/sim.log)); then \
	        echo "the shift simulation passed tests/cases/$$name.tcl"; exit 1; \
	    else echo "the shift simulation failed on tests/cases/$$name.tcl, as it must"; fi; \
	done

clock-insertion-top: $(TOP)/$(TOP_FINAL).odb $(STAGE)/clock_sinks.txt $(STAGE_FINAL_VIEWS) scripts/clock_insertion.tcl
	for corner in SS FF TT; do \
	    env CHECK_DEF=$(TOP)/$(TOP_FINAL).def CHECK_SDC=constraints/esp_top_func.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(TOP_SPEF) BLOCK_LEFS=$(STAGE)/esp_stage.lef BLOCK_LIBS_$$corner=$(STAGE)/esp_stage_final_$$corner.lib \
	    BLOCK_SINKS=$(STAGE)/clock_sinks.txt MAX_INSERTION=$(MAX_INSERTION) MAX_SKEW=$(MAX_SKEW) \
	    $(VIEWER) -no_init -no_splash -exit scripts/clock_insertion.tcl > $(TOP)/clock_insertion_$$corner.log 2>&1; \
	    status=$$?; grep -E "^(corner|FAIL|PASS)" $(TOP)/clock_insertion_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

# The check must fail where the partition's own sinks spread wider than the whole limit
clock-insertion-bad: $(STAGE)/$(STAGE_FINAL).odb scripts/clock_insertion.tcl
	if CHECK_DEF=$(STAGE)/$(STAGE_FINAL).def CHECK_SDC=constraints/esp_stage_func.sdc CHECK_CORNER=SS \
	    CHECK_SPEF=$(STAGE_SPEF) BLOCK_LEFS= MAX_INSERTION=$(MAX_INSERTION) MAX_SKEW=10 \
	    $(VIEWER) -no_init -no_splash -exit scripts/clock_insertion.tcl > $(STAGE)/clock_insertion_bad.log 2>&1; then \
	    echo "the insertion check passed a skew limit of 10 ps"; exit 1; \
	else grep FAIL $(STAGE)/clock_insertion_bad.log; echo "the insertion check failed on the tight limit, as it must"; fi

# GDS of each level: the kit's cells, the memories left as empty cells (they have no layout in the kit),
# and at the top the partition's own GDS
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
.PHONY: gds-stage gds-top
gds-stage: $(STAGE)/final.gds
gds-top: $(TOP)/final.gds

$(STAGE)/final.gds: $(call by_content,$(STAGE)/final.def flow/gds_merge.py)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(STAGE)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	    > $(STAGE)/gds.log 2>&1 || { tail -5 $(STAGE)/gds.log; exit 1; }

$(TOP)/final.gds: $(call by_content,$(TOP)/final.def $(STAGE)/final.gds flow/gds_merge.py)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(TOP)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(STAGE)/esp_stage.lef" \
	    -rd gds="$(CELL_GDS) $(STAGE)/final.gds" \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	    > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }

# Views of the finished top, and the hand-off folder of each level: GDS, LEF, Liberty of each
# corner, netlist, SPEF, the SDC of each mode and the scan chains
TOP_VIEWS := $(TOP)/esp_top_SS.lib $(TOP)/esp_top_FF.lib $(TOP)/esp_top_TT.lib
$(TOP)/esp_top.lef: $(TOP)/esp_top_SS.lib
$(TOP)/esp_top_%.lib: $(call by_content,$(TOP)/final.spef $(STAGE_FINAL_VIEWS) flow/views.tcl \
    flow/abstract_clip.tcl)
	$(call lay_out,flow/views.tcl,views_$*)

HANDOFF := $(BUILD)/handoff

# Hand-off constraints, one file a mode, whose budgets name the reference pins of the final layout
HANDOFF_SDC := $(BUILD)/handoff_sdc
$(STAGE)/handoff.pins: $(call by_content,$(STAGE)/final.spef flow/handoff_pins.tcl constraints/esp_stage_func.sdc \
    constraints/esp_stage_shared.sdc)
	START=$(STAGE)/9_eco.odb FINAL_SPEF=$(STAGE)/final.spef HOLD_CORNER=FF BUDGET_CLOCKS=clk PINS_OUT=$@ \
	    $(call lay_out_with,flow/handoff_pins.tcl,$(STAGE)/handoff_pins.log)
$(TOP)/handoff.pins: $(call by_content,$(TOP)/final.spef $(STAGE_FINAL_VIEWS) flow/handoff_pins.tcl \
    constraints/esp_top_func.sdc constraints/esp_top_shared.sdc)
	START=$(TOP)/$(TOP_FINAL).odb FINAL_SPEF=$(TOP)/final.spef HOLD_CORNER=FF BUDGET_CLOCKS="clk tck" PINS_OUT=$@ \
	    BLOCK_LIBS=$(STAGE)/esp_stage_final_SS.lib BLOCK_LIBS_FF=$(STAGE)/esp_stage_final_FF.lib \
	    $(call lay_out_with,flow/handoff_pins.tcl,$(TOP)/handoff_pins.log)

$(HANDOFF_SDC)/esp_stage_%.sdc: $(call by_content,$(STAGE)/handoff.pins scripts/handoff_sdc.tcl \
    constraints/esp_stage_%.sdc constraints/esp_stage_shared.sdc)
	mkdir -p $(@D) && tclsh scripts/handoff_sdc.tcl $(STAGE)/handoff.pins constraints/esp_stage_$*.sdc $@
$(HANDOFF_SDC)/esp_top_%.sdc: $(call by_content,$(TOP)/handoff.pins scripts/handoff_sdc.tcl \
    constraints/esp_top_%.sdc constraints/esp_top_shared.sdc)
	mkdir -p $(@D) && tclsh scripts/handoff_sdc.tcl $(TOP)/handoff.pins constraints/esp_top_$*.sdc $@

# A budget clock without its pin must stop the writer, and an open port the top's check
.PHONY: handoff-sdc-bad
handoff-sdc-bad: $(TOP)/handoff.pins $(TOP)/$(TOP_FINAL).odb $(STAGE)/esp_stage_final_SS.lib
	mkdir -p $(HANDOFF_SDC) && grep -v '^tck ' $(TOP)/handoff.pins > $(HANDOFF_SDC)/bad.pins
	if tclsh scripts/handoff_sdc.tcl $(HANDOFF_SDC)/bad.pins constraints/esp_top_func.sdc \
	    $(HANDOFF_SDC)/bad.sdc > $(HANDOFF_SDC)/bad.log 2>&1; then \
	    echo "handoff-sdc-bad: the writer passed without the pin of tck"; exit 1; fi
	grep "no reference pin for tck" $(HANDOFF_SDC)/bad.log
	rm -f $(HANDOFF_SDC)/bad.pins $(HANDOFF_SDC)/bad.sdc
	if (START=$(TOP)/$(TOP_FINAL).odb SDC=tests/cases/top_open_ports.sdc RESULTS=$(HANDOFF_SDC) \
	    BLOCK_LIBS=$(STAGE)/esp_stage_final_SS.lib \
	    $(call lay_out_strict_top,flow/ci_checks.tcl,$(HANDOFF_SDC)/bad_check.log)) > /dev/null; then \
	    echo "handoff-sdc-bad: the top's check passed open ports"; exit 1; fi
	grep -m1 "FAIL  check_setup" $(HANDOFF_SDC)/bad_check.log

# Each mode's hand-off constraints read against each level's final layout, stopping on anything
# unmatched
HANDOFF_SDC_CHECKS := $(foreach mode,$(CI_MODES),$(STAGE)/handoff_$(mode).ok $(TOP)/handoff_$(mode).ok)
$(STAGE)/handoff_%.ok: $(call by_content,$(STAGE)/9_eco.odb flow/ci_checks.tcl) $(HANDOFF_SDC)/esp_stage_%.sdc
	START=$(STAGE)/9_eco.odb SDC=$(HANDOFF_SDC)/esp_stage_$*.sdc \
	    $(call lay_out_strict,flow/ci_checks.tcl,$(STAGE)/handoff_$*.log)
	touch $@
$(TOP)/handoff_%.ok: $(call by_content,$(TOP)/$(TOP_FINAL).odb $(STAGE)/esp_stage_final_SS.lib flow/ci_checks.tcl) \
    $(HANDOFF_SDC)/esp_top_%.sdc
	START=$(TOP)/$(TOP_FINAL).odb SDC=$(HANDOFF_SDC)/esp_top_$*.sdc BLOCK_LIBS=$(STAGE)/esp_stage_final_SS.lib \
	    $(call lay_out_strict_top,flow/ci_checks.tcl,$(TOP)/handoff_$*.log)
	touch $@

.PHONY: handoff handoff-levels
# The SDC files are named here as well, so that make keeps them rather than taking them for
# intermediate files of the checks and deleting them.
HANDOFF_SDC_FILES := $(foreach mode,$(CI_MODES),$(HANDOFF_SDC)/esp_stage_$(mode).sdc $(HANDOFF_SDC)/esp_top_$(mode).sdc)
handoff-levels: $(STAGE)/final.gds $(STAGE_FINAL_VIEWS) $(STAGE)/final.spef $(STAGE)/esp_stage.chains \
    $(TOP)/final.gds $(TOP_VIEWS) $(TOP)/final.spef $(TOP)/esp_top.chains $(HANDOFF_SDC_CHECKS) $(HANDOFF_SDC_FILES) \
    handoff-sdc-bad
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/esp_stage $(HANDOFF)/esp_top
	cp $(STAGE)/final.gds $(HANDOFF)/esp_stage/esp_stage.gds
	cp $(STAGE)/esp_stage_final.lef $(HANDOFF)/esp_stage/esp_stage.lef
	for corner in SS FF TT; do cp $(STAGE)/esp_stage_final_$$corner.lib $(HANDOFF)/esp_stage/esp_stage_$$corner.lib; done
	cp $(STAGE)/final.v $(HANDOFF)/esp_stage/esp_stage.v
	cp $(STAGE)/final.spef $(HANDOFF)/esp_stage/esp_stage.spef
	cp $(foreach mode,$(CI_MODES),$(HANDOFF_SDC)/esp_stage_$(mode).sdc) $(HANDOFF)/esp_stage/
	cp $(STAGE)/esp_stage.chains $(STAGE)/esp_stage.scandef $(HANDOFF)/esp_stage/
	cp $(TOP)/final.gds $(HANDOFF)/esp_top/esp_top.gds
	cp $(TOP)/esp_top.lef $(HANDOFF)/esp_top/esp_top.lef
	for corner in SS FF TT; do cp $(TOP)/esp_top_$$corner.lib $(HANDOFF)/esp_top/esp_top_$$corner.lib; done
	cp $(TOP)/final.v $(HANDOFF)/esp_top/esp_top.v
	cp $(TOP)/final.spef $(HANDOFF)/esp_top/esp_top.spef
	cp $(foreach mode,$(CI_MODES),$(HANDOFF_SDC)/esp_top_$(mode).sdc) $(HANDOFF)/esp_top/
	cp $(TOP)/esp_top.chains $(TOP)/esp_top.scandef $(HANDOFF)/esp_top/
	for view in $(HANDOFF)/*/*; do test -s $$view || { echo "empty view $$view"; exit 1; }; done
	ls -l $(HANDOFF)/esp_stage $(HANDOFF)/esp_top

handoff: handoff-levels

# The whole sign-off: both levels rebuilt to GDS, the sign-off command on the partition and the top in
# turn, and the project's own checks of the finished layouts. Every part runs, and any failure fails
# the target.
SIGNOFF_CHECKS := check-stage-final check-top-final scan-balance scan-balance-bad \
    scan-shift-stage scan-shift-top scan-shift-bad clock-insertion-stage clock-insertion-top \
    clock-insertion-bad scan-in-proof scan-in-proof-bad scan-return-proof scan-return-proof-bad \
    strap-clearance strap-clearance-bad bump-sources-check bump-sources-bad gate-reset gate-reset-bad \
    gate-bist gate-bist-bad flat-timing flat-timing-bad vt-share vt-share-bad mutant-proofs mutant-proofs-bad
# After a layout change that moves the figures, run it as make signoff SIGNOFF_RECORD=--record and
# commit runs/signoff.csv, which sign-off's record check compares later runs with
SIGNOFF_RECORD ?=
# A release run is make signoff SIGNOFF_RELEASE=--release, which also holds every level to the
# release bars, with nothing open
SIGNOFF_RELEASE ?=
.PHONY: signoff signoff-build
signoff-build: $(STAGE)/final.slack.txt $(TOP)/final.slack.txt handoff
signoff: signoff-build
	status=0; \
	$(SIGNOFF) run signoff/esp_stage.toml $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	$(SIGNOFF) run signoff/esp_top.toml $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) -k -j4 $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Scan patterns of the partition and the flat top, written into the hand-off folders by make patterns
include scripts/atpg.mk

# The scan patterns of both levels written as STIL into the hand-off folders. make handoff leaves them
# out, because the flat top's transition set runs for hours.
.PHONY: patterns
patterns: handoff
	$(MAKE) atpg-stil
