..
   ----------------------------------------------------------------------------
   floorplan.rst    Floorplan of the one-lane trainer
   ----------------------------------------------------------------------------

=========================================
Bonnethead-PEQT trainer: floorplan
=========================================

1 Design
========

The block is built with one lane and 10 SRAM macros. The two burst buffers
stand turned in a west column, with their pins facing east into the
corridor. East of the corridor, the bank stack holds the four predictor banks
of lane 0 and the four tap banks in four rows of two banks each, with the
spine between the two banks of every row. The predictor rows face the lane
channel between them, which holds the lane, the scalar unit, the sequencer
and the regressor, so the turnaround loop between the lane and the scalar
unit stays inside one channel. The tap rows face the tap channel, which holds
the tap store, compounding and the core registers. The AHB slave lies in a
narrow north band under its pins.

All coordinates below are in the core, whose lower left corner lies at
(10.08, 11.34) um in the die.

2 Outline
=========

The core area is the synthesized standard-cell area, counted with scan
flops, plus the macro area, divided by the utilization of 0.53. The figures
of the one-lane trial synthesis (30,665 cells, 4,646 of them registers) are
listed below.

==========================================  ==============
Figure                                      Value
==========================================  ==============
Standard cells, synthesized                 468,995 um2
Scan flops over plain flops, 4,646 x 14.52  67,438 um2
Macros, 2 buffers and 8 banks               1,103,666 um2
Sum                                         1,640,099 um2
Core area wanted, sum / 0.53                3,094,526 um2
==========================================  ==============

The die is a 3:2 rectangle and the core lies inside it by 10.08 um (21 sites)
at the sides and 11.34 um (3 rows) at top and bottom, which is 10 um rounded
up to the site and row grid. For a die height H the core area is
(1.5 H - 20.16)(H - 22.68), which gives H = 1454.3 um for the wanted area.
The core height is then rounded up to whole rows, and the core width to
whole sites, as listed below.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Core height                                 1432.62 um (379 rows of 3.78)
Die height                                  1455.30 um
Core width, 1.5 x 1455.30 - 20.16, rounded  2162.88 um (4506 sites of 0.48)
Die width                                   2183.04 um
Die ratio                                   1.5001
Core area                                   3.099 mm2
Utilization at synthesis                    0.529
Utilization after placement                 0.543
==========================================  ==============================

The flow derives these figures from the synthesized netlist at every run.
The placed utilization includes the port, repair and scan enable buffers.

3 Regions
=========

3.1 Bank stack
--------------

The bank stack spans x = 300.00 um to the east edge of the core. Its regions
are listed below from south to north.

================  ==================  ==========================================================
Region            y (um)              Contents
================  ==================  ==========================================================
Predictor row S   0 to 64.36          Gain and equalizer banks, pins north
Lane channel      64.36 to 756.00     Lane 0 with its pin registers along both rows, scalar
                                      unit and sequencer beside the lane arithmetic, regressor
                                      at the spine
Predictor row N   756.00 to 820.36    Forward and backward banks, pins south
Back gap          820.36 to 842.94    Halos of the two rows' backs
Tap row S         842.94 to 1034.28   Tap banks 0 and 1, pins north
Tap channel       1034.28 to 1205.82  Tap store with its arbiter in the ECO region, result port
                                      at the east edge, compounding, core registers
Tap row N         1205.82 to 1397.16  Tap banks 2 and 3, pins south
North band        1397.16 to 1432.62  AHB slave with the fabric registers, reset synchronizers
================  ==================  ==========================================================

3.2 West part
-------------

The west part of the core runs its full height and is listed below from west
to east.

================  ==================  ==========================================================
Region            x (um)              Contents
================  ==================  ==========================================================
West column       0 to 219.77         Burst buffers 0 (y = 49.14) and 1 (y = 744.66), pins east
Corridor          219.77 to 300.00    Read registers of the buffers, capture, the buffers'
                                      write and read buses
================  ==================  ==========================================================

The rows below buffer 0 (y = 0 to 49.14) carry the demodulator port from the
west edge to capture. The spine is x = 1084.48 um to 1378.08 um. Metal5 runs
horizontally, so wires cross a bank row only through the spine, while they
can cross the turned buffers on Metal5.

4 Macro placement
=================

