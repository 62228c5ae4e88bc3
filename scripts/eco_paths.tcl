# ----------------------------------------------------------------------------
# eco_paths.tcl    Worst slack through each tap arbiter port
# ----------------------------------------------------------------------------

# Run alone, it reports one database. The ECO stage sources it for its
# procedures, with eco_paths_library set.

# ============================================================================
# Ports from the netlist with the arbiter kept
# ============================================================================

proc plain_net {name} {
  string trim [string map {\\ {}} $name]
}

# Port bits of the arbiter instance as {port direction net}, the port named
# as in the RTL (tap_bank[0]) and the net as in the flat netlist
proc arbiter_ports {netlist module path} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream

  if {![regexp -indices "\nmodule $module\\(" $text header]} {
    error "eco_paths: no module $module in $netlist"
  }
  set body [string range $text [lindex $header 0] [string first "\nendmodule" $text [lindex $header 0]]]
  set directions {}
  foreach {- direction - msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $body] {
    dict set directions $name [list $direction $msb $lsb]
  }

  # An instance inside another kept module stands in that module under its
  # own name, with the parent's local nets, which the flat netlist names
  # with the parent's path in front. Nets on the parent's ports are those
  # of the parent's instance.
  set pattern "\n\\s*$module\\s+\\\\?[string map {. \\.} $path]\\s+\\("
  set parent_path ""
  if {![regexp -indices $pattern $text start]} {
    set parent_path [join [lrange [split $path .] 0 end-1] .]
    set pattern "\n\\s*$module\\s+[string map {. \\.} [lindex [split $path .] end]]\\s+\\("
    if {$parent_path eq "" || ![regexp -indices $pattern $text start]} {
      error "eco_paths: no instance $path of $module in $netlist"
    }
  }
  set connections [string range $text [lindex $start 1] [string first "\n  );" $text [lindex $start 1]]]
  set parent_nets {}
  if {$parent_path ne ""} {
    set header [string last "\nmodule " $text [lindex $start 0]]
    if {![regexp -start $header {\nmodule (\w+)\(} $text - parent_module]} {
      error "eco_paths: no module holds the instance $path in $netlist"
    }
    foreach entry [arbiter_ports $netlist $parent_module $parent_path] {
      dict set parent_nets [lindex $entry 0] [lindex $entry 2]
    }
  }

  set ports {}
  foreach {- port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    if {![dict exists $directions $port]} {
      error "eco_paths: $path connects $port, which $module does not declare"
    }
    lassign [dict get $directions $port] direction msb lsb
    set nets [lmap item [split [string trim $expression " {}"] ,] { plain_net $item }]
    set bits {}
    if {$msb eq ""} {
      lappend bits $port
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {1} {incr bit $step} {
        lappend bits "$port\[$bit\]"
        if {$bit == $lsb} break
      }
    }
    if {[llength $bits] != [llength $nets]} {
      error "eco_paths: $path.$port has [llength $bits] bits and [llength $nets] nets"
    }
    foreach bit $bits net $nets {
      if {$net eq "" || [string match {*'*} $net]} {
        error "eco_paths: $path.$bit is tied to '$net', not to a net"
      }
      if {[dict exists $parent_nets $net]} {
        set net [dict get $parent_nets $net]
      } elseif {$parent_path ne ""} {
        set net $parent_path.$net
      }
      lappend ports [list $bit $direction $net]
    }
    dict unset directions $port
  }
  if {[dict size $directions]} {
    error "eco_paths: $path leaves [dict keys $directions] unconnected"
  }
  return $ports
}

# Buffers that synthesis put on a net, as {output input}, so that a net that
# a later repair took out can be traced to the one it copied
proc synthesized_buffers {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set buffers {}
  foreach {- output input} [regexp -all -inline \
      {sg13g2_buf_\d+\s+\S+\s*\(\s*\.X\(([^()]*)\),\s*\.A\(([^()]*)\)\s*\);} $text] {
    dict set buffers [plain_net $output] [plain_net $input]
  }
  return $buffers
}

# ============================================================================
# Port nets in the database
# ============================================================================

# Cells that the base's repair remapped out of the arbiter's output logic
# carry no arbiter name. Each is found from the output that it drives, and
# counts as an arbiter cell from then on.
if {![info exists ::arbiter_remapped]} { set ::arbiter_remapped {} }

proc in_arbiter {inst} {
  expr {[string match "$::eco_arbiter_path.*" [plain_net [$inst getName]]]
        || [dict exists $::arbiter_remapped [$inst getName]]}
}

# A cell fed by an arbiter cell, directly or through one inverter
proc fed_by_arbiter {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match sg13g2_inv_* [[$source getMaster] getName]]} {
      set driver [net_driver [[$source findITerm A] getNet]]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
    }
    if {[in_arbiter $source]} { return 1 }
  }
  return 0
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# The net that a chain of buffers copies
proc buffer_root_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $net getName
}

