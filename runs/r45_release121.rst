..
   ----------------------------------------------------------------------------
   r45_release121.rst    Release 1.2.1: overflow, antenna, views, ECO proof
   ----------------------------------------------------------------------------

==========================================================
Runs r45 to r47: release 1.2.1
==========================================================

Release 1.2.1 repairs five weaknesses of release 1.2 (runs r39 and r41,
commit 9f41d10) at their causes and keeps its power, area and hold-repair
gains. Run r45 is the work on the layouts: the trace of the derivative's
global-route overflow and the trials against it, the arbiter's border kept
through repair, the antenna stage, the hand-off views and the ECO proof.
Run r46 is the record of all four revisions, and run r47 the release run
from a clean checkout.

1 Global route of the derivative (run r45)
==========================================

1.1 Trace
---------

The region check of release 1.2 failed the derivative on two gcell edges of
``lane_0_channel``, each one track over on the horizontal layers, at the
west corner of the slot between lane 0's forward and backward banks. Run
r40 had moved the overflow to the mirror corner of ``lane_1_channel`` in
some trials. Release 1.1's layout (run r33, commit 794fb04) was built again
to global route, and the first global route of both layouts was repeated
from their clock tree stages with the route stage's own steps, which gave
run r39's congestion report back byte for byte. The nets whose guides cross
each edge on Metal1, Metal3 and Metal5 are listed below by class. E1 and E2
are run r39's edges, the east sides of the gcells at (1130.4, 230.4) and
(1144.8, 244.8) um; M1 and M2 are those of the lane 1 corner at
(1144.8, 712.8) and (1152.0, 712.8) um.

=============================  ======  ======  ======  ======  ======  ======  ======  ======
Nets across the edge           E1 r33  E1 r39  E2 r33  E2 r39  M1 r33  M1 r39  M2 r33  M2 r39
=============================  ======  ======  ======  ======  ======  ======  ======  ======
Read gates and their flags     0       0       0       0       0       0       0       0
Clock leaves                   0       1       0       0       0       0       0       0
Clock tree above the leaves    1       0       0       0       4       0       4       0
Reset tree                     1       1       0       0       1       1       1       1
Hold-repair cells              0       0       0       0       1       0       0       0
Timing-repair buffers          3       8       11      8       6       8       6       8
Registers, lane data words     0       4       3       4       0       1       0       1
Registers, lane SRAM pins      2       1       2       3       0       4       0       3
Registers, bank read data      0       0       2       1       3       6       2       6
Registers, other lane          3       2       0       2       1       0       2       0
Registers, scalar unit         6       6       6       6       5       3       6       4
Registers, regressor           2       1       0       1       4       1       4       1
Registers, other               0       0       0       0       0       2       2       2
Logic                          5       5       4       3       0       2       1       2
All                            23      29      28      28      25      28      28      28
=============================  ======  ======  ======  ======  ======  ======  ======  ======

The edge E1 took six nets more in run r39 than in run r33. None of them is
a read gate, a flag, an inverter pair of the tree, a reset leaf or a delay
cell of the hold repair. They are nets of registers and repair buffers
whose cells placement put elsewhere: lane 1's data-word registers 16 and 2
stood in lane 1's channel and in lane 0's west half in run r33 and stand at
x 1093 and 1044 um in lane 0's channel in run r39, and lane 0's data word
22 moved from x 440 to 922 um. Release 1.2's netlist (the read gates, the
smaller reset leaves, 4,000 fewer hold cells) gave another placement, and
its nets crossed the corner in other numbers. The corner itself was
already full: release 1.1's route reported its tightest area at
(1123.2, 216.0) to (1152.0, 244.8) um at 100% of what detailed routing can
fill. On the first edge the rail stacks of the TopMetal1 strap at
x = 1135.08 um take tracks, as run r24 had found. A first-route count of
the vertical wires across the slot's bottom row shows 15 to 18 in each
gcell column of the slot's west 70 um, at the capacity of 17 to 18, and
fewer than 8 in its middle.

1.2 Trials
----------

Each trial is the derivative's flow from the floorplan to the first global
route at eight threads, unless it says otherwise, and is judged by that
route's overflow.

