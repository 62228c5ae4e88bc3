# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macro placement, keep-outs and pins
# ----------------------------------------------------------------------------

source flow/open.tcl

read_views
read_verilog $flow_dir/1_synth.v
link_design $design_top
run_hook floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_masters [$master getName]]} {
    set scan [$db findMaster [dict get $scan_masters [$master getName]]]
    set scan_area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# (aspect h - 2 mx) (h - 2 my) = core area, for the die height h
set core_target [expr {($cell_area + $scan_delta + $macro_area) / $core_utilization}]
set quadratic_b [expr {2.0 * ($die_aspect * $core_margin_y + $core_margin_x)}]
set quadratic_c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height  [expr {($quadratic_b + sqrt($quadratic_b ** 2 - 4.0 * $die_aspect * $quadratic_c)) / (2.0 * $die_aspect)}]

set core_height [snap_up [expr {$die_height - 2.0 * $core_margin_y}] $row_height]
set die_height  [expr {$core_height + 2.0 * $core_margin_y}]
set core_width  [snap_up [expr {$die_aspect * $die_height - 2.0 * $core_margin_x}] $site_width]
set die_width   [expr {$core_width + 2.0 * $core_margin_x}]

puts [format "Outline: cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_delta $macro_area]
puts [format "Outline: derived core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# The frozen outline stands unless the netlist has outgrown it: its
# utilization of the frozen core may not pass the planned one. The derived
# outline above is rounded up to whole rows and sites, so it can pass the
# frozen one by a row while the netlist still fits; the read data clock
# gates of the SRAM banks took the one-lane netlist to 0.52999.
lassign $frozen_die frozen_width frozen_height
set die_width   $frozen_width
set die_height  $frozen_height
set core_width  [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
set frozen_utilization [expr {($cell_area + $scan_delta + $macro_area) / ($core_width * $core_height)}]
if {$frozen_utilization > $core_utilization + 1e-9} {
  error [format "floorplan: the netlist needs a utilization of %.5f of the frozen %.2f x %.2f um core, over %.4f" \
    $frozen_utilization $core_width $core_height $core_utilization]
}
puts [format "Outline: frozen core %.2f x %.2f um, die %.2f x %.2f um, utilization %.5f" \
  $core_width $core_height $die_width $die_height $frozen_utilization]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Macros
# ============================================================================

# Macros are found by master and name, as the netlist may flatten them
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match '$pattern', one expected"
  }
  return [lindex $found 0]
}

# The kit's SRAMs have every signal pin on the south edge of the master
set pin_orient  {south R0 north MX east R90 west R270}
set back_halo   {
  south {left 1 bottom 0 right 1 top 1}
  north {left 1 bottom 1 right 1 top 0}
  east  {left 1 bottom 1 right 0 top 1}
  west  {left 0 bottom 1 right 1 top 1}
}

# Core coordinates in, die coordinates stored
proc place_macro {inst x y pins} {
  $inst setOrient [dict get $::pin_orient $pins]
  $inst setLocation [dbu [expr {$::core_margin_x + $x}]] [dbu [expr {$::core_margin_y + $y}]]
  $inst setPlacementStatus FIRM
  set clearance [dbu $::row_clearance]
  odb::dbBox_create $inst $clearance $clearance $clearance $clearance
  lappend ::placed_macros [list $inst $pins]
}

proc core_box {inst} {
  set box [$inst getBBox]
  list [expr {[um [$box xMin]] - $::core_margin_x}] [expr {[um [$box yMin]] - $::core_margin_y}] \
       [expr {[um [$box xMax]] - $::core_margin_x}] [expr {[um [$box yMax]] - $::core_margin_y}]
}

set placed_macros {}

# West column, with the rows below it left to the demodulator port
set buffer_a [find_macro $buffer_master $buffer_south]
set buffer_b [find_macro $buffer_master $buffer_north]
set buffer_width  [um [[$buffer_a getMaster] getHeight]]
set buffer_height [um [[$buffer_a getMaster] getWidth]]
set buffer_north_y [snap_down [expr {$core_height - $buffer_height}] $row_height]
set buffer_south_y [snap_down [expr {$buffer_north_y - $buffer_gap - $buffer_height}] $row_height]
place_macro $buffer_a 0.0 $buffer_south_y east
place_macro $buffer_b 0.0 $buffer_north_y east
set column_east $buffer_width

# Bank stack: a first pass finds the height of the fixed rows, and the
# lane channel takes what they and the north band leave
set bank_width  [um [[$db findMaster [lindex $bank_rows 0 3]] getWidth]]
set stack_west  [snap_up [expr {$column_east + $corridor_width}] $site_width]
set east_x      [snap_down [expr {$core_width - $bank_width}] $site_width]
set spine       [expr {$east_x - $stack_west - $bank_width}]
if {$spine < $spine_least} {
  error "floorplan: spine of [format %.1f $spine] um, $spine_least needed"
}

proc row_tops {rest} {
  set top 0.0
  set rows {}
  foreach row $::bank_rows {
    lassign $row name below pins master west_pattern east_pattern
    if {$below eq "rest"} { set below $rest }
    set height [um [[$::db findMaster $master] getHeight]]
    set y [snap_up [expr {$top + $below}] $::row_height]
    set top [expr {$y + $height}]
    dict set rows $name [list $y $top]
  }
  return $rows
}

# Rows marked "rest" share the height that is left alike
set rest_rows [llength [lsearch -all -index 1 $bank_rows rest]]
set fixed_top [lindex [dict values [row_tops 0.0]] end 1]
set rest      [snap_down [expr {($core_height - $north_band - $fixed_top) / $rest_rows}] $row_height]
set row_spans [row_tops $rest]

set row_boxes {}
set row_spine {}
foreach row $bank_rows {
  lassign $row name below pins master west_pattern east_pattern
  lassign [dict get $row_spans $name] y top
  place_macro [find_macro $master $west_pattern] $stack_west $y $pins
  place_macro [find_macro $master $east_pattern] $east_x $y $pins
  dict set row_boxes $name [list $stack_west $y [expr {$east_x + $bank_width}] $top]
  dict set row_spine $name [list [expr {$stack_west + $bank_width}] $y $east_x $top]
  set stack_top $top
}
lassign [dict get $row_spine [lindex $bank_rows 0 0]] spine_x1 - spine_x2 -

# Channels between a south row and a north row: the lane channels, the tap
# channel and, with more than one lane, the scalar strip between two lanes
if {![info exists lane_channels]} {
  set lane_channels [list lane_channel $lane_rows]
}
if {![info exists strip_rows]} {
  set strip_rows {}
}
proc between {rows} {
  lassign $rows south north
  list [lindex [dict get $::row_boxes $south] 3] [lindex [dict get $::row_boxes $north] 1]
}
set channel_spans {}
foreach {name rows} [concat $lane_channels $strip_rows] {
  dict set channel_spans $name [between $rows]
}
lassign [between $tap_rows] tap_y1 tap_y2

puts [format "Floorplan: corridor %.2f um, spine %.2f um, north band %.2f um" \
  [expr {$stack_west - $column_east}] $spine [expr {$core_height - $stack_top}]]
dict for {name span} $channel_spans {
  puts [format "Floorplan: %s y %.2f to %.2f" $name {*}$span]
}
puts [format "Floorplan: tap channel y %.2f to %.2f" $tap_y1 $tap_y2]
puts [format "Floorplan: buffers at y %.2f and %.2f, stack from x %.2f, stack top %.2f" \
  $buffer_south_y $buffer_north_y $stack_west $stack_top]

# ============================================================================
# Rows and keep-outs
# ============================================================================

# The instance halo is only the clearance that keeps rails off the macros,
# as tools turn an uneven halo with the macro in unlike ways. The halos on
# the backs and ends are placement blockages.
cut_rows

proc blockage {x1 y1 x2 y2 args} {
  set x1 [expr {max($x1, 0.0)}]
  set y1 [expr {max($y1, 0.0)}]
  set x2 [expr {min($x2, $::core_width)}]
  set y2 [expr {min($y2, $::core_height)}]
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} return
  set mx $::core_margin_x
  set my $::core_margin_y
  create_blockage -region [list [expr {$x1 + $mx}] [expr {$y1 + $my}] [expr {$x2 + $mx}] [expr {$y2 + $my}]] {*}$args
}

# Halos on the backs and ends of every macro, none on the pin edge
foreach entry $placed_macros {
  lassign $entry inst pins
  lassign [core_box $inst] x1 y1 x2 y2
  set sides [dict get $back_halo $pins]
  set h $macro_halo
  if {[dict get $sides left]}   { blockage [expr {$x1 - $h}] $y1 $x1 $y2 }
  if {[dict get $sides right]}  { blockage $x2 $y1 [expr {$x2 + $h}] $y2 }
  if {[dict get $sides bottom]} { blockage [expr {$x1 - $h}] [expr {$y1 - $h}] [expr {$x2 + $h}] $y1 }
  if {[dict get $sides top]}    { blockage [expr {$x1 - $h}] $y2 [expr {$x2 + $h}] [expr {$y2 + $h}] }
}

# Spine slots between the banks are kept for north-south wires. Rows that
# meet back to back share one slot, with the gap between them.
set slots {}
foreach name [dict keys $row_spine] {
  lassign [dict get $row_spine $name] x1 y1 x2 y2
  if {[llength $slots] && $y1 - [lindex $slots end 3] <= 2.0 * $macro_halo + $row_height + 1e-6} {
    lset slots end 3 $y2
  } else {
    lappend slots [list $x1 $y1 $x2 $y2]
  }
}
foreach slot $slots {
  blockage {*}$slot -soft
}

# Channel corners at the slots' pin-side mouths hold no cells
set mouth_boxes {}
if {[info exists slot_mouth_keepout]} {
  lassign $slot_mouth_keepout keepout_width keepout_depth
  foreach row $bank_rows {
    lassign $row name - pins
    lassign [dict get $row_spine $name] x1 y1 x2 y2
    if {$pins eq "south"} {
      set b1 [expr {$y1 - $keepout_depth}]
      set b2 $y1
    } else {
      set b1 $y2
      set b2 [expr {$y2 + $keepout_depth}]
    }
    foreach {side box} [list west [list [expr {$x1 - $keepout_width}] $b1 $x1 $b2] \
                             east [list $x2 $b1 [expr {$x2 + $keepout_width}] $b2]] {
      blockage {*}$box
      lappend mouth_boxes mouth_${name}_$side $box
    }
    lappend mouth_boxes slot_${name}_west [list $x1 $y1 [expr {$x1 + $keepout_width}] $y2]
  }
}

# ECO region in the tap channel: a box around the control pins of each
# column of tap banks, and one at the spine for the arbiter
set control_x {west {} east {}}
foreach entry $placed_macros {
  set inst [lindex $entry 0]
  if {![regexp -- {g_bank\[([0-3])\].*u_tap_bank} [string map {\\ {}} [$inst getName]] - bank]} continue
  set column [expr {$bank % 2 ? "east" : "west"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [regexp {DIN|DOUT|BM} $pin]} continue
    set box [$iterm getBBox]
    dict lappend control_x $column [expr {[um [$box xMin]] - $core_margin_x}] [expr {[um [$box xMax]] - $core_margin_x}]
  }
}

# Whole rows only, and an even number of them
set eco_y1   [snap_up $tap_y1 $row_height]
set eco_rows [expr {2 * int(([snap_down $tap_y2 $row_height] - $eco_y1) / (2 * $row_height) + 1e-9)}]
set eco_y2   [expr {$eco_y1 + $eco_rows * $row_height}]

set eco_boxes {}
foreach column {west east} {
  set xs [dict get $control_x $column]
  lappend eco_boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $eco_margin}] $eco_y1 \
                          [expr {[tcl::mathfunc::max {*}$xs] + $eco_margin}] $eco_y2]
}
set arbiter_box [list $spine_x1 $eco_y1 $spine_x2 $eco_y2]
lappend eco_boxes $arbiter_box

