# ----------------------------------------------------------------------------
# eco.tcl    Tap read priority ECO on the routed database
# ----------------------------------------------------------------------------

source flow/route_open.tcl
source $::env(ECO_SETTINGS)
source flow/antenna_repair.tcl
set eco_paths_library 1
source scripts/eco_paths.tcl

set base_dir $::env(ECO_BASE_DIR)

# ============================================================================
# Base database
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat {*}[dict values [corner_libraries]]] { read_liberty $lib }
read_db $base_dir/12_final.odb
run_hook eco

set ::clock_tree_built 1
read_route_constraints
add_sram_hold_margin
source $rc_settings
set_dont_use $dont_use_cells
routing_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Base timing at sign-off's corners
time_at_signoff_corners extraction
report_scenes "of the base"
set scenes_before {}
foreach {scene mode corner} $route_scenes {
  dict set scenes_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Placement and wires of the base, to count what the ECO changes
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return - }
  list [$wire getLength] [$wire count]
}
set base_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_wires [$net getName] [wire_print $net]
}

# ============================================================================
# Arbiter ports
# ============================================================================

set ports [arbiter_port_nets $base_dir/1_synth.hier.v]
set port_nets {}
foreach entry $ports {
  lassign $entry port direction nets
  dict set port_nets $port $nets
  puts [format "ECO: port %-20s %-6s %s" $port $direction [net_names $nets]]
}
set slacks_before [port_slacks $ports]

set arbiter_cells [lmap inst [$block getInsts] { if {![in_arbiter $inst]} continue; set inst }]
set arbiter_x 0
set arbiter_y 0
foreach inst $arbiter_cells {
  lassign [center_of $inst] x y
  set arbiter_x [expr {$arbiter_x + $x}]
  set arbiter_y [expr {$arbiter_y + $y}]
}
set arbiter_center [list [expr {$arbiter_x / [llength $arbiter_cells]}] [expr {$arbiter_y / [llength $arbiter_cells]}]]
puts [format "ECO: %d arbiter cells around (%.1f, %.1f)" [llength $arbiter_cells] \
  [um [lindex $arbiter_center 0]] [um [lindex $arbiter_center 1]]]

# ============================================================================
# Clock, reset and scan connections
# ============================================================================

proc is_flop {inst} { expr {[[$inst getMaster] getName] in [dict values $::scan_masters]} }

proc load_count {net} { llength [signal_loads $net] }

proc has_room {net needed} { expr {[load_count $net] + $needed <= $::eco_fanout_limit} }

# Net at the top of the buffers above a net, and every net below it
# through buffers alone
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: no root above [$net getName]"
}
proc buffer_tree {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [signal_loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  return $nets
}

proc net_center {net} {
  set x 0
  set y 0
  set pins [$net getITerms]
  foreach iterm $pins {
    lassign [center_of [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Of the nets given, the one nearest the arbiter with room for the flops
proc nearest_with_room {nets needed} {
  set best NULL
  foreach net $nets {
    if {![has_room $net $needed]} continue
    set reach [distance [net_center $net] $::arbiter_center]
    if {$best eq "NULL" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
    }
  }
  return $best
}

set reset_flop [lindex [lmap inst [$block getInsts] {
  if {![string match $eco_reset_flop [plain_net [$inst getName]]]} continue
  set inst
}] 0]
if {$reset_flop eq ""} { error "eco: no flop matches '$eco_reset_flop'" }

# Clock: an ungated leaf of the tap store's own clock in the tap channel,
# as the tree there was built with room for two more sinks
file copy -force $base_dir/2_floorplan.regions $flow_dir/2_floorplan.regions
file mtime $flow_dir/2_floorplan.regions [clock seconds]
set regions [read_regions]
lassign [dict get $regions $clock_tap_region] tap_x1 tap_y1 tap_x2 tap_y2
proc in_tap_channel {inst} {
  lassign [center_of $inst] x y
  expr {[um $x] >= $::tap_x1 && [um $x] <= $::tap_x2 && [um $y] >= $::tap_y1 && [um $y] <= $::tap_y2}
}

# The tree builder pairs inverters as well as buffers, so the clock is
# followed through both, and only nets of the clock's own phase count
proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: no root above [$net getName]"
}
proc clock_tree_nets {root} {
  set nets [list [list $root 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net inverted
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { lappend nets [list [[$inst findITerm X] getNet] $inverted] }
      if {[is_inverter $inst]} { lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]] }
    }
  }
  lmap entry $nets { lassign $entry net inverted; if {$inverted} continue; set net }
}

set clock_root [clock_root [[$reset_flop findITerm CLK] getNet]]
if {[llength [$clock_root getBTerms]] != 1} {
  error "eco: the clock of [$reset_flop getName] is not a port through buffers and inverters"
}
set clock_port [[lindex [$clock_root getBTerms] 0] getName]
set leaves {}
foreach net [clock_tree_nets $clock_root] {
  set clocked 0
  set in_tap 0
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} { incr clocked }
    if {[in_tap_channel $inst]} { set in_tap 1 }
  }
  if {$clocked && $in_tap} { lappend leaves $net }
}
set clock_net [nearest_with_room $leaves $eco_wait_bits]
if {$clock_net eq "NULL"} { error "eco: no $clock_port leaf in the tap channel has room for $eco_wait_bits flops" }