==================================================================  ==========  ===============================================
Trial                                                               Overflow    Where (lower left of the gcell, um)
==================================================================  ==========  ===============================================
Release 1.2 (run r39)                                               2 on 2      (1130.4, 230.4), (1144.8, 244.8), horizontal
Rail stacks of the strap at x 1135 taken out at the lane 0 corner,  1 to 3      (1144.8, 244.8 to 273.6), horizontal
run r39's placement, router alone at four threads
Cell keep-out 36 x 60 um in the channel at both corners of every    1           (1166.4, 705.6), vertical, lane 1 slot
slot's mouth
The same and the stacks of the strap at x 1135 out at the two       0           \-
west mouths to the strip, router alone at four threads
Keep-out at the lane rows only, stacks out at all eight lane        3 on 2      (1152.0, 280.8), (1159.2, 273.6)
mouths
Keep-out at every row, stacks out at the eight lane mouths          1           (1152.0, 280.8)
Keep-out at the lane rows only, no stacks out                       3 on 3      (1152.0, 280.8) to (1166.4, 273.6)
Keep-out at every row, stacks out at the two west mouths to the     0           \-
strip (A)
A with the arbiter's border kept through repair (section 5)         3 on 3      (1152.0, 273.6), (1152.0, 280.8), (1159.2, 273.6)
Keep-out 36 um on both sides of each slot's edge, stacks out at     1           (1166.4, 280.8), vertical, in the slot
the two west mouths to the strip, border kept (B)
B with Metal2 and Metal4 kept back more in the slots' west 72 um,   132, 177    along the slots' bottom rows
router alone
B with the stacks also out of the slots' west 36 um                 3           (1166.4, 280.8) and beside it
A with the stacks also out of the slots' west 36 um, border kept    1           (1152.0, 280.8), horizontal
(released)
==================================================================  ==========  ===============================================

Trial A left no edge over, but on its placement the placement repair had
taken out the inverter that drives one input of the tap arbiter and joined
its loads to three other nets, and the ECO stage stopped on the missing
port net (section 5). With the arbiter's border kept, the placement changed
again, and no variant of the two changes cleared the corner. Keeping back
more capacity in the slot's west columns made it far worse. The release
takes the last row: cell keep-outs in the channel at both corners of every
slot's mouth, and no rail stacks in the west mouths of the two slots to
the strip and in those slots' west 36 um (floorplan document, section
9.11). Its first route leaves one track over on one edge of
``lane_0_channel`` at the gcell (1152.0, 280.8) um, which straddles the
bank's south edge at the slot's west corner, against two tracks on two
edges in release 1.2. The row ``groute:peqt2:overflow:lane_0_channel`` stays
in ``signoff/pending`` with that figure, and the region check refuses
a copy of the report with one edge over in each clean region (``make
groute-bad``). The one-lane block's floorplan and grid are byte for byte
as before, and its route leaves no edge over.

2 Antenna margin (run r45)
==========================

The router's checker and the kit's deck take a gate as protected by any
driver on its net, even one that only a higher metal joins, so the route's
antenna rounds never saw release 1.2's worst gate (``_45715_`` A2 at
199.65, one lane). A new stage, ``11_antenna``, runs on the routed database
between the detailed route and the final stage. It writes the layout's GDS
as the final stage does, runs the strict deck on it with a search for every
gate input at or above a metal ratio of 180 (``scripts/antenna_margin.drc``
and ``scripts/antenna_margin.py``), gives each such input an
``sg13g2_antennanp`` diode in the fill beside its cell, routes the touched
nets again, and runs the router's antenna and DRC checks, the routed timing
and the strict search again. It fails on a gate left at or above 180 after
three rounds, on a router antenna violation or DRC marker, or on worse
routed timing. The ECO stage runs the same search and repair after its
incremental route, and counts the diodes and their fill as added cells.
The stage found and repaired these on the release layouts (run r45):

=================  ===========  =============  ===============  ====================  ====================
Stage              Found        Worst          Deck runs (s)    Added                 Setup before/after
=================  ===========  =============  ===============  ====================  ====================
One lane, base     51 inputs    199.84         608, 670         51 diodes, 83 fill    +0.306 / +0.306
One lane, ECO      1 input      199.75         747, 817         1 diode               \-
Two lanes, base    48 inputs    198.55         829, 893         48 diodes, 83 fill    +0.068 / +0.069
Two lanes, ECO     1 input      182.65         1102, 1177       1 diode               \-
=================  ===========  =============  ===============  ====================  ====================

