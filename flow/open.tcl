# ----------------------------------------------------------------------------
# open.tcl    Views, stage database and constraints for a stage
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

proc read_views {} {
  global tech_lef cell_lef macro_lefs slow_cell_lib slow_macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_liberty $slow_cell_lib
  foreach lib $slow_macro_libs { read_liberty $lib }
}

# Database of an earlier stage, with views and functional constraints
proc open_stage {name} {
  global flow_dir func_sdc rc_settings dont_use_cells
  read_views
  read_db $flow_dir/$name.odb
  read_sdc $func_sdc
  source $rc_settings
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

# Shift paths are timed and repaired beside the functional ones, at the
# functional period, while the flow runs with scan enable left free.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Tool settings of the stage, if the tool has any
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    set ::flow_stage $stage
    source $::env(FLOW_HOOK)
  }
}
