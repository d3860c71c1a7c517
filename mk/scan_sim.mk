# SCAN SHIFT SIMULATION
SCAN_OUT := build/scan_sim
SCAN_PART_ODB ?= build/obr_part/results/asap7/obr_part/base/3_place.odb
SCAN_TOP_ODB ?= build/obr_top/results/asap7/obr_top/base/3_place.odb
SCAN_RUN = SCAN_PART_ODB=$(SCAN_PART_ODB) SCAN_TOP_ODB=$(SCAN_TOP_ODB) sim/scan/run.sh

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-selftest

scan-sim:
	@status=0; \
	$(SCAN_RUN) obr_part $(SCAN_OUT)/obr_part || status=1; \
	$(SCAN_RUN) obr_top $(SCAN_OUT)/obr_top || status=1; \
	exit $$status

scan-sim-part:
	$(SCAN_RUN) obr_part $(SCAN_OUT)/obr_part

scan-sim-top:
	$(SCAN_RUN) obr_top $(SCAN_OUT)/obr_top

# The partition's check must fail on a netlist copy in which two flops of
# chain 0 have swapped scan inputs.
scan-sim-selftest:
	@mkdir -p $(SCAN_OUT)
	@SCAN_SWAP_SI=1 $(SCAN_RUN) obr_part $(SCAN_OUT)/selftest > $(SCAN_OUT)/selftest.log 2>&1 || true
	@cat $(SCAN_OUT)/selftest.log
	@if grep -q '^Scan inputs of .* swapped' $(SCAN_OUT)/selftest.log \
	    && grep -q '^SCAN obr_part chain 0: ' $(SCAN_OUT)/selftest.log \
	    && grep -q '^SCAN FAIL obr_part: the chains hold' $(SCAN_OUT)/selftest.log; then \
	  echo "scan-sim-selftest: the netlist with swapped scan inputs fails, as it must"; \
	else \
	  echo "scan-sim-selftest: FAIL, the netlist with swapped scan inputs was not caught"; exit 1; \
	fi
