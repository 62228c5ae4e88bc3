# ----------------------------------------------------------------------------
# settings_route.tcl    Settings of the clock tree and routing stages
# ----------------------------------------------------------------------------

# ============================================================================
# Corners and modes
# ============================================================================

# Every stage from the clock tree on times both modes at both corners
set route_scenes {
  func_slow   func   slow
  func_fast   func   fast
  shift_slow  shift  slow
  shift_fast  shift  fast
}

# ============================================================================
# Clock tree
# ============================================================================

# Trunk down the spine from the clock pin, with one tap for each channel
# of the stack, north to south. Regions west of the stack take a branch
# from the tap nearest to them in y.
set clock_root_port          core_clk
set fabric_clock_port        hclk
set clock_gate_cell          sg13g2_slgcp_1
set clock_gate_output        GCLK
set sram_clock_pins          {A_CLK B_CLK}

set clock_trunk_regions      {north_band tap_channel lane_channel}
set clock_west_regions       {corridor west_column}

set clock_trunk_buffer       sg13g2_buf_16
set clock_branch_buffer      sg13g2_buf_8
set clock_delay_buffer       sg13g2_buf_4
set clock_sram_buffer        sg13g2_buf_8
set clock_sram_pin_buffer    sg13g2_buf_4
set clock_buffer_pattern     sg13g2_buf_*
set clock_inverter_pattern   sg13g2_inv_*
set data_buffer_pattern      sg13g2_buf_*

# Leaves may hold 8 sinks, the fan-out limit of the library. The tree
# takes one leaf size. At 6, so that a later change could add two flops to
# any leaf of the tap channel, the tree had 896 leaves for 4,544 sinks and
# 1,098 buffers at one lane; at 8 it has 608 and 810, for 0.2 mW less clock
# power (placement of run r32). The ECO stage hangs its flops on the
# nearest leaf of the tap channel that still has room.
set clock_leaf_sinks         8
set clock_tap_sinks          8
set clock_tap_region         tap_channel
set clock_max_skew           0.15

# Every SRAM clock pin runs ahead of its pin registers at the slow corner.
# The chain to the pin is first taken to cost the given delay, and gets a
# repeater at every given length. An SRAM data pin holds 0.37 ns after its
# clock at the fast corner, where the advance shrinks with the corner's
# delays and the derates: at 0.90 ns the banks that came out 0.88 to
# 0.92 ns ahead kept their write registers 0.27 ns ahead there, and 106
# data pins missed the hold margin at the tree stage; at 1.00 ns five do
# (floorplan document, section 9.10). The derivative keeps 0.90 ns.
set sram_clock_advance       1.00
set sram_advance_least       0.60
set sram_advance_most        1.20
set sram_advance_step        0.10
set sram_buffer_delay        0.25
set clock_repeater_spacing   350.0

# Every register is clocked this much later than the tree builder left
# it, as the lane's own gated tree is too short for the lane banks' advance
set clock_register_delay     0.60

# ============================================================================
# Repair after the clock tree
# ============================================================================

# Every repair from the tree on sees sign-off's corners: the capacitance
# of the nominal estimate or extraction is scaled by these factors at the
# slow and fast corners, as sign-off scales its own extraction.
set corner_capacitance       {slow 1.12 fast 0.88}

# Setup is repaired to a small margin, which covers the nets that a repair
# changes and the estimate then times at nominal. Hold has a margin
# everywhere, into the SRAMs as well: the extra 0.05 ns that their clock pins
# had as hold uncertainty (0.10 ns in all) put 235 of their data pins under
# the margin at the clock tree stage, where 40 are without it (placement of
# run r32), and the routed repair rounds time them again on extracted
# wires. The margin is given as hold uncertainty on their clock pins over
# that of the constraints.
set route_setup_margin       0.05
set hold_margin              0.05
set sram_hold_margin         0.05
set hold_uncertainty         0.05

# Cells that hold repair alone may take
set hold_delay_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ============================================================================
# Global route
# ============================================================================

# SRAM pins and the gates they drive have no antenna values in the views,
# so each gets a diode before routing
set antenna_diode            {sg13g2_antennanp A}
set tie_pattern              sg13g2_tie*
set antenna_margin           10

# Margins of the design-rule repair on the global routes, in percent
set groute_slew_margin       10
set groute_cap_margin        10

# Rounds against overflow, run to the end rather than stopped early
set groute_iterations        100

# Regions where overflow must be zero
set clean_regions            {lane_channel tap_channel spine corridor}

# ============================================================================
# Detailed route
# ============================================================================

# Signals stay on Metal1 to Metal5, as TopMetal1 holds the supply pins and
# TopMetal2 is left to the chip
set route_bottom_layer       Metal1
set route_top_layer          Metal5
set antenna_rounds           3
set routed_repair_rounds     2

# Routed repair times the extracted wires as sign-off does (within 5 ps), so
# its hold margin is smaller. At the full margin the derivative's one round
# padded 884 ends that met hold by under 0.05 ns, after a worst of -0.010 ns
# at the fast corner, and its new wires broke the antenna rules on 19 nets
# (run r35).
set routed_hold_margin       0.02

# Cells on paths with more setup slack than this are made smaller on the
# routed database, for power and area. On the one-lane layout of run r35 it
# took 7,855 um2 of cells, and setup slack went from +0.669 to +0.300 ns
# once the changed cells were routed again (run r38).
set routed_recovery_margin   0.30

set extraction_rules         $platform_dir/rcx_patterns.rules
set fill_cells               {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Antenna margin
# ============================================================================

# The router's checker and the kit's deck take a gate as protected by any
# driver on its net, even one that only a higher metal joins, so the
# antenna rounds of the route leave such gates alone. The antenna stage
# runs the strict deck on the routed layout and gives every gate input at
# or above this metal ratio a diode beside its cell, in the fill of the
# nearest row, within the given reach of the pin. The margin lies 20 under
# the kit's limit of 200, and 10 under the 190 that the final layouts
# are held to, for the wires that later routing changes near a gate. With
# the spare clusters in the rows, gates among the SRAM pin registers found
# no fill run for a diode within 10 um (run r48), so the reach is 20 um.
set antenna_strict_margin    180
set antenna_strict_rounds    3
set antenna_diode_reach      20.0

# ============================================================================
# Final
# ============================================================================

# The GDS takes the kit's cell and SRAM layouts. The SRAM layouts hold
# empty placeholder cells of the bit array, which are allowed.
set layer_map                $platform_dir/sg13g2.map
set cell_gds                 $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds                [lmap master $macro_masters { string cat $sram_dir/gds/ $master .gds }]
set gds_allow_empty          {^RM_IHPSG13_\dP_BITKIT_16x2_}

set picture_layers_file      $platform_dir/sg13g2.lyp
set picture_width            1400
