# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of both levels, copied or
# written from the final databases under build/, with a manifest.
HANDOFF_OUT        ?= build/handoff
HANDOFF_PART_BASE  ?= build/obr_part/results/asap7/obr_part/base
HANDOFF_TOP_BASE   ?= build/obr_top/results/asap7/obr_top/base
HANDOFF_PART_VIEWS ?= build/obr_part
HANDOFF_THREADS    ?= 2

.PHONY: handoff

handoff:
	@HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PART_BASE=$(HANDOFF_PART_BASE) HANDOFF_TOP_BASE=$(HANDOFF_TOP_BASE) \
	  HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) HANDOFF_PART_SIGNOFF=build/signoff/obr_part \
	  HANDOFF_TOP_SIGNOFF=build/signoff/obr_top HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_LIBS_slow="$(PHYS_LIBS_slow)" HANDOFF_LIBS_typical="$(PHYS_LIBS_typical)" \
	  HANDOFF_LIBS_fast="$(PHYS_LIBS_fast)" scripts/handoff/run.sh
