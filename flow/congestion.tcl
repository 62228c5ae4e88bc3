# ----------------------------------------------------------------------------
# congestion.tcl    Global route of the placed design, for congestion
# ----------------------------------------------------------------------------

source flow/open.tcl

open_stage 8_detail
run_hook congestion

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route is a trial: congestion is reported, and nothing is saved
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/8_detail.congestion
