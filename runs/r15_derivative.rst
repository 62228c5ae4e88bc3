..
   ----------------------------------------------------------------------------
   r15_derivative.rst    Floorplan runs of the two-lane derivative
   ----------------------------------------------------------------------------

=====================================================
Runs r15 to r29: floorplan of the two-lane derivative
=====================================================

The derivative ``peqt2`` is the RTL of the block with two lanes and 14 SRAM
macros, built with ``make DESIGN=peqt2`` from its own settings. Its
floorplan (floorplan, section 9) was found in runs r15 to r29, on the frozen
outline of 2415.84 x 1610.28 um. Run r26 is the first placement whose global
route leaves no overflow in any region. Routed in run r27, its one setup
miss at the router was the core reset's recovery at its synchronizer, by
0.397 ns. Run r29 holds
the registers' clocks back by 0.20 ns instead of 0.60 ns and trims each
branch to its balanced arrival, and routes the same placement with
+0.012 ns of setup and +0.067 ns of hold at the router. Sign-off's slack
check passed on it, and its clock check failed.

.. image:: r15_r26_placement.png
   :width: 600

.. image:: r15_r29_routed.png
   :width: 600

The first picture is the detailed placement of run r26, drawn from its
``8_detail.def`` by ``scripts/picture.tcl``. The second is the routed GDS of
run r29, drawn by ``scripts/layout_picture.py`` with the route settings'
layers and width.

1 Runs
======

Each run and its change are listed below. The figures come from the kept
logs in ``build/peqt2``. Setup is the worst slack of the functional mode at
the slow corner after detailed placement, on estimated wires with ideal
clocks. Overflow is given at placement and, from the run that first went on
to it, at global route after the clock tree, in tracks over the adjusted
capacity.

=====  ==========================================================  =========  =========  ==========  ===========
Run    Change                                                      Overflow,  Overflow,  Setup WNS   Setup TNS
                                                                   placed     routed     (ns)        (ns)
=====  ==========================================================  =========  =========  ==========  ===========
r15    Stacked west column, spine 526 um, strip 204 um, the        36,708     \-         -0.379      -16.126
       registers of the scalar unit and sequencer fenced
r16    Borders of the scalar unit and sequencer kept in            2,350      \-         +0.276      0.000
       synthesis, whole units fenced
r17    Regressor fenced in the strip too, strip 344 um, lanes      1,110      \-         -1.676      -31.066
       185 um
r18    Corridor 145 um, spine 461.6 um                             703        \-         -0.576      -3.209
r19    Eleven trials of strip height, fence ends, density,         209 to     \-         -1.524 to   \-
       seed and synchronizer fence                                 3,538                 +0.157
r20    Core reset tree, strip 300 um, lanes 208 um, fences split   133        203        +0.280      0.000
       100 um west of the spine
r21    Scalar fence 150 um short of the east edge, synchronizer    96         301        +0.014      0.000
       back at its pins
r22    Cells standing in a fence join its group before each        2          35         +0.638      0.000
       legalization
r23    Metal2 keeps back 55% of its tracks                         2          30         +0.043      0.000
r24    Clock tree buffers moved to their loads in a fence          2          1          +0.043      0.000
r25    Metal3 keeps back 35%                                       2          4          +0.271      0.000
r26    Metal5 keeps back 10%                                       2          0          +0.317      0.000
=====  ==========================================================  =========  =========  ==========  ===========

The shift mode kept between +3.260 and +4.334 ns of setup slack in runs
r15 to r26, and +3.136 ns at least in the trials of run r19. Hold at placement, before the clock tree and its repair, stayed at
-0.709 to -0.719 ns. Runs r18, r22 and r23 kept no log of detailed
placement, so their standard-cell area is not known. The areas of the
others after detailed placement are listed below.

=====  ============  =====  ============  =====  ============
Run    Area (um2)    Run    Area (um2)    Run    Area (um2)
=====  ============  =====  ============  =====  ============
r15    814,876       r20    791,338       r25    784,596
r16    795,451       r21    782,914       r26    781,041
r17    798,626       r24    778,022       r27    781,041
=====  ============  =====  ============  =====  ============

The trials of run r19 (``exp_B`` to ``exp_M``, ``exp_B`` being the run
logged as r19) ranged from 789,279 to 819,472 um2.

2 Placement, runs r15 to r20
============================

In run r15 only the registers of the scalar unit and the sequencer were
held in the strip. Their gates followed their loads into the lane channels,
which reached a density of 45.5% (lane 0) and 58.2% (lane 1) while the strip
stood at 19.2%, and the overflow reached 36,708 tracks. The synthesis now
keeps the borders of the scalar unit and the sequencer, so that the fences
hold whole units (run r16, 2,350 tracks). Of these, 1,971 lay in the 80 um
corridor, where the regressor's 751 registers in the lane 1 channel and 171
in the corridor drew the burst buffers' wires.

With the regressor fenced in the strip (run r17), the corridor still held
623 of the 1,110 tracks, and the worst setup path became the core reset's
recovery at a regressor register (-1.676 ns). Its reset ran through 73
buffers and inverters that placement had chained and arrived at 9.646 ns.
The corridor was then widened to 145 um, with the spine at 461.6 um (run
r18, 703 tracks). At lanes of 185 um, lane 0's channel then held 684 of
these tracks.

