..
   ----------------------------------------------------------------------------
   interface.rst    Ports, registers and their ordering rules
   ----------------------------------------------------------------------------

=====================================
Bonnethead-PEQT trainer: interface
=====================================

1 Overview
==========

The trainer receives ranging bursts from the demodulator, trains a 24-tap
equalizer on each, compounds it with the modem's stored taps and sends the new
taps to the MAC's ranging-response builder. Firmware configures it and reads
stored taps over an AHB-Lite slave port. This document gives everything that
is seen at the ports and registers. The arithmetic is given in the
specification (section 3), and a bit-accurate reference model implements it.

Two clocks are used. ``core_clk`` (118 MHz) clocks the burst input, the result
port and all training logic. ``hclk`` (100 MHz, asynchronous to ``core_clk``)
clocks the AHB-Lite port and the interrupt. All transfers are sampled on the
rising edge of their clock.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Every output is driven by a flop.

=================  =====  ======  ==========  ==============================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ==============================================
core_clk           in     1       \-          Core clock, 118 MHz
core_rst_n         in     1       \-          Core reset, active low, asynchronous assert
hclk               in     1       \-          Fabric clock, 100 MHz
hresetn            in     1       \-          Fabric reset, active low, asynchronous assert
burst_valid        in     1       core_clk    Burst word valid
burst_ready        out    1       core_clk    Burst word accepted when high with valid
burst_data         in     32      core_clk    Burst word (section 3.1)
burst_tag          in     11      core_clk    Channel (10:8) and modem slot (7:0)
result_valid       out    1       core_clk    Result beat valid
result_ready       in     1       core_clk    Result beat accepted when high with valid
result_data        out    64      core_clk    Two taps (section 4.1)
result_tag         out    11      core_clk    Tag of the burst that produced the result
result_last        out    1       core_clk    High on the twelfth beat of a result
ahb_hsel           in     1       hclk        AHB-Lite slave select
ahb_haddr          in     16      hclk        Byte address
ahb_htrans         in     2       hclk        Transfer type
ahb_hwrite         in     1       hclk        Write when high
ahb_hsize          in     3       hclk        Transfer size; only word (010) is accepted
ahb_hburst         in     3       hclk        Ignored
ahb_hprot          in     4       hclk        Ignored
ahb_hwdata         in     32      hclk        Write data
ahb_hready         in     1       hclk        Bus ready
ahb_hreadyout      out    1       hclk        Slave ready
ahb_hresp          out    1       hclk        Slave response, 1 for ERROR
ahb_hrdata         out    32      hclk        Read data
irq                out    1       hclk        Interrupt, level, active high
scan_en            in     1       \-          Scan shift enable
test_mode          in     1       \-          Test mode, holds the resets inactive
scan_in            in     10      \-          Scan chain inputs
scan_out           out    10      \-          Scan chain outputs
=================  =====  ======  ==========  ==============================================

``scan_en`` and ``test_mode`` must be low in functional operation.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. The domains can be reset alone, in any
order and at any time. No port accepts a transfer while the logic behind it is
in reset.

The effect of each reset alone is given below.

=====================  ====================================================  ==============================================
Item                   ``core_rst_n`` asserted alone                         ``hresetn`` asserted alone
=====================  ====================================================  ==============================================
Burst input            ``burst_ready`` low. Both buffers are freed and any   No effect
                       open burst is lost.
Training               Aborted. No event and no result for that burst.       No effect
Result port            ``result_valid`` low at once. A frame in progress     No effect
                       ends without its remaining beats.
Tap store              Contents re-initialized to unit taps (section 4.2)    No effect
                       after release.
Core registers         Return to their reset values. Flags and counters      No effect. A core write already taken by the
                       clear.                                                core is applied; one not yet taken is not.
Fabric registers       No effect on IRQ_ENABLE. STATUS flags clear within    Return to reset values. ``irq`` low.
                       three ``hclk`` cycles.
AHB transfer           A transfer waiting on the core ends with ERROR.       Abandoned. ``ahb_hreadyout`` high, OKAY.
                       Core-side accesses get ERROR while the core is seen
                       in reset (section 5.3).
=====================  ====================================================  ==============================================

Each reset must be held low for at least two ``hclk`` cycles (20 ns), so that
the other domain sees it.

After ``core_rst_n`` is released, the tap store writes unit taps into every
slot. ``burst_ready`` stays low until this is finished, which takes at most
600 ``core_clk`` cycles after the release.

The MAC's result sink must be reset by ``core_rst_n`` as well, since a core
reset ends a frame in its middle.

3 Burst input
=============

3.1 Word format
---------------

Each accepted word is one received symbol. The fields of ``burst_data`` are
given below.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
13:0     I            In-phase sample, two's complement, full scale 1.0
27:14    Q            Quadrature sample, two's complement, full scale 1.0
29:28    symbol       Known preamble symbol: bit 28 is the sign of I, bit 29 the
                      sign of Q (1 is negative), amplitude 1/sqrt(2) each
