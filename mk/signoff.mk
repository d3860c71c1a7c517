# Full sign-off: both levels rebuilt to GDS, then the command and the
# project's own checks. The partition's run must pass before the top's, and
# the top is built on the partition's final views.
.PHONY: signoff signoff-part signoff-top signoff-own

signoff: signoff-part signoff-top signoff-own

signoff-part: part-final
	$(MAKE) part-abstract PART_ABSTRACT_SOURCE=6_final
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-part
	$(MAKE) top-final
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES)

# The own checks run after both levels, and each is run even when another fails.
signoff-own: signoff-top
	$(MAKE) -k phys scan-sim fourstate phys-selftest scan-sim-selftest fourstate-selftest
