export DESIGN_NAME     = front_end
export DESIGN_NICKNAME = front_end

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/asap7.mk

# SOURCES
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(RTL_DIR)/common/elevation_pkg.sv \
                         $(sort $(filter-out $(RTL_DIR)/common/elevation_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
                         $(sort $(wildcard $(RTL_DIR)/front_end/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/front_end_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(FLOW_LIB)/core_size.tcl
# Core frozen with the outline (specification, Outline).
export FROZEN_CORE        = 94.500 122.850
export CORE_ASPECT_RATIO  = 1.3
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/front_end/floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/front_end/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# PLACEMENT
export PLACE_DENSITY          = 0.62
export PRE_IO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/front_end/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_PIN_EDGE          = east
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/front_end/fanout.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/front_end/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL  = $(FLOW_LIB)/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/front_end/clock.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/front_end/route_layers.tcl
