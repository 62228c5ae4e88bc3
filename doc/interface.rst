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
specification (section 2), and a bit-accurate reference model implements it.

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
AHB transfer           A transfer waiting on the core ends with ERROR,       Abandoned. ``ahb_hreadyout`` high, OKAY.
                       unless the core had just answered it (section
                       7.8). Core-side accesses get ERROR while the core
                       is seen in reset (section 5.3).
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

A word is transferred only on a rising edge with ``burst_valid`` and
``burst_ready`` both high. ``burst_ready`` comes from a flop and does not
depend on ``burst_valid`` in the same cycle, so ``burst_valid`` may fall
before its word is taken, and the word is then not transferred.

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
input has a two-entry skid buffer behind which the rules above are applied.
The overflow event of a word falls in the second ``core_clk`` cycle after the
edge that transfers it. A first word with a slot of 160 or more that cuts
short an open burst is held in the skid buffer for one cycle, so its own event
and the word right behind it come one cycle later. No overflow event falls
later than the third cycle after the transfer of its word.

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

Write-back of a result and its beats on the result port move together. The
store writes word *k* in every cycle in which compounding offers it, except a
cycle that the ECO revision grants to an AHB tap read (section 7.4.2). A word
offered while the result port's output register still holds beat *k* - 1 is
therefore written in every cycle of that wait, and once more in the cycle in
which it is loaded as beat *k*, always with the same data. An AHB tap read of
any slot in the same tap bank (slot mod 4) as a result being written waits for
write-back, as given in section 7.

5 AHB-Lite slave and registers
==============================

5.1 Transfers
-------------

The slave implements AHB-Lite with word transfers only. A transfer's address
phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY. Fabric registers (section 5.2)
answer with zero wait states. Core registers and tap reads pass through a
handshake to the core domain, and ``ahb_hreadyout`` stays low until the core
has answered, plus any wait for the tap bank (section 7). A SLOT_CLEAR write
is answered only once its clear has written the whole slot, so it also waits
for write-back on that slot's bank (section 7.6). The next transfer's address
phase is held while ``ahb_hreadyout`` is low, so every transfer behind a
waiting one waits as well.

The longest waits at the rated clocks (``core_clk`` 8.474 ns, ``hclk``
10 ns) of core accesses that meet no other claim on their tap bank are listed
below. An access whose address phase comes less than three ``hclk`` cycles
after the end of the previous core access waits longer, because the handshake
must first return to idle.

=====================  ==========================  ==========================
Access                 Three or more idle cycles   Right behind a core access
=====================  ==========================  ==========================
Core register access   8 wait states               10 wait states
Tap read               11 wait states              14 wait states
SLOT_CLEAR write       19 wait states              21 wait states
=====================  ==========================  ==========================

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. The causes of ERROR are listed
below. An erroneous write changes nothing.

* ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
* an address that maps to no register or tap
* a write to a read-only register or to the tap window
* a write to SLOT_CLEAR with a slot of 160 or more. The slot is in the write
  data, so this ERROR comes from the core end, after the wait of a register
  write.
* an access to a core register or tap while the core is seen in reset

``ahb_hrdata`` is zero for writes and for errors.

5.2 Register map
----------------

The registers are listed below. Addresses are byte addresses. Unused bits
read as zero and are ignored on writes.

========  ============  ======  ======  ==========  ======================================================
Address   Name          Access  Domain  Reset       Fields
========  ============  ======  ======  ==========  ======================================================
0x0000    ID            R       fabric  0x50450100  Block identifier, the same in both revisions
                                                    (section 7)
0x0004    STATUS        R       fabric  0           3:0 event flags as seen in the fabric domain
                                                    (section 5.5); 8 core seen in reset
0x0008    IRQ_ENABLE    RW      fabric  0           3:0 interrupt enable for each event flag
0x0010    EVENT_CLEAR   W       core    \-          3:0 write 1 to clear the event flag; reads zero
0x0014    CONFIG        RW      core    0x00000307  3:0 forgetting shift L; 11:8 rescue limit
0x0018    START_ENERGY  RW      core    0x00400000  31:0 start value of both prediction-error energies,
                                                    unsigned (section 5.4)
0x001C    SLOT_CLEAR    W       core    \-          7:0 slot to set to unit taps; reads zero
0x0020    LAST_BURST    R       core    0           10:0 tag; 19:16 rescues; 24 failed; 31 valid
0x0024    BURST_COUNTS  R       core    0           15:0 results written; 31:16 failed bursts
0x0028    EVENT_COUNTS  R       core    0           15:0 rescues; 31:16 overflow events
0x002C    CORE_STATUS   R       core    \-          0 training busy, high from a burst's close until
                                                    word 11 of its result is accepted or the burst
                                                    fails, also while it waits behind another
                                                    burst; 1 tap initialization busy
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
the acknowledge has returned, and starts no new request until it has seen the
acknowledge low. The core end sees the request and the fabric's reset through
two-flop synchronizers in the ``core_clk`` domain. It counts an access as
withdrawn in any cycle in which it sees the request low or the fabric in
reset, and it follows the rules below, so that it performs each access once
and answers only the request that started it.

