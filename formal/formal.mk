# RETURN BUFFER PROPERTY CHECK
# The buffer beside a copy whose entry 2 is also written at every other entry's
# stash, the mutant that outlives the mutation run. sby stops the proof after an
# hour and the fault run after ten minutes, and the outer timeout catches a hang.
# Any verdict but the expected one fails the target.
FORMAL_DIR := $(BUILD_ROOT)/formal
FORMAL_SBY := formal/smem_retbuf.sby
FORMAL_TIME_LIMIT ?= 3900

.PHONY: formal-retbuf formal-retbuf-fault

formal-retbuf:
	@test $(RETURN_DEPTH) -eq 3 || { echo "formal-retbuf: written for RETURN_DEPTH 3, not $(RETURN_DEPTH)"; exit 1; }
	@mkdir -p $(FORMAL_DIR)
	timeout -k 60 $(FORMAL_TIME_LIMIT) sby -f -d $(FORMAL_DIR)/retbuf $(FORMAL_SBY) prove
	test -e $(FORMAL_DIR)/retbuf/PASS
	grep 'successful proof by k-induction' $(FORMAL_DIR)/retbuf/logfile.txt

# Entry 2 never written in the copy: the delivery check itself must fail.
formal-retbuf-fault:
	@mkdir -p $(FORMAL_DIR)
	timeout -k 60 $(FORMAL_TIME_LIMIT) sby -f -d $(FORMAL_DIR)/retbuf_fault $(FORMAL_SBY) fault; test $$? -eq 2
	test -e $(FORMAL_DIR)/retbuf_fault/FAIL
	grep 'failed assertion smem.\\u_retbuf_check.delivered ' $(FORMAL_DIR)/retbuf_fault/logfile.txt
