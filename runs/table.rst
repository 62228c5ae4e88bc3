..
   ----------------------------------------------------------------------------
   table.rst    Flow runs of peqt
   ----------------------------------------------------------------------------

===============
peqt: flow runs
===============

The runs of the flow are listed below, newest last. Run r01 is the first
complete run, and each later run follows the changes of its record. Timing
is at the slow corner after detailed placement, on estimated wires with
ideal clocks, with scan flops, clock gates, 5% derates and 3% setup
uncertainty. Slack is in ns for the functional mode, with the shift mode
after the slash. Overflow is the global-route overflow against the adjusted
capacity, in tracks. Runs before r10 were not routed and have no DRC count.
Area is the standard-cell area after placement.

=====  ================  ==============  ===============  =========  =========  ========  =====  ==========
Run    RTL               Stage reached   Setup WNS        Setup TNS  Hold WNS   Overflow  DRC    Area (um2)
=====  ================  ==============  ===============  =========  =========  ========  =====  ==========
r01    stand-in units    detailed        -0.989 / -8.019  -5.384     -0.708     \-        \-     \-
r02    stand-in units    detailed        0.066 / 2.806    0.000      -0.712     \-        \-     \-
r03    first units       detailed        -0.811 / 5.421   -8.150     -0.719     \-        \-     \-
r04    first units       detailed        -0.558 / 5.635   -3.686     -0.714     \-        \-     \-
r05    first units       detailed        0.643 / 5.649    0.000      -0.714     \-        \-     \-
r06    revised units     detailed        0.148 / 3.336    0.000      -0.717     2028      \-     767,023
r07    revised units     detailed        0.607 / 3.322    0.000      -0.719     489       \-     773,776
r08    one lane          detailed        0.639 / 4.591    0.000      -0.714     2         \-     577,768
r09    one lane          clock tree      0.195 / 4.577    0.000      0.050      \-        \-     596,415
r10    one lane          routed          0.216 / 4.683    0.000      0.053      6         0      600,909
r11    one lane, frozen  whole sign-off  0.066 / 4.189    0.000      0.063      0         0      609,943
r12    one lane, frozen  whole sign-off  0.060 / 4.498    0.000      0.087      1         0      618,739
r12b   one lane, frozen  routed          0.365 / 4.652    0.000      0.087      0         0      626,511
r13    one lane, frozen  whole sign-off  0.041 / 4.526    0.000      0.089      0         0      619,137
r13    ECO revision      whole sign-off  0.040 / 4.522    0.000      0.089      \-        0      619,683
r14    one lane, frozen  whole sign-off  0.041 / 4.526    0.000      0.089      0         0      619,137
r14    ECO revision      whole sign-off  0.040 / 4.522    0.000      0.089      \-        0      619,683
r15    two lanes         detailed        -0.379 / 4.131   -16.126    -0.711     36708     \-     814,876
r16    two lanes         detailed        0.276 / 3.260    0.000      -0.713     2350      \-     795,451
r17    two lanes         detailed        -1.676 / 4.049   -31.066    -0.715     1110      \-     798,626
r18    two lanes         detailed        -0.576 / 4.094   -3.209     -0.714     703       \-     \-
r19    two lanes         detailed        -1.524 to 0.157  \-         -0.716     209-3538  \-     \-
r20    two lanes         global route    0.280 / 4.280    0.000      -0.713     203       \-     791,338
r21    two lanes         global route    0.014 / 4.255    0.000      -0.719     301       \-     782,914
r22    two lanes         global route    0.638 / 4.296    0.000      -0.719     35        \-     \-
r23    two lanes         global route    0.043 / 4.334    0.000      -0.713     30        \-     \-
r24    two lanes         global route    0.043 / 4.334    0.000      -0.713     1         \-     778,022
r25    two lanes         global route    0.271 / 3.593    0.000      -0.712     4         \-     784,596
r26    two lanes         routed          0.317 / 4.333    0.000      -0.714     0         0      781,041
r27    two lanes         whole sign-off  -0.405 / 4.131   -0.811     0.064      0         3096   847,612
r28    two lanes         routed          -0.405 / 4.131   -0.811     0.064      0         \-     847,612
r29    two lanes         routed          0.011 / 3.846    0.000      0.068      0         0      833,886
r30    two lanes         whole sign-off  0.011 / 3.846    0.000      0.068      0         0      863,103
r31    two lanes         whole sign-off  0.120 / 4.167    0.000      0.047      0         0      855,348
r33    one lane, frozen  whole sign-off  0.437 / 4.720    0.000      0.085      0         0      619,046
r33    ECO revision      whole sign-off  0.437 / 4.705    0.000      0.085      \-        0      619,592
r33    two lanes         whole sign-off  0.101 / 3.970    0.000      0.073      0         0      848,332
r33    two-lane ECO      whole sign-off  0.101 / 3.970    0.000      0.073      \-        0      848,885
r35    one lane, gates   routed          0.669 / 4.298    0.000      0.054      \-        0      603,430
r36    two lanes, gates  routed          0.061 / 4.236    0.000      0.036      \-        0      823,161
r37    two lanes         routed          0.098 / 4.167    0.000      0.030      \-        0      820,882
r38    one lane          routed          0.300 / 4.136    0.000      0.054      0         0      595,617
r38    two lanes         routed          0.063 / 4.164    0.000      0.028      2         0      801,631
r39    one lane          whole sign-off  0.301 / 4.136    0.000      0.054      0         0      595,617
r39    ECO revision      whole sign-off  0.301 / 4.137    0.000      0.054      \-        0      596,163
r39    two lanes         whole sign-off  0.063 / 4.164    0.000      0.028      2         0      801,631
r39    two-lane ECO      whole sign-off  0.063 / 4.164    0.000      0.028      \-        0      802,177
r40    two lanes         global route    \-               \-         \-         1 to 25   \-     \-
r41    one lane          whole sign-off  0.301 / 4.136    0.000      0.054      0         0      595,617
r41    ECO revision      whole sign-off  0.301 / 4.137    0.000      0.054      \-        0      596,163
r42    one lane          whole sign-off  0.301 / 4.136    0.000      0.054      0         0      595,617
r42    ECO revision      whole sign-off  0.301 / 4.137    0.000      0.054      \-        0      596,163
r42    two lanes         whole sign-off  0.063 / 4.164    0.000      0.028      2         0      801,631
r42    two-lane ECO      whole sign-off  0.063 / 4.164    0.000      0.028      \-        0      802,177
r43    one lane          whole sign-off  0.301 / 4.136    0.000      0.054      0         0      595,617
r43    ECO revision      whole sign-off  0.301 / 4.137    0.000      0.054      \-        0      596,163
r43    two lanes         whole sign-off  0.063 / 4.164    0.000      0.028      2         0      801,631
r43    two-lane ECO      whole sign-off  0.063 / 4.164    0.000      0.028      \-        0      802,177
r44    one lane          whole sign-off  0.301 / 4.136    0.000      0.054      0         0      595,617
r44    ECO revision      whole sign-off  0.301 / 4.137    0.000      0.054      \-        0      596,163
r44    two lanes         whole sign-off  0.063 / 4.164    0.000      0.028      2         0      801,631
r44    two-lane ECO      whole sign-off  0.063 / 4.164    0.000      0.028      \-        0      802,177
r45    two lanes         global route    \-               \-         \-         0 to 3    \-     \-
r46    one lane          whole sign-off  0.307 / 4.127    0.000      0.028      0         0      599,149
r46    ECO revision      whole sign-off  0.307 / 4.128    0.000      0.028      \-        0      599,701
r46    two lanes         whole sign-off  0.070 / 4.153    0.000      0.033      1         0      801,664
r46    two-lane ECO      whole sign-off  0.071 / 4.153    0.000      0.033      \-        0      802,215
r48    one lane, spares  routed          0.276 / 3.212    0.000      0.033      0         0      \-
r48    2 lanes, spares   routed          0.223 / 3.841    0.000      -0.006     2         0      \-
r50    one lane          whole sign-off  0.281 / 3.191    0.000      0.056      0         0      611,442
r50    ECO revision      whole sign-off  0.281 / 3.191    0.000      0.056      \-        0      611,993
r50    one-lane base-m1  whole sign-off  0.281 / 3.189    0.000      0.056      \-        0      611,442
r50    one-lane eco-m1   whole sign-off  0.281 / 3.190    0.000      0.056      \-        0      611,993
r50    two lanes         whole sign-off  0.196 / 3.890    0.000      0.036      4         0      826,922
r50    two-lane ECO      whole sign-off  0.196 / 3.890    0.000      0.036      \-        0      827,468
r50    two-lane eco-m1   metal stage     0.130 / 3.890    0.000      0.039      \-        \-     \-
r52    one lane, mended  whole sign-off  0.287 / 1.881    0.000      0.050      0         0      610,809
r52    ECO revision      whole sign-off  0.287 / 1.885    0.000      0.050      \-        0      611,355
r54    two lanes         whole sign-off  0.071 / 4.001    0.000      0.047      4         0      818,097
r54    two-lane ECO      whole sign-off  0.069 / 4.001    0.000      0.047      \-        0      818,643
=====  ================  ==============  ===============  =========  =========  ========  =====  ==========

