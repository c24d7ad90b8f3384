=======================================
Mixing Engine Specification
=======================================

1. Function
===========

The mixing engine takes 512 audio inputs, each arriving at its own unlocked
rate between 44.1 and 192 kHz, resamples every input to the 192 kHz engine
rate and mixes the results into 32 output buses. It runs from one 1.0 GHz
engine clock ``clk``. One engine frame is one output sample period. The frame
timer makes frames of 5,208, 5,208 and 5,209 cycles in turn, which averages
5,208 1/3 cycles and gives exactly 192 kHz.

The engine ``mix_engine`` has two levels. Eight identical slices
(``mix_slice``, instances ``u_slice_0`` to ``u_slice_7``) are hardened once
and placed eight times. Slice *k* owns inputs 64\ *k* to 64\ *k* + 63. The
spine ``mix_spine`` broadcasts arriving samples to the slices, bridges the
register port, times the frames, adds the eight partial sums of each bus,
shifts, saturates and meters the bus, and drives the output stream.

The ports and registers are given in the Mixing Engine Interface
Specification. This document gives the behaviour behind them, exactly enough
for the bit-exact reference model in ``model/``.

2. Time Base and Frames
=======================

2.1 Time base
-------------

The engine time base *T* is a 31-bit count of ``clk`` cycles, modulo 2\
:sup:`31`. It is zero in the first cycle after the synchronized engine reset
is released and increments by one every cycle. After a functional start, a
release of ``rst_n`` with ``scan_mode`` low, the output ``in_epoch`` is high
in that first cycle and in every cycle in which *T* wraps to zero. Arrival
timestamps carried on ``in_data`` must be values of *T*, so the receiver
restarts its own count at ``in_epoch``.

A release of ``rst_n`` while ``scan_mode`` is high restarts *T* and the
frames in the same way, but ``in_epoch`` stays low in the first cycle and
rises only when *T* wraps, 2\ :sup:`31` cycles later. The receiver then has
no count to stamp with, so a scan test must be followed by a functional
start before the engine takes samples.

2.2 Frames
----------

Frame 0 starts at *T*\ :sub:`0` = 1,024, which leaves time for the 256-cycle
memory clear after reset. Frame *k* + 1 starts at
*T*\ :sub:`k+1` = *T*\ :sub:`k` + *F*\ :sub:`k`, where *F*\ :sub:`k` is
5,208 when *k* mod 3 is 0 or 1, and 5,209 when *k* mod 3 is 2.

The cutoff of frame *k* is *C*\ :sub:`k` = *T*\ :sub:`k` − 1,024 (modulo
2\ :sup:`31`). Frame *k* is computed from exactly the arrivals whose stamps
lie before its cutoff. The lag of 1,024 cycles is the time allowed between a
sample's stamp and its arrival at the slice's servo.

The table gives the fixed pipeline depths, which are set in the package
``mix_pkg``.

.. table:: Pipeline depths

   ===========================  =====  ==========================================
   Constant                     Value  Meaning
   ===========================  =====  ==========================================
   ``RESET_PIPE_STAGES``        3      Synchronized reset to every slice's ``rst_n``
   ``FRAME_PIPE_STAGES``        3      Frame start to every slice's ``frame_start``
   ``OUT_STAGES``               7      Slice partial-sum register to ``out_data`` register
   ``FIRST_FRAME``              1,024  *T*\ :sub:`0`
   ``CUTOFF_LAG``               1,024  *T*\ :sub:`k` − *C*\ :sub:`k`
   ===========================  =====  ==========================================

A slice keeps its own copy of *T*. Its count is reset to
``RESET_PIPE_STAGES``, so it equals the spine's count in every cycle. When
``frame_start`` is high at a slice, its count equals
*T*\ :sub:`k` + ``FRAME_PIPE_STAGES``.

2.3 Frame schedule
------------------

Each slice works on three frames at once.

1. During frame *k*, arriving samples are written into the history banks, and
   the ratio servo records each arrival.
2. From the start of frame *k*, the resampler takes inputs 0 to 63 in turn,
   takes each input's read position, phase and fraction from the servo,
   computes the input's output sample and writes it to ping-pong RAM *k* mod 2.
3. During frame *k* + 1, from cycle 32 on, the crosspoint reads frame *k*'s
   64 samples and the gains, and accumulates 32 partial bus sums.
4. In cycles 1 to 32 after ``frame_start`` of frame *k* + 2, every slice
   drives its 32 partial sums on ``psum_data``, bus 0 first, with
   ``psum_valid`` high. The spine adds the eight slices' sums of each bus,
   and the bus leaves on ``out_data`` ``OUT_STAGES`` cycles later.

Bus *b* of frame *k*'s samples therefore leaves on ``out_data`` in the cycle
in which *T* = *T*\ :sub:`k+2` + ``FRAME_PIPE_STAGES`` + 1 + ``OUT_STAGES`` + *b*,
with ``out_bus`` equal to *b*. The transfer runs after every frame start,
frame 0 included, so ``out_valid`` is high for 32 cycles in every frame. The
buses that leave in frames 0 and 1 carry no samples and are zero.

3. Slice Units
==============

.. table:: Slice units

   ==================  ==========================================================
   Unit                Function
   ==================  ==========================================================
   ``slice_intake``    Write queue for broadcast beats, ``smp_full``, history read-modify-write
   ``bank_scheduler``  Per-cycle grant of every macro port, memory clear after reset
   ``ratio_servo``     Per-input timing state, arrival records and the per-frame pass
   ``resampler``       Tap addresses, word alignment, ``NUM_MULTS`` multipliers, interpolation
   ``crosspoint``      One multiplier and a 32-entry rotating register of partial sums
   ``slice_regs``      Register decode, status and counters
   ==================  ==========================================================

Every memory is reached through a wrapper (``mem_256x128``, ``mem_64x256``,
``mem_64x28``). Clock gates are reached through ``clock_gate`` and
synchronizers through ``sync_2ff``.

3.1 Memories
------------

Each slice holds ten single-port macros, 80 in the engine. Every macro reads
in the cycle after its address, returns the old word when it is written, and
has no write mask.

.. table:: Slice memories

   ========================  =====  ==================  =======================  ==================================
   Macro                     Count  Use                 Address                  Word
   ========================  =====  ==================  =======================  ==================================
   ``fakeram_256x128``       4      History bank        input[5:2], slot[5:2]    Samples in bits 24s+23 to 24s
   ``fakeram_256x128``       2      Coefficients        phase[5:1], tap[4:2]     Coefficient in bits 32l+23 to 32l
   ``fakeram_256x128``       1      Gains               input[5:0], bus[4:3]     Gain in bits 16m+15 to 16m
   ``fakeram7_64x256``       1      Servo state         input[5:0]               Section 4
   ``fakeram7_64x28``        2      Resampled samples   input[5:0]               One 28-bit sample
   ========================  =====  ==================  =======================  ==================================

