..
   ----------------------------------------------------------------------------
   specification.rst    Trainer specification and implementation plan
   ----------------------------------------------------------------------------

==========================================
Bonnethead-PEQT trainer: specification
==========================================

1 Design
========

The trainer computes, for each ranging burst, the least-squares 24-tap
symbol-spaced complex equalizer against the burst's known preamble. It runs
the fast transversal filter (FTF) recursions, which update a forward and a
backward linear predictor, a gain vector, the equalizer, two prediction-error
energies and a conversion factor once per symbol. Operands are 18 bits and
state is 32 bits. The trained equalizer is convolved with the modem's stored
taps, truncated to 24 taps, normalized to a unit main tap, stored and sent to
the MAC. One trainer serves the chip's eight upstream channels.

The block is implemented flat as one level named ``peqt``. Its critical loop
(lanes, scalar unit and predictor banks) would cross any partition boundary,
so flat timing is the level's own timing.

What is seen at the ports and registers is given in the interface document.
The bit-accurate reference model (``model/trainer.py`` and ``model/fixed.py``)
implements sections 2 to 4 exactly, and the bench's expected results are
generated from it.

1.1 Fixed names
---------------

The names below are used by the sign-off limits and the flow.

==============================  ==================================================
Item                            Name
==============================  ==================================================
Level, top module               ``peqt``
Core clock                      ``core_clk``, 118 MHz, period 8.474 ns
Fabric clock                    ``hclk``, 100 MHz, asynchronous to ``core_clk``
Resets                          ``core_rst_n``, ``hresetn``, active low
Modes                           ``func``; ``shift`` (both clocks 25 MHz,
                                ``scan_en`` = 1, ``test_mode`` = 1)
Scan ports                      ``scan_en``, ``test_mode``, ``scan_in[9:0]``,
                                ``scan_out[9:0]``
Size parameter                  ``LANES``, 1 or 2, set to 1 (section 11)
Throughput figure               ``FIGURE symbol_cycles N`` from the workload run
==============================  ==================================================

2 Arithmetic
============

2.1 Formats
-----------

All values are two's complement. A format Qm.f has m integer bits including
the sign and f fraction bits. The formats used are listed below.

=================  ========  ======  ==================================================
Quantity           Format    Bits    Notes
=================  ========  ======  ==================================================
Sample x           Q1.13     14      Burst word I and Q
Data operand       Q1.17     18      Sample shifted left by 4; stored tap shifted left
                                     by 2 (half its value)
Coefficient        Q4.14     18      From state, rounded and saturated
operand
Error operand      Q2.16     18      From state, rounded and saturated
State              Q8.24     32      Predictors, gain, equalizer, errors, energies,
                                     gain scale, reciprocals
Conversion factor  Q2.30     32      gamma, extended gamma, energy ratio, coupling
Tap                Q2.14     16      Stored and sent taps; unit is 0x4000
=================  ========  ======  ==================================================

A conversion from state to an operand adds half an LSB of the result and
shifts right (round half up), then saturates to 18 bits. Every product is
formed exactly and then shifted right with the shift rounding toward minus
infinity (floor). A complex product forms its real and imaginary parts
exactly, each the sum of two real products, and then shifts each once. Inner
products add their shifted products and wrap at 32 bits. Every state update
and every scalar result saturates to 32 bits. The forgetting factor is applied
as ``v - (v >> L)`` (``v`` unchanged for L = 0).

2.2 Symbol recursion
--------------------

Symbol *n* shifts the sample x(n) into the delay line, which then holds
x(n) to x(n-24) as data operands. Vectors have 24 elements (index *i* from 0
to 23) except the extended gain, which has 25. The desired value d(n) is the
preamble symbol of burst word n-7 at plus or minus 1/sqrt(2) (11863283 in
Q8.24), because the main tap of the equalizer is tap 7. The recursion below
uses complex values, ``*`` for the complex conjugate, and ``op4`` and ``op2``
for conversion to a coefficient and an error operand. The product shift of each
step is given in brackets.

