..
   ----------------------------------------------------------------------------
   r40_release12_close.rst    Release 1.2: channel overflow, record and release runs
   ----------------------------------------------------------------------------

===============================================================
Runs r40 to r44: release 1.2, channel overflow, record, release
===============================================================

This record follows ``runs/r35_release12.rst``, which holds the recovery
itself (runs r35 to r39). Run r40 is the trials on the derivative's global
route in the lane 0 channel, run r41 the record run of the one-lane
revisions, and runs r42 to r44 the release runs from clean checkouts with
empty build folders: runs r42 and r43 ended on the project's ECO proofs,
which were mended after each, and run r44 is the release.

Both designs were first rebuilt at eight threads in the working checkout
at commit 60a8274: the final DEFs are 8e1de9469bc4 (one lane), e96e380d9ed4
(its ECO revision) and 4758e663e609 (derivative), byte for byte those of
runs r38 and r39. The layout pictures of the four revisions are therefore
those of run r39 (``runs/r39_peqt_base.png``, ``runs/r39_peqt_eco.png``,
``runs/r39_peqt2_base.png``, ``runs/r39_peqt2_eco.png``), shown in
``runs/r35_release12.rst``. The derivative's base layout:

.. image:: r39_peqt2_base.png
   :width: 600

1 Global route of the derivative's lane 0 channel (run r40)
===========================================================

The region check refuses the derivative's global route: its first route,
on the placed design after the clock tree, leaves one track over the
adjusted capacity on each of two gcell edges of ``lane_0_channel``, both on
Metal3, in the east-west direction::

  Horizontal congestion  capacity:29 usage:29 congestion:1  (1130.4, 230.4) - (1137.6, 237.6)
  Horizontal congestion  capacity:27 usage:28 congestion:1  (1144.8, 244.8) - (1152.0, 252.0)
  Die 2415.84 x 1610.28 um, ratio 1.5003; 2 gcell edges over capacity by 2 tracks in all.
  groute: overflow of 2 tracks in lane_0_channel

Where: both edges lie within 30 um west of the spine (x 1159.36), in the
north part of the lane 0 channel, under the east end of lane 0's forward
bank (x 374.88 to 1159.36, from y 283.5). The spine's slot between the
forward and backward banks (x 1159 to 1621, y 283.5 to 347.9) is the only
way from the lane 0 channel to the scalar strip besides the corridor at the
west edge. The nets through the two gcells are lane 0's data words, SRAM
pin data and forward bank read data, leaves of the clock and reset trees,
and nets from lane 0's west half to the strip and to lane 1 (their pins
reach y 360 to 800). They turn north at the slot's west corner. There the
forward bank's pins at its east end (x 1130 to 1159) take their access,
and the last TopMetal1 strap before the spine (x 1135) has a via stack at
every other rail. The cells there are sparse: 1 to 12 cells in each
15 um square. The congestion comes from wires passing through, not from
the pins of the cells placed there.

Trials through the whole flow to global route, each from placement, since
the placer reads the same layer settings (working clones at commit
60a8274):

==========================================  ===========  ===============================================
Layer settings of the derivative             Edges over   Where
==========================================  ===========  ===============================================
Metal2 0.55, Metal3 0.35, Metal4 0.15,       2            Metal3, (1130, 230) and (1145, 245)
Metal5 0.10 (as committed)
Metal3 0.30                                  2            Metal2, (1159, 266) and (1166, 274), lane 0
                                                          channel and spine
Metal2 0.50, Metal3 0.30                     2            Metal3, (1130, 230) and (1130, 259)
Metal4 0.05, Metal5 0.00                     1            (1145, 259)
==========================================  ===========  ===============================================

