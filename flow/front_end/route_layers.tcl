# LAYER ADJUSTMENT
# At the stock 0.25 on every layer the front end's global route filled M2 and
# M3 to 42% and 45% and left M4 to M6 at 12% or less, and detailed routing then
# spent most of its passes on M2 and M3. Lower layers give up more of their
# tracks here, so that longer nets go up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.15

source $::env(PROJECT_DIR)/flow/front_end/fanout.tcl
