# ----------------------------------------------------------------------------
# eco_port_nets.tcl    Port nets of a kept module in a flat netlist
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/eco_port_nets.tcl HIER_NETLIST FLAT_NETLIST OUT PATH MODULE
# with ECO_SETTINGS and FLOW_SETTINGS set. Writes "port net" lines for the
# instance PATH of MODULE, from the netlist that keeps the borders of the
# kept modules. A kept module may sit inside another one (the arbiter in
# the tap store). The ECO arbiter's clock and reset, which the base's
# instance lacks, come from the clock and reset pins of the ECO's reset flop.

source $::env(FLOW_SETTINGS)
source $::env(ECO_SETTINGS)
set eco_paths_library 1
source scripts/eco_paths.tcl

lassign $argv hier_netlist flat_netlist out path module

set stream [open $hier_netlist]
set hier [read $stream]
close $stream
set stream [open $flat_netlist]
set text [read $stream]
close $stream
set stream [open [string map {.hier.v .v} $hier_netlist]]
set synth [read $stream]
close $stream

# ============================================================================
# Kept hierarchy
# ============================================================================

# Body of a module of the hierarchical netlist
proc module_body {hier module} {
  if {![regexp -indices "\nmodule [string map {$ \\$} $module]\\(" $hier header]} {
    error "eco_port_nets: no module $module in the hierarchical netlist"
  }
  set first [lindex $header 0]
  string range $hier $first [string first "\nendmodule" $hier $first]
}

