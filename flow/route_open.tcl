# ----------------------------------------------------------------------------
# route_open.tcl    Database, corners and modes for the route stages
# ----------------------------------------------------------------------------

source flow/open.tcl

if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
} else {
  source flow/settings_route.tcl
}

# Both corners and both modes, so that repairs see every scene at once.
# Libraries are read with no corner, and each scene picks its own.
proc open_route_stage {name} {
  global flow_dir tech_lef cell_lef macro_lefs rc_settings dont_use_cells route_scenes
  global slow_cell_lib slow_macro_libs fast_cell_lib fast_macro_libs func_sdc shift_sdc

  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  set libraries [dict create \
    slow [concat $slow_cell_lib $slow_macro_libs] \
    fast [concat $fast_cell_lib $fast_macro_libs]]
  foreach lib [concat {*}[dict values $libraries]] { read_liberty $lib }

  read_db $flow_dir/$name.odb

  foreach {scene mode corner} $route_scenes {
    set_mode $mode
    define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
  }
  read_route_constraints
  source $rc_settings
  set_dont_use $dont_use_cells
}

# The SDC takes its port budgets from the clock arrivals, so it is read
# again whenever the tree changes
proc read_route_constraints {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set_mode func
}

# Hold into the SRAMs is repaired with a larger margin than elsewhere, by a
# larger hold uncertainty at their clock pins in this session alone
proc add_sram_hold_margin {} {
  global sram_clock_pins hold_uncertainty sram_hold_margin hold_margin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [$inst getName]/$pin }
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] [get_pins $pins]
  }
  set_mode func
}

proc routing_layers {} {
  global signal_layers route_adjustments
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Worst slacks of every scene, one line each
proc report_scenes {title} {
  global route_scenes
  puts "Timing $title:"
  foreach {scene mode corner} $route_scenes {
    puts [format "  %-11s setup %8.3f  tns %9.3f  hold %8.3f  tns %9.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Floorplan regions from the file that the floorplan writes
proc read_regions {} {
  global flow_dir
  set regions {}
  set file [open $flow_dir/2_floorplan.regions]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set regions [lindex $line 0] [lrange $line 1 4]
  }
  close $file
  return $regions
}
