..
   ----------------------------------------------------------------------------
   r49_release13.rst    Release 1.3: layouts, record run, open items
   ----------------------------------------------------------------------------

=============================================
Runs r49 and r50: release 1.3 layouts, record
=============================================

Run r49 built every layout of release 1.3 from an empty build folder in
the working checkout: both bases with their spare clusters, both ECO
revisions and three of the four metal-only revisions, the derivative's
base-m1 having stopped (section 6). Run r50 is the record run, the whole
sign-off of those seven revisions with ``SIGNOFF_ARGS=--record``, and the
project's own checks beside each. The release run from a clean checkout
was not made (section 9). The bases were built from the files of commit
04a1b8d up to the global placement and of commit f1c1f2b from the scan
stitch on (the one lane from the global route, whose earlier stages came
out the same), and the ECO and metal stages with those of commit f1c1f2b.
The checks ran with the files of the later commits, which change no
stage's input.

1 Faults found on the way
=========================

Each fault below was found by a stage or by sign-off on the layouts of
this run or of run r48, and fixed at its cause before the layouts were
made again.

=======================================================  ==========================================================
Fault                                                    Change
=======================================================  ==========================================================
The derivative's ECO stage found no net for the          Placement keeps every border net of the arbiter whole;
arbiter's ``init_busy`` input: the border net had        repair opens the nets over seven loads for its buffers
eight loads, so placement left it open, and timing-      and keeps them after (commit 04a1b8d)
driven placement took out the inverter that drove it
On the bases of run r48 the one-lane base-m1 routed      Not seen again once placement kept the border (section
proof step found 42 points around ``tap_stage``          6); the cause was not traced further
Both designs' metal stage left one Metal1 spacing        A marker that no held net stands in stops the attempt,
marker at the fix's OR2 output pin (to VDD at one        names the spares, and the stage runs again without them,
lane, to the neighbouring OR2 in the derivative)         at most three times (commit 5ea4240)
The stitched proof steps gave no answer under load       The proof's copy takes the revision synthesis' enables of
                                                         the AHB clock gates (``tools/README.rst``, section 5)
The derivative's base-m1 stitched step failed at the     The port net's polarity follows the buffers and inverters
banks' SRAM enables: the tap store read ``scan_en``      of both netlists (commit 4aefaa7)
uninverted from a net that carries its complement
Sign-off's crossings check failed the derivative: scan   The stitch finds a synchronizer's first stage through the
chain 9 ended on ``u_ahb.u_acknowledge_sync.stage``,     buffers and inverters on its data pin (commit 540ccf0)
whose data comes through synthesis' inverter
Sign-off's slew check failed the derivative: a NAND2     The global route stage repairs slew and load on the
of the tap store drove 700 um of routed wire and a       global routes before its setup repair, 10% margins
diode at 2.524 ns, over the limit of 2.507 ns            (commit f1c1f2b)
=======================================================  ==========================================================

2 Spare cells
=============

The floorplan stage places the spare clusters by query before global
placement (``flow/spares.tcl``), as in run r48, and the counts and area are
unchanged. The report below is ``make spare-reach`` on the placed bases of
run r49. The share is the spares' area over that of the other standard
cells placed, and the leakage is the slow library's, for the mean over
the input states and with every input low as the ties hold them.

==================================  ==============  ==============
Figure                              One lane        Derivative
==================================  ==============  ==============
Clusters                            93              125
Cells, of them tie cells            1,488, 279      2,000, 375
Spare area                          13,330 um2      17,917 um2
Share of the other standard cells   2.30%           2.31%
Leakage, slow, inputs low           0.553 uW        0.743 uW
Farthest routed reach, whole core   292 um          296 um
==================================  ==============  ==============

The farthest cell from a cluster in each region, by the length of the
shortest routed way round macros and keep-outs, is listed below for the
main regions. In the derivative the second figure leaves the clusters
inside the strip's fences out, as design review DR-37 measured it.

=================  =========================  ================================
Region             One lane, farthest (um)    Derivative, farthest (um)
=================  =========================  ================================
Lane channels      212                        152 (lane 0), 160 (lane 1)
Scalar strip       \-                         180, 624 without the fenced
Tap channel        220                        224
Corridor           132                        144, 192 without the fenced
Spine              292                        296, 324 without the fenced
=================  =========================  ================================

