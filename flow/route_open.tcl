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

  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  set libraries [corner_libraries]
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

proc corner_libraries {} {
  global slow_cell_lib slow_macro_libs fast_cell_lib fast_macro_libs
  dict create slow [concat $slow_cell_lib $slow_macro_libs] fast [concat $fast_cell_lib $fast_macro_libs]
}

# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC, both taken from one nominal extraction by scaling every
# capacitance. Each scene is timed the same way here, on a SPEF file of the
# estimate or extraction whose capacitance unit carries its corner's factor.
# Nets that a repair changes later are estimated again at nominal.
proc time_at_signoff_corners {source} {
  global flow_dir route_scenes corner_capacitance extraction_rules
  set folder $flow_dir/parasitics
  file mkdir $folder
  switch -- $source {
    placement - global_routing {
      estimate_parasitics -$source -spef_file $folder/$source.spef
      set nominal [lindex $route_scenes 0]
      set nominal $folder/${source}_$nominal.spef
    }
    extraction {
      open_extraction $folder
      set nominal $folder/$source.spef
    }
    default { error "time_at_signoff_corners: unknown source '$source'" }
  }

  set libraries [corner_libraries]
  foreach {scene mode corner} $route_scenes {
    set scaled $folder/$source.$corner.spef
    if {![info exists written($corner)]} {
      scale_capacitance $nominal $scaled [dict get $corner_capacitance $corner]
      read_spef -name $corner $scaled
      set written($corner) 1
    }
    define_scene $scene -mode $mode -liberty [dict get $libraries $corner] -spef $corner
  }
  set_mode func

  # Port budgets take their reference register from the arrivals, so the
  # constraints are read again on the new parasitics
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_route_constraints
    add_sram_hold_margin
  }
}

# Routed wires are extracted by OpenROAD's extractor, which sign-off runs.
# The router's own extraction read the worst setup slack 0.03 to 0.04 ns
# better than sign-off did on the same layout; this one agrees within 5 ps.
proc open_extraction {folder} {
  set def $folder/extraction.def
  write_def $def
  set settings [list FLOW_SETTINGS=$::env(FLOW_SETTINGS) ROUTE_SETTINGS=[route_settings_file] \
    EXTRACT_DEF=$def EXTRACT_SPEF=$folder/extraction.spef]
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
  if {[catch {exec env {*}$settings openroad -threads $threads -no_splash -exit flow/extract.tcl \
               > $folder/extraction.log 2>@1} message]} {
    error "open_extraction: the extraction failed, see $folder/extraction.log: $message"
  }
  if {![file exists $folder/extraction.spef]} {
    error "open_extraction: no SPEF written, see $folder/extraction.log"
  }
  file delete $def
}

proc route_settings_file {} {
  if {[info exists ::env(ROUTE_SETTINGS)]} { return $::env(ROUTE_SETTINGS) }
  return flow/settings_route.tcl
}

# Copies a SPEF file with its capacitance unit multiplied by the factor
proc scale_capacitance {from to factor} {
  set input  [open $from]
  set output [open $to.new w]
  fconfigure $input  -buffersize 4194304
  fconfigure $output -buffersize 4194304
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line - value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    file delete $to.new
    error "scale_capacitance: no capacitance unit in $from"
  }
  file rename -force $to.new $to
}

# The SDC takes its port budgets from the clock arrivals, so it is read
# again whenever the tree changes
proc read_route_constraints {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set_mode func
}

# Hold repair may take the kit's delay cells, which every other step keeps
# out, and pads only the ends that miss the hold margin. With buffers alone,
# and the ends that met the margin narrowly padded too, the clock tree
# stage had put 2,213 buffers on 416 ends, most of them chains of the
# smallest buffer into the SRAMs' data pins (run r32).
proc repair_hold {{margin ""}} {
  global hold_margin hold_delay_cells dont_use_cells
  if {$margin eq ""} { set margin $hold_margin }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $dont_use_cells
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

# Whether every scene meets setup and hold
proc route_timing_met {} {
  global route_scenes
  foreach {scene mode corner} $route_scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { return 0 }
  }
  return 1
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
