..
   ----------------------------------------------------------------------------
   r56_release.rst    Release run of both designs with the release bars
   ----------------------------------------------------------------------------

=====================================================
Run r56: release run with the release bars
=====================================================

Run r56 is ``make -j4 release SIGNOFF_ARGS=--release FLOW_THREADS=4`` at
commit caf8638, in the second clean clone of runs r51 to r54, on the
layouts that those runs built (runs r51 and r53). No stage input had
changed since, so no layout stage ran again; each revision's whole
sign-off, its power and drop checks at the fast corner and every project
check ran in full. Sign-off's lock check compared the locked files, and its
record check compared each revision's figures with ``runs/signoff.csv``
(the rows of runs r52 and r54). The run took 75 minutes with four jobs
(17:14 to 18:29 UTC), and the make exited 0.

1 Verdicts
==========

Sign-off's last lines::

  SIGNOFF PASS peqt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS peqt2-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt2-eco: 31 passed; not applicable: rebuilt, levels, faults

Each report holds ``"release": true``. Against runs r52 and r54 the record
check now runs (``record 16 of 16 items passed`` on the bases, 17 of 17 on
the ECO revisions) and lock passes. The notes that bear on the release:

- drc: "the kit's extra rules were not run: this is a release of over
  10,000 cells" (all four); the kit's main rules and sign-off's own passed.
- mutants: at a release only the design's own bench counts. Over all
  modules it caught 30 of 30 at one lane and 28 of 30 on the derivative
  (93.3%, the bar is 85%), and in control logic 18 of 20 on each revision
  but the derivative's ECO (19 of 20). The survivors are those of runs r52
  and r54: one lane 105 and 107 (105 and 108 in the ECO's draw), derivative
  12, 22, 106 and 109 (12, 22 and 106 in the ECO's draw); tb/README
  section 7.3 gives their reasons.
- equiv: 160 of 16,948 compare points of the one-lane netlist (225 of
  21,979 of the derivative's) rest on 20,000 random cycles, lane 0's
  product bits, as in runs r52 and r54.

The fast-corner runs of power and drop (``SIGNOFF PARTIAL``, two checks
each) passed both checks on all four revisions.

2 Figures
=========

Sign-off's figures equal those of runs r52 and r54:

=====================================  ==========  ==========  ==========  ==========
Figure                                 peqt base   peqt ECO    peqt2 base  peqt2 ECO
=====================================  ==========  ==========  ==========  ==========
Setup slack, worst (ns)                +0.287      +0.287      +0.071      +0.069
Hold slack, worst (ns)                 +0.050      +0.050      +0.047      +0.047
Port skew (ns)                         0.185       0.185       0.328       0.328
Static drop, slow / fast (%)           0.51/0.51   0.51/0.51   0.40/0.38   0.40/0.38
Power, slow / fast (mW)                25.13/35.44 25.14/35.46 42.27/59.37 42.28/59.39
Cell area (um2)                        610,809     611,355     818,097     818,643
Strict antenna deck, worst ratio       179.81      179.81      179.85      179.85
=====================================  ==========  ==========  ==========  ==========

The drop is the worse of VDD and VSS. Every project check after sign-off
passed on each layout, each with its broken input refused where it has one:
the current density on both corners' currents, the feed points, the views,
the four-state reset check, the floorplan targets, the global-route regions
(the derivative's open, with its pending rows), the clock report, the scan
shift test, the path and turnaround reports, the strict antenna deck, and
the ECO's checks and proofs.

3 Hold-repair cells
===================

``make power-report`` (commit be363ea, which lets it read the ECO
revisions) gave the cells by function on the same layouts, from this run's
sign-off. The hold-repair cells of release 1.2.1 (run r46) and release 1.3
(run r50) are those of ``runs/r49_release13.rst``, section 3.

=============================  ==========  ==========  ==========  ==========
Hold-repair cells              peqt base   peqt ECO    peqt2 base  peqt2 ECO
=============================  ==========  ==========  ==========  ==========
Release 1.2.1 (run r46)        428                     587
Release 1.3 (run r50)          401                     898
Run r56                        391         391         532         532
Of which register to SRAM DIN  145         145         327         327
=============================  ==========  ==========  ==========  ==========

The derivative's hold-repair cells are 9% below release 1.2.1's and 41%
below release 1.3's; the one lane's are 2% below release 1.3's. The
derivative's cells by function at the slow corner::

  hold-repair cells      532   5,530 um2   0.7%   0.080 mW
  ECO cells (ECO only)    44     419 um2   0.1%   0.000 mW

The ECO cells counted are those named ``eco_*``; sign-off counts 46 cells
added by the ECO stage, and the other two were not classed apart.

4 What was not run
==================

- The kit's extra DRC rules, which sign-off leaves out of a release over
  10,000 cells.
- No layout was made again, so the layout pictures are those of runs r51
  and r53 (``runs/r51_peqt_base.png``, ``r51_peqt_eco.png``,
  ``r53_peqt2_base.png``, ``r53_peqt2_eco.png``).
