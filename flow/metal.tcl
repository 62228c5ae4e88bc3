# ----------------------------------------------------------------------------
# metal.tcl    Metal-only revision on a revision's routed database
# ----------------------------------------------------------------------------

# The fix of eco/m1/: the tap store's acceptance is gated by the arbiter's
# clear grant, previous_accept & ~clear_grant, on the acceptance itself and
# on every load of it. It is made of spare cells alone: an inverter and an
# AND2 of the nearest spare clusters, whose tied inputs are cut from their
# tie nets and joined to the fix. Only the touched nets are routed again;
# no cell is added, removed, moved or resized, fill and diodes included.

source flow/route_open.tcl
source flow/antenna_repair.tcl

# ============================================================================
# Settings
# ============================================================================

# The kept border: the store's acceptance port, and the arbiter's clear
# grant beside it, each as instance path and port
set metal_accept_path   u_tapstore
set metal_accept_port   previous_accept
set metal_clear_path    u_tapstore.u_arbiter
set metal_clear_port    clear_grant

# Spare cells: spare_NNN_<kind>_<k>, inputs tied low on spare_NNN_low_<k>
set metal_spare_pattern {^spare_(\d+)_([a-z0-9]+)_(\d+)$}
set metal_tie_pattern   {^spare_\d+_low_\d+$}
set metal_inverter_kind inv
set metal_and_kind      and2
set metal_or_kind       or2
set metal_diode_kind    diode

# New nets of the fix
set metal_prefix        m1_

# The strict deck's worst ratio on the new layout stays under this
set metal_antenna_most  190.0

# Rounds that route held nets in a DRC marker again with the fix's nets
set metal_drc_rounds    2

set start_dir   $::env(METAL_START_DIR)
set hier_netlist $::env(METAL_HIER_NETLIST)

# ============================================================================
# Start database
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat {*}[dict values [corner_libraries]]] { read_liberty $lib }
read_db $start_dir/12_final.odb
run_hook metal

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
proc plain_net {name} { string trim [string map {\\ {}} $name] }

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "metal: [$inst getName] has no output"
}
proc signal_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc find_net {name} { strict_antenna_find Net $name }
proc find_inst {name} { strict_antenna_find Inst $name }

# Start timing at sign-off's corners
time_at_signoff_corners extraction
report_scenes "of the start revision"
set scenes_before {}
foreach {scene mode corner} $route_scenes {
  dict set scenes_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Cells of the start, to count what changes (none may)
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# ============================================================================
# Port nets through the kept border
# ============================================================================

# Modules of the hierarchical netlist: ports, and instances with their
# connections
set stream [open $hier_netlist]
set hier_text [read $stream]
close $stream

proc module_body {module} {
  if {![regexp -indices "\nmodule [string map {$ \\$} $module]\\s*\\(" $::hier_text header]} {
    error "metal: no module $module in $::hier_netlist"
  }
  set end [string first "\nendmodule" $::hier_text [lindex $header 0]]
  string range $::hier_text [lindex $header 0] $end
}
proc module_ports {body} {
  set ports {}
  foreach {- direction name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;} $body] {
    dict set ports [plain_net $name] $direction
  }
  return $ports
}
# The instance of a module body: its master and its connections, port to
# expression
proc module_instance {body name} {
  set pattern "\n\\s*(\\S+)\\s+\\\\?[string map {. \\. [ \\[ ] \\]} $name]\\s+\\("
  if {![regexp -indices $pattern $body start master]} { return {} }
  set master [string range $body {*}$master]
  set from [lindex $start 1]
  set connections [string range $body $from [string first ";" $body $from]]
  set pins {}
  foreach {- port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    dict set pins $port [string trim $expression]
  }
  list $master $pins
}

