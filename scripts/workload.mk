# Flops switching at each rising edge of clk in the top's workload run, the run that power
# sign-off takes its activity from, on the final netlists and on the RTL. The launch switching of
# the transition patterns is held to busiest_cycle_flops of the netlist run.
WORKLOAD := $(BUILD)/workload
WORKLOAD_SOURCES := scripts/workload_activity.py scripts/workload_activity_tb.sv design.json
# CPU seconds per run
WORKLOAD_CPU_LIMIT ?= 1200
.PHONY: workload-activity workload-activity-netlist workload-activity-rtl workload-activity-bad
.PRECIOUS: $(WORKLOAD)/%/files.f
workload-activity: workload-activity-netlist workload-activity-rtl
workload-activity-netlist: $(WORKLOAD)/activity_netlist.txt
workload-activity-rtl: $(WORKLOAD)/activity_rtl.txt

$(WORKLOAD)/%/files.f: $(call by_content,$(WORKLOAD_SOURCES) $(MEMORY_MODELS)) $(TOP)/final.v $(STAGE)/final.v \
    $(SHIFT)/cells.v
	python3 scripts/workload_activity.py prepare $* $(@D) --design design.json \
	    --top $(TOP)/final.v --stage $(STAGE)/final.v --liberty $(LIBS_SS) $(MACRO_LIBS) \
	    --cells $(SHIFT)/cells.v --models $(MEMORY_MODELS) --monitor scripts/workload_activity_tb.sv

$(WORKLOAD)/activity_%.txt: $(WORKLOAD)/%/files.f
	(ulimit -t $(WORKLOAD_CPU_LIMIT); $(call simulate,$(WORKLOAD)/$*/files.f,workload_activity_tb,$(WORKLOAD)/$*/sim.log))
	python3 scripts/workload_activity.py summary $(WORKLOAD)/$*/sim.log $@ --source $*

# The summary must refuse a run whose flops start unknown, because their first changes are not counted
workload-activity-bad: $(WORKLOAD)/rtl/files.f
	mkdir -p $(WORKLOAD)/unknown && cp $(WORKLOAD)/rtl/run.txt $(WORKLOAD)/unknown/
	sed '$$a +activity_unknown_start' $< > $(WORKLOAD)/unknown/files.f
	$(call simulate,$(WORKLOAD)/unknown/files.f,workload_activity_tb,$(WORKLOAD)/unknown/sim.log)
	if python3 scripts/workload_activity.py summary $(WORKLOAD)/unknown/sim.log $(WORKLOAD)/unknown/activity.txt \
	    --source rtl > $(WORKLOAD)/unknown/summary.log 2>&1; then \
	    echo "the summary passed a run with unknown flops"; exit 1; \
	else tail -1 $(WORKLOAD)/unknown/summary.log; echo "the summary refused unknown flops, as it must"; fi
