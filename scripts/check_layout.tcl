# ----------------------------------------------------------------------------
# check_layout.tcl    Floorplan, keep-out and scan targets of a layout
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

# ============================================================================
# Targets
# ============================================================================

set target_utilization     0.53
set target_die_aspect      1.5
set target_margin          {10.0 12.0}
set target_halo            10.0
set target_channel         80.0
set target_spine           [dict get {1 180.0 2 455.0} $lanes]
set target_north_band      10.0
set target_placed_max      0.62
set target_fill_pattern    sg13g2_fill_*
set target_eco_density     0.50
set target_fanout          8
set target_signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_chains          {core_clk {0 1 2 3 4 5 6 7} hclk {8 9}}
set target_pin_edges {
  burst_*       left
  result_*      right
  ahb_*         top
  irq           top
  core_clk      top
  hclk          top
  core_rst_n    top
  hresetn       top
  scan_en       top
  test_mode     top
  scan_in*      top
  scan_out*     top
}
set spine_ports {core_clk hclk core_rst_n hresetn scan_en test_mode scan_in* scan_out*}

# Macros of the plan: master, name, count, pin edge and orientation. Each
# lane has a row of banks on either side of its channel.
set lane_banks [expr {2 * $lanes}]
set target_macros [list \
  RM_IHPSG13_2P_512x32_c2_bm_bist  {g_buffer\[[01]\]\.u_burst_buffer}        2            right   R90 \
  RM_IHPSG13_1P_64x64_c2_bm_bist   {u_lane\.u_(gain|equalizer)_bank}        $lane_banks  top     MX  \
  RM_IHPSG13_1P_64x64_c2_bm_bist   {u_lane\.u_(forward|backward)_bank}      $lane_banks  bottom  R0  \
  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[[01]\]\.u_tap_bank}             2            top     MX  \
  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[[23]\]\.u_tap_bank}             2            bottom  R0  \
]
set supply_pins {VDD VSS VDD! VDDARRAY! VSS!}

# The ECO region needs a global placement, scan checks a stitched one, and
# the keep-outs and the scan enable tree a legal, repaired placement
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "detailed"}]
set levels {floorplan 0 global 1 stitched 2 detailed 3}
proc at_least {name} { expr {[dict get $::levels $::level] >= [dict get $::levels $name]} }

# ============================================================================
# Reading
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc plain_name {object} { string map {\\ {}} [$object getName] }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ============================================================================
# Settings against the targets
# ============================================================================

verdict settings/utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] \
  "planned core utilization $core_utilization, target $target_utilization"
verdict settings/aspect [expr {abs($die_aspect - $target_die_aspect) < 1e-6}] \
  "die aspect $die_aspect, target $target_die_aspect"
verdict settings/halo [expr {$macro_halo >= $target_halo}] "macro halo $macro_halo um, least $target_halo"
verdict settings/layers [expr {$signal_layers eq "Metal1-Metal5"}] "signal layers $signal_layers"
set chain_setting {}
dict for {clock numbers} $scan_chains { dict set chain_setting $clock [lsort -integer $numbers] }
verdict settings/chains [expr {$chain_setting eq $target_chains}] "scan chains $chain_setting"

# ============================================================================
# Outline
# ============================================================================

