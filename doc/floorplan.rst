..
   ----------------------------------------------------------------------------
   floorplan.rst    Floorplans of the trainer at one and two lanes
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

9 Two-lane derivative
=====================

The derivative ``peqt2`` is the same RTL with two lanes and 14 SRAM macros.
It keeps the stacked west column, the corridor, the tap rows with the tap
channel and its ECO region, and the north band of the one-lane block. The
four predictor rows of the two lanes stand below the tap rows, and the
scalar strip lies between the lanes. The figures of this section are those
of run r26 unless another run is named.

9.1 Arrangement
---------------

Each lane's channel lies between its own two bank rows, as the one lane's
does. The scalar strip lies between the backs of the lane 0 north row and
the lane 1 south row and holds the scalar unit, the sequencer and the
regressor. The lanes' accumulators and the scalar unit's operands therefore
cross one bank row each, through the spine, and no other traffic of the
turnaround crosses a row. The regressor stands west of the spine, nearest
the burst buffers that it reads, and the scalar unit and the sequencer from
100 um west of the spine to 150 um short of the east edge of the core. The
tap rows and the tap channel follow the lanes to the north, and their
traffic to the lanes and the strip runs down the spine.

9.2 Outline
-----------

The outline follows from the derivative's own synthesis by the derivation
of section 2. The synthesis keeps the borders of the scalar unit, the
sequencer and the regressor besides the tap arbiter's (section 9.7). It gave
41,138 cells, 5,950 of them registers, and the figures below.

==========================================  ==============
Figure                                      Value
==========================================  ==============
Standard cells, synthesized                 617,887 um2
Scan flops over plain flops                 86,365 um2
Macros, 2 buffers, 8 and 4 banks            1,305,623 um2
Sum                                         2,009,875 um2
Core area wanted, sum / 0.53                3,792,217 um2
==========================================  ==============

The die height that gives this core area, rounded to whole rows and sites,
gives the outline below. It is frozen in the derivative's settings.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Core height                                 1587.60 um (420 rows of 3.78)
Die height                                  1610.28 um
Core width                                  2395.68 um (4991 sites of 0.48)
Die width                                   2415.84 um
Die ratio                                   1.5003
Core area                                   3.803 mm2
Die area                                    3.890 mm2
Utilization at synthesis                    0.528
Utilization after placement                 0.549
==========================================  ==============================

9.3 Regions
-----------

The bank stack spans x = 364.80 um to the east edge of the core. Its regions
are listed below from south to north, in core coordinates.

================  ==================  ==========================================================
Region            y (um)              Contents
================  ==================  ==========================================================
Lane 0 south row  0 to 64.36          Gain and equalizer banks of lane 0, pins north
Lane 0 channel    64.36 to 272.16     Lane 0 with its pin registers along both rows
Lane 0 north row  272.16 to 336.52    Forward and backward banks of lane 0, pins south
Scalar strip      336.52 to 638.82    Regressor, scalar unit and sequencer, each in its fence,
                                      within the halos of the two rows' backs
Lane 1 south row  638.82 to 703.18    Gain and equalizer banks of lane 1, pins north
Lane 1 channel    703.18 to 910.98    Lane 1 with its pin registers along both rows
Lane 1 north row  910.98 to 975.34    Forward and backward banks of lane 1, pins south
Back gap          975.34 to 997.92    Halos of the two rows' backs
Tap row S         997.92 to 1189.26   Tap banks 0 and 1, pins north
Tap channel       1189.26 to 1360.80  As at one lane (section 3.1)
Tap row N         1360.80 to 1552.14  Tap banks 2 and 3, pins south
North band        1552.14 to 1587.60  AHB slave with the fabric registers, reset synchronizers
================  ==================  ==========================================================

The west part is listed below from west to east. The burst buffers stand at
y = 204.12 um and 899.64 um, flush with the north edge of the core, and the
rows below them carry the demodulator port.

================  ==================  ==========================================================
Region            x (um)              Contents
================  ==================  ==========================================================
West column       0 to 219.77         Burst buffers 0 and 1, pins east
Corridor          219.77 to 364.80    Read registers of the buffers, capture, the buffers' buses
West banks        364.80 to 1149.28   The west bank of every row
Spine             1149.28 to 1610.88  The slots between the banks of every row
East banks        1610.88 to 2395.36  The east bank of every row
================  ==================  ==========================================================

The fences of the strip span its full height. The regressor's spans
x = 364.80 um to 1049.28 um and that of the scalar unit and the sequencer
x = 1049.28 um to 2245.44 um. The ECO region keeps its three boxes (section
6), at x = 701.00 um to 813.39 um, 1947.08 um to 2059.47 um and across the
spine, and y = 1190.70 um to 1357.02 um. The pins keep the rules of section
7: the result port along the tap channel, the AHB port on the north edge
west of the spine and the clock, reset and scan ports above the spine.

