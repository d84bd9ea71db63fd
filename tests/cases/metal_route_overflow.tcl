# ============================================================================
# metal_route_overflow.tcl    global route of the 1.2 edit with tracks cut
# ============================================================================
#
# The edit's DEF is routed globally with nine tenths of every signal layer's
# tracks taken away, so that many gcell edges end over their adjusted
# capacity. The metal-only route stage's check must then stop with its error.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
source $::env(ECO_DIR)/metal_views.tcl
read_def $::env(ECO_BUILD)/edit.def

set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0.9
}
metal_global_route $::env(REPORT_DIR)/metal_route_congestion.rpt "metal_route_overflow" -allow_congestion
