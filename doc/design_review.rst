..
   ----------------------------------------------------------------------------
   design_review.rst    Review findings and the tests that cover them
   ----------------------------------------------------------------------------

==========================================
Bonnethead-PEQT trainer: design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
taken into the specification and the test or run that covers it. A cover marked
"planned" has not been run on the design yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A checkpoint at symbol 96 and a conversion factor of 1.02 at symbol 103:
       restoring the banks replays the same arithmetic into the same
       divergence until the burst fails. Scalars were not checkpointed, a
       divergence before symbol 16 had no checkpoint, and an energy of zero
       passed.
     - serious
     - The initial state is the first checkpoint. A rescue keeps the
       checkpoint's equalizer and restarts the prediction part. An energy at or
       below zero diverges. Specification section 4.
     - Model tests of divergence before the first checkpoint, after
       checkpoints and up to the limit. Bench run ``rescue`` against the model.
   * - DR-2
     - With ``result_ready`` registered, a beat is lost or sent twice when ready
       toggles. HREADYOUT cannot give IDLE a zero-wait OKAY from a value fixed
       before HTRANS is sampled.
     - serious
     - Outputs stay flop-driven with no input-to-output path. ``result_ready``
       and the AHB control inputs feed the output flops' next state. The burst
       input has a skid buffer.
     - Bench runs ``result_toggle``, ``result_random`` and ``ahb``.
   * - DR-3
     - ``hresetn`` pulses while tap read A waits at the core, read B follows in
       the first cycle after the reset, and A's late acknowledge is taken for
       B. A core reset at beat 5 of 12 drops ``result_valid`` without a transfer.
     - serious
     - Each end of the handshake is cleared by either domain's reset. A core
       reset ends the frame, and the MAC's sink shares ``core_rst_n``. A core
       access during core reset ends with ERROR.
     - Bench runs ``core_reset`` and ``fabric_reset``.
   * - DR-4
     - After a core reset alone the core runs defaults while AHB reads return
       old values. A write during core reset is lost. Two writes 10 ns apart
       mix bits. A write during training changes a later rescue's settings.
     - serious
     - The configuration lives in the core domain behind the handshake, with
       ``ahb_hreadyout`` low until acknowledged, and is shadowed at each burst
       start.
     - Bench runs ``ahb`` (back-to-back writes, write during training) and
       ``core_reset``.
   * - DR-5
     - A one-cycle core pulse falls between two ``hclk`` edges in about 15% of
       phases, and two events in adjacent cycles merge.
     - serious
     - Events set sticky core flags that cross as levels and are cleared by a
       write through the handshake. Counters count each event.
     - Bench runs ``events`` at two phase offsets.
   * - DR-6
     - Compounding reads a modem's previous taps while write-back is idle, an
       AHB read that has waited two cycles takes the bank, and the compounding
       read is lost.
     - serious (functional change)
     - The two-cycle wait counts only while write-back holds the requested
       bank, so compounding reads keep their priority.
     - Planned: the functional change's bench.
   * - DR-7
     - A 150 um lane channel holds about 0.19 mm2 of cells in 0.24 mm2, while
       the north band is nearly empty.
     - serious
     - Region heights follow from the units' areas at about 50% density: lane
       channels 230 um, north band 125 um.
     - Runs r08 and r11: per-region density of the placement (lane channel
       35.9%, tap channel 32.8%) and the global route's overflow by region,
       none in any region after run r11's change to the rail stacks.
   * - DR-8
     - A 60 um spine gives about 150 usable vertical tracks against about 218
       loop signals through each of rows B and C.
     - serious
     - A 110 um spine, bank addresses generated in the lanes, and non-loop
       north-south traffic through the west-column corridor.
     - Runs r08 and r11: no global-route overflow in the spine, and routed
       setup slack of 0.066 ns at the slow corner in sign-off.
   * - DR-9
     - The SRAM inputs need 1.05 ns (slow) and 0.41 ns (fast) of hold against
       a pin register's clock-to-output of 0.3 and 0.12 ns.
     - minor
     - Each SRAM is clocked about 0.9 ns ahead of its pin registers, and delay
       cells cover the rest.
     - Run r11: the clock report gives every SRAM clock pin 0.92 to 1.08 ns
       ahead of its pin registers, and sign-off's hold slack at the fast
       corner is positive in both modes.
   * - DR-10
     - The stack's width exceeded the core, the die was not 3:2, and the cell
       area estimate was below the plan's own flop count.
     - minor
     - The die is the 3:2 rectangle, the core 10 um inside it, and the outline
       follows from the trial synthesis.
     - Specification section 13 (outline derivation and freeze), and the
       floorplan check on the placed and the final layout in integration.

