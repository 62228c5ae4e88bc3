# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion, skew, leaves and SRAM advance
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source $::env(ROUTE_SETTINGS)

proc limit {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set advance_least [limit CLOCK_ADVANCE_LEAST $sram_advance_least]
set advance_most  [limit CLOCK_ADVANCE_MOST $sram_advance_most]
set leaf_most     [limit CLOCK_LEAF_MOST $clock_leaf_sinks]
set tap_leaf_most [limit CLOCK_TAP_LEAF_MOST $clock_tap_sinks]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_settings

# Routed layouts are extracted, placed ones estimated, unless parasitics
# are given. The extraction goes through a temporary file, as one beside
# the DEF was overwritten by a second report on the same layout.
set routed [expr {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)}]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  close [file tempfile spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set regions {}
set file [open $::env(CLOCK_REGIONS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set regions [lindex $line 0] [lrange $line 1 4]
}
close $file

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc region_of {inst} {
  lassign [center_of $inst] x y
  foreach {name box} $::regions {
    if {[string match eco_* $name] || $name eq "north_fabric"} continue
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $name }
  }
  return other
}

proc is_register {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_masters]}
}

# Middle of the early and late arrival of the rising clock, at the slow corner
proc latency {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ============================================================================
# Insertion and skew by clock and region
# ============================================================================

set latencies {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend latencies [get_name $clocks] [list [region_of $inst] [latency [$inst getName]/CLK]]
}

puts ""
puts "Register clock latency at the slow corner (ns), middle of early and late:"
puts ""
puts "==========  ================  =======  ========  ========  ========  ========"
puts "Clock       Region            Sinks    Least     Mean      Most      Spread"
puts "==========  ================  =======  ========  ========  ========  ========"
dict for {clock entries} $latencies {
  set values [lmap entry $entries { lindex $entry 1 }]
  set rows [list [list all $values]]
  foreach region [lsort -unique [lmap entry $entries { lindex $entry 0 }]] {
    lappend rows [list $region [lmap entry $entries { if {[lindex $entry 0] ne $region} continue; lindex $entry 1 }]]
  }
  foreach row $rows {
    lassign $row region values
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    puts [format "%-10s  %-16s  %7d  %8.3f  %8.3f  %8.3f  %8.3f" $clock $region [llength $values] \
      $least [mean $values] $most [expr {$most - $least}]]
    if {$region eq "all"} { dict set clock_spread $clock [expr {$most - $least}] }
  }
}
puts "==========  ================  =======  ========  ========  ========  ========"

# ============================================================================
# Insertion by branch
# ============================================================================

# A register's branch is the clock gate nearest above it, or the free tree.
# The buffers between that point and the register are its depth.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set depth 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return [list free $depth] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      return [list [regsub {\.u_cell$} [string map {\\ {}} [$cell getName]] {}] $depth]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list free $depth] }
    set net [$input getNet]
    incr depth
  }
}

set branches {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[get_name [get_property $pin clocks]] ne $clock_root_port} continue
  lassign [branch_of $inst] branch depth
  dict lappend branches [list [region_of $inst] $branch] [list [latency [$inst getName]/CLK] $depth]
}

# A session that only times the branches of another layout for the report
# below writes their sinks and mean latency and stops here
if {[info exists ::env(CLOCK_BRANCHES_OUT)]} {
  set file [open $::env(CLOCK_BRANCHES_OUT) w]
  dict for {key entries} $branches {
    puts $file [join [list {*}$key [llength $entries] [mean [lmap entry $entries { lindex $entry 0 }]]] \t]
  }
  close $file
  exit 0
}

# ============================================================================
# Tree-stage estimate
# ============================================================================