set die_aspect_found [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
verdict outline/aspect [expr {abs($die_aspect_found - $target_die_aspect) < 0.005}] \
  [format "die %.2f x %.2f um, ratio %.4f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $die_aspect_found]

lassign $target_margin margin_low margin_high
set margins [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]
set margins_ok 1
foreach margin $margins {
  if {$margin < $margin_low - 1e-6 || $margin > $margin_high + 1e-6} { set margins_ok 0 }
}
verdict outline/margin $margins_ok [format "core margins %s um" [lmap m $margins { format %.2f $m }]]

set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[string match $target_fill_pattern [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict outline/utilization [expr {$utilization <= $target_placed_max}] \
  [format "cells and macros %.3f of the core, fill left out, at most %.2f" $utilization $target_placed_max]

# ============================================================================
# Macros
# ============================================================================

# The signal pins of a macro lie on one edge; this finds which
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    set gaps [list left [expr {$px1 - $x1}] bottom [expr {$py1 - $y1}] right [expr {$x2 - $px2}] top [expr {$y2 - $py2}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} { return mixed }
  return [lindex [dict keys $sides] 0]
}

proc channel_box {box edge depth} {
  lassign $box x1 y1 x2 y2
  switch $edge {
    left   { list [expr {$x1 - $depth}] $y1 $x1 $y2 }
    right  { list $x2 $y1 [expr {$x2 + $depth}] $y2 }
    bottom { list $x1 [expr {$y1 - $depth}] $x2 $y1 }
    top    { list $x1 $y2 $x2 [expr {$y2 + $depth}] }
  }
}

# Each macro must match exactly one entry of the plan, and each entry its
# count of macros
proc plan_entry {inst} {
  set found {}
  set index 0
  foreach {master pattern count edge orient} $::target_macros {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [plain_name $inst]]} { lappend found $index }
    incr index
  }
  return $found
}

set counts {}
set unplanned {}
foreach inst $macros {
  set entries [plan_entry $inst]
  if {[llength $entries] != 1} { lappend unplanned [plain_name $inst] }
  foreach entry $entries { dict incr counts $entry }
}
set wrong_count {}
set index 0
set wanted_total 0
foreach {master pattern count edge orient} $target_macros {
  set found [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  if {$found != $count} { lappend wrong_count "$pattern:$found" }
  incr wanted_total $count
  incr index
}
verdict macro/count [expr {[llength $macros] == $wanted_total && ![llength $unplanned] && ![llength $wrong_count]}] \
  "[llength $macros] macros, $wanted_total planned, unplanned: [lrange $unplanned 0 3], miscounted: $wrong_count"

set manufacturing_grid 0.005
set keepouts {}
foreach inst $macros {
  set name [plain_name $inst]
  set box  [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2

  set inside [expr {$x1 >= $core_x1 - 1e-6 && $y1 >= $core_y1 - 1e-6 && $x2 <= $core_x2 + 1e-6 && $y2 <= $core_y2 + 1e-6}]
  lassign [$inst getLocation] lx ly
  set on_grid [expr {fmod([um $lx] + 1e-9, $manufacturing_grid) < 1e-6 && fmod([um $ly] + 1e-9, $manufacturing_grid) < 1e-6}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macro/legal/$name [expr {$inside && $on_grid && $fixed}] \
    [format "at %.3f %.3f %s, inside core %d, on grid %d, fixed %d" [um $lx] [um $ly] [$inst getOrient] $inside $on_grid $fixed]

  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    if {[overlap $box [box_um [$other getBBox]]]} {
      verdict macro/overlap/$name 0 "overlaps [plain_name $other]"
    }
  }

  set edge [pin_edge $inst]
  set expected ""
  set expected_orient ""
  set entries [plan_entry $inst]
  if {[llength $entries] == 1} {
    lassign [lrange $target_macros [expr {5 * [lindex $entries 0]}] end] - - - expected expected_orient
  }
  verdict macro/pins/$name [expr {$edge eq $expected && [$inst getOrient] eq $expected_orient}] \
    "signal pins on the $edge edge ([$inst getOrient]), $expected wanted ($expected_orient)"

  set channel [channel_box $box $edge $target_channel]
  lassign $channel cx1 cy1 cx2 cy2
  set open [expr {$cx1 >= $core_x1 - 1e-6 && $cy1 >= $core_y1 - 1e-6 && $cx2 <= $core_x2 + 1e-6 && $cy2 <= $core_y2 + 1e-6}]
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlap $channel [box_um [$other getBBox]]]} { lappend blocked [plain_name $other] }
  }
  verdict macro/channel/$name [expr {$open && ![llength $blocked]}] \
    "$target_channel um in front of the $edge edge: inside core $open, other macros [llength $blocked]"

  # Hard blockages cover the halo on every side but the pin edge
  set short {}
  foreach side {left bottom right top} {
    if {$side eq $edge} continue
    lassign [channel_box $box $side $target_halo] hx1 hy1 hx2 hy2
    set strip [list [expr {max($hx1, $core_x1)}] [expr {max($hy1, $core_y1)}] \
                    [expr {min($hx2, $core_x2)}] [expr {min($hy2, $core_y2)}]]
    lassign $strip sx1 sy1 sx2 sy2
    if {$sx2 - $sx1 < 0.01 || $sy2 - $sy1 < 0.01} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
      lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
      if {$bx1 <= $sx1 + 0.01 && $by1 <= $sy1 + 0.01 && $bx2 >= $sx2 - 0.01 && $by2 >= $sy2 - 0.01} { set covered 1 }
    }
    if {!$covered} { lappend short $side }
    lappend keepouts $strip
  }
  verdict macro/halo/$name [expr {![llength $short]}] "$target_halo um halo on all but the $edge edge, open on: $short"
  lappend keepouts $box
}