2 Second review
===============

A second reading of the plan found the cases below. Each is settled in the
specification and the reference model.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-11
     - A slot's stored taps are undefined after power-up, or belong to a modem
       that has left, and every later burst compounds on them.
     - serious
     - After each core reset the tap store writes unit taps into all 160 slots
       before ``burst_ready`` rises. SLOT_CLEAR writes unit taps into one slot,
       ordered against write-back and compounding as the interface document's
       section 6 states.
     - Bench runs ``core_reset`` and ``ahb`` (tap read-back of unit taps, a
       burst after a clear compounds on unit taps), and every workload result,
       which assumes unit starting taps.
   * - DR-12
     - After a rescue the predictors and gain restart at zero while the
       delay line is reloaded with real samples, so the recursion's state
       contradicts its data and the equalizer leaves the least-squares path.
     - serious
     - The rescue clears the delay line, restarts prediction at the
       checkpoint's symbol and holds the equalizer for the 24 symbols that
       refill the line. Specification section 4.
     - Model rule and bench run ``rescue`` (bit-exact against the model).
   * - DR-13
     - "Truncated to 24" has two readings. Keeping coefficients 0 to 23 moves
       the main tap by 7 at every ranging until it is cut off.
     - serious
     - The main tap is tap 7 in training, storage and results. Coefficients 7
       to 30 are kept and the result is normalized by coefficient 14.
       Specification section 5.
     - Model test of compounding against the convolution. Bench run
       ``workload`` (slots trained three times).
   * - DR-14
     - A divergence before symbol 16 restarts from exactly the burst's initial
       state, so it diverges again at the same symbol until the limit.
     - serious
     - Each rescue multiplies the start energies by 4, so every attempt
       differs. Specification section 4.
     - Model test that repeated rescues diverge at different symbols. Bench run
       ``rescue``.
   * - DR-15
     - ``hresetn`` falls just before the core captures a pending write, and
       the core captures a mixture of old and cleared address and data bits.
     - serious
     - The crossing's holding flops are not reset. The other domain's reset is
       applied as a synchronized, synchronous clear, and no request starts
       until the far end is idle. Specification section 7.
     - Bench run ``fabric_reset`` and the unit bench of the register blocks.

3 One-lane floorplan
====================

Setting the lane count to one changed the floorplan, so the one-lane plan was
worked through in the same way. The cases below were found and settled.

.. list-table:: One-lane floorplan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-16
     - The two-lane bank stack (2 x 784.48 um banks and a 110 um spine) and the
       648 um west column need 2,327 um, but the one-lane outline gives a core
       only 2,163 um wide at 53% utilization and 3:2.
     - serious
     - The burst buffers stand turned one above the other in a 220 um west
       column, with an 80 um corridor, and the stack takes the rest. The
       floorplan document derives the outline and the widths.
     - Run r08 and the floorplan check in integration (outline ratio,
       utilization, macro places and orientations).
   * - DR-17
     - The far data pins of the west banks lie 928 um from the middle of the
       spine, beyond the 800 um hop that the timing plan allowed for.
     - minor
     - The hop is registered at both ends, as every bank path is, and takes
       one cycle outside the turnaround loop.
     - Run r08: placed slack of the bank paths. Routed slack is planned.
   * - DR-18
     - The locked goals of 176 cycles a symbol and 1,305,000 um2 of macros
       hold for two lanes only, so a one-lane block cannot meet them.
     - serious (limits)
     - None in the design. The requirements give about 350 cycles a symbol at
       one lane, and the block measures about 220. The goals were revised for
       one lane (at most 350 cycles, at least 1,103,000 um2 of macros) and the
       die area goal set to the frozen outline.
     - Bench run ``workload`` (symbol interval) and the sign-off's goals.