# Reset: the tap store's own reset, from a buffer with room
set reset_nets [buffer_tree [buffer_root [[$reset_flop findITerm RESET_B] getNet]]]
set reset_nets [lmap net $reset_nets { if {[load_count $net] == 0} continue; set net }]
set reset_net [nearest_with_room $reset_nets $eco_wait_bits]
if {$reset_net eq "NULL"} { error "eco: no net of the reset of [$reset_flop getName] has room" }

# Scan: the flops go in ahead of the nearest chain flop on the same clock.
# A flop's chain is found by following its scan input back to a port
# through the buffers and inverters that repair may put on a chain.
proc chain_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[regexp "^$::scan_in_port\\\[(\\d+)\\\]$" [$bterm getName] - number]} { return $number }
      }
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![chain_cell $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc chain_of {flop} {
  for {set steps 0} {$steps < 20000} {incr steps} {
    set source [scan_source [[$flop findITerm $::scan_data_pin] getNet]]
    if {$source eq "" || [string is integer $source]} { return $source }
    set flop $source
  }
  return ""
}

set chain_rows {}
set stream [open $base_dir/6_stitch.chains]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line - number clock flops last]} {
    dict set chain_rows $number [list $clock $flops $last]
  }
}
close $stream

set chain_flops [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![is_flop $inst] || [[$inst findITerm $scan_data_pin] getNet] eq "NULL"} continue
  list [distance [center_of $inst] $arbiter_center] $inst
}]]
set scan_next ""
foreach entry [lrange $chain_flops 0 19] {
  set flop [lindex $entry 1]
  set chain [chain_of $flop]
  if {$chain eq "" || ![dict exists $chain_rows $chain]} continue
  if {[lindex [dict get $chain_rows $chain] 0] ne $clock_port} continue
  set scan_next $flop
  break
}
if {$scan_next eq ""} { error "eco: no $clock_port chain flop found near the arbiter" }
set scan_in_net [[$scan_next findITerm $scan_data_pin] getNet]

set scan_enable_net [[$scan_next findITerm $scan_enable_pin] getNet]
if {![has_room $scan_enable_net $eco_wait_bits]} {
  set scan_root [[$block findBTerm $scan_enable_port] getNet]
  set scan_enable_net [nearest_with_room [buffer_tree $scan_root] $eco_wait_bits]
  if {$scan_enable_net eq "NULL"} { error "eco: no net of the scan enable tree has room" }
}

foreach {what net} [list clock $clock_net reset $reset_net "scan in" $scan_in_net "scan enable" $scan_enable_net] {
  puts [format "ECO: %-11s %s, %d loads" $what [plain_net [$net getName]] [load_count $net]]
}
puts "ECO: chain $chain before [plain_net [$scan_next getName]]"

# The router follows every edit from here on, so that only the nets that
# the ECO touches are routed again
global_route -start_incremental

