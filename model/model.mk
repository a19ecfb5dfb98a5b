# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_CC := cc -O2 -mcx16

.PHONY: model

model: $(MODEL_DIR)/smem_handshake.log $(MODEL_DIR)/smem_sorter_depth1.log $(MODEL_DIR)/smem_sorter_depth2.log

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/smem_handshake.m: model/smem_handshake.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/smem_sorter_depth%.m: model/smem_sorter.m | $(MODEL_DIR)
	sed 's/^  RETURN_DEPTH: [0-9]*;/  RETURN_DEPTH: $*;/' $< > $@
	grep -q '^  RETURN_DEPTH: $*;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The log is written only when the verifier passes, so a failed model runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	./$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'states, .* rules fired' $@