# ============================================================================
# Channels
# ============================================================================

# Boxes of the macros of each plan entry, in the order of the plan
set group_boxes [lrepeat [expr {[llength $target_macros] / 5}] {}]
foreach inst $macros {
  set entries [plan_entry $inst]
  if {[llength $entries] == 1} {
    set index [lindex $entries 0]
    lset group_boxes $index [concat [lindex $group_boxes $index] [list [box_um [$inst getBBox]]]]
  }
}
proc extreme {boxes index how} {
  if {![llength $boxes]} { return [expr {$how eq "min" ? 1e9 : -1e9}] }
  tcl::mathfunc::$how {*}[lmap box $boxes { lindex $box $index }]
}
lassign $group_boxes buffers predictor_top predictor_bottom tap_top tap_bottom
set banks [concat $predictor_top $predictor_bottom $tap_top $tap_bottom]

set corridor [expr {[extreme $banks 0 min] - [extreme $buffers 2 max]}]
verdict channel/corridor [expr {$corridor >= $target_channel - 1e-6}] \
  [format "%.2f um from the burst buffers' pins to the bank stack, at least %.0f" $corridor $target_channel]

# Each lane's channel lies between a row of banks facing north and the
# next row up, which faces south
set lane_channels {}
foreach top $predictor_top {
  set above [lmap box $predictor_bottom { if {[lindex $box 1] < [lindex $top 3]} continue; lindex $box 1 }]
  lappend lane_channels [expr {[llength $above] ? [tcl::mathfunc::min {*}$above] - [lindex $top 3] : 0.0}]
}
set lane_channel [expr {[llength $lane_channels] ? [tcl::mathfunc::min {*}$lane_channels] : 0.0}]
verdict channel/lane [expr {$lane_channel >= $target_channel - 1e-6}] \
  [format "%.2f um between the predictor rows, at least %.0f" $lane_channel $target_channel]

set tap_channel [expr {[extreme $tap_bottom 1 min] - [extreme $tap_top 3 max]}]
verdict channel/tap [expr {$tap_channel >= $target_channel - 1e-6}] \
  [format "%.2f um between the tap rows, at least %.0f" $tap_channel $target_channel]

# The spine is the gap between the two banks of every row
set rows {}
foreach box $banks { dict lappend rows [format %.3f [lindex $box 1]] $box }
set spines {}
foreach y [lsort -real [dict keys $rows]] {
  set ordered [lsort -real -index 0 [dict get $rows $y]]
  if {[llength $ordered] != 2} { lappend spines 0.0; continue }
  lappend spines [expr {[lindex $ordered 1 0] - [lindex $ordered 0 2]}]
}
set spine_width [tcl::mathfunc::min {*}$spines]
verdict channel/spine [expr {$spine_width >= $target_spine - 1e-6 && [llength $spines] == 2 * $lanes + 2}] \
  [format "spine of %s um in the %d bank rows, at least %.0f" [lmap s $spines { format %.2f $s }] [llength $spines] $target_spine]

set north_band [expr {$core_y2 - [extreme $banks 3 max]}]
verdict channel/north_band [expr {$north_band >= $target_north_band - 1e-6}] \
  [format "%.2f um from the bank stack to the north edge of the core, at least %.0f" $north_band $target_north_band]

# ============================================================================
# Keep-outs
# ============================================================================

if {[at_least detailed]} {
  set intruders 0
  set example ""
  foreach cell $cells {
    set box [box_um [$cell getBBox]]
    foreach zone $keepouts {
      if {[overlap $box $zone]} {
        incr intruders
        if {$example eq ""} { set example [plain_name $cell] }
        break
      }
    }
  }
  verdict keepout/halos [expr {$intruders == 0}] "$intruders cells in macros or halos $example"
}

