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

# The nets between the tap arbiter and the rest, and those on the ports
# that a metal-only fix gates (kept_ports: instance path, module, port),
# stay as they are through placement and every repair, so that the ECO and
# metal stages find them on the routed database. Placement repair had
# taken out the inverter that drives one of the derivative's arbiter inputs
# (run r45), and global placement's buffering the one-lane arbiter's
# inverter on select_tap[0] (run r48).
proc keep_borders {stage {limit 1}} {
  set block [ord::get_db_block]
  set ::borders_left {}
  set border_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set inside 0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[regexp -- $::eco_arbiter [string map {\\ {}} [[$iterm getInst] getName]]]} { incr inside } else { incr outside }
    }
    if {$inside && $outside} {
      keep_net $net $limit
      incr border_nets
    }
  }
  if {$border_nets == 0} { error "$stage: no net joins the cells of '$::eco_arbiter' to the rest" }

  set ::eco_paths_library 1
  source scripts/eco_paths.tcl
  set port_nets {}
  foreach {path module port} $::kept_ports {
    foreach entry [arbiter_ports $::flow_dir/1_synth.hier.v $module $path] {
      lassign $entry bit direction name
      if {$bit ne $port && ![string match "$port\\\[*" $bit]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$stage: no net $name on $path.$bit" }
      keep_net $net 0
      lappend port_nets $name
    }
  }
  puts "[string totitle $stage]: $border_nets nets at the tap arbiter's border, and [join $port_nets { }] on the kept ports;\
    [llength $::borders_left] left to repair for their fan-out: [join [lmap net $::borders_left { $net getName }] { }]"
}

# A border net with more loads than border_fanout is left open until repair
# has buffered it: the scan stitch adds a load to a register's output, and
# a kept net cannot be buffered to the fan-out limit of 8 (one lane
# u_core_regs.operand_slot[0], nine loads in run r48)
proc keep_net {net limit} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$limit && $loads > $::border_fanout} {
    $net setDoNotTouch 0
    lappend ::borders_left $net
  } else {
    $net setDoNotTouch 1
  }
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