From release 1.5 each wrapper clocks its macro through a clock gate
(``clock_gate``) enabled by the macro's chip enable, so the macro's clock pin
toggles only in a cycle that reads or writes it. The kit's memory view
charges its clock energy on every edge, whatever the chip enable, and the
cycle budget of section 5.3 leaves each macro idle in most cycles. After a
cycle without access the read data holds the word of the macro's last
access, where the kit's model of an ungated macro drives it unknown. No
logic uses the read data except in the cycle after an access.

Sample *n* of input *i* is held in history bank *i*\ [1:0], at slot
*m* = *n* mod 64, in word {*i*\ [5:2], *m*\ [5:2]} and position *s* = *m*\ [1:0].
Bits 127 to 96 of a history word are zero. Coefficient *j* of phase *p* lies in
the even RAM when *p* is even and in the odd RAM when *p* is odd, in word
{*p*\ [5:1], *j*\ [4:2]} and lane *l* = *j*\ [1:0]. Bits 32\ *l* + 31 to
32\ *l* + 24 of a lane are stored and read back but not used. The gain of
input *i* on bus *b* lies in word {*i*, *b*\ [4:3]}, at position
*m* = *b*\ [2:0].

3.2 Port grants
---------------

In every cycle ``bank_scheduler`` grants each macro's port to at most one
requester, in this order: the datapath (resampler taps, crosspoint reads,
ping-pong writes, servo accesses), then sample read-modify-writes, then
register accesses. A register access waits for a free cycle.

A sample write reads its history word, replaces one 24-bit position and writes
the word back. A word whose read-modify-write is in flight is not read again
by another read-modify-write until its write is done, so two samples of one
input never overwrite each other. A tap read of a word whose read-modify-write
is in flight is allowed, because the sample being written is never in the
window of that pass (section 4.4).

A 32-bit register write to a coefficient or gain reads its word, replaces the
lane and writes the word back. The same in-flight rule holds for it.

3.3 Clear after reset
---------------------

After ``rst_n`` the slice clears the four history banks, the servo RAM, both
ping-pong RAMs and the gain RAM, which takes 256 cycles. Gains therefore start
at zero, and no random contents reach a bus. Coefficients are not cleared by
reset. They are cleared by the CLEAR_COEF command or loaded in full before
inputs are enabled. The slice raises its ready bit and lowers ``smp_full`` when
the clear is done. No
sample is taken and no register access is performed before it.

4. Ratio Servo
==============

4.1 State
---------

The servo keeps one 256-bit word per input in its RAM. ``ratio_servo`` is the
RAM's only user. Arrival records and the per-frame pass go through one
pipeline, and an access to an input whose write is in flight waits for it.

.. table:: Servo word

   =============  =====  ===========================================================
   Field          Bits   Meaning
   =============  =====  ===========================================================
   ``mode``       2      0 idle, 1 first arrival seen, 2 tracking
   ``n_ref``      6      Slot of the newest committed sample
   ``t_ref``      39     Smoothed time of that sample, cycles with 8 fraction bits
   ``period``     24     Smoothed arrival period, cycles with 8 fraction bits
   ``pend[0:2]``  3x38   Pending arrivals, oldest first: valid, stamp (31), slot (6)
   =============  =====  ===========================================================

The bit positions are free. A word of zeros is an idle input with nothing
pending. ``t_ref`` is kept modulo 2\ :sup:`39`, so its integer part wraps with
*T*. In this section, *a* − *b* on times is taken modulo the field's width and
read as a signed number, and ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity.

4.2 Arrivals
------------

Each beat accepted by the slice for an enabled input is given the next slot of
that input (slots count from 0 after reset, modulo 64), written into the history, and then recorded by the servo as a
pending arrival with its stamp and slot. If three arrivals are already
pending, the oldest is committed first (section 4.3) and the slice's late
count is incremented. A beat for a disabled input is discarded.

An arrival is late when its stamp lies before the cutoff of a frame whose pass
has already processed its input. It is committed at the next pass and counted
as late.

4.3 Commit
----------

A pending arrival with stamp *s* and slot *w* is committed as follows, with
*P*\ :sub:`min` = 4,864, *P*\ :sub:`max` = 24,576 and *E*\ :sub:`max` = 2,048
cycles.

1. In mode 0: ``t_ref`` = *s*·256, mode 1.
2. In mode 1: let *d* = *s* − ``t_ref``/256, unsigned. If
   *P*\ :sub:`min` ≤ *d* ≤ *P*\ :sub:`max`, then ``period`` = *d*·256 and mode
   2. In either case ``t_ref`` = *s*·256.
3. In mode 2: the prediction is *q* = ``t_ref`` + ``period`` and the error is
   *e* = *s*·256 − *q*. If \|\ *e*\ \| > *E*\ :sub:`max`·256, the input has
   lost lock: mode 1 and ``t_ref`` = *s*·256. Otherwise
   ``t_ref`` = *q* + (*e* >>> 3) and
   ``period`` = ``period`` + (*e* >>> 7), limited to
   [*P*\ :sub:`min`·256, *P*\ :sub:`max`·256].

In every case ``n_ref`` = *w*, and the entry leaves the pending list. The
gains of 1/8 on time and 1/128 on period make a second-order loop that is
slightly under-damped. The limits cover 44.1 kHz (22,676 cycles) and 192 kHz
(5,208 cycles) with about 5% to spare.

4.4 Per-frame pass
------------------

At the start of frame *k* the resampler takes the inputs in order, and the
servo's pass for input *i* does the following.

1. If input *i* is disabled, its word is set to zeros and it is silent.
2. Each pending arrival whose stamp *s* satisfies *s* − *C*\ :sub:`k` < 0 is
   committed, oldest first. The rest stay pending.
3. If mode is not 2, the input is silent.
4. *N* = *C*\ :sub:`k`·256 − ``t_ref`` (signed, 39 bits). If *N* < 0, *N* = 0.
   If *N* ≥ 2·``period``, the input has stalled and is silent.
5. *Q* = floor(*N*·2\ :sup:`16` / ``period``), a 17-bit number.
6. The base slot is *b* = (``n_ref`` − 2 + *Q*\ [16]) mod 64, the phase is
   *p* = *Q*\ [15:10] and the fraction is *f* = *Q*\ [9:0].

