# MODEL CHECKING
MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  ?= $(BUILD)/model
RUMUR        ?= rumur
RUMUR_FLAGS  ?= --threads 2
MODEL_CC     ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

.PHONY: model model-fixes-off
.PHONY: model-invalidate model-miss-pipeline
.PHONY: model-no-old-epoch-stale model-no-top-slot-reserve model-no-chunk-recheck
.PHONY: model-no-line-turn model-no-lane-spare-slot
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-invalidate model-miss-pipeline

model-fixes-off: model-no-old-epoch-stale model-no-top-slot-reserve model-no-chunk-recheck
model-fixes-off: model-no-line-turn model-no-lane-spare-slot

# BUILD
$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

# Copy with one fix switched off, and fail if the switch was not found.
switch_off = sed 's/^\(  $(1) *: *\)true/\1false/' $< > $@ && grep -q '^  $(1) *: *false' $@

$(MODEL_BUILD)/invalidate_no_old_epoch_stale.m: $(MODEL_DIR)/invalidate.m | $(MODEL_BUILD)
	$(call switch_off,FIX_OLD_EPOCH_STALE)

$(MODEL_BUILD)/miss_pipeline_no_top_slot_reserve.m: $(MODEL_DIR)/miss_pipeline.m | $(MODEL_BUILD)
	$(call switch_off,FIX_TOP_SLOT_RESERVE)

$(MODEL_BUILD)/miss_pipeline_no_chunk_recheck.m: $(MODEL_DIR)/miss_pipeline.m | $(MODEL_BUILD)
	$(call switch_off,FIX_CHUNK_RECHECK)

$(MODEL_BUILD)/miss_pipeline_no_line_turn.m: $(MODEL_DIR)/miss_pipeline.m | $(MODEL_BUILD)
	$(call switch_off,FIX_LINE_TURN)

$(MODEL_BUILD)/miss_pipeline_no_lane_spare_slot.m: $(MODEL_DIR)/miss_pipeline.m | $(MODEL_BUILD)
	$(call switch_off,FIX_LANE_SPARE_SLOT)

# The model checker is a Debian package, installed on first use.
$(MODEL_BUILD)/rumur.installed: | $(MODEL_BUILD)
	command -v $(RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(RUMUR) --version > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/rumur.installed
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUN
must_pass = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	grep -q 'No error found' $(2) && grep -h 'states,' $(2)

must_fail = if $(1) > $(2) 2>&1; then echo '$(1): no error found, one was expected'; exit 1; fi; \
	grep -m 1 -E '$(3)' $(2) || { tail -n 40 $(2); exit 1; }

model-invalidate: $(MODEL_BUILD)/invalidate.verifier
	$(call must_pass,$<,$(MODEL_BUILD)/invalidate.log)

model-miss-pipeline: $(MODEL_BUILD)/miss_pipeline.verifier
	$(call must_pass,$<,$(MODEL_BUILD)/miss_pipeline.log)

model-no-old-epoch-stale: $(MODEL_BUILD)/invalidate_no_old_epoch_stale.verifier
	$(call must_fail,$<,$(MODEL_BUILD)/invalidate_no_old_epoch_stale.log,flushed tenant still cached|older than the last done|mixes table versions)

model-no-top-slot-reserve: $(MODEL_BUILD)/miss_pipeline_no_top_slot_reserve.verifier
	$(call must_fail,$<,$(MODEL_BUILD)/miss_pipeline_no_top_slot_reserve.log,deadlock|liveness)

model-no-chunk-recheck: $(MODEL_BUILD)/miss_pipeline_no_chunk_recheck.verifier
	$(call must_fail,$<,$(MODEL_BUILD)/miss_pipeline_no_chunk_recheck.log,double CAM match)

model-no-line-turn: $(MODEL_BUILD)/miss_pipeline_no_line_turn.verifier
	$(call must_fail,$<,$(MODEL_BUILD)/miss_pipeline_no_line_turn.log,passed over)

model-no-lane-spare-slot: $(MODEL_BUILD)/miss_pipeline_no_lane_spare_slot.verifier
	$(call must_fail,$<,$(MODEL_BUILD)/miss_pipeline_no_lane_spare_slot.log,deadlock|liveness)