=====  ==============================================================  ==========
Step   Operation                                                       Shift
=====  ==============================================================  ==========
P1     e_f = x(n) - sum f_i op4 x(n-1-i)                               7
P1     e_b = x(n-24) - sum b_i op4 x(n-i)                              7
P1     e = d(n) - sum w_i op4 x(n-i)                                   7
R1     eps_f = gamma e_f                                               30
R1     alpha' = lambda alpha + Re(e_f* eps_f)                          24
R1     s = e_f* alpha_inv                                              24
P2     c_ext_0 = op4(s), c_ext_i = c_(i-1) - op4(s) op4(f_(i-1))       4
P2     f_i' = f_i + op4(c_i) op2(eps_f)                                6
P2     alpha_inv' = 1 / lambda alpha'                                  \-
P2     rho = lambda alpha . lambda alpha_inv'                          18
P2     gamma_ext = gamma rho                                           30
R2     u = Re(e_b c_ext_24)                                            18
R2     t = 1 - gamma_ext u                                             30
R2     gamma' = gamma_ext / t                                          24
R2     eps_b = gamma' e_b, eps = gamma' e                              30
R2     beta' = lambda beta + Re(e_b* eps_b)                            24
P3     c_i' = c_ext_i + op4(b_i) op4(c_ext_24)                         4
P3     b_i' = b_i + op4(c_i') op2(eps_b)                               6
P3     w_i' = w_i + op4(c_i') op2(eps)                                 6
=====  ==============================================================  ==========

In e_f, e_b and e the inner product wraps at 32 bits, and the difference is
saturated to 32 bits. The backward error e_b is taken from the direct inner
product (the stabilized form), and only its coupling with the last extended
gain element enters the conversion factor. The equalizer is updated only from
symbol 7 on, and not during the 24 symbols after a rescue (section 4).
``c_ext_0`` is the coefficient operand of s shifted back to state.

2.3 Reciprocal
--------------

The reciprocal of a positive 32-bit value v, with f_in fraction bits in and
f_out out, is formed as follows.

1. The value is normalized to a 32-bit mantissa m with its leading one in bit
   31, and its length l (1 to 31 bits) is kept.
2. The seed y is entry k of a 32-entry table, where k is bits 30:26 of m.
   Entry k is ``(2^38 + 65 + 2k) div (2 (65 + 2k))``, the reciprocal of the
   interval's midpoint in Q2.30.
3. Two Newton-Raphson steps follow, each ``p = (m y) >> 32``,
   ``y = (y (2^31 - p)) >> 30``.
4. The result is y shifted left by ``f_in + f_out - l - 30`` (right where the
   count is negative) and saturated to ``2^31 - 1``.

The relative error is below 2e-7 before saturation. alpha_inv takes f_in = 24
and f_out = 24. The conversion factor divides by t with f_in = 30 and f_out =
24. Normalization (section 5) uses f_in = 24 and f_out = 24.

2.4 Divergence
--------------

A symbol diverges when alpha' is zero or negative (tested in R1), or when t is
zero or negative, gamma' is zero, negative or above 1.0, or beta' is zero or
negative (tested in R2). A diverged symbol changes no equalizer coefficient,
and the burst is rescued (section 4).

2.5 Initial state
-----------------

At the start of a burst the predictors, the gain and the equalizer are zero,
gamma is 1.0 and both energies equal the start energy E0. E0 is START_ENERGY
read unsigned, in the state format's scaling. Zero is raised to one, and
values of 2^31 and above are taken as 2^31 - 1. alpha_inv is the reciprocal of
lambda E0. The delay line is zero, which is the prewindowed least-squares
start.

3 Symbol schedule
=================

3.1 Passes
----------

A lane performs one complex multiply each cycle. A symbol takes three passes
separated by two scalar turnarounds. The plan's budget at two lanes is given
below.

=====  ==================================================================  =======
Step   Work                                                                Cycles
=====  ==================================================================  =======
P1     Inner products e_f, e_b, e, 12 elements each a lane                 36
R1     Drain, reduction, eps_f, alpha', s, return to the lanes             3 + 7
P2     Extended gain and forward predictor, 13 elements, 2 multiplies      26
R2     Drain, coupling, gamma', eps_b, eps, beta', return                  3 + 30
P3     Gain, backward predictor and equalizer, 12 elements, 3 multiplies   36
W      Drain, last write and read latency                                  10
Total                                                                      151
=====  ==================================================================  =======

The reciprocal alpha_inv' and gamma_ext are formed in the scalar unit during
P2. The turnaround from the lane accumulator register to the lane operand
register takes at most 7 cycles: reduction input, cross-lane sum, two
multiplier stages, rounding, broadcast and the operand register. The shift of
the extended gain vector crosses the lane boundary once a symbol through a
carry register between the lanes.

