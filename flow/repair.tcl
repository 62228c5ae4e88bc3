# ----------------------------------------------------------------------------
# repair.tcl    Port buffers, design rule and setup repair
# ----------------------------------------------------------------------------

source flow/open.tcl

open_stage 6_stitch
free_scan_enable
run_hook repair

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

# Test mode is held by case analysis, which buffer_ports passes over, so it
# is freed while the ports get their buffers
unset_case_analysis [get_ports test_mode]
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_repair
