# ============================================================
# model.mk   Murphi model checks of the packet and depth protocols
# ============================================================

# Rumur translates each model to C, which is compiled for the generic target
# and run. A run fails when the checker reports an error or stops early.

MODEL_DIR    := build/model
MODELS       := packet_protocol depth_pipeline
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_STATES := 1073741824

.PHONY: model $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	@rumur --set-capacity $(MODEL_STATES) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	@echo "model: $*"
	@$< > $(MODEL_DIR)/$*.log 2>&1 || { echo "model $* failed, see $(MODEL_DIR)/$*.log"; \
	    sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.log | head -60; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "model $* did not finish"; exit 1; }
	@grep "states, .* rules fired" $(MODEL_DIR)/$*.log
