# DIRECTED TESTS FOR MUTANT SURVIVORS
DIRECTED_OUT := build/directed
DIRECTED_RUN = sim/directed/run.sh

# Top 97: own records lower slot 7 as removals do
MUTANT_97_LINE := rtl/part/obr_own.sv:308
MUTANT_97_OLD := !current.is_own
MUTANT_97_NEW := (!current.is_own || slot == OWN_SLOTS - 1)

# Top 105: bank 0 refills with one free node or none
MUTANT_105_LINE := rtl/part/obr_freelist.sv:68
MUTANT_105_OLD := (count[bank] > 9'd1)
MUTANT_105_NEW := (count[bank] > 9'd1 || bank == 0)

.PHONY: mutant-tests

# Both tests must pass on the RTL, and each must fail on its mutant through a
# BENCH FAIL, not through a copy that does not build.
mutant-tests:
	@mkdir -p $(DIRECTED_OUT)
	@status=0; \
	$(DIRECTED_RUN) $(DIRECTED_OUT)/rtl sequence_window refill_timing || status=1; \
	DIRECTED_MUTANT="$(MUTANT_97_LINE)" DIRECTED_OLD="$(MUTANT_97_OLD)" DIRECTED_NEW="$(MUTANT_97_NEW)" \
	  $(DIRECTED_RUN) $(DIRECTED_OUT)/mutant_97 sequence_window > $(DIRECTED_OUT)/mutant_97.log 2>&1 || true; \
	cat $(DIRECTED_OUT)/mutant_97.log; \
	if grep -q '^DIRECTED FAIL sequence_window' $(DIRECTED_OUT)/mutant_97.log; then \
	  echo "mutant-tests: sequence_window fails on mutant 97, as it must"; \
	else \
	  echo "mutant-tests: FAIL, mutant 97 was not caught"; status=1; \
	fi; \
	DIRECTED_MUTANT="$(MUTANT_105_LINE)" DIRECTED_OLD="$(MUTANT_105_OLD)" DIRECTED_NEW="$(MUTANT_105_NEW)" \
	  $(DIRECTED_RUN) $(DIRECTED_OUT)/mutant_105 refill_timing > $(DIRECTED_OUT)/mutant_105.log 2>&1 || true; \
	cat $(DIRECTED_OUT)/mutant_105.log; \
	if grep -q '^DIRECTED FAIL refill_timing' $(DIRECTED_OUT)/mutant_105.log; then \
	  echo "mutant-tests: refill_timing fails on mutant 105, as it must"; \
	else \
	  echo "mutant-tests: FAIL, mutant 105 was not caught"; status=1; \
	fi; \
	exit $$status
