# ----------------------------------------------------------------------------
# settings.tcl    Flow settings, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set design_top     peqt
set func_sdc       constraints/peqt_func.sdc
set shift_sdc      constraints/peqt_shift.sdc

# Cells come from the flow's platform, as sign-off takes them. The SRAM
# views come from the kit's own folder, since the platform's copies of the
# single-port views give A_DOUT a limit of 6.4e-14 pF where the kit has 0.064.
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_settings    $platform_dir/setRC.tcl

set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set macro_lefs      {}
set slow_macro_libs {}
set fast_macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs      $sram_dir/lef/$master.lef
  lappend slow_macro_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_macro_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Cells
set site_name      CoreSite
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}

# Kept out of synthesis and repair. Scan flops come in by swap, delay cells
# only through hold repair, and dfrbp_2 stays out as the platform bars it.
set dont_use_cells {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dl*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_antennanp
  sg13g2_decap*
  sg13g2_fill*
}

# Plain flop to scan flop, pin for pin plus SCD and SCE
set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Layers
set signal_layers         Metal1-Metal5
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal4

# Global-route capacity kept back for detailed routing. Metal3 keeps back
# 40%: with 50% the banks' and the regressor's horizontal wires into the
# spine's west mouth in the tap channel left one track over (run r12).
set route_adjustments {
  Metal2  0.65
  Metal3  0.40
  Metal4  0.15
  Metal5  0.15
}

# ============================================================================
# Synthesis
# ============================================================================

set lanes          1
set synth_effort   medium

# The tap arbiter is the target of a functional ECO, and the tap store of
# the first metal-only fix: both keep their borders, so that the nets on
# their ports (the store's previous_accept and clear_grant among them) are
# nets of the routed netlist, and the ECO proofs splice them (design
# review DR-33)
set keep_modules   {peqt_tap_arbiter peqt_tapstore}

# ============================================================================
# Floorplan
# ============================================================================

# Core area is the std-cell area with scan flops plus the macros, over the
# planned utilization. The die is 3:2. The core sits 10 um inside it,
# rounded up to whole sites at the sides and whole rows at top and bottom.
set core_utilization  0.53
set die_aspect        1.5
set core_margin_x     10.08
set core_margin_y     11.34

# Die width and height frozen with the RTL, from the one-lane trial
# synthesis. The floorplan derives the outline again at every run and
# stops if the netlist would now need a larger core.
set frozen_die        {2183.04 1455.30}

# West column: the burst buffers turned, one above the other and flush with
# the north and west edges of the core, pins east into the corridor. The
# rows left below them take the demodulator port.
set buffer_master     RM_IHPSG13_2P_512x32_c2_bm_bist
set buffer_south      {g_buffer\[0\].*u_burst_buffer}
set buffer_north      {g_buffer\[1\].*u_burst_buffer}
set buffer_gap        10.0
set corridor_width    80.0

# Bank stack: two banks a row, flush with the east edge of the core, with
# the spine between them. The spine takes the width that the column and the
# corridor leave, and must keep at least spine_least for the loop wires.
# Rows are listed from the south edge with the space below each, where
# "rest" is the height that the other rows and the north band leave.
set spine_least       180.0
set north_band        34.02
set macro_halo        10.0

# Rows stop this far from every macro edge, the pin edges included. At
# 1 um the cells' N-wells came within the kit's 2.2 um of the SRAMs'
# buried N-layer and 1.8 um of their wells (DRC NBL.d and NW.b1, run r11).
set row_clearance     3.0

set bank_rows {
  {predictor_south    0.0  north  RM_IHPSG13_1P_64x64_c2_bm_bist   {u_gain_bank}     {u_equalizer_bank}}
  {predictor_north   rest  south  RM_IHPSG13_1P_64x64_c2_bm_bist   {u_forward_bank}  {u_backward_bank}}
  {tap_south         20.0  north  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[0\].*u_tap_bank}  {g_bank\[1\].*u_tap_bank}}
  {tap_north        170.0  south  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[2\].*u_tap_bank}  {g_bank\[3\].*u_tap_bank}}
}
set lane_rows         {predictor_south predictor_north}
set tap_rows          {tap_south tap_north}