* It starts an access only when it is idle, with no tap read or slot clear
  running, no answer pending and its acknowledge low, and only if it has seen
  the request low since it started the previous access.
* A started access always runs to its end. A register write takes effect at
  the end of the cycle in which the access starts, a tap read reads its tap
  and a slot clear writes its whole slot.
* At the end of the access it raises the acknowledge only if it has not seen
  the access withdrawn since the access started.
* A raised acknowledge falls at the end of the first cycle in which it sees
  the access withdrawn. In normal operation that is when the fabric end has
  dropped the request.

The fabric end sees the core in reset from one to two ``hclk`` cycles after
``core_rst_n`` falls until one ``core_clk`` cycle and one ``hclk`` cycle to
two ``core_clk`` cycles and two ``hclk`` cycles after it rises (18.5 to
37.0 ns at the rated clocks). Where each end falls in its range depends on the
clock edges met by the two-flop synchronizers of both domains. A core access
ends with ERROR when the core is seen in reset at the rising edge that takes
its address phase, and a core access already waiting ends with ERROR as well,
unless the core end had answered it just before the reset (section 7.8).

After ``core_rst_n`` rises, a core access whose address phase is taken less
than one ``core_clk`` cycle and two ``hclk`` cycles (28.5 ns) after the rise
always ends with ERROR. One taken more than two ``core_clk`` cycles and two
``hclk`` cycles (37.0 ns) after the rise is served. One taken between them
may be served or end with ERROR. In particular, a core access whose address
phase is in the first ``hclk`` cycle after ``core_rst_n`` rises always ends
with ERROR. A core write that the core had not yet taken
when its reset began is not applied. Reads of EVENT_CLEAR and SLOT_CLEAR also
pass through the core, so they too end with ERROR while the core is seen in
reset. Errors that the address alone decides start in the first data-phase
cycle, without a core access.

After ``hresetn`` is released, transfers are served normally from the third
``hclk`` rising edge on (section 7.8). The fabric end holds the request low
throughout its reset, so the core end sees an access that it had started as
withdrawn. That access runs to its end and is never acknowledged. A write that
the core end had started is applied, and a SLOT_CLEAR still clears its slot.
The core end may have raised the acknowledge of an access that ended just as
``hresetn`` fell, before it saw the withdrawal. That acknowledge falls while
the fabric end is still in reset, and the fabric end counts the acknowledge
as high after its reset until it has sampled it low, so it never takes it.
The first core access after the release therefore starts in the core only
after the abandoned access has ended, and it is answered by its own
acknowledge. How long it waits is given in section 7.8.

5.4 Configuration
-----------------

The training configuration lives in the core domain. The trainer copies it
at the end of the cycle in which it takes a closed burst for training. An
idle trainer takes a burst in the second ``core_clk`` cycle after the edge
that transfers the burst's last word (the third behind a held first word,
section 3.2). Otherwise the trainer takes it in the cycle of the done or
failed event of the burst before. A write during training therefore applies
from the next burst on, and a rescue runs under the settings its burst
started with. Writes take effect in the order in which they complete on the
bus.

============  =========================================================================
Field         Meaning
============  =========================================================================
L             Forgetting factor 1 - 2^-L, for L from 1 to 15. L = 0 gives a factor of 1.
Rescue limit  Rescues allowed in one burst. The next divergence fails the burst.
Start energy  Start value of both prediction-error energies. Unsigned, in the state
              format's scaling (specification, section 2.1). Zero is raised to one,
              and values of 2^31 and above are taken as 2^31 - 1.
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

STATUS shows a newly set flag, and ``irq`` follows it, from the third
``hclk`` rising edge after the end of the event's ``core_clk`` cycle at the
latest. A STATUS read whose address phase is taken on that edge returns the
flag. After an
IRQ_ENABLE write, ``irq`` follows the new enables from the ``hclk`` rising
edge one cycle after the end of the write's data phase.

6 Ordering at shared resources
==============================

Where requests can meet on one address or resource, the outcome is given
below.

==============================================  ============================================================
Requests that meet                              Outcome
==============================================  ============================================================
AHB tap read and write-back on one tap bank     In the base revision the read waits until the 12th word
                                                is accepted, and returns the new taps if the slot is the
                                                one being written. In the ECO revision it waits two
                                                cycles, takes the bank for one cycle and returns new or
                                                old taps word by word (section 7.4).
