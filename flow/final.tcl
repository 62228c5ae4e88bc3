# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and figures
# ----------------------------------------------------------------------------

source flow/route_open.tcl

open_route_stage 11_antenna
run_hook final

global_connect
check_placement -verbose
report_design_area
report_wire_length -summary
puts "Antenna: [check_antennas] violations"

write_verilog $flow_dir/12_final.v
save_stage 12_final
