..
   ----------------------------------------------------------------------------
   r33_release11.rst    Release 1.1: both designs, both revisions
   ----------------------------------------------------------------------------

==========================================================
Runs r32 to r34: release 1.1, both designs, both revisions
==========================================================

Run r32 is the layout of both designs and both revisions under the reset
inputs' new delay (design review DR-32) and the derivative's hold-back of
0.60 ns, built with the flow at eight threads. It was built twice in the
working checkout, first with the changes of commits 2e63162 and b4a694d and
again from an empty build folder at commit 794fb04, and the second build
gave the same final DEF files byte for byte (one lane ``12_final.def``
d8dea3e42bb0, derivative c891a0903a01) and at one lane the same netlists.
Run r33 is the whole sign-off of those four layouts with the project's own
checks, in the working checkout at commit 794fb04 (``make -j2 DESIGN=peqt
signoff`` and ``make -j2 DESIGN=peqt2 signoff`` side by side,
``SIGNOFF_ARGS=--record``), which wrote ``runs/signoff.csv`` (commit
d233b9d). Run r34 is the release command from a clean checkout (section 9).

The four verdicts of run r33 were:

::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with the figures:

::

  peqt-base   setup_slack_ns=0.43676 hold_slack_ns=0.085399 synth_cells=30584 power_mw=27.61 wire_length_um=2.5726e+06
  peqt-eco    setup_slack_ns=0.43674 hold_slack_ns=0.085399 synth_cells=30541 power_mw=27.622 eco_cells_added_or_moved=46
  peqt2-base  setup_slack_ns=0.10111 hold_slack_ns=0.072508 synth_cells=41124 power_mw=45.259 bench_symbol_cycles=125
  peqt2-eco   setup_slack_ns=0.10111 hold_slack_ns=0.072508 synth_cells=41078 power_mw=45.27 eco_cells_added_or_moved=47

The record check is not applicable in a run that writes the record. The
one-lane make ended with exit 0. The derivative's make ended with exit 2 on
one project check, the ECO proof's bad input with a gate outside the
arbiter changed, which ended with no answer (section 5); every other check
of both designs passed. The layout pictures of the derivative's two
revisions are below, base first.

.. image:: r33_peqt2_base.png
   :width: 600

.. image:: r33_peqt2_eco.png
   :width: 600

1 Reset inputs
==============

The reset inputs' input delay now counts from the clock port itself
(``set_input_delay -clock core_clk`` and ``-clock hclk``, 5.5 ns), so their
one-period bound, which ignores clock latency, ignores both trees. The
recovery slack at both synchronizer stages, slow corner, functional mode,
from the path report:

==========  ============  ==================  ==================  =================
Design      Reset         Before (run)        After (run r32)     Stages
==========  ============  ==================  ==================  =================
One lane    core_rst_n    +0.041 ns (r13)     +2.547 ns           stage and synced
One lane    hresetn       +1.630 ns (r13)     +2.550 ns           stage and synced
Derivative  core_rst_n    +0.120 ns (r31)     +2.497 ns           stage and synced
Derivative  hresetn       +1.926 ns (r31)     +2.547 ns           stage and synced
==========  ============  ==================  ==================  =================

Sign-off counts the reset inputs against the new port entry of the limits
(``against = "pin"``) and notes that they are timed by the bound alone.

The one-lane netlist (``1_synth.v`` e82950e6c47d) and placement are
unchanged. The clock tree stage's setup repair acted: before the change it
found four violating endpoints, the reset synchronizer among them, and took
its changes back; after it, two (the scalar multiplier's
``partial_high[46]`` and ``burst_ready``), and it kept 14 resized cells and
10 pin swaps. The hold repair then added 2,213 buffers against 2,244.
``12_final.def`` went from 8291550c8cc0 to d8dea3e42bb0 and ``12_final.v``
from da27a5f794fa to 3c689370fd07. The derivative's layout changed with its
hold-back: ``12_final.def`` afa8d416 to c891a090.

2 Derivative's SRAM clock lead
==============================

With the reset no longer bound to the tree, the derivative's registers are
held back 0.60 ns behind the SRAM clocks, as at one lane. The clock report
on the routed wires of run r32 passes: every SRAM clock pin leads its pin
registers by 0.734 to 1.099 ns, lane 0's gain and equalizer banks by 0.905
and 0.820 ns (0.535 and 0.558 ns in run r31). The branch latencies are in
the floorplan document, section 9.10, and the integration notes, section
10.3. The SRAM read registers' worst slow setup slack is +1.634 ns, against
+1.718 ns in run r31.

3 Five worst path classes of the derivative
===========================================

Slow corner, setup, functional mode, base revision (path report over the
10,379 worst endpoints; the ECO revision gives the same first four):