At one lane the same schedule takes about 255 cycles a symbol.

The implemented schedule is shorter than this budget. P1 computes the forward
inner product first, so R1 runs behind the backward and equalizer inner
products. The next symbol's inner products start as soon as P3 has issued its
last element, so W overlaps them. The scalar unit runs a fixed program, and
each delay of the schedule is derived in the sequencer from the pipeline depths.
The extension element c_ext_24 passes from the last lane's carry register to
the scalar unit and is not stored. The cycles measured by the trainer's own
bench on the workload case are given below.

======  ==================  ====================================  ============================
Lanes   Training a symbol   Per symbol with compounding            Compounding a burst
======  ==================  ====================================  ============================
2       115                 124.9                                 about 630
1       205                 219.4                                 about 930
======  ==================  ====================================  ============================

The cycles a symbol with compounding are those of back-to-back bursts of 66
symbols, the workload's. A burst of *n* symbols that is trained without a
rescue and whose result port always has room takes 115 *n* + 643 cycles at
two lanes and 205 *n* + 943 at one, from the done event of the burst before
to its own. Two lanes therefore exceed 176 cycles a symbol for bursts of 10
symbols or fewer (195.4 on bursts of 8, 155.2 on 16). One lane would exceed
350 only below 7 symbols, but a burst of fewer than 8 symbols never updates
the equalizer (section 2.2) and always fails with its main tap too small. Such
a burst takes 115 *n* + 103 cycles at two lanes and 205 *n* + 115 at one.

3.2 Bank slots
--------------

Each predictor bank is single-port. A pass that both reads and writes a bank
issues at most one read and one write per element, and spends two (P2) or
three (P3) cycles per element, so each bank sees at most one access a cycle
in a fixed slot pattern. Lane 0 holds elements 0 to 11 and lane 1 holds
elements 12 to 23 and the extension element 24. With one lane, lane 0 holds
all 25.

4 Checkpoint and rescue
=======================

A checkpoint holds the equalizer and the symbol index. It is taken before
symbols 0, 16, 32 and so on, so the initial state is always the first
checkpoint. The equalizer's checkpoint copy lives in the upper half of its
bank (addresses 32 to 56) and the index in a register. The predictor, gain and
scalar state need no checkpoint, because a rescue never restores them.

A rescue does the following.

1. The equalizer and symbol index of the last checkpoint are restored.
2. The prediction part restarts from its initial state (section 2.5) with
   both energies at E0 multiplied by 4^k at the k-th rescue of the burst
   (4 E0 at the first), saturated to 2^31 - 1.
3. The delay line is cleared and reloaded from the burst buffer from the
   checkpoint's symbol on.
4. The equalizer is held for the 24 symbols that refill the delay line, and
   then updated again.

Restoring the whole state would replay the same fixed-point arithmetic into
the same divergence. Restarting the prediction part with a zero delay line
keeps its state consistent with the data it has seen, and the raised energy
makes each further attempt differ from the last. The burst fails when it
diverges again after the configured number of rescues (default 3). A failed
burst produces no result, and its slot keeps its stored taps.

5 Compounding
=============

The trained equalizer w is convolved with the slot's stored taps P. The
stored taps are streamed through a cleared delay line as data operands (half
their value), and after each of steps 7 to 30 the equalizer inner product
gives one coefficient c_j of the convolution. This keeps coefficients 7 to 30
of the 47, so a main tap at 7 in both w and P lands on c_14, which is tap 7 of
the result. The main tap therefore stays at index 7 across repeated training.

The result is normalized by the main coefficient m = c_14. The main tap power
``|m|^2`` is formed in Q8.24 as (Re(m)^2 + Im(m)^2) >> 24 and saturated to
32 bits. If it is below 16384 (2^-10) the burst fails, since the taps would
be scaled by more than 32. Otherwise z = m* . (1/``|m|^2``) is formed from the
Q8.24 reciprocal of section 2.3 with shift 24, each part saturated to 32
bits. Each c_j is multiplied by z (shift 24), saturated to 32 bits, rounded
to Q2.14 and saturated to 16 bits, and tap 7 is set to exactly 0x4000.

6 Units and memories
====================

6.1 Units
---------