The eleven trials of run r19 tried strip heights of 203 to 340 um, the
fences' ends, a placement density of 0.5, a second seed with a reset tree,
and the reset synchronizer in the regressor's fence. None left fewer than
209 tracks, and the only one that met setup (+0.157 ns) left 2,010. Run r20
took the strip at 300 um (302.30 um between the rows), which gives each lane
channel 207.80 um. It replaces placement's reset buffering with a tree of
1,170 buffers for the 5,846 registers, after taking out 1,390 repeaters. The
reset's recovery then met with 1.479 ns in hand, and the overflow fell to
133 tracks at placement.

3 Global route, runs r20 to r26
===============================

After the clock tree, the global route of run r20 left 203 tracks, and run
r21 (the scalar fence ended 150 um short of the east edge, with the
synchronizer back in the north band) left 301. These lay in the strip (78),
the spine (85) and lane 0's channel (62), across the lane 0 north row (25)
and the lane 1 south row (15). Legalization had moved repair buffers and
clock leaf buffers that stood in a fence without belonging to its group
into the nearest free row, across a bank row. From run r22 the flow adds
every cell standing in a fence of the strip to its group before each
legalization, which left 35 tracks. From run r24 it also moves each clock
tree buffer whose loads lie in a fence to their middle and into the group,
which left 1 track.

The rest was taken by the route adjustments. The one lane's values left 1
to 3 tracks over at the spine's west end in the lane 0 north and lane 1
south rows. Metal2 at 55% (run r23) left 30 tracks. With the clock buffers
in their fences, a single track remained at the via column of the TopMetal1
strap beside the spine in lane 0's channel (run r24), and four with Metal3
at 35% (run r25). With Metal5 at 10% too, run r26 left none. Its region
report at global route (``r26/10_groute.regions.rst``) reads, in part:

::

  Region             Width     Height    Density  Over edges   Overflow    Worst use
  lane_0_channel       2030.9     207.8    43.7%            0           0          \-
  lane_1_channel       2030.9     207.8    46.6%            0           0          \-
  scalar_strip         2030.9     302.3    51.9%            0           0          \-
  corridor              145.0    1587.6    13.8%            0           0          \-
  spine                 461.6    1552.1    25.0%            0           0          \-
  spine_lane_0_north     461.6      64.4     0.9%            0           0          \-
  spine_lane_1_south     461.6      64.4     2.1%            0           0          \-
  strip_regressor       684.5     302.3    54.1%            0           0          \-
  strip_scalar         1196.2     302.3    57.2%            0           0          \-

  Region             Registers  Units, by registers
  scalar_strip            2194  scalar 1063, regressor 986, sequencer 144, lane_1 1
  strip_regressor          986  regressor 986
  strip_scalar            1208  scalar 1063, sequencer 144, lane_1 1

  Die 2415.84 x 1610.28 um, ratio 1.5003; 0 gcell edges over capacity by 0 tracks in all.

Every one of the 4,880 SRAM signal pins has an access point
(``10_groute.access``). After the repair at global route the router timed
-0.332 ns of setup at the slow corner, on the core reset's input, and
+0.063 ns of hold at the fast one.

4 Routed layout, runs r26 to r29
================================

Run r26 was routed to GDS. Run r27 repeated it from the repair before
placement on and wrote a routed DEF identical to r26's (by the checksum in
``12_final.log``). The router and antenna checker found no violation. The
one setup miss was the core reset's recovery at its synchronizer
(``u_core_reset_sync.synced``), whose input budget counts from the late
clock arrival at the reference register (mean register latency 2.798 ns in
the clock report). The routed repair rounds could not repair it:

::

  Timing after detailed route:
    func_slow   setup   -0.395  tns    -0.790  hold    0.081  tns     0.000
    func_fast   setup    1.560  tns     0.000  hold    0.039  tns     0.000
  Timing after routed repair round 1:
    func_slow   setup   -0.397  tns    -0.811  hold    0.099  tns     0.000
    func_fast   setup    1.560  tns     0.000  hold    0.059  tns     0.000
  Timing after routed repair round 2:
    func_slow   setup   -0.397  tns    -0.795  hold    0.169  tns     0.000
    func_fast   setup    1.560  tns     0.000  hold    0.064  tns     0.000

Round 1 changed nothing for setup and inserted 2,963 hold buffers, resizing
2 cells. Round 2 resized one cell on the reset path, which left it at -0.397 ns,
and added 18 hold buffers. Run r28
rebuilt the layout with the final scripts. Its log shows that only the
floorplan and the GDS stages ran again, and the DEF that sign-off then read
carries r27's checksum.

The registers' clocks were held back 0.60 ns behind the tree builder's
arrival, as at one lane. Three hold-backs were routed on the same
placement, each with every branch trimmed back to its balanced arrival.