The read position is *b* + (*p* + *f*/1,024)/64 samples. It lags the newest
committed sample by one to two samples, so every sample that a pass uses was
written before its arrival was committed, and the window's newest sample,
*b* + 1, is never later than ``n_ref``. An input that stops arriving stalls
once *N* reaches two periods, about two input samples later, and is silent
from then on instead of replaying old history. When it restarts, its first
arrival's error exceeds *E*\ :sub:`max` and it reacquires through mode 1.
Its history is kept, as after a disable, so the first outputs after it locks
again also filter samples from before the stop.

An input's lock bit is 1 when its last pass found mode 2 and no stall.

5. Resampler
============

5.1 Filter
----------

The coefficients are a 32-tap polyphase filter with 64 phases, 24-bit two's
complement with 22 fraction bits (1.0 is 0x400000). For a base slot *b* and
phase *p* the two neighbouring phases are computed from the history
*x*\ [*n*] of the input:

* *A*\ :sub:`p` = Σ\ :sub:`j=0..31` *c*\ [*p*][*j*] · *x*\ [*b* − *j*]
* for *p* < 63, *A*\ :sub:`q` = Σ\ :sub:`j` *c*\ [*p* + 1][*j*] · *x*\ [*b* − *j*]
* for *p* = 63, *A*\ :sub:`q` = Σ\ :sub:`j` *c*\ [0][*j*] · *x*\ [*b* + 1 − *j*]

Phase 63 has no stored upper neighbour, because its neighbour is phase 0 one
sample later. The even RAM is then read at phase 0, and the window moves on by
one sample. The 33 samples *x*\ [*b* − 31] to *x*\ [*b* + 1] lie in at most
nine history words.

5.2 Interpolation and format
----------------------------

The sums are exact (53 bits). The output sample *r* is then computed as:

* *Y*\ :sub:`p` = *A*\ :sub:`p` >>> 18 and *Y*\ :sub:`q` = *A*\ :sub:`q` >>> 18
* *D* = *Y*\ :sub:`q` − *Y*\ :sub:`p`
* *Y* = *Y*\ :sub:`p` + ((*D* · *f*) >>> 10)
* *r* = saturate to 28 bits of ((*Y* + 8) >>> 4)

*r* is 28-bit two's complement, with four guard bits above the sample's 24.
A silent input gives *r* = 0. With a unit-impulse filter (*c*\ [*p*][0] =
0x400000 and all else 0) and *p* < 63, *r* equals the sample *x*\ [*b*]
exactly.

5.3 Cycle budget
----------------

Each input needs 64 products. One read of the history, even and odd RAMs
feeds eight of them, and ``NUM_MULTS`` multipliers share them. With
``NUM_MULTS`` = 2 an input takes 32 cycles, and 64 inputs take about 2,100 of
the 5,208 cycles. A history bank is busy for 9 of every 32 cycles while its
input is resampled, which leaves room for sample read-modify-writes.
``NUM_MULTS`` takes every value from 1 to 4.

The busy time of a frame is counted from ``frame_start`` to the last
ping-pong write of the pass. Each slice reports the last frame's busy time
and its largest since reset. The specification's limit for the largest is
4,688 cycles, which leaves 10% of the frame. The first synthesis set
``NUM_MULTS`` to 2, whose 24,848 cells lie nearest the planned 24,000 (1 gave
22,858 and 3 gave 28,774), and the bench measures 2,102 busy cycles with it.
No pass reaches an input later than 4,700 cycles after the frame start.

5.4 Pass length and overrun
---------------------------

With ``NUM_MULTS`` = 2 every pass ends well within its frame for any pattern
of arrivals within the specified rates. The resampler's taps, coefficient
reads and ping-pong writes are granted ahead of every other request (section
3.2), so the resampler waits for no RAM and gives every input exactly 32
cycles. It waits only for read positions, which the servo computes between
the arrival records that it serves first. The cycle counts of the RTL are
listed below, from ``frame_start`` at the slice.

.. table:: Cycles of a pass

   =============================================  ============================================
   Step                                           Cycles
   =============================================  ============================================
   Frame start to the first input's start         25, or 10 with input 0 enabled but silent
                                                  (section 4.4), or 7 with it disabled, and 5
                                                  for each commit, at most 40
   One input in the resampler                     32
   Start of input 63 to its ping-pong write       56
   One input in the servo's pass                  6, and 5 for each commit, at most 21
   One input in the divider                       16
   One arrival record in the servo                2, or 8 when three arrivals are pending
   =============================================  ============================================

Without arrivals the servo and the divider keep ahead of the resampler, so a
pass takes at most 40 + 63 · 32 + 56 = 2,112 cycles. Each cycle that the
servo spends on an arrival delays the pass by at most one cycle, so a pass
that meets *A* arrivals takes at most 2,112 + 8\ *A* cycles.

A pass meets the beats that its slice holds at the frame start and those that
enter the slice during the pass. The slice holds at most 36, in its 32-entry
queue, its two input registers, the head of the queue and the servo. The
stamps of the others lie within the pass and the 1,024 cycles before it
(Interface Specification, section 1.1). Within the specified rates
consecutive stamps of an input are at least *P*\ :sub:`min` = 4,864 cycles
apart, which a 192 kHz input keeps with up to 172 cycles of jitter on each
stamp. A pass shorter than 8,704 cycles therefore meets at most two beats of
each input, and *A* is at most 36 + 2 · 64 = 164. The bound of
2,112 + 8 · 164 = 3,424 cycles that follows is itself shorter, so every pass
ends within it. This is below the specification's limit of 4,688 cycles and
below the shortest frame, and no input within the rates can cause an
overrun.

The bench's ``load`` run makes the heaviest pattern that it can within the
rates. Every input runs at 192 kHz, one pair of slices in each frame takes
the beats of its inputs 1 to 63 bank by bank from the start of its pass, and
input 0 of each of them has two commits due. The largest busy time it
measures is 2,109 cycles. Every LOAD read of a run whose beats are within the rates is checked
against 3,424 cycles.

A pass that has not finished when the next frame starts is an overrun. Bursts
beyond the rates can cause one, because the servo serves arrivals first, and
a sustained burst of one beat every 8 cycles to every slice was seen to
overrun. An overrun is counted, the pass finishes, the next frame's pass is
skipped, and the outputs of the two frames concerned are not specified.

6. Crosspoint
=============

During frame *k* + 1 the crosspoint reads each input's *r* from ping-pong RAM
*k* mod 2 and its 32 gains, and accumulates

  *S*\ :sub:`b` = Σ\ :sub:`i=0..63` ((*r*\ :sub:`i` · *g*\ :sub:`i,b` + 2) >>> 2)

