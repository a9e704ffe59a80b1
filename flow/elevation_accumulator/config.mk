export DESIGN_NAME     = elevation_accumulator
export DESIGN_NICKNAME = elevation_accumulator

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/asap7.mk

# SOURCES
# The partitions' RTL gives only their ports: synthesis keeps them as black
# boxes, and the later steps read the views abstracted from their placement.
# The macro models only declare the ports of the macros inside them.
RTL_DIR = $(PROJECT_DIR)/rtl
PARTITION_VIEWS = $(PROJECT_DIR)/build
export VERILOG_FILES    = $(RTL_DIR)/common/elevation_pkg.sv \
                          $(sort $(filter-out $(RTL_DIR)/common/elevation_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
                          $(sort $(wildcard $(RTL_DIR)/tile/*.sv $(RTL_DIR)/front_end/*.sv $(RTL_DIR)/top/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/sim/macros/*.v))
export SYNTH_BLACKBOXES = grid_tile front_end
export SDC_FILE         = $(PROJECT_DIR)/constraints/elevation_accumulator_func.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                          $(PARTITION_VIEWS)/grid_tile/grid_tile.lef $(PARTITION_VIEWS)/front_end/front_end.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                          $(PARTITION_VIEWS)/grid_tile/grid_tile_slow.lib $(PARTITION_VIEWS)/front_end/front_end_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                          $(PARTITION_VIEWS)/grid_tile/grid_tile_fast.lib $(PARTITION_VIEWS)/front_end/front_end_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/elevation_accumulator/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/elevation_accumulator/pdn.tcl
export CHANNEL_WIDTH      = 10.8
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# PLACEMENT
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/pins.tcl
export SCAN_PIN_EDGE          = south
export IO_PLACER_H            = M6
export IO_PLACER_V            = M7