proc find_net {name} {
  [ord::get_db_block] findNet $name
}

# An output bit is the net that an arbiter cell drives. A repair buffer on
# the named net is followed back to that cell. Where placement's buffering
# put a new net on the cell's output, the synthesized driver's pin names it.
proc output_port_net {name loads} {
  set net [find_net $name]
  if {$net eq "NULL" && [dict exists $loads $name]} {
    foreach load [dict get $loads $name] {
      lassign $load cell pin
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} continue
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      puts "eco_paths: no net $name for an arbiter output; its driver $cell $pin drives [$net getName]"
    }
  }
  if {$net eq "NULL"} {
    puts "eco_paths: no net $name for an arbiter output, which repair remapped into its loads"
    return NULL
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[in_arbiter $inst]} { return $net }
    if {![is_buffer $inst]} {
      if {![fed_by_arbiter $inst]} break
      dict set ::arbiter_remapped [$inst getName] $name
      puts "eco_paths: [$inst getName] drives $name, remapped from the arbiter's output logic"
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco_paths: no arbiter cell drives $name"
}

# Arbiter cell pins of the synthesized flat netlist, by the net they read
proc arbiter_loads {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set loads {}
  set prefix [string map {. \\.} $::eco_arbiter_path]
  foreach {- cell pins} [regexp -all -inline "sg13g2_\\w+\\s+\\\\($prefix\\.\\S+)\\s*\\((\[^;\]*)\\);" $text] {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict lappend loads [plain_net $net] [list $cell $pin]
    }
  }
  return $loads
}