# ============================================================================
# Logic
# ============================================================================

# Pins by signal. A port bit stands for its net, arbiter.PORT for the value
# that the arbiter's own cell drives onto the new net behind an output, and
# any other name for a new net.
set eco_cells {
  # Tap bank in both polarities
  sg13g2_inv_1      tap_bank_n_0        A tap_bank[0]               Y tap_bank_n_0
  sg13g2_inv_1      tap_bank_n_1        A tap_bank[1]               Y tap_bank_n_1
  sg13g2_inv_1      tap_bank_p_0        A tap_bank_n_0              Y tap_bank_p_0
  sg13g2_inv_1      tap_bank_p_1        A tap_bank_n_1              Y tap_bank_p_1

  # Write-back holds the requested bank
  sg13g2_xor2_1     held_bank_0         A tap_bank_n_0              B writeback_bank[0]         X held_bank_0
  sg13g2_xor2_1     held_bank_1         A tap_bank_n_1              B writeback_bank[1]         X held_bank_1
  sg13g2_or2_1      held_claim          A writeback_valid           B writeback_hold            X held_claim
  sg13g2_and4_1     held                A tap_request  B held_claim  C held_bank_0  D held_bank_1  X tap_held

  # Compounding leaves the requested bank free
  sg13g2_xor2_1     previous_bank_0     A tap_bank_n_0              B previous_bank[0]          X previous_bank_0
  sg13g2_xor2_1     previous_bank_1     A tap_bank_n_1              B previous_bank[1]          X previous_bank_1
  sg13g2_nand3_1    previous_free       A previous_active  B previous_bank_0  C previous_bank_1  Y previous_free

  # Priority once the read has waited two cycles
  sg13g2_nor2b_1    wait_two            A tap_wait[0]               B_N tap_wait[1]             Y wait_two
  sg13g2_nor2b_1    priority_ready      A init_busy                 B_N previous_free           Y priority_ready
  sg13g2_nand3_1    priority_n          A wait_two  B tap_held  C priority_ready                Y priority_n
  sg13g2_inv_1      priority_any        A priority_n                Y priority_any

  # Priority by bank
  sg13g2_nor3_1     priority_0          A priority_n  B tap_bank_p_1  C tap_bank_p_0            Y priority_0
  sg13g2_nor3_1     priority_1          A priority_n  B tap_bank_p_1  C tap_bank_n_0            Y priority_1
  sg13g2_nor3_1     priority_2          A priority_n  B tap_bank_n_1  C tap_bank_p_0            Y priority_2
  sg13g2_nor3_1     priority_3          A priority_n  B tap_bank_n_1  C tap_bank_n_0            Y priority_3

  # Bank enable
  sg13g2_or2_1      bank_enable_0       A arbiter.bank_enable[0]    B priority_0                X bank_enable[0]
  sg13g2_or2_1      bank_enable_1       A arbiter.bank_enable[1]    B priority_1                X bank_enable[1]
  sg13g2_or2_1      bank_enable_2       A arbiter.bank_enable[2]    B priority_2                X bank_enable[2]
  sg13g2_or2_1      bank_enable_3       A arbiter.bank_enable[3]    B priority_3                X bank_enable[3]

  # Bank write
  sg13g2_nor2b_1    bank_write_0        A priority_0    B_N arbiter.bank_write[0]               Y bank_write[0]
  sg13g2_nor2b_1    bank_write_1        A priority_1    B_N arbiter.bank_write[1]               Y bank_write[1]
  sg13g2_nor2b_1    bank_write_2        A priority_2    B_N arbiter.bank_write[2]               Y bank_write[2]
  sg13g2_nor2b_1    bank_write_3        A priority_3    B_N arbiter.bank_write[3]               Y bank_write[3]

  # Write-back address select
  sg13g2_nor2b_1    select_writeback_0  A priority_0    B_N arbiter.select_writeback[0]         Y select_writeback[0]
  sg13g2_nor2b_1    select_writeback_1  A priority_1    B_N arbiter.select_writeback[1]         Y select_writeback[1]
  sg13g2_nor2b_1    select_writeback_2  A priority_2    B_N arbiter.select_writeback[2]         Y select_writeback[2]
  sg13g2_nor2b_1    select_writeback_3  A priority_3    B_N arbiter.select_writeback[3]         Y select_writeback[3]

  # Tap address select
  sg13g2_or2_1      select_tap_0        A arbiter.select_tap[0]     B priority_0                X select_tap[0]
  sg13g2_or2_1      select_tap_1        A arbiter.select_tap[1]     B priority_1                X select_tap[1]
  sg13g2_or2_1      select_tap_2        A arbiter.select_tap[2]     B priority_2                X select_tap[2]
  sg13g2_or2_1      select_tap_3        A arbiter.select_tap[3]     B priority_3                X select_tap[3]

  # Grants
  sg13g2_nor2b_1    writeback_grant     A priority_any  B_N arbiter.writeback_grant             Y writeback_grant
  sg13g2_or2_1      tap_grant           A arbiter.tap_grant         B priority_any              X tap_grant

  # Wait counter: cleared without a request or on a grant, counts to two
  # while write-back holds the bank
  sg13g2_nor2b_1    wait_keep           A tap_grant                 B_N tap_request             Y wait_keep
  sg13g2_nor2b_1    wait_count          A wait_two                  B_N tap_held                Y wait_count
  sg13g2_xor2_1     wait_sum_0          A tap_wait[0]               B wait_count                X wait_sum_0
  sg13g2_and2_1     wait_carry          A tap_wait[0]               B wait_count                X wait_carry
  sg13g2_xor2_1     wait_sum_1          A tap_wait[1]               B wait_carry                X wait_sum_1
  sg13g2_and2_1     wait_next_0         A wait_keep                 B wait_sum_0                X wait_next_0
  sg13g2_and2_1     wait_next_1         A wait_keep                 B wait_sum_1                X wait_next_1
  sg13g2_sdfrbpq_1  tap_wait[0]         D wait_next_0  CLK clock  RESET_B reset  SCD scan_in      SCE scan_enable  Q tap_wait[0]
  sg13g2_sdfrbpq_1  tap_wait[1]         D wait_next_1  CLK clock  RESET_B reset  SCD tap_wait[0]  SCE scan_enable  Q tap_wait[1]
}

