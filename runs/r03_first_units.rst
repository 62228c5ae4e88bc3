..
   ----------------------------------------------------------------------------
   r03_first_units.rst    First placement of the units
   ----------------------------------------------------------------------------

=========================================
Runs r03 to r05: first units
=========================================

Synthesis of the first units gave 43,916 cells, 6,096 of them registers, and
1.956 mm2 with the macros, against about 31,000 cells in the plan. The core
came out at 2412 x 1599 um. Three changes took the functional setup slack
from -0.811 ns to 0.643 ns.

1 Arbiter held far from its readers (r03)
==========================================

The tap arbiter is combinational, so in a flat netlist its cells had no name
to be found by. Synthesis now keeps the arbiter's border and writes its cells
under its path. They were then held in one ECO box that spanned both bank
columns (1007 um), and its outputs ran across the tap channel on small cells.

::

  u_tapstore.init_busy/Q (sg13g2_sdfrbpq_1)           0.145 pF  0.754   0.829
  u_tapstore.u_arbiter._059_/Y (sg13g2_nand4_1)       0.121 pF  2.162   5.451
  u_trainer.u_compound.word[1]/D                                          -0.811 (VIOLATED)

The ECO region is now three boxes of the tap channel's height: one around the
control pins of each column of tap banks and one at the spine, which holds
the arbiter.

2 Read registers set beside the macro (r04)
============================================

The registers that take the read data were set west of their macros, one of
them at x = -15 um, outside the die. The pin edge was found by comparing pin
and macro boxes with a tolerance of 1 database unit, where 1 um was meant.
With the tolerance in microns they stand in front of their pins, and in run
r06 the worst read path has 0.97 ns of slack.

3 Repair after legalization (r05)
=================================

Setup repair ended at 0.17 ns on the global placement, but legalization
moved the cells that repair had left on blockages, by up to 120 um, and the
slack fell to -0.558 ns on a lane multiplier.

::

  rebuffer11396/Y (sg13g2_inv_1)      0.121 pF  0.631   1.238
  remap17317/Y (sg13g2_a21oi_1)       0.126 pF  1.635   2.839
  u_trainer.g_lane[0].u_lane.product_ii[33]/D                -0.558 (VIOLATED)

The detailed placement stage now repairs design rules and setup once more on
the legal places and legalizes again.

4 Result
========

The figures of the three runs are listed below.

===========================  ==========  ==========  ==========
Figure                       r03         r04         r05
===========================  ==========  ==========  ==========
Setup WNS, func (ns)         -0.811      -0.558      0.643
Setup TNS, func (ns)         -8.150      -3.686      0.000
Setup WNS, shift (ns)        5.421       5.635       5.649
Max legalization move (um)   329         120         120, then 0
===========================  ==========  ==========  ==========

Hold at the SRAM data inputs stayed at -0.71 ns in all three. That is the
macros' own hold time of about 1.0 ns against ideal clocks, and is left to
hold repair after the clock tree.