The units below are one module each. SRAMs, clock gates and synchronizers sit
behind wrappers.

================  ===========================  =============================================
Unit              Module                       Function
================  ===========================  =============================================
Capture           ``peqt_capture``             Skid buffer, burst framing, buffer selection,
                                               overflow events, hand-over to training
Regressor         ``peqt_regressor``           Reads the training buffer, delay line and
                                               desired symbol, feeds the lanes
Lane              ``peqt_lane``                One complex multiply-accumulate a cycle,
                                               vector updates, pin registers of its banks
Scalar unit       ``peqt_scalar``              Reduction, energies, conversion factor,
                                               reciprocals, normalization
Sequencer         ``peqt_sequencer``           Symbol schedule, bank slots, checkpoint,
                                               rescue, compounding and write-back control
Compounding       ``peqt_compound``            Tap streaming and window control
Tap store         ``peqt_tapstore``            Tap banks, initialization, write-back, result
                                               port, tap reads, slot clear
Tap arbiter       ``peqt_tap_arbiter``         Per-bank arbitration
Core registers    ``peqt_core_regs``           Configuration, events, counters, core end of
                                               the access handshake
AHB slave         ``peqt_ahb``                 AHB-Lite slave, fabric registers, interrupt,
                                               fabric end of the access handshake
================  ===========================  =============================================

The tap store accepts compounding's previous-tap read only while no clear is
part-way through its slot. In the metal-only revisions of section 12.4 it
also waits while a clear's word is granted, so that the read never meets a
clear's first word.

6.2 Memories
------------

All macros are the kit's, 10 at one lane and 14 at two. The wrappers tie the
BIST inputs inactive, the delay inputs to 1 and the bit masks to all ones, and
hold the enables low while ``scan_en`` is high. Each wrapper captures the read data in a flop at the
macro's pins, so a request in cycle t returns data in cycle t+2.

==============  ===================================  =====  ==========================================
Role            Macro                                Count  Organisation
==============  ===================================  =====  ==========================================
Burst buffer    RM_IHPSG13_2P_512x32_c2_bm_bist      2      Capture writes port A, training reads
                (685.49 x 219.77 um)                        port B. Word as the burst word.
Predictor bank  RM_IHPSG13_1P_64x64_c2_bm_bist       4 a    Forward, backward, gain and equalizer of
                (784.48 x 64.36 um)                  lane   each lane. I in bits 31:0, Q in 63:32.
                                                            Working copy at 0 to 24, equalizer
                                                            checkpoint at 32 to 56.
Tap bank        RM_IHPSG13_1P_512x64_c2_bm_bist      4      Slot s in bank s mod 4 at words
                (784.48 x 191.34 um)                        12 (s div 4) to 12 (s div 4) + 11. Word k
                                                            holds tap 2k in bits 31:0 and tap 2k+1
                                                            in bits 63:32.
==============  ===================================  =====  ==========================================

The slow-corner clock-to-output is 6.56 ns (burst buffer), 6.42 ns (tap
bank) and 5.15 ns (predictor bank). With 5% derate and 3% uncertainty this
leaves about 1.1 ns for the wire and the capture flop's setup at the burst
buffers, so no logic is allowed before the capture flop.

7 Clocking, reset and test
==========================

``core_clk`` clocks every macro and all datapath logic. ``hclk`` clocks only
the AHB slave, the fabric registers and the interrupt. Three kinds of crossing
are used.

* A four-phase request and acknowledge carries every core access. The fabric
  end holds address, direction and write data in flops that are not reset, so
  a reset of either side cannot present a mixture of old and cleared bits to
  the other. Each end is reset by its own reset and cleared synchronously by
  the other domain's reset seen through a synchronizer. The core end finishes
  an access it has started before it goes idle, and neither end starts a new
  request before the far end reports idle.
* Core events set sticky flags in the core domain, which cross as levels
  through two-flop synchronizers and are cleared by a write through the
  handshake.
* Resets are released through a two-flop synchronizer in their own domain.

The trainer copies the configuration into shadow registers when it takes a
buffer, so a write during training applies from the next burst and a rescue
runs under the settings its burst started with.

