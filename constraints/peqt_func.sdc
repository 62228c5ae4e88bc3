# ----------------------------------------------------------------------------
# peqt_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period   8.474
set fabric_period 10.000

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name hclk     -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]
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

# Scan shift is off in functional mode, so the scan muxes pass D
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the synchronized resets reach the registers
set_case_analysis 0 [get_ports test_mode]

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

# Demodulator port (core_clk)
set demodulator_inputs  [get_ports {burst_valid burst_data[*] burst_tag[*]}]
set demodulator_outputs [get_ports burst_ready]
set_input_delay  {*}$core_outside -max 5.5 $demodulator_inputs
set_input_delay  {*}$core_outside -min 0.0 $demodulator_inputs
set_output_delay {*}$core_outside -max 5.5 $demodulator_outputs
set_output_delay {*}$core_outside -min 0.0 $demodulator_outputs

# Result port (core_clk)
set result_inputs  [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_tag[*] result_last}]
set_input_delay  {*}$core_outside -max 3.8 $result_inputs
set_input_delay  {*}$core_outside -min 0.0 $result_inputs
set_output_delay {*}$core_outside -max 3.8 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AHB-Lite slave and interrupt (hclk)
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                               ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay  {*}$fabric_outside -max 5.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 5.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Test inputs, scan ports by the clock of their chain
set core_test_inputs    [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_test_inputs  [get_ports {scan_in[8] scan_in[9]}]
set core_test_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_test_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_outside   -max 5.5 $core_test_inputs
set_input_delay  {*}$core_outside   -min 0.0 $core_test_inputs
set_input_delay  {*}$fabric_outside -max 5.5 $fabric_test_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $fabric_test_inputs
set_output_delay {*}$core_outside   -max 5.5 $core_test_outputs
set_output_delay {*}$core_outside   -min 0.0 $core_test_outputs
set_output_delay {*}$fabric_outside -max 5.5 $fabric_test_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_test_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# The reset inputs assert asynchronously and are released through the two
# stages of peqt_reset_sync. Their paths are bounded to one core period
# instead of a clocked check, and have no hold check.
#
# Their input delay counts from the clock port itself, not from the mean
# arrival at the registers. The bound below ignores the capture clock's
# latency; a launch counted from the registers' mean arrival would add the
# tree's insertion delay to the arrival, so that the recovery slack at the
# synchronizers fell one for one with the tree's latency. Counted from the
# clock port, the bound ignores both trees, and the budget is the
# specification's reset input budget of 5.5 ns from the clock pin.
set reset_inputs [get_ports {core_rst_n hresetn}]
set_input_delay -clock core_clk -max 5.5 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports core_rst_n]
set_input_delay -clock hclk     -max 5.5 [get_ports hresetn]
set_input_delay -clock hclk     -min 0.0 [get_ports hresetn]
set_max_delay 8.474 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ============================================================================
# Crossings between core_clk and hclk
# ============================================================================

# The clocks are asynchronous. Every crossing ends in a synchronizer or in
# data held stable by a synchronized handshake, so each direction is bounded
# to one core period, ignoring the trees, and has no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
