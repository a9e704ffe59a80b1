export DESIGN_NAME     = grid_tile
export DESIGN_NICKNAME = grid_tile

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/asap7.mk

# SOURCES
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(RTL_DIR)/common/elevation_pkg.sv \
                         $(sort $(filter-out $(RTL_DIR)/common/elevation_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
                         $(sort $(wildcard $(RTL_DIR)/tile/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/grid_tile_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(FLOW_LIB)/core_size.tcl
# Core frozen with the outline (specification, Outline).
export FROZEN_CORE        = 124.848 125.010
export CORE_ASPECT_RATIO  = 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/grid_tile/floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/grid_tile/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# PLACEMENT
export PLACE_DENSITY          = 0.62
export PRE_IO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/grid_tile/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_PIN_EDGE          = north
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# CLOCK TREE
export PRE_CTS_TCL  = $(FLOW_LIB)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_LIB)/clock.tcl