# Port bits of one instance in its parent's body, as {bit direction net},
# the port named as in the RTL (tap_bank[0]) and the net as the parent
# names it
proc instance_ports {hier module parent_body instance} {
  set directions {}
  foreach {- direction - msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} [module_body $hier $module]] {
    dict set directions $name [list $direction $msb $lsb]
  }

  set pattern "\n\\s*$module\\s+\\\\?[string map {. \\. [ \\[ ] \\] $ \\$} $instance]\\s+\\("
  if {![regexp -indices $pattern $parent_body start]} {
    error "eco_port_nets: no instance $instance of $module in the hierarchical netlist"
  }
  set connections [string range $parent_body [lindex $start 1] [string first "\n  );" $parent_body [lindex $start 1]]]

  set ports {}
  foreach {- port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    if {![dict exists $directions $port]} {
      error "eco_port_nets: $instance connects $port, which $module does not declare"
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
      error "eco_port_nets: $instance.$port has [llength $bits] bits and [llength $nets] nets"
    }
    foreach bit $bits net $nets {
      if {$net eq "" || [string match {*'*} $net]} {
        error "eco_port_nets: $instance.$bit is tied to '$net', not to a net"
      }
      lappend ports [list $bit $direction $net]
    }
    dict unset directions $port
  }
  if {[dict size $directions]} {
    error "eco_port_nets: $instance leaves [dict keys $directions] unconnected"
  }
  return $ports
}

# The chain of kept instances down to the path, as {path module}, from
# the outermost. A kept path whose name starts the path is its parent.
set chain {}
set rest $path
set prefix ""
while {$rest ne ""} {
  set found ""
  foreach candidate $keep_modules {
    foreach {- name} [regexp -all -inline "\n\\s*$candidate\\s+\\\\?(\[^\\s(\]+)\\s*\\(" \
        [module_body $hier [expr {$prefix eq "" ? $design_top : [lindex $chain end 1]}]]] {
      if {$name eq $rest || [string first "$name." $rest] == 0} {
        if {[string length $name] > [string length [lindex $found 0]]} { set found [list $name $candidate] }
      }
    }
  }
  if {$found eq ""} { error "eco_port_nets: no kept instance on the way to $path in $hier_netlist" }
  lassign $found name candidate
  set prefix [expr {$prefix eq "" ? $name : "$prefix.$name"}]
  lappend chain [list $prefix $candidate $name]
  set rest [string range $rest [string length $name] end]
  set rest [string trimleft $rest .]
}
if {[lindex $chain end 1] ne $module} {
  error "eco_port_nets: $path is an instance of [lindex $chain end 1], not of $module"
}

proc flat_of {level net} {
  if {![dict exists $level path]} { return $net }
  if {[dict exists $level ports $net]} { return [dict get $level ports $net] }
  return "[dict get $level path].$net"
}

# Nets of each kept level in flat names: a port's net is the parent's net
# on that port, any other net takes the level's path
set level_nets [list [dict create]]
set parent $design_top
foreach level [lrange $chain 0 end-1] {
  lassign $level level_path level_module instance
  set outer [lindex $level_nets end]
  set ports {}
  foreach entry [instance_ports $hier $level_module [module_body $hier $parent] $instance] {
    lassign $entry bit - net
    dict set ports $bit [flat_of $outer $net]
  }
  lappend level_nets [dict create ports $ports path $level_path]
  set parent $level_module
}

# ============================================================================
# Port nets
# ============================================================================

# A net that a later stage took out with the buffer or inverter that drove
# it in synthesis is found through that cell's input, as its complement
# after an odd number of inverters. A plain name must not match the end of
# a longer name, such as a net of the same number inside a module
# (u_scalar._20916_).
proc has_net {text net} {
  set name [string map {[ \\[ ] \\] . \\. $ \\$} $net]
  regexp [format {\\%s |(?:^|[^\w.$\\])%s(?:[^\w$]|$)} $name $name] $text
}
proc flat_net {text synth net} {
  set start $net
  set inverted 0
  for {set depth 0} {![has_net $text $net] && $depth < 8} {incr depth} {
    set name [string map {[ \\[ ] \\] . \\. $ \\$} $net]
    set pattern "sg13g2_(buf|inv)_\\d+\\s+\\S+\\s*\\(\\s*\\.\[XY\]\\((?:\\\\$name |$name)\\),\\s*\\.A\\((\[^()\]*)\\)"
    if {![regexp $pattern $synth - kind source]} break
    if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
    set net [plain_net $source]
  }
  if {![has_net $text $net]} { return "" }

  # Repair may rebuild the buffers and inverters on a net that keeps its
  # name, so that it carries the complement of what it carried in
  # synthesis. Where both netlists lead back to the same source, the
  # polarity is taken from the two paths to it.
  if {$net ne $start} {
    lassign [buffer_root $::synth_buffers $start] root synth_inverted
    lassign [buffer_root $::flat_buffers $net] flat_root flat_inverted
    if {$root eq $flat_root} { set inverted [expr {$synth_inverted != $flat_inverted}] }
  }
  return [expr {$inverted ? "~$net" : $net}]
}

# Buffers and inverters of a netlist, as output {input inverts}
proc buffer_cells {text} {
  set cells {}
  foreach {- kind connections} [regexp -all -inline {sg13g2_(buf|inv)_\d+\s+\S+\s*\(([^;]*)\);} $text] {
    if {![regexp {\.A\(([^()]*)\)} $connections - input]} continue
    if {![regexp {\.[XY]\(([^()]*)\)} $connections - output]} continue
    dict set cells [plain_net $output] [list [plain_net $input] [expr {$kind eq "inv"}]]
  }
  return $cells
}

# The net at the head of a chain of buffers and inverters, and whether the
# chain inverts
proc buffer_root {cells net} {
  set inverted 0
  for {set depth 0} {[dict exists $cells $net] && $depth < 64} {incr depth} {
    lassign [dict get $cells $net] net inverts
    set inverted [expr {$inverted != $inverts}]
  }
  return [list $net $inverted]
}

set synth_buffers [buffer_cells $synth]
set flat_buffers [buffer_cells $text]

set level [lindex $level_nets end]

set lines {}
set connected {}
foreach entry [instance_ports $hier $module [module_body $hier $parent] [lindex $chain end 2]] {
  lassign $entry port direction net
  set net [flat_of $level $net]
  set found [flat_net $text $synth $net]
  if {$found eq ""} {
    # An output whose loads placement's repair moved to an equal net
    # elsewhere is left open
    if {$direction ne "output"} { error "eco_port_nets: no net $net for $port in the flat netlist" }
    puts "eco_port_nets: no net $net for $port in the flat netlist, left open"
    set found -
  } elseif {$found ne $net} {
    puts "eco_port_nets: no net $net for $port in the flat netlist, [string map {~ {the complement of }} $found] in its place"
  }
  set net $found
  lappend lines "$port $net"
  lappend connected [regsub {\[\d+\]$} $port {}]
}

# Clock and reset that the base's instance lacks
set added {}
foreach {port pin} [list $eco_clock_port CLK $eco_reset_port RESET_B] {
  if {$port in $connected} continue
  if {![info exists flop]} {
    set flops {}
    foreach {- master name connections} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
      if {![string match $eco_reset_flop [plain_net $name]]} continue
      set pins {}
      foreach {- flop_pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        dict set pins $flop_pin [plain_net $net]
      }
      lappend flops [plain_net $name] $pins
    }
    if {[llength $flops] != 2} {
      error "eco_port_nets: [expr {[llength $flops] / 2}] instances match '$eco_reset_flop' in $flat_netlist, one needed"
    }
    lassign $flops flop pins
  }
  if {![dict exists $pins $pin]} { error "eco_port_nets: $flop has no $pin connection" }
  set lines [linsert $lines [llength $added] "$port [dict get $pins $pin]"]
  lappend added "$port from $flop"
}

set stream [open $out w]
puts $stream "# generated by scripts/eco_port_nets.tcl from $flat_netlist: port of $path and its net"
puts $stream [join $lines \n]
close $stream
puts "eco_port_nets: [llength $lines] port bits of $path[expr {[llength $added] ? ", [join $added {, }]" : ""}]"
