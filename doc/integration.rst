..
   ----------------------------------------------------------------------------
   integration.rst    Notes for chip integration
   ----------------------------------------------------------------------------

=========================================
Bonnethead-PEQT trainer: integration
=========================================

1 Clocks
========

The block takes two clocks, which are asynchronous to each other. The chip
must not derive a fixed phase between them, since the block's crossings are
designed for unrelated clocks. The requirements on each are given below.

==========  ========  ===========  ======================================================
Clock       Mode      Frequency    Use
==========  ========  ===========  ======================================================
core_clk    func      118 MHz      Burst input, result port, all training logic, SRAMs
hclk        func      100 MHz      AHB-Lite slave, fabric registers, interrupt
both        shift     25 MHz       Scan shift, with ``scan_en`` and ``test_mode`` high
==========  ========  ===========  ======================================================

Both clock pins are on the north edge above the spine.

2 Resets
========

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released inside
the block through a two-flop synchronizer in their own domain, so the chip may
release them at any time. Either may be asserted alone.

A core reset ends any result frame in its middle. The MAC's result sink must
therefore be reset by ``core_rst_n`` as well, so that it discards a partial
frame. After ``core_rst_n`` is released the block writes unit taps into all 160
slots, and ``burst_ready`` stays low for at most 600 ``core_clk`` cycles.

In test mode (``test_mode`` high) both internal resets are held inactive.

The block's constraints give each reset input a delay of at most 5.5 ns
from the clock pin of its own clock (``set_input_delay -clock core_clk`` and
``-clock hclk``, with no reference register), and bound its path to the
synchronizer to one ``core_clk`` period with clock latency ignored. The
bound ignores both trees, so the chip's release may arrive up to 5.5 ns
after the clock edge at the block's pin, however deep the block's tree. A
delay counted from the registers' mean clock arrival, as the data ports'
budgets are, would add the tree's insertion delay to the launch but not to
the capture, so that the recovery slack fell with the tree (design review
DR-32). At the slow corner the recovery slack at both synchronizer stages
is +2.547 ns for ``core_rst_n`` and +2.550 ns for ``hresetn`` (run r32).

2.1 Result sink
---------------

The result sink receives the beats of the result port and shares
``core_rst_n`` with the block. It must be clocked by the clock that drives the
block's ``core_clk`` pin, and its reset must be asserted whenever
``core_rst_n`` is, so that a frame cut off by a core reset is dropped and not
joined to the next one. A frame is whole only when its twelfth beat, with
``result_last`` high, has been taken. The interface document, section 4.1
(Beats), gives the beat format and the handshake.

The sink releases its reset through its own synchronizer, a few cycles apart
from the block. That is harmless, because no beat can follow a core reset
until a burst has been received and trained. While the sink is in reset it
must hold ``result_ready`` low, so that no beat is taken and lost.

3 Power
=======

The block's supply pins are its vertical TopMetal1 straps: 21 for VDD at
x = 85.08 + 100 k um and 22 for VSS at x = 35.08 + 100 k um, each 4 um wide
and running from y = 11.12 to 1444.59 um of the die. TopMetal2 is left to the
chip. The block's static drop is judged with sources at the crossings of its
TopMetal1 straps with an assumed chip TopMetal2 grid of horizontal 2.2 um
straps with a 75.6 um pitch for each net, the first VDD strap at y = 37.8 um
and each VSS strap 37.8 um above a VDD strap. That gives 399 feed points on
VDD and 418 on VSS, one at the middle of each crossing. The chip grid must be
at least that dense over the block. The block's limit is 2.5% per rail. The
chip's own drop down to TopMetal2 adds to it, so the chip's budget must leave
the block that share.

4 Port timing
=============

The port budgets are input and output delays from the mean clock arrival at
the block's port registers. The chip must meet the figures below outside the
block.

