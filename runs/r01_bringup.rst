..
   ----------------------------------------------------------------------------
   r01_bringup.rst    Flow bring-up on stand-in units
   ----------------------------------------------------------------------------

=========================================
Run r01: bring-up on stand-in units
=========================================

The flow was first run end to end on stand-in units, which held the SRAM
wrappers at their instance paths and some registered arithmetic, 35,931 cells
in all. Four faults were found and mended before the units arrived.

1 Power grid channels
=====================

With Metal5 straps in the core grid, the grid builder could not join the
rails in the spine and in the corridor to TopMetal1, because the stacked vias
from Metal1 to TopMetal1 met Metal5 straps of the other net there.

::

  [WARNING PDN-0178] Remaining channel (1418.8800, 14.9000) - (1508.6400, 30.4600) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

Metal5 straps were kept to the macro grids of the bank rows, where they cross
the upright Metal4 supply pins, and the core grid has rails and TopMetal1
straps only. Every supply pin of cells and macros is now connected.

2 Rails on the macros
=====================

Rows were cut with an uneven halo (10 um on backs and ends, none on the pin
edge), which left a rail half over the pin edge of each bank and, on the
turned burst buffers, cut 10 um of rows in front of the pins. Every macro now
has an even halo of 1 um, which only keeps the rails off it, and the 10 um
halos on backs and ends are placement blockages.

3 ECO region
============

The tap arbiter's registers were put into a placement group, but the scan
swap rebuilt each flop under its own name and out of the group, so the
arbiter landed outside the region. The swap now keeps each flop's group and
place. A partial blockage of 50% was also emptied by legalization (density
0.000), so the region is held at half density by blocking every other row.

4 Reset bound in shift mode
===========================

In shift mode the reset inputs have the tester's 16 ns input delay, which
the 8.474 ns bound from the port cannot meet.

::

  u_core_reset_sync.synced/RESET_B (sg13g2_sdfrbpq_1)    8.212   16.230   -8.019 (VIOLATED)

The tester holds both resets released during shift, so the shift constraints
now hold them by case analysis and have no reset bound.

5 Result
========

The figures before and after these changes are listed below.

=================  ======================  ======================
Figure             First run               After the changes
=================  ======================  ======================
Setup WNS (func)   -0.989 ns               -0.347 ns
Setup WNS (shift)  -8.019 ns               3.099 ns
Max displacement   367 um                  286 um
Layout check       failed (ECO arbiter)    passed
=================  ======================  ======================

The remaining miss was the SRAM read path, taken up in run r02.