# Register bits take the names that the ECO synthesis gives them, so that
# the equivalence check pairs them with the RTL
set register_names {}
set synth_netlist $::env(ECO_SYNTH_NETLIST)
if {[file exists $synth_netlist]} {
  set stream [open $synth_netlist]
  set text [read $stream]
  close $stream
  set pattern "\\\\([string map {. \\.} $eco_arbiter_path]\\.$eco_wait_register\\\[(\\d+)\\\]\\S*)\\s+\\("
  foreach {- name bit} [regexp -all -inline $pattern $text] {
    dict set register_names "$eco_wait_register\[$bit\]" $name
  }
  puts "ECO: register names from $synth_netlist"
} else {
  puts "ECO: no ECO synthesis at $synth_netlist, so the registers take the usual suffix '$eco_wait_suffix'"
  for {set bit 0} {$bit < $eco_wait_bits} {incr bit} {
    dict set register_names "$eco_wait_register\[$bit\]" "$eco_arbiter_path.$eco_wait_register\[$bit\]$eco_wait_suffix"
  }
}
if {[dict size $register_names] != $eco_wait_bits} {
  error "eco: [dict size $register_names] bits of $eco_wait_register named, $eco_wait_bits wanted"
}

# Every pin that the ECO connects or disconnects marks its net as touched
set touched {}
# The reset tree's nets and those at the arbiter's border are kept from
# repair; the ECO's cells join and leave them all the same
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set ::touched [$net getName] 1
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set signals [dict create clock $clock_net reset $reset_net scan_in $scan_in_net scan_enable $scan_enable_net]

