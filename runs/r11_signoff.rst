..
   ----------------------------------------------------------------------------
   r11_signoff.rst    Whole sign-off of the routed one-lane layout
   ----------------------------------------------------------------------------

=========================================
Run r11: whole sign-off
=========================================

This run rebuilds the one-lane layout from the committed files, routes it to
a GDS and runs the whole sign-off (``make signoff``) on the final DEF and GDS,
in the functional and shift modes at the slow, typical and fast corners. The
first whole sign-off found four classes of failure. They were mended in the
flow and the configuration, and the last whole sign-off, at commit 958487c,
ends open on the two locked goals alone:

::

  PASS  drc          3 of 3 items passed, 1175 s
  PASS  lvs          12 of 12 items passed, 388 s
  PASS  slack        36 of 36 items passed, 59 s
  PASS  ir           2 of 2 items passed, 267 s
  OPEN  goals        0 of 2 items passed, 0 s
  SIGNOFF OPEN peqt (not signed off): 28 passed; open: goals; not applicable:
    frozen, rebuilt, levels, faults, record

.. image:: r11_signoff.png
   :width: 600

1 First whole sign-off
======================

The first whole sign-off on the rebuilt layout stopped before its logic
checks, because the routed netlist held a net and a buffer both named
``clock_branch_corridor``, which the netlist reader refuses. The clock-tree
stage now names its trunk and branch nets with a ``_net`` suffix. The run
after that failed the checks below, and passed every other.

=============  =================================================  ====================================================
Check          Failure                                            Fix
=============  =================================================  ====================================================
structure      8 unread inputs: ``ahb_hburst``, ``ahb_hprot``,    Listed as allowed, with the reason: the slave takes
               then ``ahb_htrans[0]``                             single transfers, and IDLE and BUSY get the same
                                                                  zero-wait OKAY
crossings      354 crossings without an entry                     Entries for the reset synchronizers, the handshake
                                                                  and event synchronizers, and the held words on
                                                                  both sides of the handshake
drc            180 NBL.d and 185 NW.b1 markers                    Rows 3 um from every macro edge instead of 1 um
record         no row in ``runs/signoff.csv``                     The last whole run is made with ``--record``
=============  =================================================  ====================================================

The DRC markers lay where rows reached to 1 um from the SRAMs' pin edges, at
the corridor beside the burst buffers and at the spine's corners by the tap
banks. The cells' N-wells there came within 2.2 um of the SRAMs' buried
N-layer and within 1.8 um of their wells.

2 Clock tree
============

The rebuilt layout's clock report failed on the four predictor banks, which
ran 0.27 to 0.32 ns ahead of their pin registers, against the 0.6 to 1.2 ns
wanted. The tree builder had put the lane's SRAM clock gate on a tree net
that it shared with other sinks, and the stage that lifts each such gate to
its trunk tap skipped the gate without a message. The gate now climbs
through shared buffers to its tap and leaves them in place, and the stage
stops if no tap is found. Every SRAM clock pin now runs 0.92 to 1.08 ns ahead
of its pin registers. The register latency at the slow corner is listed
below, from the clock report on the routed layout.

==========  ================  =======  ========  ========  ========  ========
Clock       Region            Sinks    Least     Mean      Most      Spread
==========  ================  =======  ========  ========  ========  ========
core_clk    all                  4544     2.178     2.318     2.547     0.369
core_clk    lane_channel         3254     2.178     2.325     2.547     0.369
core_clk    tap_channel          1021     2.217     2.311     2.385     0.168
hclk        all                   102     0.577     0.599     0.613     0.036
==========  ================  =======  ========  ========  ========  ========

3 Global-route overflow
=======================

The rebuilt layout's global route ended with 10 tracks over capacity in the
tap channel, on Metal3 and Metal2 at the TopMetal1 strap columns just west of
the spine, where the tap banks' data crosses every strap column on its way
in. Each rail met each strap of its net with a stack of ten cuts a layer,
whose pads closed routing tracks at every rail under every strap. The
experiments below were judged at global route. The figure is the router's
own final overflow; runs made in place in ``build/flow`` after the first are
left out, because the region report read an old congestion report there
when the router wrote none (mended below).

