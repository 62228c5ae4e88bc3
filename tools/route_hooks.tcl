# ----------------------------------------------------------------------------
# route_hooks.tcl    laypnr settings and steps of the route stages
# ----------------------------------------------------------------------------

# Hooks are sourced inside a proc, so the flow's variables are read with ::
switch -- $::flow_stage {
  droute_timing {
    # Power and area recovery, where the settings ask for it: cells on paths
    # with more setup slack than the margin get smaller, and the changed
    # cells are placed and routed again before the repair rounds
    if {$::routed_recovery_margin ne ""} {
      follow_edits
      repair_timing -recover_power 100 -setup_margin $::routed_recovery_margin
      follow_edits -detailed -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer] \
        -extract_args [list -ext_model_file $::extraction_rules]
      time_at_signoff_corners extraction
      report_scenes "after power recovery"
    }
    # Repair on the parasitics of sign-off's corners, which the stage has
    # read for each scene. A round places and routes only what the repair
    # changed, and the stage extracts and scales again after it.
    for {set round 1} {$round <= $::routed_repair_rounds && ![route_timing_met]} {incr round} {
      follow_edits
      repair_timing -setup -setup_margin $::route_setup_margin
      repair_hold $::routed_hold_margin
      follow_edits -detailed -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer] \
        -extract_args [list -ext_model_file $::extraction_rules]
      time_at_signoff_corners extraction
      report_scenes "after routed repair round $round"
    }
  }
  default {
    set_effort normal
  }
}