30       first        First word of a burst
31       last         Last word of a burst
=======  ===========  ==========================================================

``burst_tag`` is sampled with the first word of a burst and ignored on the
other words. Bits 10:8 hold the upstream channel and bits 7:0 the modem slot
(0 to 159).

3.2 Capture rules
-----------------

A burst is the words from a word with the first flag up to the next word with
the last flag. A word with both flags is a burst of one symbol. Bursts are
captured into two buffers of 512 words each. While one buffer is being trained,
the other can capture. The rules below decide every other case. Each
discarded word or burst raises one overflow event (section 5.5).

=========================================================  ==========================================================
Case                                                       Outcome
=========================================================  ==========================================================
Word without the first flag and no burst open              Word accepted and discarded, one overflow event
First word while no buffer is free                         Not accepted: ``burst_ready`` is low whenever no burst is
                                                           open and no buffer is free
First word with a slot of 160 or more                      Accepted only while a buffer is free, like any first
                                                           word. The burst is discarded up to and including its
                                                           last word, with one overflow event.
First word while a burst is open                           The open burst is discarded with one overflow event, and
                                                           the new burst opens in the same buffer. A burst that was
                                                           already being discarded raises no second event. If the
                                                           new first word has a slot of 160 or more, it raises its
                                                           own event in the next cycle.
Word 513 and later of a burst                              Accepted and discarded, one overflow event per word; the
                                                           burst is trained on its first 512 words
Last word                                                  Closes the burst, which is queued for training
=========================================================  ==========================================================

Bursts are trained in the order in which their last words arrived. The
input has a two-entry skid buffer behind which the rules above are applied, so
the overflow event of a word follows its transfer by a few cycles.

4 Result port
=============

4.1 Beats
---------

A result is the 24 new taps of one modem, sent as 12 beats, two taps a beat.
Beat *k* (0 to 11) carries tap 2k in ``result_data[31:0]`` and tap 2k+1 in
``result_data[63:32]``. A tap is a 16-bit I in its bits 15:0 and a 16-bit Q in
bits 31:16, two's complement with 14 fraction bits, so the unit main tap is
``0x0000_4000``. The main tap is tap 7 (counted from 0). ``result_tag`` carries
the burst's tag on every beat, and ``result_last`` is high on beat 11.

A beat is transferred on a rising edge with ``result_valid`` and
``result_ready`` both high. While ``result_valid`` is high and
``result_ready`` low, the beat is held unchanged. ``result_ready`` may change in
any cycle.

Results leave in the order in which their bursts were trained. A burst that
fails (section 5.5) produces no result, and its slot keeps its stored taps.

4.2 Tap store
-------------

The tap store keeps 24 taps for each of the 160 modem slots. Each training
result replaces the slot's taps with the taps sent on the result port. After
a core reset, every slot holds unit taps (tap 7 is ``0x0000_4000`` and the
others are zero). Unit taps can also be written into one slot by the
SLOT_CLEAR register.

Write-back of a result and its beats on the result port move together: the
store writes beat *k* when the beat is loaded into the result port's output
register. While a result is being written, AHB tap reads of any slot in the
same tap bank (slot mod 4) wait until its last word is written.

5 AHB-Lite slave and registers
==============================

5.1 Transfers
-------------

The slave implements AHB-Lite with word transfers only. A transfer's address
phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY. Fabric registers (section 5.2)
answer with zero wait states. Core registers and tap reads pass through a
handshake to the core domain, and ``ahb_hreadyout`` stays low until the core
has answered, typically 6 to 10 ``hclk`` cycles, plus any wait for the tap
bank.

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. The causes of ERROR are listed
below. An erroneous write changes nothing.

* ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
* an address that maps to no register or tap
* a write to a read-only register or to the tap window
* a write to SLOT_CLEAR with a slot of 160 or more
* an access to a core register or tap while the core is seen in reset

``ahb_hrdata`` is zero for writes and for errors.

5.2 Register map
----------------

The registers are listed below. Addresses are byte addresses. Unused bits
read as zero and are ignored on writes.

========  ============  ======  ======  ==========  ======================================================
Address   Name          Access  Domain  Reset       Fields
========  ============  ======  ======  ==========  ======================================================
0x0000    ID            R       fabric  0x50450100  Block identifier
0x0004    STATUS        R       fabric  0           3:0 event flags as seen in the fabric domain
                                                    (section 5.5); 8 core seen in reset
