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
