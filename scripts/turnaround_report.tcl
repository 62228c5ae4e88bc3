# ----------------------------------------------------------------------------
# turnaround_report.tcl    Routed turnaround paths between lanes and scalar unit
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source $::env(ROUTE_SETTINGS)

set def    $::env(TURNAROUND_DEF)
set spef   $::env(TURNAROUND_SPEF)
set output $::env(TURNAROUND_OUT)
set wanted $::env(TURNAROUND_LANES)
set factor [dict get $corner_capacitance slow]
set scalar u_trainer.u_scalar

foreach file [list $def $spef $func_sdc] {
  if {![file readable $file]} { error "turnaround_report: cannot read $file" }
}

# Setup at the slow corner, as sign-off times it
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs { read_liberty $lib }
read_def $def

# ============================================================================
# Registers of each class
# ============================================================================

# Flat register names without escapes, as the synthesis wrote them
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $cell]] $cell
}

proc matching {pattern} {
  set cells {}
  dict for {name cell} $::registers {
    if {[regexp -- $pattern $name]} { lappend cells $cell }
  }
  return $cells
}

# Data pins only, so that a scan link between two classes is not taken
# for a turnaround path
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} { error "turnaround_report: no single D pin on [get_full_name $cell]" }
    lappend pins $pin
  }
  return $pins
}

set lanes {}
dict for {name cell} $registers {
  if {[regexp {^u_trainer\.g_lane\[([0-9]+)\]\.u_lane\.} $name - lane]} { lappend lanes $lane }
}
set lanes [lsort -integer -unique $lanes]
if {[llength $lanes] != $wanted} {
  puts "FAIL lanes: registers of [llength $lanes] lanes under u_trainer.g_lane, the design has $wanted"
  error "turnaround_report: wrong number of lanes"
}

# Names as regular expressions of a register bus under an instance path
proc bus_pattern {path names} {
  set escaped [string map {. \\. [ \\[ ] \\]} $path]
  format {^%s\.(%s)\[[0-9]+\]\$} $escaped $names
}

set classes {}
foreach lane $lanes {
  set lane_path u_trainer.g_lane\[$lane\].u_lane
  lappend classes "Lane $lane accumulator, reduction" \
    [bus_pattern $lane_path result] [bus_pattern $scalar reduction]
  lappend classes "Operands, lane $lane operands" \
    [bus_pattern $scalar operands] [bus_pattern $lane_path {operand_b_real|operand_b_imag}]
}

# A class that matches no register stops the report before any timing
set ends {}
set failed 0
foreach {name from to} $classes {
  set starts [matching $from]
  set targets [matching $to]
  foreach side {starts targets} pattern [list $from $to] {
    if {[llength [set $side]] == 0} {
      puts "FAIL class/unmatched: $name: no register matches $pattern"
      set failed 1
    }
  }
  dict set ends $name [list $starts $targets]
}
if {$failed} { error "turnaround_report: a class matches no register" }

# ============================================================================
# Extracted wires
# ============================================================================

# The route stage's nominal extraction, scaled to the slow corner through
# the unit of its capacitance
set scaled [file rootname $output].slow.spef
set input  [open $spef]
set copy   [open $scaled w]
fconfigure $input -buffersize 4194304
fconfigure $copy  -buffersize 4194304
set done 0
while {[gets $input line] >= 0} {
  if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line - value unit]} {
    set line "*C_UNIT [expr {$value * $factor}] $unit"
    set done 1
  }
  puts $copy $line
}
close $input
close $copy
if {!$done} { error "turnaround_report: no capacitance unit in $spef" }
read_spef $scaled
file delete $scaled

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Paths
# ============================================================================

# Routed length in um of each net, as the router reports it under the
# net's name in the database
proc routed_lengths {nets} {
  utl::redirectStringBegin
  report_wire_length -net [dict values $nets] -detailed_route
  set text [utl::redirectStringEnd]
  set lengths {}
  foreach line [split $text \n] {
    if {[regexp {Net (\S+) detailed route wire length: ([0-9.]+)um} $line - net length]} {
      dict set lengths $net $length
    }
  }
  foreach net [dict keys $nets] {
    if {![dict exists $lengths $net]} { error "turnaround_report: no routed length for net $net" }
  }
  return $lengths
}

# Route of a net as a graph of {layer x y} vertices. The DEF gives each
# path its own run of points and vias, so a path that starts inside another
# segment joins it only by position: segments are split at every vertex of
# their layer that lies inside them.
set decoder [odb::dbWireDecoder]