Clock gates (``sg13g2_slgcp_1`` behind ``peqt_clock_gate``, test enable from
``scan_en``) switch each lane, the scalar unit, the regressor, compounding,
the register groups and the read data register of each tap and lane bank,
which loads only on the clock after a read (section 13). Every flop is scanned. Ten chains are stitched by
location: chains 0 to 7 on ``core_clk`` and 8 and 9 on ``hclk``. Chains do not
mix clocks, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. In ``shift`` the resets are held inactive through
``test_mode`` and the SRAM enables are held low.

8 Floorplan
===========

The floorplan is derived in the document "Bonnethead-PEQT trainer:
floorplan", which gives the outline, the regions, the macro placement, the
channel widths, the pins and the grid. Its main figures are summarized below.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Die                         2183.04 x 1455.30 um, ratio 1.5001
Core                        2162.88 x 1432.62 um, 10 um inside the die
                            rounded to the site and row grid
Starting utilization        0.529 at synthesis, from the one-lane trial
Macros                      2 burst buffers turned in a west column, 4
                            predictor banks and 4 tap banks in four rows of
                            two with a spine between them
Spine                       293.6 um, at least 180 um from track counts
==========================  ==============================================

Every macro's pin edge faces a logic channel, and no macro faces another
macro's pins or the die edge with its pins. The predictor rows face the lane
channel, which holds the lane, the scalar unit, the sequencer and the
regressor, so the turnaround loop stays inside one channel. The tap rows face
the tap channel, which holds the tap store, compounding and the core
registers. The demodulator port is on the west edge, the result port on the
east edge, and the AHB-Lite port, the interrupt, the clocks, the resets and the
scan ports on the north edge.

9 Power
=======

The grid has Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the
chip. Metal5 straps cross the banks' vertical Metal4 supply pins, and
TopMetal1 straps cross the rotated burst buffers' pins with stacked vias. The
static drop is judged from sources at the crossings of the TopMetal1 pins with
an assumed chip TopMetal2 grid (2.2 um straps at 75.6 um pitch). The limit is
2.5% a rail at the slow and fast corners.

10 Timing
=========

The block is built flat, as one level, so its own timing is the flat
timing and no partition's timing view enters it. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. The derate
is 5% on cells and nets, early and late. Scan flops cost about 0.18 ns a path.
Multipliers are registered at their inputs and outputs. Any wire of more than
about 300 um ends in a flop, and the hops from the bank pins to the spine (up
to 928 um at the far pins of the west banks) and from the regressor to the lanes (up to 1,100 um) take a cycle
each outside the turnaround loop. Crossings between the clocks are bounded by
one ``core_clk`` period with the clock latencies ignored and no hold check.

The port budgets are given below as input and output delays from the mean
clock arrival at the port registers.

==================  ==========  ============  =========================================
Interface           Clock       Delay (ns)    Left for the block, of the period
==================  ==========  ============  =========================================
Demodulator port    core_clk    5.5           2.97 ns less 0.255 ns uncertainty
Result port         core_clk    3.8           4.67 ns less 0.255 ns uncertainty
AHB-Lite and irq    hclk        5.0           5.0 ns less 0.30 ns uncertainty
Reset inputs        own clock   5.5           2.97 ns less the recovery time
Scan ports (shift)  both        16.0          24.0 ns less 1.20 ns uncertainty
==================  ==========  ============  =========================================

The reset inputs are the exception. Their delay counts from the clock pin
itself, since their one-period bound ignores the clock latency at the
synchronizer, and so their slack does not depend on the tree.

The SRAM inputs need 1.05 ns of hold at the slow corner and 0.41 ns at the fast
one. Each SRAM's clock pin is driven from its channel's clock branch about
0.9 ns ahead of its pin registers, which also gives the read paths that margin.
Delay cells cover any remainder.

11 Size and lane count
======================

The lane count was chosen at the trial synthesis, to the value whose cell
count comes nearest the estimate of 31,000 cells. The counts of the flow's
synthesis (slow corner, scan flops not yet swapped, macros included) are given
below.

======  ======  =========  ==============  ================================
Lanes   Cells   Registers  Area (um2)      Macros
======  ======  =========  ==============  ================================
2       41,033  5,948      1,923,029       14
1       30,665  4,646      1,572,471       10
======  ======  =========  ==============  ================================

