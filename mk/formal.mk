# FORMAL EQUIVALENCE OF THE NODE QUEUE SEARCH
FORMAL_OUT := $(CURDIR)/build/formal
FORMAL_RUN = sim/formal/node_queue/run.sh

.PHONY: formal formal-selftest

formal:
	@$(FORMAL_RUN) $(FORMAL_OUT)/node_queue

# The proof must fail on a copy of obr_node_queue whose view of the next
# cycle misses the address of a push, and on one that misses a drain. A copy
# that does not build or leaves the proof undecided fails the self-test too.
FORMAL_DROP_PUSH := next_addr[index] = push_addr;
FORMAL_DROP_DRAIN := next_valid[index] = 1'b0;

formal-selftest:
	@mkdir -p $(FORMAL_OUT)
	@status=0; \
	for mutant in push drain; do \
	  if [ $$mutant = push ]; then drop="$(FORMAL_DROP_PUSH)"; else drop="$(FORMAL_DROP_DRAIN)"; fi; \
	  FORMAL_DROP="$$drop" $(FORMAL_RUN) $(FORMAL_OUT)/selftest_$$mutant > $(FORMAL_OUT)/selftest_$$mutant.log 2>&1 || true; \
	  cat $(FORMAL_OUT)/selftest_$$mutant.log; \
	  if grep -qF "FORMAL node_queue: line '$$drop' deleted" $(FORMAL_OUT)/selftest_$$mutant.log \
	      && grep -q '^summary:   failed assertion ' $(FORMAL_OUT)/selftest_$$mutant.log \
	      && grep -q '^FORMAL FAIL node_queue: sby reports FAIL, ' $(FORMAL_OUT)/selftest_$$mutant.log; then \
	    echo "formal-selftest: the copy without '$$drop' fails the proof, as it must"; \
	  else \
	    echo "formal-selftest: FAIL, the copy without '$$drop' was not caught"; status=1; \
	  fi; \
	done; \
	exit $$status