=================  ==========  ==============  ==========================================
Interface          Clock       Delay outside   Side
=================  ==========  ==============  ==========================================
Demodulator port   core_clk    5.5 ns          West
Result port        core_clk    3.8 ns          East
AHB-Lite, irq      hclk        5.0 ns          North
=================  ==========  ==============  ==========================================

Each port was timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

5 Clock crossings
=================

Inside the block every crossing between ``core_clk`` and ``hclk`` ends in a
synchronizer or in data held stable by a synchronized handshake. The block's
constraints bound each direction to one ``core_clk`` period, 8.474 ns, with
clock latency ignored, and have no hold check on them. The same pair of
exceptions stands in both modes.

No port path crosses the clocks. Each port is timed against the clock of its
interface alone, and there is no path from an input to an output. The clock
of each port group in both timing models is listed below.

=================================================  ==========  ====================================================
Ports                                              Clock       Groups in the timing models
=================================================  ==========  ====================================================
``burst_valid``, ``burst_data``, ``burst_tag``,    core_clk    Setup and hold
``result_ready``, ``scan_in[7:0]``
``burst_ready``, ``result_*`` outputs,             core_clk    Clock to output
``scan_out[7:0]``
``core_rst_n``                                     core_clk    Setup (the recovery check of the synchronizer),
                                                               no hold
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans[1]``,    hclk        Setup and hold
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``, ``scan_in[9:8]``
``ahb_hreadyout``, ``ahb_hresp``,                  hclk        Clock to output
``ahb_hrdata``, ``irq``, ``scan_out[9:8]``
``hresetn``                                        hclk        Setup (the recovery check of the synchronizer),
                                                               no hold
``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``   \-          None, since the block reads none of them
``scan_en``, ``test_mode``                         \-          None, since both are low in functional mode
``core_clk``, ``hclk``                             own         Clock tree delay, minimum pulse width and period
=================================================  ==========  ====================================================

The views check confirms this on every build of the views. In the base
revision's run of ``make views`` each model held 279 groups against
``core_clk`` and 189 against ``hclk``, each on a port whose delays name that
clock, and none from port to port. The sessions that wrote the models found
no port path from one clock to the other, against 210 path ends within
``core_clk`` and 106 within ``hclk`` for setup. The model writer drops every
exception that names ``-to``, so it leaves out the two crossing bounds (and
says so in its log). Because no port path crosses, the models lose nothing at
the ports by this, and the crossings inside the block stay hidden in them,
timed at sign-off of the block.

The chip must add the items below.

- **Port groups.** Each port must be driven from, or read by, chip logic on
  the clock listed above. A chip path between its own ``core_clk`` and
  ``hclk`` logic that passes through a block port is a crossing of the chip's
  and needs the chip's own synchronizer.
- **Timing with the models.** The clocks that reach ``core_clk`` and ``hclk``
  may be declared asynchronous (``set_clock_groups -asynchronous``). No model
  arc or check needs the crossing bounds.
- **Flat timing.** Where the block is timed from its netlist, parasitics and
  SDC, the chip's constraints must keep the block's four exceptions between
  the clocks that reach the ``core_clk`` and ``hclk`` pins, in both modes.
  They are given below with ``CORE`` and ``FABRIC`` standing for the chip's
  names of those clocks.

  .. code-block:: tcl

     set_max_delay 8.474 -ignore_clock_latency -from [get_clocks CORE] -to [get_clocks FABRIC]
     set_max_delay 8.474 -ignore_clock_latency -from [get_clocks FABRIC] -to [get_clocks CORE]
     set_false_path -hold -from [get_clocks CORE] -to [get_clocks FABRIC]
     set_false_path -hold -from [get_clocks FABRIC] -to [get_clocks CORE]

  ``set_clock_groups -asynchronous`` or a plain ``set_false_path`` between
  these clocks must not replace them in a flat run, because either one
  removes the bound on the block's crossings. In shift mode the two clocks
  are the tester's 25 MHz clocks, and the bound stays at 8.474 ns.
