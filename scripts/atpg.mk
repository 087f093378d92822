# Scan patterns: the project's pattern generator, its capability tests, and the stuck-at and
# transition sets of the partition and of the flat top

ATPG := $(BUILD)/atpg
ATPG_ENGINE := $(ATPG)/bin/esp_atpg
ATPG_SOURCES := $(sort $(wildcard atpg/*.cpp atpg/*.h))
ATPG_LIBS := $(LIBS_SS) $(MACRO_LIBS)

# Runs repeat exactly only at a fixed thread count and seed
ATPG_THREADS := 8
ATPG_SEED := 1
ATPG_EFFORT := 100

$(ATPG_ENGINE): $(call by_content,$(ATPG_SOURCES))
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$(ATPG_SOURCES)) -lz3

# Capability tests on small netlists with known results, and the bad inputs each must refuse
ATPG_CASES := $(wildcard tests/cases/atpg/*.* tests/cases/atpg/bad/*)
ATPG_CAPABILITY = python3 scripts/atpg_capability.py --engine $(ATPG_ENGINE) --cases tests/cases/atpg \
    --threads 2 --seed 1 --effort 10000 --liberty $(ATPG_LIBS)
.PHONY: atpg-capability atpg-capability-bad
atpg-capability: $(ATPG_ENGINE) $(call by_content,scripts/atpg_capability.py $(ATPG_CASES))
	$(ATPG_CAPABILITY) --out $(ATPG)/capability
atpg-capability-bad: $(ATPG_ENGINE) $(call by_content,scripts/atpg_capability.py $(ATPG_CASES))
	$(ATPG_CAPABILITY) --out $(ATPG)/capability_bad --bad

# Levels: the partition alone, its ports treated as at the top, and the top flattened over
# four copies of the partition
ATPG_HELD := --clock clk --scan-enable scan_en --hold test_mode=1 --hold rst_n=1
ATPG_INPUTS_esp_stage := $(STAGE)/final.v $(STAGE)/esp_stage.chains
ATPG_LEVEL_esp_stage := --verilog $(STAGE)/final.v --top esp_stage --chains $(STAGE)/esp_stage.chains
ATPG_INPUTS_esp_top := $(TOP)/final.v $(STAGE)/final.v $(TOP)/esp_top.chains
ATPG_LEVEL_esp_top := --verilog $(TOP)/final.v $(STAGE)/final.v --top esp_top --chains $(TOP)/esp_top.chains \
    --hold trst_n=0

# The transition set switches at most as many flops at launch as the busiest cycle of the workload
ATPG_MODEL_stuck := --model stuck-at
ATPG_MODEL_transition = --model transition \
    --launch-limit $$(shell grep '^busiest_cycle_flops ' $(WORKLOAD)/activity_netlist.txt | cut -d' ' -f2)
ATPG_NEEDS_stuck :=
ATPG_NEEDS_transition := $(WORKLOAD)/activity_netlist.txt

# Run of level $(1) and set $(2), with more options $(3) into folder $(4)
define atpg_run
$(4)/patterns.txt: $(ATPG_ENGINE) $(ATPG_INPUTS_$(1)) $(ATPG_NEEDS_$(2))
	rm -rf $(4) && mkdir -p $(4)
	$(ATPG_ENGINE) --liberty $(ATPG_LIBS) $(ATPG_LEVEL_$(1)) $(ATPG_HELD) $(ATPG_MODEL_$(2)) $(3) \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --effort $(ATPG_EFFORT) --out $(4) > $(4)/run.log 2>&1 || \
	    { tail -20 $(4)/run.log; exit 1; }
	grep -E "^(fault_coverage|test_coverage|patterns|engine_seconds) " $(4)/report.txt
endef
$(foreach level,esp_stage esp_top,$(foreach set,stuck transition, \
    $(eval $(call atpg_run,$(level),$(set),,$(ATPG)/$(level)_$(set)))))

# Beside the counted figure, the stuck-at sets with every functional port driven and observed, which
# sizes what wrapper cells on the ports would add
$(foreach level,esp_stage esp_top,$(eval $(call atpg_run,$(level),stuck,--free-ports,$(ATPG)/$(level)_stuck_free)))

ATPG_SETS := $(foreach level,esp_stage esp_top,$(foreach set,stuck transition,$(ATPG)/$(level)_$(set)/patterns.txt))
.PHONY: atpg-patterns atpg-free-ports
atpg-patterns: $(ATPG_SETS)
atpg-free-ports: $(ATPG)/esp_stage_stuck_free/patterns.txt $(ATPG)/esp_top_stuck_free/patterns.txt

# STIL files, the simulation proof of every pattern, and the bad cases of each check
include scripts/atpg_sim.mk

# Figures of the four sets, with every transition pattern's launch switching held to the limit
ATPG_SUMMARY_SETS := $(foreach level,stage top,$(foreach set,stuck transition, \
    --set $(level)_$(set) $(ATPG_OUT_$(level)_$(set))/report.txt $(ATPG_OUT_$(level)_$(set))/patterns.txt \
    $(ATPG_CHAINS_$(level))))
ATPG_STIL_FILES := $(foreach level,stage top,$(foreach set,stuck transition,$(ATPG_STIL_$(level)_$(set))))
.PHONY: atpg-summary atpg-summary-bad atpg
atpg-summary: $(ATPG_SETS) $(ATPG_STIL_FILES) scripts/atpg_summary.py
	python3 scripts/atpg_summary.py $(ATPG_SUMMARY_SETS) $(foreach file,$(ATPG_STIL_FILES),--stil $(file)) \
	    --out $(ATPG)/summary.txt

# A transition report whose limit is below its busiest pattern must fail
atpg-summary-bad: $(ATPG_OUT_stage_transition)/patterns.txt scripts/atpg_summary.py
	mkdir -p $(ATPG)/summary_bad
	sed 's/^launch_limit .*/launch_limit 10/' $(ATPG_OUT_stage_transition)/report.txt > $(ATPG)/summary_bad/report.txt
	if python3 scripts/atpg_summary.py --set stage_transition $(ATPG)/summary_bad/report.txt \
	    $(ATPG_OUT_stage_transition)/patterns.txt $(ATPG_CHAINS_stage) --out $(ATPG)/summary_bad/summary.txt \
	    > $(ATPG)/summary_bad/log.txt 2>&1; then echo "the summary passed a pattern over the launch limit"; exit 1; \
	else grep "^FAIL" $(ATPG)/summary_bad/log.txt; echo "the summary failed a pattern over the launch limit, as it must"; fi

# Every proof of the patterns. The flat top's transition set takes hours, so make signoff does not run it.
atpg: atpg-capability atpg-capability-bad atpg-summary atpg-summary-bad atpg-sim-parallel atpg-sim-serial \
    atpg-inject atpg-sim-parallel-bad atpg-sim-serial-bad atpg-inject-bad