if {[at_least global]} {

  # ECO region: half density, and the arbiter inside it
  set region  [$block findRegion eco_region]
  set arbiter [$block findRegion eco_arbiter]
  if {$region eq "NULL" || $arbiter eq "NULL"} {
    verdict keepout/eco 0 "no ECO region or no arbiter box"
  } else {
    set eco_boxes [lmap box [$region getBoundaries] { box_um $box }]
    set area 0.0
    set region_area 0.0
    foreach eco_box $eco_boxes {
      lassign $eco_box ex1 ey1 ex2 ey2
      set region_area [expr {$region_area + ($ex2 - $ex1) * ($ey2 - $ey1)}]
      foreach cell $cells {
        lassign [box_um [$cell getBBox]] x1 y1 x2 y2
        set wx [expr {min($x2, $ex2) - max($x1, $ex1)}]
        set wy [expr {min($y2, $ey2) - max($y1, $ey1)}]
        if {$wx > 0 && $wy > 0} { set area [expr {$area + $wx * $wy}] }
      }
    }
    set density [expr {$area / $region_area}]
    verdict keepout/eco_density [expr {$density <= $target_eco_density + 1e-6}] \
      [format "ECO region of %d boxes, %.0f um2 at density %.3f" [llength $eco_boxes] $region_area $density]

    set arbiter_cells 0
    set arbiter_out 0
    foreach cell $cells {
      if {![regexp -- $eco_arbiter [plain_name $cell]]} continue
      incr arbiter_cells
      lassign [box_um [$cell getBBox]] x1 y1 x2 y2
      set inside 0
      foreach eco_box $eco_boxes {
        lassign $eco_box ex1 ey1 ex2 ey2
        if {$x1 >= $ex1 - 1e-6 && $x2 <= $ex2 + 1e-6 && $y1 >= $ey1 - 1e-6 && $y2 <= $ey2 + 1e-6} { set inside 1 }
      }
      if {!$inside} { incr arbiter_out }
    }
    verdict keepout/eco_arbiter [expr {$arbiter_cells > 0 && $arbiter_out == 0}] \
      "$arbiter_cells arbiter cells, $arbiter_out outside the ECO region"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc bterm_edge {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      lassign $::die dx1 dy1 dx2 dy2
      set gaps [list left [expr {$x1 - $dx1}] bottom [expr {$y1 - $dy1}] right [expr {$dx2 - $x2}] top [expr {$dy2 - $y2}]]
      return [list [lindex [lsort -real -stride 2 -index 1 $gaps] 0] $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  return {unplaced none 0 0}
}

set ordered [lsort -real -index 0 $tap_top]
set spine_centre [expr {([lindex $ordered 0 2] + [lindex $ordered end 0]) / 2}]

# The demodulator port lies below the burst buffers, the result port along
# the tap channel
set demodulator_top [extreme $buffers 1 min]
set result_span     [list [extreme $tap_top 3 max] [extreme $tap_bottom 1 min]]

set wrong_edge {}
set wrong_layer {}
set far_from_spine {}
set beside_buffers {}
set off_tap_channel {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [bterm_edge $bterm] edge layer x y
  if {[string match burst_* $name] && $y > $demodulator_top} { lappend beside_buffers $name }
  if {[string match result_* $name] && ($y < [lindex $result_span 0] || $y > [lindex $result_span 1])} {
    lappend off_tap_channel $name
  }
  set expected ""
  dict for {pattern side} $target_pin_edges {
    if {$expected eq "" && [string match $pattern $name]} { set expected $side }
  }
  if {$edge ne $expected} { lappend wrong_edge "$name:$edge" }
  if {$layer ni $target_signal_layers} { lappend wrong_layer "$name:$layer" }
  foreach pattern $spine_ports {
    if {[string match $pattern $name] && abs($x - $spine_centre) > 0.5 * $spine_width + $spine_pin_reach + 1e-6} {
      lappend far_from_spine $name
    }
  }
}
verdict pins/edges [expr {![llength $wrong_edge]}] "ports off their edge: [lrange $wrong_edge 0 5]"
verdict pins/layers [expr {![llength $wrong_layer]}] "ports off Metal1 to Metal5: [lrange $wrong_layer 0 5]"
verdict pins/spine [expr {![llength $far_from_spine]}] "clock, reset and scan ports away from the spine: [lrange $far_from_spine 0 5]"
verdict pins/demodulator [expr {![llength $beside_buffers]}] \
  [format "demodulator ports above y %.2f, beside the burst buffers: %s" $demodulator_top [lrange $beside_buffers 0 5]]
verdict pins/result [expr {![llength $off_tap_channel]}] \
  [format "result ports off the tap channel (y %.2f to %.2f): %s" {*}$result_span [lrange $off_tap_channel 0 5]]

# ============================================================================
# Supplies and signal wires
# ============================================================================

set open_supply {}
foreach inst [concat $macros $cells] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $supply_pins} continue
    set net [$iterm getNet]
    set wanted_net [expr {[string match VSS* $pin] ? "VSS" : "VDD"}]
    if {$net eq "NULL" || [$net getName] ne $wanted_net} { lappend open_supply "[plain_name $inst]/$pin" }
  }
}
verdict supply/pins [expr {![llength $open_supply]}] "[llength $open_supply] supply pins off VDD and VSS [lrange $open_supply 0 3]"

