# ----------------------------------------------------------------------------
# route_hooks.tcl    laypnr settings and steps of the route stages
# ----------------------------------------------------------------------------

# Hooks are sourced inside a proc, so the flow's variables are read with ::
switch -- $::flow_stage {
  droute_timing {
    # Setup, hold and limits on extracted wires. Each round is routed
    # again, and a round that loses is undone.
    repair_routed_timing -rounds $::routed_repair_rounds -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
      -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer] \
      -extract_args [list -ext_model_file $::extraction_rules]
  }
  default {
    set_effort normal
  }
}
