..
   ----------------------------------------------------------------------------
   r13_signoff.rst    Whole sign-off of both revisions and the ECO stage
   ----------------------------------------------------------------------------

==============================================
Run r13: sign-off of the base and ECO revision
==============================================

This run builds both revisions from a clean checkout of commit e3b6c1c with
an empty build folder (``make -j2 signoff``) and records the whole sign-off of
each with ``--record``. The base layout is that of run r12 with Metal3 keeping
back 40% of its tracks (run r12, section 5). The ECO revision is made from
the base's routed database by the ECO stage (``flow/eco.tcl``). Both end
``SIGNOFF PASS``:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS peqt-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  PASS  frozen       5 of 5 items passed, 238 s
        note: clock_tree: frozen.except allows 2 changes
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS peqt-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's workplace,
where the locked files are absent; in the working checkout it passes for both
revisions. The record check is not applicable in a run that writes the
record. The whole run with the release bars on the recorded commit is given
in section 5.

.. image:: r13_base.png
   :width: 600

1 Figures of both revisions
===========================

The main figures of sign-off are listed below (ns, slow corner with maximum
RC for setup, fast corner with minimum RC for hold).

====================================  ==================  ==================
Figure                                Base                ECO
====================================  ==================  ==================
Worst setup, all modes                +0.041              +0.040
Worst hold, all modes                 +0.089              +0.089
core_clk setup / hold, func           +0.284 / +0.108     +0.280 / +0.108
hclk setup / hold, func               +1.426 / +0.089     +1.426 / +0.089
Shift mode setup / hold               +4.526 / +0.089     +4.522 / +0.089
Cells at synthesis                    30,584              30,541
Placed cells, area (um2)              40,898, 619,137     40,944, 619,683
Utilization, no fill                  55.60%              55.62%
Power, workload, slow (mW)            27.61               27.62
Static drop VDD / VSS                 0.983% / 0.371%     0.999% / 0.371%
Current density, worst of limit       62.3% (Metal1 VDD)  63.2% (Metal1 VDD)
DRC markers, LVS                      0, clean            0, clean
Cells added / moved (goal 200)        \-                  46 / 0
====================================  ==================  ==================

The flow's own last figures on the base layout, from the route stage, were
+0.042 ns slow setup and +0.085 ns fast hold, against sign-off's +0.041 and
+0.089 ns.

The worst setup path of both is the core reset's recovery at its
synchronizer (run r12, section 2). The worst hold path is the AHB write data
into the interrupt-enable register. The drop and the current density peak at
the same Metal1 rail in the tap channel (y = 1217 um) as in run r12; the ECO's
cells near it add 0.016 points of drop.

2 The ECO stage
===============

The stage reads the base's routed database, finds the tap arbiter's port
nets from the synthesis netlist with the arbiter kept, and adds the changed
logic at the arbiter's outputs in the ECO region at the spine. Its record
(``build/eco/flow/13_eco.record``) gives:

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Cells added                             60: 44 gates, 2 scan flops, 14 fill cells
Cells moved, resized, removed           0, 0, 0
Nets routed again                       79 touched nets, and 29 more whose wires
                                        the router changed beside them (sign-off
                                        counts 111)
Clock                                   an existing tap-channel leaf, 6 sinks to 8
Scan                                    chain 6, 568 flops to 570
Router violations, antenna violations   0, 0
Worst slack through the new cells       +1.229 ns setup, +0.136 ns hold
======================================  ==========================================

The picture below shows the ECO region at the spine with the new cells in
green; the blocked rows of the region were lifted where the cells went and
put back around them.

.. image:: r13_eco_region.png
   :width: 500

The worst slack through the arbiter ports that the ECO touches, base and ECO,
functional mode, by group (the paths of run r12, section 4, on the final
layout):

=========================================  ======================  ======================  ==========================
Arbiter ports                              Setup base (ns)         Setup ECO (ns)          Hold base / ECO (ns)
=========================================  ======================  ======================  ==========================
``bank_enable[3:0]``                       3.370 to 4.585          2.969 to 4.299          0.435 / 0.478 and up
``bank_write[3:0]``                        3.175 to 3.987          2.533 to 3.249          0.483 / 0.576 and up
``select_tap[3:0]`` (tap address)          3.630 to 4.150          3.028 to 3.626          0.506 / 0.626 and up
``select_writeback[3:0]`` (address, data)  2.050 to 2.277          1.229 to 1.375          0.388 / 0.430 and up
``writeback_grant`` (stall)                2.503                   1.597                   0.920 / 0.945
``tap_grant``                              4.721                   3.934                   0.595 / 0.519
``tap_request`` (from the crossing)        4.079                   1.229                   0.506 / 0.438
Other inputs and outputs                   2.050 to 4.983          1.258 to 4.799          0.331 / 0.381 and up
=========================================  ======================  ======================  ==========================

Every path through the changed logic keeps more than 1.2 ns of setup and
0.13 ns of hold.

3 Equivalence
=============

Sign-off's own proofs pass on the ECO revision: its routed netlist against
the resynthesized ECO RTL (equiv, 6 items) and against the ECO RTL (rtl, 7
items, with 157 multiplier points resting on random cycles as in the base).
The project's own equivalence proofs (tools listed in ``tools/README.rst``):

==========================================  ================================================
Proof                                       Result
==========================================  ================================================
ECO routed netlist against the ECO RTL      passed in 1,478 s (section 5); in the recorded
                                            run 31 multiplier points stayed undecided at the
                                            earlier budget of 1,200 s on a loaded machine, so
                                            the budget is now 2,400 s
The same with ``select_tap[0]``'s OR made   not equivalent, the gate named (44 s)
an AND
ECO arbiter against the ECO RTL arbiter in  passed (about 1 s)
the base's routed netlist
==========================================  ================================================

4 Own checks
============

The project's checks on each revision passed, each after being seen to fail
on its bad input: the four-state reset check of its RTL, the floorplan
targets, the clock report (the ECO's leaf at 8 sinks, the library's limit),
the scan shift of all 10 chains, the current density on sign-off's supply
currents and the feed points, and for the base the global-route regions.
The ECO revision's unit benches, its top bench (12 runs), coverage (99.0% of
lines, 98.7% of branches) and mutants (100%, 90% in control) passed in
sign-off.

5 Release run
=============

The run with the release bars, ``make -j2 signoff SIGNOFF_ARGS=--release``,
was made from a second clean checkout of commit 8cc0daf, which holds this
run's record, with an empty build folder. Its layouts were rebuilt from the
sources and came out with the same figures. The release bars leave out the
kit's extra DRC rules at this size, which the recorded run above ran and
passed. Both revisions end ``SIGNOFF PASS``, with the record check comparing
every figure against ``runs/signoff.csv``:

::

  PASS  drc          3 of 3 items passed, 533 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  PASS  frozen       5 of 5 items passed, 215 s
  PASS  drc          3 of 3 items passed, 527 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The project's own checks passed on both revisions in the same run.
The proof of the ECO's routed netlist against the ECO RTL passed in the same
run, in 1,478 s of its 2,400 s budget, and the make ended with exit 0:

::

  equivalence: the ECO's routed netlist equals the ECO RTL (1478 s)
  equivalence: the changed ECO gate is found, as it must be (47 s)

