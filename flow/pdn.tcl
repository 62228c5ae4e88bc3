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


check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_pdn