AHB tap read and the compounding read of        The compounding read goes first, for at most 12 cycles.
previous taps on one bank                       The AHB read returns the stored taps (section 7.5).
AHB tap read and SLOT_CLEAR                     The core end runs one access at a time, so a tap read
                                                behind a SLOT_CLEAR waits until the clear has written its
                                                slot, in both revisions. The ECO revision's bound does
                                                not cover this wait (section 7.6).
AHB tap read and tap initialization             The read waits until initialization ends and returns unit
                                                taps (section 7.7).
SLOT_CLEAR and write-back on one tap bank       The clear waits for the write-back, and the SLOT_CLEAR
                                                write holds the bus until the clear ends (section 7.6).
                                                A slot that is being written ends with unit taps.
SLOT_CLEAR and the compounding read of          They never overlap. A clear under way finishes first, and
previous taps                                   a clear not yet started on that bank waits for the
                                                compounding read (section 7.6). In the metal revisions
                                                a read that meets a clear's first word waits for the
                                                whole clear.
SLOT_CLEAR and a burst of the same slot still   The burst compounds on unit taps if the clear started
in training                                     first and on the old taps if it came later, except in the
                                                one-cycle case of section 7.6 (base and ECO revisions;
                                                the metal revisions have no such case). The burst's
                                                result then replaces the slot's taps unless the burst
                                                fails.
Configuration write during training             Applies from the next burst that is taken for training.
Two configuration writes back to back           Applied in bus order, each whole.
Capture and training on the burst buffers       Separate buffers. A buffer is free again once training
                                                has read it.
Events in adjacent core cycles                  Each sets its flag; counters count each one.
Event and EVENT_CLEAR in one cycle              The flag stays set.
==============================================  ============================================================

7 Tap bank access
=================

The tap store keeps slot *s* in tap bank *s* mod 4. Each bank is a
single-port SRAM behind pin registers and takes one access a cycle. The tap
arbiter gives each bank to at most one user a cycle. The block ships in
a base revision and an ECO revision, which differ only in how an AHB tap read
meets write-back. The ECO revision's rule is given in the specification
(section 12). Release 1.3 adds a metal-only revision of each, base-m1 and
eco-m1, which differ from the revision they are built on only in how
compounding's previous-tap read meets a slot clear (section 7.6,
specification section 12.4).

The block has no revision field, and ID reads ``0x50450100`` in every
revision. A chip carries one of them, so software tells them apart by the
chip's own identification, and a testbench of the block is told which one it
checks.

The cycle counts of this section are for the one-lane block (``LANES`` = 1,
specification section 11), and the cycle tables show that build. The
two-lane derivative ``peqt2`` ships with this document. Its write-back words
are spaced more closely, and it compounds faster. The figures that differ are
listed below, with *S* as in section 7.4.1. The bounds of the ECO revision
and the counts of sections 7.3, 7.6 and 7.7 that do not depend on write-back
are the same in both.

===========================================================================  =========  =========
Figure (``core_clk`` cycles)                                                 One lane   Two lanes
===========================================================================  =========  =========
Word *k* + 1 first offered after word *k* is accepted                        69         45
Word 11 accepted after word 0 is first offered                               759 + *S*  495 + *S*
Longest wait of a base-revision tap read (sections 7.4.1 and 7.8)            760 + *S*  496 + *S*
Longest clear, last word after it reaches the tap store (section 7.6)        782 + *S*  518 + *S*
Least gap from word 11 accepted to the next previous-tap read (section 7.5)  230        140
Word 0 first offered after compounding's last previous-tap word              147        111
===========================================================================  =========  =========

7.1 Users of a bank
-------------------

The users of a bank are listed below in the order of the base revision's
priority.

=====  ================================  ===============================================================
Order  User                              Claim on the bank
=====  ================================  ===============================================================
1      Initialization after core reset   All four banks, for 480 cycles after the release
2      Compounding's previous-tap read   12 consecutive cycles, one word of the slot in each
3      Write-back                        From the first cycle in which word 0 is offered until word 11
                                         is accepted, the cycles between words included
4      Slot clear                        12 cycles, started over when write-back takes the bank
5      AHB tap read                      One cycle
=====  ================================  ===============================================================

Compounding finishes the write-back of one result before it starts the
previous-tap read of the next, so these two never claim a bank in the same
cycle (section 7.5 gives the gaps). Compounding's previous-tap read and a slot
clear are kept apart as given in section 7.6. The core end runs one access at
a time, so an AHB tap read never meets a slot clear at the arbiter, but waits
for the whole clear when it follows one. In the ECO revision an AHB tap read
can take write-back's place for one cycle (section 7.4).

7.2 Signals
-----------

