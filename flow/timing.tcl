# ----------------------------------------------------------------------------
# timing.tcl    Placed timing of one mode
# ----------------------------------------------------------------------------

source flow/open.tcl

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set report $flow_dir/$stage.$mode

read_views
read_db $flow_dir/$stage.odb
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
source $rc_settings

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $report.groups
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $report.groups

set summary [open $report.summary w]
puts $summary [format "%-12s %s" mode $mode]
puts $summary [format "%-12s %.3f" setup_wns [worst_slack -max]]
puts $summary [format "%-12s %.3f" setup_tns [total_negative_slack -max]]
puts $summary [format "%-12s %.3f" hold_wns [worst_slack -min]]
puts $summary [format "%-12s %.3f" hold_tns [total_negative_slack -min]]
close $summary