``LANES`` is therefore 1. The block then has four predictor banks and 10 macros
(1,103,667 um2 of macro area), and trains a symbol in about 220 cycles, against
about 350 that the requirements give for one lane. These figures are for
back-to-back bursts of 66 symbols, and shorter bursts take more cycles a
symbol (section 3.1). The sign-off goals follow
the one-lane block: at most 350 cycles a symbol (176 is the figure for two
lanes), at least 1,103,000 um2 of macro area (the 10 macros), and a die area
of 3,177,000 um2 within 100 um2 (the outline frozen in section 13).

The two-lane derivative ``peqt2`` is the same RTL with ``LANES`` = 2, built
from its own design file (``peqt2/design.json``), settings and top cell
``peqt2``, whose top file and benches are generated copies of the one-lane
block's with the lane count and the names changed. Its figures are given
below with the run that made each.

=====================================  ========================================  ====================
Figure                                 Value                                     Run
=====================================  ========================================  ====================
Cells at synthesis, flow's count       41,138, 5,950 of them registers           r26
Cells at synthesis, sign-off's count   41,124                                    r30
Area at synthesis, macros included     1,923,256 um2                             r26
Macros                                 14, 1,305,623 um2                         r26
Cycles a symbol, workload              125 (65,923 cycles for 528 symbols)       peqt2-base bench
Limit                                  176 cycles, at least 1,305,000 um2        specification
                                       of macros
=====================================  ========================================  ====================

The derivative's sign-off goals are at most 176 cycles a symbol and at least
1,305,000 um2 of macro area (the 14 macros). Its outline is frozen in
section 13.

12 Functional change provision
==============================

The tap arbiter is its own module, so that one functional change can be made
on the routed layout. The block ships in two revisions. The base revision is
the RTL frozen in section 13. In it, write-back holds a tap bank while it
writes a modem's 12 words (``writeback_hold``, which is
``writeback_word != 0``, together with ``writeback_valid``), and an AHB tap
read of that bank waits until write-back lets go. Compounding's previous-tap
read always has the bank first, a slot clear comes before an AHB tap read,
and initialization after a core reset holds all four banks. The ECO revision
bounds the AHB tap read's wait and changes nothing else. What both revisions
show at the ports is given in the interface document (section 7). Release
1.3 adds a metal-only revision of each, base-m1 on the base RTL and eco-m1
on the ECO RTL, whose one change is in the tap store (section 12.4).

12.1 Rule
---------

In the ECO revision, an AHB tap read that has waited two core cycles while
write-back holds its bank takes the bank on the next cycle, and write-back
stalls for exactly that cycle. The wait counts only while write-back holds
the requested bank, so compounding reads keep their priority and need no
stall path. The arbiter gains the inputs ``clk`` and ``rst_n``, the latter
being the tap store's own reset, and the logic below. Everything else is as in
the base revision.

::

    tap_held       = |(tap_requests & writeback_claims);
    tap_priority   = (tap_wait == 2) & ~init_busy
                   & |(tap_requests & writeback_claims & ~previous_requests);
    tap_priorities = {4{tap_priority}} & tap_requests;

    writeback_grants = writeback_target & ~previous_requests & {4{~init_busy}}
                     & ~tap_priorities;
    tap_grants       = (tap_requests & ~previous_requests & ~writeback_claims
                        & ~clear_requests & {4{~init_busy}})
                     | tap_priorities;

    // tap_wait: 2 bits, asynchronous reset to 0 by rst_n
    if (!tap_request || tap_grant)       tap_wait <= 0;
    else if (tap_held && tap_wait != 2)  tap_wait <= tap_wait + 1;

At most one bit of ``tap_priorities`` is set. ``select_writeback``,
``bank_write``, ``bank_enable``, ``writeback_grant`` and ``tap_grant`` are
formed from these as in the base revision, and the clear's outputs do not
change.

A read that arrives while write-back holds its bank is therefore refused in
its first two cycles (``tap_wait`` 0, then 1) and granted in the third
(``tap_wait`` 2). If compounding's previous-tap read wants the bank in that
cycle, the read keeps waiting with ``tap_wait`` at 2. It is then granted in
the first cycle in which compounding does not want the bank, ahead of
write-back if write-back still holds it. In the granted cycle
``writeback_grant`` is low, so ``writeback_ready`` is low, write-back does
not advance its word and the result port loads nothing. The bank's pin
registers take the read's enable and address with no write, and the bank's
data-in clock gate is not enabled. A new read counts from 0 again, so
write-back has at least two cycles between two forced reads. Because
compounding finishes a write-back before it starts the next previous-tap
read, the exception for compounding is reached only at the tap store's own
ports.

