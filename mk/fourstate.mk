# FOUR-STATE SIMULATION
FOURSTATE_OUT := build/fourstate
FOURSTATE_PATCH ?=
FOURSTATE_RUN = FOURSTATE_PATCH=$(FOURSTATE_PATCH) sim/fourstate/run.sh

.PHONY: fourstate fourstate-selftest

fourstate:
	@status=0; \
	$(FOURSTATE_RUN) obr_part $(FOURSTATE_OUT)/obr_part || status=1; \
	$(FOURSTATE_RUN) obr_top $(FOURSTATE_OUT)/obr_top || status=1; \
	exit $$status

# Each level's check must fail on a copy of the RTL with one reset removed. A
# copy that does not compile or simulate fails the self-test as well.
FOURSTATE_PART_DROP := rtl/part/obr_ingress.sv:      ev_owed <= '0;
FOURSTATE_TOP_DROP := rtl/top/obr_feed_steer.sv:      count_q <= '0;

fourstate-selftest:
	@status=0; \
	FOURSTATE_DROP="$(FOURSTATE_PART_DROP)" $(FOURSTATE_RUN) obr_part $(FOURSTATE_OUT)/selftest_part || true; \
	if grep -q '^FOURSTATE X .* ev_credit = ' $(FOURSTATE_OUT)/selftest_part/sim.log 2>/dev/null; then \
	  echo "fourstate-selftest: obr_part without the ev_owed reset shows an unknown ev_credit, as it must"; \
	else \
	  echo "fourstate-selftest: FAIL, obr_part without the ev_owed reset was not caught"; status=1; \
	fi; \
	FOURSTATE_DROP="$(FOURSTATE_TOP_DROP)" $(FOURSTATE_RUN) obr_top $(FOURSTATE_OUT)/selftest_top || true; \
	if grep -q '^FOURSTATE X .* feed0_ready = ' $(FOURSTATE_OUT)/selftest_top/sim.log 2>/dev/null; then \
	  echo "fourstate-selftest: obr_top without the feed buffer count reset shows an unknown feed0_ready, as it must"; \
	else \
	  echo "fourstate-selftest: FAIL, obr_top without the feed buffer count reset was not caught"; status=1; \
	fi; \
	exit $$status