into a 48-bit partial sum for each bus *b*. Gains are 16-bit two's complement
with 14 fraction bits (unity is 0x4000). A product is at most 2\ :sup:`40` in
magnitude after rounding, so 64 of them cannot overflow 48 bits. One
multiplier performs the 2,048 products from cycle 32 of the frame on, and the
crosspoint reads no gain after cycle 2,400. The sums rotate through a
32-entry register, which holds still between passes. In the 32 transfer
cycles of the next frame, each entry is driven on ``psum_data`` and replaced
by zero.

7. Spine
========

.. table:: Spine units

   ===============  ==============================================================
   Unit             Function
   ===============  ==============================================================
   ``input_port``   Skid buffer on the ``in_`` stream, broadcast pipeline north
   ``reg_bridge``   Request and acknowledge crossing, decode, broadcast region
   ``frame_timer``  Time base, ``in_epoch``, frame starts to all slices
   ``bus_adder``    Retiming, 8-to-2 carry-save sum, carry-propagate sum, shift, saturation
   ``peak_meter``   Peak code and saturation flag of every bus
   ``reset_sync``   Reset synchronizers and the reset pipeline to each slice
   ===============  ==============================================================

7.1 Bus sum, shift and saturation
---------------------------------

The spine adds the eight partial sums of bus *b* into a 51-bit sum *S*. With
the bus's shift *h* (0 to 7) the output is

  ``out_data`` = saturate to 24 bits of ((*S* + 2\ :sup:`11+h`) >>> (12 + *h*))

A unity gain on one input with shift 0 reproduces the input sample exactly.

The table gives the registers from a slice's partial-sum register to the bus
output register.

.. table:: Partial-sum path

   =====  ======================================  ==========================
   Cycle  Register                                Place
   =====  ======================================  ==========================
   0      Partial sum driving ``psum_data``       Slice, at its pins
   1      Retiming                                Spine, beside the slice's row
   2      Retiming                                Spine, mid-height
   3      Carry-save sum, two 51-bit vectors      Spine, mid-height
   4      Carry-propagate sum                     Spine, mid-height
   5      Shifted and saturated bus               Spine, mid-height
   6      Retiming                                Spine, mid-height
   7      Bus output register driving ``out_*``   Spine, at the north edge
   =====  ======================================  ==========================

Cycle 7 is the specification's limit of seven cycles. The registers of
cycles 5 and 6 are placed at mid-height beside the adders (y 430 to 456 um
in the layout of run clean-4), so the path from cycle 6 to the output
register spans about 350 um. The register at cycle 6
takes the bus from the spine's clock tree, and the register at cycle 7 is
clocked from an early branch, so that the output budget of 400 ps does not
carry the spine's insertion delay.

7.2 Peak meter
--------------