=====================  ========  =========================================================================
Class                  Slack     Worst path and cause
=====================  ========  =========================================================================
Lane                   +0.101    Lane 1 ``operand_a_real[8]`` to ``product_real[34]``: the lane's one-cycle
                                 complex multiply, launched 0.29 ns later than it is captured (2.976
                                 against 2.686 ns) within lane 1's branch
Scalar multiplier      +0.236    Register file ``registers[8][3]`` to ``partial_high[46]``: the
                                 multiplier's high partial product, launched on the scalar unit's
                                 branch, the latest (3.175 ns)
Scalar unit            +0.335    ``post_second[11]`` to ``diverged``: the divergence compare after the
                                 second post-multiply
Ports                  +0.458    ``burst_valid`` to ``burst_ready``: the demodulator's 5.5 ns input
                                 budget leaves 2.97 ns for the ready logic
Tap-bank control       +1.480    ``result_ready`` to write-back's word counter, within the result port's
                                 3.8 ns budget (+0.822 ns in the ECO revision, write-back's word into a
                                 bank's write-data register)
=====================  ========  =========================================================================

Fast corner, hold, functional mode, base revision:

=====================  ========  =========================================================================
Class                  Slack     Worst path and cause
=====================  ========  =========================================================================
Scalar unit            +0.073    Regressor ``line[783]`` to the scan input of ``operands[42]``: a scan
                                 hop, captured 0.28 ns after it is launched, padded by hold repair
Tap-bank control       +0.075    ``scan_in[7]`` to the scan input of a bank's write-data register: a port
                                 at zero input delay, padded to the repair margin
Ports                  +0.076    ``ahb_hwdata[21]`` to ``access_write_data[21]``: the AHB input at zero
                                 minimum delay, padded to the repair margin
Regressor              +0.095    ``line[763]`` to the scan input of a feed register: a scan hop
Lane                   +0.115    Lane 1 ``tags[7][7]`` to ``tags[8][7]``: the tag shift register
=====================  ========  =========================================================================

Every one of the five hold classes is a register-to-register or
port-to-register hop with no logic between, which the hold repair padded
to its margin.

4 Derivative's ECO revision
===========================

The ECO stage ran on the derivative's routed database with its own
settings (``peqt2/settings_eco.tcl``) and frozen checks
(``signoff/peqt2.eco.toml``, clock tree, pins, pin order and outline, each
with 0 changes in sign-off).

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Cells added                             56: 47 logic cells (2 scan flops and an
                                        ECO buffer among them) and 9 fill cells;
                                        sign-off counts 47 added or moved
Cells moved, resized, removed           0, 0, 0
Nets routed again                       80 touched nets, and 11 more whose wires
                                        the router changed beside them
Clock, reset, scan                      an existing tap-channel leaf, the kept
                                        reset tree, chain 6
Router violations, antenna violations   0, 0
Worst setup and hold                    +0.101 ns and +0.072 ns, as the base
Paths through the new cells             +0.821 ns setup (slow), +0.211 ns hold
                                        (fast)
======================================  ==========================================

The worst slack through the arbiter ports that the ECO touches, base and
ECO, functional mode; the bank enables, writes and selects end at the bank
pin registers, which drive the SRAM pins in the next cycle (class ``SRAM
inputs``, +5.157 ns slow, +0.127 ns fast hold):

=========================================  ================  ================  =====================
Arbiter ports                              Setup base (ns)   Setup ECO (ns)    Hold base / ECO (ns)
=========================================  ================  ================  =====================
``bank_enable[3:0]`` (enable)              3.462 to 4.096    1.623 to 3.690    0.440 / 0.339
``bank_write[3:0]``                        3.440 to 4.096    1.623 to 3.157    0.486 / 0.479
``select_tap[3:0]`` (tap address)          3.517 to 4.093    2.620 to 2.944    0.440 / 0.479
``select_writeback[3:0]`` (address, data)  1.661 to 2.207    0.821 to 1.294    0.478 / 0.471
``writeback_grant`` (stall)                2.459             1.281             0.867 / 0.876
``tap_grant``                              4.374             4.139             0.459 / 0.489
``tap_request`` (from the crossing)        3.793             0.890             0.527 / 0.383
Other inputs and outputs                   1.661 to 4.697    0.821 to 4.627    0.421 / 0.339
=========================================  ================  ================  =====================

The output ``select_previous[3]`` has no net of its own in the base: repair
had moved its loads, so the stage follows it as a remapped output.

5 Equivalence
=============

The proof of each ECO revision's routed netlist, in the steps of release
1.0.1 (``tools/README.rst``, section 4), each against a budget of 600 s:

=========================================  ==========  ==========
Step                                       One lane    Derivative
=========================================  ==========  ==========
1 Routed against stitched with ECO         21 s        33 s
2 Stitched with ECO against ECO RTL        67 s        90 s
3 Sources differ in the arbiter alone      passed      passed
=========================================  ==========  ==========

Each step's bad input, in the same run:

===============================================  =====================  =====================
Bad input                                        One lane               Derivative
===============================================  =====================  =====================
The ECO's OR on ``select_tap[0]`` made an AND    found, 36 s            found, 55 s
First AND gate outside the arbiter made an OR    found, 35 s            no answer (exit 2)
ECO sources that change the result port too      found, 127 s           found, 148 s
Source check on those sources                    refused                refused
===============================================  =====================  =====================

The derivative's first AND gate feeds the regressor's input registers, and
the equivalence tool found the registers differ but no port that showed
it. A proof that ends so never passes, but the bad input must show a
difference found, so the check failed. The bad input is now the NOR outside
the arbiter that drives its ``tap_request`` (commit 0fbd658), made an OR;
on the same netlists it was found in 52 s (derivative) and 41 s (one lane),
and run r34 repeats it.

6 Routed figures
================

Turnaround of the derivative's routed layout (``make DESIGN=peqt2
turnaround-report``), slow corner, with the routed wire of the worst path to
each endpoint:

