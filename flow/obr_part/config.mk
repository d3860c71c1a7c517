export DESIGN_NAME     = obr_part
export DESIGN_NICKNAME = obr_part
export PLATFORM        = asap7

PART_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(PART_FLOW_DIR)/../..)

# SOURCES
export VERILOG_FILES  = $(PROJECT_ROOT)/rtl/part/obr_pkg.sv \
                        $(filter-out %/obr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/obr_sram_*.sv))
# The flow reads the functional mode with scan_en left free, so that repair
# buffers the scan enable; sign-off reads the mode files.
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/obr_part_flow.sdc
export PART_MODE_SDC  = $(PROJECT_ROOT)/flow/constraints/obr_part.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The fakeram views are typical only, so the same file serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical view of the partition is only written as an abstract for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to
# the mapper for the paths that need it.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Registers keep their RTL names and encodings, so that sign-off can pair them
# with the RTL. Arrays inferred as memories came out of synthesis with their
# unread bits dropped and the rest renumbered (the ingress FIFOs), and the
# mover's recoded state machine had new state bits.
export SYNTH_ARGS         = -noabc -nofsm
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export ADDER_MAP_FILE     =

# FLOORPLAN
# The outline follows the synthesized area at 54% and 2:1. The core is inset
# by a row at the north and south edges, so that the outer rails stay inside
# the die.
export DIE_AREA            = 0 0 220 110
export CORE_AREA           = 0.54 0.27 219.46 109.89
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
# The columns are placed by script, and the macro placer only finds them
# fixed. With a halo it counts each column as taller than the core and stops
# (MPL-0006).
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PART_FLOW_DIR)/taps.tcl
export PDN_TCL             = $(PART_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PART_FLOW_DIR)/scan_replace.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Flops that stay out of the scan chains, as instance name patterns
export SCAN_EXCLUDE =
export SCAN_CHAINS  = 4

# PLACEMENT
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(PART_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PART_FLOW_DIR)/supply.tcl
export POST_RESIZE_TCL               = $(PART_FLOW_DIR)/supply.tcl
export PLACE_DENSITY                 = 0.60

# Routability-driven placement spent 15 rounds here without lowering the
# congestion estimate (1.17 to 1.14), and most of the stage's time with it.
export GPL_ROUTABILITY_DRIVEN        = 0

# CLOCK TREE
# Timing repair runs in the post hook, after the SDC has been read again
# against the built tree.
export PRE_CTS_TCL            = $(PART_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(PART_FLOW_DIR)/cts_post.tcl
export PART_FLOW_SDC          = $(PROJECT_ROOT)/flow/constraints/obr_part_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The first routed run lost 25 ps of setup from the tree stage's estimate to
# sign-off's extracted timing (+6.5 to -18.4 ps in the book's lookup cut), so
# setup is repaired with that much to spare. Its hold misses were 4 SRAM
# write-data pins (-8 ps); a 30 ps margin here put 7,416 endpoints under
# repair, so hold keeps 15 ps and the ECO stage takes the rest.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 25
# The first run's leaves reached 64.5 ps of clock transition at typical
# (limit 60) on a leaf with many sinks; smaller clusters keep leaves lighter.
export CTS_CLUSTER_SIZE       = 20

# ROUTING
# The kit has no antenna diode, so the loop after detailed routing only checks
# the antennas, three times at 20 minutes each here. The check is left to
# sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
