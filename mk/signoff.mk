# Full sign-off: both levels rebuilt to GDS, then the command and the
# project's own checks. The top is built on the partition's final views.
# Every step runs even when an earlier verdict is a failure, and the target
# fails at the end if any of them did.
SIGNOFF_STATUS := build/signoff/status

.PHONY: signoff signoff-part signoff-top signoff-own

signoff: signoff-own
	@cat $(SIGNOFF_STATUS)/*.txt
	@! grep -q FAIL $(SIGNOFF_STATUS)/*.txt

signoff-part:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) part-final
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/part_eco
	$(MAKE) part-eco PART_ECO_PARASITICS=$(CURDIR)/build/signoff/part_eco/parasitics
	$(MAKE) part-abstract PART_ABSTRACT_SOURCE=6_final
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) \
	  && echo "PASS signoff obr_part" > $(SIGNOFF_STATUS)/part.txt \
	  || echo "FAIL signoff obr_part" > $(SIGNOFF_STATUS)/part.txt

signoff-top: signoff-part
	$(MAKE) top-final
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) --only parasitics --out build/signoff/top_eco
	$(MAKE) top-eco TOP_ECO_PARASITICS=$(CURDIR)/build/signoff/top_eco/parasitics
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) \
	  && echo "PASS signoff obr_top" > $(SIGNOFF_STATUS)/top.txt \
	  || echo "FAIL signoff obr_top" > $(SIGNOFF_STATUS)/top.txt

signoff-own: signoff-top
	@for target in phys-activity-part phys-activity-top phys scan-sim fourstate netsim phys-selftest scan-sim-selftest fourstate-selftest netsim-selftest; do \
	  if $(MAKE) $$target; then echo "PASS $$target"; else echo "FAIL $$target"; fi >> $(SIGNOFF_STATUS)/own.txt; \
	done
