# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/route_open.tcl

set view      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
if {$view ni {abstract netlist constraints timing model}} {
  error "views: no view named $view"
}
set libraries [dict create \
  slow [concat $slow_cell_lib $slow_macro_libs] \
  fast [concat $fast_cell_lib $fast_macro_libs]]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# ============================================================================
# Abstract
# ============================================================================

# Every routing layer is blocked over the whole die, and the supply pins
# are the TopMetal1 straps of the core grid
if {$view eq "abstract"} {
  read_db $flow_dir/12_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
}

# ============================================================================
# Netlists
# ============================================================================

# Fill cells have no signal pins and stay in the supply netlist alone
if {$view eq "netlist"} {
  read_db $flow_dir/12_final.odb
  write_verilog -remove_cells $fill_cells $views_dir/$design_top.v
  write_verilog -include_pwr_gnd $views_dir/$design_top.pg.v
}

# ============================================================================
# Constraints of a mode
# ============================================================================

# Both corners are loaded, so that each port budget takes the register
# nearest the mean clock arrival at both. No slack is read here, because a
# session with several corners can mix their delays.
if {$view eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  foreach lib [concat {*}[dict values $libraries]] { read_liberty $lib }
  read_db $flow_dir/12_final.odb
  foreach corner {slow fast} {
    read_spef -name $corner $views_dir/$design_top.$corner.spef
  }

  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef $corner
  }
  set ::clock_tree_built 1
  read_sdc -mode $mode $::env(VIEWS_SDC)
  set written $views_dir/$design_top.$mode.sdc
  write_sdc -mode $mode $written

  # The writer names the slow library in every driving cell, which a session
  # of the fast corner cannot find, so the cell is left to each corner's own
  set file [open $written]
  set text [read $file]
  close $file
  set text [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
  if {[regexp -line {^set_driving_cell .*-library } $text]} {
    error "views: a driving cell in $written still names its library"
  }
  set file [open $written w]
  puts -nonewline $file $text
  close $file
}

# ============================================================================
# Timing of a mode and corner
# ============================================================================

# The delivered netlist, parasitics and constraints of one mode, with only
# the corner's libraries loaded, as sign-off times each corner. The
# parasitics are read again after the constraints, because a load that they
# set misses the nets that were reduced before it.
if {$view eq "timing"} {
  set mode   $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  foreach lib [dict get $libraries $corner] { read_liberty $lib }
  read_verilog $views_dir/$design_top.v
  link_design $design_top
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  puts [format "Timing %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
  report_checks -path_delay max -format full_clock_expanded -digits 4
  report_checks -path_delay min -format full_clock_expanded -digits 4
}

# ============================================================================
# Timing model of a corner
# ============================================================================

# Each corner is modelled in a session of its own, with only its libraries
# and parasitics loaded, as sign-off times it. The constraints come without
# driving cells, so that the arcs start at the ports and the drivers of the
# top are counted once, there.
if {$view eq "model"} {
  set corner $::env(VIEWS_CORNER)
  foreach lib [dict get $libraries $corner] { read_liberty $lib }
  read_db $flow_dir/12_final.odb
  read_spef $views_dir/$design_top.$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $views_dir/$design_top.$corner.spef

  puts [format "Timing func_%-6s setup %8.3f  hold %8.3f" $corner [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name ${design_top}_func_$corner -cell_name $design_top \
    $views_dir/$design_top.func.$corner.lib

  # The model writer drops exceptions that name -to, which the crossing
  # bounds do, so a port path between the clocks would be modelled without
  # its bound. The ends of port paths are counted for each pair of clocks,
  # and the pairs that cross must have none.
  set ports [concat [all_inputs] [all_outputs]]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      foreach delay {max min} {
        set ends [find_timing_paths -from $launch -through $ports -to $capture -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
        puts [format "Port path ends %-8s to %-8s %s %5d" [get_name $launch] [get_name $capture] $delay [llength $ends]]
        if {$launch ne $capture && [llength $ends]} {
          report_checks -from $launch -through $ports -to $capture -path_delay $delay -group_path_count 20
        }
      }
    }
  }
}
