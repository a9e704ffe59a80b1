export PLATFORM     = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LIB     = $(PROJECT_DIR)/flow/lib

# SYNTHESIS
# The first Vt named gives the flops and the clock buffers.
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# TIMING CORNERS
# Every OpenROAD step times slow and fast together; the macros have one typical
# view, read at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CONSTRAINTS
# The functional SDC leaves the scan enable and the BIST selects free in the
# flow, which then times the functional and MBIST paths together.
export FLOW_MODES_MERGED = 1

# FLOORPLAN
export PARTITION_UTILIZATION = 0.53
# A frozen core may fill to the floorplan check's upper bound.
export FROZEN_UTILIZATION_MAX = 0.58
export CORE_MARGIN       = 1.08
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.5 1.08

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 0
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB)/place_repair.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

export GDS_ALLOW_EMPTY = fake.*