# The flat name of the net on a port of the instance at a path: the
# expression on the port, inside the module that holds the instance, taken
# up through that module's own ports to the top where it is one
proc port_flat_net {path port} {
  set top [$::block getName]
  set parts [split $path .]
  # Module of each level, from the top down
  set modules [list $top]
  for {set i 0} {$i < [llength $parts]} {incr i} {
    set found [module_instance [module_body [lindex $modules end]] [lindex $parts $i]]
    if {![llength $found]} {
      error "metal: no instance [lindex $parts $i] in module [lindex $modules end] of $::hier_netlist"
    }
    lappend modules [lindex $found 0]
    lappend connections [lindex $found 1]
  }
  set level [expr {[llength $parts] - 1}]
  set pins [lindex $connections $level]
  if {![dict exists $pins $port]} { error "metal: $path connects no port $port in $::hier_netlist" }
  set net [dict get $pins $port]
  while {1} {
    if {[string match "*\{*" $net] || [string match "*'*" $net] || $net eq ""} {
      error "metal: $path.$port is on '$net', not on one net"
    }
    set net [plain_net $net]
    set holder [lindex $modules $level]
    if {$level == 0 || ![dict exists [module_ports [module_body $holder]] $net]} break
    # A port of the holding module: its net outside
    set outer [lindex $connections [expr {$level - 1}]]
    if {![dict exists $outer $net]} { error "metal: [join [lrange $parts 0 [expr {$level - 1}]] .] leaves $net open" }
    set net [dict get $outer $net]
    incr level -1
  }
  if {$level == 0} { return $net }
  return "[join [lrange $parts 0 [expr {$level - 1}]] .].$net"
}

# The net that a cell drives at the root of the buffers above a net
proc buffer_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "metal: no root above [$net getName]"
}

# The master of the instance at a path
proc path_module {path} {
  set module [$::block getName]
  foreach part [split $path .] {
    set module [lindex [module_instance [module_body $module] $part] 0]
  }
  return $module
}

# Where a later repair took out the synthesized buffers on an output port,
# the net is found inside the instance through the buffers that drove it
proc port_net {path port} {
  set name [port_flat_net $path $port]
  set net [find_net $name]
  set body [module_body [path_module $path]]
  set local $port
  for {set depth 0} {$net eq "NULL" && $depth < 8} {incr depth} {
    set pattern "sg13g2_buf_\\d+\\s+\\S+\\s*\\(\\s*\\.X\\([string map {[ \\[ ] \\] . \\. $ \\$} $local]\\),\\s*\\.A\\((\[^()\]*)\\)"
    if {![regexp $pattern $body - input]} break
    set local [plain_net $input]
    set net [find_net $path.$local]
    puts "Metal: no net $name in the start database; its synthesized buffer in $path reads $path.$local"
  }
  if {$net eq "NULL"} { error "metal: no net $name for $path.$port in the start database" }
  set root [buffer_root $net]
  if {[net_driver $root] eq "NULL"} { error "metal: nothing drives [$root getName] ($path.$port)" }
  puts [format "Metal: %-30s net %s (named %s), driven by %s, %d loads" $path.$port [plain_net [$root getName]] \
    $name [[[net_driver $root] getInst] getName] [llength [signal_loads $root]]]
  return $root
}

set accept_net [port_net $metal_accept_path $metal_accept_port]
set clear_net  [port_net $metal_clear_path $metal_clear_port]
if {$accept_net eq $clear_net} { error "metal: the acceptance and the clear grant are one net" }

# Root of the acceptance
#
# Synthesis and repair use the acceptance and its complement alike: the
# one-lane base's acceptance is an inverter of u_tapstore._0482_, which
# also feeds two other cells, and the derivative's base had a copy of that
# inverter carrying the acceptance to the compounding unit. The fix
# therefore goes on the root of the inverters and buffers above the port's
# net, and every load of the root moves behind it: an AND2 with the clear
# grant inverted where the root is the acceptance, an OR2 with the clear
# grant where it is the complement.
set accept_root $accept_net
set complement 0
for {set depth 0} {1} {incr depth} {
  set driver [net_driver $accept_root]
  if {$driver eq "NULL"} { error "metal: nothing drives [$accept_root getName]" }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {![is_buffer $cell] && ![string match sg13g2_inv_* $master]} break
  if {$depth >= 16} { error "metal: no root above [$accept_net getName]" }
  if {[string match sg13g2_inv_* $master]} { set complement [expr {!$complement}] }
  set accept_root [[$cell findITerm A] getNet]
}
set accept_driver [[net_driver $accept_root] getInst]