# Every other row of the region is blocked, starting above the pin rows of
# the south tap row, which holds it at half density whatever the placer
# does with partial blockages. The ECO takes these blockages out to gain
# its room.
set eco_region [odb::dbRegion_create $block eco_region]
foreach box $eco_boxes {
  lassign $box x1 y1 x2 y2
  for {set row 1} {$row < $eco_rows} {incr row 2} {
    set y [expr {$y1 + $row * $row_height}]
    blockage $x1 $y $x2 [expr {$y + $row_height}]
  }
  odb::dbBox_create $eco_region [dbu [expr {$x1 + $core_margin_x}]] [dbu [expr {$y1 + $core_margin_y}]] \
    [dbu [expr {$x2 + $core_margin_x}]] [dbu [expr {$y2 + $core_margin_y}]]
  puts [format "Floorplan: ECO box x %.2f to %.2f, y %.2f to %.2f" $x1 $x2 $y1 $y2]
}

# The arbiter stays in the box at the spine
lassign $arbiter_box x1 y1 x2 y2
set region [odb::dbRegion_create $block eco_arbiter]
odb::dbBox_create $region [dbu [expr {$x1 + $core_margin_x}]] [dbu [expr {$y1 + $core_margin_y}]] \
  [dbu [expr {$x2 + $core_margin_x}]] [dbu [expr {$y2 + $core_margin_y}]]