The cycle tables of this section show the signals below. All are in the
``core_clk`` domain and lie under ``u_tapstore``.

========  ===================================  ===============================================================
Column    Signal                               Meaning
========  ===================================  ===============================================================
Valid     ``tap_read_valid``                   AHB tap read requested by the core registers
Request   ``u_arbiter.tap_request``            ``tap_read_valid`` while the read is not yet granted
Wait      ``u_arbiter.tap_wait``               ECO revision only. Refused cycles under a write-back hold,
                                               0 to 2.
Grant     ``tap_grant``                        The read has the bank in this cycle
Offered   ``writeback_valid``                  Compounding offers a write-back word
Ready     ``writeback_ready``                  The offered word is accepted when this is high
Load      ``writeback_accept``                 The result port's output register loads the word
Pins      ``g_bank[b].pin_enable``,            Pin registers of the bank. "read T" is enable high with write
          ``pin_write``, ``pin_address``       low, "write Wk" is enable and write high, "\-" is enable low.
Done      ``tap_read_done``                    ``tap_read_data`` holds the tap
========  ===================================  ===============================================================

T is the read's word address, 12 (*s* div 4) + *t* div 2 for tap *t* of
slot *s*, and W\ *k* is word *k* of the slot being written. Cycles are
``core_clk`` cycles.

7.3 Access timing
-----------------

A read that finds its bank free is granted in the cycle in which
``tap_read_valid`` rises. Its pin registers are set in the next cycle and the
bank reads at the end of that cycle. The timing of a read granted in cycle
*g* is listed below.

=====  =====  =======  =====  ========  ====  ==========================================================
Cycle  Valid  Request  Grant  Pins      Done  Event
=====  =====  =======  =====  ========  ====  ==========================================================
g      1      1        1      \-        0     Read granted
g+1    1      0        0      read T    0     Bank read at the end of the cycle
g+3    1      0        0      \-        0     Word in the bank's read data register
g+4    1      0        0      \-        1     Tap in ``tap_read_data``
g+5    0      0        0      \-        0     Read ends. The acknowledge rises at the end of the cycle.
=====  =====  =======  =====  ========  ====  ==========================================================

A write-back word that is offered and granted in cycle *c* is written at the
end of cycle *c* + 1, so it counts as written from cycle *c* + 2 on. The read
and the write never share the single port. A read granted in cycle *g*
therefore returns the new word *k* exactly when word *k* was offered and
granted to write-back in a cycle before *g*.

7.4 Write-back
--------------

At one lane, compounding offers word *k* + 1 of a result 69 cycles after word
*k* is accepted (workload and ahb runs of the bench). A result thus holds its
bank for 760 cycles when the result port always has room. A word offered
while the result port still holds the previous beat (``result_valid`` high,
``result_ready`` low) sees ``writeback_ready`` low. It is written in every
such cycle, except a cycle that the ECO revision grants to a tap read, and
once more in the cycle in which it is accepted, always with the same data. The
array therefore holds the new word from the end of the cycle after the first
of these writes.

7.4.1 Base revision
~~~~~~~~~~~~~~~~~~~

A read whose bank is held by write-back is refused until the hold ends, and it
is granted in the cycle after word 11 is accepted. Word 11 is accepted 759 +
*S* cycles after word 0 is first offered, where *S* is the number of cycles in
which a word of the result is offered and not accepted. A read that arrives in
the first cycle of write-back is thus granted 760 + *S* cycles later. *S*
depends only on ``result_ready``, so the wait has no bound of its own, and the
AHB-Lite bus is held for all of it.

In the case below a read arrives in cycle 5, between words 0 and 1, and the
result port always has room.

=====  =======  =====  =======  =====  ====  ==========  ====  ============================================
Cycle  Request  Grant  Offered  Ready  Load  Pins        Done  Event
=====  =======  =====  =======  =====  ====  ==========  ====  ============================================
0      0        0      1        1      1     \-          0     Word 0 offered and accepted
1      0        0      0        1      0     write W0    0     Hold between words begins
5      1        0      0        1      0     \-          0     Read arrives and is refused
69     1        0      1        1      1     \-          0     Word 1 accepted
70     1        0      0        1      0     write W1    0
759    1        0      1        1      1     \-          0     Word 11 accepted, hold ends
760    1        1      0        1      0     write W11   0     Read granted
761    0        0      0        1      0     read T      0
764    0        0      0        1      0     \-          1     Tap returned
=====  =======  =====  =======  =====  ====  ==========  ====  ============================================

In the case below the sink holds ``result_ready`` low from cycle 691 to cycle
763, so beat 10 stays in the result port and word 11 waits five cycles
(*S* = 5).