# Copies of the root's driver
#
# Timing repair may clone the root's driver (the same function on the same
# inputs, any size, inputs through buffers alike) and hand it part of the
# loads; a clone's loads move behind the same gate and its output is left
# open
proc cell_family {inst} { regsub {_\d+$} [[$inst getMaster] getName] {} }
proc input_roots {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [[buffer_root $net] getName]}]"
  }
  lsort $pins
}
set driver_inputs [input_roots $accept_driver]
set accept_nets [list $accept_root]
set accept_clones {}
foreach inst [$block getInsts] {
  if {$inst eq $accept_driver || [cell_family $inst] ne [cell_family $accept_driver]} continue
  if {[input_roots $inst] ne $driver_inputs} continue
  set output [[net_driver_of $inst] getNet]
  if {$output eq "NULL"} continue
  lappend accept_clones [$inst getName]
  lappend accept_nets $output
}
set accept_loads {}
foreach net $accept_nets {
  if {[llength [$net getBTerms]]} { error "metal: the acceptance's root [$net getName] reaches a port" }
  lappend accept_loads {*}[signal_loads $net]
}
if {![llength $accept_loads]} { error "metal: the acceptance's root [$accept_root getName] has no cell loads" }
puts "Metal: acceptance root [plain_net [$accept_root getName]], [expr {$complement ? {the complement} : {the acceptance}}],\
  driven by [$accept_driver getName], copies [expr {[llength $accept_clones] ? [join $accept_clones {, }] : {none}}],\
  [llength $accept_loads] loads"
set clear_driver  [[net_driver $clear_net] getInst]
set load_points [lmap iterm $accept_loads { center_of [$iterm getInst] }]

# ============================================================================
# Spare cells
# ============================================================================

# A spare is free while every input sits on its cluster's tie nets and its
# output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [signal_loads $net]]} { return 0 }
      continue
    }
    if {$net eq "NULL" || ![regexp $::metal_tie_pattern [$net getName]]} { return 0 }
  }
  return 1
}

# Free spares by kind, each {cluster name instance}. Spares at whose pins
# an earlier attempt left a DRC marker are left out.
set skipped_spares [expr {[info exists ::env(METAL_SKIP_SPARES)] ? $::env(METAL_SKIP_SPARES) : {}}]
if {[llength $skipped_spares]} { puts "Metal: spares left out after an earlier attempt: [join $skipped_spares {, }]" }
set spares {}
foreach inst [$block getInsts] {
  if {![regexp $metal_spare_pattern [$inst getName] - cluster kind k]} continue
  if {![spare_free $inst] || [$inst getName] in $skipped_spares} continue
  dict lappend spares $kind [list $cluster [$inst getName] $inst]
}
set gate_kinds [expr {$complement ? [list $metal_or_kind] : [list $metal_inverter_kind $metal_and_kind]}]
foreach kind $gate_kinds {
  if {![dict exists $spares $kind]} { error "metal: no free spare of kind $kind in the start database" }
}
puts "Metal: free spares: [join [lmap {kind list} $spares { string cat $kind " " [llength $list] }] {, }]"

# Reach of a spare: to the acceptance's driver, to the clear grant's
# driver, and to the loads on the mean
proc load_reach {point} {
  set sum 0.0
  foreach load $::load_points { set sum [expr {$sum + [distance $point $load]}] }
  expr {$sum / [llength $::load_points]}
}
proc reach_of {inst} {
  set point [center_of $inst]
  expr {[distance $point [center_of $::accept_driver]] + [distance $point [center_of $::clear_driver]]
        + [load_reach $point]}
}