Runs r01 and r02 used stand-in units with the macro wrappers at their
instance paths, written before the units were in ``rtl/``, and are not kept.
The runs that decided something have records of their own, listed below.
Runs r07 and r12b are experiments whose settings were not taken into the
flow. Runs r01
to r07 had two lanes, and run r08 is the first with one. Runs r15 to r29
are the two-lane derivative ``peqt2``, built from the same RTL, and found
its floorplan. Run r19 stands for eleven trial placements, whose row gives
the range of their functional setup WNS and overflow and their worst hold.

=====================================  ==============================================================
Record                                 Subject
=====================================  ==============================================================
Run r01: bring-up on stand-in units    Power grid channels, rails on macros, ECO region, shift resets
Run r02: SRAM read path                SRAM views and read registers at the macro pins
Runs r03 to r05: first units           Arbiter path, read register places, repair after legalization
Run r06: placed design                 Placed timing, density and congestion with two lanes
Run r07: a 150 um spine                A wider spine, tried against the 110 um of the plan
Run r08: one lane                      Floorplan of the one-lane design, checks of the new plan
Run r09: clock trees                   Trunk, SRAM clock advance, leaf size, repair margins
Run r10: routed layout                 Global and detailed route, antennas, routed timing, GDS
Run r11: whole sign-off                First whole sign-off, DRC, clock gate, rail stacks, overflow
Run r12: the flow at sign-off's        Corners of the flow, worst paths by class, clock branches,
corners                                ECO paths, Metal3 overflow
Run r13: both revisions                Whole sign-off of the base and the ECO revision, the ECO stage
Run r14: release 1.0.1                 The release command from a clean checkout, the ECO proof in steps
Runs r15 to r29: two-lane derivative   Strip fences, reset tree, route adjustments, clock hold-back
Runs r30 and r31: derivative's         Whole sign-off of the two-lane derivative, the regressor's clock
sign-off                               gates, fill after the routed repair
Runs r32 to r34: release 1.1           Reset inputs from the clock pin, derivative's clock lead and ECO
                                       revision, record and release of both designs