set group [odb::dbGroup_create $region eco_arbiter]
set arbiter_cells 0
foreach inst [$block getInsts] {
  if {[regexp -- $eco_arbiter [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr arbiter_cells
  }
}
if {$arbiter_cells == 0} {
  error "floorplan: no cells of the tap arbiter match '$eco_arbiter'"
}

# Units between the lanes stay in the strip, each in its own part of it,
# given by its west and east ends, each a place with an optional offset
proc strip_x {end} {
  lassign $end place offset
  set x [dict get [list west $::stack_west spine_west $::spine_x1 spine_east $::spine_x2 east $::core_width] $place]
  snap_down [expr {$x + ($offset eq "" ? 0.0 : $offset)}] $::site_width
}
set strip_parts {}
foreach {strip rows} $strip_rows {
  lassign [dict get $channel_spans $strip] y1 y2
  foreach {name ends patterns} $strip_groups {
    set x1 [strip_x [lindex $ends 0]]
    set x2 [strip_x [lindex $ends 1]]
    lappend strip_parts strip_$name [list $x1 $y1 $x2 $y2]
    set region [odb::dbRegion_create $block strip_$name]
    odb::dbBox_create $region [dbu [expr {$x1 + $core_margin_x}]] [dbu [expr {$y1 + $core_margin_y}]] \
      [dbu [expr {$x2 + $core_margin_x}]] [dbu [expr {$y2 + $core_margin_y}]]
    set group [odb::dbGroup_create $region strip_$name]
    set held 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set inst_name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[regexp -- $pattern $inst_name]} {
          $group addInst $inst
          incr held
          break
        }
      }
    }
    if {$held == 0} {
      error "floorplan: no cells match the units of strip_$name"
    }
    puts [format "Floorplan: %d cells held in strip_%s, x %.2f to %.2f" $held $name $x1 $x2]
  }
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

