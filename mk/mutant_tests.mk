# TESTS THAT MUST CATCH GIVEN MUTANTS
# Each mutant is applied to a copy of the RTL as a one-line text change.
DIRECTED_OUT := build/directed
DIRECTED_RUN = sim/directed/run.sh

# Top 97 of the 1.0 draw (98 in later draws): own records lower slot 7 as removals do
MUTANT_97_LINE := rtl/part/obr_own.sv:308
MUTANT_97_OLD := !current.is_own
MUTANT_97_NEW := (!current.is_own || slot == OWN_SLOTS - 1)

# Top 105 of the 1.0 draw: bank 0 refills with one free node or none. On this RTL refill_timing
# reads 11 cycles from issue to update on the mutant as on the design, so this
# check fails; the README lists it as a miss.
MUTANT_105_LINE := rtl/part/obr_freelist.sv:71
MUTANT_105_OLD := (count[bank] > 9'd1)
MUTANT_105_NEW := (count[bank] > 9'd1 || bank == 0)

# obr_book.sv:835: the link stage takes P's word as read in every cycle in which
# no P word returns, so a commit need not wait for it
MUTANT_PREV_LINE := rtl/part/obr_book.sv:835
MUTANT_PREV_OLD := if (node_read_role[0] == READ_PREV || node_read_role[1] == READ_PREV) begin
MUTANT_PREV_NEW := if (!(node_read_role[0] == READ_PREV || node_read_role[1] == READ_PREV)) begin

# obr_part_tb builds in about a minute at -O0, against about four minutes optimized.
PART_TB_OPT := -O0 -CFLAGS -O0

.PHONY: mutant-tests mutant-tests-directed mutant-test-link

# Each test must pass on the RTL, and each must fail on its mutant through a
# BENCH FAIL, not through a copy that does not build.
mutant-tests:
	$(MAKE) -k -j2 --output-sync=target mutant-tests-directed mutant-test-link

mutant-tests-directed:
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

# obr_part_tb's link_read_wait on the RTL and on the obr_book.sv:835 mutant,
# the two builds side by side. CI runs this target.
mutant-test-link:
	@mkdir -p $(DIRECTED_OUT)
	@status=0; \
	DIRECTED_BENCH=obr_part_tb DIRECTED_OPT="$(PART_TB_OPT)" \
	  DIRECTED_MUTANT="$(MUTANT_PREV_LINE)" DIRECTED_OLD="$(MUTANT_PREV_OLD)" DIRECTED_NEW="$(MUTANT_PREV_NEW)" \
	  $(DIRECTED_RUN) $(DIRECTED_OUT)/mutant_prev link_read_wait > $(DIRECTED_OUT)/mutant_prev.log 2>&1 & mutant=$$!; \
	DIRECTED_BENCH=obr_part_tb DIRECTED_OPT="$(PART_TB_OPT)" \
	  $(DIRECTED_RUN) $(DIRECTED_OUT)/part_rtl link_read_wait || status=1; \
	wait $$mutant || true; \
	cat $(DIRECTED_OUT)/mutant_prev.log; \
	if grep -q '^DIRECTED FAIL link_read_wait' $(DIRECTED_OUT)/mutant_prev.log; then \
	  echo "mutant-tests: obr_part_tb link_read_wait fails on the obr_book.sv:835 mutant, as it must"; \
	else \
	  echo "mutant-tests: FAIL, the obr_book.sv:835 mutant was not caught"; status=1; \
	fi; \
	exit $$status