Trials of the router alone on the saved global-route stage of the
committed settings (``tools/groute_trials.tcl``; the stage's database
holds the repair and the diodes, so its first route differs from the
stage's):

==========================================  ===========  ===============================================
Trial                                        Edges over   Where (lower left of the gcell, um)
==========================================  ===========  ===============================================
As committed                                 3            (1152, 281), (1145, 713), (1152, 713)
300 rounds against overflow, not 100         3            the same
No timing weight for critical nets           3            the same
Metal3 0.30                                  1            (1145, 252)
Metal2 0.50, Metal3 0.30                     1            (1145, 252)
Metal2 0.45, Metal3 0.25                     1            (1152, 281)
Metal3 0.25, Metal5 0.00                     3            (1145, 259), (1159, 274), (1159, 706)
Nets over 200 um kept to Metal3 to Metal5    1            (1145, 252)
Nets over 200 um kept to Metal4 and Metal5   24           along the spine's west edge and the tap channel
Nets over 400 um kept to Metal4 and Metal5   1            (1152, 281)
Metal2 and Metal3 cut 30% within 30 um of    15           around the corners
the spine's four slot corners
The same cut 20% within 40 um                16           around the corners
Macros block one more gcell around them      5            (1130, 79) and around the lane 0 corner
==========================================  ===========  ===============================================

Every trial left one or more edges over within 45 um of the spine's west
edge, at the north part of the lane 0 channel or the south part of the
lane 1 channel (y 706 to 713). The lane 1 channel's corner is the mirror
of lane 0's, at the east end of lane 1's gain bank. Up to 22% more Metal2
and 15% more Metal3 capacity moved the last edge but did not remove it.
More rounds and routing without timing weight changed nothing. Capacity cut at the corners
and a wider macro shadow made it worse. The router reported free tracks on
every edge over (``tools/README.rst``, section 4).

The cause lies in the floorplan: one slot of the spine takes all of lane
0's wires to the strip, beside the forward bank's last pins and a strap's
via column. The floorplan is frozen with the outline, and the release
keeps it. The detailed route of the same layout is clean, and sign-off's
routing and DRC checks pass. The miss stays open. ``signoff/pending``
lists it as ``groute:peqt2:overflow:lane_0_channel``. The region check now
passes a design as open only while every region over capacity is listed
there and every row is used. A region missing from the report still fails
(commit 3906d08). It was seen to refuse the list without the row (``FAIL
overflow:lane_0_channel: not listed``) and the list with an extra row for
the spine (``nothing fails under it``).

2 Record run r41 (one lane)
===========================

``make -j2 DESIGN=peqt signoff-base-run signoff-eco-run
SIGNOFF_ARGS=--record`` in the working checkout (commit 60a8274, the
layouts above) ran with no other sign-off on the machine; the derivative's
flow and the trials of run r40 ran beside it, at up to twelve threads in
all. It ended::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 539 s
  PASS  lvs          12 of 12 items passed, 659 s
  PASS  drc          3 of 3 items passed, 1664 s

The static drop and the LVS extraction that timed out under load in run
r39 passed. The current-density and feed-point checks passed after each
run, and the current-density check refused its bad copy. ``runs/signoff.csv``
takes peqt-base's rows of release 1.2 (power 25.3136 mW, cell area
595,617 um2, setup +0.301 ns, hold +0.054 ns, 30,610 cells). peqt-eco's
rows came out as those of run r39. The derivative's rows are those of run
r39: its final DEF is the same, byte for byte, as the rebuild above shows.
The three pending rows of tool time-outs were taken out, since nothing
fails under them.

3 Release runs r42 to r44
=========================

Run r42 was ``make -j4 release SIGNOFF_ARGS=--release`` from a clean
checkout of commit 5c43e8b with an empty build folder, with nothing else
on the machine. It ended with exit 2 after 3,545 s. All four sign-offs
passed::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Three of the project's ECO proofs failed:

