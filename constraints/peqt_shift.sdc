# ----------------------------------------------------------------------------
# peqt_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period 40.000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk     -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Derates and design rules
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is held during shift, so every scan flop takes SCD
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the synchronized resets inactive while the chains shift
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset inputs released during shift, so the first
# stages of peqt_reset_sync shift like any other flop
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

set tester_budget 16.0

# Ports on core_clk, scan chains 0 to 7 among them
set core_inputs  [get_ports {core_rst_n scan_en test_mode burst_valid burst_data[*] burst_tag[*] result_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7]}]
set core_outputs [get_ports {burst_ready result_valid result_data[*] result_tag[*] result_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $tester_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0            $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0            $core_outputs

# Ports on hclk, scan chains 8 and 9 among them
set fabric_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                               ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[8] scan_in[9]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[8] scan_out[9]}]
set_input_delay  {*}$fabric_outside -max $tester_budget $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0            $fabric_inputs
set_output_delay {*}$fabric_outside -max $tester_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0            $fabric_outputs

# ============================================================================
# Crossings between core_clk and hclk
# ============================================================================

# No chain mixes the clocks, but the functional crossings into D pins are
# still timed with scan enable held. They keep the functional bound of one
# core period and no hold check, as the tester runs the clocks apart.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