# Wires of a routed layout are decoded shape by shape
set high_wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $target_signal_layers} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict wires/layers [expr {![llength $high_wires]}] "signal nets above Metal5: [llength $high_wires]"

# ============================================================================
# Scan
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

proc passes {cell} {
  dict for {pattern pin} $::clock_pass_pins {
    if {[string match $pattern [[$cell getMaster] getName]]} { return $pin }
  }
  return ""
}

# Port behind a pin, through buffers, inverters and clock gates, however
# deep the chain (the derivative's scan enable reached 66 buffers on a
# stitched layout); a loop of them ends the walk with no port
proc root_port {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    lassign [driver_of $net] kind object
    if {$kind eq "bterm"} { return [$object getName] }
    if {$kind ne "iterm"} break
    set pin [passes [$object getInst]]
    if {$pin eq ""} break
    set net [[[$object getInst] findITerm $pin] getNet]
  }
  return ""
}

proc is_flop {inst} { expr {[[$inst getMaster] getName] in [dict values $::scan_masters]} }

proc is_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  lassign [driver_of $net] kind object
  if {$kind ne "iterm"} { return 0 }
  set source [$object getInst]
  if {[is_flop $source]} { return [expr {[root_port [$source findITerm CLK]] ne $clock}] }
  return [string match sg13g2_tie* [[$source getMaster] getName]]
}

# Cells that repair may put on a chain: buffers, delay cells and inverters
proc chain_cell {cell} {
  set master [[$cell getMaster] getName]
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*} {
    if {[string match $pattern $master]} { return [string match sg13g2_inv_* $master] }
  }
  return -1
}

# The scan data pins on a net, looking through chain cells, each with the
# number of inversions on the way
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[is_flop $cell] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
      lappend found [list $cell $inversions]
    } elseif {[set inverts [chain_cell $cell]] >= 0} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$inversions + $inverts}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port {inversions 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list 1 $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[set inverts [chain_cell $cell]] < 0} continue
    foreach out [$cell getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [reaches_port [$out getNet] $port [expr {$inversions + $inverts}]]
        if {[lindex $found 0]} { return $found }
      }
    }
  }
  return {0 0}
}

if {[at_least stitched]} {
  set flops {}
  set plain 0
  foreach inst $cells {
    if {[is_flop $inst]} { lappend flops $inst }
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} { incr plain }
  }
  verdict scan/replaced [expr {$plain == 0}] "[llength $flops] scan flops, $plain plain flops"

  set in_chain {}
  dict for {clock numbers} $target_chains {
    foreach number $numbers {
      set port_in  "$scan_in_port\[$number\]"
      set port_out "$scan_out_port\[$number\]"
      set bterm [$block findBTerm $port_in]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set chain {}
      set problem ""
      set inversions 0
      while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "broken after [llength $chain] flops"; break }
        lassign [reaches_port $net $port_out] found inverted
        if {$found} { incr inversions $inverted; break }
        set next [scan_loads $net]
        if {[llength $next] != 1} { set problem "[llength $next] scan loads after [llength $chain] flops"; break }
        lassign [lindex $next 0] flop inverted
        incr inversions $inverted
        if {[dict exists $in_chain $flop]} { set problem "[plain_name $flop] stitched twice"; break }
        dict set in_chain $flop $number
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
      }
      if {$inversions % 2} { append problem " inverting" }
      set mixed 0
      foreach flop $chain {
        if {[root_port [$flop findITerm CLK]] ne $clock} { incr mixed }
      }
      set last_first [expr {[llength $chain] && [is_first_stage [lindex $chain end] $clock]}]
      verdict scan/chain/$number [expr {$problem eq "" && [llength $chain] > 0 && $mixed == 0 && !$last_first}] \
        "[llength $chain] flops on $clock, $mixed on other clocks, ends on a first stage $last_first $problem"
    }
  }
  verdict scan/coverage [expr {[dict size $in_chain] == [llength $flops]}] \
    "[dict size $in_chain] of [llength $flops] scan flops in a chain"

  # Every scan enable pin hangs on the scan_en port
  set loose 0
  foreach inst $cells {
    set iterm [$inst findITerm $scan_enable_pin]
    if {$iterm eq "NULL"} continue
    if {[root_port $iterm] ne $scan_enable_port} { incr loose }
  }
  verdict scan/enable [expr {$loose == 0}] "$loose scan enable pins not driven from $scan_enable_port"
}

