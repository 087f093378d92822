# Protocol models of the staging partition (make model)

MODEL_DIR := $(or $(BUILD),build)/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2

# The including makefile keeps its own default goal
model_default_goal := $(.DEFAULT_GOAL)

# Models that must pass
MODEL_CLEAN := slot_protocol slot_protocol_rows3 dir_pipeline dir_pipeline_sets2 \
               dir_pipeline_slots3 dir_pipeline_kept_rows

# Models with one rule removed, which must each report an error
MODEL_BROKEN := slot_protocol_early_resident \
                dir_pipeline_no_insert_bypass \
                dir_pipeline_no_owner_bypass \
                dir_pipeline_replace_at_compare \
                dir_pipeline_no_stall_hold \
                dir_pipeline_kept_rows_pinned_stall

# Copy a model with some constants changed. Each setting must match a
# constant line, so a renamed constant cannot leave a broken model unbroken.
define model_variant
$(MODEL_DIR)/$(1).m: $(2) model/model.mk
	@mkdir -p $(MODEL_DIR)
	@cp $(2) $$@.tmp
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $$@.tmp || { echo "model: $(2) has no constant $$$$name"; rm -f $$@.tmp; exit 1; }; \
	  sed -i "s/^  $$$$name : .*;/  $$$$name : $$$$value;/" $$@.tmp; \
	done
	@mv $$@.tmp $$@
endef

$(eval $(call model_variant,slot_protocol,model/slot_protocol.m,))
$(eval $(call model_variant,slot_protocol_rows3,model/slot_protocol.m,ROWS=3))
$(eval $(call model_variant,dir_pipeline,model/dir_pipeline.m,))
$(eval $(call model_variant,dir_pipeline_sets2,model/dir_pipeline.m,SETS=2 CLEAR_MARKERS=false PARITY_ERRORS=false))
$(eval $(call model_variant,dir_pipeline_slots3,model/dir_pipeline.m,SLOTS=3 ROWS=3 CLEAR_MARKERS=false PARITY_ERRORS=false POISON_EVENTS=false))
$(eval $(call model_variant,dir_pipeline_kept_rows,model/dir_pipeline.m,SLOTS=3 ROWS=3 COUNT_MAX=3 HELD_MAX=3 LANE_KEEPS=true CLEAR_MARKERS=false PARITY_ERRORS=false POISON_EVENTS=false))
$(eval $(call model_variant,slot_protocol_early_resident,model/slot_protocol.m,RESIDENT_AT_WRITE=false))
$(eval $(call model_variant,dir_pipeline_no_insert_bypass,model/dir_pipeline.m,INSERT_BYPASS=false))
$(eval $(call model_variant,dir_pipeline_no_owner_bypass,model/dir_pipeline.m,OWNER_BYPASS=false))
$(eval $(call model_variant,dir_pipeline_replace_at_compare,model/dir_pipeline.m,REPLACE_AT_WRITE=false))
$(eval $(call model_variant,dir_pipeline_no_stall_hold,model/dir_pipeline.m,HOLD_ON_STALL=false))
$(eval $(call model_variant,dir_pipeline_kept_rows_pinned_stall,model/dir_pipeline.m,SLOTS=3 ROWS=3 COUNT_MAX=3 HELD_MAX=3 LANE_KEEPS=true CLEAR_MARKERS=false PARITY_ERRORS=false POISON_EVENTS=false PINNED_STALL=true))

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --quiet --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A clean model must end with "No error found". A broken one must stop on
# a property of the model (assertion, invariant or deadlock), not on a
# time-out or a fault of the model itself.
.PHONY: model
model: $(foreach name,$(MODEL_CLEAN) $(MODEL_BROKEN),$(MODEL_DIR)/$(name).checker)
	@for name in $(MODEL_CLEAN); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.checker > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    tail -n 20 $$log; \
	    echo "model: $$name FAILED (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed, $$(grep -o '[0-9]* states' $$log | tail -n 1)"; \
	done
	@for name in $(MODEL_BROKEN); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.checker > $$log 2>&1 || status=$$?; \
	  found=$$(grep -m 1 -E 'Assertion failed|invariant .* failed|^[[:space:]]*deadlock' $$log); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$found" ]; then \
	    tail -n 20 $$log; \
	    echo "model: $$name did not report the expected error (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name failed as expected:$$(echo "$$found" | sed 's/.*:[0-9.-]*://')"; \
	done

.DEFAULT_GOAL := $(model_default_goal)
