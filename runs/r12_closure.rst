..
   ----------------------------------------------------------------------------
   r12_closure.rst    Flow timing at sign-off's corners, paths and tree
   ----------------------------------------------------------------------------

=============================================
Run r12: the flow timed at sign-off's corners
=============================================

Run r11 ended with a slow-corner setup slack of +0.066 ns at sign-off, where
the router had read +0.214 ns on its own extraction. This run makes every
stage from the clock tree on time and repair the layout at sign-off's
corners, reads the worst paths and the clock tree of the result, and records
the slack of the paths that the ECO will touch. The limits were revised for
one lane and the frozen outline before it. The layout is rebuilt from the
committed files at commit 887a481; no RTL, floorplan or clock-tree setting
changed, and the synthesis keeps the tap arbiter's ports whole (commit
b8fd48f). A run of every sign-off check except the record (its first under
the name ``peqt-base``) passed on it, 29 checks in both modes at the slow,
typical and fast corners, with these figures:

::

  PASS  slack        36 of 36 items passed, 86 s
  PASS  ir           2 of 2 items passed, 360 s
  PASS  lvs          12 of 12 items passed, 506 s
  PASS  drc          3 of 3 items passed, 1474 s
  PASS  goals        4 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for peqt-base: run once with --record, and commit it
  SIGNOFF FAIL peqt-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures include ``setup_slack_ns=0.060382`` and ``hold_slack_ns=0.087104``.

The record check needs a whole run with ``--record``, which is made on the
final database of both revisions (run r14).

.. image:: r12_closure.png
   :width: 600

1 Flow timing against sign-off
==============================

Sign-off extracts the routed layout once with OpenROAD's extractor and the
kit's rules, and makes its slow and fast corners from that nominal
extraction by scaling every capacitance by 1.12 and 0.88 (the capacitance
unit of its SPEF files). Its port budgets take their reference register from
the clock arrivals on those parasitics, one corner a session. The flow timed
all four scenes on one unscaled estimate or extraction, and read the
constraints before the parasitics were in, so its reference register was
chosen on older arrivals. Three changes followed, each judged on the same
routed layout.

=====================================================  ==============  ==============
Flow timing of the routed layout                       Slow setup      Fast hold
=====================================================  ==============  ==============
Router's extraction, nominal, at all scenes (r11)      +0.214          \-
Router's extraction scaled by corner                   +0.201          +0.087
and the constraints read again on those parasitics     +0.118          +0.077
Open extractor scaled by corner (the flow now)         +0.062          +0.084
Sign-off                                               +0.060          +0.087
=====================================================  ==============  ==============

The second row reads the same worst path as the first, a recovery check at
the core reset synchronizer, because that port path's input delay followed a
reference register chosen before the parasitics were read. Timed by the router
on the open extractor's SPEF, the same layout read +0.062 ns, so the rest of
the difference lay in the extraction. The router's own extraction held 2% more
capacitance in all than the open extractor's, yet read the reset path's
reference clock faster; the cause inside that extractor was not traced. Each stage from the tree on now writes its estimate or
extraction to a SPEF file, scales a copy for each corner, defines each scene
on its copy and reads the constraints again (``time_at_signoff_corners`` in
``flow/route_open.tcl``). Routed wires are extracted by the open extractor
(``flow/extract.tcl``), and the routed repair rounds run on those
parasitics. The setup margin of the repairs drops from 0.20 ns, which stood
in for the missing factor, to 0.05 ns.

The flow's last figures, from the route stage, against sign-off's on the
same layout:

======================  ==============  ==============  ==========
Scene                   Flow (ns)       Sign-off (ns)   Difference
======================  ==============  ==============  ==========
func, slow, setup       +0.062          +0.060          0.002
func, fast, hold        +0.084          +0.087          0.003
shift, slow, setup      +4.498          +4.498          0.000
shift, fast, hold       +0.087          +0.087          0.000
======================  ==============  ==============  ==========

The route stage's repair rounds ran no round on this layout, as every scene
met. The rounds themselves (incremental placement and routing of what a
repair changed) have not yet been exercised on a layout that misses.

2 Worst paths by class
======================

The 20 worst setup paths at the slow corner and the 20 worst hold paths at
the fast corner of the functional mode were read with ``make path-report``,
which extracts with the open extractor, scales the capacitance and times one
corner a session, and whose worst slacks equal sign-off's within 1 ps.
Launch and capture are the clock arrivals at the launching and capturing
register (for a port, its reference register), late at launch and early at
capture, with the 5% derates.