- **Reset pins.** The models check ``core_rst_n`` and ``hresetn`` for
  recovery at the period of their own clock and carry no hold check on them.
  The block's own bound on these pins, one ``core_clk`` period with clock
  latency ignored, is not in the models. In the base revision's run of
  ``make views`` the slow model's setup values at the smallest transitions,
  -1.72 ns for ``core_rst_n`` and -0.28 ns for ``hresetn``, are the delay
  from the pin to the synchronizer and its recovery time less the clock
  latency there, as in a plain recovery check at the clock period. The
  release is synchronized inside the block (section 2), so the chip may keep
  these checks or leave the pins untimed. No further constraint is needed.

6 Pins
======

The signal pins lie on the die edge in four groups, within the spans of the
floorplan document, section 7 (Pins). Pins on the east and west edges are
Metal3 rectangles 0.72 um deep and 0.20 um wide, and pins on the north edge are
Metal4 rectangles 0.20 um wide and 0.72 um deep. The south edge has no pins.
The groups are listed below, with the span of the pin centres in die
coordinates as read from the final DEF of the base revision.

====================================  =====  ==========  =====  ======  ===============================  ===========
Ports                                 Count  In / out    Edge   Layer   Span of pin centres (um)         Least pitch
====================================  =====  ==========  =====  ======  ===============================  ===========
Demodulator port (``burst_*``)        45     44 / 1      West   Metal3  y = 13.02 to 49.98, x = 0.36     0.84 um
Result port (``result_*``)            78     1 / 77      East   Metal3  y = 1087.38 to 1152.06,          0.84 um
                                                                        x = 2182.68
AHB-Lite slave and ``irq``            98     63 / 35     North  Metal4  x = 310.56 to 1018.08,           0.96 um
                                                                        y = 1454.94
Clocks, resets and test               26     16 / 10     North  Metal4  x = 1035.36 to 1409.76,          0.96 um
                                                                        y = 1454.94
====================================  =====  ==========  =====  ======  ===============================  ===========

The clock, reset and test pins are placed as follows, from west to east.

==================  ====================  ==================
Pins                x of centre (um)      Order of the bits
==================  ====================  ==================
``hresetn``         1035.36
``hclk``            1036.32
``test_mode``       1044.00
``core_rst_n``      1051.68
``scan_out[9:0]``   1090.08 to 1106.40    Mixed
``scan_en``         1199.52
``core_clk``        1400.16
``scan_in[9:0]``    1401.12 to 1409.76    Mixed
==================  ====================  ==================

The supply pins are the TopMetal1 straps of section 3. The bit order of each
bus along its edge is that of the final DEF and of the abstract view.

7 Metal fill
============

The block carries no metal fill, and the kit's density rules were not run on
it. The filler cells in its rows are standard cells with no fill shapes. The
chip's fill must therefore cover the block's area on every layer that the
kit's density rules count: Activ, GatPoly, Metal1 to Metal5, TopMetal1 and the
chip's own TopMetal2.

The block's timing was signed off without fill, and its parasitics and timing
models contain none. The chip must time the block with its fill extracted, or
otherwise show that the added capacitance is covered by the block's slack.

8 ECO revision
==============

The ECO revision changes the tap arbiter by the rule of the specification,
section 12 (Functional change provision). An AHB tap read that has waited two
core cycles while write-back holds its tap bank takes the bank on the next
cycle, and write-back stalls for that cycle. What this changes at the result
port and the AHB port is given cycle by cycle in the interface document,
section 7 (Tap bank access). The change is made on the base's routed layout,
and the revision differs from the base as listed below.

==========================  ===============================================================================
Item                        ECO revision against the base
==========================  ===============================================================================
Ports and pins              None. The views check of ``make views-eco`` compares every pin of the ECO's
                            final DEF with the base's, in name, direction, layer, shape and place.
Constraints, port budgets   None
Registers                   Two flops added, the ``tap_wait`` bits of ``u_tapstore.u_arbiter``, on
                            ``core_clk``