proc route_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "turnaround_report: no routed wire on [$net getName]" }
  set decoder $::decoder
  $decoder begin $wire
  set points {}
  set segments {}
  set vias {}
  set current ""
  set layer ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set current ""
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set from [dict get $points [$decoder getJunctionValue]]
        set layer [[$decoder getLayer] getName]
        set current [list $layer {*}[lrange $from 1 2]]
        if {[lindex $from 0] ne $layer} { lappend vias [list $from $current] }
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$code == $odb::dbWireDecoder_POINT} {
          set vertex [list $layer {*}[$decoder getPoint]]
        } else {
          set vertex [list $layer {*}[lrange [$decoder getPoint_ext] 0 1]]
        }
        if {$current ne "" && $current ne $vertex} { lappend segments [list $current $vertex] }
        set current $vertex
        dict set points [$decoder getJunctionId] $vertex
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        if {$code == $odb::dbWireDecoder_VIA} { set via [$decoder getVia] } else { set via [$decoder getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set next [list $layer {*}[lrange $current 1 2]]
        lappend vias [list $current $next]
        set current $next
        dict set points [$decoder getJunctionId] $current
      }
  }

  set vertices {}
  foreach pair [concat $segments $vias] {
    foreach vertex $pair { dict lappend vertices [lindex $vertex 0] $vertex }
  }
  set graph {}
  foreach pair $vias {
    lassign $pair first second
    dict lappend graph $first $second 0
    dict lappend graph $second $first 0
  }
  set total 0
  foreach pair $segments {
    lassign $pair first second
    lassign $first layer x0 y0
    lassign $second - x1 y1
    if {$x0 != $x1 && $y0 != $y1} { error "turnaround_report: diagonal segment on [$net getName]" }
    set axis [expr {$x0 == $x1 ? 2 : 1}]
    set low  [expr {min([lindex $first $axis], [lindex $second $axis])}]
    set high [expr {max([lindex $first $axis], [lindex $second $axis])}]
    set run [list $first $second]
    foreach vertex [lsort -unique [dict get $vertices $layer]] {
      set along [lindex $vertex $axis]
      set across [lindex $vertex [expr {3 - $axis}]]
      if {$across == [lindex $first [expr {3 - $axis}]] && $along > $low && $along < $high} {
        lappend run $vertex
      }
    }
    set run [lsort -integer -index $axis $run]
    foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
      set length [expr {abs([lindex $to $axis] - [lindex $from $axis])}]
      dict lappend graph $from $to $length
      dict lappend graph $to $from $length
      incr total $length
    }
  }
  list $graph $total
}

# Vertices of the graph on an instance pin's shapes
proc pin_vertices {graph iterm} {
  set found {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    set name [$layer getName]
    foreach vertex [dict keys $graph] {
      lassign $vertex vertex_layer x y
      if {$vertex_layer eq $name && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found $vertex
      }
    }
  }
  return [lsort -unique $found]
}

