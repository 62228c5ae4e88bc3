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

4 Tap bank access
=================

The tap bank access of both revisions, as the interface document gives it,
was worked through in the same way. The cases below were found. Each was
checked against the RTL of both revisions by reading it, and DR-19 to DR-21,
DR-23 and DR-27 also in short simulations of the block or of the tap store
outside the bench. The RTL is frozen, so every fix is in the documents, and a
row says so where the RTL has a fault. DR-33 to DR-37 concern release 1.3.
DR-33 and DR-36 concern its metal-only revisions, whose fix of DR-36 is a
patch applied to copies of the RTL, and ``rtl/`` stays frozen. DR-34, DR-35
and DR-37 concern the spare cells of the base layouts, whose fixes are in
the flow's settings (floorplan document, section 10).

.. list-table:: Tap bank access
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-19
     - ECO revision: write-back holds bank 1 with ``result_ready`` low after
       word 0, SLOT_CLEAR of slot 9 is written in cycle 10 and a tap read of
       slot 2 follows. The clear waits for the write-back, so the write and
       the read behind it hold the bus for 759 + *S* cycles, which the ECO
       revision was meant to bound.
     - serious
     - None in the RTL. The interface document states that a SLOT_CLEAR write
       ends only when its clear has written the slot, at most 782 + *S*
       cycles after the clear reaches the tap store, that every transfer
       behind it waits, and the firmware rule: SLOT_CLEAR only while the burst
       input and training are idle (sections 5.1, 6 and 7.6). The integration
       notes list it as a limit of the ECO revision (section 8).
     - Tap bank access unit bench, case ``clear_ahead_of_read``, on both
       revisions: the clear granted in *W* + 1 to *W* + 12 and answered in
       *W* + 14, and the worst case's last word in *q* + 782 + *S*.
   * - DR-20
     - Base revision: a tap read waits in the core for write-back,
       ``hresetn`` falls for two ``hclk`` cycles, and a CONFIG write follows
       on the third edge after the release. As the document read, the
       abandoned read's acknowledge could answer the write, which would then
       never be applied.
     - minor (the RTL has no fault)
     - The interface document gives the core end's rules (sections 5.3 and
       7.8). An access that the core end sees withdrawn, by the request low or
       the fabric in reset, runs to its end without an acknowledge, and no
       access starts until the core end is idle and has seen the request low.
       The wait of the first access after the release is bounded for each
       revision.
     - Bench run ``fabric_reset`` (a read after the release returns its own
       register), in the runs of both revisions. Tap bank access unit bench,
       case ``abandoned_read``, on both revisions, with ``hresetn`` swept
       from the grant to *g* + 7.
   * - DR-21
     - Both revisions: a clear of slot 9 writes word *k* in cycle *k*, and
       compounding starts its previous-tap read of slot 9 in cycle 5, so it
       would read words 0 to 4 as unit taps and words 5 to 11 old.
     - serious
     - The RTL accepts compounding's read only while no clear is part-way
       through its slot, and grants no clear on the bank while compounding
       reads, so the case above cannot occur. One case is left: a clear whose
       first word is granted in the cycle in which compounding's read is
       accepted. Compounding then reads word 0 cleared and words 1 to 11 old.
       The interface document states the interlock, this case and its outcome
       (sections 6 and 7.6), and the firmware rule of DR-19 avoids it. The
       metal-only revisions of release 1.3, base-m1 and eco-m1, close the
       case in the RTL (DR-36).
     - Base tap store unit bench, the clear test's compounding read after a
       clear under way (clear first). Tap bank access unit bench, case
       ``clear_then_previous``, on both revisions (clear first, same cycle and
       read first).
   * - DR-22
     - Section 4.2 said that the store writes word *k* in every cycle in which
       beat *k* waits in the output register. Read so, word 1 in the third
       case of section 7.4.2 is written only from cycle 90, and a read of W1
       returns the old word, where the table gives the new one.
     - minor
     - Sections 4.2 and 7.4 say, as the RTL does, that word *k* is written in
       every cycle in which it is offered, except a cycle that the ECO
       revision grants to a tap read.
     - Document only.
   * - DR-23
     - At the tap store's ports, a read refused twice under a hold that ends
       as compounding starts on its bank is granted at *r* + 14, and a base
       read that arrives as compounding starts would wait 772 + *S* cycles.
       The document gave neither the gaps that rule these out in the block
       nor a number for the ECO revision's wait after a fabric reset.
     - minor
     - Section 7.5 gives the gaps at one lane: compounding's previous-tap
       read comes at least 230 cycles after word 11 is accepted, and word 0
       of its result 147 cycles after its last word, so neither case arises
       in the block. It states that the exception for compounding is the
       specification's reading of the requirement. Section 7.8 bounds the ECO
       revision's wait at 18 cycles.
     - Document only.
   * - DR-24
     - ECO revision: firmware reads the 24 taps of a slot one by one while
       write-back writes it and gets some old and some new taps. BURST_COUNTS
       changes only after word 11, so the same count before and after the
       reads hides the mixed set.
     - minor
     - A limit of the ECO revision in the integration notes (section 8), with
       the firmware rule for a consistent set, and in the interface document
       (section 7.4.3).
     - Document only.
   * - DR-25
     - Both revisions return the same ID value, so firmware cannot tell them
       apart from the block.
     - minor
     - None in the block, which has no revision field. The interface document
       states that a system tells the revisions apart by the chip's own
       identification (sections 5.2 and 7).
     - Document only.
   * - DR-26
     - Write-back timing was given for one lane only, while 759 + *S* and
       760 + *S* read as general figures.
     - minor
     - Section 7 states that its cycle counts are for the one-lane block that
       is built (``LANES`` = 1) and that every figure that follows from the
       word spacing depends on the lane count.
     - Document only.
   * - DR-27
     - A tap read is granted in cycle *g*, its acknowledge rises at the end of
       *g* + 5, and ``core_rst_n`` falls in *g* + 6. The reset clears the
       acknowledge after about one ``core_clk`` period, which the fabric end
       may or may not have sampled, while the document gave only ERROR.
     - minor
     - None in the RTL. Section 7.8 gives the outcomes of a core reset up to
       30 ns after the acknowledge: ERROR, OKAY with ``ahb_hrdata`` zero
       (the reset clears the core's read data register before the fabric end
       loads it), or OKAY with the tap. A verifier accepts all of them for a
       fall in cycles *g* + 6 to *g* + 9, and software discards a read that
       ends as it resets the core.
     - Tap bank access unit bench, case ``late_core_reset``, on both
       revisions, for a tap read and a CONFIG read at three ``hclk``
       phases.
   * - DR-28
     - The two-lane derivative at its own width (about 2,396 um of core):
       a 648 um west column and two 784.48 um banks leave about 179 um of
       spine, below the one-lane rule of twice the tracks the crossing nets
       need (180 um for the 222 tap-side nets, 187 um for the 234 nets at
       the lane 0 crossing). The two-lane trial placements overflowed 1,203
       tracks (110 um spine) and 255 (150 um) in the spine.
     - serious
     - The derivative keeps the one-lane block's stacked west column with
       its corridor, and the spine and corridor are sized from counts of
       the nets at each crossing (floorplan document, part on the
       derivative).
     - Global-route region check of the derivative at each bank row's spine
       crossing and at the tap channel's spine mouth: zero overflow in every
       region, with a spine of 461.6 um against the 455 um that the busiest
       crossing (569 nets) needs (runs r26, r30 and r31).
   * - DR-29
     - A 150 um scalar strip leaves about 130 x 1,679 um of rows for the
       scalar unit and the sequencer (about 182,000 um2 at one lane), 83%
       density. In the two-lane trial more than half of the scalar cells
       were placed outside the strip, away from the turnaround's band.
     - serious
     - The strip is sized from its units' area at about 50% density, with
       height taken from the north band.
     - Density and register-by-region report of the derivative: all 1,063
       scalar and 144 sequencer registers inside the 302 um strip, its
       fences at 53% and 57% density, zero overflow there; accumulator to
       reduction +3.89 / +4.39 ns and broadcast to operand +4.58 / +5.38 ns
       (lane 0 / lane 1, slow corner, tree on estimated wires, run r26;
       region figures of run r30).
   * - DR-30
     - The core reset's recovery at its synchronizer is the worst path of
       the one-lane block (+0.041 ns). Its input delay counts from the
       clock arrival at the reference register, while its one-period bound
       ignores the capture clock, so the slack falls one for one with the
       tree's insertion delay. The derivative's larger tree would fail it.
     - serious
     - Replaced by DR-32, which counts the reset inputs' delay from the
       clock port. Until then the tree had a latency budget: the late
       slow-corner clock arrival at the reference register had to stay
       within 2.553 ns (one lane: 2.512 ns).
     - Slow-corner setup of the ``core_rst_n`` recovery at both
       synchronizer stages on the routed derivative: -0.405 ns with the
       one-lane hold-back of 0.60 ns (run r27), +0.120 ns at both stages
       after the hold-back of 0.20 ns, the branch trim and the regressor's
       gates on their tap, with a core_clk mean register latency of
       2.307 ns routed (path and clock reports, run r31). The lower
       hold-back leaves two lane 0 SRAM clock leads under 0.60 ns, listed
       as open.
   * - DR-31
     - ``rtl/peqt.sv`` defaults to one lane and only the flow's settings set
       the lane count, so a derivative configuration on the released design
       file benches 220 cycles against its 176 limit and proves a 14-macro
       netlist against one-lane RTL. Changing the default instead moves the
       released block, and both hand-offs carry the cell name ``peqt``.
     - serious
     - The derivative has its own design file (``peqt2/design.json``),
       settings and top cell ``peqt2``, whose RTL and benches are generated
       copies of the released ones with two lanes, and the released files
       stay unchanged.
     - ``signoff run signoff/peqt2.toml --only lock,design,bench``: 125
       cycles a symbol (run peqt2-base). The one-lane
       ``make signoff`` passed its record check, 16 of 16 and 17 of 17
       items (run r14).
   * - DR-32
     - The reset inputs' one-period bound (``set_max_delay
       -ignore_clock_latency``) ignores the capture clock's latency, but
       their input delay counted from the mean clock arrival at the
       registers, so the launch counted the tree's insertion delay. The
       bound thus mixed a launch with latency and a capture without, and
       the recovery slack fell one for one with the tree's latency. In the
       derivative that trade cost the clock lead of lane 0's gain and
       equalizer banks (0.535 and 0.558 ns against 0.60, run r31).
     - serious
     - The reset inputs take their input delay from the clock itself
       (``-clock core_clk`` and ``-clock hclk``, 5.5 ns, no reference
       pin), as the specification's reset budget counts from the clock
       pin, so that the bound ignores both trees. The derivative's
       registers are held back 0.60 ns behind the SRAM clocks, as at one
       lane.
     - Recovery slack at both synchronizer stages, slow corner, functional
       mode (path report). One lane: ``core_rst_n`` +0.041 ns before (run
       r13) and +2.547 ns after (run r32), ``hresetn`` +1.630 and
       +2.550 ns. Derivative: ``core_rst_n`` +0.120 ns before (run r31) and
       +2.497 ns after (run r32), ``hresetn`` +1.926 and +2.547 ns. The new
       worst setup paths are the lane carry into the scalar multiplier at
       one lane (+0.437 ns) and a lane 1 operand into its product register
       in the derivative (+0.101 ns), both run r32. The derivative's lane 0
       gain and equalizer bank clocks lead by 0.905 and 0.820 ns (clock
       report, run r32).
   * - DR-33
     - Metal-only revisions (base-m1, eco-m1): their fix (DR-36) changes the
       tap store's acceptance of compounding's read, ``previous_accept``,
       outside the tap arbiter. The routed netlist kept the arbiter's border
       alone, so the tap store's logic was flattened and its nets renamed.
       The ECO proof puts one module's RTL in place of the cells under one
       path and passes sources that differ in that module alone, so it could
       neither splice the tap store's change nor accept its sources.
     - serious
     - The bases keep the tap store's border as well as the arbiter's
       (``keep_modules`` in the flow settings), so that ``previous_accept``
       and ``clear_grant`` are nets of the routed netlist. The proof's
       reference step (the base netlist with RTL modules in place of their
       cells) and its source step (the revision's sources differ in the
       named modules alone) take a list of kept modules.
     - The composed proof of the metal revisions (``make m1-equivalence``
       and ``m1-equivalence-bad``) in the record run r50: every step of the
       one-lane base-m1 and eco-m1 and of the derivative's eco-m1 equivalent
       within 30 s of its 2,400 s, and the gate of wrong polarity (the OR2
       reading the clear grant uninverted), a changed product cone gate and
       sources that change a second module each refused. The derivative's
       base-m1 has no layout in run r49, so it is not proved.
   * - DR-34
     - Spare cells: a cluster with a single tie cell hangs all 24 of its
       inputs (23 gate inputs and the diode) on one net, three times the
       fan-out limit of 8 that the constraints set (``set_max_fanout``) and
       sign-off's electrical check applies. Every cluster, 93 at one lane
       and 125 in the derivative, would fail it.
     - serious
     - A tie cell takes at most eight inputs (``spare_tie_fanout``). Each
       cluster has three tie cells, ``spare_NNN_tie_0`` to ``_2`` on the
       nets ``spare_NNN_low_0`` to ``_2`` (floorplan document, section
       10.2).
     - The floorplan check's spare items (``spares/clusters``,
       ``spares/inputs``, ``spares/ties``) on the placed bases of commit
       927556d: 93 and 125 clusters fixed, every spare input on a tie of
       its cluster, largest tie fan-out 8. The same check refuses a copy
       with one spare input untied (``make ci-floorplan-check-bad``), as it
       did on copies of both bases. Sign-off's electrical check (fan-out,
       slew and capacitance, 19 of 19 items) passed on both bases of run r50.
   * - DR-35
     - Spare cells: a spare flop in each cluster needs its clock tied. The
       constraint check then finds an unclocked register in every cluster,
       and the layout check finds a scan flop outside every chain whose
       scan enable does not hang on ``scan_en``, so its scan coverage and
       scan enable items fail.
     - serious
     - No flop in the first set. A spare flop of a later set takes its
       clock from a leaf of the tree with spare fan-out and is stitched
       into a chain (floorplan document, section 10.3).
     - CI's flow through global placement and stitching, with both modes'
       constraint checks and the layout check on the bases with spares
       (``make ci-flow``). On the detailed placement of the bases of
       commit 927556d the same checks pass, with no unclocked register in
       either mode, all 4,654 and 5,962 scan flops in chains and every
       scan enable pin on ``scan_en``.
   * - DR-36
     - Metal-only revisions (base-m1, eco-m1): the fix of DR-21's last case,
       a clear whose first word is granted in the cycle in which
       compounding's read is accepted, put as ``~clear_grant`` on the net of
       ``previous_request``. Compounding's request register holds itself
       through its own output until the read is accepted, so a gate on its
       net drops the request at the first clear grant that meets it, and
       compounding, left in its request state, never reads: the burst
       hangs. A gate of the wrong polarity (``& clear_grant``) accepts
       compounding only beside a clear's grant, and hangs every read
       without one.
     - serious
     - The gate is on the acceptance itself, ``previous_accept`` gains
       ``& ~clear_grant`` beside ``clear_word == 0``, so every load of it
       (the tap store's read register and compounding's request register)
       sees the same wait, and ``previous_request`` is not touched
       (``eco/m1/rtl.patch``, specification section 12.4). The read waits
       for the whole clear, at most 12 cycles, and reads 12 unit words if
       the clear was of its slot. ``clear_grant`` comes from registered
       inputs only, so no loop forms. A read that meets another bank's
       first clear grant waits 12 cycles, where the base and ECO revisions
       give at most 11 (interface document, sections 6 and 7.6).
     - The composed proof of the metal revisions. Tap bank access unit
       bench, metal revisions' copy (``eco/m1/bench.patch``) on base-m1 and
       eco-m1 (``make m1-units``): case ``clear_then_previous`` with 12 unit
       words at *d* = 0, the other bank's first-grant cycle (12 cycles) and
       the preemption trial; new case ``grant_meets_compounding``, a clear's
       first grant meeting compounding's request for the same slot, the
       same bank and another bank, with the read finished and its result
       written back, sent on the result port and read back, each wait
       bounded at 40 cycles so that a hang fails. Both cases fail on the
       unpatched RTL of each revision and pass on the patched one
       (``make m1-bench-unfixed``). The gate of wrong polarity fails
       ``grant_meets_compounding`` with the hang message
       (``make m1-bench-bad``). The top-level bench passes unchanged on both
       metal copies of both designs (``make m1-bench-top``).
   * - DR-37
     - Derivative: with no cluster inside the strip's fences, the scalar
       unit and the regressor have no spare in the strip. The nearest lies
       across a bank row, whose wires pass only through the spine, so the
       farthest cells of the strip lie 520 um (the scalar unit's) and
       624 um (the regressor's) from a cluster on their routed way.
     - serious
     - A cluster inside a fence joins its group as a member, and the count
       follows from each design's free row area at the 150 um pitch: 24
       clusters in the strip's fences (10 in the regressor's, 16 in that of
       the scalar unit and the sequencer) of 125 in all (floorplan
       document, sections 10.5 and 10.6).
     - The farthest-cell table of the floorplan document, section 10.7, from
       ``make spare-reach`` on the placed bases of commit 927556d: 180 um
       routed to the farthest cell of either fence, and 520 and 624 um with
       the fences' clusters left out. ``make spare-reach-bad`` shows the
       report refusing a layout without spares and a regions file with a
       line out of form.