Scan                        Chain 6 (``core_clk``) holds the two flops and grows from 568 to 570 flops.
                            Its scan ports and last flop, and every other chain, are as in the base.
Logic                       About 50 gates in the ECO region of the tap channel
==========================  ===============================================================================

The chain lengths are those of the chain report that the ECO stage writes
beside its final files. The chip's test program must shift chain 6 two
cycles longer in the ECO revision.

The ECO revision bounds the wait of an AHB tap read only. The chip's firmware
must allow for the two limits below.

- **Mixed taps.** A tap read of a slot while write-back is writing that slot
  returns each word either old or new, as the interface document, section
  7.4.3 (Taps returned), gives. The 24 taps of a slot read one by one during
  its write-back can therefore be partly old and partly new. The count of results
  written (BURST_COUNTS bits 15:0) changes only after the last word, so the
  same count before and after the reads does not show such a set. Firmware
  that needs a consistent set must read the slot while no burst of that slot
  is in the block, that is after the done or failed event of the slot's last
  burst (its tag in LAST_BURST) and before the slot's next burst is sent.
  Where it cannot know this, it reads BURST_COUNTS, then the 24 taps, then
  CORE_STATUS and BURST_COUNTS again, in that order. The set is consistent if
  CORE_STATUS bit 0 (training busy) reads low and the count is unchanged.
  Otherwise firmware reads the set again.
- **Slot clear.** A SLOT_CLEAR write still waits for a write-back on its tap
  bank, without bound, and holds the bus while it waits. The interface
  document, section 7.6 (Slot clear), gives the wait and the firmware rule
  that keeps bus waits bounded.

9 Hand-off views
================

Both revisions are handed off as the same set of views, written from the
routed database of each. The views are listed below.

=========================  ==========================  =========================================================
View                       File                        Content
=========================  ==========================  =========================================================
Layout                     ``peqt.gds``                The final GDS, without metal fill
Abstract                   ``peqt.lef``                Outline, signal pins, supply pins on TopMetal1, every
                                                       routing layer blocked over the die
Netlist                    ``peqt.v``                  Flat netlist without filler cells
Netlist with supplies      ``peqt.pg.v``               Flat netlist with supply connections and filler cells
Parasitics                 ``peqt.slow.spef``,         Wires extracted by the extractor and rules of sign-off,
                           ``peqt.fast.spef``          capacitance scaled by 1.12 at the slow corner and 0.88 at
                                                       the fast one, as at sign-off
Constraints                ``peqt.func.sdc``,          The block's constraints of each mode, as written from the
                           ``peqt.shift.sdc``          routed layout, crossing exceptions included; driving cells
                                                       name no library, so that either corner's library serves
Timing models              ``peqt.func.slow.lib``,     Functional mode, one corner each, written in a session of
                           ``peqt.func.fast.lib``      its own without driving cells (section 5)
Timing                     ``timing.MODE.CORNER.log``  Worst setup and hold slack of each mode and corner, timed
                                                       on the netlist, parasitics and constraints above
Check                      ``check.log``               Result of the views check
=========================  ==========================  =========================================================

No timing model is written for shift mode. The chip times scan shift flat or
with its own constraints on the scan ports.

The views of each revision are built by the make targets below.

=======================================  ========  ==============================  ====================================
Target                                   Revision  Views in                        Reads
=======================================  ========  ==============================  ====================================
``make views``                           Base      ``build/flow/views/``           The base's final files, remade
                                                                                   first if they are out of date
``make views VIEWS_KEEP_LAYOUT=1``       Base      ``build/flow/views/``           The base's final files as they stand
``make views-eco``                       ECO       ``build/eco/flow/views/``       The ECO's final files as they stand,
                                                                                   and the base's final DEF for its pins
=======================================  ========  ==============================  ====================================