# The cluster with a free inverter and AND2 of least reach; where no
# cluster has both, the nearest free one of each
proc nearest_of {kind {cluster ""}} {
  set best ""
  foreach entry [dict get $::spares $kind] {
    lassign $entry number name inst
    if {$cluster ne "" && $number ne $cluster} continue
    set reach [reach_of $inst]
    if {$best eq "" || $reach < [lindex $best 0] || ($reach == [lindex $best 0] && $name < [lindex $best 1])} {
      set best [list $reach $name $inst]
    }
  }
  return $best
}
set best ""
foreach cluster [lsort -unique [lmap entry [dict get $spares [lindex $gate_kinds end]] { lindex $entry 0 }]] {
  set picks {}
  set reach 0.0
  foreach kind $gate_kinds {
    set pick [nearest_of $kind $cluster]
    if {$pick eq ""} break
    lappend picks $pick
    set reach [expr {$reach + [lindex $pick 0]}]
  }
  if {[llength $picks] != [llength $gate_kinds]} continue
  if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $picks] }
}
if {$best ne ""} {
  set picks [lindex $best 1]
} else {
  set picks [lmap kind $gate_kinds { nearest_of $kind }]
}
set fix_insts [lmap pick $picks { lindex $pick 2 }]
set fix_clusters [lsort -unique [lmap inst $fix_insts {
  regexp $metal_spare_pattern [$inst getName] - number
  set number
}]]
foreach inst $fix_insts {
  puts [format "Metal: spare %s (%s) at (%.1f, %.1f), %.1f um of reach" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [center_of $inst] { um $value }] [um [reach_of $inst]]]
}

# Pins of a spare: inputs in the master's order, and the one output
proc spare_inputs {inst} {
  lsort -command {apply {{a b} { string compare [[$a getMTerm] getName] [[$b getMTerm] getName] }}} \
    [lmap iterm [$inst getITerms] { if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue; set iterm }]
}
proc spare_output {inst} {
  set outputs [lmap iterm [$inst getITerms] { if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $outputs] != 1} { error "metal: [$inst getName] has [llength $outputs] outputs" }
  lindex $outputs 0
}
foreach inst $fix_insts {
  set wanted [expr {[string match *inv* [[$inst getMaster] getName]] ? 1 : 2}]
  if {[llength [spare_inputs $inst]] != $wanted} {
    error "metal: [$inst getName] has [llength [spare_inputs $inst]] inputs, $wanted wanted"
  }
}

# ============================================================================
# Connections
# ============================================================================

# The router follows every edit from here on
global_route -start_incremental

set touched {}
set spares_used {}
set cut_ties {}

# Connects a pin to a net (NULL: leaves it open), marking both nets as
# touched. Spares, ties and the border nets are kept from repair; the fix
# joins and leaves them all the same.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    if {[regexp $::metal_tie_pattern [$old getName]]} {
      lappend ::cut_ties "[$inst getName]/[[$iterm getMTerm] getName] from [$old getName]"
    }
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
  $inst setDoNotTouch $kept_inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "metal: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set gated_net [new_net ${metal_prefix}${metal_accept_port}]

# Every former load of the root moves behind the gate first
foreach iterm $accept_loads { attach $iterm $gated_net }
if {$complement} {
  set or_inst [lindex $fix_insts 0]
  set or_inputs [spare_inputs $or_inst]
  attach [lindex $or_inputs 0] $accept_root
  attach [lindex $or_inputs 1] $clear_net
  attach [spare_output $or_inst] $gated_net
  set fix_text "[plain_net [$gated_net getName]] = [plain_net [$accept_root getName]] | [plain_net [$clear_net getName]]"
} else {
  lassign $fix_insts inv_inst and_inst
  set clear_n_net [new_net ${metal_prefix}${metal_clear_port}_n]
  attach [lindex [spare_inputs $inv_inst] 0] $clear_net
  attach [spare_output $inv_inst] $clear_n_net
  attach [lindex [spare_inputs $and_inst] 0] $accept_root
  attach [lindex [spare_inputs $and_inst] 1] $clear_n_net
  attach [spare_output $and_inst] $gated_net
  set fix_text "[plain_net [$gated_net getName]] = [plain_net [$accept_root getName]] & ~[plain_net [$clear_net getName]]"
}
lappend spares_used {*}[lmap inst $fix_insts { $inst getName }]

