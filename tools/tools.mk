# Tool command lines

# Tool commands
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
VIEWER := openroad

# Thread counts stay fixed so that runs repeat.
THREADS := 8
export THREADS

# Layout session hook
export PNR_HOOK := tools/laypnr_hook.tcl

# Synthesis of one level into $(@D): $(1) top, $(2) sources, $(3) constraints, $(4) black boxes, $(5) more Liberty,
# $(6) register list
define synthesize
mkdir -p $(@D)
SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_REGISTERS=$(6) \
SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(5)" \
SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE) SDF*" \
SYNTH_THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 \
    || { tail -20 $(@D)/synth.log; exit 1; }
endef

# One layout stage: $(1) script, $(2) log name. A Tcl error ends it with a non-zero status.
define lay_out
mkdir -p $(@D)
$(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(@D)/$(2).log 2>&1 \
    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

# A picture of a layout: $(1) script, $(2) log name under build/flow
define draw
QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(BUILD)/flow/$(2).log 2>&1 \
    || { tail -20 $(BUILD)/flow/$(2).log; exit 1; }
endef

# A check in the open timer and database: $(1) script, $(2) log
define open_check
$(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; tail -30 $(2); exit $$status
endef

# One layout session on one command line, for callers that set its environment: $(1) script, $(2) log
define lay_out_with
$(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# A layout session that stops where a constraint matches nothing or anything else is guessed
define lay_out_strict
$(LAYOUT) --no-guess -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
    grep -E "^(FAIL|ERROR|\[ERROR)" $(2); tail -2 $(2); exit $$status
endef

# The same at the top, where the timer reports the ties on the last partition's unused inputs as tied
# pins into the partition's model (STA-3793), and lists the top's unused inputs as unconstrained
# endpoints once their budgets name a reference pin (STA-9764). ci_checks.tcl passes only unused
# inputs in that list, and every other message still stops the session.
define lay_out_strict_top
$(LAYOUT) --no-guess --allow STA-3793 --allow STA-9764 -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
    grep -E "^(FAIL|ERROR|\[ERROR)" $(2); tail -2 $(2); exit $$status
endef

# Equivalence of the partition's placed netlist with its RTL, in two proofs: the RTL against the
# synthesized netlist, guided by synthesis's stages, then that netlist against the placed one.
EQUIVALENCE_JOBS := tools/eqcheck_stage.yaml tools/eqcheck_stage_layout.yaml
EQUIVALENCE_LIBS = $(LIBS_SS) $(MACRO_LIBS)
quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))
space := $(subst ,, )
comma := ,

# Proof recipe
define prove_stage
rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/gold $(1)/placed
cp -r $(STAGE)/stages $(1)/stages
$(SYNTHESIS) ref --top esp_stage --names slang $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
    -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(STAGE_FILES) > $(1)/ref.log 2>&1 \
    || { tail -5 $(1)/ref.log; exit 1; }
tclsh tools/drop_ports.tcl $(STAGE)/synth.v $(1)/net/net.v scan_out
tclsh tools/drop_ports.tcl $(STAGE)/synth.v $(1)/gold/net.v scan_out
tclsh tools/drop_ports.tcl $(STAGE)/4_place.v $(1)/placed/net.v scan_out
sed -e "s|@LIBERTY@|$(call quoted_list,$(EQUIVALENCE_LIBS))|" -e "s|@IGNORED@|'$(TAP_CELL)'|" \
    tools/eqcheck_stage.yaml > $(1)/synthesis.yaml
sed -e "s|@LIBERTY@|$(call quoted_list,$(EQUIVALENCE_LIBS))|" -e "s|@IGNORED@|'$(TAP_CELL)'|" \
    tools/eqcheck_stage_layout.yaml > $(1)/layout.yaml
cd $(1) && $(EQUIVALENCE) --config synthesis.yaml > synthesis.log 2>&1; status=$$?; tail -3 synthesis.log; \
    test $$status -eq 0
cd $(1) && $(EQUIVALENCE) --config layout.yaml > layout.log 2>&1; status=$$?; tail -3 layout.log; \
    test $$status -eq 0
endef

# The layout job on a changed netlist. Only exit 1 (not equivalent) shows that the job can fail.
define refuse_swapped
sed -e "s|placed/net.v|swapped/net.v|" $(1)/layout.yaml > $(1)/swapped.yaml
cd $(1) && $(EQUIVALENCE) --config swapped.yaml > swapped.log 2>&1; status=$$?; tail -1 swapped.log; \
    if [ $$status -eq 1 ]; then echo "the layout proof refused the swapped gate, as it must"; \
    else echo "the layout proof gave $$status on a swapped gate"; exit 1; fi
endef

# One run of an RTL testbench in the simulator, from the project's root: $(1) file list, $(2) top,
# $(3) plusargs, $(4) log. Its status is the simulator's, 1 after $error, $fatal or a failed assertion.
define simulate_rtl
poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
endef

# A netlist testbench in the simulator: $(1) file list, $(2) top, $(3) log. A $error ends it with 1.
SIM_THREADS := 2
define simulate
poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1; status=$$?; grep -E "^(chain|PASS)|rror" $(3) | tail -12; \
    exit $$status
endef