3 Bases
=======

Both bases were made again with the spares and the changes of section 1.
The table gives sign-off's figures of run r50 (``runs/signoff.csv``) and
the cells by function of ``make power-report`` on the same layouts,
against release 1.2.1 (run r46). Power is sign-off's at the slow corner on
its workload. The standard cells' power and area are given with and
without the spare clusters, whose own share is in the last rows.

====================================  ==========  ==========  ==========  ==========
Figure                                1 lane      1 lane      2 lanes     2 lanes
                                      1.2.1       1.3         1.2.1       1.3
====================================  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)                  +0.307      +0.281      +0.070      +0.196
Hold WNS, fast (ns)                   +0.028      +0.056      +0.033      +0.036
Total power, slow (mW)                25.281      25.104      41.884      42.157
Standard cells' power (mW)            17.982      17.806      29.852      30.126
The same without spares (mW)          17.982      17.805      29.852      30.125
Standard-cell area (um2)              599,149     611,442     801,664     826,922
The same without spares (um2)         599,149     598,112     801,664     809,005
Hold-repair cells                     428         401         587         898
Spare cells, area (um2)               \-          13,330      \-          17,917
Spare cells, leakage, slow (uW)       \-          0.55        \-          0.74
Cells at synthesis                    30,610      30,756      41,116      41,056
====================================  ==========  ==========  ==========  ==========

Sign-off's total power falls by 0.7% at one lane, the standard cells'
power by 1.0% and their area without the spares by 0.2%, and the
hold-repair cells fall from 428 to 401, so the one lane keeps every
figure within 1% or better. In the derivative the total power rises by
0.65%, and the standard cells' power and area without the spares by
0.92%, within 1%, but its hold-repair cells rise from 587 to 898, which
misses that bar. Of the 898, 598 sit on register paths into the SRAMs'
data pins (``register to SRAM DIN`` in the cells report), the class that
the one-lane trace of run r48 found from the SRAM clocks' lead over their
write registers; the derivative's clock advance was not changed, and no trace of it was made
in this run. At one lane 118 of 401 sit in that class, where the tree
stage of release 1.2.1 had padded 361 ends, most of them of that class.

4 The derivative's first global route
=====================================

The first global route of the derivative's base leaves one track over
capacity on four gcell edges (``10_groute.congestion``). Two lie at the
west corner of the lane 0 north slot (x 1159 to 1181 um, y 274 to 281 um),
in both ``lane_0_channel`` and the spine's region, where lane 0's wires
from its west banks turn into the slot, as in runs r45 and r48. The other
two lie at the mirror corner of the lane 1 south slot (x 1159 to 1174 um,
y 706 to 713 um), in the spine's region. The region check lists them as
below, and both rows are in ``signoff/pending``. The one lane has no
edge over. Release 1.2.1 had one track on one edge (run r46), its best
figure; the lane fences of run r48, the attempt at the cause that the
trace of run r45 found, moved the last track to the lane 1 corner and
were taken back, and the mouth's geometry inside the frozen outline was
not tried. The detailed route is clean, and sign-off's routing and DRC
checks pass.

::

  lane_0_channel             2030.9     207.8    43.5%            2           2        106%
  spine                       461.6    1552.1    26.1%            4           4        106%

5 ECO revisions
===============

The ECO stage made both ECO revisions again on the new bases, with no
change of its own but the port search of section 1. Neither moved or used
a spare cell. Its records (``13_eco.record``) give the figures below; the
cells added include the fill that the new cells' rows took back.

=================================  ==================  ==================
Figure                             One lane            Derivative
=================================  ==================  ==================
Cells added, of them fill          71, 22              54, 8
Cells moved                        0                   0
Nets routed again                  79                  79
Worst setup, slow, base and ECO    +0.280, +0.280      +0.196, +0.196
Worst hold, fast, base and ECO     +0.058, +0.058      +0.039, +0.039
New cells' paths, setup / hold     +0.890 / +0.131     +0.213 / +0.129
=================================  ==================  ==================

6 Metal-only revisions
======================

