# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters placed on a grid
# ----------------------------------------------------------------------------

# Sourced by the floorplan stage once the outline, keep-outs, fences and the
# ECO region stand, and before global placement. Coordinates are in um of
# the die unless a name says core.

# ============================================================================
# Free area
# ============================================================================

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ix1 >= $ox1 - 1e-6 && $ix2 <= $ox2 + 1e-6 && $iy1 >= $oy1 - 1e-6 && $iy2 <= $oy2 + 1e-6}
}

# Every blockage keeps spares out, the soft ones in the spine slots too
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}
foreach entry $placed_macros {
  lappend keepouts [box_um [[lindex $entry 0] getBBox]]
}

# The ECO region keeps its room for the placement ECO
set eco_keepouts {}
foreach box [[$block findRegion eco_region] getBoundaries] {
  lappend eco_keepouts [box_um $box]
}
lappend keepouts {*}$eco_keepouts

set spare_rows {}
foreach row [$block getRows] {
  lappend spare_rows [concat [box_um [$row getBBox]] [$row getOrient]]
}

# Fences that a cluster joins when it stands inside one
set spare_fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [$group getName] eq "eco_arbiter"} continue
  foreach box [$region getBoundaries] {
    lappend spare_fences $group [box_um $box]
  }
}

# ============================================================================
# Cluster
# ============================================================================

set cluster_cells {}
set cluster_width 0.0
foreach {kind master count} $spare_cluster {
  set width [um [[$db findMaster $master] getWidth]]
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster_cells ${kind}_$k $master $width
    set cluster_width [expr {$cluster_width + $width}]
  }
}