================================================  ================
Change                                            Overflow (tracks)
================================================  ================
None (rebuilt layout)                             10
Metal3 global-route adjustment 0.30, not 0.50     3
Two cuts a stack, no stacks within 160 um of the  0
spine in the tap channel, Metal3 at 0.30
Two cuts a stack, stacks staggered                0
================================================  ================

The last row was taken, at 4 and at 8 threads: two cuts a layer in each
stack, since a rail's share of the current needs one, and each rail reaching
every other strap of its net, the next rail of the net the straps between,
so each strap column keeps half of the stacks. A rail piece between two
macros keeps at least one stack. The global route then ends with no
overflow in any region, and every one of the 3,512 SRAM signal pins has an
access point. The worst static drop rose from 0.07% to 0.34%.

The region check read the router's congestion report, which the router
writes only when congestion is left, so a report from an earlier run could
stand in for a clean route. The stage now deletes the report first, and the
check fails when the router's final total shows congestion and no report was
written.

4 Routing and timing
====================

The figures of the final layout are listed below, from the router and from
sign-off.

=================================  ========================================
Figure                             Value
=================================  ========================================
Placed cells, no fill              40,334 (609,943 um2)
Utilization, cells and macros      55.3% (sign-off), 55.3% without fill
                                   (floorplan check)
Antenna diodes at the SRAMs        1,292
Antenna jumpers                    301 on 258 nets
Router violations                  0
Signal wire                        2,587,313 um, 294,811 vias
Power, workload, slow corner       27.6 mW (7.3 mW of it in the SRAMs)
=================================  ========================================

Sign-off's worst slack by mode and corner is listed below in ns.

======  ================  ========  ========
Mode    Corner            Setup     Hold
======  ================  ========  ========
func    slow_1p08V_125C   0.066     0.225
func    typ_1p20V_25C     1.185     0.125
func    fast_1p32V_m40C   1.772     0.063
shift   slow_1p08V_125C   4.189     0.225
shift   typ_1p20V_25C     6.013     0.125
shift   fast_1p32V_m40C   6.951     0.063
======  ================  ========  ========

The worst setup path runs in the scalar unit's multiplier, from
``u_trainer.u_scalar.micro[40]`` to ``u_multiplier.partial_low[46]``. The
router's own figure on its extracted wires was 0.214 ns, so sign-off's maximum
RC (1.12 times the nominal capacitance) takes 0.15 ns off it.

5 Power grid
============

The static drop was judged at the 399 VDD and 418 VSS feed points where the
assumed chip TopMetal2 grid crosses the block's TopMetal1 straps. The slow
corner is sign-off's own run; the fast corner is a run of the power and drop
checks alone with ``-D ir_corner=fast_1p32V_m40C``. The current density is the
project's own check on the currents of each run.

===============  ===========  ===========  ===========  ==================================
Corner           Power (mW)   VDD drop     VSS drop     Worst current density, of limit
===============  ===========  ===========  ===========  ==================================
slow_1p08V_125C  27.6         0.341%       0.343%       19.1% (Metal1, VSS)
fast_1p32V_m40C  39.3         0.333%       0.339%       30.2% (Metal1, VDD)
===============  ===========  ===========  ===========  ==================================

6 Own checks
============

The checks below ran on the final layout, each after being seen to fail on
its bad input.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Floorplan targets, final DEF           passed; outline 1.5001, utilization 0.553
Clock report                           passed; a limit of four tap-channel sinks
                                       a leaf is refused
Scan shift, all 10 chains              passed; a swapped pair in chain 3 is found
Current density, both corners          passed; a raised Metal1 segment is refused
Feed points against the layout         passed; a moved strap is refused
Hand-off views                         passed; a model without a port is refused
=====================================  ==========================================

7 Not checked
=============

The kit's density rules were not run, because the block has no metal fill;
the chip's fill is expected to cover it. The stricter antenna deck of the
kit, which counts no protection through a higher metal, was run by hand on the
final GDS (a copy of the kit's antenna deck with the diode protection taken
out, made at run time outside the repository) and wrote no marker in
9 minutes. It is not part of the flow and has not been seen to fail here. Hold at the SRAM pins is judged by the SRAMs' Liberty views alone,
and the SRAMs' insides are black boxes to the DRC and LVS decks.