# Where no net of an input has room, a buffer of the ECO's own takes over
# the arbiter's loads of the net nearest the arbiter, and the ECO's gates
# join it there
set split_insts {}
proc split_for_room {port net needed} {
  set moving [lmap iterm [signal_loads $net] { if {![in_arbiter [$iterm getInst]]} continue; set iterm }]
  set most [expr {$::eco_fanout_limit - $needed}]
  if {[llength $moving] > $most} { set moving [lrange $moving 0 [expr {$most - 1}]] }
  if {![llength $moving]} { error "eco: no net of $port has room for $needed more loads" }
  set name [string trimright [string map {[ _ ] {}} $port] _]
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] "$::eco_arbiter_path.$::eco_prefix${name}_buffer"]
  set buffered [new_net "$::eco_arbiter_path.$::eco_prefix${name}_buffered"]
  foreach iterm $moving { attach $iterm $buffered }
  attach [$inst findITerm A] $net
  attach [$inst findITerm X] $buffered
  lappend ::split_insts $inst
  puts "ECO: $port full at [$net getName], [llength $moving] arbiter loads moved behind [$inst getName]"
  return $buffered
}

# An input is taken from its net nearest the arbiter, or, where that net
# is at the fan-out limit, from one nearer its source through the buffers
# that repair put in
foreach entry $ports {
  lassign $entry port direction nets
  set net [lindex $nets end]
  dict set signals $port $net
  if {$direction ne "input"} continue
  set needed [llength [lsearch -all -exact [regexp -all -inline {\S+} $eco_cells] $port]]
  if {!$needed} continue
  set nearest $net
  while {![has_room $net $needed]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set net [split_for_room $port $nearest $needed]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set signals $port $net
}
dict for {bit name} $register_names {
  dict set signals $bit [new_net "$eco_arbiter_path.$bit"]
}

# The arbiter's cell on each changed output drives a new net, with the
# arbiter's own loads of that output, so that the arbiter keeps its logic
foreach name [regexp -all -inline {arbiter\.\S+} $eco_cells] {
  if {[dict exists $signals $name]} continue
  set port [string range $name 8 end]
  set net [dict get $signals $port]
  if {$net eq ""} { error "eco: the output $port that the ECO changes has no net, as repair remapped it" }
  set moved [new_net "$eco_arbiter_path.$eco_prefix[string trimright [string map {. _ [ _ ] {}} $name] _]"]
  foreach iterm [$net getITerms] {
    if {[in_arbiter [$iterm getInst]]} { attach $iterm $moved }
  }
  dict set signals $name $moved
}

set eco_insts $split_insts
foreach line [split $eco_cells \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set pins [lassign $line master name]
  if {[dict exists $register_names $name]} {
    set inst_name [string map {[ \\[ ] \\]} [dict get $register_names $name]]
  } else {
    set inst_name "$eco_arbiter_path.$eco_prefix$name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} { error "eco: no cell $inst_name of $master made" }
  lappend eco_insts $inst
  foreach {pin signal} $pins {
    # Nets take a suffix, as a net and a cell of one name stop the netlist
    # readers
    if {![dict exists $signals $signal]} {
      dict set signals $signal [new_net "$eco_arbiter_path.$eco_prefix${signal}_net"]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    attach $iterm [dict get $signals $signal]
  }
}

# The chain goes on from the last flop
attach [$scan_next findITerm $scan_data_pin] [dict get $signals "$eco_wait_register\[[expr {$eco_wait_bits - 1}]\]"]

# ============================================================================
# Placement
# ============================================================================

set eco_cell_set {}
foreach inst $eco_insts { dict set eco_cell_set $inst 1 }
proc is_eco {inst} { dict exists $::eco_cell_set $inst }

# Each new cell aims at the arbiter pins of its nets, and at the source of
# an input that reaches the arbiter only through other cells. Clock, reset
# and scan nets do not pull, and new cells pull on each other.
set input_nets {}
foreach entry $ports {
  lassign $entry port direction nets
  if {$direction ne "input"} continue
  foreach net [concat $nets [list [dict get $signals $port]]] { dict set input_nets $net 1 }
}
set pulling {}
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$net in [list $clock_net $reset_net $scan_in_net $scan_enable_net]} continue
    if {[dict exists $pulling $net]} continue
    set anchors {}
    set peers {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[is_eco $cell]} {
        lappend peers $cell
      } elseif {[in_arbiter $cell]} {
        lappend anchors [center_of $cell]
      }
    }
    if {![llength $anchors] && [dict exists $input_nets $net]} {
      foreach other [$net getITerms] {
        if {![is_eco [$other getInst]]} { lappend anchors [center_of [$other getInst]] }
      }
    }
    dict set pulling $net [list $anchors $peers]
  }
}