9.4 Crossings of the bank rows
------------------------------

Metal5 runs horizontally, so a wire crosses a bank row only through the
spine slot of that row, or through the corridor at the west end of the row.
The nets that cross each row were counted from the synthesized netlist by
unit, with scripts/crossing_nets.py, which writes its report beside the
netlist (``1_synth.crossings``). Registers, macros and clock gates belong to
the unit of their name, and so does every gate of a unit whose border the
synthesis keeps. Other gates take the unit of most of their loads, and then
move to a neighbour's unit where that cuts fewer of their nets. Each unit is
given the region of the plan, and a net crosses every row between the
southmost and the northmost region of its cells. The counts are listed below
with the clock, reset and scan enable nets and about ten chain links.

================================  =====  ===========  ==========  ==============
Crossing                          Nets   Need at      Twice the   Width
                                         2.50 per um  need
================================  =====  ===========  ==========  ==============
Lane 0 north row                  307    123 um       246 um      461.6 um spine
Lane 1 south row                  569    228 um       455 um      461.6 um spine
Lane 1 north and tap south rows   219    88 um        175 um      461.6 um spine
Tap north row                     104    42 um        83 um       461.6 um spine
================================  =====  ===========  ==========  ==============

The lane 1 south row carries the most: the lane 1 accumulators and the
scalar unit's traffic to that lane (128 nets), the operands to both lanes
(108), the carries from lane 0 to lane 1 (77), the previous taps and their
selects between the tap store and the regressor (100), the sequencer's
traffic with the core registers (45) and the regressor's lane 1 data (32).
The lane 0 north row carries the lane 0 accumulators and operands, the
carries to lane 1 and the regressor's lane 0 data. The 81 nets between the
lanes pass the strip in the spine, on the way between the two rows. The tap
channel's spine mouth takes the 219 nets from the south and the 104 from the
north.

The spine is the width that the column, the corridor and two banks leave,
461.60 um, above the 455 um that the lane 1 south row needs at twice its
count. The corridor carries the 116 nets between the buffers and capture and
the units of the stack, and, as at one lane, the 54 of the buffers' buses.
At 2.50 tracks per um these need 68 um, and twice that is 136 um. The
corridor is 145.03 um wide, rounded to sites. At the one lane's 80 um, the wires from the north buffer
down to the regressor in the strip crossed the lane 1 south row in the
corridor and left 623 tracks of overflow there (run r17).

9.5 Strip and lane channels
---------------------------

The areas of the units, with scan flops, are listed below from the same
count.

=======================  ============  ==================
Unit                     Area (um2)    Region
=======================  ============  ==================
Scalar unit              178,297       Scalar strip
Regressor                90,430        Scalar strip
Sequencer                13,454        Scalar strip
Lane 0 with bank pins    155,725       Lane 0 channel
Lane 1 with bank pins    156,167       Lane 1 channel
Tap store                56,954        Tap channel
Core registers           15,288        Tap channel
Compounding              8,938         Tap channel
Capture                  16,977        Corridor
Burst buffer wrappers    4,171         Corridor
AHB slave                7,510         North band
=======================  ============  ==================

The strip's units need 564,362 um2 at 50%, which is 278 um over the stack's
width of 2030.88 um. With the halos of the two rows' backs the strip is set
to 300 um between the rows, which comes out at 302.30 um. The fences stand
at 54% (regressor) and 57% (scalar unit and sequencer) after the clock tree.
The two lane channels share the height that is left, 207.80 um each, and
each lane fills 37% of its channel. At 185 um (runs r17 to r19) the lanes'
arithmetic beside the spine left up to 1,668 tracks of overflow in the lane
channels.

9.6 Turnaround
--------------

The lane's accumulator register feeds the scalar unit's reduction register,
and the scalar unit's operand registers feed each lane's operand registers
through the lane's broadcast select, so each way takes one cycle. Their
slacks at the slow corner are listed below, on the placement of run r26
with the clock tree and estimated wires, and on the routed layout of run
r32 with extracted wires (``make DESIGN=peqt2 turnaround-report``). Reach is
the distance between the two registers, and wire the routed length along
the worst path to each endpoint.

=============================  ===========  ==============  ===========  ==================  ===========
Path                           Reach (um),  Slack (ns),     Reach (um),  Wire (um),          Slack (ns),
                               mean / most  placed          mean / most  mean / most         routed