=====  =======  =====  =======  =====  ====  ==========  ====  ============================================
Cycle  Request  Grant  Offered  Ready  Load  Pins        Done  Event
=====  =======  =====  =======  =====  ====  ==========  ====  ============================================
690    1        0      1        1      1     \-          0     Word 10 accepted
691    1        0      0        0      0     write W10   0     Beat 10 held in the result port
759    1        0      1        0      0     \-          0     Word 11 offered, not accepted
760    1        0      1        0      0     write W11   0     Word 11 written, and again each cycle
764    1        0      1        1      1     write W11   0     Word 11 accepted
765    1        1      0        1      0     write W11   0     Read granted
766    0        0      0        1      0     read T      0
769    0        0      0        1      0     \-          1     Tap returned
=====  =======  =====  =======  =====  ====  ==========  ====  ============================================

7.4.2 ECO revision
~~~~~~~~~~~~~~~~~~

A read whose bank is held by write-back is refused in its first two cycles
(Wait 0 and 1) and granted in the third (Wait 2). In that cycle
``writeback_ready`` is low, so write-back does not advance its word and the
result port loads nothing. The result port still presents the beat it holds
and hands it over if ``result_ready`` is high. The bank's pin registers take
the read's enable and address without a write, and the clock gate of the
bank's write data register stays closed, so that register keeps its value.
Write-back goes on in the next cycle. A read whose hold ends before its third
cycle is granted in the first cycle without the hold, as in the base revision.

In the first case below the read arrives in cycle 5 and the granted cycle
falls between words, so write-back loses nothing. Word 1 is offered and
accepted in cycle 69, as in the base revision.

=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
Cycle  Request  Wait  Grant  Offered  Ready  Load  Pins        Done  Event
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
5      1        0     0      0        1      0     \-          0     Read arrives and is refused
6      1        1     0      0        1      0     \-          0     Refused
7      1        2     1      0        0      0     \-          0     Read granted, write-back stalled
8      0        0     0      0        1      0     read T      0
11     0        0     0      0        1      0     \-          1     Tap returned
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================

In the second case the granted cycle is the first cycle in which word 1 is
offered, and the result port has room. Word 1 is accepted one cycle later,
and every later word moves one cycle later too (word 2 is offered in cycle
139). A read of W1 returns the old word.

=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
Cycle  Request  Wait  Grant  Offered  Ready  Load  Pins        Done  Event
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
67     1        0     0      0        1      0     \-          0     Read arrives and is refused
68     1        1     0      0        1      0     \-          0     Refused
69     1        2     1      1        0      0     \-          0     Read granted, word 1 not accepted
70     0        0     0      1        1      1     read T      0     Word 1 accepted
71     0        0     0      0        1      0     write W1    0     Word 1 written
73     0        0     0      0        1      0     \-          1     Tap returned
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================

In the third case the sink holds ``result_ready`` low from cycle 0 to cycle
89, so beat 0 stays in the result port and word 1 waits from cycle 69 on. The
granted cycle falls in that wait, and write-back writes word 1 again right
after it. Word 1 was first written at the end of cycle 70, so a read of W1
returns the new word.

=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
Cycle  Request  Wait  Grant  Offered  Ready  Load  Pins        Done  Event
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================
69     0        0     0      1        0      0     \-          0     Word 1 offered, not accepted
70     0        0     0      1        0      0     write W1    0     Word 1 written, and again each cycle
71     1        0     0      1        0      0     write W1    0     Read arrives and is refused
72     1        1     0      1        0      0     write W1    0     Refused
73     1        2     1      1        0      0     write W1    0     Read granted
74     0        0     0      1        0      0     read T      0
75     0        0     0      1        0      0     write W1    0     Word 1 written again
77     0        0     0      1        0      0     \-          1     Tap returned
90     0        0     0      1        1      1     write W1    0     Word 1 accepted
=====  =======  ====  =====  =======  =====  ====  ==========  ====  ======================================

7.4.3 Taps returned
~~~~~~~~~~~~~~~~~~~

Each tap read returns one whole tap from one word, either as it was before
the result or as the result wrote it. For a read of a slot that write-back is
writing, the word that the read returns is given below. Old means the slot's
taps before this result. A read of another slot in the same bank returns its
stored taps in both revisions.

========  ==============================================================  ======
Revision  Word of the read                                                Returns
========  ==============================================================  ======
Base      Any word, read granted before word 0 is first offered           Old
Base      Any word, read granted after word 11 is accepted                New
ECO       A word already accepted                                         New
ECO       The word being offered, first offered before the granted cycle  New
ECO       The word being offered, first offered in the granted cycle      Old
ECO       A word not yet offered                                          Old
========  ==============================================================  ======

