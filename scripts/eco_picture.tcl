# ----------------------------------------------------------------------------
# eco_picture.tcl    Arbiter and ECO cells, added and moved marked
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

if {![gui::enabled]} { error "eco_picture: highlights need openroad -gui" }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell names of the record by list, without the escapes of the database
set lists {}
set stream [open $::env(PICTURE_RECORD)]
foreach line [split [read $stream] \n] {
  if {[regexp {^Cells (\w+): } $line - kind]} {
    set current $kind
    dict set lists $kind {}
  } elseif {[info exists current] && [regexp {^  (\S+)$} $line - name]} {
    if {$name ne "none"} { dict lappend lists $current $name }
  } else {
    unset -nocomplain current
  }
}
close $stream
foreach kind {added moved} {
  if {![dict exists $lists $kind]} { error "eco_picture: no list of $kind cells in $::env(PICTURE_RECORD)" }
}

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

# Added cells in group 0, moved ones in group 1, as the picture shows them
set marked_names {}
foreach {kind group} {added 0 moved 1} {
  foreach name [dict get $lists $kind] {
    if {![dict exists $by_name $name]} { error "eco_picture: no cell $name in $::env(PICTURE_DEF)" }
    gui::highlight_inst [dict get $by_name $name] $group
    dict set marked_names $name 1
  }
}

# The marked cells and the arbiter's own, with a margin
set arbiter_pattern [string map {\\ {}} $eco_arbiter]
set x1 {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -- $arbiter_pattern $name] && ![dict exists $marked_names $name]} continue
  set box [$inst getBBox]
  if {$x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {20.0 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {$value / double($dbu)}
}]

set options {}
foreach {control visible} {Layers/* false Rows/* false Tracks/* false Blockages/* true Instances/* true} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1600 {*}$options $::env(PICTURE_PNG)
puts [format "ECO picture: %d cells marked, %d added and %d moved, area %.1f %.1f %.1f %.1f um" [dict size $marked_names] \
  [llength [dict get $lists added]] [llength [dict get $lists moved]] {*}$area]