# Shortest routed distance in database units between two pins of a net
proc pin_distance {graph from to} {
  set distance {}
  foreach vertex $from { dict set distance $vertex 0 }
  set done {}
  while {[dict size $distance] > [dict size $done]} {
    set best ""
    dict for {vertex value} $distance {
      if {[dict exists $done $vertex]} continue
      if {$best eq "" || $value < [dict get $distance $best]} { set best $vertex }
    }
    if {$best in $to} { return [dict get $distance $best] }
    dict set done $best 1
    foreach {next length} [dict get $graph $best] {
      set value [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
      }
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Centre of a pin's instance in um
proc centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
set path_nets {}
set graphs {}
foreach {name from to} $classes {
  lassign [dict get $ends $name] starts targets
  set found [find_timing_paths -path_delay max -from $starts -to [data_pins $targets] \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $found] == 0} { error "turnaround_report: $name: no timed path" }

  # Path objects go stale with the next report, so their points are read
  # here. The first path to an endpoint is its worst.
  set pairs {}
  set worst {}
  foreach path $found {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    dict set pairs "[get_full_name $start] [get_full_name $end]" 1
    if {[dict exists $worst [get_full_name $end]]} continue

    # Each hop runs from a driver pin to the next pin of the path
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    set hops {}
    foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
      if {[get_property $driver direction] ne "output"} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
      set net_name [$net getName]
      dict set path_nets $net_name [get_nets -of_objects $driver]
      if {![dict exists $graphs $net_name]} { dict set graphs $net_name [route_graph $net] }
      set graph [lindex [dict get $graphs $net_name] 0]
      set sources [pin_vertices $graph [sta::sta_to_db_pin $driver]]
      set sinks   [pin_vertices $graph [sta::sta_to_db_pin $load]]
      if {![llength $sources] || ![llength $sinks]} {
        error "turnaround_report: no route reaches [get_full_name $driver] or [get_full_name $load]"
      }
      set distance [pin_distance $graph $sources $sinks]
      if {$distance eq ""} {
        error "turnaround_report: the route of $net_name does not join [get_full_name $driver] to [get_full_name $load]"
      }
      lappend hops $net_name [ord::dbu_to_microns $distance]
    }
    if {[llength $hops] == 0} { error "turnaround_report: $name: no net on the path to [get_full_name $end]" }
    lassign [centre $start] x0 y0
    lassign [centre $end] x1 y1
    set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict set worst [get_full_name $end] [list [get_property $path slack] $hops $reach]
  }
  lappend rows [list $name $pairs $worst]
}

# The graph must hold the whole route: its length is checked against the
# router's own sum, which adds only the pin and via patches
set lengths [routed_lengths $path_nets]
dict for {net entry} $graphs {
  set total [ord::dbu_to_microns [lindex $entry 1]]
  set routed [dict get $lengths $net]
  if {abs($total - $routed) > 0.02 * $routed + 1.0} {
    error "turnaround_report: the route of $net reads $total um against the router's $routed um"
  }
}

# ============================================================================
# Report
# ============================================================================

set file [open $output w]
puts $file "# generated by scripts/turnaround_report.tcl from $def"
puts $file "# mode func, corner slow, capacitance x $factor, setup, extraction $spef"
puts $file "# lanes found: [join $lanes {, }]"
if {[llength $lanes] == 1} {
  puts $file "# the block has one lane, so lane [lindex $lanes 0] alone is reported"
}
puts $file "# wire: routed length in um from the launching to the capturing register along"
puts $file "#   the worst path to each endpoint, each hop taken from its driver to its load"
puts $file "# reach: Manhattan distance in um between those two registers"
puts $file "# nets: the distinct nets of those paths, whole routed length in um"
puts $file ""
puts $file [format "%-30s %7s %5s %5s %7s %7s %7s %7s %5s %7s %7s" class slack ends paths \
  "wire" "wire" "reach" "reach" nets "net" "net"]
puts $file [format "%-30s %7s %5s %5s %7s %7s %7s %7s %5s %7s %7s" "" "(ns)" "" "" \
  mean most mean most "" mean most]
foreach row $rows {
  lassign $row name pairs worst
  set slacks {}
  set wires {}
  set reaches {}
  set names {}
  foreach {end entry} $worst {
    lassign $entry slack hops reach
    lappend slacks $slack
    lappend wires [tcl::mathop::+ {*}[dict values $hops]]
    lappend reaches $reach
    lappend names {*}[dict keys $hops]
  }
  set net_lengths [lmap net [lsort -unique $names] { dict get $lengths $net }]
  puts $file [format "%-30s %7.3f %5d %5d %7.0f %7.0f %7.0f %7.0f %5d %7.0f %7.0f" $name \
    [tcl::mathfunc::min {*}$slacks] [dict size $worst] [dict size $pairs] \
    [mean $wires] [tcl::mathfunc::max {*}$wires] [mean $reaches] [tcl::mathfunc::max {*}$reaches] \
    [llength $net_lengths] [mean $net_lengths] [tcl::mathfunc::max {*}$net_lengths]]
}

puts $file ""
puts $file "Worst path of each class, each hop with its routed length and its net's"
foreach row $rows {
  lassign $row name pairs worst
  set least ""
  foreach {end entry} $worst {
    if {$least eq "" || [lindex $entry 0] < [lindex [dict get $worst $least] 0]} { set least $end }
  }
  lassign [dict get $worst $least] slack hops reach
  puts $file [format "  %-30s %7.3f  %s, reach %.0f um" $name $slack $least $reach]
  foreach {net length} $hops {
    puts $file [format "  %-30s %7.0f %7.0f  %s" "" $length [dict get $lengths $net] $net]
  }
}
close $file
puts "turnaround_report: $output"
