# FOUR-STATE NETLIST SIMULATION
NETSIM_OUT          := build/netsim
NETSIM_TOP_NETLIST  ?= build/obr_top/results/asap7/obr_top/base/6_final.v
NETSIM_PART_NETLIST ?= build/obr_part/results/asap7/obr_part/base/6_final.v
NETSIM_CASE         ?= tests/cases/netsim_traffic.mem
NETSIM_RUN = NETSIM_TOP_NETLIST=$(NETSIM_TOP_NETLIST) NETSIM_PART_NETLIST=$(NETSIM_PART_NETLIST) \
	NETSIM_CASE=$(NETSIM_CASE) sim/netsim/run.sh

.PHONY: netsim netsim-selftest

netsim:
	@$(NETSIM_RUN) $(NETSIM_OUT)/obr_top

# The check must fail on a copy of the top netlist in which the clamp of
# u_part_5's scan_out[0] is a buffer. That output reaches the top's
# scan_out[20] through no tap, so the unknown shows at the clamp and at the
# port while the rail is off.
NETSIM_BYPASS_CLAMP := g_venue[5].g_east.g_clamp[0].u_clamp.u_and

netsim-selftest:
	@mkdir -p $(NETSIM_OUT)
	@NETSIM_BYPASS='$(NETSIM_BYPASS_CLAMP)' $(NETSIM_RUN) $(NETSIM_OUT)/selftest > $(NETSIM_OUT)/selftest.log 2>&1 || true
	@cat $(NETSIM_OUT)/selftest.log
	@if grep -q '^NETSIM obr_top: clamp .* bypassed' $(NETSIM_OUT)/selftest.log \
	    && grep -q '^NETSIM X .* clamp g_venue\[5\]\.g_east\.g_clamp\[0\]\.u_clamp\.u_and/Y' $(NETSIM_OUT)/selftest.log \
	    && grep -q '^NETSIM X .* output scan_out\[20\]' $(NETSIM_OUT)/selftest.log \
	    && grep -q '^NETSIM FAIL obr_top: unknowns in .* cycles with the clamps on' $(NETSIM_OUT)/selftest.log; then \
	  echo "netsim-selftest: the netlist with a bypassed clamp fails, as it must"; \
	else \
	  echo "netsim-selftest: FAIL, the netlist with a bypassed clamp was not caught"; exit 1; \
	fi