# Tap channel region at half density around the control pins of the tap
# banks, which holds the arbiter
set eco_margin        40.0
set eco_arbiter       {u_tapstore\.u_arbiter}

# Spare clusters on a grid over every standard-cell row, fences included,
# none in a keep-out, a blocked row or the ECO region, and one beside that
# region. Every input is tied low, eight to a tie cell (the fan-out limit).
# No flop: it would need a clock leaf and a scan chain to pass the checks.
set spare_pitch       150.0
set spare_tie_fanout  8
set spare_cluster {
  nand2  sg13g2_nand2_1    2
  nor2   sg13g2_nor2_1     2
  and2   sg13g2_and2_2     2
  or2    sg13g2_or2_1      2
  inv    sg13g2_inv_2      2
  mux2   sg13g2_mux2_1     1
  xor2   sg13g2_xor2_1     1
  diode  sg13g2_antennanp  1
}

# Pins: demodulator on the west edge below the burst buffers, result on
# the east edge along the tap channel, fabric and test on the north edge
set demodulator_pins  {burst_*}
set result_pins       {result_*}
set fabric_pins       {ahb_* irq}
set spine_pins        {core_clk hclk core_rst_n hresetn scan_en test_mode scan_in* scan_out*}
set spine_pin_reach   60.0

# ============================================================================
# Power grid
# ============================================================================

set power_net           VDD
set ground_net          VSS

# Core grid: rails and the TopMetal1 straps that are the pins. Metal5
# straps stay over the macros, as in the core they stopped the rails' via
# stacks in the spine and corridor (PDN-0179).
set rail_width          0.44
set core_top_width      4.00
set core_top_pitch      100.00
set core_top_offset     25.00

# Cuts across each via stack from a rail up to a TopMetal1 strap. A full
# stack is as wide as the strap (ten cuts), and its pads on Metal2 to
# Metal5 closed off vertical routing tracks at every rail under every strap
# (run r11). A rail's share of the current needs one cut; two are kept.
set core_via_columns    2

# Each rail reaches every other strap of its net, the next rail of the net
# the straps between, so that each strap column keeps half of the stacks
# and their pads. Each rail is still fed every 200 um.
set core_stack_stagger  1

# Macro grids reach just past the macro, not over its placement halo, so
# that the rails beside it keep their vias
set macro_grid_halo     0.5

# Bank rows: Metal5 stripes across the upright Metal4 supply pins
set bank_masters        {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set bank_metal5_width   1.80
set bank_metal5_pitch   16.00
set bank_metal5_offset  4.00

# Burst buffers lie turned, so their Metal4 supply pins run east-west and
# meet the TopMetal1 straps of the core grid directly
set buffer_masters      {RM_IHPSG13_2P_512x32_c2_bm_bist}

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port  scan_en
set scan_data_pin     SCD
set scan_enable_pin   SCE
set scan_in_port      scan_in
set scan_out_port     scan_out

# Chains by clock, numbered as the scan ports; no chain mixes clocks
set scan_chains {
  core_clk  {0 1 2 3 4 5 6 7}
  hclk      {8 9}
}

# Cells that pass the clock on to the registers, with their clock input
set clock_pass_pins {
  sg13g2_slgcp_1  CLK
  sg13g2_buf_*    A
  sg13g2_inv_*    A
}

# Chains are ordered in bands of this height, alternating in direction
set stitch_band       60.0

# ============================================================================
# Placement
# ============================================================================

set place_density     0.60
set place_seed        1

# Read registers of the macros are set at their pins before placement, in
# two staggered rows or columns this far from the pin edge
set pin_register_gap  1.0

# Ports whose nets placement and repair leave whole, for the metal-only
# fix's gate (instance path, module, port)
set kept_ports        {u_tapstore peqt_tapstore previous_accept}

# Loads of a kept net beyond which placement leaves it to repair's buffers
set border_fanout     7

# ============================================================================
# Repair
# ============================================================================

set port_buffer       sg13g2_buf_2
set slew_margin       10
set cap_margin        10
set setup_margin      0.05
