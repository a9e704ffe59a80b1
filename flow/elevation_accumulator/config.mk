export DESIGN_NAME     = elevation_accumulator
export DESIGN_NICKNAME = elevation_accumulator

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/asap7.mk

# SOURCES
# The partitions' RTL gives only their ports: synthesis keeps them as black
# boxes, and the later steps read the partitions' views (TILE_VIEWS and
# FE_VIEWS from the Makefile). The macro models only declare the ports of the
# macros inside them.
RTL_DIR = $(PROJECT_DIR)/rtl
TILE_VIEWS ?= $(PROJECT_DIR)/build/grid_tile/views
FE_VIEWS   ?= $(PROJECT_DIR)/build/front_end/views
export VERILOG_FILES    = $(RTL_DIR)/common/elevation_pkg.sv \
                          $(sort $(filter-out $(RTL_DIR)/common/elevation_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))) \
                          $(sort $(wildcard $(RTL_DIR)/tile/*.sv $(RTL_DIR)/front_end/*.sv $(RTL_DIR)/top/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/sim/macros/*.v))
export SYNTH_BLACKBOXES = grid_tile front_end
export SDC_FILE         = $(PROJECT_DIR)/constraints/elevation_accumulator_func.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                          $(TILE_VIEWS)/grid_tile.lef $(FE_VIEWS)/front_end.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS   = $(PROJECT_DIR)/build/grid_tile/final.gds $(PROJECT_DIR)/build/front_end/final.gds
export GDS_ALLOW_EMPTY  = fake.*
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                          $(TILE_VIEWS)/grid_tile_slow.lib $(FE_VIEWS)/front_end_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                          $(TILE_VIEWS)/grid_tile_fast.lib $(FE_VIEWS)/front_end_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/elevation_accumulator/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/elevation_accumulator/pdn.tcl
export CHANNEL_WIDTH      = 10.8
# Rows west of the front end for the disparity ports' buffers: 1.74 um of
# rows beside the macro halo of 1.5 um (port_buffers.tcl).
export FRONT_END_WEST_GAP = 3.24
# The spine is the only east-west path between the hub and tiles 1 to 3:
# beside the hub 535 nets cross it, against about 490 tracks on M2, M4 and M6
# in 10.8 um after the global router's adjustments. It takes the largest
# height within the 12 um channel limit.
export SPINE_WIDTH        = 11.88
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# PLACEMENT
# The top's logic is a seventh of its free area. A low target spreads it out
# of the spine, whose M2 and M3 its pin access would otherwise take from the
# east-west wiring.
export PLACE_DENSITY          = 0.40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/strip.tcl
export TOP_PORT_BUFFERS_TCL  = $(PROJECT_DIR)/flow/elevation_accumulator/port_buffers.tcl
export TOP_LIMITS_TCL        = $(PROJECT_DIR)/flow/elevation_accumulator/limits.tcl
export PRE_RESIZE_TCL        = $(TOP_LIMITS_TCL)
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/place_repair.tcl
export SCAN_PIN_EDGE          = south
export IO_PLACER_H            = M6
export IO_PLACER_V            = M7
# The flow's own port buffering stays off: the disparity pins sit on the west
# edge beside the front end's own pins, where there are no rows, so their
# buffers landed in the spine and every disparity wire ran back up the 1 um
# margin beside the front end (top-b: 733 vertical overflows over the front
# end). port_buffers.tcl buffers the ports after global placement instead.
export DONT_BUFFER_PORTS      = 1
# The timing-driven placer can leave a repeater over a partition, up to 25 um
# from the nearest row, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 100}

# CLOCK TREE
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/elevation_accumulator/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/clock.tcl
# Run top-i missed hold by 4 ps at FF on a scan input (sign-off's extracted
# parasitics) with the flow's 15 ps on its estimate.
export HOLD_SLACK_MARGIN = 25

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/route_close.tcl

# DETAILED ROUTE
# Run top-i's router fell from 4,312 markers to 60 in five iterations and then
# stood at 55 for three more, at 3 to 8 minutes each. The route stops after
# ten, and what is left is mended on the routed database.
export DETAILED_ROUTE_END_ITERATION = 10

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/elevation_accumulator/final_report.tcl
