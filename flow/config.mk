# ============================================================================
# config.mk: OpenROAD-flow-scripts settings for isiro_vse on ASAP7
# ============================================================================

FLOW_DIR     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

export PLATFORM    = asap7
export DESIGN_NAME = isiro_vse

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/isiro_vse_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram7_256x32.lef \
                         $(PLATFORM_LEF)/fakeram_256x64.lef \
                         $(PLATFORM_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram7_256x32.lib \
                         $(PLATFORM_LIB)/fakeram_256x64.lib \
                         $(PLATFORM_LIB)/fakeregfile_128x64.lib

# The SRAM macros have no layout in the kit, so the GDS merge keeps them empty.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at SS, and every later stage times SS and FF together.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
export ABC_CLOCK_PERIOD_IN_PS  = 937.5

# The kit's adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# carry chains at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A 2:1 outline of 203.04 x 101.52 um with a 1.08 um margin, so that the core
# holds 3,720 sites by 368 rows (19,959 um2). The frozen RTL enters the
# floorplan with 10,843 um2 of scan netlist and SRAMs, which starts the core
# at 54.3% utilization. Both sides are multiples of 2.16 um, so that rows,
# sites and the M5 pin grid line up with the die edge.
export DIE_AREA  = 0 0 203.04 101.52
export CORE_AREA = 1.08 1.08 201.96 100.44

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about 48% of the area that the SRAMs and their halos leave.
# A target density of 0.68 keeps each unit compact and its wires short, and
# still leaves room for the 10 to 15% that repair and hold buffers add
# locally. Placement stays timing and routability driven (the defaults).
export PLACE_DENSITY = 0.68

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The repair margins are the specification's (section 11, Repair margins):
# the slack that routing and extraction took after the last repair in runs
# 06 to 08, with room for the block's hold reading worse in flat timing at a
# top.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 10

# Repair keeps slews 10% under their limits, because detailed routing took
# the scan_en tree from within its limit to 332 ps against 320.
export SLEW_MARGIN            = 10

# SDC_FILE is unset by the clock tree step, so the hook reads this copy.
export FLOW_SDC               = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES           ?= 8
export SKIP_REPORT_METRICS  = 0