Runs r35 to r39: release 1.2           Power and area recovery: hold repair, clock leaves, SRAM read
                                       gates, reset leaves, routed power recovery; record run
Runs r40 to r44: release 1.2 close     Derivative's global-route trials, one-lane record, release runs
Runs r45 to r47: release 1.2.1         Slot mouths, arbiter border, antenna stage, views against
                                       sign-off, ECO proof in three steps, record and release
=====================================  ==============================================================

Runs r09 and r10 are timed with propagated clocks at both corners, and their
hold WNS is the worst of the two. Run r09 is on estimated wires after the
clock tree and its repair, and run r10 on the router's extracted wires,
where sign-off read a setup WNS of 0.074 ns. The overflow of runs r10 to
r14 is that of their global route (the ECO revision routes incrementally and
has none of its own). The DRC count of run r10 is the router's, and that of
runs r11 to r14 and r30 to r34 the kit's deck in the whole sign-off, whose slack the row
gives (slow corner for setup, fast for hold). Run r12b is timed by the path
report on the open extractor and the router's DRC count.

Runs r15 to r26 are timed after detailed placement as above, and their
overflow is that of the furthest stage reached (detailed placement up to run
r19, global route after the clock tree from run r20 on). Runs r27 to r29
give sign-off's slack on the routed layout, from the whole sign-off for run
r27 and from its slack and electrical checks alone (with the clock check for
run r29) for runs r28 and r29. Run r28 is run r27 rebuilt, and run r29 a
later clock tree and route on the same placement. The DRC count of
run r27 is that of the kit's deck (NW.b and pSD.b markers), and that of runs
r26 and r29 the router's. The area of runs r27 to r29 is the router's
design area less the 1,334,840 um2 of the macros, where sign-off counted
876,829 um2 on the layout of run r27.