puts "Metal: [llength $accept_loads] loads of [plain_net [$accept_root getName]] moved to [$gated_net getName]"
puts "Metal: tie pins cut: [join $cut_ties {; }]"

# ============================================================================
# Routing
# ============================================================================

# Wires of every net before the route, to find those that the router
# changed besides the touched ones
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return - }
  list [$wire getLength] [$wire count]
}
set start_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_wires [$net getName] [wire_print $net]
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The router may move a sound wire to make way for a new one, so every
# other net's wires are held as fixed while it routes, and take their own
# wire type back after
set held_types {}
proc hold_wires {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} continue
    if {![dict exists $::held_types $net]} { dict set ::held_types $net [$net getWireType] }
    $net setWireType FIXED
  }
}
proc release_wires {} {
  dict for {net type} $::held_types { $net setWireType $type }
  set ::held_types {}
}

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $flow_dir/13_metal.drc -verbose 1]

proc route_touched {} {
  set names [lsort [dict keys $::touched]]
  destroy_wires $names
  hold_wires
  global_route -end_incremental
  detailed_route {*}$::route_options
  release_wires
  return $names
}
set rerouted [route_touched]

# With every other wire held, the router can leave a marker between a new
# wire and a held one (derivative, Metal1 spacing at the fix's OR2, run
# r48). The held nets named in a marker are routed again with the fix's.
proc marker_nets {drc_file} {
  if {![file exists $drc_file]} { error "metal: the router wrote no DRC report $drc_file" }
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} { error "metal: unreadable DRC report $drc_file" }
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [find_net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] 1
  }
  list $markers [dict keys $nets]
}
for {set round 1} {$round <= $metal_drc_rounds} {incr round} {
  lassign [marker_nets $flow_dir/13_metal.drc] markers nets
  if {!$markers} break
  set held [lmap name $nets { if {[dict exists $touched $name]} continue; set name }]
  puts "Metal: $markers DRC markers after routing, round $round; held nets in them: [join [lmap name $held { plain_net $name }] {, }]"
  if {![llength $held]} break
  global_route -start_incremental
  foreach name $held { dict set touched $name 1 }
  set rerouted [route_touched]
}

# A marker between the fix's wires and a rail or a cell's own shapes is at
# the spare's pin access, which no held net can give way to (one lane,
# Metal1 spacing from the OR2's output to VDD, run r49). The stage stops and
# names the spares, and the next attempt takes others.
lassign [marker_nets $flow_dir/13_metal.drc] markers nets
if {$markers} {
  set names [lmap inst $fix_insts { $inst getName }]
  set stream [open $flow_dir/13_metal.skip a]
  puts $stream [join $names]
  close $stream
  error "metal: $markers DRC markers on the fix's own wires at spares [join $names {, }]; the next attempt leaves them out"
}