The floorplan finds each macro by its master and a pattern of its instance
name, and places and turns it by script. The kit's SRAMs have every signal
pin on the south edge of the master, so the orientation sets the pin edge.
The placements are listed below, by the lower left corner of each macro.

======================================================  ===============================  ================  ======  ========
Instance                                                Master                           Corner (um)       Orient  Pin edge
======================================================  ===============================  ================  ======  ========
``g_buffer[0].u_burst_buffer.u_sram``                   RM_IHPSG13_2P_512x32_c2_bm_bist  0, 49.14          R90     East
``g_buffer[1].u_burst_buffer.u_sram``                   RM_IHPSG13_2P_512x32_c2_bm_bist  0, 744.66         R90     East
``u_trainer.g_lane[0].u_lane.u_gain_bank.u_sram``       RM_IHPSG13_1P_64x64_c2_bm_bist   300.00, 0         MX      North
``u_trainer.g_lane[0].u_lane.u_equalizer_bank.u_sram``  RM_IHPSG13_1P_64x64_c2_bm_bist   1378.08, 0        MX      North
``u_trainer.g_lane[0].u_lane.u_forward_bank.u_sram``    RM_IHPSG13_1P_64x64_c2_bm_bist   300.00, 756.00    R0      South
``u_trainer.g_lane[0].u_lane.u_backward_bank.u_sram``   RM_IHPSG13_1P_64x64_c2_bm_bist   1378.08, 756.00   R0      South
``u_tapstore.g_bank[0].u_tap_bank.u_sram``              RM_IHPSG13_1P_512x64_c2_bm_bist  300.00, 842.94    MX      North
``u_tapstore.g_bank[1].u_tap_bank.u_sram``              RM_IHPSG13_1P_512x64_c2_bm_bist  1378.08, 842.94   MX      North
``u_tapstore.g_bank[2].u_tap_bank.u_sram``              RM_IHPSG13_1P_512x64_c2_bm_bist  300.00, 1205.82   R0      South
``u_tapstore.g_bank[3].u_tap_bank.u_sram``              RM_IHPSG13_1P_512x64_c2_bm_bist  1378.08, 1205.82  R0      South
======================================================  ===============================  ================  ======  ========

Every macro has a 10 um placement blockage on its back and ends and none on
its pin edge, and an instance halo of 3 um within which the rows are cut.
The rows therefore reach to 3 um from every pin edge, and the registers that
take the read data stand there in two staggered rows or columns. The halo
keeps the cells' N-wells 2.2 um from the SRAMs' buried N-layer and 1.8 um
from their wells, as the kit's rules NBL.d and NW.b1 require. At 1 um the
whole DRC found 365 markers along the pin edges (run r11).

5 Channel widths
================

5.1 Unit areas
--------------

The regions are sized from the area of their units at 50% density. The unit
areas below come from a synthesis that keeps the unit borders, counted with
scan flops and without the macros.

=======================  ============  ==================
Unit                     Area (um2)    Region
=======================  ============  ==================
Lane 0 with bank pins    156,396       Lane channel
Scalar unit              168,246       Lane channel
Regressor                89,660        Lane channel
Sequencer                13,400        Lane channel
Tap store                55,413        Tap channel
Core registers           15,160        Tap channel
Compounding              8,974         Tap channel
Capture                  16,445        Corridor
Burst buffer wrappers    4,692         Corridor
AHB slave                7,504         North band
=======================  ============  ==================

5.2 Spine
---------

The spine must carry every wire between the lane channel and the tap channel
across predictor row N and tap row S. The traffic is listed below from the
ports of the units. The bank addresses and data are generated in the lane and
the tap store beside their own banks, so they stay in their channels.

==================================================  =====
Traffic                                             Nets
==================================================  =====
Previous taps, tap store to regressor and back      75
Write-back, compounding to tap store                77
Configuration, events and status, core registers    60
Clocks, resets, scan enable and chain links         10
Total                                               222
==================================================  =====

The vertical layers give the tracks below per micron of spine, after the
capacity that global routing keeps back for detailed routing.

=======  =======  ==============  =========  ==============
Layer    Pitch    Tracks per um   Kept back  Usable per um
=======  =======  ==============  =========  ==============
Metal2   0.48     2.08            0.65       0.73
Metal4   0.48     2.08            0.15       1.77
Sum                                          2.50
=======  =======  ==============  =========  ==============

