..
   ----------------------------------------------------------------------------
   r48_release13_work.rst    Release 1.3 work: spares, bases, metal stage
   ----------------------------------------------------------------------------

===============================================
Run r48: release 1.3 work on the layouts
===============================================

Run r48 is the work of release 1.3 on the layouts of both designs in the
working checkout: spare clusters in the base floorplans, the bases and ECO
revisions built again on them, the derivative's global-route trial, the
one-lane hold-repair trace, and the metal-only stage with its proofs. No
record run and no release run of release 1.3 were made; section 7 says
what stands open. Figures name the commit whose files built the layout.

1 Spare cells
=============

The floorplan stage places spare clusters by query after the outline is
derived and before global placement (``flow/spares.tcl``), as fixed,
do-not-touch instances on a 150 um grid over every row, inside the strip's
fences as members of their groups, one beside the ECO region, none in a
slot-mouth keep-out, a blocked row or a macro's halo. A cluster holds two
each of NAND2, NOR2, AND2, OR2 and inverters, a MUX2, an XOR2 and an
antenna diode, with three tie cells for its 22 inputs, at most eight to a
tie. The placed bases of commit 927556d give the figures below
(``make spare-reach``); the floorplan document, section 10, gives the
cluster, the reasons and the farthest cell from a cluster in each region.

============================================  ==============  ==============
Figure                                        One lane        Derivative
============================================  ==============  ==============
Clusters                                      93              125
Cells, of them tie cells                      1,488, 279      2,000, 375
Spare area                                    13,330 um2      17,917 um2
Share of the other standard cells             2.29%           2.29%
Leakage, slow corner, inputs low              0.553 uW        0.743 uW
Farthest routed reach, whole core             308 um          296 um
============================================  ==============  ==============

The first placement of the derivative (commit ca42f1a) left two clusters
28.8 um inside the regressor's fence without joining its group. Clusters
now stand wholly inside or wholly outside each fence, and the floorplan
check's item ``spares/fences`` refused that placement.

2 Bases and ECO revisions built again
=====================================

The spares changed every later stage, and the rebuilt layouts met five
faults of the flow, each fixed at its cause before the next run.

