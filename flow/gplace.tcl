# ----------------------------------------------------------------------------
# gplace.tcl    Global placement
# ----------------------------------------------------------------------------

source flow/open.tcl

open_stage 4_scan
free_scan_enable
run_hook gplace
# Every border net stays whole through placement, whose timing-driven
# passes resize and remove cells: left open there, the derivative's
# u_tapstore._0477_ (init_busy, eight loads) lost its driving inverter and
# the ECO stage found no net for the arbiter's input (run r48). Repair
# opens the nets that need buffering for their fan-out.
keep_borders placement 0

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Read registers at the macro pins
# ============================================================================

# The SRAM read takes most of the core period, so the register that takes
# each read bit stands at its pin and the placer works around it
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round($pin_register_gap * $dbu)}]

proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }

set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || [[$load getMTerm] getName] ne "D"} continue
      set pin   [$iterm getBBox]
      set width [[$cell getMaster] getWidth]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set step  [expr {$index % 2}]
      if {[$pin yMin] >= [$box yMax] - $dbu} {
        set x [snap [expr {$pin_x - $width / 2}] $site_width]
        set y [snap [expr {[$box yMax] + $gap + $row_height * (1 + $step)}] $row_height]
      } elseif {[$pin yMax] <= [$box yMin] + $dbu} {
        set x [snap [expr {$pin_x - $width / 2}] $site_width]
        set y [snap [expr {[$box yMin] - $gap - $row_height * (2 + $step)}] $row_height]
      } elseif {[$pin xMin] >= [$box xMax] - $dbu} {
        set x [snap [expr {[$box xMax] + $gap + $site_width + $step * ($width + $site_width)}] $site_width]
        set y [snap $pin_y $row_height]
      } else {
        set x [snap [expr {[$box xMin] - $gap - $site_width - $width - $step * ($width + $site_width)}] $site_width]
        set y [snap $pin_y $row_height]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend held $cell
      incr index
    }
  }
}
puts "Placement: [llength $held] read registers set at their macro pins"

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach cell $held { $cell setPlacementStatus PLACED }

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_gplace
