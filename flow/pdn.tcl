# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of the core and the macros
# ----------------------------------------------------------------------------

source flow/open.tcl

read_views
read_db $flow_dir/2_floorplan.odb
run_hook pdn

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $core_top_width \
  -pitch $core_top_pitch -offset $core_top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $core_via_columns

# ============================================================================
# Macro grids
# ============================================================================

define_pdn_grid -macro -name bank_grid -cells $bank_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid bank_grid -layer Metal5 -width $bank_metal5_width \
  -pitch $bank_metal5_pitch -offset $bank_metal5_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name buffer_grid -cells $buffer_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid buffer_grid -layers {Metal4 TopMetal1}

pdngen

# ============================================================================
# Staggered rail stacks
# ============================================================================

# A stack is every via and pad shape of a rail's crossing with a TopMetal1
# strap, away from the macros, whose grids stay whole
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc over_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# Stacks are grouped by the rail piece they feed, so that a piece between
# two macros keeps at least one
set removed 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set pieces {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer ""
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer eq "Metal1"} {
        lappend pieces [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        continue
      }
      if {$layer ni {"" Metal2 Metal3 Metal4 Metal5}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[over_macro $x $y]} continue
      dict lappend shapes [list $x $y] $sbox
    }
  }
  set rails [lsort -integer -unique [lmap piece $pieces { lindex $piece 2 }]]
  set groups {}
  dict for {place boxes} $shapes {
    lassign $place x y
    foreach piece $pieces {
      lassign $piece x1 x2 rail_y
      if {abs($rail_y - $y) <= 1 && $x >= $x1 && $x <= $x2} {
        dict lappend groups [list $x1 $rail_y] [list $x $place]
        break
      }
    }
  }
  dict for {group members} $groups {
    set xs [lsort -integer -unique [lmap member $members { lindex $member 0 }]]
    if {[llength $xs] < 2} continue
    set row [lsearch -exact $rails [lindex $group 1]]
    foreach member $members {
      lassign $member x place
      if {([lsearch -exact $xs $x] + $row) % 2 != $core_stack_stagger} continue
      foreach sbox [dict get $shapes $place] {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "Power grid: $removed rail stack shapes left out on alternate straps"

# ============================================================================
# Regions without rail stacks
# ============================================================================

# Regions of the plan that the settings name lose their rail stacks, as
# they hold no cells, or next to none, that draw on them
if {![info exists stackless_regions]} {
  set stackless_regions {}
}
set boxes {}
set file [open $flow_dir/2_floorplan.regions]
foreach line [split [read $file] \n] {
  lassign $line name x1 y1 x2 y2
  if {$name ni $stackless_regions} continue
  lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * [$block getDbUnitsPerMicron])} }]
}
close $file
if {[llength $boxes] != [llength $stackless_regions]} {
  error "pdn: [llength $boxes] of the regions '$stackless_regions' found in $flow_dir/2_floorplan.regions"
}

set removed 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "Power grid: $removed rail stack shapes left out in [llength $boxes] regions"


check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_pdn