set targets {}
foreach inst $eco_insts { dict set targets $inst $arbiter_center }
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $pulling $net]} continue
      lassign [dict get $pulling $net] anchors peers
      lappend points {*}$anchors
      foreach peer $peers { if {$peer ne $inst} { lappend points [dict get $targets $peer] } }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set targets $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# The row blockages of the ECO region come out for the placement
set region_boxes [lmap box [[$block findRegion eco_region] getBoundaries] {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc inside {box outer} {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}
}
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach outer $region_boxes {
    if {[inside $box $outer]} {
      lappend lifted [list $box [$blockage isSoft]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
puts "ECO: [llength $lifted] row blockages lifted in the ECO region"

# The new cells join the arbiter's group, and so its box
set arbiter_group [$block findGroup eco_arbiter]
set arbiter_box [lindex [[$arbiter_group getRegion] getBoundaries] 0]
foreach inst $eco_insts {
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  set half_x [expr {[$master getWidth] / 2}]
  set half_y [expr {[$master getHeight] / 2}]
  set x [expr {min(max($x, [$arbiter_box xMin] + $half_x), [$arbiter_box xMax] - $half_x)}]
  set y [expr {min(max($y, [$arbiter_box yMin] + $half_y), [$arbiter_box yMax] - $half_y)}]
  dict set targets $inst [list $x $y]
  $inst setLocation [expr {int($x - $half_x)}] [expr {int($y - $half_y)}]
  $inst setPlacementStatus PLACED
  $arbiter_group addInst $inst
}

# Every other cell is locked, so that the new cells alone move
set statuses {}
foreach inst [$block getInsts] {
  if {[is_eco $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }

set worst_step 0.0
foreach inst $eco_insts {
  set step [um [distance [center_of $inst] [dict get $targets $inst]]]
  set worst_step [expr {max($worst_step, $step)}]
  if {$step > $eco_displacement} {
    error [format "eco: %s placed %.1f um from its target" [$inst getName] $step]
  }
}
puts [format "ECO: new cells placed at most %.1f um from their targets" $worst_step]

# The blockages go back wherever the new cells left room, so the region
# keeps its reserve for later changes. Gaps too narrow for a blockage are
# filled.
set restored 0
foreach entry $lifted {
  lassign $entry box soft
  lassign $box x1 y1 x2 y2
  set spans {}
  foreach inst $eco_insts {
    set cell [$inst getBBox]
    if {[$cell yMin] < $y2 && [$cell yMax] > $y1 && [$cell xMin] < $x2 && [$cell xMax] > $x1} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  set from $x1
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $x2 $x2]]] {
    lassign $span left right
    if {$left - $from >= $eco_block_least * $dbu} {
      set blockage [odb::dbBlockage_create $block $from $y1 $left $y2]
      if {$soft} { $blockage setSoft }
      incr restored
    }
    set from [expr {max($from, $right)}]
  }
}
puts "ECO: $restored row blockages restored around the new cells"

# Fill takes the prefix alone, as a filler at the box's edge may stand
# just outside it
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Cell count
# ============================================================================

set added {}
set moved {}
set resized {}
set removed {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
dict for {name entry} $base_cells {
  if {![dict exists $present $name]} { lappend removed $name }
}
puts "ECO: cells added [llength $added], moved [llength $moved], resized [llength $resized], removed [llength $removed]"
if {[llength $added] + [llength $moved] > $eco_cell_limit} {
  error "eco: [llength $added] cells added and [llength $moved] moved, over the limit of $eco_cell_limit"
}

# ============================================================================
# Routing
# ============================================================================

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

set rerouted [lsort [lmap name [dict keys $touched] { if {[$block findNet $name] eq "NULL"} continue; set name }]]
destroy_wires $rerouted
global_route -end_incremental

lassign $antenna_diode diode_master diode_pin
set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $flow_dir/13_eco.drc -verbose 1]

# A pin without an access point (DRT-1231) can stop the route on a net that
# the ECO did not touch. That net's wires are taken out too and the route
# runs again.
proc route_eco {} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$::route_options} message]} return
    set stuck [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message]
    if {$attempt > 2 || ![llength $stuck]} { error $message }
    set names [lmap {- name} $stuck { plain_net $name }]
    puts "ECO: route stopped on [llength $names] nets without access, routed again: $names"
    destroy_wires $names
    lappend ::rerouted {*}$names
  }
}
route_eco

