# ----------------------------------------------------------------------------
# settings.tcl    Flow settings of the two-lane derivative, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set design_top     peqt2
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

# Global-route capacity kept back for detailed routing, less than at one
# lane on Metal2 and Metal3. At the one lane's 65% and 40% the wires that
# cross the lane 0 north and lane 1 south rows at the spine's west end left
# 1 to 3 tracks over on 25 edges there (run r22). Lane 0's wires east
# along its channel left one track over at the via column of a TopMetal1
# strap beside the spine with Metal2 at 55% (run r24), and three with
# Metal3 at 35% too (run r25), so Metal5 keeps back 10%.
set route_adjustments {
  Metal2  0.55
  Metal3  0.35
  Metal4  0.15
  Metal5  0.10
}

# ============================================================================
# Synthesis
# ============================================================================

set lanes          2
set synth_effort   medium

# The tap arbiter is the target of a functional ECO. The units between the
# lanes keep their borders too, so that every one of their cells carries
# the unit's path and the floorplan can hold them in the strip (run r15:
# with their registers alone held there, their gates stood in the lane
# channels and filled them to 60%). The tap store keeps its border for the
# first metal-only fix, as at one lane (design review DR-33).
set keep_modules   {peqt_tap_arbiter peqt_tapstore peqt_scalar peqt_sequencer peqt_regressor}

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

# Die width and height frozen from the derivative's synthesis, once the
# placement and global route of run r26 met. The floorplan derives the
# outline again at every run and stops if the netlist would now need a
# larger core.
set frozen_die        {2415.84 1610.28}

# West column: the burst buffers turned, one above the other and flush with
# the north and west edges of the core, pins east into the corridor. The
# rows left below them take the demodulator port.
set buffer_master     RM_IHPSG13_2P_512x32_c2_bm_bist
set buffer_south      {g_buffer\[0\].*u_burst_buffer}
set buffer_north      {g_buffer\[1\].*u_burst_buffer}
set buffer_gap        10.0

# The corridor takes twice the tracks of the nets along it, as those from
# the north buffer to the regressor cross the lane 1 south row there
set corridor_width    145.0

# Bank stack: two banks a row, flush with the east edge of the core, with
# the spine between them. The spine takes the width that the column and the
# corridor leave, and must keep at least spine_least for the busiest of its
# crossings, the lane 1 south row. Rows are listed from the south edge with
# the space below each. The two lane channels share what the other rows
# and the north band leave ("rest"). The space below the lane 1 south row
# is the scalar strip with the halos of the two rows' backs.
set spine_least       455.0
set north_band        34.02
set macro_halo        10.0

# Rows stop this far from every macro edge, the pin edges included. At
# 1 um the cells' N-wells came within the kit's 2.2 um of the SRAMs'
# buried N-layer and 1.8 um of their wells (DRC NBL.d and NW.b1, run r11).
set row_clearance     3.0

set bank_rows {
  {lane_0_south     0.0  north  RM_IHPSG13_1P_64x64_c2_bm_bist   {g_lane\[0\].*u_gain_bank}     {g_lane\[0\].*u_equalizer_bank}}
  {lane_0_north    rest  south  RM_IHPSG13_1P_64x64_c2_bm_bist   {g_lane\[0\].*u_forward_bank}  {g_lane\[0\].*u_backward_bank}}
  {lane_1_south   300.0  north  RM_IHPSG13_1P_64x64_c2_bm_bist   {g_lane\[1\].*u_gain_bank}     {g_lane\[1\].*u_equalizer_bank}}
  {lane_1_north    rest  south  RM_IHPSG13_1P_64x64_c2_bm_bist   {g_lane\[1\].*u_forward_bank}  {g_lane\[1\].*u_backward_bank}}
  {tap_south       20.0  north  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[0\].*u_tap_bank}      {g_bank\[1\].*u_tap_bank}}
  {tap_north      170.0  south  RM_IHPSG13_1P_512x64_c2_bm_bist  {g_bank\[2\].*u_tap_bank}      {g_bank\[3\].*u_tap_bank}}
}

# Cell keep-out in the channel at both corners of each slot's pin-side
# mouth, width and depth. Wires along a channel turn into the slot there,
# past the last pins of the bank, and the cells at the corner took tracks
# that they needed (run r45).
set slot_mouth_keepout {36.0 60.0}

set lane_channels {
  lane_0_channel  {lane_0_south lane_0_north}
  lane_1_channel  {lane_1_south lane_1_north}
}
set tap_rows          {tap_south tap_north}

# The units between the lanes are held in fences in the strip: the
# regressor west of the spine, nearest the burst buffers, and the scalar
# unit and the sequencer across the spine, so that the loop's wires to both
# lanes go through it. Their fence stops short of the core's east edge,
# where their wires to the lanes crossed the rows outside the spine (run
# r20).
set strip_rows        {scalar_strip {lane_0_north lane_1_south}}
set strip_groups {
  regressor  {west {spine_west -100.0}}  {{^u_trainer\.u_regressor\.}}
  scalar     {{spine_west -100.0} {east -150.0}}  {{^u_trainer\.u_scalar\.} {^u_trainer\.u_sequencer\.}}
}

# Reach of the tap channel's spine mouth on either side of the spine
set mouth_reach       60.0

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

# Regions that lose their rail stacks: the west mouths of the two slots
# from the lane channels to the scalar strip, and the west 36 um of those
# slots. A lane's wires from its west banks turn into the slot there, and
# the stacks of the TopMetal1 straps 24 and 26 um either side of the slot's
# edge cut their tracks (runs r24 and r45). No cell stands in a mouth, next
# to none in a slot, and each rail piece keeps the stacks of its other
# straps.
set stackless_regions   {mouth_lane_0_north_west mouth_lane_1_south_west slot_lane_0_north_west slot_lane_1_south_west}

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

# The core reset reaches every register of the core clock. Its network gets
# a tree of buffers, eight loads a buffer, before repair. The 1,024 leaves
# drive eight reset pins each within a few rows, which the smaller buffer
# does within the slew limit: the recovery had 2.5 ns to spare with the
# buf_4 leaves of release 1.1, which took 5,600 um2 more.
set reset_tree_drivers          {{^u_core_reset_sync\.synced}}
set reset_tree_fanout           8
set reset_tree_leaf_buffer      sg13g2_buf_2
set reset_tree_buffer           sg13g2_buf_16
set reset_tree_inverter         sg13g2_inv_16
set reset_tree_buffer_pattern   sg13g2_buf_*
set reset_tree_inverter_pattern sg13g2_inv_*
set slew_margin       10
set cap_margin        10
set setup_margin      0.05
