# Equivalence proofs of surviving mutants

PROOFS := $(BUILD)/proofs
PROOF_THREADS := 4
PROOF_BUDGET := 600

# A module is proved with the partition's SLOTS and takes its register names from the partition's list.
PARTITION_SLOTS := $(shell sed -n 's/^ *parameter int SLOTS = \([0-9]*\).*/\1/p' rtl/stage/esp_stage.sv)

# Level of one proof: $(1) mutant, $(2) module, $(3) its instance in the partition (none for the
# partition itself), $(4) resets asserted at the start, $(5) inputs held at 0, $(6) RAM models that
# stand in for the macros of their names
define proof_level
PROOF_TOP.$(1) := $(2)
PROOF_INSTANCE.$(1) := $(3)
PROOF_RESETS.$(1) := $(4)
PROOF_CONSTANTS.$(1) := $(5)
PROOF_MODELS.$(1) := $(6)
endef

$(eval $(call proof_level,stage_16,esp_stage_slots,u_slots,rst_n,,))
$(eval $(call proof_level,stage_19,esp_stage,,rst_n,scan_en test_mode,))
$(eval $(call proof_level,stage_29,esp_stage,,rst_n,scan_en test_mode,))
$(eval $(call proof_level,stage_100,esp_stage,,rst_n,scan_en test_mode,))
$(eval $(call proof_level,top_0,esp_stage,,rst_n,scan_en test_mode,tests/mutants/fakeram_256x128.v))
$(eval $(call proof_level,top_102,esp_stage_read,u_read,rst_n rst_n_port,scan_en,))
$(eval $(call proof_level,read_full_bad,esp_stage_read,u_read,rst_n rst_n_port,scan_en,))

# Mutants proved to change no output. The other jobs end without a pass (top_0 with a difference at
# pool_data while the core is held in reset for BIST), and make mutant-proof-NAME repeats one of them.
PROVED_MUTANTS := stage_16 top_102

# Settings of mutant $(1)
proof_libs = $(filter-out $(foreach model,$(PROOF_MODELS.$(1)),%/$(basename $(notdir $(model))).lib),$(EQUIVALENCE_LIBS))
proof_parameters = $(if $(PROOF_INSTANCE.$(1)),SLOTS=$(PARTITION_SLOTS))
zero_map = $(subst |, ,$(subst $(space),$(comma)|,$(foreach name,$(1),$(name):|0)))

# A module's registers take the core reset at the first edge. The partition's core reset is a flop
# behind the reset port, so the port is held for two cycles, as the top's two-stage synchronizer does.
proof_reset_cycles = $(if $(PROOF_INSTANCE.$(1)),1,2)
fill_proof_job = sed -e "s|@TOP@|$(PROOF_TOP.$(1))|" -e "s|@LIBERTY@|$(call quoted_list,$(call proof_libs,$(1)))|" \
    -e "s|@RESET@|$(call zero_map,$(PROOF_RESETS.$(1)))|" -e "s|@CONSTANTS@|$(call zero_map,$(PROOF_CONSTANTS.$(1)))|" \
    -e "s|@RESET_CYCLES@|$(call proof_reset_cycles,$(1))|" -e "s|@THREADS@|$(PROOF_THREADS)|" \
    -e "s|@BUDGET@|$(PROOF_BUDGET)|"

# Sign-off's register names of the released partition, shared by every proof
$(PROOFS)/registers.txt: $(call by_content,$(STAGE_FILES) $(REGISTER_LIST_SCRIPTS))
	$(call list_registers,esp_stage,$(STAGE_FILES),)

# The patched copy, both references, its netlist and the two jobs: $(1) mutant, $(2) folder
define prepare_mutant
rm -rf $(2) && mkdir -p $(2)/released $(2)/mutated $(2)/netlist
cp -r rtl $(2)/rtl
patch -p1 -F0 -d $(2) --no-backup-if-mismatch < tests/mutants/$(1).patch > $(2)/patch.log 2>&1 \
    || { cat $(2)/patch.log; exit 1; }
