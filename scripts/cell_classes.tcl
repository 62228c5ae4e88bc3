# ----------------------------------------------------------------------------
# cell_classes.tcl    Cells of a layout, and where each hold-repair cell sits
# ----------------------------------------------------------------------------
#
# Reads a DEF with the kit's views and writes one line a cell (I, name,
# master, area in um2) and one line a hold-repair cell (H, name, the pin
# that drives its chain, the pins that the chain drives). Hold repair names
# its cells hold<n>. scripts/cell_classes.py turns the lines into tables.

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CLASSES_DEF)

set block [ord::get_db_block]
set out [open $::env(CLASSES_OUT) w]

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc is_hold {inst} { string match hold* [$inst getName] }

proc pin_text {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $out [join [list I [$inst getName] [$master getName] $area] \t]
  if {![is_hold $inst]} continue
  incr count

  # Back through the chain to the first pin that is not a hold cell's
  set cell $inst
  set origin ""
  while {$origin eq ""} {
    set net [input_net $cell]
    if {$net eq "NULL"} { set origin "NONE"; break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set origin [expr {[llength $ports] ? "PORT:[[lindex $ports 0] getName]" : "NONE"}]
      break
    }
    if {[is_hold [$driver getInst]]} { set cell [$driver getInst]; continue }
    set origin [pin_text $driver]
  }

  # On through the chain to every pin that is not a hold cell's
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [output_net $cell]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_hold [$iterm getInst]]} { lappend pending [$iterm getInst]; continue }
      lappend ends [pin_text $iterm]
    }
    foreach bterm [$net getBTerms] { lappend ends "PORT:[$bterm getName]" }
  }
  puts $out [join [list H [$inst getName] $origin [join $ends " "]] \t]
}
close $out
puts "cell_classes: [llength [$block getInsts]] cells, $count hold-repair cells"
