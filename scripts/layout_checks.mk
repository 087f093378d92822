# Flat timing and SLVT share

.PHONY: flat-timing flat-timing-bad vt-share vt-share-bad
CHECKS := $(BUILD)/checks

# Flat timing runs in OpenSTA's own binary, because the layout database's hierarchical link leaves
# every net that crosses a partition pin without parasitics. The router's timer takes ten seconds
# where OpenSTA takes five minutes or more, but its setup figures differ (16.8 against 19.6 ps at SS
# and 249.5 against 273.6 ps at FF in func), and one AO221 arc alone reads 4 ps slower there.
FLAT_TIMER := timeout 3600 sta -threads 2 -no_init -no_splash -exit
FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(TOP)/$(TOP_FINAL).v
FLAT_STAGE_NETLIST ?= $(STAGE)/$(STAGE_FINAL).v
# CORNER in a name stands for the corner.
FLAT_TOP_SPEF ?= $(or $(TOP_SPEF),$(TOP)/$(TOP_FINAL)_CORNER.spef)
FLAT_STAGE_SPEF ?= $(or $(STAGE_SPEF),$(STAGE)/$(STAGE_FINAL)_CORNER.spef)
flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_STAGE_NETLIST=$(FLAT_STAGE_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_STAGE_SPEF=$(FLAT_STAGE_SPEF)
FLAT_HEADING := flat mode     corner  setup WNS   setup TNS   fail   hold WNS    hold TNS   fail annotated  verdict

# One target a run, so that make -j times several side by side. A run passes when it ends with
# status 0 and a result line of PASS, which then becomes its target. Its log stays either way.
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_$(mode)_$(corner).txt))

# Rule of one run
define flat_rule
$(CHECKS)/flat_$(1)_$(2).txt: $$(call by_content,$$(FLAT_TOP_NETLIST) $$(FLAT_STAGE_NETLIST) \
    $$(subst CORNER,$(2),$$(FLAT_TOP_SPEF) $$(FLAT_STAGE_SPEF)) scripts/flat_timing.tcl \
    constraints/esp_top_$(1).sdc constraints/esp_top_shared.sdc)
	rm -f $$@ && mkdir -p $$(@D)
	$$(flat_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/esp_top_$(1).sdc $$(FLAT_TIMER) \
	    scripts/flat_timing.tcl > $$(@:.txt=.log) 2>&1; status=$$$$?; grep "^MISS" $$(@:.txt=.log); \
	    test $$$$status -eq 0 && grep "^flat .* PASS$$$$" $$(@:.txt=.log) > $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# Every run goes ahead when one misses, and the table at the end has a line for each. A log without
# a passing result is dropped first, so that a run that cannot start shows no old figures.
flat-timing:
	mkdir -p $(CHECKS)
	for result in $(FLAT_RESULTS); do test -f $$result || rm -f $${result%.txt}.log; done
	failed=0; \
	$(MAKE) -k $(FLAT_RESULTS) || failed=1; \
	echo "$(FLAT_HEADING)"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    grep -hs "^flat " $(CHECKS)/flat_$${mode}_$$corner.log || echo "flat $$mode $$corner no result"; \
	done; done; \
	exit $$failed

# Flat timing failure cases
flat-timing-bad: scripts/flat_timing.tcl tests/cases/flat_tight_clock.sdc
	mkdir -p $(CHECKS)
	if $(flat_env) FLAT_STAGE_SPEF=$(CHECKS)/missing_CORNER.spef FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SDC=constraints/esp_top_func.sdc $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat_no_spef.log 2>&1; then \
	    echo "flat timing passed without the partition's SPEF"; exit 1; \
	elif grep "^MISS  no file" $(CHECKS)/flat_no_spef.log; then \
	    echo "flat timing failed without the partition's SPEF, as it must"; \
	else tail -3 $(CHECKS)/flat_no_spef.log; echo "flat timing failed, but not on the missing SPEF"; exit 1; fi
	if $(flat_env) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_tight_clock.sdc \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat_tight_clock.log 2>&1; then \
	    echo "flat timing passed clk at 300 ps"; exit 1; \
	elif grep "^MISS  setup" $(CHECKS)/flat_tight_clock.log; then \
	    echo "flat timing failed on clk at 300 ps, as it must"; \
	else tail -3 $(CHECKS)/flat_tight_clock.log; echo "flat timing failed, but not on setup"; exit 1; fi

# SLVT share
VT_STAGE_DEF ?= $(STAGE)/$(STAGE_FINAL).def
VT_TOP_DEF ?= $(TOP)/$(TOP_FINAL).def
VT_BLOCK_LEF ?= $(STAGE)/esp_stage.lef
MAX_SLVT_PCT := 32

# Both levels, partition first
vt-share: scripts/vt_share.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/esp_stage.vt
	VT_DEF=$(VT_STAGE_DEF) VT_MAX_PCT=$(MAX_SLVT_PCT) BLOCK_LEFS= VT_COUNTS_OUT=$(CHECKS)/esp_stage.vt \
	    $(call open_check,scripts/vt_share.tcl,$(CHECKS)/vt_share_stage.log)
	VT_DEF=$(VT_TOP_DEF) VT_MAX_PCT=$(MAX_SLVT_PCT) BLOCK_LEFS=$(VT_BLOCK_LEF) VT_BLOCK_COUNTS=$(CHECKS)/esp_stage.vt \
	    $(call open_check,scripts/vt_share.tcl,$(CHECKS)/vt_share_top.log)

# SLVT share failure cases
vt-share-bad: scripts/vt_share.tcl
	mkdir -p $(CHECKS)
	if VT_DEF=$(VT_STAGE_DEF) VT_MAX_PCT=1 BLOCK_LEFS= \
	    $(VIEWER) -no_init -no_splash -exit scripts/vt_share.tcl > $(CHECKS)/vt_share_tight.log 2>&1; then \
	    echo "the SLVT check passed a limit of 1%"; exit 1; \
	elif grep "^MISS  SLVT share" $(CHECKS)/vt_share_tight.log; then \
	    echo "the SLVT check failed on a limit of 1%, as it must"; \
	else tail -3 $(CHECKS)/vt_share_tight.log; echo "the SLVT check failed, but not on the share"; exit 1; fi
	if VT_DEF=$(CHECKS)/missing.def VT_MAX_PCT=$(MAX_SLVT_PCT) BLOCK_LEFS= \
	    $(VIEWER) -no_init -no_splash -exit scripts/vt_share.tcl > $(CHECKS)/vt_share_no_def.log 2>&1; then \
	    echo "the SLVT check passed without a DEF"; exit 1; \
	else grep "^MISS" $(CHECKS)/vt_share_no_def.log; echo "the SLVT check failed without a DEF, as it must"; fi
