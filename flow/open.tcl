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

# Fences hold the units of the scalar strip, and legalizing pushes every
# other cell out of them. Cells that a step put inside, such as buffers of
# repair, join the fence's group first.
proc strip_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match strip_* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] { lappend fences [list $group $box] }
  }
  return $fences
}

proc fence_at {fences x y} {
  foreach fence $fences {
    lassign $fence group box
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
  }
  return NULL
}

proc join_strip_groups {} {
  if {![info exists ::strip_groups]} return
  set fences [strip_fences]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set group [fence_at $fences [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Strip: $joined cells joined the groups of the fences they stand in"
}

# The tree builder legalizes its own buffers, so one that serves a fence
# stood across a bank row from its loads. Buffers and inverters of the given
# masters whose loads lie, on the middle, in a fence move there and join it.
# Returns how many moved.
proc pull_into_strip_groups {patterns} {
  if {![info exists ::strip_groups]} { return 0 }
  set fences [strip_fences]
  set pulled 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![llength [lmap pattern $patterns { if {![string match $pattern $master]} continue; set pattern }]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set group [fence_at $fences $x $y]
    if {$group ne "NULL"} {
      $inst setLocation $x $y
      $group addInst $inst
      incr pulled
    }
  }
  puts "Strip: $pulled buffers moved to their loads in a fence"
  return $pulled
}

# Tool settings of the stage, if the tool has any
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    set ::flow_stage $stage
    source $::env(FLOW_HOOK)
  }
}