# Antenna rounds as after the first route, but with metal bridges alone,
# so that no diode needs a place among the locked cells
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $flow_dir/13_eco.antenna]
  puts "Antenna: round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
  route_eco
}
set violations [check_antennas -report_file $flow_dir/13_eco.antenna]
if {$violations} { error "eco: $violations antenna violations left after $antenna_rounds rounds" }
detailed_route -check_only -output_drc $flow_dir/13_eco.drc
global_connect

# The base's antenna stage on the ECO's wires: diodes for gates at or
# above the strict margin, which count as added cells
lassign [strict_antenna_repair $flow_dir/antenna 13_eco ${eco_prefix}antenna_ $flow_dir/13_eco.drc \
  $flow_dir/13_eco.antenna] strict_repaired strict_added strict_nets
lappend added {*}$strict_added
lappend rerouted {*}$strict_nets
puts "ECO: $strict_repaired gate inputs over the strict antenna margin, [llength $strict_added] cells added for them"
if {[llength $added] + [llength $moved] > $eco_cell_limit} {
  error "eco: [llength $added] cells added and [llength $moved] moved with the antenna diodes, over the limit of $eco_cell_limit"
}

# Nets whose wires changed, touched or not
set changed_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_print $net]} {
    lappend changed_wires $name
  }
}
set rerouted [lsort -unique $rerouted]
set unasked [lmap name $changed_wires { if {$name in $rerouted} continue; set name }]
puts "ECO: [llength $rerouted] nets routed again, [llength $unasked] more with changed wires"

# ============================================================================
# Timing
# ============================================================================

time_at_signoff_corners extraction
report_scenes "after the ECO"
set slacks_after [port_slacks [arbiter_port_nets $base_dir/1_synth.hier.v]]

