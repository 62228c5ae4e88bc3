# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/route_open.tcl

set view      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
if {$view ni {abstract netlist parasitics constraints model}} {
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
# Parasitics
# ============================================================================

# Nominal wires. The corners' files are made from this one by scaling its
# capacitance.
if {$view eq "parasitics"} {
  read_db $flow_dir/12_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/$design_top.nominal.spef
}

# ============================================================================
# Constraints of a mode
# ============================================================================

# Both corners are loaded, so that each port budget takes the register
# nearest the mean clock arrival at both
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

  foreach corner {slow fast} {
    puts [format "Timing %-11s setup %8.3f  hold %8.3f" ${mode}_$corner \
      [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
  }
  write_sdc -mode $mode $views_dir/$design_top.$mode.sdc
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