``views-eco`` never remakes the ECO's layout from earlier stages, since its
folder holds only the files of the ECO stage. It fails at once when
``12_final.odb``, ``12_final.def`` or ``final/peqt.gds`` is missing there.
``VIEWS_ECO_DIR`` points it at another folder. Each target ends with the views
check, which must pass, and with the same check on six broken copies (a
model without a port, a model with a check against the wrong clock, a model
session with a port path across the clocks, an SDC without a hold exception,
a slow timing session on the fast corner's parasitics and a reference DEF
with a moved pin), each of which it must refuse.

9.1 Timing against sign-off
---------------------------

Each mode and corner of the views is timed in a session of its own, with
only that corner's libraries loaded, on the delivered netlist, parasitics
and constraints. The views check reads these worst slacks beside sign-off's
own for the same revision, from the report of the sign-off run on the same
final DEF (the run's name and the DEF's hash must match), so sign-off must
have run on the layout first. It fails where a slack of the views is
negative, or differs from sign-off's by more than 0.03 ns, unless the
difference is listed in the views' list of allowed differences
(``flow/views_differences.toml``) with the largest difference and its
cause, and stated in this section. The differences listed are given
below.

=================  ===============  ========  ==================================================
Sign-off run       Slack            At most   Cause
=================  ===============  ========  ==================================================
peqt-base          hold, shift,     0.08 ns   The views' worst shift hold at the slow corner is
                   slow                       the output hold of ``result_data[20]``, +0.1515 ns,
                                              which sign-off times at +0.3469 ns on the same
                                              layout. The other worst slacks agree within
                                              0.03 ns. The views' timer takes the clock arrival
                                              at an output delay's reference pin at the late
                                              edge in a hold check, with reconvergence credit;
                                              sign-off's timer (OpenROAD's) takes it at the
                                              early edge.
peqt-eco           hold, shift,     0.08 ns   The same port in the ECO revision, +0.1521 ns in
                   slow                       the views against sign-off's worst shift hold of
                                              +0.2191 ns, for the same reason.
=================  ===============  ========  ==================================================

OpenROAD's timer, given the same delivered netlist, parasitics and
constraints, reads the output hold of ``result_data[20]`` in shift mode at
the slow corner at +0.3417 ns on the one-lane base, and every worst slack of
the four layouts within 0.003 ns of sign-off's, but the one-lane revisions'
fast setup, which both timers read 0.014 ns above sign-off (run r55). A chip
timer that takes the late edge at a reference pin reads the views as the
table's first column does. The difference touches hold checks at output
ports in every mode and corner, but sets a worst slack only in the one-lane
shift mode at the slow corner, where every output hold keeps at least
+0.15 ns in either reading.

The timing of the views agrees with sign-off's because both rest on the same
inputs, listed below.

====================  ==================================================================
Item                  Views and sign-off
====================  ==================================================================
Extraction            OpenROAD's extractor on the final DEF, with the kit's rules and
                      the via resistances of the technology LEF
Corners               One nominal extraction, capacitance scaled by 1.12 (slow) and
                      0.88 (fast), resistance nominal
Libraries             Slow 1.08 V 125 C cells and SRAMs, fast 1.32 V -40 C cells with
                      the SRAMs' 1.32 V -55 C view
Derates, uncertainty  Those of the block's constraints (5% early and late on cells and
                      nets)
Clocks                Propagated through the routed tree
Port budgets          From a register near the mean clock arrival. Sign-off picks it
                      at each corner alone, the constraints view one register for both
====================  ==================================================================

The views of release 1.2 were extracted by the router's own extractor, which
on the derivative's release 1.2 layout gave a quarter of sign-off's wire
resistance and slightly more capacitance. Its clocks arrived earlier and its
worst data paths took longer, and the slow functional setup slack read
0.085 ns below sign-off's, negative on the derivative. The router's timer
itself read sign-off's parasitics within 0.001 ns of sign-off.

10 Two-lane derivative
======================

The derivative ``peqt2`` is the trainer built with two multiply-accumulate
lanes and 14 SRAM macros, as the top cell ``peqt2``. It has the ports,
clocks, constraints and crossings of the one-lane block, and sections 1 to 7
hold for it except where this section gives its own figures. Its floorplan
is derived in the floorplan document, section 9 (Two-lane derivative). The
figures of this section are those of run r32, the derivative's routed
layout, unless another run is named.