The 222 nets need 89 um. The spine must be at least 180 um, twice that, so
that half the tracks remain for the clock tree, hold buffers and the router's
detours at the mouths of the slot. The spine takes the width that the column
and the corridor leave, which is 293.60 um. Tap row N is crossed by the 88
nets of the access handshake and about a dozen clock, reset and scan nets,
which need 40 um of the same slot.

5.3 Corridor
------------

Capture and the two buffer wrappers need 42,274 um2 at 50%, which is 29.5 um
over the corridor's height of 1432.62 um. The buffers' pin channel of 80 um
governs, and the corridor is 80.23 um wide, rounded to sites. The buffers'
write and read buses run along it, 54 nets that need 22 um of tracks.

5.4 North band
--------------

The AHB slave needs 15,008 um2 at 50%, which is 20.7 um under the 724.48 um
of the north edge that its pins take. That is 6 rows, above the 3 rows that
the 10 um halo on the back of tap row N makes useless, so the band is set to
9 rows (34.02 um). It comes out at 35.46 um, since the lane channel is
rounded to whole rows.

5.5 Tap and lane channels
-------------------------

The units of the tap channel need 159,094 um2 at 50%, which is 85 um over
the stack's width of 1862.88 um. The channel is 171.54 um high, because the
data buses of the west tap banks run east to the tap store's logic at the
spine on Metal3 and Metal5. At 150 um the global route left 31 tracks of
horizontal overflow at the east ends of those banks, and at 170 um one.

The lane channel takes the height that the other rows and the north band
leave, 691.64 um, and its units fill 33% of it. The pins farthest from the
spine, at the west end of the west banks, lie 928 um from the middle of the
spine.

6 ECO region
============

The tap channel holds a region of at most 50% density for the later change
to the tap arbiter. It has three boxes of the channel's height in whole rows
(y = 1035.72 um to 1202.04 um): one reaching 40 um past the control pins of
each column of tap banks, and one across the spine, which holds the arbiter
(x = 1084.48 um to 1378.08 um). Every other row of the region is blocked, so
the region stays below half density whatever the placer does, and the change
takes those blockages out to gain its room.

7 Pins
======

Pins are on Metal3 on the east and west edges and on Metal4 on the north
edge. Their places are listed below in die coordinates.

=======================  =====  =====  =============================================
Ports                    Count  Edge   Span (um, die)
=======================  =====  =====  =============================================
``burst_*``              45     West   y = 11.34 to 50.48, below the buffers
``result_*``             78     East   y = 1045.62 to 1217.16, along the tap channel
``ahb_*`` and ``irq``    98     North  x = 310.08 to 1034.56
Clocks, resets and scan  26     North  x = 1034.56 to 1448.16, above the spine
=======================  =====  =====  =============================================

The clock, reset and scan ports are ``core_clk``, ``hclk``, ``core_rst_n``,
``hresetn``, ``scan_en``, ``test_mode``, ``scan_in[9:0]`` and
``scan_out[9:0]``. They lie within 60 um of the spine's sides.

8 Power grid
============

The grid has the straps below. TopMetal2 is left to the chip.

============================  ==========  ==========  ===========  ===========================================
Straps                        Layer       Width (um)  Pitch (um)   Use
============================  ==========  ==========  ===========  ===========================================
Followpins                    Metal1      0.44        3.78         Cell rails
Core straps, vertical         TopMetal1   4.00        100.00       Block supply pins, offset 25 um in the core
Bank straps, horizontal       Metal5      1.80        16.00        Over each bank, offset 4 um, across its
                                                                   upright Metal4 supply pins
============================  ==========  ==========  ===========  ===========================================

The rails reach each TopMetal1 strap by a stack of vias with two cuts on
each layer. A stack with as many cuts as the strap is wide (ten) closes
vertical routing tracks on Metal2 and Metal4 at every rail under every strap,
while a rail's share of the current needs only one cut. The bank straps end
0.5 um past each bank, so the rails beside it keep their vias to TopMetal1. The core grid has no Metal5 straps, because the stacked
vias of the rails would meet them in the spine and the corridor. The turned
burst buffers have their Metal4 supply pins running east to west, and the
TopMetal1 straps reach them directly by stacked vias.