At the arbiter's ports the change is purely additive, which is how it is
built on the routed layout. With ``P`` the four bits of ``tap_priorities``
and ``P_any`` their OR, the outputs of the ECO revision are listed below.

==========================================  ========================================
Output                                      ECO revision
==========================================  ========================================
``bank_enable``                             ``bank_enable | P``
``bank_write``                              ``bank_write & ~P``
``select_writeback``                        ``select_writeback & ~P``
``select_tap``                              ``select_tap | P``
``writeback_grant``                         ``writeback_grant & ~P_any``
``tap_grant``                               ``tap_grant | P_any``
``select_previous``, ``select_clear``,      As in the base revision
``clear_grant``, ``clear_preempted``
==========================================  ========================================

12.2 Room for the change
------------------------

The change adds about 50 gates and the two flops of ``tap_wait``. The region
around the arbiter keeps room for about 60 gates and two flops, a clock leaf
with spare fanout and a chain segment to splice into. Its boxes are given in
the floorplan document (section 6). Synthesis keeps the arbiter's ports
whole, so that the net of every port can be found in the routed netlist.

12.3 Building the ECO revision
------------------------------

The ECO revision's RTL and bench changes are patches in ``eco/``. Make
applies them to a copy of the sources in the build folder, and synthesizes
and simulates that copy. ``rtl/``, the base revision's bench and its scripts
stay as they are, so make rebuilds the base revision's database unchanged.

The ECO revision is not placed and routed anew. A stage of the flow starts
from the base revision's routed database and adds the changed logic at the
arbiter's output ports, in the region kept for it. The two flops of
``tap_wait`` are joined to an existing leaf of the ``core_clk`` tree, to the
tap store's reset and to an existing ``core_clk`` scan chain. Only the nets
that the change touches are rerouted. The routed netlist of the ECO revision
is proved equal to the synthesized RTL of the ECO revision.

The ECO revision has its own sign-off configuration, with the same limits as
the base revision. It holds the items listed below to the base revision's
routed layout, and it sets a goal of at most 200 cells added plus moved.

============================  ==============================================================
Frozen item                   Kept from the base revision's routed layout
============================  ==============================================================
Clock tree                    Every buffer of the clock trees, its place and its wiring.
                              The two new flops load existing leaves.
Pins                          Every pin, its place and the order of the pins on each edge
Outline                       Die and core as frozen in section 13
============================  ==============================================================

12.4 Metal-only revisions
-------------------------

The metal-only revisions close the one case that the base revision leaves
between compounding's previous-tap read and a slot clear (interface
document, section 7.6; design review DR-21). The tap store accepts the read
only while ``clear_word`` is 0, and ``clear_word`` is still 0 in the cycle in
which a clear's first word is granted. A read accepted in that cycle reads
word 0 of its slot cleared and words 1 to 11 old. base-m1 and eco-m1 add one
term to the acceptance, so that the read also waits while ``clear_grant`` is
up::

    previous_accept = previous_request & ~init_busy & ~previous_active
                    & ~|previous_stage & ~clear_grant & (clear_word == 0);

A read that meets a clear's first grant therefore waits for the whole clear
and is accepted in the cycle after its last word. It reads 12 unit words if
the clear was of its slot, and the old taps otherwise. ``clear_grant`` is the
arbiter's, formed from registered inputs only, and the acceptance feeds the
arbiter only through ``previous_active``, a register, so no loop forms. The
wait is at most 12 cycles. A read that meets the first grant of a clear on
another bank now waits 12 cycles, where the base and ECO revisions give at
most 11. Everything else is as in the revision that each is built on.

The term gates the acceptance itself, and so every load of
``previous_accept``: the tap store's own read register and compounding's
request register. It is not a gate on ``previous_request``. Compounding's
request register holds itself through its own output until the read is
accepted, so a gate on its net would drop the request at the first clear
grant that meets it and leave compounding waiting for ever (design review
DR-36).

=============================================  ==============================  ==============================
Compounding's read and a clear                 Base and ECO revisions          base-m1 and eco-m1
=============================================  ==============================  ==============================
Request in the cycle of the clear's first      Accepted in that cycle. Word 0  Accepted in the cycle after
grant, clear of its own slot                   read cleared, words 1 to 11     the clear's last word (12
                                               old. The clear writes words 1   cycles later). 12 unit words.
                                               to 11 after the read.