10.1 Outline and pins
---------------------

The outline is frozen at 2415.84 x 1610.28 um (3.890 mm2). The core lies
10.08 um inside the die at the sides and 11.34 um at the top and bottom.

The signal pins are the same 247 ports in the same four groups as section 6,
with the same layers and shapes, and the south edge again has no pins. The
groups are listed below, with the span of the pin centres in die
coordinates as read from the final DEF of run r32.

====================================  =====  ==========  =====  ======  ===============================  ===========
Ports                                 Count  In / out    Edge   Layer   Span of pin centres (um)         Least pitch
====================================  =====  ==========  =====  ======  ===============================  ===========
Demodulator port (``burst_*``)        45     44 / 1      West   Metal3  y = 168.42 to 205.38, x = 0.36   0.84 um
Result port (``result_*``)            78     1 / 77      East   Metal3  y = 1241.94 to 1306.62,          0.84 um
                                                                        x = 2415.48
AHB-Lite slave and ``irq``            98     63 / 35     North  Metal4  x = 375.84 to 1098.72,           0.96 um
                                                                        y = 1609.92
Clocks, resets and test               26     16 / 10     North  Metal4  x = 1099.68 to 1680.48,          0.96 um
                                                                        y = 1609.92
====================================  =====  ==========  =====  ======  ===============================  ===========

The clock, reset and test pins lie within 60 um of the sides of the spine,
which spans x = 1159.36 to 1620.96 um of the die. They are placed as
follows, from west to east.

==================  ====================  ============================
Pins                x of centre (um)      Order of the bits
==================  ====================  ============================
``scan_in[9:8]``    1099.68 to 1100.64    Bit 9 westmost
``hclk``            1122.72
``core_clk``        1185.12
``scan_out[9:0]``   1189.92 to 1262.88    Mixed
``hresetn``         1285.92
``test_mode``       1298.40
``core_rst_n``      1302.24
``scan_in[7:0]``    1669.92 to 1679.52    Bit 7 westmost
``scan_en``         1680.48
==================  ====================  ============================

10.2 Power
----------

The supply pins are 24 vertical TopMetal1 straps for VDD at x = 85.08 +
100 k um and 24 for VSS at x = 35.08 + 100 k um (k = 0 to 23), each 4 um
wide. The VDD straps run from y = 11.12 to 1599.16 um of the die. The VSS
straps start at y = 10.71 or 11.12 um and end at y = 1599.16 or 1599.57 um.
TopMetal2 is left to the chip.

The static drop is judged with the chip grid of section 3: horizontal
TopMetal2 straps 2.2 um wide at a 75.6 um pitch for each net, the first VDD
strap at y = 37.8 um and each VSS strap 37.8 um above a VDD strap. That gives
504 feed points on VDD and 504 on VSS, 21 on every strap, which are the feed
points that sign-off reads for the derivative (the DEF of run r32 gives the
same list). The chip grid must be at least that dense over the block, and
the block's limit is again 2.5% per rail.

10.3 Clocks
-----------

The clocks have the frequencies and modes of section 1. Their register
latencies on the routed wires of run r32 are listed below, at the slow
corner as the middle of the early and late arrivals (``make DESIGN=peqt2
clock-report``).

==============  =======  ==========  =========  ==========  ===========
Clock           Sinks    Least (ns)  Mean (ns)  Most (ns)   Spread (ns)
==============  =======  ==========  =========  ==========  ===========
core_clk        5,848    2.419       2.733      3.158       0.739
hclk            102      0.569       0.591      0.610       0.041
==============  =======  ==========  =========  ==========  ===========

The latency of each ``core_clk`` branch is listed below. A branch is named by
its clock gate and holds every register behind that gate, wherever it is
placed.