The second search of each stage found no input at or above 180. In each
ECO stage the one input is an arbiter cell's on a net that the ECO
rewired (``u_tapstore.u_arbiter._092_`` at one lane, the new
``eco_priority_ready`` in the derivative), which no repair of the base
could have reached. The strict check on
the final GDS (``make antenna-strict``) gives the ratios of section 7. The
stage costs two runs of the deck, 10 to 20 minutes each under load, on each
base and ECO layout, which lengthens the release run.

3 Hand-off views (run r45)
==========================

The derivative's views read the slow functional setup at -0.022 ns where
sign-off read +0.063 ns, and the one lane's +0.217 against +0.301 ns. The
derivative's base layout of release 1.2 was timed at the slow corner three
ways:

=============  ==============================================  ===============
Timer          Parasitics                                      Setup / hold
=============  ==============================================  ===============
Router         the views' SPEF, the router's own extraction    -0.0224 / 0.1278
Router         sign-off's SPEF of the slow corner              +0.0631 / 0.1374
OpenROAD       sign-off's SPEF and layout                      +0.0634 / 0.1369
=============  ==============================================  ===============

The whole difference came from the extraction. The router's own extractor,
which the views used, held a quarter of sign-off's wire resistance (2,581
against 9,718 kOhm in all) and 1.4% more capacitance on data nets, and put
the ten worst paths' data 0.06 to 0.10 ns later. The rules file, the
corner factors (1.12 and 0.88 on the capacitance unit, as sign-off scales
its own extraction), the libraries, the derates and the clocks were the
same. Timing both corners in one session changed nothing, but the mode's
SDC written there named the slow library in every driving cell, which a
session with the fast library alone refuses.

The views now take their nominal SPEF from OpenROAD's extractor with the
route stages' rules, as sign-off does, so that it equals sign-off's but for
its date. Each mode and corner is timed in a session of its own on the
delivered netlist, SPEF and SDC, and the SDC's driving cells name no
library. The views check reads each session's worst setup and hold and
sign-off's report of the same revision and layout (by its name and the
DEF's hash) and fails on a negative slack or on one more than 0.03 ns from
sign-off's, unless the integration notes' list of differences states its
cause (none is listed). A slow session on the fast corner's SPEF is a new
broken copy, refused on ``slack/func/slow`` (+0.504 against +0.063 ns on
the derivative). On release 1.2's layouts every mode and corner of all four
revisions came within 0.0013 ns of sign-off. The figures of the release
layouts are in section 7.

4 ECO proof (run r45)
=====================

