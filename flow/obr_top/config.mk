export DESIGN_NAME = obr_top
export DESIGN_NICKNAME = obr_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/obr_top
PART_ABSTRACT ?= $(TOP_ROOT)/build/obr_part

# SOURCES
export VERILOG_FILES = $(TOP_ROOT)/rtl/part/obr_pkg.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(TOP_ROOT)/rtl/lib/obr_clamp.sv \
                       $(TOP_ROOT)/rtl/lib/obr_clock_gate.sv \
                       $(TOP_ROOT)/rtl/lib/obr_sync.sv \
                       $(TOP_ROOT)/rtl/lib/obr_keep_flop.sv \
                       $(TOP_ROOT)/rtl/lib/obr_reset_copy.sv
# The flow reads the functional mode with scan_en left free, so that repair
# buffers the scan enable; sign-off reads the mode files.
export SDC_FILE = $(TOP_ROOT)/flow/constraints/obr_top_flow.sdc
export TOP_MODE_SDC = $(TOP_ROOT)/flow/constraints/obr_top.sdc
export TOP_UPF = $(TOP_ROOT)/flow/obr_top.upf

# PARTITION ABSTRACT
export ADDITIONAL_LEFS = $(PART_ABSTRACT)/obr_part.lef
export ADDITIONAL_LIBS = $(PART_ABSTRACT)/obr_part_slow.lib
export ADDITIONAL_GDS = $(PART_ABSTRACT)/results/asap7/obr_part/base/6_final.gds

# CORNERS
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_ABSTRACT)/obr_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_ABSTRACT)/obr_part_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = obr_part
export SYNTH_HIERARCHICAL = 0
# Registers keep their RTL names and encodings, so that sign-off can pair them
# with the RTL. Arrays inferred as memories came out of synthesis with their
# unread bits dropped and the rest renumbered, and recoded state machines had
# new state bits.
export SYNTH_ARGS = -nofsm
export SYNTH_SLANG_ARGS = --no-implicit-memories
# The kit's adder map turns every event counter into a ripple chain of half
# adders, 30 cells deep. Without it ABC builds the carry for the clock.
export ADDER_MAP_FILE =

# FLOORPLAN
# The die follows the partition's LEF outline: 5 um margins, four columns
# and three 12 um channels across, two rows and the 60 um spine up. The core
# reaches 1 um into the margin so that the partitions lie inside it once it
# is snapped to the site grid.
PART_SIZE := $(shell awk '$$1 == "MACRO" { macro = $$2 } macro == "obr_part" && $$1 == "SIZE" { print $$2, $$4; exit }' \
               $(PART_ABSTRACT)/obr_part.lef 2>/dev/null)
DIE_SIZE := $(shell awk -v width=$(word 1,$(PART_SIZE)) -v height=$(word 2,$(PART_SIZE)) \
              'BEGIN { printf "%.3f %.3f", 5 + 4 * width + 3 * 12 + 5, 5 + 2 * height + 60 + 5 }')
DIE_WIDTH := $(word 1,$(DIE_SIZE))
DIE_HEIGHT := $(word 2,$(DIE_SIZE))
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 4 4 $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - 4, $(DIE_HEIGHT) - 4 }')
export FOOTPRINT_TCL = $(TOP_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/floorplan.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export BUMP_MAP = $(TOP_HOOKS)/bumps.toml
export POST_TAPCELL_TCL = $(TOP_HOOKS)/anchors.tcl
export POST_PDN_TCL = $(TOP_HOOKS)/pdn_check.tcl
# The partitions are tapped with the LVT tap cell. With the RVT tap at the
# top, sign-off's well check counted 475 untapped wells in each of the eight
# partitions (signoff_top_4), and a recount that takes the LVT tap as a tap
# found none.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
# The partition's flop swap serves the top too. The sequencers, the east
# copies of their enables, the venue enables, the taps' partition reset
# registers and the synchronizers' first stages stay plain, so shifting
# never switches a clamp, a clock gate or a venue's reset. The
# asynchronously cleared reset registers have no scan twin and stay plain as
# well.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/obr_part/scan_replace.tcl
export SCAN_EXCLUDE = u_power_seq.* g_venue_seq* iso_east_q* group_clk_en_east_q* venue_clk_en_east_q* \
  u_apb_core.venue_enable* g_venue*.u_tap.u_part_rst.* *.meta_q*
export TOP_SCAN_CHAINS = 4

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Repair keeps 20% below the slew and capacitance limits: 191 pins of
# top_route_3 exceeded the slew limit at sign-off after repair on the flow's
# estimates had passed them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Repair drops repeaters along a long net's Steiner path, also over a
# partition or a margin, so the legalizer must be free to move a cell past a
# whole partition row (up to 115 um so far). The limits are in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
# The same limits for the tree and routing stages, which clear the flow's own
# variable
export TOP_LEGALIZER_ARGS = $(DETAIL_PLACEMENT_ARGS)

# CLOCK TREE
# Timing repair runs in the post hook, after the SDC has been read again
# against the built tree.
export PRE_CTS_TCL = $(TOP_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/cts_post.tcl
export TOP_HOOKS
export TOP_FLOW_SDC = $(TOP_ROOT)/flow/constraints/obr_top_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Obstruction-aware tree building pushed buffers that fell over a partition
# out to the die edge, up to 110 um from any row, and the dummy loads with
# them. Left where they fall, the legalizer moves them into the nearest spine
# or channel rows.
# Clusters of 20 sinks within 25 um (top_route_2) still gave leaves that
# spanned up to 218 um where the spine holds few registers, and sign-off then
# read 143 ps of clock transition at their sinks. On the same placed database
# the tree builder's own clustering gave 182 leaves against 232, 8 of them
# over 50 um across against 16, the widest 168 um. Hold repair after it
# stopped at one scan input, at -28 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -dont_use_dummy_load
# Extraction after routing cost the partition 25 ps of setup against the tree
# stage's estimate, so the top repairs setup with a margin. A hold margin of
# 30 ps put up to ten hold buffers (330 ps at SS) on input port paths, and
# setup at global routing then missed by 62 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
# The clamp inputs are dont-touch nets, and timing repair at global routing
# stopped on a pin swap at a clamp's AND gate (ODB-0372, an attempt to
# disconnect its A pin). Pin swaps and gate cloning are left out of every
# repair from the tree on.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/grt_pre.tcl
# Global routing repairs slew, setup and hold again on its own estimates:
# the top met setup after its tree (top_route_2), and sign-off then found
# setup, hold and slew misses that no later stage had repaired.
# The overflow came from crossings routed over the south partitions beside
# the keep-out and from registers packed at the west pins; both are placed
# apart now, and global routing ends with none. Antenna repair on congested
# routes dropped them (EST-0005), and the kit has no antenna rules, so it is
# left out.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -allow_congestion -verbose
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing is bounded, so that a run that does not converge still
# reaches a database; its log gives the rounds it took and what it left.
export DETAILED_ROUTE_END_ITERATION = 14
# The kit has no antenna diode, so the loop after detailed routing only
# checks the antennas, at 20 minutes a time on the partition. The check is
# left to sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# REPORTS
export PWR_NETS_VOLTAGES = VDD $(VOLTAGE) VDD_SW $(VOLTAGE)
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/layer_rc.tcl

# RESOURCES
export NUM_CORES = 4
