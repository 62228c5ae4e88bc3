# ----------------------------------------------------------------------------
# metal_picture.tcl    Close view of a metal-only revision's change
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

if {![gui::enabled]} { error "metal_picture: highlights need openroad -gui" }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare cells used and nets routed again, as the stage's record lists them
set lists {}
set stream [open $::env(PICTURE_RECORD)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(Spare cells used|Nets routed again): } $line - kind]} {
    set current $kind
    dict set lists $kind {}
  } elseif {[info exists current] && [regexp {^  (\S+)} $line - name]} {
    if {$name ne "none"} { dict lappend lists $current $name }
  } else {
    unset -nocomplain current
  }
}
close $stream
foreach kind {{Spare cells used} {Nets routed again}} {
  if {![dict exists $lists $kind] || ![llength [dict get $lists $kind]]} {
    error "metal_picture: no list of [string tolower $kind] in $::env(PICTURE_RECORD)"
  }
}

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { set object [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
  if {$object eq "NULL"} { error "metal_picture: no [string tolower $kind] $name in $::env(PICTURE_DEF)" }
  return $object
}

# The spares in group 0, the nets in group 1; the view spans the spares
# and every pin of the nets, with a margin
set boxes {}
foreach name [dict get $lists {Spare cells used}] {
  set inst [find Inst $name]
  gui::highlight_inst [$inst getName] 0
  lappend boxes [$inst getBBox]
}
foreach name [dict get $lists {Nets routed again}] {
  set net [find Net $name]
  gui::highlight_net [$net getName] 1
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [expr {10.0 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {$value / double($dbu)}
}]

set options {}
foreach {control visible} {Rows/* false Tracks/* false Instances/* true Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1600 {*}$options $::env(PICTURE_PNG)
puts [format "Metal picture: %d spare cells and %d nets marked, area %.1f %.1f %.1f %.1f um" \
  [llength [dict get $lists {Spare cells used}]] [llength [dict get $lists {Nets routed again}]] {*}$area]