# Inputs of the gates and the diode, eight to a tie cell
set cluster_inputs 0
foreach {name master width} $cluster_cells {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr cluster_inputs }
  }
}
set cluster_ties [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
lassign $tie_low tie_master tie_pin
set tie_width [um [[$db findMaster $tie_master] getWidth]]
set cluster_width [expr {$cluster_width + $cluster_ties * $tie_width}]

# ============================================================================
# Sites
# ============================================================================

set taken {}

# The run of cells starting at x in the row that holds y, on a site,
# clear of every keep-out and of the clusters placed so far
proc spare_site {x y} {
  foreach row $::spare_rows {
    lassign $row rx1 ry1 rx2 ry2 orient
    if {$y < $ry1 || $y >= $ry2} continue
    set x1 [expr {$rx1 + [snap_down [expr {$x - $rx1}] $::site_width]}]
    if {$x1 < $rx1 || $x1 + $::cluster_width > $rx2 + 1e-6} continue
    set box [list $x1 $ry1 [expr {$x1 + $::cluster_width}] $ry2]
    foreach keepout [concat $::keepouts $::taken] {
      if {[overlaps $box $keepout]} { return {} }
    }
    # A run across a fence's edge would join no group
    foreach {fence fence_box} $::spare_fences {
      if {[overlaps $box $fence_box] && ![contains $fence_box $box]} { return {} }
    }
    return [concat $box $orient]
  }
  return {}
}

# The nearest free site to a point, searched outwards a site and a row at
# a time
proc spare_near {x y reach} {
  set best {}
  set best_distance 1e30
  for {set dy 0.0} {$dy <= $reach} {set dy [expr {$dy + $::row_height}]} {
    if {$dy > $best_distance} break
    foreach sy [list [expr {$y - $dy}] [expr {$y + $dy}]] {
      for {set dx 0.0} {$dx <= $reach} {set dx [expr {$dx + 4 * $::site_width}]} {
        if {hypot($dx, $dy) >= $best_distance} break
        foreach sx [list [expr {$x - $dx - $::cluster_width / 2}] [expr {$x + $dx - $::cluster_width / 2}]] {
          set box [spare_site $sx $sy]
          if {[llength $box] == 0} continue
          set distance [expr {hypot(([lindex $box 0] + [lindex $box 2]) / 2 - $x, ([lindex $box 1] + [lindex $box 3]) / 2 - $y)}]
          if {$distance < $best_distance} {
            set best $box
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# ============================================================================
# Placement
# ============================================================================

set spare_list {}

proc place_cluster {box} {
  set number [format %03d [llength $::spare_list]]
  lassign $box x y - - orient
  set box [lrange $box 0 3]

  set group {}
  foreach {fence fence_box} $::spare_fences {
    lassign $fence_box fx1 fy1 fx2 fy2
    if {[lindex $box 0] >= $fx1 - 1e-6 && [lindex $box 2] <= $fx2 + 1e-6 && $y >= $fy1 - 1e-6 && [lindex $box 3] <= $fy2 + 1e-6} {
      set group $fence
    }
  }

  set cells {}
  for {set k 0} {$k < $::cluster_ties} {incr k} {
    lappend cells ${number}_tie_$k $::tie_master $::tie_width
  }
  foreach {name master width} $::cluster_cells {
    lappend cells ${number}_$name $master $width
  }
  set loads {}
  set insts {}
  foreach {name master width} $cells {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_$name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend insts $inst
    if {$group ne ""} { $group addInst $inst }
    set x [expr {$x + $width}]
    if {$master eq $::tie_master} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
  }

  # Eight inputs to each tie cell, in the order of the run
  for {set k 0} {$k < $::cluster_ties} {incr k} {
    set net [odb::dbNet_create $::block spare_${number}_low_$k]
    [[$::block findInst spare_${number}_tie_$k] findITerm $::tie_pin] connect $net
    foreach iterm [lrange $loads [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  # Repair, the clock tree and the placement ECO leave the spares alone
  foreach inst $insts {
    $inst setDoNotTouch 1
  }

  lappend ::taken $box
  lappend ::spare_list [list spare_$number $box [expr {$group eq "" ? "-" : [$group getName]}]]
}

# A grid over the core, each point taking the nearest free site within a
# third of the pitch
set half [expr {$spare_pitch / 2.0}]
for {set y [expr {$core_margin_y + $half}]} {$y < $core_margin_y + $core_height} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_margin_x + $half}]} {$x < $core_margin_x + $core_width} {set x [expr {$x + $spare_pitch}]} {
    set box [spare_near $x $y [expr {$spare_pitch / 3.0}]]
    if {[llength $box]} { place_cluster $box }
  }
}

# One beside the ECO region, nearest the middle of the arbiter's box
lassign [lindex $eco_keepouts end] x1 y1 x2 y2
set box [spare_near [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $spare_pitch]
if {[llength $box] == 0} {
  error "spares: no free site within [format %.0f $spare_pitch] um of the ECO region"
}
place_cluster $box

# ============================================================================
# Report
# ============================================================================

set cluster_area 0.0
foreach {name master width} $cluster_cells {
  set cluster_area [expr {$cluster_area + $width * $row_height}]
}
set cluster_area [expr {$cluster_area + $cluster_ties * $tie_width * $row_height}]
set cluster_count [llength $spare_list]
set file [open $flow_dir/2_floorplan.spares w]
puts $file "# generated by flow/spares.tcl: cluster x1 y1 x2 y2 (um of the die) fence"
puts $file [format "# %d clusters of %d cells (%d ties), %.2f um2 each, %.2f um2 in all" \
  $cluster_count [expr {[llength $cluster_cells] / 3 + $cluster_ties}] $cluster_ties $cluster_area \
  [expr {$cluster_count * $cluster_area}]]
foreach entry $spare_list {
  lassign $entry name box fence
  puts $file [format "%-10s %9.2f %9.2f %9.2f %9.2f %s" $name {*}$box $fence]
}
close $file
puts [format "Spares: %d clusters of %d cells, %.2f um2 each, %.2f um2 in all" $cluster_count \
  [expr {[llength $cluster_cells] / 3 + $cluster_ties}] $cluster_area [expr {$cluster_count * $cluster_area}]]
