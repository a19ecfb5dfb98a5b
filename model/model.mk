# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_CC := cc -O2 -mcx16

.PHONY: model

model: $(MODEL_DIR)/smem_handshake.log $(MODEL_DIR)/smem_sorter_depth1.log $(MODEL_DIR)/smem_sorter_depth2.log

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/smem_handshake.m: model/smem_handshake.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/smem_sorter_depth1.m: model/smem_sorter.m | $(MODEL_DIR)
	sed 's/^  RETURN_DEPTH: [0-9]*;/  RETURN_DEPTH: 1;/' $< > $@
	grep -q '^  RETURN_DEPTH: 1;' $@

# At depth 2 the line from F1 to R2 is cut from six places to three to stay
# within five minutes. Both entries are still in use at once, but no vector
# waits for one.
$(MODEL_DIR)/smem_sorter_depth2.m: model/smem_sorter.m | $(MODEL_DIR)
	sed -e 's/^  RETURN_DEPTH: [0-9]*;/  RETURN_DEPTH: 2;/' -e 's/^  LINE: [0-9]*;/  LINE: 3;/' $< > $@
	grep -q '^  LINE: 3;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The log is written only when the verifier passes, so a failed model runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	./$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'states, .* rules fired' $@
