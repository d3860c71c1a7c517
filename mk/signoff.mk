# Full sign-off: both levels rebuilt to GDS, then the command and the
# project's own checks. The top is built on the partition's final views, so
# its flow runs beside the partition's sign-off run, and the top's run waits
# for the partition's, whose results its levels check reads. Every step runs
# even when an earlier verdict is a failure, and the target fails at the end
# if any of them did.
#
# Each step writes one status line (PASS or FAIL and the step's name) to a
# .txt file in the status folder, and the own checks' output goes to a .log
# file of each target beside it. The verdict reads the status lines only:
# the self-tests print FAIL lines for the bad inputs that they must reject.
SIGNOFF_STATUS ?= build/signoff/status

.PHONY: signoff signoff-verdict signoff-part-views signoff-part signoff-top-layout signoff-top signoff-own

signoff:
	$(MAKE) -j2 signoff-own
	$(MAKE) signoff-verdict

signoff-verdict:
	@test -s $(SIGNOFF_STATUS)/part.txt && test -s $(SIGNOFF_STATUS)/top.txt && test -s $(SIGNOFF_STATUS)/own.txt \
	  || { echo "signoff: a status file is missing or empty in $(SIGNOFF_STATUS)"; exit 1; }
	@cat $(SIGNOFF_STATUS)/*.txt
	@! grep -qv '^PASS ' $(SIGNOFF_STATUS)/*.txt

# The partition takes two ECO rounds, each against sign-off's extraction of
# the layout before it, and only the first moves clock buffers. A single
# round timed its hold buffers on global routes and its moved clock buffers
# on their old wires: it ended at +13.4 ps of hold, and sign-off read
# +3.4 ps (part_margin_1).
signoff-part-views:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j1 part-final
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/part_eco
	$(MAKE) -j1 part-eco PART_ECO_PARASITICS=$(CURDIR)/build/signoff/part_eco/parasitics
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/part_eco
	$(MAKE) -j1 part-eco PART_ECO_PARASITICS=$(CURDIR)/build/signoff/part_eco/parasitics PART_ECO_CLOCKS=ECO_ROW_END_CLOCKS=none
	$(MAKE) -j1 part-abstract PART_ABSTRACT_SOURCE=6_final

signoff-part: signoff-part-views
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) \
	  && echo "PASS signoff obr_part" > $(SIGNOFF_STATUS)/part.txt \
	  || echo "FAIL signoff obr_part" > $(SIGNOFF_STATUS)/part.txt

# The top takes two ECO rounds as well. After one round, sign-off read a
# hold miss of 1.2 ps at an input port register, whose new hold buffer the
# ECO had timed on placement estimates, and 351 ps of slew on an untouched
# 147 um net into u_part_3, whose capacitance the new wires beside it had
# raised from 30.3 to 39.4 fF (release_3).
signoff-top-layout: signoff-part-views
	$(MAKE) -j1 top-final
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/top_eco
	$(MAKE) -j1 top-eco TOP_ECO_PARASITICS=$(CURDIR)/build/signoff/top_eco/parasitics
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/top_eco
	$(MAKE) -j1 top-eco TOP_ECO_PARASITICS=$(CURDIR)/build/signoff/top_eco/parasitics

signoff-top: signoff-top-layout signoff-part
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) \
	  && echo "PASS signoff obr_top" > $(SIGNOFF_STATUS)/top.txt \
	  || echo "FAIL signoff obr_top" > $(SIGNOFF_STATUS)/top.txt

signoff-own: signoff-top
	@for target in phys-activity-part phys-activity-top phys scan-sim fourstate netsim phys-selftest scan-sim-selftest fourstate-selftest netsim-selftest; do \
	  if $(MAKE) -j1 $$target > $(SIGNOFF_STATUS)/$$target.log 2>&1; then echo "PASS $$target"; else echo "FAIL $$target"; fi >> $(SIGNOFF_STATUS)/own.txt; \
	done
