# STIL files and the simulation proof of the scan patterns

ATPG_SIM ?= $(BUILD)/atpg_sim
ATPG_HANDOFF ?= $(HANDOFF)
# CPU seconds per simulation
ATPG_SIM_CPU_LIMIT ?= 7200

ifeq ($(and $(SHIFT),$(MEMORY_MODELS)),)
$(error scripts/atpg_sim.mk is included after SHIFT and MEMORY_MODELS are set)
endif

# Pattern generator output of each level and set: patterns.txt and faults.txt
ATPG_OUT_stage_stuck ?= $(ATPG)/esp_stage_stuck
ATPG_OUT_stage_transition ?= $(ATPG)/esp_stage_transition
ATPG_OUT_top_stuck ?= $(ATPG)/esp_top_stuck
ATPG_OUT_top_transition ?= $(ATPG)/esp_top_transition

# Final netlists and chains of each level, the top with four copies of the partition
ATPG_MODULE_stage := esp_stage
ATPG_MODULE_top := esp_top
ATPG_NETLISTS_stage ?= $(ATPG_HANDOFF)/esp_stage/esp_stage.v
ATPG_NETLISTS_top ?= $(ATPG_HANDOFF)/esp_top/esp_top.v $(ATPG_HANDOFF)/esp_stage/esp_stage.v
ATPG_CHAINS_stage ?= $(ATPG_HANDOFF)/esp_stage/esp_stage.chains
ATPG_CHAINS_top ?= $(ATPG_HANDOFF)/esp_top/esp_top.chains
ATPG_HANDOFF_DIR_stage := $(ATPG_HANDOFF)/esp_stage
ATPG_HANDOFF_DIR_top := $(ATPG_HANDOFF)/esp_top

# Samples: patterns run serially besides the chain test, faults injected
ATPG_SERIAL_PATTERNS ?= 3
ATPG_INJECT_DETECTED ?= 50
ATPG_INJECT_REDUNDANT ?= 20
ATPG_SEED ?= 1
# Redundant faults run over every pattern of the partition, and over every eighth at the top, where
# one pattern takes about 77 ms and the whole set would take hours
ATPG_INJECT_STRIDE_stage ?= 1
ATPG_INJECT_STRIDE_top ?= 8
# The bad cases need only fail, so their redundant faults run over every 500th pattern
ATPG_INJECT_BAD_STRIDE ?= 500

ATPG_SIM_SCRIPTS := scripts/pattern_files.py scripts/pattern_svh.py scripts/pattern_tb.sv
ATPG_BENCH_SOURCES = $(SHIFT)/cells.v $(MEMORY_MODELS)

# Run folder $(1) of the bench with data folder $(2), mode $(3), netlists $(4) and more file list lines $(5).
# Only the bench's verdict passes, and its FAIL lines and summary are shown either way.
define atpg_bench
mkdir -p $(1) && printf '%s\n' +incdir+$(2) +data=$(2) +mode=$(3) $(5) $(ATPG_BENCH_SOURCES) $(4) \
    scripts/pattern_tb.sv > $(1)/files.f; \
start=$$(date +%s); (ulimit -t $(ATPG_SIM_CPU_LIMIT); $(call simulate,$(1)/files.f,pattern_tb,$(1)/sim.log)) \
    > /dev/null; status=$$?; echo "seconds $$(( $$(date +%s) - start ))" > $(1)/time.txt; \
    grep -E "^(FAIL|parallel|serial|inject|PASS)" $(1)/sim.log | tail -25; cat $(1)/time.txt; \
    if [ $$status -eq 0 ] && grep -q "^PASS: $(3)$$" $(1)/sim.log; then exit 0; fi; \
    echo "$(3) run in $(1) failed (status $$status)"; exit 1
endef

# A bad case: the run must fail, and its log must hold a line that matches $(6)
define atpg_bench_bad
if ($(call atpg_bench,$(1),$(2),$(3),$(4),$(5))) > $(1).out 2>&1; then \
    cat $(1).out; echo "the $(3) check passed a bad case"; exit 1; \
elif grep -qE "$(6)" $(1)/sim.log; then \
    grep -E "$(6)" $(1)/sim.log | head -3; echo "the $(3) check failed on the bad case, as it must"; \
else cat $(1).out; echo "the $(3) check failed, but without the expected line"; exit 1; fi
endef

# Rules of one level $(1) and set $(2)
define atpg_sim_rules
ATPG_STIL_$(1)_$(2) := $(ATPG_HANDOFF_DIR_$(1))/$(ATPG_MODULE_$(1))_$(2).stil

$$(ATPG_STIL_$(1)_$(2)): $(ATPG_OUT_$(1)_$(2))/patterns.txt $(ATPG_CHAINS_$(1)) scripts/stil.py scripts/pattern_files.py
	mkdir -p $$(@D)
	python3 scripts/stil.py $$< $(ATPG_CHAINS_$(1)) $$@

