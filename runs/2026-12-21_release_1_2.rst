==================================
Run record: release 1.2 (clean-5)
==================================

Release 1.2 is release 1.1's engine with the bus mute (Mixing Engine
Specification, section 7.3) added as a functional ECO on its routed top.
One ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` from a fresh clone
of commit 92ec826 into an empty build folder (run clean-5, 93 min 56 s, with
a CI run beside it for most of that time) rebuilt release 1.1 from the
frozen sources, ran the ECO on its routed top, and ended in SIGNOFF PASS at
``mix_slice`` (28 checks passed), ``mix_engine`` (29) and
``mix_engine_mute`` (30). The project's checks passed on both top layouts:
unknowns after reset, scan shift through all 272 chains, SLVT share, the
seven-stage bound, the floorplan and scan targets, and flat timing at all
eight slice positions in both modes. The rebuilt slice and top equal
those of run clean-4 in every DEF line and every sign-off figure, and the
ECO removed the same 94 cells as in the trial run eco-6. ``make handoff``
then built the views with the engine from the ECO layout (run hand-4, 4 min
on the same clone, whose manifest names commit 92ec826 "with changes"
because ``--record`` had rewritten ``runs/signoff.csv`` there). Flat timing
on the hand-off netlists, parasitics and constraints gave +31.1 ps of setup
at SS and +7.1 ps of hold at FF, and the engine's views lie within 0.8 ps
of flat timing at every sample, bus and register port.

The plan
========

The ECO plan is the document Bus Mute ECO of Release 1.2, reviewed before
the ECO ran (Mixing Engine Design Review, findings M-1 to M-7). The RTL
patch adds MUTE to the register bridge in the south band, a transfer copy
and the bus's bit (``out_mute``) to the bus adder at mid-height, and a clear
of the sample at the bus output register. The stage synthesizes the patched
RTL, takes in the input logic of the 65 new and 56 changed registers back
to what the start netlist already has, places each new register at the
registers that its logic reads, lets new loads take the nearest old
repeater, sweeps the old logic that nothing reads, joins the new flip-flops
to the spine's register tree and to two chains, routes the changed nets and
repairs the rest (record of the bus mute ECO stage).

What the ECO touched
====================

The figures below are sign-off's (``frozen`` and ``goals``) and the ECO
stage's own report. The bounds were written from the plan before the first
ECO run.

.. table:: Cells and nets of the ECO

   ========================================  ==========  =======
   Figure                                    clean-5     Bound
   ========================================  ==========  =======
   ``cells_added``                           541         600
   ``cells_removed``                         94          400
   ``cells_resized`` (start cells)           0
   ``cells_moved``                           0           0
   ``nets_rerouted``                         972         1,000
   Gates of input logic brought in           326
   New flip-flops                            65
   Inverters onto old repeaters              19
   Repair buffers, slew and load             120
   Hold buffers                              11
   Registers with a new input                56
   ========================================  ==========  =======

MUTE sits in the south band beside the bridge's capture registers, where
its write data and its read-back are. The transfer copy and ``out_mute``
sit at mid-height beside the cycle 5 registers, whose bus number selects
the copy. MUTE joined chain 0 after ``capture_offset[5]``, and the other 33
flip-flops chain 10 after ``limit_bus[2]``, so the two chains hold 245 and
246 flip-flops. No leaf of the register tree took more than eight new
clock pins.

The stage ran 1 min 03 s on four threads (06:39:05 to 06:40:08 in clean-5),
with 3 s for the input logic and 12 s for the GDS, against 3 min 20 s for
the top's whole layout from floorplan to GDS in the same run (06:02:15 to
06:05:35). The synthesis of the patched RTL took about 15 s.

Before and after
================

The table compares the top of release 1.1 with the ECO layout, both from
run clean-5. Slack is in ps, setup at SS and hold at FF, from sign-off
unless marked flat.

.. table:: Release 1.1 against release 1.2

   ========================================  ============  ============  ===============
   Figure                                    1.1           1.2           1.2 target
   ========================================  ============  ============  ===============
   Sign-off                                  PASS, 29      PASS, 30      PASS
   Setup, top (func, shift)                  +33.3,        +33.6,        not negative
                                             +4,508        +4,512
   Hold, top (func, shift)                   +7.4, +7.4    +7.4, +7.4    at least +5
   Setup, flat (func, shift)                 +24.0,        +28.7,        not negative
                                             +4,450        +4,452
   Hold, flat (func, shift)                  +7.1, +7.1    +7.1, +7.1    at least +5
   Partial sum to bus output                 7 cycles      7 cycles      7 cycles
   Static drop, top (VDD, VSS)               1.18, 1.91%   1.18, 1.93%
   Static drop, both levels (VDD, VSS)       1.47, 2.20%   1.47, 2.22%   at most 3% each
   Spine chains                              16, 213       16, 213       at most 300
                                             to 214        to 246
   Spine flip-flops                          3,410         3,475
   Cells placed, top (slices apart)          16,354        16,801
   Cell area, top                            2,382 um2     2,440 um2
   Wire length, top                          554.2 mm      590.1 mm
   Power, engine                             457.31 mW     457.42 mW
   Port skew, top                            22 ps         27 ps         50 ps
   Mutants caught, all and control           90%, 90%      90%, 90%      85%, 70%
   Coverage, lines and branches              99.0, 97.9%   99.0, 98.0%   90% each
   Bench runs                                10            11
   ========================================  ============  ============  ===============

The drop of both levels adds the slice's 0.29% on each rail. The wire
grew by 35.9 mm, about 22 mm of it the two long groups of new nets (MUTE
to the transfer copy over about 400 um, ``out_mute`` to the output
registers over about 370 um) and the rest the rerouted start nets.

Worst paths of the ECO top
==========================

The five worst setup paths at SS and hold paths at FF of the functional
mode, as sign-off timed the ECO layout with the slices as timing views,
are listed below. One new path enters the setup list: the read path of
``rdata_hold``, through the new read multiplexer.

.. table:: Five worst setup paths of the ECO top at SS, functional mode

   =====  =========================================  ==========================================
   Slack  Start                                      End
   =====  =========================================  ==========================================
   +33.6  ``in_data[37]``                            ``u_input_port.head_data[34]``
   +35.1  ``in_data[29]``                            ``u_input_port.head_data[29]``
   +38.4  ``in_data[22]``                            ``u_input_port.head_data[22]``
   +39.2  ``u_reg_bridge.engine_state[0]``           ``u_reg_bridge.rdata_hold[1]``
   +40.4  ``u_frame_timer.time_base[0]``             ``u_frame_timer.in_epoch``
   =====  =========================================  ==========================================

.. table:: Five worst hold paths of the ECO top at FF, functional mode

   =====  ==========================================  ==========================================
   Slack  Start                                       End
   =====  ==========================================  ==========================================
   +7.4   ``u_peak_meter.gen_bus[8].peak[0]``         ``u_reg_bridge.u_unit_request_pipe.stage[25]``
   +7.9   ``u_bus_adder.near_data[287]``              ``u_bus_adder.near_data[269]``
   +8.0   ``u_bus_adder.near_data[272]``              ``u_bus_adder.near_data[248]``
   +8.0   ``u_bus_adder.near_data[281]``              ``u_bus_adder.near_data[268]``
   +8.0   ``u_peak_meter.gen_bus[6].latest[1]``       ``u_peak_meter.gen_bus[2].peak[1]``
   =====  ==========================================  ==========================================

All names lie under ``u_spine``. The shift mode's worst hold paths are the
same but for a crossing of ``ack_level`` at +7.9 ps.

Tests of the mute
=================

The mute run (``+test=mute``, about 3 s) was written from the
specification, apart from the patch. It checks a write and its read-back, mute and unmute of several buses in mid-traffic at their
exact transfers, the meters of muted buses (saturating ones included),
``rst_n`` alone clearing MUTE, ``reg_rst_n`` alone leaving it, accesses in
the first cycle after each reset, a broadcast write leaving MUTE, and a
write in flight at each reset. The reference model gained MUTE with six
unit tests (a seventh, on address bits 31 to 16, came after this run),
and CI checks the committed cases patch against its generator.
Deliberately wrong RTL variants in scratch copies were run once: a mute one
transfer late, a copy taken at bus 31, the meter after the mute, MUTE reset
by ``reg_rst_n``, a mute applied at once, a broadcast reaching MUTE, and
others were caught; a write taken 40 cycles late was not. The sign-off
draw of the mute configuration caught 27 of 30 mutants and 18 of 20
control mutants.

Misses and what was not checked
===============================

No target of release 1.2 is missed. Unchecked or weak, each with a row of
``signoff/pending`` where it is the bench's:

- The mute run places every MUTE write where its acknowledge fixes the
  transfer, so it resolves the edge at which the write takes effect only
  to about 40 cycles (``bench_mute_effect_edge``).
- A write in flight at ``rst_n`` is run only where the engine cannot yet
  have performed it; the branch whose acknowledge arrives during the reset
  is not.
- A draw of mutants limited to the patched spine units left five survivors
  in release 1.1's logic (``bench_mute_draw_survivors``).
- A ``rst_n`` pulse under 16 cycles is outside the specification since
  release 1.2 (review finding M-4), and no run makes one.
- The release 1.1 rows of the pending list stand as they were, and the
  hold cells of the ECO top were not counted by class.