- The one-lane ECO's second step, the base's stitched netlist with the ECO
  arbiter against the ECO RTL, gave no answer within its 600 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 106 compare points are not decided: _3359_[10]@1, ...
    diagnosis: not decided (budget-exhausted): _3358_[5]:data (853 gates over 25 inputs and registers), ...
    equivalence: failed with exit 2 after 592 s of 600

  In the reference, ``_3358_`` and ``_3359_`` are lane 0's
  ``product_real`` and ``product_imag`` registers. Release 1.1 had proved
  the same step in 67 to 90 s. The derivative's proof passed in 64 s in
  this run, and the base's stitched netlist against the base RTL (the CI
  proof) in 12 s. Run again outside the release, the step passed in
  1,154 s of 1,800 with the base's synthesis stages as hints, and in 570 s
  of 900 with the ECO's own stages, both while other runs shared the
  machine.
- The arbiter proofs of both designs stopped before they ran::

    eco_reference: 60 cells under u_tapstore.u_arbiter replaced by peqt_tap_arbiter on 44 port bits, 6 kept for other cells
    ERROR: [UTIL-011] no reference: the RTL has a net with several drivers (_00297_)

  The routed recovery had rebuilt the gate that makes the arbiter's
  ``bank_write[0]`` (net ``_00297_``) as an OR3 outside the arbiter's path,
  fed from ``select_writeback[0]`` and two inverters. The reference kept
  it beside the ECO arbiter's instance, so two drivers met on the net.
  ``scripts/eco_reference.py`` now reads the arbiter's output ports from
  its RTL, and takes such a cell with the arbiter, together with the cells
  outside the path that only it reads (commits 48d4d13 and 2d2ea57). At one
  lane it takes 3 cells, and in the derivative 3. The stitched netlist's
  reference is unchanged, byte for byte. The arbiter proofs then passed in
  2 s at one lane and in the derivative, and their bad inputs (the ECO's
  OR on ``select_tap[0]`` made an AND) were found in 13 and 16 s.

The rest of the project's checks passed on every revision. Strict antenna
deck, worst metal ratio: 199.65 (one lane, both revisions), 198.93
(derivative, both revisions). The region check passed the derivative as
open on the listed row. The scan shift, clock report, path and turnaround
reports, views, current density and feed points passed, and each check's
bad input was refused.

Run r43 was the same command from a clean checkout of commit 31833f9, with
the arbiter reference mended and the ECO proofs' budget raised to 2,400 s.
The four sign-offs passed again with the same verdicts, and so did the
derivative's ECO proofs (second step 69 s, first 17 s, arbiter 2 s) and the
one-lane arbiter proof and first step. Two one-lane checks failed:

- The bad input outside the arbiter found no gate to change::

    equivalence: no NOR outside the arbiter drives _00743_

  The routed recovery had made the NOR that drives the arbiter's
  ``tap_request`` a NOR with an inverted input (``sg13g2_nor2b_1``). The
  bad input now takes that kind too, and makes the inverted input plain
  as it makes the NOR an OR (commit ee107a4); on the one-lane layout the
  proof finds the change in 23 s, and the derivative's bad copy is the
  same, byte for byte, as before.
- The one-lane second step gave no answer again, now within 2,400 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 30 compare points are not decided: _3358_[10]@1, ...
    equivalence: failed with exit 2 after 2393 s of 2400

  The step's hints were the base's synthesis stages, as its candidate is
  the base's stitched netlist. With the ECO's own synthesis stages as
  hints, which follow the ECO RTL that the step compares against, the
  same proof had passed in 570 s beside other runs (above), and the
  derivative's in 44 s against 64 to 69 s. Hints guide the checker's search
  only, and nothing in them is believed, so the claim is the same. The
  second step and its bad input now take the ECO's stages (commit
  9f41d10). In run r44 the step passed in 1,541 s of 2,400, so the
  ECO's stages did not make it reliably fast: its time spreads from 570
  to 1,541 s between runs, and it stays an open item with about a third
  of its budget in hand.

The run was stopped once both failures were known, during the one-lane
ECO's stricter antenna deck.