The metal stage ran on all four start revisions. In both designs the
acceptance's root is its complement, so the fix is one spare OR2 of the
root and the arbiter's clear grant (``u_tapstore._0275_``). The first two
attempts in every revision left one Metal1 spacing marker at the chosen
OR2's output pin, against a rail or the cluster's other OR2 (section 1),
and the third attempt at one lane took the OR2 of cluster 092, 618.5 um of
reach away. The derivative's second attempt took ``spare_102_or2_1``.

==============  ===================  =====  ======  ==============  ================  =====================================
Revision        Spare used           Loads  Nets    Strict deck     Fix paths, setup  Mask set
                                            routed                  slow / hold fast
==============  ===================  =====  ======  ==============  ================  =====================================
peqt base-m1    ``spare_092_or2_0``  3      4       179.77          +1.045 / +0.583   Metal1 to Metal5, Via1 to Via4 (9)
peqt eco-m1     ``spare_092_or2_0``  3      4       179.77          +0.894 / +0.574   Metal1 to Metal4, Via1 to Via3 (7)
peqt2 base-m1   ``spare_102_or2_1``  8      \-      \-              -0.191 / +0.509   stage stopped, not made
peqt2 eco-m1    ``spare_102_or2_1``  8      4       178.81          +0.130 / +0.519   Metal1 to Metal5, Via1 to Via4 (9)
==============  ===================  =====  ======  ==============  ================  =====================================

The nets routed again are the new net ``m1_previous_accept``, the root,
the clear grant and the tie net whose pins the OR2 left. No cell was
added, moved, resized or removed, fill and diodes included, and no other
net's wires changed (``scripts/metal_check.py``). Every scene's worst
slack stayed within 2 ps of the start revision's at one lane; in the derivative's
eco-m1 the fix's own path is the new worst setup path, +0.130 ns against
the start's +0.196 ns.

The derivative's base-m1 stopped at the stage's timing check: the path
through the OR2 misses setup at the slow corner by 0.191 ns, while the
same OR2 on the same root in eco-m1 meets it by 0.130 ns. The ECO
moved no cell, so the 0.32 ns lie in the routes of the touched nets; the routed wires of the failing attempt were not kept
and were not compared. The cluster lies 134 um from the root's driver
(``u_tapstore._1660_``, a NAND4 whose eight loads sit within 25 um of
it), and the stage chooses its spare by the summed distance to both
drivers and the loads, not by the acceptance path's slack. The
derivative's base-m1 revision therefore has no layout, no proof and no
sign-off in this run (section 9).

7 Proofs
========

The composed proofs ran at four threads beside the other sign-off runs
(load averages of 8 to 48). The budget of every step is 2,400 s, and each
is to decide within 600 s. The table gives each step's time in seconds, as
the make log prints it. The proofs ran in the record run's checks, but for the derivative's
eco-m1 proof and the ECO revisions' bad inputs, which ran with the same
targets beside the record run (section 8).

=============================  ========  ============  ===========  =========  ============
Step                           peqt ECO  peqt base-m1  peqt eco-m1  peqt2 ECO  peqt2 eco-m1
=============================  ========  ============  ===========  =========  ============
Routed                         4         6             6            7          8
Cones                          2         3             4            6          7
Stitched                       15        17            25           23         24
Sources                        pass      pass          pass         pass       pass
Routed, bad input found        20        19            29           29         29
Outside gate, bad input found  19        \-            \-           33         \-
Cones, bad input found         21        14            22           26         25
Stitched, bad input found      298       128           129          276        127
Sources, bad input refused     yes       yes           yes          yes        yes
=============================  ========  ============  ===========  =========  ============

The routed bad input of the ECO is its OR gate on ``select_tap[0]`` made an
AND, and of a metal revision the OR2 reading the clear grant uninverted
(the gate of wrong polarity). The derivative's arbiter proof took 3 s,
with its bad input found in 22 s. The slowest proving step took 25 s and the slowest bad input 298 s,
under the quarter of the budget, at load averages of 8 to 48. The ECO's
bad inputs above are those of ``make eco-equivalence-bad`` run beside the
record run (section 8); the record run's own routed bad inputs were found
in 15 s and 20 s.

8 Sign-off
==========

The record run r50 ran ``make DESIGN=... signoff-REVISION
SIGNOFF_ARGS=--record`` for each revision as its layout was made, up to
six side by side, with the newest paused while memory ran short. A whole
run took about one to two hours with its checks, its DRC most of it.

