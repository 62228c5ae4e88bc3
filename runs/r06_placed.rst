..
   ----------------------------------------------------------------------------
   r06_placed.rst    Placed design of the revised units
   ----------------------------------------------------------------------------

=========================================
Run r06: placed design
=========================================

This run is the flow as committed, on the revised units: 41,401 cells after
synthesis, 5,945 of them registers, and 49,190 cells after scan, repair and
placement. It was built from empty folders by ``make flow`` in 67 s, and
``make ci-flow`` alone took 35 s.

1 Outline
=========

The outline follows from the synthesized area, as listed below.

==================================  ====================
Figure                              Value
==================================  ====================
Standard cells, synthesized         620,683 um2
Added by the scan flops             86,293 um2
Macros                              1,305,623 um2
Core                                2395.68 x 1587.60 um
Die                                 2415.84 x 1610.28 um
Die ratio                           1.5003
Cells and macros over the core      0.545
Corridor beside the buffers         146 um
North band                          160 um
==================================  ====================

2 Timing
========

Both modes meet setup at the slow corner on estimated wires with ideal
clocks. The worst endpoints of each group are listed below.

==============  ===============================================================  ==========
Mode, group     Endpoint                                                         Slack (ns)
==============  ===============================================================  ==========
func, core_clk  ``u_trainer.g_lane[0].u_lane.product_real[36]/D``                0.148
func, core_clk  ``u_trainer.g_lane[0].u_lane.product_real[30]/D``                0.208
func, core_clk  ``g_buffer[0].u_burst_buffer.read_data[12]/D`` (read path)       0.971
func, core_clk  ``u_tapstore.g_bank[3].u_tap_bank.read_data[16]/D`` (read path)  1.125
func, hclk      ``u_ahb.hrdata[28]/D``                                           1.709
func, bounds    ``u_core_regs.access_read_data[3]/D`` (crossing)                 3.336
func, async     ``u_trainer.u_scalar.u_multiplier.partial_high[24]/RESET_B``     1.179
shift           worst of all groups                                              3.336
==============  ===============================================================  ==========

The worst path is inside a lane's complex multiplier, between its input and
output registers. A small gate drives a long wire there:

::

  u_trainer.g_lane[0].u_lane.operand_b_imag[2]/Q (sg13g2_sdfrbpq_2)           0.397
  rebuffer4253/Y (sg13g2_inv_8)                 0.129 pF   0.117   0.104   2.132
  _65212_/Y (sg13g2_a22oi_1)                    0.118 pF   1.538   1.205   3.337
  u_trainer.g_lane[0].u_lane.product_real[36]/D                                0.148 (MET)

The multiplier's cells are spread along the lane channel. The units place
no long path of their own at this stage: every path meets with ideal clocks.

Hold fails only at the SRAM data inputs, which need about 1.0 ns against
ideal clocks:

::

  u_tapstore.g_bank[1].u_tap_bank.u_sram/A_DIN[37] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.004    0.287   -0.717 (VIOLATED)

Into register data pins, hold has 0.35 ns in hand. The SRAM inputs are left to
hold repair after the clock tree, with delay cells and a margin.

3 Density and congestion
========================

The table below gives the cell density of each region of the plan over its
free area, and the global-route edges over the adjusted capacity (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15). All overflow is within the real
tracks.

=================  ========  ========  =======  ===========  ==========  ==========
Region             Width     Height    Density  Over edges   Overflow    Worst use
=================  ========  ========  =======  ===========  ==========  ==========
lane_1_channel       1679.5     230.5    40.4%          124         137        140%
scalar_strip         1679.5     151.1    31.5%           88         257        200%
lane_0_channel       1679.5     230.5    54.2%          223         308        175%
tap_channel          1679.5     152.6    47.0%          250         339        150%
north_band           1679.5     160.2     9.0%            0           0          \-
west_column           716.2     880.7    22.3%           54          61        122%
capture_channel       120.1     706.9    40.3%            0           0          \-
corridor              146.5     706.9     0.9%            0           0          \-
spine                 110.2    1427.4    22.5%          335        1203        200%
eco_west              112.4     151.2    33.4%            0           0          \-
eco_east              112.4     151.2    18.0%            0           0          \-
eco_spine             110.2     151.2     4.1%            2           2         92%
=================  ========  ========  =======  ===========  ==========  ==========

The spine takes 1,203 of the 2,028 tracks of overflow. Between the bank rows
it is the only way north and south on Metal2 and Metal4, and the corridor in
the west column carries almost nothing (0.9% density, no overflow). Metal2 is
the fullest layer (31% of its adjusted capacity, 1,215 tracks over). Run r07
tries a wider spine. The north band and the corridor are nearly empty, since
the rows take fixed heights and the north band takes what the outline leaves.

4 Scan and checks
=================

All 5,945 flops are scan flops in 10 chains: 8 of 730 or 731 flops on
``core_clk`` and 2 of 51 on ``hclk``, none mixing clocks and none ending on a
synchronizer's first stage. The scan enable reaches every scan flop and clock
gate through a tree of 1,531 nets with a largest fan-out of 8. The layout
check, both modes' constraint checks and the two bad-input tests pass. The
sign-off command's early run on ``build/flow/8_detail.def`` passed lock,
constrained, exceptions and sdc (SIGNOFF PARTIAL, 33 s).

5 Pictures
==========

The placement is shown first, with the ECO boxes shaded in the tap channel,
and then the power grid. Both pictures were drawn by ``make flow-pictures``
and reduced to 16 colours for this record.

.. image:: r06_placement.png
.. image:: r06_grid.png

6 Unchecked
===========

No clock tree, routing, extraction or drop analysis has been run, so clock
skew, routed congestion, DRC, antennas and IR drop are open. The platform's
Liberty limit on A_DOUT (run r02) is still seen by sign-off.