Run r32 is the layout of both designs under the reset inputs' delay from
the clock pin, whose whole sign-off is run r33 (the ECO revisions' overflow
is that of their incremental route, as for run r13). Run r34 rebuilds run
r33 from a clean checkout.

Runs r35 to r38 are timed by the flow's own extraction after the routed
repair (``11_droute.timing``), and their area is that of
``scripts/cell_classes.py`` on the final DEF; run r39 gives sign-off's
figures. The router's DRC count is 0 for runs r35 to r38 and the kit's
deck's for run r39; the ECO revision of run r39 ended on two tool
time-outs (``runs/r35_release12.rst``, section 1). Global-route overflow
is that of the region check on the layouts of runs r38 and r39 (the
derivative's 2 tracks over in the lane 0 channel fail that check), and was
not kept for runs r35 to r37.

Run r40 is the derivative's global-route trials, whose overflow is the
range over its seventeen routes (``runs/r40_release12_close.rst``,
section 1). Run r41 is the record of the one-lane revisions on an idle
machine, and runs r42 to r44 the release runs from clean checkouts on the
same layouts, byte for byte; their slack and area are sign-off's, and they
repeat run r39's. Runs r42 and r43 ended with exit 2 on the ECO proofs and
run r44 with exit 0.

Run r45 is the release 1.2.1 work on the layouts, whose overflow is the
range over the derivative's first global routes of its trials
(``runs/r45_release121.rst``, section 1). Run r46 is the record of all four
revisions in the working checkout, and run r47 the release run from a clean
checkout on the same layouts; their slack and area are sign-off's, and the
derivative's overflow is its first route's one track in lane_0_channel.

Run r48 is the release 1.3 work on layouts with spare clusters, built from
commit d0d5db2 (``runs/r48_release13_work.rst``). Its slack is that of the
antenna stage's extracted wires (``11_antenna.timing``), its overflow that
of the first global route's region check, its DRC count the router's; its
area was not measured, since no sign-off ran on these layouts.

Run r49 is the release 1.3 build of every layout from an empty build folder,
and run r50 its record, the whole sign-off of each revision made
(``runs/r49_release13.rst``); their slack and area are sign-off's, and the
derivative's overflow is its first global route's four gcell edges, one
track each. The derivative's base-m1 was not made in run r49, and its
eco-m1 row gives the metal stage's extracted slack, as its sign-off did
not pass (the run record, section 8).

Runs r51 to r54 are the layouts and sign-off of the RTL with three
defects mended (``runs/r51_defects.rst``): run r51 built every layout from
an empty build folder, run r52 signed off the one-lane revisions, run r53
made the derivative's layouts again from the clock tree stage after its
mend, and run r54 signed them off. Their slack and area are sign-off's,
and the derivative's overflow is its first global route's four gcell
edges, one track each.

Run r55 made no layout: it timed the views of the layouts of runs r51 and
r53 again in OpenROAD's timer and traced the one-lane views' shift hold
difference from sign-off to the two timers' reading of a reference pin in a
hold check (``runs/r55_views.rst``).

Run r56 is the release run with the release bars on the layouts of runs
r51 and r53 (``runs/r56_release.rst``): every revision of both designs
ends with SIGNOFF PASS, with figures equal to those of runs r52 and r54.
