# CI checks, run by .ci/run through 'make test'
SIGNOFF_CORES ?= 4

# signoff runs make itself; the outer make's job server must not reach it.
SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
CI_OUT := build/ci

.PHONY: ci-reset-copies ci-check-selftest test ci-function ci-flow ci-model ci-part-function ci-top-function ci-part-flow ci-part-early ci-top-early

test:
	@mkdir -p $(CI_OUT)
	$(MAKE) -k -j3 --output-sync=target ci-function ci-flow mutant-test-link

# FUNCTION
ci-function:
	$(MAKE) ci-model sram_model
	$(MAKE) formal formal-selftest
	$(MAKE) ci-part-function
	$(MAKE) ci-top-function

ci-model:
	$(PYTHON) model/test_model.py
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	$(PYTHON) model/gen_top_cases.py --out $(CI_OUT)/cases
	@for file in tests/cases/*.hex; do \
	  cmp -s "$$file" "$(CI_OUT)/cases/$$(basename $$file)" || { echo "ci-model: $$file differs from what the generators write"; exit 1; }; \
	done

ci-part-function:
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_part_function

ci-top-function:
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# PARTITION FLOW, EARLY SIGN-OFF AT BOTH LEVELS
ci-flow:
	$(MAKE) ci-part-flow
	$(MAKE) ci-part-early
	$(MAKE) ci-top-early

ci-part-flow:
	$(MAKE) part-gpl-ci
	$(MAKE) part-place
	$(MAKE) part-check-floorplan
	$(MAKE) ci-check-selftest

# The floorplan check must fail on a configuration that routes above M6.
ci-check-selftest:
	@mkdir -p $(CI_OUT)
	printf 'include $(CURDIR)/flow/obr_part/config.mk\nexport MAX_ROUTING_LAYER = M7\n' > $(CI_OUT)/bad_part_config.mk
	-$(MAKE) part-check-floorplan PART_CHECK_CONFIG=$(CURDIR)/$(CI_OUT)/bad_part_config.mk > $(CI_OUT)/bad_check.log 2>&1
	@grep -q '^FAIL .*M7' $(PART_LOGS)/check_floorplan.log && grep -q '^Floorplan check failed' $(PART_LOGS)/check_floorplan.log || \
	  { echo "ci-check-selftest: the floorplan check did not reject M7 routing"; exit 1; }
	@echo "ci-check-selftest: the floorplan check rejects M7 routing, as it must"
	$(MAKE) part-check-floorplan

ci-part-early:
	$(SIGNOFF) run signoff/obr_part.toml -j $(SIGNOFF_CORES) --early $(PART_RESULTS)/3_place.odb --out build/signoff/ci_part_early

ci-top-early:
	$(MAKE) part-abstract PART_ABSTRACT_SOURCE=3_place
	$(MAKE) top-synth
	$(MAKE) ci-reset-copies
	$(SIGNOFF) run signoff/obr_top.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# The top's reset copies must survive synthesis, and the check must fail on a
# netlist that has lost one of them.
ci-reset-copies:
	@mkdir -p $(CI_OUT)
	grep -v 'u_rst_mid\.u_flop' $(TOP_RESULTS)/1_2_yosys.v > $(CI_OUT)/bad_reset_copies.v
	@if scripts/check_reset_copies.sh $(CI_OUT)/bad_reset_copies.v; then \
	  echo "ci-reset-copies: the check passed a netlist without u_rst_mid"; exit 1; fi
	scripts/check_reset_copies.sh $(TOP_RESULTS)/1_2_yosys.v
