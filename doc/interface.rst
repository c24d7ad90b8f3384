=========================================
Mixing Engine Interface Specification
=========================================

1. Top-Level Ports
==================

The ports of ``mix_engine`` are listed below by interface. All ``in_`` and
``out_`` ports are synchronous to ``clk``, and all ``reg_`` ports to
``reg_clk``. A signal is sampled on the rising edge of its clock.

.. table:: Top-level ports

   =====================  =====  =========  ======================================================
   Port                   Dir    Width      Function
   =====================  =====  =========  ======================================================
   ``clk``                in     1          Engine clock, 1.0 GHz
   ``rst_n``              in     1          Engine reset, active low, asynchronous assertion allowed
   ``in_valid``           in     1          Beat valid
   ``in_data``            in     64         Beat: stamp [63:33], input number [32:24], sample [23:0]
   ``in_ready``           out    1          Beat accepted in a cycle with ``in_valid`` high
   ``in_epoch``           out    1          High at a functional start or wrap of the time base
   ``out_valid``          out    1          Bus sample valid
   ``out_bus``            out    5          Bus number
   ``out_data``           out    24         Bus sample, two's complement
   ``reg_clk``            in     1          Register port clock, 100 MHz, asynchronous to ``clk``
   ``reg_rst_n``          in     1          Register port reset, active low. A pulse that one rising
                                            edge of ``reg_clk`` samples low resets the register port fully
   ``reg_req``            in     1          Request, held until ``reg_ack`` is high
   ``reg_write``          in     1          1 for a write, 0 for a read
   ``reg_addr``           in     32         Word address
   ``reg_wdata``          in     32         Write data
   ``reg_ack``            out    1          Acknowledge
   ``reg_rdata``          out    32         Read data, valid while ``reg_ack`` is high
   ``scan_en``            in     1          Scan shift enable
   ``scan_mode``          in     1          Test mode: resets and clock gates under test control
   ``scan_in``            in     272        Chain inputs: slice *k* chain *c* on bit 32\ *k* + *c*, spine on 256 to 271
   ``scan_out``           out    272        Chain outputs, numbered as ``scan_in``
   =====================  =====  =========  ======================================================

1.1 Sample input
----------------

``in_valid`` and ``in_ready`` form a valid/ready stream. A beat transfers in
a cycle in which both are high. Once ``in_valid`` is high, the beat must be
held unchanged until it transfers. ``in_ready`` is low from the fourth rising
edge of ``clk`` after ``rst_n`` is asserted until every slice has finished its
clear. ``rst_n`` must stay low for at least 16 cycles of ``clk``, because a
shorter pulse during a transfer lets the spine see the rest of the
interrupted transfer once its own reset has ended. A beat accepted in the three cycles before is lost with the reset. Stamps must be values of the
engine time base (Engine Specification, section 2.1), so the receiver
restarts its count at ``in_epoch`` and discards any beat that it stamped
before. Beats of one input must arrive in stamp order, and each must reach
the engine within 1,024 cycles of its stamp, less 100 cycles for the
engine's own intake. A slice takes at most one beat every two cycles and
queues up to 32, so a burst for one slice is held back at ``in_ready``.

1.2 Bus output
--------------

In every frame ``out_valid`` is high for 32 consecutive cycles, with
``out_bus`` counting 0 to 31. Between transfers ``out_bus`` holds 31 (0 after
reset), and ``out_data`` is not specified. The cycle of each bus is fixed (Engine
Specification, section 2.3). There is no back-pressure.

1.3 Register port
-----------------

The register port uses a four-phase handshake on ``reg_clk``.

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The next request may start once
   ``reg_ack`` is low.

An access takes at most six ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``, and a CLEAR_COEF write at most 40, apart from the wait for the
slices after ``rst_n`` and for the engine side after ``reg_rst_n``. The
cycles are counted in rising edges of ``reg_clk`` after the edge that
launches ``reg_req``, the last of them being the edge that raises
``reg_ack``.

2. Register Map
===============

Every request, region 0 included, waits until all slices are ready, so
STATUS reads 0x1FF whenever it can be read. ``reg_addr`` is a word address. Bits 31 to 16 must be zero, bits 15 to 12
select a region and bits 11 to 0 are the offset within it. An unmapped
address, one with any of bits 31 to 16 set included, reads as zero and
ignores writes, and is acknowledged like any other.

.. table:: Regions

   ======  ==========================================================================
   Region  Contents
   ======  ==========================================================================
   0       Spine registers
   1 to 8  Slice 0 to 7, at offsets given in section 2.2
   15      Broadcast: a write goes to all eight slices and is acknowledged when all
           are done. A read returns slice 0's register.
   ======  ==========================================================================

2.1 Spine registers
-------------------

