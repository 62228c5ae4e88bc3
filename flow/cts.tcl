# ----------------------------------------------------------------------------
# cts.tcl    Clock trunk and trees, SRAM clock advance, repair
# ----------------------------------------------------------------------------

source flow/route_open.tcl

open_route_stage 8_detail
run_hook cts
routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

proc new_buffer {name master x y input output} {
  make_instance $name $master
  place_inst -name $name -location [list $x $y] -status PLACED
  connect_pin $input  $name/A
  connect_pin $output $name/X
  return [$::block findInst $name]
}

set regions [read_regions]
set balanced {}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a tree of their own, timed
# apart from the registers. Their clock pins come off before the tree and
# go back on a branch of it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    lappend sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $sram_clocks] SRAM clock pins taken off their nets"

# Clock gates whose outputs clock an SRAM hang on the trunk itself, so that
# their SRAMs can run ahead of the gate's registers
set sram_gates {}
foreach entry $sram_clocks {
  set net [$block findNet [lindex $entry 2]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      dict set sram_gates [[$iterm getInst] getName] [$net getName]
    }
  }
}

# Gates that the settings name hang on the trunk too. Their own trees are
# deep, so they start at the tap and are padded to the lanes' arrival.
set tap_gates {}
if {[info exists clock_tap_gates]} {
  foreach gate $clock_tap_gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_gate_cell} {
      error "cts: $gate is not a clock gate of the design"
    }
    lappend tap_gates $gate
    dict set sram_gates $gate [[[$inst findITerm $clock_gate_output] getNet] getName]
  }
}

# ============================================================================
# Trunk
# ============================================================================

lassign [dict get $regions spine] spine_x1 - spine_x2 -
set trunk_x [expr {($spine_x1 + $spine_x2) / 2.0}]

set taps {}
foreach name $clock_trunk_regions {
  if {![dict exists $regions $name]} continue
  lassign [dict get $regions $name] - y1 - y2
  lappend taps $name [expr {($y1 + $y2) / 2.0}]
}

# Root buffer under the clock pin, then a trunk buffer at each tap going south
set clock_port [$block findBTerm $clock_root_port]
lassign [center_of [$clock_port getBBox]] pin_x pin_y
set root_net [$clock_port getNet]
set sinks [lmap iterm [$root_net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
foreach sink $sinks { disconnect_pin [$root_net getName] [join $sink /] }

make_net clock_trunk_net
new_buffer clock_root $clock_trunk_buffer [expr {$pin_x - 2.0}] [expr {$pin_y - 20.0}] [$root_net getName] clock_trunk_net
set trunk_net clock_trunk_net
foreach {name y} $taps {
  make_net clock_tap_${name}_net
  new_buffer clock_tap_$name $clock_trunk_buffer $trunk_x $y $trunk_net clock_tap_${name}_net
  set trunk_net clock_tap_${name}_net
}

# ============================================================================
# Branches
# ============================================================================

# One branch a region, driven from the tap of its own region or, west of
# the stack, from the tap nearest in y
proc nearest_tap {y} {
  set best ""
  foreach {name tap_y} $::taps {
    if {$best eq "" || abs($tap_y - $y) < abs($best_y - $y)} { set best $name; set best_y $tap_y }
  }
  return $best
}

# Every sink goes to the branch of the region that holds it, and sinks in
# the spine or the bank rows to the branch of the nearest tap. Regions
# without sinks get no branch.
proc region_of {x y} {
  foreach name [concat $::clock_trunk_regions $::clock_west_regions] {
    if {[dict exists $::regions $name] && [inside [dict get $::regions $name] $x $y]} { return $name }
  }
  nearest_tap $y
}

set assigned {}
foreach sink $sinks {
  lassign $sink inst_name pin
  lassign [center_of [[$block findInst $inst_name] getBBox]] x y
  dict lappend assigned [region_of $x $y] $inst_name/$pin
}

# Gates that clock an SRAM take the tap itself
set branch_nets {}
dict for {name pins} $assigned {
  lassign [dict get $regions $name] - y1 - y2
  set tap [nearest_tap [expr {($y1 + $y2) / 2.0}]]
  set gated [lmap pin $pins { if {![dict exists $sram_gates [file dirname $pin]]} continue; set pin }]
  set plain [lmap pin $pins { if {[dict exists $sram_gates [file dirname $pin]]} continue; set pin }]
  foreach pin $gated { connect_pin clock_tap_${tap}_net $pin }
  if {[llength $plain]} {
    # Branch buffers of the channels stand at the trunk, those west of the
    # stack amid their sinks, so that the SRAMs there find a branch near
    set x [expr {$trunk_x + 4.0}]
    set y [dict get $taps $tap]
    if {$name in $clock_west_regions} {
      set places [lmap pin $plain { center_of [[$block findInst [file dirname $pin]] getBBox] }]
      set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    }
    make_net clock_branch_${name}_net
    new_buffer clock_branch_$name $clock_branch_buffer $x $y clock_tap_${tap}_net clock_branch_${name}_net
    foreach pin $plain { connect_pin clock_branch_${name}_net $pin }
    dict set branch_nets $name clock_branch_${name}_net
  }
  puts [format "Clock: %-16s from tap %-16s %5d sinks on the branch, %d SRAM clock gates on the tap" \
    $name $tap [llength $plain] [llength $gated]]
}

set trunk_cells [concat clock_root [lmap {name -} $taps { string cat clock_tap_ $name }] \
  [lmap {name -} $branch_nets { string cat clock_branch_ $name }]]
set_dont_touch $trunk_cells

# ============================================================================
# Trees
# ============================================================================

# One tree for each clock, balanced across the clock gates. The trunk and
# branch buffers stay, and the tree builder evens the branches out with
# buffers between the taps and the branch buffers. A tree is built at one
# leaf size, so the tap channel's smaller leaves hold for the whole tree.
clock_tree_synthesis -sink_clustering_size [expr {min($clock_leaf_sinks, $clock_tap_sinks)}] \
  -max_skew $clock_max_skew -apply_ndr none

# The tree builder legalizes its buffers out of the fences, beyond the bank
# rows, and a buffer follows its loads into a fence only once they are in.
# The pull repeats until no buffer moves, so each level follows the one below.
while {[pull_into_strip_groups [list $clock_buffer_pattern $clock_inverter_pattern]]} {}
estimate_parasitics -placement

# ============================================================================
# SRAM clocks
# ============================================================================

# Registers at an SRAM port: those that its outputs feed, and those that
# drive its inputs through a few gates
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

proc is_register {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_masters]}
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

# Middle of the early and late arrival of the rising clock at a pin, at
# the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 6 [get_pins $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "cts: no rising clock arrives at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach name $registers { set sum [expr {$sum + [clock_arrival $name/CLK]}] }
  expr {$sum / [llength $registers]}
}