# Antenna rules on the new wires: first the router's own check. A net that
# breaks them takes the spare diode of the fix's own cluster, reconnected
# from its tie; the router's metal bridges (layer changes) settle what is
# left. No diode is added.
set diodes_used {}
proc spare_diode {near} {
  if {![dict exists $::spares $::metal_diode_kind]} { return NULL }
  set best NULL
  foreach entry [dict get $::spares $::metal_diode_kind] {
    lassign $entry number name inst
    if {$number ni $::fix_clusters || $name in $::diodes_used || ![spare_free $inst]} continue
    set reach [distance [center_of $inst] $near]
    if {$best eq "NULL" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  return $best
}

# The diode nearest the gate input, given the pin's place
proc give_diode {net_name point} {
  set net [find_net $net_name]
  if {$net eq "NULL"} { error "metal: no net $net_name for a diode" }
  set diode [spare_diode $point]
  if {$diode eq "NULL"} { return 0 }
  global_route -start_incremental
  attach [lindex [spare_inputs $diode] 0] $net
  lappend ::diodes_used [$diode getName]
  lappend ::spares_used [$diode getName]
  puts [format "Metal: spare diode %s joins %s, %.1f um from the gate" [$diode getName] [$net getName] \
    [um [distance [center_of $diode] $point]]]
  return 1
}

proc antenna_nets {report} {
  set nets {}
  if {![file exists $report]} { return {} }
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line - name]} { lappend nets [plain_net $name] }
  }
  close $stream
  lsort -unique $nets
}

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $flow_dir/13_metal.antenna]
  puts "Antenna: round $round, $violations violations"
  if {$violations == 0} break
  set gave 0
  foreach name [antenna_nets $flow_dir/13_metal.antenna] {
    set net [find_net $name]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      error "metal: the untouched net $name breaks the antenna rules"
    }
    set loads [signal_loads $net]
    if {[llength $loads] && [give_diode $name [center_of [[lindex $loads 0] getInst]]]} { incr gave }
  }
  if {$gave} {
    set rerouted [route_touched]
  } else {
    hold_wires
    repair_antennas [lindex $antenna_diode 0] -jumper_only -ratio_margin $antenna_margin
    detailed_route {*}$route_options
    release_wires
  }
}
set violations [check_antennas -report_file $flow_dir/13_metal.antenna]
if {$violations} { error "metal: $violations antenna violations left after $antenna_rounds rounds" }

# The project's strict deck on the new wires. A gate input at or above the
# strict margin on a touched net takes a spare diode and the net is routed
# again; elsewhere it fails, as the start passed the same deck.
proc strict_search {round} {
  set gates [strict_antenna_gates $::flow_dir/antenna 13_metal.$round]
  set file $::flow_dir/antenna/13_metal.$round.gates
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^# worst ([0-9.]+),} $text - worst]} { error "metal: no worst ratio in $file" }
  list $worst $gates
}
for {set round 1} {1} {incr round} {
  lassign [strict_search $round] strict_worst gates
  puts "Metal: strict deck, search $round: worst ratio $strict_worst, [llength $gates] gate inputs at or above $antenna_strict_margin"
  if {![llength $gates]} break
  if {$round > $antenna_strict_rounds} break
  set gave 0
  foreach gate $gates {
    lassign $gate ratio inst_name pin net_name
    set net [find_net $net_name]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      error "metal: the untouched net $net_name has a gate at ratio $ratio on the strict deck"
    }
    set iterm [[find_inst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    if {[give_diode [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]} {
      incr gave
    }
  }
  if {!$gave} break
  set rerouted [route_touched]
  set violations [check_antennas -report_file $flow_dir/13_metal.antenna]
  if {$violations} { error "metal: $violations antenna violations after the spare diodes" }
}
if {$strict_worst >= $metal_antenna_most} {
  error "metal: the strict deck's worst ratio is $strict_worst, at or above $metal_antenna_most"
}
strict_antenna_drc $flow_dir/13_metal.drc
global_connect

# Nets whose wires changed, touched or not
set rerouted [lsort [dict keys $touched]]
set unasked {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {$name in $rerouted} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_print $net]} {
    lappend unasked $name
  }
}
puts "Metal: [llength $rerouted] nets routed again, [llength $unasked] more with changed wires"
if {[llength $unasked]} {
  error "metal: the router changed the wires of [llength $unasked] nets that the fix did not touch: [lrange $unasked 0 9]"
}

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
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master x y orient status
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} { lappend removed $name }
}
puts "Metal: cells added [llength $added], moved [llength $moved], resized [llength $resized], removed [llength $removed]"
if {[llength $added] + [llength $moved] + [llength $resized] + [llength $removed]} {
  error "metal: a metal-only revision changes no cell, but [llength $added] were added, [llength $moved] moved,\
    [llength $resized] resized and [llength $removed] removed"
}