==================  =====  ===============  ==================  ==================
Class               Paths  Slack (ns)       Launch (ns)         Capture (ns)
==================  =====  ===============  ==================  ==================
Setup: ports        6      +0.060 to 0.573  2.494               2.168 to 2.200
Setup: scalar       9      +0.390 to 0.575  2.666               2.195 to 2.203
multiplier
Setup: lane         4      +0.513 to 0.540  2.671               2.348 to 2.352
Setup: scalar unit  1      +0.566           2.411               2.199
Hold: ports         14     +0.087 to 0.121  0.349               0.384 to 0.392
Hold: scan data     6      +0.109 to 0.120  0.906 to 0.952      1.033 to 1.094
==================  =====  ===============  ==================  ==================

No SRAM read register, SRAM input or tap-bank control path is among the 20
worst of either kind, and the shift mode's worst setup paths start at
+4.498 ns. The cause of each class and what was done:

- Setup, ports. The two worst paths are the core reset's recovery at the
  two synchronizer stages (+0.060 ns). The reset's 5.5 ns input delay counts
  from the reference register's clock (2.494 ns), while its bound of one core
  period ignores the capture clock, so the block keeps 8.474 less 7.994 ns for
  the port buffer (0.171 ns) and the flop's recovery time (0.211 ns). The
  slack follows the tree's insertion delay one for one: an experiment with
  every branch 0.2 ns earlier (below) read +0.365 ns. The insertion delay is
  set by the SRAM clock advance of the plan, so nothing was changed. The
  result-port and demodulator paths (+0.456 to +0.573 ns) have the same
  reference and more room.
- Setup, scalar multiplier. The lane's carry register (lane branch, 2.666 ns)
  feeds the multiplier's partial-product registers (scalar branch,
  2.20 ns), so the tree costs these paths 0.47 ns. The cause is the lane
  branch's lateness (section 3). These paths keep +0.39 ns.
- Setup, lane. The lane's own multiplier, operand to product register, with
  0.32 ns of derate and spread between its ends, at +0.51 ns.
- Hold, ports. AHB inputs into the slave's address, data and interrupt-enable
  registers, with a minimum input delay of 0 from the reference register. The
  hold repair's margin of 0.05 ns leaves them at +0.087 ns and above.
- Hold, scan data. Short hops from a flop's output to the scan input of its
  chain neighbour, across branches whose capture arrives 0.13 ns after the
  launch. Each has its hold buffer from the repair.

No setting was changed for these classes.

3 Clock tree
============

The clock report now lists the register latency of each branch (the clock
gate nearest above a register, or the free tree) by region, with the number
of buffers between the branch point and the register. The lane channel's
rows of the routed layout are listed below (slow corner, middle of early and
late).

=====================================  =======  ========  ========  ========  ======
Branch in the lane channel             Sinks    Least     Mean      Most      Depth
=====================================  =======  ========  ========  ========  ======
Free tree                              145      2.209     2.226     2.236     14
Compounding's gate                     34       2.209     2.252     2.256     3
Regressor's gate                       90       2.204     2.225     2.240     4
Regressor's line gate                  800      2.217     2.233     2.257     4
Scalar unit's gate                     999      2.222     2.255     2.284     4
Lane's gate (the SRAM clock gate)      1206     2.412     2.467     2.513     11
=====================================  =======  ========  ========  ========  ======

Within each branch the spread stays under 0.11 ns, and the tap channel's
branches spread 0.002 to 0.110 ns. The channel's spread of 0.309 ns (0.369 ns
in run r11) is the lane's gated branch arriving 0.21 ns after the others.
That branch holds the four predictor banks' SRAM clocks: its gate is lifted
to the trunk tap so that the SRAMs take the early clock, and six pad buffers
then hold its registers back by the 0.6 ns of every branch, below which the
tree builder adds five levels for 1,206 sinks. At the clock-tree stage, on
placement estimates, the branch means were balanced within 0.03 ns (lane
2.376 ns, other branches 2.377 to 2.408 ns). On routed wires the lane branch
came out 0.09 ns later than estimated and the others 0.12 to 0.15 ns
earlier. Leaves hold at most 6 sinks everywhere, and the SRAM clock pins run
0.83 to 1.05 ns ahead of their pin registers.

