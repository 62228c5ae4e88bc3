..
   ----------------------------------------------------------------------------
   r14_release.rst    Release 1.0.1: sign-off from a clean checkout
   ----------------------------------------------------------------------------

=================================================
Run r14: release 1.0.1 from a clean checkout
=================================================

This run builds both revisions from a clean checkout of commit 0fe6704 with
an empty build folder, with the command that the README gives for the
release (``make -j2 signoff SIGNOFF_ARGS=--release``), on a 15-core machine.
The layouts are those of run r13: the base's final picture is byte for byte
``r13_base.png``, and every sign-off figure equals run r13's. The make ended
with exit 0 after 19 min 46 s:

::

  figures: bench_symbol_cycles=220 synth_cells=30584 die_area_um2=3.177e+06 ... setup_slack_ns=0.041251 hold_slack_ns=0.088591
  SIGNOFF PASS peqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  figures: bench_symbol_cycles=220 synth_cells=30541 ... setup_slack_ns=0.040249 hold_slack_ns=0.088591 ... eco_cells_added_or_moved=46
  SIGNOFF PASS peqt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed 16 of 16 items on the base and 17 of 17 on the ECO
revision. The lock check is not applicable in a clone outside the project's
workplace.

1 Cause
=======

Release 1.0 failed the same command from a clean checkout of commit 704f573:
both verdicts were ``SIGNOFF PASS``, but the project's proof of the ECO's
routed netlist against the ECO RTL ended with 62 scalar multiplier points
undecided after 2,394 s of its 2,400 s budget, so the make failed. The same
proof had passed in 580 s and 1,478 s on two layouts and left 31 points
open at 1,193 s on a third run. It searched the routed cells, which repair
has resized and buffered, against the synthesis stages, and how far it got
depended on the load of the machine.

2 Fix
=====

The proof is now made of two decided steps and a source check, whose reason
is given in ``tools/README.rst`` (section 4):

1. the ECO's routed netlist against the base's stitched netlist with the
   gates of the ECO RTL's arbiter in place of the arbiter's cells,
2. that netlist against the ECO RTL, with the base's synthesis stages as
   hints,
3. the ECO's sources differ from the base's in the arbiter module alone,
   with its new clock and reset connected on its instance.

Each step claims that every power-up of the candidate acts as some power-up
of the golden, which is transitive, so steps 1 and 2 give the claim for the
routed netlist against the ECO RTL. The proof of the arbiter alone against
the base's routed netlist stays beside them.

3 Times
=======

The times of each step in this run, where the two revisions' sign-off runs
shared the machine with it, and in a second run on the working checkout
while this run's sign-off was at work (load average 15 to 34 on 15 cores),
are listed below against the budget of 600 s.

=======================================  ===========  ==========  ======
Step                                     This run     Loaded run  Budget
=======================================  ===========  ==========  ======
1 Routed against stitched with ECO       15 s         25 s        600 s
2 Stitched with ECO against ECO RTL      49 s         109 s       600 s
3 Sources                                under 1 s    under 1 s   \-
=======================================  ===========  ==========  ======

Each step was seen to fail on its bad input in the same run:

::

  equivalence: a routed netlist with u_tapstore.u_arbiter.eco_select_tap_0 made an AND
  NOT-EQUIVALENT (exit 1)
  equivalence: the difference is found, as it must be (20 s)
  equivalence: _26626_ made an OR
  equivalence: a routed netlist with a gate outside the arbiter changed
  NOT-EQUIVALENT (exit 1)
  equivalence: the difference is found, as it must be (18 s)
  equivalence: ECO sources that change rtl/peqt_result_port.sv too
  NOT-EQUIVALENT (exit 1)
  equivalence: the difference is found, as it must be (74 s)
  FAIL module peqt_result_port changes outside the connections of peqt_tap_arbiter's new ports
  eco_sources: sources that change rtl/peqt_result_port.sv too are refused, as they must be

4 Not checked
=============

The direct proof of the routed netlist against the ECO RTL is no longer run.
The proofs cover the functional mode with scan enable and test mode held
low, and leave out crossings and glitches, as the base's proof does
(``tools/README.rst``, section 4).