Sign-off's verdicts, in the order the runs ended::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt-base-m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS peqt-eco-m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL peqt2-eco-m1 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The first sign-off run of the derivative's eco-m1 ended with
``SIGNOFF FAIL peqt2-eco-m1 (not signed off): 29 passed; failed:
mutants``, with the mutants check's error ``mutant 16 was stopped from
outside: no verdict after 10.4 minutes``. While memory ran short a watch
script of this run paused that sign-off's processes for 20 minutes
(SIGSTOP from 07:52 to 08:12), which the mutant's time limit counted.
The sign-off was started again on the same layout at 09:12; every group but DRC had passed, mutants included (2 of
2), when the session ended its runs at 10:15, so it has no verdict and no
record row. Its checks passed in runs of the same targets beside the
record run: the metal stage's claims (0 failed), the strict deck (178.81)
and the proof with its bad inputs.

Record is not applicable in a record run, which writes the figures into
``runs/signoff.csv`` without comparing them. The project's checks beside
each run passed but for the items below, each run again after its cause
was mended.

=========================  ====================================================  ==============================
Check                      Failure in run r50                                    Cause and second run
=========================  ====================================================  ==============================
peqt2 base, region check   ``spine_lane_1_south`` over, not in the pending list  Row added; passes as open
peqt ECO, scan shift       chain 6 short of its two ECO flops                    Below; passes after (467 s)
peqt2 ECO, broken chain    no flop traced from ``scan_out[7]``                   Trace takes delay cells;
                                                                                 refused as it must be
peqt ECO, peqt2 ECO,       no NOR found on ``tap_request``                       Escaped net name matched;
outside bad input                                                                found in 19 s and 33 s
=========================  ====================================================  ==============================

The one-lane ECO's scan shift failed on a fault of this run, not of the
layout. While the record run ran, a path report was asked of the ECO's
folder without the ECO checks' guard on the final stage, which ran the
base flow there from synthesis to the global route in a few minutes and
overwrote the ECO stage's chain report (``6_stitch.chains``, chain 6 with
two more flops) with the base's. That run was stopped, its files removed,
the ECO's synthesis made again (its stage's input stamp then matched the
stored one) and the chain report written again as the ECO stage writes it.
The ECO's layout files were not touched. ``make eco-checks`` then passed,
and the bad inputs that the stopped proof targets had not reached were run
with ``make eco-equivalence-bad`` beside the record run.

A few lines of the one-lane ``base-m1`` run's report and checks::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2948 s
  pass cells: 0 added, 0 removed, 0 moved, 0 resized of 145828
  pass nets: 4 nets with changed connections or wires, 0 of them not in the record's 4
  pass base layers: no shape changed outside the metal and via layers
  pass mask set: 9 layers: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

9 What failed or was not run
============================

- The release run from a clean checkout was not made: the layouts and the
  record run took the session, and the release run of all revisions takes
  more than two hours more. Release 1.3 is therefore not released.
- The derivative's ``base-m1`` has no layout (section 6), so it has no
  proof, sign-off or record row, and its eco-m1 has no verdict (section 8).
- The derivative's hold-repair cells miss the bar of 1% over release 1.2.1
  (section 3), and its first global route leaves four edges one track
  over (section 4).
- The metal stage's spacing marker at the OR2 output pins was worked round
  by leaving the spares out, not cured at its cause.
- The hand-off views of the metal revisions are not written by any make
  target.

10 Layout pictures
==================

The pictures are of every revision made in run r49, each with the close
view of the metal change (spare cell in one colour, nets routed again in
another) for the metal revisions.

.. image:: r49_peqt_base.png
   :width: 400

.. image:: r49_peqt_eco.png
   :width: 400

.. image:: r49_peqt_base_m1.png
   :width: 400

.. image:: r49_peqt_base_m1_region.png
   :width: 400

.. image:: r49_peqt_eco_m1.png
   :width: 400

.. image:: r49_peqt_eco_m1_region.png
   :width: 400

.. image:: r49_peqt2_base.png
   :width: 400

.. image:: r49_peqt2_eco.png
   :width: 400

.. image:: r49_peqt2_eco_m1.png
   :width: 400

.. image:: r49_peqt2_eco_m1_region.png
   :width: 400