=============================  ===========  ==============  ===========  ==================  ===========
Lane 0 accumulator, reduction  420 / 662    +3.890          420 / 662    682 / 1,194         +4.755
Lane 1 accumulator, reduction  425 / 600    +4.389          424 / 600    636 / 1,469         +5.095
Operands, lane 0 operands      289 / 562    +4.575          279 / 585    604 / 1,909         +3.761
Operands, lane 1 operands      473 / 578    +5.376          425 / 560    1,110 / 2,023       +4.069
=============================  ===========  ==============  ===========  ==================  ===========

The trainer's bench measures 7 cycles from the lane accumulator register to
the first edge at which the lane operand register can take the operand
computed from it, at two lanes and at one (``make turnaround-bench``,
against the 7 of the specification, section 3). The schedule loads that operand 24 cycles after
the sum at two lanes, since it issues the backward and equalizer inner
products first.

9.7 Fences and the trees inside them
------------------------------------

A fence keeps every other cell out, and legalizing moves a cell that stands
inside it without belonging to its group to the nearest free row, which lies
across a bank row. The flow therefore adds every cell that stands in a fence
of the strip to its group before each legalization, and moves each buffer
of the clock tree whose loads lie in a fence to their middle and into the
group. Without these steps, repair buffers and the clock tree's leaf
buffers of the regressor and the scalar unit stood in the lane channels,
and their nets left 301 tracks of overflow across the rows (run r21). With
the first step 35 tracks were left (run r22), and with both 1 (run r24).

The fences hold whole units only because the synthesis keeps the borders of
the scalar unit, the sequencer and the regressor, so that their gates carry
the unit's path. With the registers of the scalar unit and the sequencer
alone held in the strip, their gates stood in the lane channels and filled
them to 46% and 58% (run r15).

The core reset from its synchronizer reaches 5,846 registers. The flow
takes out the buffers and inverters that placement put in its network and
builds a tree of buffers, at most eight loads each, placed amid its loads.
Placement's own buffering had chained up to 73 buffers and inverters
across the die, and the reset reached the regressor's registers 9.646 ns
after the port (run r17). With
the tree it meets with 1.479 ns in hand at placement (run r20).

9.8 Route adjustments
---------------------

The derivative keeps back less global-route capacity than the one lane on
Metal2, Metal3 and Metal5, as listed below. The one lane's values left 1 to 3
tracks over on 25 edges at the spine's west end in the lane 0 north and lane
1 south rows (run r22), and then single tracks at the via column of the
TopMetal1 strap beside the spine in lane 0's channel (runs r24 and r25).

=======  =========  ===========
Layer    One lane   Two lanes
=======  =========  ===========
Metal2   0.65       0.55
Metal3   0.40       0.35
Metal4   0.15       0.15
Metal5   0.15       0.10
=======  =========  ===========

9.9 Runs
--------

The runs that led to the floorplan are listed below, each with the change
that it made and its global-route overflow in all (at placement through run
r20, after the clock tree from run r21 on) and its worst setup slack at
placement at the slow corner.

=====  ==================================================================  ==========  ==========
Run    Change                                                              Overflow    Setup (ns)
=====  ==================================================================  ==========  ==========
r15    Stacked west column, spine 526 um, strip 204 um with the scalar     36,708      -0.379
       unit's and the sequencer's registers fenced
r16    Borders of the scalar unit and sequencer kept, the whole units      2,350       +0.276
       fenced
r17    Regressor fenced in the strip too, strip 344 um, lanes 185 um       1,110       -1.676
r18    Corridor 145 um, spine 461.6 um                                     703         -0.576
r19    Trial placements of strip heights from 274 to 344 um, of the        209 to      +0.157 to
       fences' ends, of a density of 0.5 and of the synchronizer's place   3,538       -1.524
r20    Reset tree, strip 300 um, fences split 100 um west of the spine     133         +0.280
r21    Fence of the scalar unit 150 um short of the east edge, reset       301         +0.014
       synchronizer back at its pins
r22    Cells in a fence join its group before legalizing                   35          +0.638
r23    Metal2 keeps back 55%                                               30          +0.043
r24    Clock tree buffers moved into the fences of their loads             1           +0.043
r25    Metal3 keeps back 35%                                               4           +0.271
r26    Metal5 keeps back 10%                                               0           +0.317
=====  ==================================================================  ==========  ==========