=======================================================  ==========================================================
Fault                                                    Change
=======================================================  ==========================================================
Global placement's buffering took out the one-lane       Placement keeps the arbiter's border nets and the tap
arbiter's inverter on ``select_tap[0]``; the ECO stage   store's ``previous_accept`` net, as repair did; the stitch
found no net for the output that it changes              opens them for the chains (commit 927556d)
The ECO's port search read a kept module's local net     Buffers are read from the flat netlist (commit 75de7bc)
name (the tap store's ``_1425_``) under its flat name
The antenna search stopped on a reset gate whose poly    The search follows poly, contact and Metal1 to the label
reaches its pin through a second poly (190.89)
No fill run for a diode within 10 um of two gates        The diode's reach is 20 um, wholly inside or outside a
among the SRAM pin registers; at 20 um one diode stood   strip fence and never in another group's region
across a region's edge
Sign-off's fan-out check found kept border nets with     Border nets over seven loads are left to repair until
nine loads (eight and a scan load) in both designs       it has buffered them, and kept from then on
=======================================================  ==========================================================

3 The derivative's first global route
=====================================

Run r45 had found registers of one lane placed in the other lane's channel
at the lane 0 slot corner. Each lane was then held in a fence over its own
channel, with synthesis keeping the lane's border, and the tie cells that
repair adds moved into the lane's fence (commits 7acd1db to f49a88b). The
first global routes are listed below (floorplan document, section 9.12).

=============================  ============  ==========  ==========  ==========
Layout                         Overflow      Lane 0      Setup (ns)  Setup (ns)
                               (all)         channel     placed      groute
=============================  ============  ==========  ==========  ==========
Spare clusters, no bounds      8 on 8        7 on 7      +0.44       +0.212
Lane fences                    807 on 209    75 on 51    -0.87       +0.222
Lane fences, ties pulled in    1 on 1        0           -0.87       +0.230
The same, keep-out also over   67 on 29      19 on 14    -0.17       +0.212
the slots' west 36 um
=============================  ============  ==========  ==========  ==========

With the fences each channel held its own lane's registers alone and the
lane 0 corner was clear, but the last track moved to the mirror corner of
lane 1, among lane 1's own data words on their way to the regressor. The
fences cost 1.3 ns of placed setup slack and a kept lane border in every
proof, so they were taken back. The first global route of commit 927556d
(no bounds, spares, kept borders at placement) leaves three tracks on three
gcell edges at the west corner of the lane 0 north slot, in both
``lane_0_channel`` and the spine's region, and that of commit d0d5db2 two
tracks on two edges of ``lane_0_channel`` alone (section 2), which the
pending list holds. The mouth's geometry inside the frozen outline was not
tried.

4 Hold-repair trace at one lane
===============================

Release 1.2.1 had 428 hold-repair cells at one lane, 361 ends padded at the
tree stage. The trace (``scripts/hold_trace.tcl``, floorplan document,
section 9.10) lists the ends under the hold margin before the tree stage's
repair: 100 of 186 were SRAM data pins of banks whose clocks led their
write registers by 0.88 to 0.92 ns, which shrinks at the fast corner to
0.27 ns against a data pin hold of 0.37 ns. The one change is the SRAM
clock advance, 1.00 ns in place of 0.90 ns (one lane only). On the
placement of commit 7be7071 the tree stage then inserted 186 hold cells on
121 ends in place of 382 on 181, and the detailed route held 209 in place
of 403, for 0.010 ns of routed setup slack (+0.288 against +0.298 ns).

The bases of commit d0d5db2 were built again with every change of section
2, and the antenna stage's file (``11_antenna.timing``) gives their worst
slack on extracted wires after the stage, in ns, below. The tree stage and
the route stage of this build inserted more hold cells than the trace
above; their count against release 1.2.1 was not measured, since it needs
sign-off's report of the layout, which was not run on this build.

==========  ================  ================  =============  =============
Design      Setup, func slow  Hold, func fast   Setup, shift   Hold, shift
                                                slow           fast
==========  ================  ================  =============  =============
One lane    +0.276            +0.033            +3.212         +0.033
Derivative  +0.223            -0.006            +3.841         -0.006
==========  ================  ================  =============  =============

The derivative misses hold by 0.006 ns at the fast corner on this build,
which the routed stage's pad did not reach. Its first global route leaves
two tracks on two edges of ``lane_0_channel`` at the same corner as in
section 3, and none in the spine.

The one-lane ECO revision was made again by its stage on this base. The
derivative's ECO stage stopped with no net ``u_tapstore._0477_`` for the
arbiter's ``init_busy`` input: that border net has more than seven loads,
so placement left it to repair (section 2), and global placement took out
the inverter that drives it, as in run r45. The border nets over the
fan-out need a buffer of their own at placement, or a kept copy for the
arbiter, before the derivative's ECO revision can be made again.

5 Metal-only stage
==================

The stage (``flow/metal.tcl``, ``make metal-base`` and ``metal-eco``) reads
a revision's final routed database, finds the tap store's acceptance
through the kept port ``previous_accept``, walks up the inverters and
buffers above it to their root, and takes the nearest free spare cells by
query. Where the root is the acceptance it wires an inverter and an AND2
(root and the inverted clear grant); where it is the complement, one OR2
(root or the clear grant). Every load of the root, and of any copy of the
root's driver that repair made, moves behind the gate. The spare inputs
used are cut from their ties, only the touched nets are routed again with
every other net's wires held, and the stage stops if a cell was added,
moved, resized or removed, if another net's wires changed, if the strict
antenna deck reaches 190, or if a path through the fix misses setup or
hold. ``scripts/metal_check.py`` compares the new DEF and GDS with the
start's and writes the mask set, the metal and via layers whose shapes
changed.

The root of the one-lane acceptance is ``u_tapstore._0482_``, a NAND4
whose other loads read the complement. On a stand-in netlist gated at the
port's net alone, the proof's routed step found eight registers whose
enable the fix missed, and the stage's first form, which followed copies
of the port's driver only, stopped on the root's other loads. The stage
On the one-lane base of commit d0d5db2 the stage's
record (``13_metal.record``) gives the figures below.

=================================  ===============================================
Figure                             base-m1, one lane (base of commit d0d5db2)
=================================  ===============================================
Fix                                ``m1_previous_accept = u_tapstore._0482_ |
                                   u_tapstore._0275_`` (complement root)
Loads gated                        5
Spare cells used                   ``spare_072_or2_1``
Tie pins cut                       2
Nets routed again                  4
Cells added, moved, resized,       0, 0, 0, 0 of 145,255
removed
Strict antenna deck, worst         179.55
Paths through the fix, slow        setup +1.858 ns, hold +1.398 ns
Paths through the fix, fast        setup +5.845 ns, hold +0.484 ns
Worst slack of each scene          as the start's (+0.276 ns setup, +0.033 ns
                                   hold)
=================================  ===============================================