if {[at_least detailed]} {
  # The scan enable tree: no net of it drives more than the fan-out limit
  set worst 0
  set nets 0
  set pending [list [[$block findBTerm $scan_enable_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]] || [string match sg13g2_inv_* [[$cell getMaster] getName]]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  verdict scan/enable_tree [expr {$worst <= $target_fanout && $nets > 1}] \
    "$nets nets in the scan enable tree, largest fan-out $worst"
}

# ============================================================================
# Spare cells
# ============================================================================

# Each spare input hangs on a tie cell of its own cluster, eight at most to
# a tie cell, and every spare stands fixed where the floorplan put it. A
# metal-only revision uses some of them: CHECK_SPARES_USED names how many
# cells may have inputs off the ties.
set spare_used_allowed [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : 0}]
lassign $tie_low tie_master tie_pin
set spare_drivers {}
set spare_clusters {}
set spare_unfixed 0
set spare_loose 0
set spare_used {}
set spare_tie_worst 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^spare_([0-9]+)_} $name - cluster]} continue
  dict set spare_clusters $cluster 1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr spare_unfixed }
  set master [[$inst getMaster] getName]
  if {$master eq $tie_master} {
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net ne "NULL"} {
      set spare_tie_worst [expr {max($spare_tie_worst, [llength [$net getITerms]] - 1)}]
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr spare_loose
      continue
    }
    set driver "-"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
    }
    dict incr spare_drivers $driver
    if {![string match "spare_${cluster}_low_*" [plain_name $net]]} { dict set spare_used $name 1 }
  }
}
set driver_list [join [lmap {cell count} $spare_drivers {format "%s %d" $cell $count}] ", "]
verdict spares/clusters [expr {[dict size $spare_clusters] > 0 && $spare_unfixed == 0}] \
  "[dict size $spare_clusters] clusters, $spare_unfixed spare cells not fixed"
verdict spares/inputs [expr {$spare_loose == 0 && [dict size $spare_used] <= $spare_used_allowed}] \
  "inputs driven by $driver_list; $spare_loose unconnected; [dict size $spare_used] cells in use ([join [dict keys $spare_used] { }]) of $spare_used_allowed allowed"
verdict spares/ties [expr {$spare_tie_worst <= $target_fanout}] \
  "largest fan-out of a spare tie cell $spare_tie_worst, limit $target_fanout"

# A spare that reaches into a fence stands wholly inside it, as a member
# of its group, and none stands in the ECO's regions
set fence_groups {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} { dict set fence_groups [[$group getRegion] getName] [$group getName] }
}
set spare_astray {}
foreach inst [$block getInsts] {
  if {![string match spare_* [plain_name $inst]]} continue
  set box [$inst getBBox]
  set own [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  foreach region [$block getRegions] {
    set name [$region getName]
    set group [expr {[dict exists $fence_groups $name] ? [dict get $fence_groups $name] : ""}]
    foreach fence [$region getBoundaries] {
      if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]
          || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} continue
      set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
      if {[string match eco_* $name] || !$inside || $group eq "" || $own ne $group} {
        dict set spare_astray [plain_name $inst] $name
      }
    }
  }
}
verdict spares/fences [expr {[dict size $spare_astray] == 0}] \
  "[dict size $spare_astray] spare cells across a fence's edge, outside its group or in the ECO region[join [lmap {name group} [lrange $spare_astray 0 11] {format " %s (%s)" $name $group}] ,]"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "LAYOUT CHECK FAILED: $failures failures in $::env(CHECK_DEF)"
  exit 1
}
puts "LAYOUT CHECK PASSED: $::env(CHECK_DEF)"