$(ATPG_SIM)/$(1)_$(2)/data/pattern_dut.svh: $(ATPG_OUT_$(1)_$(2))/patterns.txt $$(ATPG_STIL_$(1)_$(2)) \
    $(ATPG_CHAINS_$(1)) $(ATPG_NETLISTS_$(1)) $(ATPG_SIM_SCRIPTS)
	python3 scripts/pattern_svh.py --patterns $$< --chains $(ATPG_CHAINS_$(1)) \
	    $(foreach netlist,$(ATPG_NETLISTS_$(1)),--netlist $(netlist)) --out $$(@D) \
	    --stil $$(ATPG_STIL_$(1)_$(2)) --serial $(ATPG_SERIAL_PATTERNS) --seed $(ATPG_SEED)

$(ATPG_SIM)/$(1)_$(2)/parallel/pass: $(ATPG_SIM)/$(1)_$(2)/data/pattern_dut.svh $(ATPG_BENCH_SOURCES)
	$$(call atpg_bench,$$(@D),$(ATPG_SIM)/$(1)_$(2)/data,parallel,$(ATPG_NETLISTS_$(1)))
	touch $$@

$(ATPG_SIM)/$(1)_$(2)/serial/pass: $(ATPG_SIM)/$(1)_$(2)/data/pattern_dut.svh $(ATPG_BENCH_SOURCES)
	$$(call atpg_bench,$$(@D),$(ATPG_SIM)/$(1)_$(2)/data,serial,$(ATPG_NETLISTS_$(1)))
	touch $$@

$(ATPG_SIM)/$(1)_$(2)/inject/sample.txt: $(ATPG_OUT_$(1)_$(2))/faults.txt scripts/fault_inject.py
	python3 scripts/fault_inject.py sample --faults $$< --set $(if $(filter stuck,$(2)),stuck-at,transition) \
	    --detected $(ATPG_INJECT_DETECTED) --redundant $(ATPG_INJECT_REDUNDANT) --seed $(ATPG_SEED) --out $$@

$(ATPG_SIM)/$(1)_$(2)/inject/pass: $(ATPG_SIM)/$(1)_$(2)/inject/sample.txt \
    $(ATPG_SIM)/$(1)_$(2)/data/pattern_dut.svh $(ATPG_BENCH_SOURCES)
	python3 scripts/fault_inject.py build --sample $$< --patterns $(ATPG_OUT_$(1)_$(2))/patterns.txt \
	    --cells $(SHIFT)/cells.v $(foreach netlist,$(ATPG_NETLISTS_$(1)),--netlist $(netlist)) --out $$(@D)
	$$(call atpg_bench,$$(@D),$(ATPG_SIM)/$(1)_$(2)/data,inject,$$(@D)/faulty.v,+incdir+$$(@D) +define+FAULT_SITES +redundant_stride=$(ATPG_INJECT_STRIDE_$(1)))
	touch $$@

# One expected bit flipped in the first pattern: the parallel run, stopped after that pattern, must name
# the pattern and flop
.PHONY: atpg-sim-parallel-bad-$(1)-$(2)
atpg-sim-parallel-bad-$(1)-$(2): $(ATPG_OUT_$(1)_$(2))/patterns.txt $(ATPG_NETLISTS_$(1)) $(ATPG_SIM_SCRIPTS)
	mkdir -p $(ATPG_SIM)/$(1)_$(2)/parallel_bad
	python3 tests/cases/pattern_flipped_expect.py $$< $(ATPG_SIM)/$(1)_$(2)/parallel_bad/patterns.txt 0 \
	    > $(ATPG_SIM)/$(1)_$(2)/parallel_bad/flipped.txt
	python3 scripts/pattern_svh.py --patterns $(ATPG_SIM)/$(1)_$(2)/parallel_bad/patterns.txt \
	    --chains $(ATPG_CHAINS_$(1)) $(foreach netlist,$(ATPG_NETLISTS_$(1)),--netlist $(netlist)) \
	    --out $(ATPG_SIM)/$(1)_$(2)/parallel_bad/data
	flipped=$$$$(cat $(ATPG_SIM)/$(1)_$(2)/parallel_bad/flipped.txt); \
	$$(call atpg_bench_bad,$(ATPG_SIM)/$(1)_$(2)/parallel_bad/run,$(ATPG_SIM)/$(1)_$(2)/parallel_bad/data,parallel,$(ATPG_NETLISTS_$(1)),+limit=1,^FAIL $$$$flipped )