======================================  ================  =======  ==========  =========  ==========
Branch                                  Region of most    Sinks    Least (ns)  Mean (ns)  Most (ns)
======================================  ================  =======  ==========  =========  ==========
Lane 0 gate                             Lane 0 channel    1,206    2.536       2.597      2.681
Lane 1 gate                             Lane 1 channel    1,206    2.682       2.775      2.915
Scalar unit's gate                      Scalar strip      1,063    2.840       2.981      3.158
Regressor's line gate                   Scalar strip      800      2.558       2.640      2.805
Regressor's gate                        Scalar strip      186      2.753       2.789      2.816
Compounding's gate                      Tap channel       98       2.532       2.565      2.593
Tap banks' data and result beat gates   Tap channel       332      2.657       2.751      2.847
Core register gates                     Tap channel       166      2.469       2.714      2.755
Ungated registers                       Tap channel       791      2.419       2.643      2.794
======================================  ================  =======  ==========  =========  ==========

The 16 SRAM clock pins are reached at 1.680 to 1.958 ns, between 0.734 and
1.099 ns ahead of the mean of their pin registers. In the slow timing model
of run r32 the clock tree paths of the rising edge at the smallest
transition run from 1.62 to 3.14 ns for ``core_clk`` and from 0.43 to
0.48 ns for ``hclk``.

10.4 Resets
-----------

The resets behave as section 2 gives, and the result sink must follow
section 2.1. Their timing differs from that of the other ports. Each reset
input has an input delay of 5.5 ns counted from the edge at the block's own
pin of its clock (``core_clk`` for ``core_rst_n``, ``hclk`` for
``hresetn``), not from the mean arrival at the registers. Its paths are
bounded to one ``core_clk`` period, 8.474 ns, with the latency of both clock
trees ignored, and have no hold check. The slack therefore does not move
with the tree's insertion delay. It is +2.497 ns for ``core_rst_n`` and
+2.547 ns for ``hresetn`` at both stages of their synchronizers, at the slow
corner (run r32).

A chip reset source timed with the block must release the reset at the
block's pin within 5.5 ns of the clock edge at the block's clock pin. Any
other source may release it at any time, since the release is synchronized
inside the block. In the slow model of run r32 the setup values at the
smallest transitions are -1.87 ns for ``core_rst_n`` and -0.04 ns for
``hresetn``, and section 5 (Reset pins) holds for them.

10.5 Port timing
----------------

The port budgets are those of section 4, with the reset inputs of section
10.4 besides. The worst slack of each interface's input and output paths is
listed below. Setup is timed at the slow corner with the capacitance scaled
by 1.12 and hold at the fast corner with 0.88, with the open timer that
sign-off runs (``make DESIGN=peqt2 path-report``, run r32).

========================  ========  ===============  =====  ======================  ======================
Interface                 Clock     Delay outside    Edge   Setup, in / out         Hold, in / out
========================  ========  ===============  =====  ======================  ======================
Demodulator port          core_clk  5.5 ns           West   +0.458 / +1.614 ns      +0.175 / +0.297 ns
Result port               core_clk  3.8 ns           East   +0.891 / +3.337 ns      +0.211 / +0.192 ns
AHB-Lite, irq             hclk      5.0 ns           North  +1.207 / +3.662 ns      +0.076 / +0.130 ns
Scan ports, shift mode    both      16.0 ns          North  +21.037 / +20.642 ns    +0.075 / +0.192 ns
Resets                    own       5.5 ns from      North  +2.497 ns               None
                                    the clock pin
========================  ========  ===============  =====  ======================  ======================

Each port was timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

10.6 Clock crossings
--------------------

The derivative has the crossings of the one-lane block, and section 5 holds
for it unchanged, the four exceptions of a flat chip run included. In the
views of run r32 each model held 279 groups against ``core_clk`` and 189
against ``hclk``, each on a port whose delays name that clock, and none from
port to port. The sessions that wrote the models found no port path from
one clock to the other, against 210 path ends within ``core_clk`` and 106
within ``hclk`` for setup.