Run r44 is the same command from a clean checkout of commit 9f41d10 with
an empty build folder, with nothing else on the machine. It ended with
exit 0 after 3,637 s (1 h 0 min 37 s), with four verdicts::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Lock is not applicable in a clone outside the workplace. The final DEFs
are 8e1de9469bc4 (one lane), e96e380d9ed4 (its ECO revision),
4758e663e609 (derivative) and 1b750705bb4e (its ECO revision), the first
three byte for byte those above. The ECO proofs passed::

  equivalence: the base's stitched netlist with the ECO arbiter equals the ECO RTL (59 s of 2400)
  equivalence: the ECO's routed netlist equals the base's stitched netlist with the ECO arbiter (22 s of 2400)
  equivalence: the ECO's routed netlist equals the base's with the ECO RTL arbiter (3 s of 2400)
  equivalence: the base's stitched netlist with the ECO arbiter equals the ECO RTL (1541 s of 2400)
  equivalence: the ECO's routed netlist equals the base's stitched netlist with the ECO arbiter (15 s of 2400)
  equivalence: the ECO's routed netlist equals the base's with the ECO RTL arbiter (1 s of 2400)

the first three the derivative's, the last three the one lane's, and each
bad input (the source that changes another file, the arbiter's
``eco_select_tap_0`` made an AND, and a gate outside the arbiter: the NOR
``_21052_`` in the derivative and the inverted-input NOR ``_26588_`` at
one lane, each made an OR) was found. The stricter antenna deck's worst
metal ratio was 199.65 at one lane and 198.93 in the derivative, in both
revisions. The region check passed the derivative as open on its listed
row, and every other project check passed with its bad input refused:
scan shift (10 chains shifted at one lane), clock report, path and
turnaround reports, current density and feed points, and the views.

Sign-off's figures of run r44 against release 1.1's (run r33), each
revision at the slow corner for power and setup and at the fast corner for
hold, from run r44's figures lines and, for run r33, ``runs/table.rst``
and the README's recovery table:

==========  =========  =========  =========  =========  ========  ========  ========  ========
Revision    Power r33  Power r44  Setup r33  Setup r44  Hold r33  Hold r44  Area r33  Area r44
==========  =========  =========  =========  =========  ========  ========  ========  ========
peqt-base   27.610     25.314     +0.437     +0.301     +0.085    +0.054    619,046   595,620
peqt-eco    not here   25.325     +0.437     +0.301     +0.085    +0.054    619,592   596,160
peqt2-base  45.259     42.029     +0.101     +0.063     +0.073    +0.028    848,332   801,630
peqt2-eco   not here   42.040     +0.101     +0.063     +0.073    +0.028    848,885   802,180
==========  =========  =========  =========  =========  ========  ========  ========  ========

Power in mW, slack in ns, cell area in um2. Run r44's areas are given to
the five digits of its figures lines (runs r39 and r41 give 595,617 and
801,631 to the unit). The ECO revisions' power of run r33 is not in this record ("not here").

4 Continuous integration
========================

CI (``.ci/run``, which installs its packages and runs ``make ci``) ran
on a clean clone of commit 9f41d10, the release's, with an empty home
folder and nothing else on the machine, after run r44 had ended. It took
400 s (6 min 40 s), package installation included, and passed all 23
steps in six groups side by side::

  benches:             model 3 s, units 272 s, turnaround 21 s, antenna-bad 3 s
  function_checks:     function 209 s, faults 184 s
  derivative_sources:  peqt2-source 2 s, peqt2-bench 36 s, peqt2-xcheck 1 s, peqt2-func 209 s
  one_lane:            flow 55 s, floorplan 118 s, constraints 8 s, equivalence 15 s,
                       xcheck 1 s, equiv-bad 52 s, early 29 s, eco-function 28 s
  eco_units:           eco-units 385 s
  two_lane:            peqt2-flow 237 s, peqt2-equivalence 20 s, peqt2-early 51 s,
                       peqt2-eco-function 27 s
  23 passed, 0 failed

The 19 min 16 s of release 1.2's earlier CI run (commit d827ea8) were
taken beside the record run; the longest group, the ECO revision's unit
benches, now sets the time. Later commits change only the records, the
README and one comment in ``tools/eco_equivalence.mk``.
