# ----------------------------------------------------------------------------
# detail.tcl    Detailed placement and placed timing
# ----------------------------------------------------------------------------

source flow/open.tcl

open_stage 7_repair
free_scan_enable
run_hook detail

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

join_strip_groups
detailed_placement

# Legalizing moves the cells that repair left on blockages and macros, so
# the paths are repaired once more on legal places
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
join_strip_groups
detailed_placement

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_detail