In the base revision a read of the slot is never granted while its result is
being written, so every read granted after word 11 is accepted returns the
new taps. In the ECO revision, reads of one slot during its write-back can
return old taps for some words and new taps for others. Firmware cannot see
such a mixed set in BURST_COUNTS alone, because the count of results written
changes only after word 11 is accepted. The integration notes (section 8)
give the rule by which firmware reads a consistent set of 24 taps.

7.4.4 Reads back to back
~~~~~~~~~~~~~~~~~~~~~~~~

Every new read in the ECO revision counts from 0 again, so write-back keeps
the bank for at least the two refused cycles between two granted reads. At
the tap store's own ports the closest two reads are granted eight cycles
apart, as listed below for a write-back in its hold between words. Through
the access handshake, tap reads in the bench's ahb run start 16 to 18 cycles
apart.

=====  =====  =======  ====  =====  ========  ====  ===========================================================
Cycle  Valid  Request  Wait  Grant  Pins      Done  Event
=====  =====  =======  ====  =====  ========  ====  ===========================================================
5      1      1        0     0      \-        0     First read arrives and is refused
7      1      1        2     1      \-        0     First read granted
8      1      0        0     0      read T    0
11     1      0        0     0      \-        1     First tap returned
12     0      0        0     0      \-        0     First read ends
13     1      1        0     0      \-        0     Second read arrives and is refused
14     1      1        1     0      \-        0     Refused
15     1      1        2     1      \-        0     Second read granted
16     1      0        0     0      read T    0
19     1      0        0     0      \-        1     Second tap returned
=====  =====  =======  ====  =====  ========  ====  ===========================================================

Write-back has the bank in cycles 8 to 14 between the two reads.

7.5 Compounding's previous-tap read
-----------------------------------

Compounding reads the 12 words of a slot in 12 consecutive cycles and always
has the bank first. A tap read that meets it is refused and granted in the
cycle after compounding's last word, with the same timing in both revisions,
so it is refused for at most 12 cycles. It returns the stored taps. In the
case below compounding reads from cycle 2 to cycle 13.

=====  =======  =====  ==============  ========  ====  ==========================================================
Cycle  Request  Grant  Compounding     Pins      Done  Event
=====  =======  =====  ==============  ========  ====  ==========================================================
2      0        0      word 0          \-        0     Compounding starts
5      1        0      word 3          read C2   0     Read arrives and is refused
13     1        0      word 11         read C10  0     Compounding's last word
14     1        1      \-              read C11  0     Read granted
15     0        0      \-              read T    0
18     0        0      \-              \-        1     Tap returned
=====  =======  =====  ==============  ========  ====  ==========================================================

C\ *k* is word *k* of the slot that compounding reads.

Compounding's previous-tap read is accepted at least 230 cycles after word 11
of the previous result is accepted. That gap is reached when a one-symbol
burst waits behind the result, and the smallest gap in the bench's
capture_rules run is 276 cycles. Word 0 of compounding's own result is first
offered 147 cycles after its last previous-tap word, in every result of the
bench's workload, rescue and long runs. A tap read therefore never waits for
compounding and then for write-back, or the other way round. In the base
revision the longest wait of a tap read stays the 760 + *S* cycles of section
7.4.1.

The requirement says only that a tap read that has waited two core cycles
takes its bank on the next cycle. That the wait counts only under a
write-back hold, and that compounding keeps the bank first, is the
specification's reading of it (section 12.1), because compounding's reads
cannot be stalled. Under this reading a read can be refused for up to 12
cycles by compounding in both revisions. The reading also decides the case
below, which the block never reaches, because of the 230-cycle gap. At the tap
store's own ports, a read that has been refused twice under a write-back hold
keeps Wait at 2 while compounding has the bank. It is granted ahead of
write-back in the first cycle without compounding, after at most 14 refused
cycles, as listed below.

=====  =======  ====  =====  ==============  ======================================================
Cycle  Request  Wait  Grant  Compounding     Event
=====  =======  ====  =====  ==============  ======================================================
r      1        0     0      \-              Read arrives under a write-back hold and is refused
r+1    1        1     0      \-              Refused
r+2    1        2     0      word 0          Compounding has the bank
r+13   1        2     0      word 11         Compounding's last word
r+14   1        2     1      \-              Read granted, write-back stalled
=====  =======  ====  =====  ==============  ======================================================

7.6 Slot clear
--------------

A slot clear writes the 12 words of its slot in 12 cycles. It waits while
compounding's previous-tap read or write-back holds its bank, and it starts
over from word 0 when write-back takes the bank during the clear. A clear that
meets write-back is therefore granted its words in the 12 cycles after word 11
is accepted. The ECO revision does not change any of this.