$(SYNTHESIS) ref --top $(PROOF_TOP.$(1)) $(addprefix -G ,$(call proof_parameters,$(1))) \
    $(foreach lib,$(call proof_libs,$(1)),--lib $(lib)) --names slang -o $(2)/released/ref.v \
    --findings $(2)/released/findings.txt $(STAGE_FILES) $(PROOF_MODELS.$(1)) > $(2)/released.log 2>&1 \
    || { tail -5 $(2)/released.log; exit 1; }
$(SYNTHESIS) ref --top $(PROOF_TOP.$(1)) $(addprefix -G ,$(call proof_parameters,$(1))) \
    $(foreach lib,$(call proof_libs,$(1)),--lib $(lib)) --names slang -o $(2)/mutated/ref.v \
    --findings $(2)/mutated/findings.txt $(addprefix $(2)/,$(STAGE_FILES)) $(PROOF_MODELS.$(1)) \
    > $(2)/mutated.log 2>&1 || { tail -5 $(2)/mutated.log; exit 1; }
$(if $(PROOF_INSTANCE.$(1)),{ grep '^#' $(PROOFS)/registers.txt; \
    sed -n 's/^$(PROOF_INSTANCE.$(1))\.//p' $(PROOFS)/registers.txt; } > $(2)/registers.txt, \
    cp $(PROOFS)/registers.txt $(2)/registers.txt)
PROOF_TOP=$(PROOF_TOP.$(1)) PROOF_OUT=$(2)/netlist PROOF_REGISTERS=$(2)/registers.txt \
PROOF_FILES="$(addprefix $(2)/,$(STAGE_FILES)) $(PROOF_MODELS.$(1))" \
PROOF_PARAMETERS="$(call proof_parameters,$(1))" PROOF_LIBS="$(call proof_libs,$(1))" \
PROOF_THREADS=$(PROOF_THREADS) $(SYNTHESIS) tools/proof_synth.tcl > $(2)/synthesis.log 2>&1 \
    || { tail -20 $(2)/synthesis.log; exit 1; }
$(call fill_proof_job,$(1)) tools/eqcheck_mutant_link.yaml > $(2)/link.yaml
$(call fill_proof_job,$(1)) tools/eqcheck_mutant.yaml > $(2)/sequential.yaml
endef

# One job in folder $(2): $(1) job name. The verdict and the run time are printed, and the status kept.
define run_proof_job
cd $(2) || exit 1; start=$$(date +%s); $(EQUIVALENCE) --config $(1).yaml > $(1).log 2>&1; status=$$?; \
    grep -o "Verdict: .*" $(1).log | cut -c1-240; echo "$(1) job: exit $$status after $$(( $$(date +%s) - start )) s"
endef

# A mutant is proved when its netlist is its RTL and, from reset, the released RTL
$(PROOFS)/%/proved: $(call by_content,tests/mutants/%.patch $(STAGE_FILES) tests/mutants/fakeram_256x128.v \
    tools/proofs.mk tools/proof_synth.tcl tools/eqcheck_mutant.yaml tools/eqcheck_mutant_link.yaml) \
    $(PROOFS)/registers.txt
	$(call prepare_mutant,$*,$(abspath $(PROOFS))/$*)
	$(call run_proof_job,link,$(abspath $(PROOFS))/$*); test $$status -eq 0
	$(call run_proof_job,sequential,$(abspath $(PROOFS))/$*); test $$status -eq 0
	touch $@

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: $(foreach mutant,$(PROVED_MUTANTS),$(PROOFS)/$(mutant)/proved)
mutant-proof-%: $(PROOFS)/%/proved ;

# The sequential job must find the difference of a mutant that changes an output. Only exit 1
# (not equivalent) shows that it can fail.
mutant-proofs-bad: tests/mutants/read_full_bad.patch $(PROOFS)/registers.txt
	$(call prepare_mutant,read_full_bad,$(abspath $(PROOFS))/read_full_bad)
	$(call run_proof_job,sequential,$(abspath $(PROOFS))/read_full_bad); \
	if [ $$status -eq 1 ]; then echo "the proof refused read_full_bad, as it must"; \
	else echo "the proof gave $$status on read_full_bad"; exit 1; fi