In run r26 the global route left no overflow in any region, every one of
the 4,880 SRAM signal pins has an access point, and the router's timing after
its repair at global route was -0.332 ns of setup at the slow corner and
+0.063 ns of hold at the fast one. Routed in run r27, the layout has no
router or antenna violation. Its one setup miss at the slow corner was the
core reset's input to its synchronizer (-0.397 ns), whose budget counts from
the late clock arrival at the reference register (mean register latency
2.80 ns). With the registers held back 0.20 ns behind the tree builder's
arrival instead of 0.60 ns, and each branch trimmed back to its balanced
arrival, the same placement routed in run r29 with +0.012 ns of setup at the
slow corner and +0.067 ns of hold at the fast one, and no router or antenna
violation. Its SRAM clocks run 0.69 to 0.95 ns ahead of their pin registers
at the tree stage, but on routed wires the clock report reads 0.577 and
0.583 ns for the gain and equalizer banks of lane 0, under its 0.60 ns, and
fails on these two. At a hold-back of 0.35 ns the least routed advance was
0.672 ns and the reset's recovery missed by 0.098 ns (run r29, trial). The
regressor's two gated branches arrive 0.54 ns after the rest of the strip,
at the tree stage as routed, and raise the mean register latency, until
run r31 (section 9.10).

9.10 Clock plan
---------------

The one-lane tree showed the lane's gated branch 0.21 ns after the others
on routed wires (run r12). The cause lies inside the tree stage, not in the
routed wires. The stage balances each branch with pads behind its gate, and
only then hangs the chains of the four predictor banks' SRAM clocks on the
gate's output (two ``sg13g2_buf_8`` inputs) and on its first pad (two more).
The gate is a drive-1 clock gate, so its delay rises from 0.140 to 0.220 ns,
and the stage's own final estimate already has the branch 0.19 ns late. The
contributions at the slow corner, measured on the one-lane layout, are
listed below.

===============================================  ==========
Contribution                                     ns
===============================================  ==========
Chain inputs on the clock gate's output          +0.134
Chain inputs on the first pad's output           +0.034
Pads spread apart after balancing                +0.019
Residual of the balancing                        +0.002
Burst-buffer chains on the trunk taps            -0.001
Routed wires against the estimate                +0.009
Total on routed wires                            +0.199
===============================================  ==========

The derivative's tree therefore trims every branch after the chains are
hung: pads come off the register end of a branch while that brings its
registers nearer the arrival it was balanced to, and a pad that also feeds
an SRAM chain stays (``clock_branch_trim``). The regressor's two gates hang
on their tap as the SRAM gates do (``clock_tap_gates``), and the tree's
buffers are pulled into the strip's fences, where the tree builder had left
their upper levels across the bank rows. The registers are held back
0.60 ns behind the SRAM clocks, as at one lane. In runs r29 to r31 the
hold-back was 0.20 ns, to keep the core reset's recovery within a latency
budget of the tree, and the clocks of lane 0's gain and equalizer banks
then led their pin registers by only 0.535 and 0.558 ns (run r31). The
reset inputs' delay now counts from the clock port (design review DR-32),
so that budget is gone. The branch means on routed wires of run r32 are
listed below, with the tree stage's estimate.

=================  ===================================  =======  ========  ========
Region             Branch                               Sinks    Routed    Tree
=================  ===================================  =======  ========  ========
Lane 0 channel     Lane 0 gate                          1120     2.596     2.666
Lane 1 channel     Lane 1 gate                          1164     2.774     2.823
Scalar strip       Scalar unit's gate                   1063     2.981     3.010
Scalar strip       Regressor's line gate                800      2.640     2.788
Scalar strip       Regressor's gate                     186      2.789     2.825
Tap channel        Compounding's gate                   65       2.555     2.664
=================  ===================================  =======  ========  ========

The core clock's registers spread 0.739 ns, against 1.412 ns before the
regressor's gates moved (run r29), and sign-off finds the port registers
within 0.324 ns of their mean at the slow corner. The scalar unit's branch
is the latest, 0.329 ns behind the rest of the strip. Every SRAM clock
leads its pin registers by 0.734 to 1.099 ns, lane 0's gain and equalizer
banks by 0.905 and 0.820 ns (run r32).

The SRAM read registers' worst slow-corner setup slack (path report, class
``SRAM read registers``) is +1.634 ns on the derivative's layout of run r32,
against +1.718 ns on run r31's, and +1.659 ns against +1.665 ns at one lane.
In run r32 the derivative's worst read is burst buffer 0's, whose clock
leads its read registers least (0.734 ns). The larger hold-back did not
widen the worst read's margin, because the tree stage aims each SRAM clock
chain at the mean clock of the SRAM's pin registers less the advance: the
registers' later clock raised the aim by as much, and the chain moved down
the tree from the tap channel's trunk tap to the corridor's branch buffer,
0.56 ns later. The lead to the worst read register fell from 0.707 to
0.510 ns, and the longer common clock path took back 0.114 ns of it as
reconvergence pessimism (run r33 against run r31 built again;
``runs/r35_release12.rst``, section 6). In release 1.2 the class stands at
+1.705 ns (run r39).

