FLOW_HOME ?= /opt/orfs/flow

TOP_CONFIG ?= flow/obr_top/config.mk
TOP_BUILD ?= build/obr_top
TOP_ROUTE_CORES ?= 8
TOP_PART_ABSTRACT ?= build/obr_part
TOP_RTL ?= rtl/part/obr_pkg.sv $(sort $(wildcard rtl/top/*.sv)) \
	rtl/lib/obr_clamp.sv rtl/lib/obr_clock_gate.sv rtl/lib/obr_sync.sv \
	rtl/lib/obr_keep_flop.sv rtl/lib/obr_reset_copy.sv
TOP_RESULTS = $(TOP_BUILD)/results/asap7/obr_top/base

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list itself, and only the command line overrides it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	PART_ABSTRACT=$(abspath $(TOP_PART_ABSTRACT)) \
	NUM_CORES=4 'DONT_USE_CELLS=$(TOP_DONT_USE)'

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(TOP_RTL) \
	flow/constraints/obr_top_flow.sdc flow/constraints/obr_top.sdc \
	$(TOP_PART_ABSTRACT)/obr_part_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.sum \
	flow/obr_top/pins.tcl flow/obr_top/floorplan.tcl flow/obr_top/anchors.tcl flow/obr_top/pdn.tcl \
	flow/obr_top/bumps.toml flow/obr_top/bumps.tcl flow/obr_top/pdn_check.tcl flow/obr_top/m8_split.tcl $(wildcard flow/obr_top.upf) \
	flow/obr_part/scan_replace.tcl \
	$(TOP_PART_ABSTRACT)/obr_part.lef \
	$(TOP_PART_ABSTRACT)/obr_part_slow.lib $(TOP_PART_ABSTRACT)/obr_part_fast.lib
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.sum flow/obr_top/scan_stitch.tcl
TOP_CTS_INPUTS = $(TOP_BUILD)/place.sum flow/obr_top/cts_pre.tcl flow/obr_top/cts_post.tcl flow/obr_top/scan_hold.tcl flow/obr_top/port_registers.tcl \
	flow/obr_top/clock_sinks.tcl flow/obr_part/row_end_clocks.tcl
TOP_ROUTE_INPUTS = $(TOP_BUILD)/cts.sum flow/obr_top/grt_pre.tcl flow/obr_top/legalizer.tcl \
	flow/obr_top/scan_hold.tcl flow/obr_top/port_registers.tcl

# A stage reruns when the content of its inputs changes, never on a new
# date alone, so a fresh checkout reuses a build that matches it. Each stage
# hashes its own section of the configuration, so that a routing setting
# does not synthesize the design again.
define top-sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_SYNTH_HASH = echo '$(TOP_DONT_USE)'; awk '/^\# FLOORPLAN$$/ { exit } { print }' $(TOP_CONFIG)
TOP_FLOORPLAN_HASH = awk '/^\# FLOORPLAN$$/ { on = 1 } /^\# PLACEMENT$$/ { on = 0 } on' $(TOP_CONFIG)
TOP_PLACE_HASH = awk '/^\# PLACEMENT$$/ { on = 1 } /^\# CLOCK TREE$$/ { on = 0 } on' $(TOP_CONFIG)
TOP_CTS_HASH = awk '/^\# CLOCK TREE$$/ { on = 1 } /^\# ROUTING$$/ { on = 0 } on' $(TOP_CONFIG)
TOP_ROUTE_HASH = awk '/^\# ROUTING$$/ { on = 1 } on' $(TOP_CONFIG)

$(TOP_BUILD)/synth.sum: FORCE
	$(call top-sum,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_HASH))

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.sum FORCE
	$(call top-sum,$(TOP_FLOORPLAN_INPUTS),$(TOP_FLOORPLAN_HASH))

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.sum FORCE
	$(call top-sum,$(TOP_PLACE_INPUTS),$(TOP_PLACE_HASH))

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.sum FORCE
	$(call top-sum,$(TOP_CTS_INPUTS),$(TOP_CTS_HASH))

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.sum FORCE
	$(call top-sum,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_HASH))

# STAGES
$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.sum $(TOP_BUILD)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.sum $(TOP_BUILD)/floorplan.done
	$(TOP_ORFS) do-place
	touch $@

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.sum $(TOP_BUILD)/place.done
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.sum $(TOP_BUILD)/cts.done
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-route
	touch $@

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# ECO
# The last setup and hold misses are repaired on the routed database, against
# sign-off's extraction of it (the parasitics folder of a sign-off run), and
# the finishing stage runs again on the result. The setup margin is 25 ps:
# with 10 ps the ECO's own estimate read +11.9 ps on the own-order entries,
# and sign-off's extraction of its result -2.2 ps (signoff_top_6).
# Design repair keeps 15% below the slew limits. The ECO's routing moved an
# untouched 139 um net (u_part_3/ev_data[37]) from 283.6 to 321.5 ps
# (+13.4%), over the 320 ps limit, where a 10% margin had left it alone
# (rate_eco_1). A 20% margin took 183 slew buffers against 56 at 10%, and
# that ECO's routing ended at 361 violations (part_margin_1).
TOP_ECO_PARASITICS ?= $(CURDIR)/build/signoff/top_eco/parasitics
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=15 ECO_SDC=$(CURDIR)/flow/constraints/obr_top_flow.sdc \
	ECO_PRE_DESIGN_TCL=$(CURDIR)/flow/obr_top/eco_pre_design.tcl ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/obr_top/eco_pre.tcl ECO_REPAIR_TIMING_ARGS='-skip_pin_swap -skip_gate_cloning' ECO_ESTIMATE=placement \
	ECO_ROW_END_CLOCKS='clkbuf_*'

.PHONY: top-eco
top-eco:
	test -s $(TOP_ECO_PARASITICS)/SS.spef && test -s $(TOP_ECO_PARASITICS)/FF.spef
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	ECO_PARASITICS=$(TOP_ECO_PARASITICS) $(TOP_ECO_SETTINGS) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/obr_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-finish
	$(TOP_ORFS) do-gds

# BUMP MAP
# The map is committed, so regenerate it whenever the partition outline, and
# with it the die, changes.
TOP_BUMPS ?= flow/obr_top/bumps.toml

top-bumps:
	python3 flow/obr_top/bumps.py $$($(TOP_ORFS) print-DIE_AREA | awk '/^DIE_AREA:/ { print $$4, $$5 }') > $(TOP_BUMPS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-bumps top-check-floorplan top-place-image top-final-image
top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/place.done
top-cts: $(TOP_BUILD)/cts.done
top-route: $(TOP_BUILD)/route.done
top-final: $(TOP_BUILD)/final.done

# CHECKS
top-check-floorplan: $(TOP_BUILD)/place.done
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan_top.tcl

top-final-image: $(TOP_BUILD)/final.done
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_BUILD)/obr_top_route_die.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit flow/obr_top/image_die.tcl
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_BUILD)/obr_top_route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit flow/obr_top/image_route.tcl

top-place-image: $(TOP_BUILD)/place.done
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_BUILD)/obr_top_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit \
	  flow/obr_top/image.tcl

.PHONY: FORCE
FORCE:
