FLOW_HOME ?= /opt/orfs/flow

PART_CONFIG  := $(CURDIR)/flow/obr_part/config.mk
PART_WORK    := $(CURDIR)/build/obr_part
PART_RESULTS := $(PART_WORK)/results/asap7/obr_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/obr_part/base
PART_STAMPS  := $(PART_WORK)/stamps

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN. The
# platform sets this list itself, which only the command line overrides.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

PART_ROUTE_CORES ?= 6

PART_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=4 'DONT_USE_CELLS=$(PART_DONT_USE)'

# INPUTS
# Each stage hashes its own part of the configuration, so that a new outline
# does not synthesize the design again.
PART_RTL       = $(sort $(wildcard rtl/part/*.sv rtl/lib/obr_sram_*.sv))
PART_SYNTH     = flow/constraints/obr_part_flow.sdc flow/constraints/obr_part.sdc $(PART_RTL)
PART_FLOORPLAN = $(addprefix flow/obr_part/,sram_columns.tcl macros.tcl taps.tcl pdn.tcl scan_replace.tcl)
PART_GPL       = $(addprefix flow/obr_part/,pins.tcl scan_stitch.tcl supply.tcl)
PART_CTS       = $(addprefix flow/obr_part/,cts_pre.tcl cts_post.tcl)

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define part_stamp
	@mkdir -p $(PART_STAMPS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: part-stamps
part-stamps:

PART_SYNTH_HASH = $(FLOW_HOME)/../tools/install/yosys/bin/yosys -V; \
	$(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -version; \
	echo '$(PART_DONT_USE)'; sha256sum $(PART_SYNTH); sed '/^\# FLOORPLAN/,$$d' flow/obr_part/config.mk
PART_FLOORPLAN_HASH = sha256sum $(PART_FLOORPLAN); sed -n '/^\# FLOORPLAN/,/^\# PLACEMENT/p' flow/obr_part/config.mk
PART_GPL_HASH = sha256sum $(PART_GPL); awk '/^\# PLACEMENT/ { on = 1 } /^\# CLOCK TREE/ { on = 0 } on' flow/obr_part/config.mk | sed -e :a -e '/^\n*$$/{$$d;N;ba' -e '}'
PART_CTS_HASH = sha256sum $(PART_CTS); awk '/^\# CLOCK TREE/ { on = 1 } /^\# ROUTING/ { on = 0 } on' flow/obr_part/config.mk
PART_ROUTE_HASH = awk '/^\# ROUTING/ { on = 1 } on' flow/obr_part/config.mk

$(PART_STAMPS)/synth.sum: part-stamps
	$(call part_stamp,$(PART_SYNTH_HASH))

$(PART_STAMPS)/floorplan.sum: part-stamps
	$(call part_stamp,$(PART_FLOORPLAN_HASH))

$(PART_STAMPS)/gpl.sum: part-stamps
	$(call part_stamp,$(PART_GPL_HASH))

$(PART_STAMPS)/cts.sum: part-stamps
	$(call part_stamp,$(PART_CTS_HASH))

$(PART_STAMPS)/route.sum: part-stamps
	$(call part_stamp,$(PART_ROUTE_HASH))

# STAGES
$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth.sum
	$(PART_ORFS) clean_synth
	$(PART_ORFS) synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sum $(PART_RESULTS)/1_synth.odb
	$(PART_ORFS) clean_floorplan
	$(PART_ORFS) do-floorplan

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_STAMPS)/gpl.sum $(PART_RESULTS)/2_floorplan.odb
	$(PART_ORFS) clean_place
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree, routing and finishing stages keep their databases, so a later
# stage restarts from the last one whose inputs are unchanged.
$(PART_RESULTS)/4_cts.odb: $(PART_STAMPS)/cts.sum $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) clean_cts
	$(PART_ORFS) do-cts

$(PART_RESULTS)/5_route.odb: $(PART_STAMPS)/route.sum $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) clean_route
	$(PART_ORFS) NUM_CORES=$(PART_ROUTE_CORES) do-route

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb
	$(PART_ORFS) clean_finish
	$(PART_ORFS) NUM_CORES=$(PART_ROUTE_CORES) do-finish
	$(PART_ORFS) do-gds

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final
part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb
part-cts: $(PART_RESULTS)/4_cts.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_RESULTS)/6_final.odb

# ECO
# The last setup and hold misses are repaired on the routed database, against
# sign-off's extraction of it (the parasitics folder of a sign-off run), and
# the finishing stage runs again on the result.
PART_ECO_PARASITICS ?= $(CURDIR)/build/signoff/part_eco/parasitics

# Flat timing read hold inside a block 4 to 6 ps worse than the block alone.
# The ECO's estimate of a changed net read 1.7 ps more hold than sign-off's
# extraction at the L SRAM's write data (+10 against +8.3 ps, rate_eco_1), so
# hold is repaired to 14 ps. Setup is repaired to the flow's own 25 ps.
# Clock buffers move in a round whose clock timing the next round reads
# extracted. The last round moves none (PART_ECO_CLOCKS=ECO_ROW_END_CLOCKS=none):
# round 2 timed its moved leaves on their old wires (part_margin_1).
PART_ECO_CLOCKS ?= ECO_CENTRE_LEAVES=clkbuf_leaf_*
PART_ECO_MARGINS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=14 ECO_SLEW_MARGIN=10 $(PART_ECO_CLOCKS) ECO_SDC=$(CURDIR)/flow/constraints/obr_part_flow.sdc

.PHONY: part-eco
part-eco:
	test -s $(PART_ECO_PARASITICS)/SS.spef && test -s $(PART_ECO_PARASITICS)/FF.spef
	cp $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route_pre_eco.odb
	ECO_PARASITICS=$(PART_ECO_PARASITICS) $(PART_ECO_MARGINS) $(PART_ORFS) NUM_CORES=$(PART_ROUTE_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/obr_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(PART_ORFS) clean_finish
	$(PART_ORFS) NUM_CORES=$(PART_ROUTE_CORES) do-finish
	$(PART_ORFS) do-gds

# CI
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or a supply pin off the grid, in either mode.
PART_FUNC_SDC  ?= $(CURDIR)/flow/constraints/obr_part.sdc
PART_SHIFT_SDC ?= $(CURDIR)/flow/constraints/obr_part_shift.sdc

.PHONY: part-gpl-ci
part-gpl-ci: $(PART_RESULTS)/3_3_place_gp.odb
	@for mode in func shift; do \
	  sdc=$(PART_FUNC_SDC); \
	  [ $$mode = shift ] && sdc=$(PART_SHIFT_SDC); \
	  CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/obr_part/gpl_checks.tcl \
	    RUN_LOG_NAME_STEM=gpl_checks_$$mode > /dev/null; \
	  log=$(PART_LOGS)/gpl_checks_$$mode.log; \
	  grep '^FAIL' $$log; \
	  awk '/^Reading .* for mode/ {on = 1} /^Read / {on = 0} on && /WARNING STA/' $$log | grep . && exit 1; \
	  grep -q "^Global placement checks ($$mode) passed" $$log || { echo "part-gpl-ci: $$mode failed, see $$log"; exit 1; }; \
	  echo "part-gpl-ci: $$mode passed"; \
	done

# FLOORPLAN CHECK
PART_CHECK_CONFIG ?= $(PART_CONFIG)
PART_CHECK_ODB    ?= $(PART_RESULTS)/3_place.odb

.PHONY: part-check-floorplan
part-check-floorplan: $(PART_CHECK_ODB)
	@CHECK_ODB=$(PART_CHECK_ODB) $(PART_ORFS) DESIGN_CONFIG=$(PART_CHECK_CONFIG) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	@grep -q '^Floorplan check passed' $(PART_LOGS)/check_floorplan.log

# ABSTRACT
# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output. The slow session also writes
# the LEF.
# The top is first built on views of the partition's tree stage, and signed
# off on views of its final layout (PART_ABSTRACT_SOURCE = 6_final).
PART_ABSTRACT_SOURCE ?= 6_final
PART_ABSTRACT_INPUTS = $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb flow/obr_part/abstract.tcl flow/constraints/obr_part_flow.sdc flow/constraints/obr_part.sdc

define part_view
	ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(PART_WORK) ABSTRACT_STAGE=$(PART_ABSTRACT_SOURCE) $(PART_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/obr_part/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)
	@test -s $(PART_WORK)/obr_part_$(1).lib
endef

.PHONY: part-abstract
part-abstract: $(PART_WORK)/obr_part.lef $(PART_WORK)/obr_part_slow.lib $(PART_WORK)/obr_part_fast.lib $(PART_WORK)/obr_part_typical.lib

$(PART_WORK)/obr_part.lef $(PART_WORK)/obr_part_slow.lib &: $(PART_ABSTRACT_INPUTS)
	$(call part_view,slow)
	@test -s $(PART_WORK)/obr_part.lef

$(PART_WORK)/obr_part_fast.lib: $(PART_ABSTRACT_INPUTS)
	$(call part_view,fast)

$(PART_WORK)/obr_part_typical.lib: $(PART_ABSTRACT_INPUTS)
	$(call part_view,typical)

# PICTURE
.PHONY: part-final-image
part-final-image: $(PART_RESULTS)/6_final.odb
	PART_ODB=$(PART_RESULTS)/6_final.odb PART_IMAGE=$(PART_WORK)/obr_part_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit flow/obr_part/image.tcl
