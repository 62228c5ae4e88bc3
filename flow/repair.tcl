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
# Kept borders
# ============================================================================

keep_borders repair

# ============================================================================
# Port buffers
# ============================================================================

# Test mode is held by case analysis, which buffer_ports passes over, so it
# is freed while the ports get their buffers
unset_case_analysis [get_ports test_mode]
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Reset trees
# ============================================================================

# Where the settings name reset synchronizers, the network behind each is
# built anew. Placement's buffers and inverters in it are taken out, the
# loads go back on the net of the gate that joins the test mode, or on one
# inverter where they took the reset inverted, and each of those nets gets
# a tree of buffers, a few loads each, placed amid its loads. Placement's
# own buffering had chained up to 73 buffers and inverters across the die,
# and the reset reached the regressor 9.646 ns after the port (run r17).
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match $::reset_tree_buffer_pattern $master] || [string match $::reset_tree_inverter_pattern $master]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The first net behind the driver, through repeaters, that a gate drives
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in {SCD D}} continue
      set next [output_net $inst]
      if {$next ne "NULL" && ![is_repeater $inst]} { return $next }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "repair: no gate found behind the reset driver"
}

# Loads behind a net, through repeaters, with their count of inversions,
# and the repeaters on the way
proc reset_loads {net} {
  set loads {}
  set repeaters {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
        lappend repeaters $inst
        set inverts [string match $::reset_tree_inverter_pattern [[$inst getMaster] getName]]
        lappend pending [list [output_net $inst] [expr {$inversions + $inverts}]]
      } else {
        lappend loads [list $iterm [expr {$inversions % 2}]]
      }
    }
  }
  list $loads $repeaters
}

proc split_groups {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

proc centre {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
}

proc load_points {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
}

# Groups of loads get a buffer at their middle, level by level, until the
# net's driver has few enough loads left
proc build_tree {net prefix} {
  set points [load_points [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
  set sinks [llength $points]
  set cells {}
  set level 0
  while {[llength $points] > $::reset_tree_fanout} {
    set next {}
    set master [expr {$level == 0 ? $::reset_tree_leaf_buffer : $::reset_tree_buffer}]
    foreach group [split_groups $points $::reset_tree_fanout] {
      set name ${prefix}_${level}_[llength $next]
      set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [lmap point $group { lindex $point 0 }]] \
        -location [centre $group] -buffer_name $name -net_name ${name}_net]
      lappend cells [get_name $buffer]
      lappend next [list [get_name $buffer]/A {*}[centre $group]]
    }
    set points $next
    incr level
  }
  puts "Reset tree: [$net getName], $sinks loads, $level levels, [llength $cells] buffers"
  return $cells
}

if {[info exists reset_tree_drivers]} {
  set block [ord::get_db_block]
  set tree_cells {}
  set count 0
  foreach pattern $reset_tree_drivers {
    set drivers [lmap inst [$block getInsts] { if {![regexp -- $pattern [$inst getName]]} continue; set inst }]
    if {[llength $drivers] != 1} {
      error "repair: [llength $drivers] reset drivers match '$pattern', one expected"
    }
    set root [reset_root [output_net [lindex $drivers 0]]]
    lassign [reset_loads $root] loads repeaters

    # Repeaters out, every load back on the root or its one inverter
    foreach inst $repeaters {
      set net [output_net $inst]
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
      odb::dbInst_destroy $inst
    }
    set inverted {}
    foreach entry $loads {
      lassign $entry iterm inversion
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      if {$inversion} { lappend inverted $iterm } else { $iterm connect $root }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    set nets [list $root]
    if {[llength $inverted]} {
      set name reset_tree_${count}_inverter
      make_instance $name $reset_tree_inverter
      make_net ${name}_net
      place_inst -name $name -location [centre [load_points $inverted]] -status PLACED
      connect_pin [$root getName] $name/A
      connect_pin ${name}_net $name/Y
      foreach iterm $inverted { $iterm connect [$block findNet ${name}_net] }
      lappend tree_cells $name
      lappend nets [$block findNet ${name}_net]
    }
    puts "Reset tree: [llength $repeaters] repeaters taken out behind [$root getName], [llength $loads] loads, [llength $inverted] inverted"
    foreach net $nets {
      lappend tree_cells {*}[build_tree $net reset_tree_$count]
      incr count
    }
  }
  # The tree's buffers and nets stay as built, as repair would otherwise
  # cut its long nets again
  set tree_nets [lmap cell $tree_cells { [output_net [$block findInst $cell]] getName }]
  set_dont_touch $tree_cells
  set_dont_touch [get_nets $tree_nets]
  global_connect
  estimate_parasitics -placement
}

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
keep_borders "repair, buffered" 0
repair_timing -setup -setup_margin $setup_margin

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_repair