The one-lane ECO's second step (the base's stitched netlist with the ECO
arbiter against the ECO RTL) took 67 to 90 s in release 1.1 and 570 to
1,541 s of its 2,400 s in release 1.2. Its undecided points were lane 0's
product registers. Their cones were compared by simulation with 1,024
random values on the 72 operand bits. The base's synthesis matches the
stitched netlist in every signal (the stitched netlist adds only
buffers), but of the ECO synthesis' 4,938 distinct signals only 3,765
(76.2%) have a partner in the stitched netlist. Synthesis builds the
multiplier's gates afresh on any change to its input, so the two builds of
the same multiplier differ in about a quarter of their inner signals
(77.7% matched in release 1.1, 78.0% and 78.8% in the derivative's lanes).
No register is retimed or merged, and the read gates do not reach the
product cones. Neither set of hints fits the stitched netlist: the ECO's
stages describe the other multiplier, and the base's the other arbiter.
The product words then fall to the checker's slower search, which under
load ran out of its first stage's share of time.

The proof now takes a step between its two. ``scripts/eco_cut.py`` writes
a copy of the stitched netlist with the ECO arbiter in which every lane
product register takes the input cone of the ECO synthesis (found by the
RTL's register names), and drops its own. The new step proves the stitched
netlist equal to that copy (``eco-equivalence-cones``), and the stitched
step proves the copy equal to the ECO RTL with the ECO's own stages as
hints, which now describe its multipliers too. Each step's reference is the
next step's candidate, and each is a refinement, so together they prove
the routed netlist equal to the ECO RTL; nothing that the script writes is
trusted, since the checker compares the copy both ways. The new step's bad
input turns the first XOR or XNOR in the cone of lane 0's
``product_real[20]`` into its complement. The budget stays at 2,400 s.

Times of each step in s, on release 1.2's layouts, under four loads: (a)
and (c) two threads, one design at a time beside other work, (b) both
designs at once sharing one core, (d) three threads pinned to one core:

=====================================  =====  =====  =====  =====
Step                                   a      b      c      d
=====================================  =====  =====  =====  =====
One lane, routed                       13     39     11     18
One lane, cones                        11     41     11     21
One lane, stitched                     22     60     22     28
One lane, arbiter                      1      5      1      3
One lane, slowest bad input            67     172    75     90
Two lanes, routed                      18     57     17     33
Two lanes, cones                       23     54     17     28
Two lanes, stitched                    70     261    67     123
Two lanes, arbiter                     1      4      2      4
Two lanes, slowest bad input           67     228    86     340
=====================================  =====  =====  =====  =====

Every step decided within a quarter of its budget (600 s) and every bad
input was found. The derivative's stitched step is the slowest, with 159
points left to the slower search. In run a the first try of the one-lane
cones bad input stopped with exit 3 before any proof ran, as the script had
given the changed XOR the other cell's output pin; it counted as a failure
and was mended. Four threads, the release's setting, were not tried here;
the release layouts' times are in section 7.

5 The tap arbiter's border (run r45)
====================================

On trial A's placement (section 1.2) the ECO stage stopped::

  Error: eco.tcl, 74 eco_paths: no net _01404_ for an arbiter input

The synthesized inverter that drives the arbiter input ``_01404_`` had been
taken out by the placement repair, and the seven arbiter cells that read
it now read three nets, two that repair made and the output of an
arbiter cell, so the ECO stage could not find the port. Release 1.2's
layouts had kept that inverter by chance. Repair now keeps every net
between the arbiter's cells and the rest (49 at one lane, 50 in the
derivative) as it stands from the placement repair on, and the ECO stage
lifts that hold only while it moves a pin off such a net. Both designs'
ECO stages then ran on the new layouts.

6 The derivative's mutant 12
============================

Mutant 12 holds the test enable of lane 1's equalizer bank read gate at 1,
so that the read data register loads the macro's output on every clock. A
checker of the read gate rule was written beside the locked bench
(``tb/peqt_read_gate_check.sv``), bound into every tap and lane bank: one
gated read clock pulse on the clock after each read, none otherwise, while
scan is off. All 22 runs of both designs' benches pass with it (``make
read-gate-check``, 5 s), and a copy with that gate's test enable held at 1,
as the mutant does, fails on that bank alone in both designs (``make
read-gate-check-bad``, 2 s). Sign-off cannot run it. Listed in the design
file's bench, the checker made sign-off's design check fail (``bench/inside:
2 places where the bench reaches inside the design``), and sign-off's mutants
run on one flattened netlist, with no bank module to bind into, where the
mutant survived all the same (28 of 30 caught). A bench at the ports cannot
see the mutant either: the lane takes a bank's read data only on a read,
and the macro's output holds between reads. The checker therefore runs in
CI and not in sign-off, the design files list only the locked benches, and
the mutant stays listed in the bench notes. No change to a locked file
would let sign-off catch it under its present rules.

7 Record run r46
================

The layouts were built in the working checkout at commit b673fc3 at eight
threads, and each revision's whole sign-off was run with
``SIGNOFF_ARGS=--record`` (``make DESIGN=D signoff-base-run`` and
``signoff-eco-run``), two to four side by side with the project's checks
and other work on the machine. The two base runs and the one-lane ECO run
ended::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The derivative's first record run stopped its views on a stage that a
second make had started beside it: the two had written the antenna
stage's deck at once (commit 06256dd mends it). The interrupted make had
renewed the antenna stage's input stamp while the deck was missing. With
the deck written again, byte for byte the one-lane copy, the stage's
outputs were touched so that make took them as current instead of running
the stage again, and the views were run again on the same layout. The project's checks (``make DESIGN=D
signoff-base-checks signoff-eco-checks``) then ran on the same layouts.

Sign-off's figures and the views' own timing, in ns (the views check
compares every mode and corner; the functional ones are shown):

=============  ================  ================  ================  ================
Revision       Setup, sign-off   Setup, views      Hold, sign-off    Hold, views
               (slow)            (slow)            (fast)            (fast)