0x0008    IRQ_ENABLE    RW      fabric  0           3:0 interrupt enable for each event flag
0x0010    EVENT_CLEAR   W       core    \-          3:0 write 1 to clear the event flag; reads zero
0x0014    CONFIG        RW      core    0x00000307  3:0 forgetting shift L; 11:8 rescue limit
0x0018    START_ENERGY  RW      core    0x00400000  31:0 start value of both prediction-error energies
0x001C    SLOT_CLEAR    W       core    \-          7:0 slot to set to unit taps; reads zero
0x0020    LAST_BURST    R       core    0           10:0 tag; 19:16 rescues; 24 failed; 31 valid
0x0024    BURST_COUNTS  R       core    0           15:0 results written; 31:16 failed bursts
0x0028    EVENT_COUNTS  R       core    0           15:0 rescues; 31:16 overflow events
0x002C    CORE_STATUS   R       core    \-          0 training busy; 1 tap initialization busy
0x1000 +  TAP           R       core    \-          Tap *t* (0 to 23) of slot *s* (0 to 159) at
0x80*s +                                            0x1000 + 0x80 * s + 4 * t, in the result port's tap
4*t                                                 format
========  ============  ======  ======  ==========  ======================================================

The counters wrap at 16 bits. LAST_BURST is written when a burst ends,
either with its result written or as failed. Its valid bit stays set until
the next core reset.

5.3 Core accesses
-----------------

A core access is carried by a four-phase request and acknowledge. The fabric
end holds the address, direction and write data stable from the request until
the acknowledge has returned, and starts no new request until the core end has
dropped its acknowledge. The core end performs the access once per request.

The fabric end sees the core in reset from two ``hclk`` cycles after
``core_rst_n`` falls until two ``core_clk`` cycles and three ``hclk`` cycles
after it rises. During that time every core access ends with ERROR, and a
core access already waiting ends with ERROR as well. In particular, a core
access whose address phase is in the first ``hclk`` cycle after ``core_rst_n``
rises always ends with ERROR. A core write that the core had not yet taken
when its reset began is not applied. Reads of EVENT_CLEAR and SLOT_CLEAR also
pass through the core, so they too end with ERROR while the core is seen in
reset. Errors that the address alone decides start in the first data-phase
cycle, without a core access.

After ``hresetn`` is released, the first transfer is served normally. A core
access waiting in the core when ``hresetn`` fell is completed in the core, and
its acknowledge is discarded.

5.4 Configuration
-----------------

The training configuration lives in the core domain. The trainer copies it
when it takes a buffer for training, so a write during training applies from
the next burst on, and a rescue runs under the settings its burst started
with. Writes take effect in the order in which they complete on the bus.

============  =========================================================================
Field         Meaning
============  =========================================================================
L             Forgetting factor 1 - 2^-L, for L from 1 to 15. L = 0 gives a factor of 1.
Rescue limit  Rescues allowed in one burst. The next divergence fails the burst.
Start energy  Start value of both prediction-error energies, in the state format
              (section 3 of the specification); zero is raised to one.
============  =========================================================================

5.5 Events and interrupt
------------------------

The core raises four events, each of which sets a sticky flag in the core
domain. The flags cross to the fabric domain as levels and appear in STATUS.
``irq`` is high while any flag that is enabled in IRQ_ENABLE is set.

====  ========  ==================================================================
Bit   Event     Raised when
====  ========  ==================================================================
0     done      the last word of a result is written to the tap store
1     failed    a burst ends as failed (rescue limit, or a main tap too small)
2     rescue    a divergence is rescued
3     overflow  a word or a burst is discarded at the burst input
====  ========  ==================================================================

A flag is cleared only by a write of 1 to its bit in EVENT_CLEAR. If an event
occurs in the same cycle as the clear, the flag stays set. Events in adjacent
cycles set the flag once and are counted separately in BURST_COUNTS and
EVENT_COUNTS. After an EVENT_CLEAR write completes, STATUS and ``irq`` reflect
the clear within three ``hclk`` cycles.

6 Ordering at shared resources
==============================

Where requests can meet on one address or resource, the outcome is given
below.

==============================================  ============================================================
Requests that meet                              Outcome
==============================================  ============================================================
AHB tap read and write-back on one tap bank     The read waits until the 12th word is written, and then
                                                returns the stored taps, which are the new ones if the slot
                                                is the one being written.
AHB tap read and the compounding read of        The compounding read goes first. The AHB read returns the
previous taps on one bank                       stored taps.
SLOT_CLEAR and write-back of the same slot      The clear waits for the write-back and then sets unit taps.
SLOT_CLEAR and a burst of the same slot still   The burst compounds on the taps read at its compounding
in training                                     step: the old ones if the clear came later.
Configuration write during training             Applies from the next burst that is taken for training.
Two configuration writes back to back           Applied in bus order, each whole.
Capture and training on the burst buffers       Separate buffers. A buffer is free again once training
                                                has read it.
Events in adjacent core cycles                  Each sets its flag; counters count each one.
Event and EVENT_CLEAR in one cycle              The flag stays set.
==============================================  ============================================================