At one lane the chains aim 1.00 ns ahead of the mean of each SRAM's pin
registers (``sram_clock_advance``), against 0.90 ns in the derivative. An
SRAM data pin must hold 0.37 ns after its clock at the fast corner, and
the advance shrinks there with the corner's delays and the derates. With
0.90 ns, tap bank 1's clock came out 0.917 ns ahead at the slow corner, and
at the fast one its write registers clocked at 1.035 ns (early) and the
SRAM at 0.761 ns (late): 0.274 ns of lead and 0.139 ns from clock to output
against 0.377 ns of hold with the uncertainty and the reconvergence credit,
0.036 ns of slack under the 0.05 ns margin. The tree stage's timing, up to
its hold repair (``scripts/hold_trace.tcl``), had 186 ends under the margin
at the fast corner, on the placement of commit 7be7071, as listed below.

==================================================  =====  ======  =======  ======  ======  ======
Ends under the hold margin, fast corner             Ends   Launch  Capture  Data    Hold    Worst
==================================================  =====  ======  =======  ======  ======  ======
Tap banks 0 and 1, data pins (lead 0.92 ns)         72     1.030   0.756    0.141   0.371   +0.030
Tap banks 2 and 3, data pins (lead 0.95, 0.97 ns)   4      1.023   0.740    0.137   0.374   +0.042
Lane 0 gain bank, data pins (lead 0.88 ns)          22     1.077   0.826    0.150   0.358   +0.034
Lane 0 backward bank, data pins (lead 0.96 ns)      2      1.074   0.789    0.135   0.381   +0.035
Lane 0 registers from the scalar unit and           80     1.000   1.197    0.154   -0.078  +0.015
regressor, data and scan pins
==================================================  =====  ======  =======  ======  ======  ======

Arrivals are in ns, means of each row's ends, the lead is the slow
corner's in the same timing, and hold is the required time less the
capture arrival. The banks that led by 0.95 ns or more had few or no ends
under the margin. At 1.00 ns the stage leaves five data pins under it, of
the backward bank, whose chain already hangs on the lane gate's output,
and inserts 186 hold-repair cells on 121 ends in place of 382 on 181; the
detailed route (``11_droute``) holds 209 in place of 403. The gain bank's
chain moves up to the lane gate's output too, which puts the lane's
registers 0.04 ns later at the slow corner, so the register hops into them
from the scalar unit and the regressor grow from 80 to 116 ends, and the
worst setup slack at the tree stage falls from +0.239 to +0.189 ns. At
global route it is +0.469 ns against +0.473 ns, on the detailed route
+0.288 ns against +0.298 ns, and fast-corner hold there is +0.035 ns in
both. The SRAM read registers' worst setup slack at the tree stage rises
from +1.697 to +1.786 ns, and the clock report on the extracted detailed
route reads the leads as 0.938 to 1.126 ns, against 0.862 to 1.068 ns at
0.90 ns and its limit of 1.20 ns.

9.11 Slot mouths
----------------

A lane channel's wires to the scalar strip run along the channel and turn
into the spine's slot at its west corner, past the last pins of the bank
beside the slot. Release 1.1's first global route had that corner of the
lane 0 channel at 100% of what detailed routing can fill (run r33), and
release 1.2's left one track over on two gcell edges there (run r39). The
nets across those edges are listed by class in the record of run r45. The
new ones are nets of registers and repair buffers that placement put on
the other side of the corner, not clock, reset or hold-repair nets. The
last TopMetal1 strap before the spine (x = 1135.08 um) cuts the tracks at
the first edge with its rail stacks, and the first strap inside the slot
(x = 1185.08 um) those of the slot's west columns, which carry 15 to 18
vertical wires each where the slot's middle carries under 8.

Two changes, inside the frozen outline and with the macros, pin edges and
kept-back capacity of release 1.1, open the corners:

- A placement blockage of 36 x 60 um in the channel at both corners of each
  bank row's slot, on the side of the bank's pins, so that no cell takes
  the tracks of the wires turning there. The twelve blockages cover
  25,920 um2, 0.7% of the core.
- No rail stacks in the west blockages of the two slots that lead to the
  strip (lane 0 north and lane 1 south) and in the west 36 um of those
  slots, 102 shapes in all. No cell stands in a blockage and next to none
  in a slot, and every rail piece keeps the stacks of its other straps.

The derivative's first global route then leaves one track over on one
gcell edge at the lane 0 corner, against two tracks on two edges in
release 1.2 (run r45). The blockages and the mouths' stacks alone had left no edge over on an
earlier placement, whose repair then took apart a port net of the tap
arbiter that the ECO stage needs. With the arbiter's border kept through
repair, as the flow now does, four variants of the changes left one to
three tracks at the same corner. The corner stays at the edge of what the
router fills, and the one track is listed open. The one-lane block takes
neither change.

