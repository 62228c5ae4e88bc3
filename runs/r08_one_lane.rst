..
   ----------------------------------------------------------------------------
   r08_one_lane.rst    Floorplan of the one-lane design
   ----------------------------------------------------------------------------

=========================================
Run r08: one lane
=========================================

The block now has one lane. Synthesis gave 30,665 cells, 4,646 of them
registers, and 10 macros, where the two-lane runs had 41,033 cells and 14
macros. The floorplan of run r06 no longer fits, and this run is the first
on its successor. It was built from the synthesis on by ``make flow`` in
23 s, and reached 35,977 cells after scan, repair and placement.

1 Cause
=======

The core follows the synthesized area and shrank from 2395.68 x 1587.60 um
to 2162.88 x 1432.62 um. The old plan put the two burst buffers side by side
around the capture channel, with the bank stack of 1679 um from x = 648 um,
which needs 2327 um of width.

::

  Outline: cells 468995 um2, scan 67438 um2, macros 1103666 um2
  Outline: core 2162.88 x 1432.62 um, die 2183.04 x 1455.30 um

2 Fix
=====

The burst buffers now stand one above the other in a west column 219.77 um
wide, both turned with their pins east, and their pin channel is the
corridor to the bank stack. The stack has four rows: the predictor banks
below and above the lane channel, and the tap banks below and above the tap
channel. The lane channel takes the height that the other rows and the north
band leave, and the spine the width that the column and the corridor leave.
The floorplan stops if the spine comes out under 180 um. The derivation of
the outline and of every width is in the floorplan document (sections 2 and
5).

The layout check now holds its own list of the 10 macros with their counts,
pin edges and orientations, measures the corridor, the spine in each row,
both channels and the north band, and checks that the demodulator port lies
below the buffers and the result port along the tap channel. Each new
verdict was seen to fail on a copy of the placed layout made bad for it (a
bank renamed, a bank mirrored, the buffers moved 50 um east, the tap rows
moved 100 um together, the north tap row moved 30 um up, one port moved). A
copy with the spine narrowed by 120 um is now refused in
``make ci-floorplan-check`` beside the flipped bank. The region report also
counts the registers of each unit in each region.

3 Result
========

The figures of run r06 (two lanes) and of this run are listed below.

===================================  ======================  ======================
Figure                               r06                     r08
===================================  ======================  ======================
Cells after synthesis                41,401                  30,665
Core                                 2395.68 x 1587.60 um    2162.88 x 1432.62 um
Die ratio                            1.5003                  1.5001
Cells and macros over the core       0.545                   0.543
Corridor                             146 um                  80.23 um
Spine                                110 um                  293.60 um
North band                           160 um                  35.46 um
Setup WNS, func (ns)                 0.148                   0.639
Setup WNS, shift (ns)                3.336                   4.591
Hold WNS, func (ns)                  -0.717                  -0.714
Overflow (tracks)                    2,028                   2
Standard-cell area (um2)             767,023                 577,768
===================================  ======================  ======================

The worst setup path on ``core_clk`` lies inside the scalar unit, which
synthesis already gave 0.146 ns of slack on the same endpoint. The read
paths of the macros, the lane's multiplier and the crossings all have more.

::

  Startpoint: u_trainer.u_scalar.post_second[9]$_DFF_PP0_
  Endpoint: u_trainer.u_scalar.diverged$_DFFE_PP0P_
  u_trainer.u_scalar.diverged$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.866    7.227    0.639 (MET)
  u_ahb.hrdata[28]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)                 9.340    7.979    1.361 (MET)

In the shift mode the core clock has 19.9 ns of slack and the worst group is
the crossing bound, at 4.591 ns. Hold fails only at the SRAM data inputs, as
in run r06, and is left to hold repair after the clock tree.

4 Density and congestion
========================

The density of each region over its free area and the global-route edges
over the adjusted capacity are listed below. The region ``north_fabric`` is
the part of the north band under the AHB pins.

=================  ========  ========  =======  ===========  ==========  ==========
Region             Width     Height    Density  Over edges   Overflow    Worst use
=================  ========  ========  =======  ===========  ==========  ==========
lane_channel         1862.9     691.6    34.6%            1           1        106%
tap_channel          1862.9     171.5    30.9%            1           1        105%
north_band           1862.9      35.5    12.6%            0           0          \-
north_fabric          724.5      35.5    23.6%            0           0          \-
west_column           219.8    1432.6     2.8%            0           0          \-
corridor               80.2    1432.6    21.3%            0           0          \-
spine                 293.6    1397.2    18.9%            0           0          \-
eco_west              112.4     166.3    32.3%            0           0          \-
eco_east              112.4     166.3    13.2%            0           0          \-
eco_spine             293.6     166.3     1.5%            0           0          \-
=================  ========  ========  =======  ===========  ==========  ==========

The registers of each unit fall into the regions as listed below.

=================  =========  ==================================================
Region             Registers  Units, by registers
=================  =========  ==================================================
lane_channel            3260  lane 1205, scalar 999, regressor 890, sequencer 116
tap_channel             1060  tapstore 709, core_regs 176, compound 65, regressor 64
north_band                91  ahb 82, core_regs 5, core_reset_sync 2, fabric_reset_sync 2
corridor                 235  capture 169, burst_buffer 64, tapstore 1, lane 1
spine                    801  regressor 496, lane 242, scalar 59, tapstore 4
=================  =========  ==================================================

The placer keeps the regressor at the spine beside the lane and the scalar
unit, and the core registers in the tap channel beside the tap store, so the
plan assigns them there. The corridor is held at the 80 um of the buffers'
pin channel, which is more than capture and the read registers need, so its
density is 21%. The AHB slave fills a quarter of the band under its pins,
with 82 of its 100 registers. The other 18 sit in the tap channel beside the
core registers. Capture sits along the corridor from y = 72 um to
722 um (core), nearer the buffers' write pins than the demodulator pins.

206 nets span predictor row N and tap row S after placement, against 222
from the unit ports, and 120 span tap row N. The 2 tracks of overflow lie in
the tap channel near the west banks' east ends and in the lane channel.

5 Scan and checks
=================

All 4,646 flops are scan flops in 10 chains, 8 of 568 flops on ``core_clk``
and 2 of 51 on ``hclk``. The scan enable tree has 1,096 nets with a largest
fan-out of 8. The ECO region has 3 boxes of 86,217 um2 at density 0.107, with
all 76 arbiter cells inside. ``make ci-flow``, ``make ci-floorplan-check``
and ``make ci-constraints-check-bad`` pass, and the sign-off command's early
run on ``build/flow/6_stitch.def`` passed lock, constrained, exceptions and
sdc (SIGNOFF PARTIAL, 21 s).

6 Picture
=========

The placement is shown below, drawn by ``make flow-pictures``, with the ECO
boxes shaded in the tap channel.

.. image:: r08_placement.png

7 Unchecked
===========

No clock tree, routing, extraction or drop analysis has been run, as in run
r06. The farthest data pins of the west banks lie 928 um from the middle of
the spine, where section 10 of the specification allows for hops of up to
800 um. The paths that start there meet timing at placement with ideal
clocks.