==================================  ========  ==========  ==========
Class                               Slack     Wire mean   Wire most
==================================  ========  ==========  ==========
Lane 0 accumulator, reduction       +4.755    682 um      1,194 um
Lane 1 accumulator, reduction       +5.095    636 um      1,469 um
Broadcast to lane 0 operands        +3.761    604 um      1,909 um
Broadcast to lane 1 operands        +4.069    1,110 um    2,023 um
==================================  ========  ==========  ==========

The turnaround bench counts at most 7 cycles from the lane accumulator to
the lane operand register at two lanes and at one (limit 7), and refuses a
limit of 6.

Port figures of the derivative (``make DESIGN=peqt2 path-report``), worst
input / output slack:

========================  =====================  =====================
Interface                 Base                   ECO
========================  =====================  =====================
Demodulator, setup        +0.458 / +1.614        +0.458 / +1.614
Result, setup             +0.891 / +3.337        +0.799 / +3.360
AHB-Lite and irq, setup   +1.207 / +3.662        +1.207 / +3.662
Resets, setup             +2.497                 +2.497
All interfaces, hold      +0.075                 +0.075
Scan ports, shift setup   +21.037 / +20.642      +21.039 / +20.641
========================  =====================  =====================

The strict antenna deck, worst cumulative metal ratio against 200 (and the
accepted 220): one lane 199.39 on both revisions, derivative 179.97 on both,
each with no gate at or above 200; the worst via ratio is 1.199 at one lane
and 1.598 in the derivative, against 20. The one-lane worst is a gate on a
lane 0 gain bank read bit, whose Metal3 run gives 192 of the 199.

7 Hand-off views
================

``make DESIGN=peqt2 views`` and ``views-eco`` passed the views check on
both derivative revisions, with 247 pins in the abstract and in each
corner's model, and refused each of its five broken copies.

8 Not checked
=============

The proofs cover the functional mode with scan enable and test mode held
low and leave out crossings and glitches. The kit's density rules were not
run. The ECO's unit benches of the tap store and its arbiter run on the
one-lane copy of the sources only (``make eco-units``); neither module has
a lane parameter, and the derivative's copy was not run through them.

9 Run r34: release 1.1
======================

The release command of the README, ``make -j4 release
SIGNOFF_ARGS=--release``, from a clean checkout of commit b68338c with an
empty build folder, on the 15-core machine, ended with exit 0 after 5,397 s
(1 h 30 min). It built both designs and both revisions from the sources to
their GDS, and every final DEF is byte for byte that of run r33 (one lane
d8dea3e42bb0 and ECO 18b5b507f868, derivative c891a0903a01 and ECO
740112851f70). The record check passed on each revision (16 of 16 items on
the bases, 17 of 17 on the ECO revisions). The lock check is not applicable
in a clone outside the project's workplace.

::

  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS peqt2-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS peqt2-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every project check passed on each layout: the four-state reset check, the
floorplan targets, the global-route regions, the clock report, the scan
shift test with its bad chain, the path report, the turnaround report, the
strict antenna deck (199.39 on both one-lane GDS files, 179.97 on both
derivative files), the current-density and feed-point checks, the views
check on all four revisions with its broken copies, and the ECO checks and
proofs. The proofs' times in this run, against 600 s each:

==========================================  ==============  ==============
Step                                        One lane        Derivative
==========================================  ==============  ==============
1 Routed against stitched with ECO          18 s            43 s
2 Stitched with ECO against ECO RTL         70 s            83 s
Bad: the flipped ECO gate                   found, 32 s     found, 51 s
Bad: the NOR outside the arbiter            found, 32 s     found, 48 s
Bad: sources that change a second module    found, 159 s    found, 178 s
==========================================  ==============  ==============
