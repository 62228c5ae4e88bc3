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
Parasitics                 ``peqt.slow.spef``,         Extracted wires, capacitance scaled by 1.12 at the slow
                           ``peqt.fast.spef``          corner and 0.88 at the fast one, as at sign-off
Constraints                ``peqt.func.sdc``,          The block's constraints of each mode, as written from the
                           ``peqt.shift.sdc``          routed layout, crossing exceptions included
Timing models              ``peqt.func.slow.lib``,     Functional mode, one corner each, written in a session of
                           ``peqt.func.fast.lib``      its own without driving cells (section 5)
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
check, which must pass, and with the same check on five broken copies (a
model without a port, a model with a check against the wrong clock, a model
session with a port path across the clocks, an SDC without a hold exception
and a reference DEF with a moved pin), each of which it must refuse.