# ============================================================================
# Timing
# ============================================================================

time_at_signoff_corners extraction
report_scenes "after the metal fix"

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [plain_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
set fix_pins [lmap inst $fix_insts { sta_pin [spare_output $inst] }]
proc fix_worst {delay scene} {
  set worst ""
  foreach path [find_timing_paths -through $::fix_pins -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : $worst}
}
proc slack_text {value} {
  if {$value eq "-"} { return - }
  format %.3f $value
}
set scenes_after {}
set fix_scenes {}
set misses 0
foreach {scene mode corner} $route_scenes {
  set setup [fix_worst max $scene]
  set hold  [fix_worst min $scene]
  dict set scenes_after $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  dict set fix_scenes $scene [list $setup $hold]
  puts [format "Metal: paths through the fix, %-11s setup %8s  hold %8s" $scene [slack_text $setup] [slack_text $hold]]
  if {$mode eq "func" && ($setup eq "-" || $hold eq "-")} {
    error "metal: no timed path through the fix in $scene"
  }
  if {($setup ne "-" && $setup < 0) || ($hold ne "-" && $hold < 0)} { incr misses }
}
if {$misses} { error "metal: the fix's paths miss in $misses scenes" }

# ============================================================================
# Outputs
# ============================================================================

save_stage 12_final
write_verilog $flow_dir/12_final.v

proc name_list {names} {
  if {![llength $names]} { return "  none" }
  join [lmap name [lsort $names] { string cat "  " [plain_net $name] }] \n
}

set stream [open $flow_dir/13_metal.record w]
puts $stream "# generated by flow/metal.tcl: the metal-only fix on $start_dir/12_final.odb"
puts $stream ""
puts $stream "Fix: $fix_text"
puts $stream "Acceptance: $metal_accept_path.$metal_accept_port on [plain_net [$accept_net getName]],\
  root [plain_net [$accept_root getName]] ([expr {$complement ? {complement} : {same polarity}}]),\
  driven by [plain_net [$accept_driver getName]], [llength $accept_loads] loads gated"
puts $stream "Copies of the root's driver: [llength $accept_clones]"
puts $stream [name_list [lmap name $accept_clones { string cat $name " driving " [plain_net [[[net_driver_of [$block findInst $name]] getNet] getName]] }]]
puts $stream "Clear grant: $metal_clear_path.$metal_clear_port on [plain_net [$clear_net getName]],\
  driven by [plain_net [$clear_driver getName]]"
puts $stream ""
puts $stream "Spare cells used: [llength $spares_used]"
foreach name $spares_used {
  set inst [$block findInst $name]
  puts $stream [format "  %-24s %-18s (%.2f, %.2f)" $name [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { um $value }]]
}
puts $stream "Tie pins cut: [llength $cut_ties]"
puts $stream [name_list $cut_ties]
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
puts $stream "Antenna violations: $violations"
puts $stream "Strict antenna deck, worst ratio: $strict_worst (under $metal_antenna_most)"
puts $stream "Spare diodes reconnected: [llength $diodes_used]"
puts $stream [name_list $diodes_used]
puts $stream ""
puts $stream "Worst slack (ns) of each scene, start and metal revision, and of the paths through the fix:"
puts $stream [format "%-11s %17s %17s %9s %9s" scene "setup start  m1" "hold start  m1" "fix setup" "fix hold"]
foreach {scene mode corner} $route_scenes {
  lassign [dict get $scenes_before $scene] setup_before hold_before
  lassign [dict get $scenes_after $scene] setup_after hold_after
  lassign [dict get $fix_scenes $scene] setup_fix hold_fix
  puts $stream [format "%-11s %8s %8s %8s %8s %9s %9s" $scene [slack_text $setup_before] [slack_text $setup_after] \
    [slack_text $hold_before] [slack_text $hold_after] [slack_text $setup_fix] [slack_text $hold_fix]]
}
close $stream
puts "Metal: record written to $flow_dir/13_metal.record"