.. table:: Spine registers (region 0)

   =============  ==========  ======  ========================================================
   Offset         Name        Access  Fields
   =============  ==========  ======  ========================================================
   0x000          ENGINE_ID   RO      0x4D495831
   0x001          STATUS      RO      [7:0] ready bit of slice 0 to 7, [8] all ready
   0x002          FRAMES      RO      Frames started since reset, 32 bits, wrapping
   0x003          MUTE        RW      [*b*] mute of bus *b*, reset 0
   0x040 + *b*    SHIFT       RW      [2:0] right shift of bus *b*, reset 0
   0x080 + *b*    METER       RO/W    [3:0] latest code, [7:4] persistent code, [8] saturated;
                                      a write of any value sets [7:4] to 15 and clears [8]
   =============  ==========  ======  ========================================================

2.2 Slice registers
-------------------

.. table:: Slice registers (regions 1 to 8 and 15)

   ===============================  ===========  ======  ==============================================
   Offset                           Name         Access  Fields
   ===============================  ===========  ======  ==============================================
   0x000                            STATUS       RO      [0] ready, [1] overrun seen, [2] late seen
   0x001                            LOAD         RO      [12:0] busy cycles of the last frame,
                                                         [28:16] largest since reset, each
                                                         saturating at 8,191
   0x002                            OVERRUNS     RO      [15:0] overrun count, saturating
   0x003                            LATES        RO      [15:0] late arrival count, saturating
   0x004, 0x005                     LOCK         RO      Lock bit of inputs 0 to 31, 32 to 63
   0x006, 0x007                     ENABLE       RW      Enable of inputs 0 to 31, 32 to 63, reset 0
   0x008                            CONTROL      W       [0] CLEAR_COEF: zero both coefficient RAMs
   0x400 + 16\ *i* + *b*\ [4:1]     GAIN         RW      [15:0] gain of input *i* on bus *b* with
                                                         *b*\ [0] = 0, [31:16] with *b*\ [0] = 1
   0x800 + 32\ *p* + *j*            COEF         RW      [23:0] coefficient *j* of phase *p*;
                                                         [31:24] stored, not used
   ===============================  ===========  ======  ==============================================

The spine takes a slice as ready once its ``smp_full`` has been low after
reset. CONTROL reads as zero, and unused bits of every register read as zero. An
ENABLE write applies to beats taken after its acknowledge, and whether it
applies to a beat taken before the acknowledge is free. SHIFT, METER and
MUTE are reset by ``rst_n`` alone. A
muted bus leaves with ``out_data`` zero in its slot (Engine Specification,
section 7.3). In release 1.3 METER measures a muted bus as if it were not
muted. From release 1.4 a muted bus is metered as zero: its latest code
reads 15, its persistent code is not lowered and its saturated bit is not
set by a muted sample, and a MUTE write mutes a transfer's ``out_data`` and
its metering together (Engine Specification, section 7.2). Other offsets below 0x400 read as zero. A write to CONTROL with bit 0 set is
acknowledged after all 512 coefficient words are zero.

3. Requests That Meet
=====================

Each case below gives the outcome, or states that the order is free, where
two requests can meet on one address or resource.