The lateness costs slack only on paths from the lane branch to the others,
whose worst class is the scalar multiplier above (+0.39 ns). One experiment
(run r12b, below) took the registers' hold-back from 0.6 to 0.4 ns on every
branch: the reset path gained 0.30 ns, but the lane branch stayed 0.30 ns
behind the others (spread 0.402 ns), and the predictor banks' SRAM clock
advance fell to 0.67 to 0.85 ns, under the 0.9 ns of the plan. Balancing the
lane branch alone needs the routed arrivals, which the tree stage does not
have. The tree was left as it is, since the spread costs no path below
+0.39 ns.

A later analysis corrected the cause given above: the lane branch is
already 0.19 ns late in the tree stage's own final estimate, because the
predictor banks' SRAM chains are hung on the lane gate's output and its
first pad after the branch was balanced, and routed wires add only
0.009 ns (floorplan document, section 9.10).

=================================  =======================  =======================
Figure                             r12 (0.6 ns hold-back)   r12b (0.4 ns)
=================================  =======================  =======================
Worst setup, slow (ns)             +0.060                   +0.365
Worst hold, fast (ns)              +0.087                   +0.087
core_clk spread, all (ns)          0.309                    0.445
Lane branch mean less others (ns)  0.21                     0.30
Predictor banks' SRAM advance      0.95 to 0.97             0.67 to 0.85
=================================  =======================  =======================

4 Paths that the ECO touches
============================

The ECO adds its logic at the tap arbiter's ports: the enable, write and
address selects of each tap bank's pin registers, the write-back select that
also steers the banks' data-in registers, the write-back grant whose low
level stalls write-back, and the tap grant, with the AHB tap-read request
from the register crossing among the inputs. The worst slack through each
port's net on the base's final layout (``make eco-paths``), functional mode,
is listed below by group.

=========================================  ==========================  ==========================
Arbiter ports                              Setup, slow (ns)            Hold, fast (ns)
=========================================  ==========================  ==========================
``bank_enable[3:0]``                       3.399 to 4.731              0.425 to 0.506
``bank_write[3:0]``                        3.200 to 4.200              0.508 to 0.632
``select_tap[3:0]`` (tap address)          3.811 to 4.497              0.500 to 0.587
``select_writeback[3:0]`` (address, data)  2.132 to 2.470              0.400 to 0.567
``select_previous[3:0]``                   2.149 to 4.962              0.412 to 0.506
``select_clear[3:0]``                      3.525 to 4.277              0.528 to 0.560
``writeback_grant`` (stall)                2.689                       0.885
``tap_grant``                              4.714                       0.594
``tap_request`` (from the crossing)        4.103                       0.500
``writeback_valid``, ``writeback_hold``,   2.132 to 3.768              0.400 to 0.639
``writeback_bank``
``previous_active``, ``previous_bank``     2.149 to 2.684              0.347 to 0.427
``init_busy``                              2.792                       0.532
=========================================  ==========================  ==========================

The least is +2.132 ns of setup and +0.347 ns of hold, so the ECO's gates
have room on every path they join. These figures are of this run's layout;
run r13 gives them again on the final layout, beside the ECO's.

5 Global-route overflow
=======================

The region check of the global route had not been called since run r11,
because the final target does not depend on it. Called on this layout, it
failed: one track over capacity on Metal3 in the tap channel, at the
TopMetal1 VSS column 59 um west of the spine (x = 1030 to 1037 um,
y = 1066 to 1073 um), where the west tap banks' data and the regressor's
feed run east into the spine. The changes below were judged at global route.

==============================================================  ================
Change                                                          Overflow (tracks)
==============================================================  ================
None (this layout)                                              1
No rail stacks on the VSS columns within 60 um of the spine,    2, 25 um further
in the tap channel                                              east
Metal3 keeps back 45% of its tracks, not 50%                    2
Metal3 keeps back 40% of its tracks                             0
==============================================================  ================

The overflow lies in the spine's west mouth itself, not at the strap column:
without the column's stacks it moved to the gap between the columns. The
last row was taken, and the layout rebuilt from it (run r13, commit d91c962)
has no overflow in any region and no router violation. The region check now
runs in continuous integration and in ``make signoff``.

6 Not checked
=============

The power grid's worst static drop rose from 0.34% to 0.97% of VDD (VSS
0.37%), at a clock leaf buffer in the tap channel (x = 1124 um, y = 1217 um)
on a Metal1 rail whose nearest via stack lies 160 um away, because the
rails reach every other strap of their net. It is within the 2.5% limit, and
no change was made. The strict antenna deck and the kit's density rules were
not run, as in run r11.