The core end answers a SLOT_CLEAR write at the end of the second cycle after
the clear's last word is granted, and only then does the write end on the
bus. The longest clear is one that has written 11 words when word 0 of a
result is first offered on its bank. Its last word is granted 782 + *S* cycles
after the clear reached the tap store, with *S* as in section 7.4.1. *S* has
no bound, so neither has the SLOT_CLEAR write, in either revision. Every
transfer behind the write waits as long (section 5.1), a tap read included,
and the ECO revision's bound on tap reads does not apply to it. Firmware that
needs every bus wait bounded must therefore write SLOT_CLEAR only while no
result can be written back, that is while the burst input is idle and
CORE_STATUS bit 0 reads low.

Compounding's previous-tap read and a slot clear are kept apart. The read is
accepted only in a cycle in which no clear is part-way through its slot, and
once accepted it holds its bank for 12 cycles, in which no clear on that bank
is granted. A clear under way thus finishes before compounding reads, and
compounding then reads unit taps if the clear was of its slot. A clear that
has not started waits until compounding has read the old taps, and then
writes its slot. A clear of any bank that is part-way holds the read off
too, because the tap store counts the words of one clear at a time.

In the base and ECO revisions one exception is left: a clear whose first
word is granted in the cycle in which compounding's read is accepted
(``clear_word`` is still 0 in that cycle). Compounding then reads word 0 of
its slot as cleared and words 1 to 11 old, and the clear writes words 1 to 11
after compounding's last word. Only the firmware rule above, no SLOT_CLEAR
while a result can be written back, keeps a burst in training away from this
case in those revisions (design review DR-21). The metal revisions base-m1
and eco-m1 close it in the tap store: the read also waits while the clear's
word is granted, so it waits for the whole clear and is accepted in the cycle
after the clear's last word. It then reads 12 unit words if the clear was of
its slot. They need the firmware rule only for the bound on bus waits.

=============================================  ==============================  ==============================
Compounding's request and a clear              Base and ECO revisions          base-m1 and eco-m1
=============================================  ==============================  ==============================
In the cycle of the clear's first grant,       Accepted in that cycle. Word 0  Accepted *q* + 12, after the
clear of its own slot                          cleared, words 1 to 11 old.     clear's last word. 12 unit
                                               Clear's last word *q* + 23.     words. Last word *q* + 11.
In the cycle of the first grant, clear of      Accepted in that cycle, old     Accepted *q* + 12, old taps.
another slot of its bank                       taps. Last word *q* + 23.       Last word *q* + 11.
In the cycle of the first grant, clear of      Accepted in that cycle, old     Accepted *q* + 12, old taps
another bank                                   taps
In *q* + 1 to *q* + 11                         Accepted *q* + 12               Accepted *q* + 12
Before the clear reaches the tap store         Accepted at once, old taps;     As in the base revision
                                               the clear follows the read
Longest wait of the read for a clear           11 cycles                       12 cycles
=============================================  ==============================  ==============================

*q* is the cycle of the clear's first grant, which is the cycle in which it
reaches the tap store when its bank is free. In the metal revisions a clear
whose first grant meets compounding's request runs as listed below.

=========  =======  ======  ===========  ============  ==============  ===========================================
Cycle      Request  Accept  Clear grant  Clear word    Compounding     Event
=========  =======  ======  ===========  ============  ==============  ===========================================
*q*        1        0       1            0             \-              Clear word 0 granted, the read refused
                                                                       (the base and ECO revisions accept it)
*q* + 11   1        0       1            11            \-              Clear's last word
*q* + 12   1        1       0            0             \-              Read accepted, ``slot_clear_done``
*q* + 13   0        0       0            0             word 0          Compounding reads its slot
*q* + 24   0        0       0            0             word 11         Compounding's last word
=========  =======  ======  ===========  ============  ==============  ===========================================

In every case and every revision the clear has ended before compounding
offers word 0 of its result, 147 cycles after its last previous-tap word
(section 7.5), and compounding's result is written back as in section 7.4.
The firmware rule above also keeps a clear away from a burst in training.

7.7 Initialization
------------------

After ``core_rst_n`` rises, the tap store leaves reset on the second
``core_clk`` edge, and cycle 0 below is the cycle after that edge.
Initialization then writes all four banks in every cycle up to cycle 479. A
tap read that the core takes during initialization is granted in cycle 480,
482 ``core_clk`` edges after ``core_rst_n`` rises, and returns unit taps. The
two revisions behave alike, since ``tap_wait`` is 0 after reset and no
write-back runs. The timing is listed below.

=====  =============  =======  =====  ============  ====  ==============================================
Cycle  ``init_busy``  Request  Grant  Pins          Done  Event
=====  =============  =======  =====  ============  ====  ==============================================
0      1              0        0      \-            0     Initialization starts at word 0 of every bank
479    1              1        0      write 478     0     Last initialization cycle
480    0              1        1      write 479     0     Read granted
481    0              0        0      read T        0
484    0              0        0      \-            1     Unit tap returned
=====  =============  =======  =====  ============  ====  ==============================================

