# ============================================================================
# model.mk : Murphi model checks of the link and bank pipeline
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_THREADS ?= 2
MODEL_DIR     := build/model
MODELS        := accb_link accb_bank_rmw

.PHONY: model model-tool

model: $(MODELS:%=$(MODEL_DIR)/%.log)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found; install the rumur package (apt-get install rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# The verifier exits with 1 on a failed property or a deadlock, and the log
# is kept only when it also reports no error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@echo "model: checking $*"
	@$< > $@.part 2>&1 && grep -q "No error found" $@.part || \
	  { sed -n '/error trace/,$$p' $@.part | tail -60; echo "model: $* FAILED, see $@.part"; exit 1; }
	@mv $@.part $@
	@grep -E "states, .* rules fired" $@ | tail -1 | sed 's/^[[:space:]]*/model: $* /'