9.12 Lane bounds
----------------

Placement had put registers of one lane in the other lane's channel: 43 of
lane 1 in lane 0's channel and 66 of lane 0 in lane 1's on the layout of
commit 7be7071, among them lane 1's data words at the west corner of the
lane 0 north slot, whose nets took the corner's last tracks (record of run
r45, section 1.1). Each lane is therefore held in a fence over its own
channel, the stack's width between its two bank rows (``lane_groups``, the
derivative only), as the strip's units are held in theirs (section 9.7).

The fences hold whole lanes only because the synthesis keeps the lane's
border (``peqt_lane``), so that every cell of a lane carries its path. The
flat netlist names only the lane's registers and macros, 1,215 cells a lane,
and the placer keeps every region free of the cells outside its group, so
a fence on the registers alone would push the lane's gates out of the
channel. The fences hold 9,789 and 9,797 cells at the floorplan, and 26
spare clusters each. Cells that a step puts in a lane's fence join its
group before legalizing, and the tree's buffers are pulled to their loads
in it, as in the strip. Repair places the tie cells that it adds for the
SRAM pins outside every fence: in the first run 1,633 of them stood in the
slots and the strip's free east end, their wires crossed the rows, and the
first global route left 299 edges at or over capacity, 119 tracks over in
the spine. Each such tie now moves to the middle of its load pins inside
the lane's fence and joins its group before each legalization of the
detail and global-route stages (``pull_ties_into_lanes``).

The runs to the first global route are listed below: the overflow in all
and in ``lane_0_channel`` (tracks on edges), the worst setup slack at
placement and after the global route's repair at the slow corner, and the
worst turnaround slack on the global route's placement with estimated
wires.

=============================  ============  ==========  ==========  ==========  ===========
Layout                         Overflow      Lane 0      Setup (ns)  Setup (ns)  Turnaround
                               (all)         channel     placed      groute      (ns)
=============================  ============  ==========  ==========  ==========  ===========
Spare clusters, no bounds      8 on 8        7 on 7      +0.44       +0.212      +4.159
Lane fences (7acd1db)          807 on 209    75 on 51    -0.87       +0.222      \-
Lane fences, ties pulled in    1 on 1        0           -0.87       +0.230      +4.020
(f49a88b)
The same, keep-out also over   67 on 29      19 on 14    -0.17       +0.212      +4.573
the slots' west 36 um
(c3e92ec, reverted)
=============================  ============  ==========  ==========  ==========  ===========

With the bounds each lane channel holds its own lane's 1,210 registers
alone, and the lane 0 corner is clear. The one edge left is vertical, at
the gcell (1159.2, 734.4) um just inside the west edge of the lane 1 south
slot, among the nets of lane 1's data words 0, 16 and 22 on their way down
to the regressor: the lane's own traffic to the strip, at the mirror
corner. The placed setup miss is inside lane 0's multiplier (operand to
``product_real``), which the route stage's repair meets. A keep-out like
those of section 9.11 over the west 36 um of the two slots to the strip, on
the channel side, where lane 1's data-word selects and repair buffers stood
packed at that edge, pushed their wires into the slots and left 67 tracks
over on 29 edges, most at the lane 0 north slot, as the keep-out on both
sides of the slot's edge had done in run r45; it was taken back.