=============  ================  ================  ================  ================
peqt-base      +0.3066           +0.3061           +0.0278           +0.0279
peqt-eco       +0.3066           +0.3061           +0.0278           +0.0279
peqt2-base     +0.0703           +0.0694           +0.0333           +0.0332
peqt2-eco      +0.0705           +0.0696           +0.0332           +0.0332
=============  ================  ================  ================  ================

The stricter antenna deck on the final GDS (``make antenna-strict``),
worst metal ratio: 179.64 (one lane, base), 179.64 (ECO),
179.35 (derivative, base), 179.35 (ECO). The ECO proofs' times, in s
of 2,400:

=========================  ==========  ==========
Step                       One lane    Two lanes
=========================  ==========  ==========
routed                     17          20
cones                      14          19
stitched                   1,530       47
=========================  ==========  ==========

The one-lane stitched step took 1,530 s under the record's load, at four
threads, where it had taken 22 to 60 s on release 1.2's layouts at two and
three threads. Its inputs were the same files byte for byte, as the
one-lane stitched netlist did not change. Its report names 14 points that
the hints left open, the AHB registers that the fabric's gated clocks load
(``u_ahb.access_write`` and ``u_ahb.held_address``), not the product registers. A
run of the same job at two threads beside it had not decided after 720 s
and was stopped. The step therefore does not decide within a quarter of
its budget under load, and the item stays open.

The layouts of the four revisions (run r46, the same in run r47):

.. image:: r46_peqt_base.png
   :width: 600

.. image:: r46_peqt_eco.png
   :width: 600

.. image:: r46_peqt2_base.png
   :width: 600

.. image:: r46_peqt2_eco.png
   :width: 600

8 Release run r47
=================

``make -j4 release SIGNOFF_ARGS=--release`` ran from a clean clone of
commit 8ceeec8 with an empty build folder, beside the end of the record
run, and ended with exit 0 after 5,662 s (1 h 34 min 22 s)::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Commit 8ceeec8 held the record rows of three revisions. The record of
``peqt2-eco`` ended while the release run built the derivative's layouts,
and its rows were committed as 9a3e695, which changes
``runs/signoff.csv`` alone. The clone was moved to that commit by a
fast-forward before any of the derivative's sign-off runs began, so every
sign-off's record check read the rows of run r46; no input of a stage
changed. The final DEFs are those of run r46 byte for byte: a65146bd0aab
(one lane), 4e7c08c057a1 (its ECO), 1a8b03ac9cff (derivative) and
201b209ef2b2 (its ECO).

Every project check passed on each revision and every bad input was
refused. The derivative's region check passed it as open on its one
listed row, and ``groute-bad`` was refused in both designs. The strict
antenna deck's worst metal ratio was 179.64 at one lane and 179.35 in the
derivative, in both revisions. The ECO proofs took, in s of 2,400: one
lane routed 9, cones 9, stitched 19, arbiter 2; derivative routed 16,
cones 13, stitched 39, arbiter 2. Their bad inputs were found in 15 to
64 s. The one-lane stitched step took 19 s here and 1,530 s in run r46
on the same inputs.

CI (``.ci/run``) on a clean clone of commit 7587a24 with an empty home,
beside the release run, passed all 24 steps in 377 s. The later commits
change documents and records, and commit 942bc20 writes the ECO proof's
three reference netlists through one make macro; they came out byte for
byte as before, and the one-lane cones, stitched (17 s on an idle machine)
and arbiter steps passed again with the cones step's bad input found.

9 What failed or was not run
============================

- The derivative's first global route keeps one track over in
  ``lane_0_channel`` (section 1), listed in ``signoff/pending``.
- Hold-repair cells: 428 at one lane and 587 in the derivative, against
  254 and 568 in release 1.2 and a bar of 1% over them. At one lane the
  clock tree stage padded 361 ends where release 1.2's padded 208, most of
  them register paths into the SRAMs' data pins. No change was tried.
- The one-lane stitched proof step took 1,530 s in run r46 and 19 s in
  run r47 on the same inputs, so it is not yet decisive under load.
- Fast-corner hold at one lane fell from +0.054 to +0.028 ns.
- The antenna stage was not fed a layout with a gate whose net reaches no
  labelled pin; such a gate makes the stage stop, not pass.
- The views check and the antenna stage were each seen to refuse their bad
  inputs; the antenna stage's first search on release 1.2's layout found
  the known gate at 199.65. Sign-off's DRC of the trials of section 1 was
  not run; only the released layouts went through sign-off.