Its mask set, from ``m1.record``, is Metal1 to Metal5 and Via1 to Via4,
nine layers. The one-lane eco-m1 on the ECO revision of the same base
takes the same spare OR2 on the same root, routes four nets again, and
changes Metal1 to Metal4 and Via1 to Via3, seven layers; the paths through
its fix hold +2.016 ns setup at the slow corner and +0.449 ns hold at the
fast one, with the strict deck at 179.55 and every scene's worst slack as
its start's. On the derivative's base of the same commit the stage took
``spare_102_or2_1`` and stopped: the router left one Metal1 spacing marker
between the new net ``m1_previous_accept`` and that cell's pin, and the
stage refuses any marker.

On the derivative's base of commit 13e88f0 the stage (then with an AND2 and
an inverter, cluster ``spare_102``) routed seven nets again with the same
nine layers and a strict deck worst of 179.44, and sign-off with ``--only
frozen,equiv,goals,slack,routing,antenna`` passed frozen (6 of 6), equiv,
routing, slack (36 of 36) and antenna, and the goals of 0 cells added, 0
moved and 7 nets routed again. That partial run cannot sign off.

6 Proofs
========

The proof's reference and source steps take a list of kept modules
(``eco_kept_modules``, ``m1_kept_modules`` in the ECO settings), and
``make m1-equivalence REVISION=base|eco`` runs the metal revision's three
steps and source check (``tools/README.rst``, section 4). On the one-lane
base-m1 netlist made on the base of commit b23a826 the steps gave the results below, at four
threads beside two flow runs and another proof.

==================================================  ==========  ===========
Step                                                Time (s)    Result
==================================================  ==========  ===========
Routed netlist against the stitched netlist with    4           equivalent
the patched tap store
The same against it with the product cones          2           equivalent
That against the patched RTL, stages as hints       1,573       equivalent
Sources: only the tap store differs                 under 1     pass
==================================================  ==========  ===========

The stitched step took 1,573 s of its 2,400 s under that load, against the
quarter of the budget asked for; the hints leave the 14 points of
``u_ahb.access_write`` and ``u_ahb.held_address`` open in the ECO's
stitched step too (2,393 s with no answer at a load of 9 to 16). The
wrong-polarity input (the OR2 reading the clear grant through a new
inverter) is made by ``scripts/eco_cut.py``; its proof was started and
stopped before it ended, so it was not seen refused on a real netlist in
this run. On a stand-in of the AND2 form it was refused in 11 s.

On the base-m1 netlist of the base of commit d0d5db2 the routed step
failed in 7 s: 42 points differ, around the tap store's ``tap_stage``
registers and the arbiter's tap grant (``u_tapstore._0258_``), none at the
fix. That base leaves border nets over seven loads to repair's buffers
(section 2), and the proof's splice of the kept modules was not yet
checked against such buffers, so the failure's cause is not found. The
other steps were not run on it.

7 What stands open
==================

Release 1.3 is not made. Its record run and release run were not started,
and the items below stand open, each with its reason.

- The derivative's ECO revision cannot be made on the bases of commit
  d0d5db2 (section 2), and its base misses fast-corner hold by 0.006 ns.
- No sign-off run of the rebuilt bases, ECO revisions or metal revisions
  has passed: a first sign-off of both bases (commit b23a826) failed the
  fan-out check on the kept border nets, whose fix (section 2) has not
  yet been signed off. Power, standard-cell area and hold-repair cells
  against release 1.2.1 were therefore not measured, nor the slack given
  up by path class.
  The first sign-off's electrical group ended as below (one lane, then
  the derivative), with every other group that ran passing::

    FAIL  electrical   13 of 19 items passed, 243 s
      fail fanout/func/slow_1p08V_125C: 6 pins over; worst u_core_regs.operand_slot[0]$_DFF_PP0_/Q 9 (at most 8), u_tapstore.previous_active$_DFFE_PN0P_/Q 9 (at most 8)
      fail fanout/shift/fast_1p32V_m40C: 4 pins over; worst u_tapstore.previous_active$_DFFE_PN0P_/Q 9 (at most 8), u_trainer.u_compound.writeback_valid$_DFFE_PP0P_/Q 9 (at most 8)

- The derivative's first global route leaves two to three tracks at the
  lane 0 slot corner (section 3), more than release 1.2.1's one.
- The metal stage ran on the one-lane base and the derivative's base, but
  the proof's routed step fails on the one-lane base-m1 netlist of the
  current base (section 6), neither eco-m1 nor the derivative's metal
  revisions on the current bases were proved or signed off, and the metal revisions' sign-off
  configurations (``signoff/*-m1.toml``) were validated, not run in full.
- The one-lane stitched step of both proofs still depends on the load
  (section 6).

8 Layout pictures
=================

The pictures below are of the one-lane ECO revision and of the one-lane
base-m1 revision, both made on the base of commit d0d5db2 in run r48.

.. image:: r48_peqt_eco.png
   :width: 400

.. image:: r48_peqt_base_m1.png
   :width: 400