# The tree stage balances its branches on its own placement estimate, and
# leaves that beside its DEF. A routed layout's branches are set against
# the same branches timed on those parasitics, in a session of its own, as
# one session holds one layout. Where the tree stage's files are absent (a
# stage folder of the ECO) or not of one run, the column stays empty.
set tree_means {}
set tree_note ""
if {$routed} {
  set folder    [file dirname $::env(CLOCK_DEF)]
  set tree_def  [limit CLOCK_TREE_DEF $folder/9_cts.def]
  set tree_spef [limit CLOCK_TREE_SPEF $folder/parasitics/placement_[lindex $route_scenes 0].spef]
  if {![file exists $tree_def] || ![file exists $tree_spef]} {
    set tree_note "no tree-stage estimate, as $tree_def or $tree_spef is missing"
  } elseif {[file mtime $tree_spef] > [file mtime $tree_def] || [file mtime $tree_spef] < [file mtime $tree_def] - 600} {
    set tree_note "no tree-stage estimate, as $tree_spef was not written with $tree_def"
  } else {
    close [file tempfile table]
    if {[catch {exec env CLOCK_DEF=$tree_def CLOCK_SPEF=$tree_spef CLOCK_EXTRACT=0 CLOCK_BRANCHES_OUT=$table \
                 [limit CLOCK_TOOL openroad] -no_splash -exit [info script] 2>@1} output]} {
      file delete $table
      puts $output
      error "clock_report: the tree-stage estimate of $tree_def failed"
    }
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] region branch sinks value
      dict set tree_means [list $region $branch] $value
    }
    close $file
    file delete $table
    set tree_note "tree-stage estimate from $tree_def and $tree_spef"
  }
}

proc tree_mean {key} {
  if {[dict exists $::tree_means $key]} { return [format %8.3f [dict get $::tree_means $key]] }
  return [format %8s -]
}

puts ""
puts "Register clock latency of $clock_root_port by region and branch (ns), with the buffers from the branch,"
puts "and the branch mean at the tree stage's estimate (Tree) and routed less that (Shift):"
puts ""
puts "================  ==========================================  =======  ========  ========  ========  ========  ======  ========  ========"
puts "Region            Branch                                      Sinks    Least     Mean      Most      Spread    Depth   Tree      Shift"
puts "================  ==========================================  =======  ========  ========  ========  ========  ======  ========  ========"
foreach key [lsort [dict keys $branches]] {
  lassign $key region branch
  set entries [dict get $branches $key]
  set values [lmap entry $entries { lindex $entry 0 }]
  set depths [lmap entry $entries { lindex $entry 1 }]
  set least [tcl::mathfunc::min {*}$values]
  set most  [tcl::mathfunc::max {*}$values]
  set shift [format %8s -]
  if {[dict exists $tree_means $key]} { set shift [format %+8.3f [expr {[mean $values] - [dict get $tree_means $key]}]] }
  puts [format "%-16s  %-42s  %7d  %8.3f  %8.3f  %8.3f  %8.3f  %2d..%-2d  %s  %s" $region $branch [llength $values] \
    $least [mean $values] $most [expr {$most - $least}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [tree_mean $key] $shift]
}
puts "================  ==========================================  =======  ========  ========  ========  ========  ======  ========  ========"
if {$tree_note ne ""} { puts "Tree: $tree_note" }

# Each region's latest branch against the other registers of its region,
# sink for sink, routed and at the tree stage
proc behind {means key} {
  lassign $key region
  set sinks 0
  set sum 0.0
  dict for {other entries} $::branches {
    if {[lindex $other 0] ne $region || $other eq $key || ![dict exists $means $other]} continue
    set count [llength $entries]
    set sinks [expr {$sinks + $count}]
    set sum [expr {$sum + $count * [dict get $means $other]}]
  }
  if {!$sinks || ![dict exists $means $key]} { return {} }
  expr {[dict get $means $key] - $sum / $sinks}
}
set routed_means [dict map {key entries} $branches { mean [lmap entry $entries { lindex $entry 0 }] }]
set latest {}
dict for {key -} $branches {
  set late [behind $routed_means $key]
  if {$late eq ""} continue
  set region [lindex $key 0]
  if {![dict exists $latest $region] || $late > [lindex [dict get $latest $region] 1]} {
    dict set latest $region [list [lindex $key 1] $late [behind $tree_means $key]]
  }
}

# ============================================================================
# Leaves
# ============================================================================

# A leaf is a net that drives register clock pins; its sinks are all its
# loads. A leaf belongs to the tap channel if any sink lies there.
set leaf_count 0
set worst_leaf {0 -}
set worst_tap_leaf {0 -}
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set clocked 0
  set in_tap 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
    if {[region_of $inst] eq $clock_tap_region} { set in_tap 1 }
  }
  if {!$clocked} continue
  incr leaf_count
  set sinks [llength $loads]
  if {$sinks > [lindex $worst_leaf 0]} { set worst_leaf [list $sinks [$net getName]] }
  if {$in_tap && $sinks > [lindex $worst_tap_leaf 0]} { set worst_tap_leaf [list $sinks [$net getName]] }
}

