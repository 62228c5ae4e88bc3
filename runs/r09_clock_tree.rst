..
   ----------------------------------------------------------------------------
   r09_clock_tree.rst    Clock trees and SRAM clock advance
   ----------------------------------------------------------------------------

=========================================
Run r09: clock trees
=========================================

This run builds the clock trees on the placed one-lane design of run r08,
with ``make cts`` in 50 s on 8 threads. Every stage from here on times the
functional and shift modes at the slow and fast corners together.

1 Structure
===========

``core_clk`` enters above the spine. A root buffer under the pin drives a
trunk of three buffers down the middle of the spine, one at each of the
north band, the tap channel and the lane channel. Each region with
registers takes a branch buffer from its tap, and the corridor takes one
from the lane channel's tap. The tree builder then builds one tree below
the trunk, balanced across the clock gates, with delay buffers between the
taps and the branch buffers where a branch is short. ``hclk`` has its own
tree from its pin, over the 84 registers of the north band and the 18 of
the AHB slave in the tap channel.

The cells of the clock network are listed below.

==========================================  ======
Cells                                        Count
==========================================  ======
Root, trunk and branch buffers                   8
Tree builder's buffers and inverters         1,042
Delay buffers behind the branches and gate      24
SRAM clock chains, with their delays            50
==========================================  ======

2 SRAM clock advance
====================

The SRAM clock pins come off their nets before the tree is built, so that
the tree builder does not balance them with the registers. Afterwards each
pin takes a chain of buffers from a net on the way to its pin registers,
in the same gated domain as before: a buffer beside the source's driver,
repeaters every 350 um and a buffer at the pin, whose sharp edge keeps the
SRAM's hold time short. The source is the latest net that leaves 0.9 ns of
advance at the slow corner, and delay buffers at the pin take off any
excess.

The lane's clock gate clocks all four predictor banks, and its own tree
alone is too short for the advance. The gate therefore hangs on the lane
channel's tap, and every register of the block is clocked 0.6 ns later
than the tree builder left it, by delay buffers behind each branch and
behind the gate. The advance of each SRAM clock pin on the routed layout,
with extracted wires at the slow corner, is listed below (``make
clock-report``).

=====================================  =====  =========  ==========  ===========
SRAM                                   Pin    Registers  Pin (ns)    Advance (ns)
=====================================  =====  =========  ==========  ===========
``g_buffer[0].u_burst_buffer``         A_CLK         42       0.995        1.019
``g_buffer[0].u_burst_buffer``         B_CLK         42       0.996        1.011
``g_buffer[1].u_burst_buffer``         A_CLK         32       1.137        0.877
``g_buffer[1].u_burst_buffer``         B_CLK         42       1.149        0.839
``u_tapstore.g_bank[0]``               A_CLK        139       1.124        0.987
``u_tapstore.g_bank[1]``               A_CLK        139       1.154        0.942
``u_tapstore.g_bank[2]``               A_CLK        139       1.147        0.968
``u_tapstore.g_bank[3]``               A_CLK        139       1.147        0.940
``u_lane.u_backward_bank``             A_CLK        135       1.402        0.862
``u_lane.u_equalizer_bank``            A_CLK        135       1.405        0.878
``u_lane.u_forward_bank``              A_CLK        135       1.407        0.886
``u_lane.u_gain_bank``                 A_CLK        136       1.384        0.895
=====================================  =====  =========  ==========  ===========

Every advance lies within the 0.6 to 1.2 ns that the report allows. Hold
into the SRAMs is repaired with a margin of 0.1 ns, given as extra hold
uncertainty at their clock pins in the repair sessions alone, and elsewhere
with 0.05 ns.

3 Insertion and skew
====================

The register clock latency on the routed layout at the slow corner is
given below, as the middle of the early and late arrival.

==========  ===============  =======  =========  =========  =========  ==========
Clock       Region           Sinks    Least      Mean       Most       Spread
==========  ===============  =======  =========  =========  =========  ==========
core_clk    all                 4544      1.918      2.087      2.324       0.405
core_clk    lane_channel        3271      1.918      2.093      2.324       0.405
core_clk    tap_channel         1043      1.945      2.084      2.145       0.201
core_clk    corridor             223      1.978      2.008      2.031       0.053
core_clk    north_band             7      2.124      2.125      2.125       0.001
hclk        all                  102      0.791      0.819      0.834       0.043
==========  ===============  =======  =========  =========  =========  ==========

The tree has 806 leaves. The fullest holds 7 sinks, and no leaf with a sink
in the tap channel holds more than 6. Sign-off's clock check passed on the
routed layout (16 of 16 items), with a mean core clock arrival of 2.125 ns
at the slow corner, a clock skew of 0.407 ns, a port skew of 0.192 ns and a
clock slew of 66 ps at the typical corner.

4 Decisions
===========

Three settings were changed on the way, as listed below.

=======================================  ===========================  ===========================
Setting                                  Before                       After
=======================================  ===========================  ===========================
Leaf size                                8, tap channel leaves split  6 for the whole tree
Registers held back behind the branches  0.45 ns                      0.60 ns
Setup margin of the repairs              0.05 ns                      0.20 ns
=======================================  ===========================  ===========================

Splitting the tap channel's leaves of 7 or 8 sinks hung the copies on the
leaves' drivers, which then drove up to 14 loads against the limit of 8.
The tree is built at one leaf size, so 6 now holds throughout, for 806
leaves.

At 0.45 ns the predictor banks ran 0.62 to 0.70 ns ahead by the router's
estimate, at 0.60 ns 0.74 to 0.82 ns, and 0.86 to 0.90 ns on the routed
layout. Hold repair at the tree fell from 1,609 to 1,282 buffers, and the
routed setup slack from 0.290 to 0.147 ns.

Sign-off then read the routed setup slack 0.16 ns lower than the router
did, on a path inside the scalar unit's multiplier:

::

  fail setup/func/slow_1p08V_125C: -0.015981 ns (at least 0),
    u_trainer.u_scalar.micro[37]$_DFF_PP0_/Q to u_trainer.u_scalar.u_multiplier.partial_low[45]$_DFF_PP0_/D

With a setup margin of 0.20 ns at the tree, at global route and in the
routed repair, sign-off's slack check passes (run r10).

5 Timing
========

The worst slacks after the tree and after its repair are listed below,
on estimated wires with propagated clocks.

==========  ============  ===========  ============  ===========
Scene       Setup, tree   Hold, tree   Setup, after  Hold, after
==========  ============  ===========  ============  ===========
func_slow   0.040         -0.112       0.195         0.069
func_fast   1.640         -0.060       1.670         0.050
shift_slow  4.578         0.112        4.577         0.227
shift_fast  6.871         -0.030       6.871         0.054
==========  ============  ===========  ============  ===========

Setup repair resized 1,439 cells, and hold repair added 1,282 buffers,
mostly at the SRAM inputs and on the scan chains. The standard cells grew
from 577,768 to 596,415 um2 (35,977 to 38,196 cells).

6 Unchecked
===========

The clock report judges the routed layout only. On the placed layout,
OpenROAD's estimate of the long SRAM chains reads up to 0.3 ns more advance
than the router's estimate, and one burst buffer pin came out at 1.22 ns
there. The tree's power and the jitter of its delay buffers are not
estimated.