Request in the cycle of the first grant,       Accepted in that cycle, old     Accepted 12 cycles later, old
clear of another slot of its bank              taps. The clear waits for the   taps. The clear runs in 12
                                               read, its last word 23 cycles   consecutive cycles.
                                               after its first.
Request in the cycle of the first grant,       Accepted in that cycle          Accepted 12 cycles later
clear of another bank
Request while a clear is part-way              Accepted in the cycle after     As in the base revision
                                               the clear's last word
Request before the clear reaches the tap       Accepted at once, old taps;     As in the base revision
store                                          the clear follows the read
Longest wait of the read for a clear           11 cycles                       12 cycles
=============================================  ==============================  ==============================

The change is made in the RTL as ``eco/m1/rtl.patch``, which applies without
fuzz to the base revision's ``rtl/peqt_tapstore.sv`` and to the ECO copy's,
whose patches do not touch those lines. Make applies it to copies of the
sources in ``build/m1/base`` and ``build/m1/eco`` (the derivative's in its
own build folder), as it builds the ECO revision's copy, and ``rtl/`` stays
as it is. The patch sits in ``eco/m1/``, out of the ECO revision's
``eco/*.patch``.

13 RTL freeze
=============

The RTL is frozen with the outline below. The outline comes from the one-lane
trial synthesis: 468,995 um2 of standard cells, 67,438 um2 more once the
4,646 registers become scan flops, and 1,103,666 um2 of macros, 1,640,099 um2
in all. At the starting utilization of 0.53 the core needs 3,094,526 um2. A
3:2 die of height H whose core lies 10.08 um inside it at the sides and
11.34 um at top and bottom (10 um rounded up to the site and row grid) has a
core of (1.5 H - 20.16)(H - 22.68), which gives H = 1454.3 um. Rounding the
core up to whole rows and sites gives the figures below.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Die                             2183.04 x 1455.30 um, ratio 1.5001
Core                            2162.88 x 1432.62 um (379 rows, 4506 sites)
Core area                       3.099 mm2
Starting utilization            0.529
==============================  ==============================================

The two-lane derivative's outline comes from its own synthesis by the same
derivation (floorplan document, section 9.2): 617,887 um2 of standard cells,
86,365 um2 more for scan flops and 1,305,623 um2 of macros, 2,009,875 um2 in
all, which at 0.53 needs a core of 3,792,217 um2. It was frozen once the
placed timing and the global route of run r26 showed that the floorplan
works.

==============================  ==============================================
Figure                          Value (derivative)
==============================  ==============================================
Die                             2415.84 x 1610.28 um, ratio 1.5003
Die area                        3,890,179 um2
Core                            2395.68 x 1587.60 um (420 rows, 4991 sites)
Core area                       3.803 mm2
Starting utilization            0.528
==============================  ==============================================

The flow places every later netlist in this outline and stops if a
netlist's utilization of the frozen core would pass 0.53. A change to the
RTL after the freeze needs a reason from a report, a review or a failing
test, which its commit message gives.

Two such changes have been made since. Sign-off's power table of release 1.1
showed the SRAM banks' read data registers loading the macro's output on
every clock, while the tap banks are enabled on 0.4 to 0.5% of the power
workload's clocks and the lane banks on 32 to 42%. Each tap and lane bank
(``peqt_tap_bank``, ``peqt_predictor_bank``) now sets a read flag on each read
and clocks its read data register through a clock gate that the flag opens
on the next clock and scan shift opens always. The macro's output changes
only on a read, so the register's values are those of the frozen RTL. The
burst buffers keep their ungated register. The change adds eight flops and
eight gates at one lane (twelve of each in the derivative), and the one-lane
netlist fills 0.52999 of the frozen core.

The second mends three defects that tests at the block's ports found. The
AHB slave accepts a core access only once the fabric end's synchronized
reset is released, so that no transfer presented in reset reloads the
holding registers that the core end may still read (section 7). The scalar
unit keeps an error operand's shifted value in 25 bits, so that its
saturation sees the sign (section 2.1). CORE_STATUS bit 0 is the trainer's
busy flag or a closed burst waiting in a capture buffer. The netlists then
fill 0.52981 of the one-lane core and 0.52859 of the derivative's.