7.8 Resets
----------

A reset of either domain can fall while an AHB tap read waits. The outcomes
are listed below. They are the same in both revisions, except for how long an
abandoned read still runs after a fabric reset.

===============  ==================================  ==================================  ==================================
Reset alone      AHB master                          Tap store                           Restart
===============  ==================================  ==================================  ==================================
``core_rst_n``   The transfer ends with ERROR once   Reset at once. The read,            The tap store initializes for 480
                 the fabric end sees the core in     ``tap_wait``, write-back's word     cycles. The core end takes no
                 reset (section 5.3).                count and the result port are       request until it has seen the
                 ``ahb_hrdata`` is zero. A reset     cleared. A slot that write-back     fabric's request low. The fabric
                 just after the core end has         was writing keeps its partly        end answers core accesses with
                 answered is the exception given     written words until initialization  ERROR until it sees the core out
                 below.                              rewrites it.                        of reset.
``hresetn``      The transfer is abandoned at once,  Not reset. The read goes on and is  The fabric end is idle and counts
                 with ``ahb_hreadyout`` high and     granted by its revision's rule. It  the acknowledge as high until it
                 OKAY.                               is never acknowledged, and its tap  has sampled it low. The core end
                                                     is discarded (section 5.3).         takes the first core access after
                                                                                         the release once the abandoned
                                                                                         read has ended, as given below.
===============  ==================================  ==================================  ==================================

The first core access after a fabric reset waits for the abandoned access to
end. An abandoned tap read that reaches the tap store in cycle *a* and is
granted in cycle *g* ends in its answering cycle *g* + 5 (section 7.3), and
the core end can start the next access from cycle *g* + 6. In the base
revision *g* is at most *a* + 760 + *S*, for a read that arrives in the first
cycle of a write-back (section 7.4.1). In the ECO revision *g* is at most
*a* + 12 when compounding has the bank (section 7.5) and *a* + 2 under a
write-back hold, so the next access can start at most 18 cycles after *a*. In
both revisions a read taken during initialization is granted in cycle 480
(section 7.7), and an abandoned SLOT_CLEAR runs until its slot is written
(section 7.6).

The first transfers after a reset are served as listed below.

===============  ==============================================  ===================================================
Reset released   Address phase                                   Outcome
===============  ==============================================  ===================================================
``core_rst_n``   In the first ``hclk`` cycle after the release   ERROR (section 5.3)
``core_rst_n``   Once the core is seen out of reset              Served. A tap read waits for initialization
                                                                 (section 7.7).
``hresetn``      On the first or second ``hclk`` rising edge     Not taken, because the slave's own reset is still
                 after the release                               asserted. Zero-wait OKAY with ``ahb_hrdata`` zero,
                                                                 and nothing is read or written.
``hresetn``      From the third ``hclk`` rising edge on          Served normally
===============  ==============================================  ===================================================

The master must therefore keep ``ahb_htrans`` at IDLE for two ``hclk`` cycles
after ``hresetn`` rises.

A core reset that falls just after the core end has answered a core access
can end the transfer with OKAY. The fabric end samples the acknowledge through
two flops on ``hclk`` rising edges. With E1 the first such edge after the
acknowledge rises, it raises ``ahb_hreadyout`` on the third, E3, and loads
``ahb_hrdata`` there from the core's read data register. A core reset clears
the acknowledge and that register at once, and the fabric end sees the core
in reset from the second ``hclk`` rising edge after ``core_rst_n`` falls. The
outcomes are listed below.

=================================  ==========================================
``core_rst_n`` falls               Transfer ends with
=================================  ==========================================
Before E1                          ERROR, ``ahb_hrdata`` zero
Between E1 and E3                  OKAY, ``ahb_hrdata`` zero
After E3                           OKAY, ``ahb_hrdata`` holding the tap
=================================  ==========================================

A fall close to E1 or E3 can give the outcome on either side of it, and at E3
each bit of ``ahb_hrdata`` can come from the tap or be zero. E3 comes at most
30 ns after the acknowledge rises. For a tap read granted in cycle *g* the
acknowledge rises at the end of cycle *g* + 5. A verifier must therefore
accept every outcome above for a fall of ``core_rst_n`` in cycles *g* + 6 to
*g* + 9, taking any ``ahb_hrdata`` that has no bit set where the tap has a
zero. A fall before the end of cycle *g* + 5 must give ERROR, and a fall in
cycle *g* + 10 or later must give OKAY with the tap. A register access has the
same window after its acknowledge, with the register's value in place of the
tap. Software that resets the core while it may be reading from the core must
discard the data of a read that ends as the reset begins.