The lane fences were then taken back as well (the commit after the merge
of f49a88b). They moved the last track from the lane 0 corner to its
mirror at lane 1, so the lane's own traffic to the strip, not the other
lane's registers, is what fills the corner; they cost 1.3 ns of placed
setup slack that the route stage's repair had to win back, 0.14 ns of
turnaround slack, and a kept lane border that every proof of the
derivative would have to take. The released derivative therefore keeps
the placement without lane bounds, whose first global route leaves one
track over in ``lane_0_channel`` (the pending list's row), at the cause
that section 9.11 gives: the regressor's inputs from both lanes' data
words crossing the slot corner. The mouth's geometry inside the frozen
outline, the other attempt at that cause, was not tried.

10 Spare cells
==============

Release 1.3 places clusters of spare cells into both base layouts, so that
a later metal-only revision can take up small logic changes. The clusters
are placed by the floorplan stage after the keep-outs, fences and the ECO
region, and before global placement. They stand fixed, marked do-not-touch
with their tie nets, so that repair, the clock tree and the placement ECO
leave them alone. The outline stays as frozen (sections 2 and 9.2), and the
utilization at synthesis is that of the netlist without spares. The
floorplan stage lists the clusters with their boxes and fences in
``2_floorplan.spares``. The figures of this section come from the placed
base of commit 927556d, whose spares are those of the release, and were
read by ``make spare-reach`` for each design.

10.1 Cluster
------------

Each cluster is one run of 16 cells in a single row, 37.92 um long and
143.34 um2 in area. Its cells and the reason for each are listed below.

================  ==================  =====  =========================================================
Cell              Master              Count  Use
================  ==================  =====  =========================================================
NAND2             sg13g2_nand2_1      2      Gating of a net by another, inverted
NOR2              sg13g2_nor2_1       2      Merging of two nets, inverted
AND2              sg13g2_and2_2       2      Gating without an inversion, at drive 2 for an enable
                                             that fans out
OR2               sg13g2_or2_1        2      Merging without an inversion
Inverter          sg13g2_inv_2        2      Inversion of a net, a polarity fix or a small buffer
MUX2              sg13g2_mux2_1       1      Selection between two nets
XOR2              sg13g2_xor2_1       1      Parity, compare or a conditional inversion
Antenna diode     sg13g2_antennanp    1      Antenna repair on a net that a metal change lengthens
Tie low           sg13g2_tielo        3      Ties of the inputs above, eight to a tie cell
================  ==================  =====  =========================================================

The logic cells come in pairs, so that one fix can take two gates of a
kind or two fixes can share a cluster. With the inverters, the NAND2 and
NOR2 give any function of two nets.

10.2 Ties
---------

Every input of a spare is tied low, so that no input floats and every gate
rests in a known state. One tie cell takes at most eight inputs
(``spare_tie_fanout``), the fan-out limit of the constraints
(``set_max_fanout 8``) that sign-off's electrical check also applies. A
cluster has 23 gate inputs and the diode's pin, 24 loads on three tie cells
``spare_NNN_tie_0`` to ``_2``, whose nets are ``spare_NNN_low_0`` to
``_2``. A single tie cell for the whole cluster broke the limit (design
review DR-34). A fix cuts the inputs it uses off their tie net, and the tie
cell keeps the rest.

10.3 No flop
------------

The first set has no flop. A spare flop needs its clock tied, and a register
with a tied clock is an unclocked register for the constraint checks. It is
also a register outside every scan chain, with its scan enable off the
``scan_en`` tree, so the layout check's scan coverage and scan enable items
fail on it (design review DR-35). A spare flop of a later set would have its
clock from a leaf of the tree with spare fan-out and would be stitched into
a chain, as the ECO region's room is planned (specification, section 12.2).

10.4 Fixes the spares can take
------------------------------

The fixes that a cluster can take, and those that it cannot, are listed
below.

==============================================================  ===================
Fix                                                             Spares
==============================================================  ===================
Gating or inversion of a net whose detour to a cluster and      Yes
back fits in the path's slack
A mux of two nets                                               Yes
A parity bit or a compare, with the XOR2                        Yes
Antenna repair of a net, with the cluster's diode               Yes
A new state bit                                                 No, it needs a flop
A change inside an SRAM                                         No
A change of a clock or a reset                                  No
A change needing a flop, or more gates than one or two          No
clusters hold
A change on a path without the slack for the detour             No
==============================================================  ===================

10.5 Pitch and placement
------------------------

The clusters stand on a grid of 150 um (``spare_pitch``), the pitch at which
no point of the open rows lies more than 150 um along x and y from a grid
point. A fix's detour to the nearest cluster and back then stays within
about 300 um, the wire length beyond which the timing plan ends a wire in a
flop (specification, section 10). Each grid point takes the nearest free
site within a third of the pitch. A site is free when the run of 16 cells
lies on a row and meets no macro, blockage, box of the ECO region or
earlier cluster. The placement therefore keeps the rules below.

- A cluster inside a fence of the strip joins the fence's group, as the
  flow's other cells in it do (section 9.7).
- No cluster stands in the ECO region, whose boxes keep their room for the
  placement ECO. One cluster stands beside it, in the row above the
  arbiter's box at its middle (``spare_092`` at one lane, ``spare_124`` in
  the derivative).
- No cluster stands in a slot-mouth keep-out of the derivative (section
  9.11), in a blocked row of the ECO region or in a macro's halo.

The floorplan check's spare items cover the result on every placed layout.
They require every spare to stand fixed, every spare input to hang on a tie
of its own cluster, no tie cell to drive more than the fan-out limit, and
every spare that reaches into a fence to stand wholly inside it as a
member of its group (``spares/clusters``, ``spares/inputs``,
``spares/ties`` and ``spares/fences``). On the placed bases of commit
927556d they pass with 93 and 125 clusters and a largest tie fan-out of 8.
The last item refused the derivative's placement of commit ca42f1a, where
two clusters (``spare_033`` and ``spare_048``) reached 28.8 um into the
regressor's fence from the corridor without joining its group. A cluster
is now placed only wholly inside or wholly outside each fence.

10.6 Count and area
-------------------