puts ""
puts "Leaves: $leaf_count, most sinks [lindex $worst_leaf 0] ([lindex $worst_leaf 1]),\
  in the tap channel [lindex $worst_tap_leaf 0] ([lindex $worst_tap_leaf 1])"

# ============================================================================
# SRAM clock advance
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[is_register $cell]} {
      lappend found [$cell getName]
    } elseif {[string match $::data_buffer_pattern [[$cell getMaster] getName]]} {
      lappend found {*}[registers_after [[$cell findITerm X] getNet] $depth]
    } elseif {$depth > 1 && ![[$cell getMaster] isBlock]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Buffers, hold buffers among them, do not count as gates
proc registers_before {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return {} }
  set cell [$driver getInst]
  if {[is_register $cell]} { return [list [$cell getName]] }
  if {[[$cell getMaster] isBlock]} { return {} }
  if {[string match $::data_buffer_pattern [[$cell getMaster] getName]]} {
    return [registers_before [[$cell findITerm A] getNet] $depth]
  }
  if {$depth <= 1} { return {} }
  set found {}
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Pin registers of a port: those its outputs feed and those that drive its
# inputs through at most two gates
proc pin_registers {inst port} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || [string match *CLK* $pin] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend found {*}[registers_after $net 2]
    } else {
      lappend found {*}[registers_before $net 3]
    }
  }
  lsort -unique $found
}

puts ""
puts "SRAM clock advance at the slow corner (ns), mean of the pin registers less the SRAM clock pin:"
puts ""
puts "=======================================================  =====  =========  ========  ========  ========"
puts "SRAM                                                     Pin    Registers  Pin       Registers Advance"
puts "=======================================================  =====  =========  ========  ========  ========"
set advances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set registers [pin_registers $inst [string index $pin 0]]
    if {![llength $registers]} {
      verdict sram/registers 0 "[$inst getName]/$pin has no pin registers"
      continue
    }
    set at_pin [latency [$inst getName]/$pin]
    set at_registers [mean [lmap name $registers { latency $name/CLK }]]
    set advance [expr {$at_registers - $at_pin}]
    lappend advances [list [$inst getName]/$pin $advance]
    puts [format "%-55s  %-5s  %9d  %8.3f  %8.3f  %8.3f" [string map {\\ {}} [$inst getName]] $pin \
      [llength $registers] $at_pin $at_registers $advance]
  }
}
puts "=======================================================  =====  =========  ========  ========  ========"
puts ""

# ============================================================================
# Verdicts
# ============================================================================

verdict sram/count [expr {[llength $advances] > 0}] "[llength $advances] SRAM clock pins measured"
foreach entry $advances {
  lassign $entry pin advance
  verdict sram/advance [expr {$advance >= $advance_least && $advance <= $advance_most}] \
    [format "%s runs %.3f ns ahead, %.2f to %.2f wanted" [string map {\\ {}} $pin] $advance $advance_least $advance_most]
}
verdict leaf/sinks [expr {[lindex $worst_leaf 0] <= $leaf_most}] \
  "most sinks on a leaf [lindex $worst_leaf 0], $leaf_most allowed"
verdict leaf/tap_channel [expr {[lindex $worst_tap_leaf 0] <= $tap_leaf_most}] \
  "most sinks on a leaf in the tap channel [lindex $worst_tap_leaf 0], $tap_leaf_most allowed"
dict for {clock spread} $clock_spread {
  puts [format "INFO clock/%s: register latency spread %.3f ns" $clock $spread]
}
dict for {region entry} $latest {
  lassign $entry branch late tree_late
  set at_tree [expr {$tree_late eq "" ? "no tree-stage figure" : [format "%.3f ns at the tree stage" $tree_late]}]
  puts [format "INFO clock/%s: latest branch %s, %.3f ns behind the rest routed, %s" $region $branch $late $at_tree]
}

if {$failures} {
  puts "CLOCK REPORT FAILED: $failures failures in $::env(CLOCK_DEF)"
  exit 1
}
puts "CLOCK REPORT PASSED: $::env(CLOCK_DEF)"
