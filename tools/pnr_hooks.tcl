# ----------------------------------------------------------------------------
# pnr_hooks.tcl    laypnr settings of each flow stage
# ----------------------------------------------------------------------------

# The effort is not kept in the database, so each stage sets it
switch -- $::flow_stage {
  repair  { set_effort high }
  default { set_effort normal }
}