.. table:: Outcomes of requests that meet

   =========================================================  ==================================================================
   Case                                                       Outcome
   =========================================================  ==================================================================
   Sample write and tap read of one history word              The tap read is served first. The pass never needs the sample
                                                              being written, because its window ends at the newest committed
                                                              sample, so the result does not depend on the order.
   Two samples of one input in one history word               The second read-modify-write waits until the first has written.
                                                              Both samples are kept.
   Register access and datapath on a coefficient RAM          The datapath is served first, the register access in a later free
                                                              cycle. A coefficient write acknowledged before frame *k* starts
                                                              applies to frame *k*'s pass. During a pass the frame in which a
                                                              new coefficient takes effect is free.
   Register access and crosspoint on the gain RAM             As above. A gain write acknowledged before frame *k* + 1 starts
                                                              applies to the mix of frame *k*'s samples.
   Register access and the history, servo or ping-pong RAMs   No register reaches these RAMs.
   Two register writes to lanes of one word                   Each is its own read-modify-write, in order of the requests.
                                                              Other lanes keep their values.
   Register write at a frame boundary                         The rules above apply. ``reg_ack`` is never raised before the
                                                              RAM word is written.
   Arrival and per-frame pass of one input                    The servo orders them in one pipeline. Within the rates, the pass
                                                              commits exactly the arrivals stamped before the frame's cutoff,
                                                              whichever came first, so the result does not depend on the
                                                              order. Beyond the rates, an arrival that finds three pending
                                                              commits the oldest at once (Engine Specification, section 4.2),
                                                              and which of it and the pass comes first is free.
   ENABLE write and the per-frame pass                        A write acknowledged before frame *k* starts applies to frame
                                                              *k*'s pass. During a pass, the frame in which it takes effect
                                                              is free for each input.
   Broadcast write and a slice's datapath                     Each slice applies the write under the rules above. The
                                                              acknowledge waits for the slowest slice.
   Request in flight when ``rst_n`` is asserted               If ``reg_ack`` rises within four ``reg_clk`` cycles of the
                                                              assertion, the request was performed before the reset, and a
                                                              write to state that ``rst_n`` resets (spine registers, gains) is
                                                              lost, while one to coefficients stays. Otherwise the request is
                                                              held and performed once all slices are ready again. A write may
                                                              be performed twice, and a read returns the value after the
                                                              reset.
   Request in flight when ``reg_rst_n`` is asserted           The engine completes it and its acknowledge is discarded.
                                                              ``reg_ack`` is low from the first rising edge of ``reg_clk``
                                                              that samples ``reg_rst_n`` low, and rises again only for a
                                                              request taken after the release. The next request is taken
                                                              once both sides are idle.
   Access in the first cycle after ``rst_n`` ends             Held until all slices are ready, then performed.
   Access in the first cycle after ``reg_rst_n`` ends         Taken once the engine side has returned to idle.
   Both resets overlapping a request                          A request cut by ``reg_rst_n`` while the engine restarts may
                                                              be dropped instead of completed.
   Beat in the first cycle after ``rst_n`` ends               Not accepted: ``in_ready`` is low until all slices are ready.
   MUTE write and a transfer                                  A write acknowledged before a transfer's first cycle applies to
                                                              the whole transfer, and one requested after it applies from a
                                                              later transfer. For a write requested before and acknowledged
                                                              after the first cycle, the transfer is free (Engine
                                                              Specification, section 7.3). No transfer mixes two MUTE values.
                                                              From release 1.4 the transfer's metering follows its
                                                              ``out_data`` in every case.
   SHIFT write and a sample of its bus                        A write acknowledged before the sample's cycle on ``out_data``
                                                              applies to it, and one requested after that cycle does not. In
                                                              between, either shift is free, so one transfer can mix them.
   METER clear and a sample of that bus in one cycle          The clear goes first, and the sample is then metered, so a muted
                                                              sample leaves the persistent code at 15 and the flag clear.
   Broadcast write (region 15) and MUTE                       MUTE is unchanged, since region 15 reaches only the slices.
   MUTE write in flight when ``rst_n`` is asserted            The reset clears MUTE. If ``reg_ack`` rises within four
                                                              ``reg_clk`` cycles of the assertion, the write was performed
                                                              before the reset and MUTE stays zero. Otherwise the write is
                                                              performed once all slices are ready, before the first transfer
                                                              after the reset, and MUTE holds its value from that transfer on.
   MUTE write in flight when ``reg_rst_n`` is asserted        The engine performs it and its acknowledge is discarded. The
                                                              write applies to every transfer whose first cycle begins at
                                                              least one ``reg_clk`` cycle after the ``reg_clk`` edge that
                                                              took the request, and whether it applies to an earlier one is
                                                              free.
   MUTE access in the first cycle after either reset ends     As for any request. After ``rst_n`` a read returns zero unless
                                                              a held write was performed first.
   =========================================================  ==================================================================

4. Slice Ports
==============

The slice's ports all lie on its spine-facing edge. Every slice input is
driven by a spine register and every slice output comes from a slice
register, so each crossing has a whole cycle less the port budgets.

.. table:: Slice ports

   ====================  =====  =====  ==================================================================
   Port                  Dir    Width  Function
   ====================  =====  =====  ==================================================================
   ``clk``               in     1      Engine clock
   ``rst_n``             in     1      Synchronous reset from the spine's reset pipeline, active low
   ``frame_start``       in     1      One-cycle pulse, ``FRAME_PIPE_STAGES`` after the frame's start
   ``smp_valid``         in     1      Beat for this slice
   ``smp_input``         in     6      Input number within the slice
   ``smp_sample``        in     24     Sample
   ``smp_time``          in     31     Stamp
   ``smp_full``          out    1      Intake nearly full: at most 8 more beats may be sent. High from reset until the slice is ready
   ``cfg_valid``         in     1      One-cycle register request
   ``cfg_write``         in     1      1 for a write
   ``cfg_addr``          in     12     Offset within the slice's region
   ``cfg_wdata``         in     32     Write data
   ``cfg_ack``           out    1      One-cycle acknowledge; at most one request is outstanding
   ``cfg_rdata``         out    32     Read data, valid with ``cfg_ack``
   ``psum_valid``        out    1      High in the 32 transfer cycles
   ``psum_data``         out    48     Partial sum of bus 0 to 31 in turn
   ``scan_en``           in     1      Scan shift enable
   ``scan_mode``         in     1      Test mode
   ``scan_in``           in     32     Chain inputs
   ``scan_out``          out    32     Chain outputs
   ====================  =====  =====  ==================================================================
