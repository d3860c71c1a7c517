# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of both levels, copied or
# written from the final databases under build/, with a manifest.
HANDOFF_OUT          ?= build/handoff
HANDOFF_PART_BASE    ?= build/obr_part/results/asap7/obr_part/base
HANDOFF_TOP_BASE     ?= build/obr_top/results/asap7/obr_top/base
HANDOFF_PART_VIEWS   ?= build/obr_part
HANDOFF_PART_SIGNOFF ?= build/signoff/obr_part
HANDOFF_TOP_SIGNOFF  ?= build/signoff/obr_top
HANDOFF_THREADS      ?= 2

# Kit LEF, on which the UPF check links the top's netlist
HANDOFF_LEFS = $(PHYS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PHYS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: handoff

handoff:
	@HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PART_BASE=$(HANDOFF_PART_BASE) HANDOFF_TOP_BASE=$(HANDOFF_TOP_BASE) \
	  HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) HANDOFF_PART_SIGNOFF=$(HANDOFF_PART_SIGNOFF) \
	  HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_LIBS_slow="$(PHYS_LIBS_slow)" HANDOFF_LIBS_typical="$(PHYS_LIBS_typical)" \
	  HANDOFF_LIBS_fast="$(PHYS_LIBS_fast)" HANDOFF_LEFS="$(HANDOFF_LEFS)" scripts/handoff/run.sh