# Nets from the clock root down to a register, with the clock gates that
# each net is behind and its count of inversions
proc clock_path {register} {
  set path {}
  set net [[[$::block findInst $register] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 $net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match $::clock_buffer_pattern $master] || [string match $::clock_inverter_pattern $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  set gates {}
  set inversions 0
  set marked {}
  foreach net $path {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {$master eq $::clock_gate_cell} { lappend gates [[$driver getInst] getName] }
      if {[string match $::clock_inverter_pattern $master]} { incr inversions }
    }
    lappend marked [list $net $gates $inversions]
  }
  return $marked
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0.0 }
  clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# Register clock pins behind a net, through buffers and inverters, and
# through clock gates too where asked, every step-th of them
proc registers_behind {net {step 1} {through_gates 0}} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[is_register $cell]} {
          lappend found [$cell getName]
        } elseif {[string match $::clock_buffer_pattern [[$cell getMaster] getName]]
                  || [string match $::clock_inverter_pattern [[$cell getMaster] getName]]
                  || ($through_gates && [[$cell getMaster] getName] eq $::clock_gate_cell)} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  set kept {}
  for {set index 0} {$index < [llength $found]} {incr index $step} { lappend kept [lindex $found $index] }
  return $kept
}

# Buffers of a net's loads in front of the given pins, until the registers
# behind reach an arrival
proc delay_until {pins registers arrival name} {
  set count 0
  while {[mean_arrival $registers] < $arrival - $::sram_advance_step / 2.0 && $count < 8} {
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $pins] \
      -buffer_name ${name}_$count -net_name ${name}_${count}_net
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# The tree builder balances a gate that clocks an SRAM with buffers in
# front of it, which the SRAM would share. The gate goes up to its tap
# instead, and the same delay goes back behind it on the registers' side
# alone, so the SRAMs gain it. The registers are held back a little more,
# as the gate's own tree is too short for the whole advance.
set lane_arrivals {}
foreach gate [concat [lmap gate [dict keys $sram_gates] { if {$gate in $tap_gates} continue; set gate }] $tap_gates] {
  set inst    [$block findInst $gate]
  set output  [[$inst findITerm $clock_gate_output] getNet]
  set sampled [registers_behind $output 4]
  set before  [mean_arrival $sampled]
  if {$gate ni $tap_gates} {
    lappend lane_arrivals $before
  } elseif {[llength $lane_arrivals]} {
    set before [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
  }

  # Buffers that drive the gate alone go with it; once the tree fans out,
  # the buffers above serve other sinks too and stay
  set net [[$inst findITerm CLK] getNet]
  set hoisted {}
  set shared 0
  while {![string match clock_tap_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} break
    if {[llength [$net getITerms]] > 2} { set shared 1 }
    if {!$shared} { lappend hoisted [$driver getInst] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![string match clock_tap_* [$net getName]]} {
    error "cts: no trunk tap above the SRAM clock gate $gate, stopped at [$net getName]"
  }

  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  foreach cell $hoisted {
    set dangling [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    if {$dangling ne "NULL" && [llength [$dangling getITerms]] == 0} { odb::dbNet_destroy $dangling }
  }
  estimate_parasitics -placement

  set loads [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set end [lindex [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
  set pads [delay_until $loads $sampled [expr {$before + $clock_register_delay}] clock_pad_[$inst getId]]
  dict set balanced $gate [list $end [llength $loads] $sampled [mean_arrival $sampled]]
  puts [format "Clock: %-50s up to %s past %d buffers, %d pads behind it, registers %.3f to %.3f" \
    $gate [$net getName] [llength $hoisted] $pads $before [mean_arrival $sampled]]
}

# Every other branch is held back alike
foreach net_name [dict values $branch_nets] {
  set net [$block findNet $net_name]
  set sampled [registers_behind $net 4]

  # A branch whose sinks are all clock gates is sampled behind them. Left
  # unpadded, the derivative's compounding gate, alone on its branch,
  # clocked its port registers 0.73 ns ahead of the ports' mean.
  if {[llength $sampled] == 0} {
    set sampled [registers_behind $net 4 1]
  }
  if {[llength $sampled] == 0} continue
  set before [mean_arrival $sampled]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set end [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
  set pads [delay_until $loads $sampled [expr {$before + $clock_register_delay}] ${net_name}_pad]
  dict set balanced $net_name [list $end [llength $loads] $sampled [mean_arrival $sampled]]
  puts [format "Clock: %-50s %d pads, registers %.3f to %.3f" $net_name $pads $before [mean_arrival $sampled]]
}

# A chain from a source net to an SRAM clock pin: one buffer beside the
# source's driver, which then sees one more input and not the wire (clock
# gates drive weakly), repeaters along the way, and one buffer at the pin,
# as the SRAM's hold time grows with the slew of its clock
proc sram_chain {name source iterm} {
  lassign [center_of [[driver_of [$::block findNet $source]] getBBox]] x0 y0
  lassign [center_of [$iterm getBBox]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set parts  [expr {max(1, int(ceil($length / $::clock_repeater_spacing)))}]
  set cells {}
  set input $source
  for {set index 0} {$index <= $parts} {incr index} {
    set along [expr {$length * $index / $parts}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set master [expr {$index == $parts ? $::clock_sram_pin_buffer : $::clock_sram_buffer}]
    make_net ${name}_${index}_net
    lappend cells [new_buffer ${name}_$index $master $x $y $input ${name}_${index}_net]
    set input ${name}_${index}_net
  }
  $iterm connect [$::block findNet $input]
  estimate_parasitics -placement
  return $cells
}

proc remove_chain {cells iterm} {
  $iterm disconnect
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Each SRAM clock pin takes its chain from the latest net on the way to its
# pin registers that leaves the advance, in the same gated domain as the
# net it came off. The chain moves to an earlier net while the advance
# falls short, and delay buffers at the pin take off what is over.
set index 0
foreach entry $sram_clocks {
  lassign $entry inst_name pin old_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set registers [pin_registers $inst [string index $pin 0]]
  if {[llength $registers] == 0} {
    error "cts: no pin registers found for $inst_name/$pin"
  }
  set aim [expr {[mean_arrival $registers] - $sram_clock_advance - $sram_buffer_delay}]

  set candidates {}
  foreach register $registers {
    set path [clock_path $register]
    set on_path [lsearch -exact [lmap step $path { [lindex $step 0] getName }] $old_net]
    if {$on_path < 0} continue
    lassign [lindex $path $on_path] - old_gates old_inversions
    foreach step [lrange $path $on_path end] {
      lassign $step net gates inversions
      if {$gates ne $old_gates || $inversions != $old_inversions} break
      if {[driver_of $net] eq "NULL"} continue
      lappend candidates [$net getName]
    }
    break
  }
  if {[llength $candidates] == 0} {
    lappend candidates $old_net
  }
  set chosen 0
  for {set at 0} {$at < [llength $candidates]} {incr at} {
    if {[net_arrival [$block findNet [lindex $candidates $at]]] <= $aim} { set chosen $at }
  }

  # Where no net leaves the whole advance, the one that leaves most is kept
  set name clock_sram_$index
  set best {}
  for {} {$chosen >= 0} {incr chosen -1} {
    set chain [sram_chain $name [lindex $candidates $chosen] $iterm]
    set advance [expr {[mean_arrival $registers] - [clock_arrival $inst_name/$pin]}]
    if {$advance >= $sram_clock_advance - $sram_advance_step / 2.0} break
    if {$best eq "" || $advance > [lindex $best 1]} { set best [list $chosen $advance] }
    remove_chain $chain $iterm
  }
  if {$chosen < 0} {
    lassign $best chosen advance
    set chain [sram_chain $name [lindex $candidates $chosen] $iterm]
  }

  set delays 0
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  while {$advance > $sram_clock_advance + $sram_advance_step / 2.0 && $delays < 8} {
    set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $inst_name/$pin] \
      -location [list $pin_x $pin_y] -buffer_name ${name}_delay -net_name ${name}_delay_net]
    estimate_parasitics -placement
    set after [expr {[mean_arrival $registers] - [clock_arrival $inst_name/$pin]}]
    if {abs($after - $sram_clock_advance) > abs($advance - $sram_clock_advance)} {
      remove_buffers [get_name $delay]
      estimate_parasitics -placement
      break
    }
    set advance $after
    incr delays
  }
  puts [format "Clock: %-50s %-5s from %-36s %d buffers, %d delays, %3d registers, advance %.3f" \
    $inst_name $pin [lindex $candidates $chosen] [llength $chain] $delays [llength $registers] $advance]
  incr index
}

# ============================================================================
# Trim
# ============================================================================

# The chains load nets of branches that were balanced before them, and the
# lane's gate drives weakly, which left the lane's registers 0.19 ns late.
# Where the settings ask for it, each branch then loses pads from the
# register end while that brings its registers nearer the arrival it was
# balanced to. A pad whose output also feeds a chain stays, so no SRAM moves.
if {![info exists clock_branch_trim] || !$clock_branch_trim} { set balanced {} }
foreach {name entry} $balanced {
  lassign $entry end count sampled target
  set removed 0
  while {1} {
    set net [$end getNet]
    set pad [[driver_of $net] getInst]
    if {![string match *_pad_* [$pad getName]] || [llength [$net getITerms]] != $count + 1} break
    set delay [expr {[clock_arrival [$pad getName]/X] - [clock_arrival [$pad getName]/A]}]
    if {[mean_arrival $sampled] - $target <= $delay / 2.0} break
    remove_buffers [list [$pad getName]]
    estimate_parasitics -placement
    incr removed
  }
  puts [format "Clock: %-50s %d pads off, registers %.3f against %.3f" $name $removed [mean_arrival $sampled] $target]
}

# Setup repair sizes and removes buffers anywhere, the tree's too, so the
# whole clock network is held as built
proc clock_network {nets} {
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {$master ne $::clock_gate_cell && ![string match $::clock_buffer_pattern $master]
            && ![string match $::clock_inverter_pattern $master]} continue
        if {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend cells [$cell getName]
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}
set clock_cells [clock_network [list [$clock_port getNet] [[$block findBTerm $fabric_clock_port] getNet]]]
set_dont_touch $clock_cells
puts "Clock: [llength $clock_cells] cells in the clock network held"

# ============================================================================
# Repair
# ============================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again on the built tree
set ::clock_tree_built 1
read_route_constraints

add_sram_hold_margin
time_at_signoff_corners placement
report_scenes "after the tree"

repair_timing -setup -setup_margin $route_setup_margin
report_scenes "after setup repair"
repair_hold
join_strip_groups
detailed_placement
check_placement -verbose

time_at_signoff_corners placement
report_scenes "after repair"
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast

save_stage 9_cts