# An input bit is its named net and the buffered copies of it, of which
# those that arbiter cells load. A net that repair took out is found
# through the synthesized buffer that made it or, where repair merged its
# driver with an equal gate, as the one net that the arbiter cells which
# read it in the synthesized netlist now read. The ECO's proofs check the
# choice.
proc input_port_nets {name buffers loads} {
  set net [find_net $name]
  for {set depth 0} {$net eq "NULL" && $depth < 8 && [dict exists $buffers $name]} {incr depth} {
    set name [dict get $buffers $name]
    set net [find_net $name]
  }
  if {$net eq "NULL" && [dict exists $loads $name]} {
    set found {}
    foreach load [dict get $loads $name] {
      lassign $load cell pin
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend found [[$iterm getNet] getName]
    }
    set found [lsort -unique $found]
    # Where repair buffered the net, the arbiter cells read several of its
    # copies: each is followed back through the buffers to the net they copy
    set roots [lsort -unique [lmap found_name $found { buffer_root_net [find_net $found_name] }]]
    if {[llength $roots] == 1} {
      puts "eco_paths: no net $name for an arbiter input; the arbiter cells that read it read [join $found {, }], copies of [lindex $roots 0]"
      set net [find_net [lindex $roots 0]]
    } else {
      puts "eco_paths: no net $name for an arbiter input; the arbiter cells that read it read [join $found {, }], from [llength $roots] nets"
    }
  }
  if {$net eq "NULL"} { error "eco_paths: no net $name for an arbiter input" }

  set nets [list $net]
  set loaded {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set candidate [lindex $nets $i]
    foreach iterm [signal_loads $candidate] {
      set inst [$iterm getInst]
      if {[in_arbiter $inst] && $candidate ni $loaded} { lappend loaded $candidate }
      if {[is_buffer $inst]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  expr {[llength $loaded] ? $loaded : [list $net]}
}

# Port bits with their database nets, as {port direction nets}
proc arbiter_port_nets {netlist} {
  # Buffers are read from the flat netlist, whose net names are unique: a
  # kept module's local names (u_tapstore's _1425_) also stand in others
  set buffers [synthesized_buffers [string map {.hier.v .v} $netlist]]
  set loads [arbiter_loads [string map {.hier.v .v} $netlist]]
  lmap entry [arbiter_ports $netlist $::eco_arbiter_module $::eco_arbiter_path] {
    lassign $entry port direction name
    if {$direction eq "input"} {
      set nets [input_port_nets $name $buffers $loads]
    } else {
      set nets [lmap net [list [output_port_net $name $loads]] { if {$net eq "NULL"} continue; set net }]
    }
    list $port $direction $nets
  }
}

# ============================================================================
# Slack through a port
# ============================================================================

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [plain_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# The arbiter's own pins on a port: the cell that drives an output, and
# the cells that an input reaches through the buffers and inverters that
# repair put in. Where an input reaches no arbiter cell, its nets stand in.
proc port_pins {direction nets} {
  set pins {}
  if {$direction eq "output"} {
    foreach net $nets { lappend pins [sta_pin [net_driver $net]] }
    return $pins
  }
  set pending $nets
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[in_arbiter $inst]} {
          lappend pins [sta_pin $iterm]
        } elseif {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set pending $next
  }
  if {![llength $pins]} {
    set pins [get_nets [lmap net $nets { string map {[ \\[ ] \\]} [plain_net [$net getName]] }]]
  }
  return $pins
}

# Worst slack over the paths through the objects, or "-" where none is timed
proc worst_through {objects delay scene} {
  set worst ""
  foreach path [find_timing_paths -through $objects -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : $worst}
}

proc net_names {nets} {
  join [lmap net $nets { plain_net [$net getName] }] ,
}

# Setup at the slow corner and hold at the fast one in the functional mode,
# as a dict from port to {nets setup hold}
proc port_slacks {ports} {
  set slacks {}
  foreach entry $ports {
    lassign $entry port direction nets
    if {![llength $nets]} {
      dict set slacks $port [list (remapped) - -]
      continue
    }
    set pins [port_pins $direction $nets]
    dict set slacks $port [list [net_names $nets] \
      [worst_through $pins max func_slow] [worst_through $pins min func_fast]]
  }
  return $slacks
}

proc slack_text {value} {
  if {$value eq "-"} { return - }
  format %.3f $value
}

# ============================================================================
# Alone: one database
# ============================================================================

if {![info exists ::eco_paths_library]} {
  source flow/route_open.tcl
  source $::env(ECO_SETTINGS)

  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  set libraries [corner_libraries]
  foreach lib [concat {*}[dict values $libraries]] { read_liberty $lib }
  read_db $::env(ECO_PATHS_DB)

  set ::clock_tree_built 1
  read_route_constraints
  source $rc_settings

  # Scaled SPEF files of each corner where given, else an extraction that
  # the route stages' procedure scales
  if {[info exists ::env(ECO_PATHS_SPEFS)] && $::env(ECO_PATHS_SPEFS) ne ""} {
    foreach {corner file} $::env(ECO_PATHS_SPEFS) {
      read_spef -name $corner $file
    }
    foreach {scene mode corner} $route_scenes {
      define_scene $scene -mode $mode -liberty [dict get $libraries $corner] -spef $corner
    }
    read_route_constraints
    add_sram_hold_margin
  } else {
    time_at_signoff_corners extraction
  }

  set ports [arbiter_port_nets $::env(ECO_PATHS_NETLIST)]
  set slacks [port_slacks $ports]

  set file [open $::env(ECO_PATHS_REPORT) w]
  puts $file "# generated by scripts/eco_paths.tcl: worst slack (ns) through each tap arbiter port, func mode"
  puts $file "# database $::env(ECO_PATHS_DB)"
  puts $file [format "%-20s %-4s %-52s %10s %10s" port dir nets setup_slow hold_fast]
  foreach entry $ports {
    lassign $entry port direction
    lassign [dict get $slacks $port] nets setup hold
    puts $file [format "%-20s %-4s %-52s %10s %10s" $port [string range $direction 0 2] $nets \
      [slack_text $setup] [slack_text $hold]]
  }
  close $file
  puts "Port slacks written to $::env(ECO_PATHS_REPORT)"
}