# Paths through the new cells, in every scene
set eco_pins {}
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend eco_pins [sta_pin $iterm] }
  }
}
set flop_inputs {}
foreach inst $eco_insts {
  if {![is_flop $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend flop_inputs [sta_pin $iterm] }
  }
}
proc eco_worst {delay scene} {
  set worst ""
  foreach paths [list \
      [find_timing_paths -through $::eco_pins -path_delay $delay -scenes $scene -group_path_count 1] \
      [find_timing_paths -to $::flop_inputs -path_delay $delay -scenes $scene -group_path_count 1]] {
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
set scenes_after {}
set eco_scenes {}
set misses 0
foreach {scene mode corner} $route_scenes {
  set setup [eco_worst max $scene]
  set hold  [eco_worst min $scene]
  dict set scenes_after $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  dict set eco_scenes $scene [list $setup $hold]
  puts [format "ECO: paths through the new cells, %-11s setup %8.3f  hold %8.3f" $scene $setup $hold]
  if {$setup < 0 || $hold < 0} { incr misses }
}
if {$misses} { error "eco: the new cells' paths miss in $misses scenes" }

# ============================================================================
# Outputs
# ============================================================================

save_stage 12_final
write_verilog $flow_dir/12_final.v

# The chain with the two flops grows by two; its last flop stays
set chain_row [dict get $chain_rows $chain]
dict set chain_rows $chain [list [lindex $chain_row 0] [expr {[lindex $chain_row 1] + $eco_wait_bits}] [lindex $chain_row 2]]
set stream [open $flow_dir/6_stitch.chains w]
puts $stream "# generated by flow/eco.tcl from the base's stitch report, chain $chain with the ECO flops"
puts $stream [format "%-6s %-10s %7s  %s" chain clock flops last]
foreach number [lsort -integer [dict keys $chain_rows]] {
  lassign [dict get $chain_rows $number] clock flops last
  puts $stream [format "%-6s %-10s %7d  %s" $number $clock $flops $last]
}
close $stream

# Net of each arbiter port in the ECO, the counter's clock and reset
# among them, for a reference that puts the ECO RTL in the base netlist
set stream [open $flow_dir/13_eco.ports w]
puts $stream "# generated by flow/eco.tcl: tap arbiter port and its net"
puts $stream "$eco_clock_port [plain_net [$clock_net getName]]"
puts $stream "$eco_reset_port [plain_net [$reset_net getName]]"
foreach entry $ports {
  set port [lindex $entry 0]
  set net [dict get $signals $port]
  if {$net eq ""} {
    puts $stream "$port -"
    continue
  }
  puts $stream "$port [plain_net [$net getName]]"
}
close $stream

proc name_list {names} {
  if {![llength $names]} { return "  none" }
  join [lmap name [lsort $names] { string cat "  " [plain_net $name] }] \n
}
proc slack_pair {before after} {
  format "%8s %8s" [slack_text $before] [slack_text $after]
}

set stream [open $flow_dir/13_eco.record w]
puts $stream "# generated by flow/eco.tcl: the tap read priority ECO on $base_dir/12_final.odb"
puts $stream ""
puts $stream "Cells added: [llength $added]"
puts $stream [name_list $added]
puts $stream "Cells moved: [llength $moved]"
puts $stream [name_list $moved]
puts $stream "Cells resized: [llength $resized]"
puts $stream [name_list $resized]
puts $stream "Cells removed: [llength $removed]"
puts $stream [name_list $removed]
puts $stream ""
puts $stream "Nets routed again: [llength $rerouted]"
puts $stream [name_list $rerouted]
puts $stream "Nets whose wires the router changed besides: [llength $unasked]"
puts $stream [name_list $unasked]
puts $stream ""
puts $stream "Connections: clock [plain_net [$clock_net getName]], reset [plain_net [$reset_net getName]],\
  scan enable [plain_net [$scan_enable_net getName]], chain $chain ahead of [plain_net [$scan_next getName]]"
puts $stream "Antenna violations: $violations"
puts $stream "Gate inputs given a diode for the strict antenna margin: $strict_repaired"
puts $stream ""
puts $stream "Worst slack (ns) of each scene, base and ECO, and of the paths through the new cells:"
puts $stream [format "%-11s %17s %17s %8s %8s" scene "setup base  eco" "hold base  eco" "new setup" "new hold"]
foreach {scene mode corner} $route_scenes {
  lassign [dict get $scenes_before $scene] setup_before hold_before
  lassign [dict get $scenes_after $scene] setup_after hold_after
  lassign [dict get $eco_scenes $scene] setup_new hold_new
  puts $stream [format "%-11s %s %s %8.3f %8.3f" $scene [slack_pair $setup_before $setup_after] \
    [slack_pair $hold_before $hold_after] $setup_new $hold_new]
}
puts $stream ""
puts $stream "Worst slack (ns) through each arbiter port, func mode, setup at the slow corner and hold at the fast one:"
puts $stream [format "%-20s %-4s %-52s %17s %17s" port dir "nets in the ECO" "setup base  eco" "hold base  eco"]
foreach entry $ports {
  lassign $entry port direction
  lassign [dict get $slacks_before $port] - setup_before hold_before
  lassign [dict get $slacks_after $port] nets setup_after hold_after
  puts $stream [format "%-20s %-4s %-52s %s %s" $port [string range $direction 0 2] $nets \
    [slack_pair $setup_before $setup_after] [slack_pair $hold_before $hold_after]]
}
close $stream
puts "ECO: record written to $flow_dir/13_eco.record"