The count follows from the free row area of each design, the row area
outside macros, blockages and the ECO region, at the 150 um pitch. The
figures are listed below, from the placed bases of commit 927556d. The
standard-cell area is that of the placed
base's standard cells other than the spares, with scan flops, repair and
port buffers and tie cells. Leakage is the slow corner's, the corner of the
project's power figures, from the kit's library, with every input low as
tied and as the library's mean over the input states.

============================================  ==============  ==============
Figure                                        One lane        Derivative
============================================  ==============  ==============
Clusters                                      93              125
Cells (tie cells)                             1,488 (279)     2,000 (375)
Spare area                                    13,330 um2      17,917 um2
Standard-cell area without the spares         582,118 um2     784,107 um2
Spares' share of the standard-cell area       2.29%           2.29%
Spares' share of the core                     0.43%           0.47%
Leakage, inputs low                           0.553 uW        0.743 uW
Leakage, library mean                         0.719 uW        0.967 uW
Free row area                                 1,653,334 um2   1,900,965 um2
Free row area a cluster                       17,778 um2      15,208 um2
============================================  ==============  ==============

The spares take 2.3% of the standard-cell area in both designs, and their
leakage lies under 1 uW, against a block power of tens of milliwatts at the
same corner.

The derivative's 125 clusters lie above the 80 to 110 that the plan
expected. Its free row area is 0.25 mm2 larger than the one lane's, and the
two fences of the strip hold 0.54 mm2 of it (191,463 um2 in the regressor's
and 344,561 um2 in that of the scalar unit and the sequencer) with 24
clusters as members of their groups, 10 and 16. At one cluster per 150 um
square the free area alone would give 84 clusters, and 73 at one lane. Both
designs hold more, because a grid point over a bank takes the nearest free
site within 50 um, which lies in the rows along the bank's edge. The
derivative has six bank rows with narrow channels between them, so its
lane channels hold a cluster per 14,361 um2, and its free area per cluster
is 15,208 um2 against 17,778 um2 at one lane.

10.7 Reach
----------

The reach of a cell is its distance from its middle to the middle of the
nearest cluster. It is given along x and y, and routed, as a walk on a 4 um
grid in which a wire crosses a macro horizontally on Metal5 but never
vertically, so that a bank row is passed only in the spine or the corridor
(section 3.2). The farthest cell of each region at one lane, on the placed
base of commit 927556d, is listed below.

=====================  ======  ========  ==============  ===========  ===========
Region                 Cells   Clusters  Free area a     Farthest     Farthest
                                         cluster (um2)   x+y (um)     routed (um)
=====================  ======  ========  ==============  ===========  ===========
Lane channel           29,646  60        21,278          210          212
Tap channel            4,387   10        22,003          226          224
North band             428     12        3,812           94           96
West column            45      1         8,307           107          108
Corridor               1,676   10        10,442          132          132
Spine                  4,006   11        18,459          307          308
Whole core             36,244  93        17,778          307          308
=====================  ======  ========  ==============  ===========  ===========

The derivative's, on its placed base of commit 927556d, are listed below.
The last column gives the routed reach with the 24 clusters of the strip's
fences left out, the reach that the strip would have without clusters
inside its fences.

=====================  ======  ========  ==============  ===========  ===========  ==============
Region                 Cells   Clusters  Free area a     Farthest     Farthest     Routed, no
                                         cluster (um2)   x+y (um)     routed (um)  fence clusters
=====================  ======  ========  ==============  ===========  ===========  ==============
Lane 0 channel         11,977  28        14,361          150          152          152
Lane 1 channel         12,533  28        14,361          154          156          156
Regressor's fence      4,687   10        19,146          164          180          624
Scalar unit's fence    14,498  16        21,535          166          180          520
Tap channel            4,315   11        19,341          222          224          224
North band             462     14        3,693           89           92           92
West column            51      2         21,184          109          108          108
Corridor               1,890   14        15,584          147          144          192
Spine                  15,090  19        17,241          300          296          324
Whole core             50,563  125       15,208          300          296          624
=====================  ======  ========  ==============  ===========  ===========  ==============

Every cell of the lane channels and the strip lies within 212 um of a
cluster on its routed way, in both designs. Without the clusters in its
fences the strip's farthest cells would lie 520 um (the scalar unit's) and
624 um (the regressor's) from one, since their way to the lane channels
leads through the spine (design review DR-37). The tap channel's farthest
cells stand beside the ECO region, which holds no cluster, at 224 um. The
farthest cells of all are repair buffers in the spine's slot through tap
row S, where the blockages keep the spares out, at 308 um at one lane
(``rebuffer6729``) and 296 um in the derivative (``rebuffer1141``). A fix
there would take a cluster at the slot's mouth.