For every output sample *y* of bus *b*, the magnitude *m* is *y* for
*y* ≥ 0 and *~y* (the one's complement) for *y* < 0, a 23-bit number. The
code is the number of leading zeros of *m* in 23 bits, limited to 15. A full
scale sample gives 0 and a sample below 2\ :sup:`8` in magnitude gives 15.
Each bus keeps the code of its latest sample, the smallest code since it was
last cleared (the persistent peak), and a saturation flag that is set when
saturation changed the bus's output. Reset sets both codes to 15 and clears
the flag.

From release 1.4 the meter measures each bus as it leaves the engine. The
sample *y* of a muted bus is metered as zero, so its latest code becomes
15, its persistent code is not lowered and its saturation flag is not set
by that sample. The meter of each bus takes the same mute bit as its
``out_data`` in the same transfer (section 7.3). Unmuted buses, clears,
reads and resets are as in release 1.3, which metered each bus ahead of
the mute. Release 1.4 made the change in the metal layers of release 1.3's
top, and from release 1.5 it stands in the RTL.

7.3 Bus mute
------------

Bit *b* of the spine register MUTE
(Interface Specification, section 2.1) mutes bus *b*. A muted bus leaves with
``out_data`` zero in its own slot, while ``out_valid`` and ``out_bus`` are
unchanged and the partial-sum path keeps its seven cycles. In release 1.3
the peak meter measures the bus ahead of the mute, so METER shows the
level of a muted bus as of an unmuted one, saturation flag included. From
release 1.4 it meters the muted bus as zero (section 7.2). Only ``rst_n``
resets MUTE, to zero.

The mute changes only between transfers, so all 32 buses of one transfer
see one MUTE value. The spine copies MUTE into a transfer register at the
rising edge of ``clk`` at which bus 0 enters cycle 5 of the partial-sum path,
two edges before the edge that drives bus 0 onto ``out_data``. Each bus takes
its bit of that copy into cycle 6, and the output register at cycle 7 clears
the sample of a muted bus. From release 1.4 the meter's level registers,
which take the bus at cycle 6 in the same edge as the output register,
take that same bit, so a transfer's output and its metering are muted
together, with the outcomes below.

A MUTE write takes effect at the rising edge of ``clk`` at which the bridge
leaves decode, the same edge that raises its acknowledge toward the register
port. Let *W* be that edge and *E* the edge at which bus 0 of a transfer is
driven onto ``out_data``, so that the transfer's first cycle, with
``out_valid`` high and ``out_bus`` 0, follows *E*. The write applies to that
transfer when *E* comes at least three cycles after *W*, and otherwise from
the next transfer on. The acknowledge needs at least two ``reg_clk`` cycles
to cross, so seen from the register port:

* a MUTE write acknowledged before a transfer's first cycle applies to that
  transfer and every later one,
* a write whose ``reg_req`` rises after a transfer's first cycle applies from
  a later transfer,
* for a write whose ``reg_req`` rises before a transfer's first cycle and
  whose ``reg_ack`` rises after it, whether that transfer is muted is free.

8. Resets
=========

Every flip-flop has a synchronous reset or none. Each reset port passes a
two-stage synchronizer in its own domain. In ``scan_mode`` the synchronized
reset is taken from the reset port directly, so ``in_ready`` falls after the
first rising edge of ``clk``. While ``scan_mode`` is high every macro is
disabled, and the engine's function is not specified beyond its resets, the
time base and ``in_epoch`` (section 2.1).

.. table:: Reset of one domain

   ==============  ===========================================================================
   Reset           Behaviour
   ==============  ===========================================================================
   ``rst_n``       Engine state, time base, slices and memory clears restart. ``in_ready``
                   stays low and engine register requests are held until all eight slices are
                   ready. A request in flight is completed after the clear, unless it was
                   performed before the reset reached the bridge, when its acknowledge
                   comes within four ``reg_clk`` cycles and the reset may undo a write.
   ``reg_rst_n``   The engine keeps mixing. A request in flight is completed by the engine,
                   its acknowledge is discarded, and both sides return to idle before the
                   next request is taken. A pulse that one rising edge of ``reg_clk``
                   samples low resets the register port fully.
   ==============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` is asynchronous to ``clk``, and its synchronizer takes it at any
phase. It is still timed as an input of ``clk`` with 250 ps outside the
engine against the clock's mean arrival, the form of the sample inputs,
with its hold check. The budget only keeps its paths short, and in this
form the engine's timing view carries the clock latency to their registers,
as flat timing does. A bound that ignored the clock latency left the view
611.2 ps optimistic at SS (run hand-4).

Synthesis merged the ``scan_mode`` bypass of each reset into the reset
gates of its registers with a redundant term, so the timer cannot see that
``scan_mode`` low blocks the raw reset there, and the functional mode still
times ``rst_n`` into about 160 registers of the south band and the reset
pipelines. These paths set the budget of 250 ps. Flat timing and the
engine's views time them alike. The views are written for each mode and
read both levels flat, so that the functional view holds none of the
shift mode's paths and the slices' inputs are not judged by the slices'
own views.

9. Scan and Clock Gating
========================

Scan is full. Every slice has 32 chains and the spine has 16, because the
first synthesis gave 8,532 flip-flops in a slice and 3,410 in the spine (3,475 with
the bus mute). Chains hold at most 300 flip-flops and are stitched by location after the first placement.

No chain passes between ``clk`` and ``reg_clk``. The spine's ``reg_clk``
flip-flops form the chain of ``scan_in[256]`` and ``scan_out[256]`` alone,
and its ``clk`` flip-flops fill the other 15 chains in bands by height.
A lockup latch at each change of clock would add two latches to the chain
that held both clocks, while a chain of each clock adds no cell, so no
lockup latch is used. The ports of the ``reg_clk`` chain are timed on
``reg_clk``.

In the mode ``shift`` every flip-flop takes its scan input, so the paths
between the clocks that end at a D pin carry no data there. They are the
functional crossings, and they are bounded as in the mode ``func``, to one
engine cycle without a hold check. Paths between the clocks into scan
inputs keep their hold check, so that a shift link between the clocks
would still be timed. Timed as paths of one clock, the crossings took 87
of the top's 373 hold cells (run clean-4). A capture cycle of a scan test
must pulse one of the two clocks at a time, because the crossings have no
hold margin when both capture at one edge.

Once a slice's clock tree is built, each of its chains keeps its flip-flops
and ports and is reordered so that the flip-flops of one leaf buffer follow
each other, because a shift path between two leaves loses about 10 ps of
hold to the derate on the clock paths that the two do not share. The next
leaf is the nearest one, and a leaf clocked later than the current one
counts as 4 um farther for each ps. Each slice chain reaches its own pair
of top-level ports. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with ``scan_en`` on the test
enable. In the mode ``shift`` both clocks run at 100 MHz.

From release 1.6 the register banks that load in few cycles are clocked
through gates of their own, each enabled by its bank's load condition. Every
enable is a register or a few gates after registers, or a slice input
(``smp_valid``, ``cfg_valid``, ``frame_start``) within its 300 ps budget, and
meets the gate's setup at SS without a multicycle path. A bank with a
synchronous reset has the reset in its enable, so that it takes the reset
while otherwise idle, and the flags and valid bits that must see every cycle
stay on the free clock. The gated banks of a slice are listed
below, with the share of cycles in which each enable is high in the
sign-off's workload.

.. table:: Register banks gated in release 1.6

   =================  ============================================  ==========  =====================================  ========
   Unit               Registers                                     Flip-flops  Enable                                 Share
   =================  ============================================  ==========  =====================================  ========
   ``resampler``      Operands and multiplier stages of each lane   480 + 480   Product in the lane                    0.388
   ``crosspoint``     Operands and multiplier stages                438         Product in the multiplier              0.388
   ``crosspoint``     Mixed sample                                  28          Ping-pong read                         0.012
   ``crosspoint``     Partial sum output                            48          Transfer, its clearing cycle, reset    0.008
   ``resampler``      History words (two banks)                     96 + 96     History read returned                  0.109
   ``resampler``      Pass context                                  52          Context push or pop                    0.024
   ``interpolator``   Operands                                      77          Start of an interpolation              0.012
   ``interpolator``   Working registers                             148         Busy, or reset                         0.171
   ``ratio_servo``    Job                                           44          Pass or arrival taken                  0.018
   ``ratio_servo``    State word                                    258         Word load states                       0.054
   ``ratio_servo``    Arithmetic                                    215         Three cycles after a word load,        0.102
                                                                                pass start, reset                    
   ``servo_divider``  Slot, working registers, queue                56, 75, 46  Job window, busy, queue change          0.024 to 0.371
   ``slice_intake``   Port, beat, fetch, flight, buffer, record     61 to 264   Each stage's valid or pointer change   0.006 to 0.012
   ``slice_regs``     Held request, read data                       45, 32      ``cfg_valid``; request in flight,      0.003, 0.022
                                                                                acknowledge, reset                   
   ``frame_control``  Cutoffs, load figures                         31, 26      ``frame_start`` or pass end, reset     0.002
   =================  ============================================  ==========  =====================================  ========

Banks left on the free clock are counters that change in every cycle, banks
of under 16 flip-flops, the spine's bus sums and output pipeline, which have
no load enable and are cleared by masking, the broadcast tree, whose
registers drive the slice pins between beats, the input port's head and
skid registers, whose enables are high whenever the port is idle, the
reset and ``smp_full`` pipelines, and the bridge's held crossing registers.
Gates on the bus adder's shift and transfer mute and on the bridge's mute
were tried and taken out again, because in the top's trial layout they cost
151 hold cells against about 0.27 mW. A slice then has 76 clock gates and
8,535 flip-flops, 391 of them on the free clock, and the spine keeps the 32
gates of the peak meter.

Each memory's clock gate is one of these, resized to ``ICGx4_ASAP7_75t_R``
in the clock tree step because it drives the macro's 25 fF clock pin alone.
Its enable is the macro's chip enable and its test enable is ``scan_en``. In ``scan_mode`` the scheduler
holds every chip enable low, so the macros are clocked but idle while the
chains shift and are not clocked in a capture cycle.

10. Floorplan and Clocking
==========================

10.1 Top
--------

The outline is two slices and the 40 um spine strip wide, 427.1 um with the
slice of section 10.2, and 811.9 um tall, a ratio of 1.90. Two columns of four
slices face each other across the spine strip, with 10 um channels between
slices. Slices 0 to 3 form the west column from south to north (R0), and
slices 4 to 7 the east column (MY). A 72 um band along the south edge holds
the PLL keep-out (60 x 60 um at the south-east corner, a blockage on all
signal layers), the input port, the register bridge and the reset
synchronizers. Samples and the register port enter on the south edge, and
buses leave on the north edge.

10.2 Slice
----------

A slice is 193.5 x 175.0 um, and its pins lie only on its spine-facing (east)
edge. The height is set by two rows of 84 um macros, which gives a core 172.8
um tall inside a 1.08 um margin. The core width is derived for a routed
utilization of 52%, counting cells, taps and macros over the core. Cell area
grows by a factor of about 1.10 from the scan netlist to the routed layout
(repair, hold buffers and the clock tree), and taps take about 0.5% of the
core. The width is therefore the macro area plus 1.10 times the scan netlist's
cell area, divided by 51.5% and by the core height, and rounded up to 0.432
um, which gives 191.4 um. The plan's 177 um width would have put the
unrepaired scan netlist at 55%.

The areas of the routed slice are listed below.

.. table:: Slice areas

   ========================  ====================
   Item                      Area (um\ :sup:`2`)
   ========================  ====================
   Cells, first synthesis                   4,315
   Cells, scan netlist                      4,937
   Cells, routed                            5,332
   Taps                                       136
   Macros (ten)                            11,563
   Core                                    33,070
   ========================  ====================

The routed cells include the 494 spare cells (section 11). The routed
slice is at 51.5% (run clean-6).

Macros sit in two rows along the edge away from the spine, and the logic
between them and the pins. The four history banks form a 2 x 2 group around a
14 um channel, turned R180, MX, MY and R0 so that their pins meet near the
channel's middle, where the bank select and its first register sit.

At most 35% of the standard cells of each level, and of the engine, are
SLVT cells.

10.3 Power and clock
--------------------

The slice's grid uses M1 to M6, with its supply pins on the M6 straps. The
default grid of the kit gave an estimated drop of 1.65% against the slice's
share of 0.5%, so the M5 straps are denser, as listed below.

.. table:: Slice power grid

   =====  ========================  ==========  ==========
   Layer  Region                    Width (um)  Pitch (um)
   =====  ========================  ==========  ==========
   M1     Rows                           0.018  Rails
   M2     Rows                           0.018  Rails
   M5     Core                           0.120       2.70
   M5     Macros                         0.120       1.08
   M5     Ping-pong RAMs                 0.120      0.384
   M6     Core                           0.288       5.40
   =====  ========================  ==========  ==========

A ping-pong RAM is 6 um tall and meets only one M6 strap of each supply, so
its 3.2 mW passes the M5 to M6 vias under that strap. Its M5 straps stand
every 0.384 um, against 1.08 um over the other macros, which puts nearly
three times the cuts there. They keep the 0.12 um width of the other macro
straps, because wider straps get generated M4 to M5 vias whose 96 nm M4
landing breaks the kit's rule on even multiples of the M4 width. The routed
slice has a static drop of 0.12% on each supply with its memory clocks
gated (run clean-10), and had 0.29%, worst at ``g_pong[0]``, with them free
(run clean-4).

The specification's static IR drop of 3% is shared as 0.5% inside a slice
and 2.5% at the top. The top's grid is listed below. M8 and M9 carry only
power, so their straps take two thirds of each layer, the widest that the
1 um spacing of wide metal allows. Over each slice an M7 pair straddles the
middle line of the slice's M6 pins, and each M8 pair straddles an M6 pin
pair, because the drop analysis draws a hard block's current from the
middle of each of its pin shapes. Via arrays from M7 up stop at 6 x 6 cuts.

.. table:: Top power grid

   =====  ==================  ==========  ==========
   Layer  Region              Width (um)  Pitch (um)
   =====  ==================  ==========  ==========
   M1     Rows                     0.018  Rails
   M2     Rows                     0.018  Rails
   M5     Spine and bands          0.120       5.40
   M6     Spine and bands          0.288       5.40
   M7     Spine and bands          0.544      10.80
   M7     Slices                   0.544       5.40
   M8     Whole die                1.700       5.40
   M9     Whole die                2.000       6.00
   =====  ==================  ==========  ==========

Power enters from flip-chip bumps. Each rail's bumps stand on a 50 um
lattice, symmetric about the die's vertical centre line, with the VSS
lattice offset by 25 um in both axes, and no bump reaches into the PLL
keep-out. Each 16 um pad feeds the M9 straps of its net that lie wholly
under it, at three points along the pad. With every slice drawing the
30.6 mW of its own sign-off run, the top's drop is 0.64% on VDD, worst over
slice 2, and 2.00% on VSS, worst at the clock gates' buffer in the spine's
middle (run clean-10, release 1.5). With the 56.4 mW slices of release 1.3
it was 1.18% and 1.91% (run clean-4).

``clk`` enters at the south edge and climbs the middle of the spine strip
to a junction midway between the clock pins of the first and the last
slice row. From the junction an H of its own reaches the eight slice clock
pins through the same cells, and separate branches feed the spine's
registers, the peak meter's clock gates and the bus output registers. The
registers' branch is padded at its root until they meet the slices'
port registers, whose arrival is the slice pin's plus the slice's clock
budget at FF (section 10.6). The bus output registers lead the spine's
registers by 25 ps at SS, held between 10 and 40 ps on the extracted
wires, which keeps them within the 50 ps that a port register may stand
from the mean arrival. ``reg_clk`` climbs beside ``clk`` and serves only
the south band, matched at FF to that band's ``clk`` registers, since both
clocks run in phase in the mode ``shift``.

Inside a slice the tree builder clocks the registers, and each memory's
clock gate stands beside the macro's clock pin and drives it alone. A
memory needs 50 ps of hold on every input, so its gate is fed from the
tree net that gives the macro the lead over its writing registers that hold
at FF asks for (10 ps of slack), within the setup slack of its write paths
at SS less 40 ps, with the gate's own delay counted in the lead. The write
paths lose what the read paths gain, and the read paths have the larger
slack. The gate's enable is timed at SS as a clock gating check against
the gate's clock, which comes earlier than the macro's by the gate's delay,
with no multicycle path. Where a chip enable arrives too late for it, the
enable is derived one register stage earlier.

10.4 Slice pins
---------------

The table below gives every signal pin of the slice in order along its
spine-facing edge, with its place in both orientations and its budget in
each mode. Every input changes no earlier than 15 ps after the mean clock
arrival at the slice's registers, because each is launched by a spine
register (clock to QN 39 ps at FF) or comes from a top-level scan port
across the engine's wires, and the top matches its spine registers to the
slices' registers. From release 1.5 on this minimum replaces one of 0 ps,
which cost one or two hold buffers on every input path.

.. include:: slice_pins.rst

10.5 Power
----------

The kit's memory view charges 1.345 pJ on every rise and fall of a macro's
clock, whatever its chip enable, and is characterized at the typical corner
only. Every figure that rests on it is an estimate. The specification adds a
fixed 2.5, 1.5 and 0.4 mW to each ``fakeram_256x128``, ``fakeram7_64x256``
and ``fakeram7_64x28``, 19.8 mW a slice. Up to release 1.4 every macro was
clocked in every cycle, and its clock pin drew 2.69 mW. The power of
release 1.4 in its sign-off workload (run clean-8, 63,836 cycles at the
typical corner) is listed below.

.. table:: Power of release 1.4 (run clean-8)

   ==========================================  ==========
   Item                                        Power (mW)
   ==========================================  ==========
   Slice                                            56.72
   Slice, macros with the fixed share               48.09
   Slice, macro clock pins                          26.90
   Slice, clock tree                                 2.92
   Slice, other sequential                           5.43
   Slice, combinational                              0.28
   Engine, top level's own cells                     6.43
   Engine                                          460.16
   ==========================================  ==========

The macros of a slice draw 37.32 mW (``fakeram_256x128``, seven), 4.33 mW
(``fakeram7_64x256``) and 6.44 mW (``fakeram7_64x28``, two), fixed share
included. The accesses of slice 0 in the same workload, read from the
sign-off's activity of each chip enable, are given below. The first 1,200
cycles hold the reset, the clear and the loading of the coefficients.

.. table:: Memory accesses per frame of 5,208 1/3 cycles, slice 0

   ===================  ==============  ============  ===============
   Memory               Accesses        Writes        Share of cycles
   ===================  ==============  ============  ===============
   ``g_coef[0..1]``     536.0           26.1          0.103
   ``g_hist[0..3]``     185.2 to 192.3  36.9 to 40.1  0.036
   ``u_gain``           293.1           35.5          0.056
   ``u_servo_ram``      203.5           109.0         0.039
   ``g_pong[0..1]``     77.7            46.1          0.015
   ===================  ==============  ============  ===============

With each macro clocked only in its accessed cycles (section 3.1), the
macro clock pins of a slice draw an estimated 1.28 mW, and the ten gates
and their nets 0.02 mW. The estimate for release 1.5, made from the
activity of release 1.4 with nothing else changed, is 30.99 mW a slice
and 254.38 mW for the engine (6.43 mW of the top's own cells and eight
slices), against goals of 40 mW and 330 mW. Release 1.5's sign-off measured 30.60 mW
a slice and 251.25 mW for the engine (run clean-10). The slice's clock power fell
by 0.35 mW, which the estimate left out, 0.18 mW of it in the ten macro
buffers that the gates replace. Of the slice's 30.99 mW, the
fixed share is 19.80 mW and the macros' leakage 1.29 mW.

Other savings were estimated from the same breakdown, and are listed
below. The clock of a flip-flop that runs in every cycle costs 1.74 uW
(1.21 uW at its clock pin and 0.53 uW of leaf buffer), so a bank that is
gated off in a share of cycles saves that share of its clock power.

.. table:: Further savings estimated for a slice

   ==================================================  ===========  ============
   Change                                              Flip-flops   Saving (mW)
   ==================================================  ===========  ============
   Multiplier pipelines gated by their valid flags           1,258          1.33
   Banks with a load enable, gated by it                     1,463   2.53 at most
   Other rarely changing banks                                 790   1.35 at most
   Operands held still in idle cycles                          n/a    under 0.04
   ==================================================  ===========  ============

None of these is made in release 1.5. A clock gate on each resampler
multiplier lane, for its operand registers and three multiplier stages
(about 960 flip-flops, busy in 38.75% of cycles, estimated at 1.0 mW a
slice), was laid out in a trial and taken out again. The gated lanes
raised the latest clock path of the slice's timing view at FF from 162.0 to
174.6 ps, and the midpoint of its earliest and latest paths, to which the
top matches its spine registers, by 7.7 ps. With the spine registers that
much later the top needed 92 more hold cells on the slices' outputs and 55
more on the sample inputs, 409 in all against a goal of 300. The banks with load enables save at most the upper bounds above, on
activity that the sign-off's workload does not resolve, and would move the
view the same way. Operands held still would save less than a gate costs.

Release 1.6 gates the register banks by their enables (section 9). The
estimate below was made from the sign-off of release 1.5 (run clean-10)
and a simulation of its workload on the gated RTL, before that RTL was laid
out. A flip-flop clocked in every cycle costs 1.210 uW at its clock pin and
0.494 uW of leaf buffer in that run, and a gate 0.37 uW and 1.08 uW for
each share of enabled cycles. Each gated flip-flop keeps its enabled share
of its clock power.

.. table:: Estimate of the new register gates of a slice

   =================  =====  ==========  ====================  ============
   Unit               Gates  Flip-flops  Share of cycles       Saving (mW)
   =================  =====  ==========  ====================  ============
   ``resampler``          7       1,429  0.012 to 0.388               1.711
   ``ratio_servo``        6         694  0.018 to 0.371               1.063
   ``slice_intake``       6         507  0.006 to 0.012               0.851
   ``crosspoint``         3         514  0.008 to 0.388               0.582
   ``slice_regs``         2          77  0.003 to 0.022               0.128
   ``frame_control``      2          57  0.002                        0.095
   Slice                 26       3,278                               4.430
   =================  =====  ==========  ====================  ============

The estimate is 26.17 mW a slice and 215.81 mW for the engine, against
goals of 28.0 mW and 232 mW. The spine keeps release 1.5's banks
(section 9), so its share is release 1.5's. Release 1.6's sign-off
measured 26.45 mW a slice and 217.94 mW for the engine (run clean-16). The
multiplier lanes of the resampler and the crosspoint are enabled in 38.8%
of cycles, while a product is in them, and the banks with load enables in
under 3%. Like the figures of release 1.5, the estimate rests on the kit's
typical-only memory view.

10.6 Slice clock budget
-----------------------

The slice's clock budget is the mean clock arrival at its port registers,
counted from an ideal edge at its ``clk`` pin, and it is the figure that the
top aims its spine registers at. A port register takes data from an input
pin other than ``clk``, ``scan_en`` and ``scan_mode``, or drives an output
pin, so each chain's first and last flip-flop are port registers too. Each
register's arrival is taken midway between its early and late arrival, with
the 5% derates, on the extracted wires of the routed slice. The budget and
its tolerance are listed below.

.. table:: Slice clock budget

   ======  ===========  ==============  ================
   Corner  Budget (ps)  Tolerance (ps)  Release 1.5 (ps)
   ======  ===========  ==============  ================
   SS            280.0             5.0             227.3
   FF            156.0             5.0             124.8
   ======  ===========  ==============  ================

The figures of release 1.5 are its port registers' mean arrivals from an
ideal edge (run clean-10). Three quarters of the registers of release 1.6
sit behind clock gates, one level deeper in the tree, and the tree
builder's own skew limit of 100 ps let their arrivals spread over 33 ps at
FF, which cost hold cells on every kind of path. The tree is therefore
built with a skew limit of 15 ps, and the budget lies one root buffer size
above the port registers' mean with the fastest root, about 8 ps at SS and
4 ps at FF, so that the size can move the mean either way. The ideal edge
keeps the budget apart from whatever drives the pin. Sign-off's driver on
``clk`` adds 26.5 ps at SS and 9.5 ps at FF to every register of the
release 1.6 trials alike, which the port budgets, counted from the mean
arrival, do not see.

The clock tree stage estimates the mean on placement wires, which read
25.3 ps later at SS and 13.6 ps later at FF than the extracted wires of
trial gate-15, and
chooses pads between the pin and the root buffer and then the root
buffer's size to come nearest the budget at both corners. The ECO stage
measures the mean on the extracted wires and sets the pads and the size
again where it lies more than 4 ps off, with the difference between the
estimated and the extracted wires measured there. The routed slice must lie
within the tolerance at both corners, which ``make clock-budget`` checks.
Each timing view carries the budget on its ``clk`` pin as the attribute
``port_clock_budget``. The top adds it to the arrival at each slice's clock
pin, with what the pin's slew adds to the midpoint of the view's clock tree
paths, so a change inside the slice that keeps the budget leaves the top's
target where it was.

11. Spare Cells
===============

Both levels carry spare cells for changes confined to the metal layers. A
spare group holds the cells listed below, which cover inversion, buffering,
the two-level gates of a decode or a condition, a comparison, and one
flip-flop with the AND gate of the design's synchronous reset. The
flip-flop is the scan twin that the design uses (``SDFHx1_ASAP7_75t_R``).
No flip-flop of the design has an asynchronous reset.

.. table:: Cells of one spare group

   =========================  =====  ==========
   Cell                       Count  Width (um)
   =========================  =====  ==========
   ``INVx2_ASAP7_75t_R``          2       0.216
   ``BUFx4_ASAP7_75t_R``          1       0.378
   ``NAND2x1_ASAP7_75t_R``        2       0.324
   ``NOR2x1_ASAP7_75t_R``         2       0.324
   ``AOI21x1_ASAP7_75t_R``        1       0.432
   ``OAI21x1_ASAP7_75t_R``        1       0.432
   ``XOR2x1_ASAP7_75t_R``         1       0.648
   ``AND2x2_ASAP7_75t_R``         1       0.324
   ``SDFHx1_ASAP7_75t_R``         1       1.350
   ``TIELOx1_ASAP7_75t_R``        1       0.162
   =========================  =====  ==========

A group is 13 cells and 1.47 um\ :sup:`2`. Every input of the group,
the flip-flop's clock, scan input and scan enable included, is tied to
the group's own tie cell, and every output is left open.

A late change is a fix to control logic, not to the datapath: a decode,
a condition, a state bit or a gated enable, of some tens of gates and a
few flip-flops beside one control unit. The control units are the
register bridge, bus adder, peak meter, frame timer and input port in the
spine, and the bank scheduler, frame control, slice registers and ratio
servo in the slice. The groups are placed as follows.

* The standard-cell area is cut into square tiles, 30 um in the slice
  and 60 um at the top. Every tile with at least 40 logic cells in the
  slice, or 5 at the top, gets a group at the centre of its cells. The
  top's threshold is low because the port buffers along the south edge
  stand in small clusters.
* Every control unit gets one more group at the centre of its cells in
  the tile that holds most of them, which is where its control registers
  sit. A unit's whole centre can lie far from them, because trees and
  pipelines carry some units' cells across the die (the register bridge's
  read tree spans 750 um of height).

In release 1.3 (run clean-7) this gives 38 groups in a slice (494 cells,
1.79% of its routed logic cells) and 24 at the top, 19 by tile and 5 by
control unit (312 cells, 1.86%), and a control unit then has its own group
and the groups of the tiles that it covers, enough for a fix of two dozen
gates and two flip-flops. Every logic cell must lie within 60 um of a
group in the slice and 80 um at the top, and 99% of them within 20 um and
45 um. Isolated cells set the largest distance: the hold buffers at the
macro pins in the slice, and the output buffers of the scan ports along
the top's south edge.

The groups are made after global placement, scan stitching and the port
buffers, so that no spare flip-flop joins a chain and the groups follow
the logic where it stays, by a query of the placed cells. No
coordinate is typed in. The legalizer then gives each cell a site beside
its group's centre. The combinational spares, the tie cells and the tie
nets are marked so that repair and legalization keep them. The spare
flip-flops are left unmarked, because the clock tree builder stops on a
marked flip-flop, and nothing else removes an unloaded flip-flop.

A spare flip-flop gets its clock from the nearest leaf net of the
ungated tree of its clock, through a new wire from that net to its clock
pin. A leaf behind a clock gate or on the early branch of the bus outputs
would clock it only while that gate is enabled, or early. The hand-off
lists the nearest ungated leaf of each clock for every spare flip-flop. It
then stays off the scan chains, with scan enable and scan input tied low,
unless the change also threads it into the nearest chain of its own clock:
its scan input from one flip-flop's output and its output to the next
flip-flop's scan input, with its scan enable on the nearest ``scan_en``
buffer. The longest chain then holds one more flip-flop, still within 300.
Its output is inverted like every chain flip-flop's, so the chain's length
and polarity both change by one.

The spares add about 50 um\ :sup:`2` to the slice, 0.15% of its core, so
the routed slice stays within the utilization of 52%. They draw only
leakage, so the static drop does not change. They take sites from the
tiles with the most logic, and their effect on timing is judged at
placement.