10.7 ECO revision
-----------------

The derivative's ECO revision makes the same functional change as the
one-lane ECO revision, by the rule of the specification, section 12
(Functional change provision). An AHB tap read that has waited two core
cycles while write-back holds its tap bank takes the bank on the next
cycle. The firmware rules of section 8 on mixed taps and on slot clear
therefore hold for it unchanged.

10.8 Hand-off views
-------------------

The derivative is handed off as the views of section 9, named after its top
cell (``peqt2.gds``, ``peqt2.lef`` and so on). The make targets below build
them.

================================  ========  ================================  ====================================
Target                            Revision  Views in                          Reads
================================  ========  ================================  ====================================
``make DESIGN=peqt2 views``       Base      ``build/peqt2/flow/views/``       The base's final files, remade
                                                                              first if they are out of date
``make DESIGN=peqt2 views-eco``   ECO       ``build/peqt2/eco/flow/views/``   The ECO's final files as they stand,
                                                                              and the base's final DEF for its pins
================================  ========  ================================  ====================================

Both end with the views check and the six broken copies of section 9. On
the base views of run r32 the check passed every item, with 247 pins in
the abstract and in each model, 24 supply straps a net on TopMetal1 and
56,630 nets in each corner's parasitics, and it refused each broken copy
for its own reason.

11 Metal-only revisions
=======================

Each shipped revision has a metal-only revision made on its routed layout:
``base-m1`` on the base and ``eco-m1`` on the ECO revision, in both designs.
They carry one fix, by the rule of the specification, section 12.4. A
compounding read of the previous taps is not accepted in the cycle in which
a slot clear's first word is granted, so that a read that meets a clear
waits for the whole clear. The firmware rule of the interface document,
section 7.6 (Slot clear), that the base and ECO revisions rely on is then
not needed, and a read that meets another bank's first clear grant waits
12 cycles where those revisions give 11.

The fix is made of spare cells alone. The metal stage takes the root of
the inverters and buffers above the tap store's acceptance and puts the
gate there: an OR2 of the complement and the arbiter's clear grant, or an
inverter and an AND2 where the root is the acceptance itself. The spare
inputs used leave their cluster's tie cells, and only the nets that the
fix touches are routed again. No cell is added, removed, moved or resized,
so the base layers of the start revision stay as they are and only the
metal and via masks are made again. The spare clusters, the fixes that
they can take and those that they cannot are given in the floorplan
document, section 10.

==========================  ===============================================================================
Item                        Metal-only revision against its start revision
==========================  ===============================================================================
Ports and pins              None
Outline, placement          None. Sign-off's frozen check compares the base layers, the placement, the
                            clock tree, the ports, the pins and the outline with the start revision's
Constraints, port budgets   None
Registers, scan             None. The chains and their lengths are the start revision's, so the chip's
                            test program is unchanged
Logic                       One spare OR2 (or an inverter and an AND2) joined to the tap store's
                            acceptance, the rest of the spares tied as before
Masks                       The metal and via layers of the table below
Views                       All views are written again from the metal revision's routed layout
==========================  ===============================================================================

The metal revisions of run r49 changed the layers below, which are their
mask sets (``m1.record`` in each revision's folder under ``build/m1/`` and
``build/peqt2/m1/``). Each routed four nets again: the fix's new net, the
acceptance's root, the clear grant and the tie net that the OR2 left. The
derivative's ``base-m1`` was not made, as the path through its fix missed
setup (run record of run r49, section 6).

==============  ==================================================================  ===========
Revision        Mask set                                                            Nets routed
==============  ==================================================================  ===========
peqt base-m1    Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5      4
peqt eco-m1     Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4                    4
peqt2 eco-m1    Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5      4
==============  ==================================================================  ===========

The views of a metal revision are those of section 9, written from its own
routed layout. Its abstract keeps the start revision's pins and outline,
and its timing models and parasitics differ only on the touched nets. No
make target writes them yet.