proc edge_span {edge from to} {
  set margin [expr {$edge in {left right} ? $::core_margin_y : $::core_margin_x}]
  format "%s:%.2f-%.2f" $edge [expr {$from + $margin}] [expr {$to + $margin}]
}

set_io_pin_constraint -pin_names [port_names $demodulator_pins] \
  -region [edge_span left 0.0 [expr {$buffer_south_y - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names $result_pins] \
  -region [edge_span right $tap_y1 $tap_y2]
set_io_pin_constraint -pin_names [port_names $fabric_pins] \
  -region [edge_span top $stack_west [expr {$spine_x1 - $spine_pin_reach}]]
set_io_pin_constraint -pin_names [port_names $spine_pins] \
  -region [edge_span top [expr {$spine_x1 - $spine_pin_reach}] [expr {$spine_x2 + $spine_pin_reach}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ============================================================================
# Regions of the plan, for the density and congestion report
# ============================================================================

set regions {}
dict for {name span} $channel_spans {
  lappend regions $name [list $stack_west [lindex $span 0] $core_width [lindex $span 1]]
}
lappend regions \
  tap_channel    [list $stack_west $tap_y1 $core_width $tap_y2] \
  north_band     [list $stack_west $stack_top $core_width $core_height] \
  north_fabric   [list $stack_west $stack_top [expr {$spine_x1 - $spine_pin_reach}] $core_height] \
  west_column    [list 0 0 $column_east $core_height] \
  corridor       [list $column_east 0 $stack_west $core_height] \
  spine          [list $spine_x1 0 $spine_x2 $stack_top] \
  eco_west       [lindex $eco_boxes 0] \
  eco_east       [lindex $eco_boxes 1] \
  eco_spine      [lindex $eco_boxes 2]

# Crossings of the spine: each bank row's slot, and the tap channel's mouth
if {[info exists mouth_reach]} {
  foreach name [dict keys $row_spine] {
    lappend regions spine_$name [dict get $row_spine $name]
  }
  lappend regions tap_mouth [list [expr {$spine_x1 - $mouth_reach}] $tap_y1 [expr {$spine_x2 + $mouth_reach}] $tap_y2]
}
lappend regions {*}$strip_parts
lappend regions {*}$mouth_boxes

# ============================================================================
# Spare cells
# ============================================================================

source flow/spares.tcl

set file [open $flow_dir/2_floorplan.regions w]
puts $file "# generated by flow/floorplan.tcl: region x1 y1 x2 y2 in um of the die"
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  puts $file [format "%-16s %9.2f %9.2f %9.2f %9.2f" $name \
    [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}] [expr {$x2 + $core_margin_x}] [expr {$y2 + $core_margin_y}]]
}
close $file

save_stage 2_floorplan