==========  ======  ==============  ==============  ===========================
Hold-back   Run     Setup, slow     Hold, fast      Least SRAM advance, routed
(ns)                (ns)            (ns)            (ns)
==========  ======  ==============  ==============  ===========================
0.60        exp_S   -0.364          +0.056          not read
0.35        exp_T   -0.098          +0.070          0.672
0.20        r29     +0.012          +0.067          0.577
==========  ======  ==============  ==============  ===========================

The hold-back of 0.20 ns with the trim (``clock_register_delay`` and
``clock_branch_trim`` in the derivative's route settings) was taken. The
route of run r29 left one violation after its first four rounds and 272
antenna violations after its first antenna round, and none after the second.
No routed repair round ran, as every scene met:

::

  Timing after detailed route:
    func_slow   setup    0.012  tns     0.000  hold    0.124  tns     0.000
    func_fast   setup    1.758  tns     0.000  hold    0.067  tns     0.000
    shift_slow  setup    3.845  tns     0.000  hold    0.124  tns     0.000
    shift_fast  setup    6.842  tns     0.000  hold    0.067  tns     0.000
  Antenna: 0 violations after routing
  [INFO DRT-0199]   Number of violations = 0.

The global route of run r29 left no overflow in any region. Its clock report
failed on two SRAM clocks, which run 0.577 ns (lane 0 gain bank) and
0.583 ns (lane 0 equalizer bank) ahead of their pin registers on routed
wires, against the 0.60 ns that it wants. At the tree stage these clocks ran
0.688 and 0.735 ns ahead. The regressor's gated branches arrive 0.541 ns
after the rest of the strip routed (0.558 ns at the tree stage), and the
latest register of its line gate is clocked at 3.316 ns.

5 Sign-off
==========

A whole sign-off run was made on the routed layout of run r27 (as
``peqt2-trial``, 17 min 50 s). It passed 26 checks and failed four:

::

  FAIL  slack        35 of 36 items passed, 115 s
        fail recovery/func/slow_1p08V_125C: -0.40532 ns (at least 0), core_rst_n to u_core_reset_sync.synced$_DFF_PN0_/RESET_B; 2 of 5904 endpoints miss, by 0.8106 ns in all
  FAIL  clocks       14 of 16 items passed, 244 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.84808 ns (at most 0.5), u_trainer.u_regressor.line[452]$_DFF_PN0_/CLK at 3.728, mean 2.879; 2 of 205 port registers over
        fail port_skew/func/typ_1p20V_25C/core_clk: 0.53925 ns (at most 0.5), u_trainer.u_regressor.line[452]$_DFF_PN0_/CLK at 2.336, mean 1.796; 2 of 205 port registers over
  FAIL  drc          3 of 5 items passed, 1066 s
        fail rule/NW.b: 2976 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (998.86, 838.34) in peqt2, ...
        fail rule/pSD.b: 120 of 'Min. pSD space or notch ...' at (2152.12, 913.66) in peqt2, ...
  ERROR record       0 of 1 items passed, 0 s

Sign-off's slack and electrical checks alone on run r28 read the same
recovery miss (-0.40532 ns) and hold slack (+0.06408 ns). On run r29 the
slack, electrical and clock checks were run:

::

  PASS  electrical   19 of 19 items passed, 67 s
  PASS  slack        36 of 36 items passed, 67 s
  FAIL  clocks       14 of 16 items passed, 146 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.91933 ns (at most 0.5), u_trainer.u_regressor.line[452]$_DFF_PN0_/CLK at 3.404, mean 2.485; 3 of 205 port registers over
        fail port_skew/func/typ_1p20V_25C/core_clk: 0.56508 ns (at most 0.5), u_trainer.u_regressor.line[452]$_DFF_PN0_/CLK at 2.121, mean 1.556; 2 of 205 port registers over
  figures: period_ns=8.474 setup_slack_ns=0.010904 hold_slack_ns=0.068415
  SIGNOFF FAIL peqt2-base (not signed off): 2 passed; failed: clocks; not run: ...

The port skew check fails at the slow and typical corners on the same
regressor register, in the late branch of the clock report. The shorter
hold-back moved the mean arrival at the slow corner 0.394 ns earlier (2.879
to 2.485 ns) but that register only 0.324 ns, so its skew grew from 0.848
to 0.919 ns.

6 Failed or not checked
=======================

The derivative is not signed off. The following stay open:

- The clock check of sign-off on run r29 (port skew of the regressor's
  ``line[452]`` register, 0.919 ns at the slow corner and 0.565 ns at the
  typical one, against 0.5 ns).
- The clock report of run r29 (SRAM clock advance of lane 0's gain and
  equalizer banks, 0.577 and 0.583 ns against 0.60 ns).
- The kit's DRC deck failed on the layout of run r27 (NW.b, 2,976
  markers, and pSD.b, 120). It was not run on the layout of run r29.
- The layout check of run r26's placement failed on the supply pins of the
  reset tree's first inverter (``reset_tree_0_inverter``). The same check
  passed on the placement of run r27. The cause was not traced.

The checks of sign-off other than slack, electrical and clocks were not run
on the layout of run r29, and the record check was not run on any of these
layouts. The logs of detailed placement of runs r18, r22 and r23 and the
worst paths of the trials of run r19 were not kept.