# The middle flop of chain 3 with its parity flipped in the chain file: the serial run must fail there
.PHONY: atpg-sim-serial-bad-$(1)-$(2)
atpg-sim-serial-bad-$(1)-$(2): $(ATPG_OUT_$(1)_$(2))/patterns.txt $(ATPG_CHAINS_$(1)) $(ATPG_NETLISTS_$(1)) \
    $(ATPG_SIM_SCRIPTS) scripts/stil.py
	mkdir -p $(ATPG_SIM)/$(1)_$(2)/serial_bad
	tclsh tests/cases/flipped_parity.tcl $(ATPG_CHAINS_$(1)) $(ATPG_SIM)/$(1)_$(2)/serial_bad/flipped.chains 3
	python3 scripts/stil.py $$< $(ATPG_SIM)/$(1)_$(2)/serial_bad/flipped.chains $(ATPG_SIM)/$(1)_$(2)/serial_bad/flipped.stil
	python3 scripts/pattern_svh.py --patterns $$< --chains $(ATPG_SIM)/$(1)_$(2)/serial_bad/flipped.chains \
	    $(foreach netlist,$(ATPG_NETLISTS_$(1)),--netlist $(netlist)) --out $(ATPG_SIM)/$(1)_$(2)/serial_bad/data \
	    --stil $(ATPG_SIM)/$(1)_$(2)/serial_bad/flipped.stil --serial $(ATPG_SERIAL_PATTERNS) --seed $(ATPG_SEED)
	middle=$$$$(awk '$$$$1 == "chain" && $$$$2 == 3 { print int($$$$5 / 2) }' $(ATPG_CHAINS_$(1))); \
	flop="position $$$$middle)"; \
	$$(call atpg_bench_bad,$(ATPG_SIM)/$(1)_$(2)/serial_bad/run,$(ATPG_SIM)/$(1)_$(2)/serial_bad/data,serial,$(ATPG_NETLISTS_$(1)),,^FAIL unload of pattern .* scan_out\[3\] .*$$$$flop)

# Faults moved to other cells, and redundant faults swapped for detected ones: each must fail
.PHONY: atpg-inject-bad-$(1)-$(2)
atpg-inject-bad-$(1)-$(2): $(ATPG_SIM)/$(1)_$(2)/inject/sample.txt $(ATPG_SIM)/$(1)_$(2)/data/pattern_dut.svh
	for case in moved swapped; do \
	    folder=$(ATPG_SIM)/$(1)_$(2)/inject_$$$$case; mkdir -p $$$$folder; \
	    python3 tests/cases/pattern_wrong_faults.py $$$$case $$< $$$$folder/sample.txt || exit 1; \
	    python3 scripts/fault_inject.py build --sample $$$$folder/sample.txt \
	        --patterns $(ATPG_OUT_$(1)_$(2))/patterns.txt --cells $(SHIFT)/cells.v \
	        $(foreach netlist,$(ATPG_NETLISTS_$(1)),--netlist $(netlist)) --out $$$$folder || exit 1; \
	    ($$(call atpg_bench_bad,$$$$folder/run,$(ATPG_SIM)/$(1)_$(2)/data,inject,$$$$folder/faulty.v,+incdir+$$$$folder +define+FAULT_SITES +redundant_stride=$(ATPG_INJECT_BAD_STRIDE),^FAIL fault )) || exit 1; \
	done
endef

$(foreach level,stage top,$(foreach set,stuck transition,$(eval $(call atpg_sim_rules,$(level),$(set)))))

# Targets by check, level and set
ATPG_SIM_CASES := stage-stuck stage-transition top-stuck top-transition
atpg_case_dir = $(ATPG_SIM)/$(subst -,_,$(1))
.PHONY: atpg-stil atpg-sim-parallel atpg-sim-serial atpg-inject atpg-sim-parallel-bad atpg-sim-serial-bad \
    atpg-inject-bad
atpg-stil: $(foreach case,$(ATPG_SIM_CASES),$(ATPG_STIL_$(subst -,_,$(case))))
atpg-sim-parallel: $(foreach case,$(ATPG_SIM_CASES),$(call atpg_case_dir,$(case))/parallel/pass)
atpg-sim-serial: $(foreach case,$(ATPG_SIM_CASES),$(call atpg_case_dir,$(case))/serial/pass)
atpg-inject: $(foreach case,$(ATPG_SIM_CASES),$(call atpg_case_dir,$(case))/inject/pass)
atpg-sim-parallel-bad: $(foreach case,$(ATPG_SIM_CASES),atpg-sim-parallel-bad-$(case))
atpg-sim-serial-bad: $(foreach case,$(ATPG_SIM_CASES),atpg-sim-serial-bad-$(case))
atpg-inject-bad: $(foreach case,$(ATPG_SIM_CASES),atpg-inject-bad-$(case))
$(foreach case,$(ATPG_SIM_CASES),$(eval .PHONY: atpg-sim-parallel-$(case) atpg-sim-serial-$(case) atpg-inject-$(case)))
$(foreach case,$(ATPG_SIM_CASES),$(eval atpg-sim-parallel-$(case): $(call atpg_case_dir,$(case))/parallel/pass))
$(foreach case,$(ATPG_SIM_CASES),$(eval atpg-sim-serial-$(case): $(call atpg_case_dir,$(case))/serial/pass))
$(foreach case,$(ATPG_SIM_CASES),$(eval atpg-inject-$(case): $(call atpg_case_dir,$(case))/inject/pass))
