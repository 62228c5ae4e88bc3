# ----------------------------------------------------------------------------
# droute.tcl    Fill, detailed route, antenna rounds, routed timing
# ----------------------------------------------------------------------------

source flow/route_open.tcl

open_route_stage 10_groute
run_hook droute
set ::clock_tree_built 1
read_route_constraints
add_sram_hold_margin
routing_layers

lassign $antenna_diode diode_master diode_pin

# ============================================================================
# Fill
# ============================================================================

# Fill cells go in before routing, where they are clean. Decap cells are
# left out, as they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

set route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $flow_dir/11_droute.drc -verbose 1]
detailed_route {*}$route_options

# Each round repairs what antenna violations the route left and routes the
# changed nets again. The fill makes way for the diodes and comes back.
# The first round after the detailed route also gives diodes to gates whose
# ratio meets the rules by less than the margin, which only the global
# route's repair had kept in hand before: a lane 0 gain bank read bit's
# Metal3 run reached 199.39 against 200 on the stricter deck (run r33).
# Rounds run again after the routed repair, whose new wires can break the
# rules too.
proc antenna_rounds {within_margin} {
  global flow_dir antenna_rounds diode_master antenna_margin fill_cells route_options
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $flow_dir/11_droute.antenna]
    puts "Antenna: round $round, $violations violations"
    if {$violations == 0 && (!$within_margin || $round > 1)} break
    remove_fillers
    if {$violations == 0} {
      set diodes [repair_antennas $diode_master -ratio_margin $antenna_margin -diode_only]
      puts "Antenna: [llength $diodes] diodes for ratios within the margin"
      if {[llength $diodes] == 0} {
        filler_placement $fill_cells
        global_connect
        break
      }
    } else {
      repair_antennas $diode_master -ratio_margin $antenna_margin
    }
    join_strip_groups
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
}
antenna_rounds 1

# ============================================================================
# Routed timing
# ============================================================================

# Each scene is timed on the extracted wires at its sign-off corner. The
# repair rounds run only while some scene misses.
define_process_corner -ext_model_index 0 X
time_at_signoff_corners extraction
report_scenes "after detailed route"
run_hook droute_timing
antenna_rounds 0

# Ends that hold repair leaves short get a delay cell in front of the
# load pin alone, where the pin has setup slack to spare at every scene.
# The repair had left a scan data pin of a tap bank register 0.013 ns short
# at the fast corner in the derivative (run r48), as the launching
# register's net reaches the arbiter's border and is kept whole.
proc pad_hold_misses {margin} {
  global route_scenes hold_delay_cells dont_use_cells
  set ends {}
  foreach {scene mode corner} $route_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100 \
                    -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  set padded 0
  unset_dont_use $hold_delay_cells
  foreach end [dict keys $ends] {
    set setup 1e30
    foreach {scene mode corner} $route_scenes {
      foreach path [find_timing_paths -path_delay max -scenes $scene -to [get_pins $end] -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
    }
    if {$setup < 1.0} {
      puts "Hold: [format %.3f $setup] ns of setup slack at $end, not padded"
      continue
    }

    # The arbiter's border nets are kept whole for the ECO. A pad in front
    # of a load outside the arbiter leaves the net on the arbiter's port as
    # it was, so the net is opened for that one edit.
    set iterm [[ord::get_db_block] findITerm $end]
    set net [$iterm getNet]
    set kept [expr {[$net isDoNotTouch] && ![regexp -- $::eco_arbiter [string map {\\ {}} [[$iterm getInst] getName]]]}]
    if {$kept} { $net setDoNotTouch 0 }
    set name hold_pad_$padded
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [get_pins $end] \
      -buffer_name $name -net_name ${name}_net
    if {$kept} { $net setDoNotTouch 1 }
    incr padded
  }
  set_dont_use $dont_use_cells
  puts "Hold: $padded of [dict size $ends] ends short of the margin padded at the load pin"
  return $padded
}

# Ends that the repair rounds leave short of hold are padded at the load
# pin, placed and routed alone, and timed again
if {![route_timing_met]} {
  remove_fillers
  global_route -start_incremental
  set padded [pad_hold_misses 0.0]
  join_strip_groups
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  if {$padded} {
    detailed_route {*}$route_options
    time_at_signoff_corners extraction
    report_scenes "after hold padding"
  }
}

# The routed repair takes the fill out to place its edits and leaves it
# out, which opened NWell and pSD gaps between the cells (DRC NW.b and
# pSD.b at sign-off, run r27). Fill has no signal pins, so it goes back
# without a further route.
filler_placement $fill_cells
global_connect

time_at_signoff_corners extraction
file copy -force $flow_dir/parasitics/extraction.spef $flow_dir/11_droute.spef
report_scenes "after routed repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set file [open $flow_dir/11_droute.timing w]
puts $file "# generated by flow/droute.tcl: worst slack and total negative slack (ns) on extracted wires"
puts $file [format "%-11s %8s %9s %8s %9s" scene setup tns hold tns]
foreach {scene mode corner} $route_scenes {
  puts $file [format "%-11s %8.3f %9.3f %8.3f %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $file

# ============================================================================
# Final counts
# ============================================================================

set violations [check_antennas -report_file $flow_dir/11_droute.antenna]
puts "Antenna: $violations violations after routing"
detailed_route -check_only -output_drc $flow_dir/11_droute.drc
check_placement -verbose

save_stage 11_droute
