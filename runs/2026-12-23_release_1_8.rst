===================================
Run record: release 1.8 (clean-18)
===================================

Release 1.8 adds the bench run ``port_bounds``, which holds every kind of
register access to the acknowledge bounds of the Interface
Specification, section 1.3: ``reg_ack`` rises at the latest at the sixth
rising edge of ``reg_clk`` after the edge that launches ``reg_req``, and
at the 40th for a CLEAR_COEF write. The RTL and the layouts are release
1.7's.

Failing case
============

A coefficient clear whose state machine returns to idle after every
granted word, planted in ``rtl/slice/slice_regs.sv`` (line 149, ``==``
turned into ``!=``), passed every run of the testbench. It clears all 256
words and acknowledges, but each word costs a return through the idle
state, so the write is acknowledged about 56 ``reg_clk`` edges after its
request instead of 39 at most, and address 0 is cleared once more after
the acknowledge. The testbench's twelve runs, which the lock holds, give
each access the deadline that the case generator plans with, 700 cycles
for CLEAR_COEF, so the slow clear met all of them, and the second clear
of address 0 comes long before the next request can reach a slice. The
acknowledge time is therefore the only output that shows the fault.

``port_bounds`` (case generator release 1.8) runs all 512 inputs at
random rates between 44.1 and 192 kHz with every gain at zero, so every
bus is zero whatever the cycle in which a coefficient write or clear
lands, while the resampler and crosspoint hold the RAM ports. Six rounds
follow each other without a gap, so their clears fall at drifting points
of the frame. Each round raises 24 accesses: a broadcast and a
single-slice CLEAR_COEF, a coefficient word of one slice and of all,
a gain word, a broadcast gain read, an ENABLE write, four slice status
reads, the spine's ID, STATUS, MUTE, SHIFT and METER, an unmapped
region and an address with its upper bits set. The testbench raises a
request at the first falling edge of ``reg_clk`` in or after its start
cycle and sees ``reg_ack`` one edge after the edge that raises it, so
each access is given the deadline start + 10 x edges + 14 cycles, which an
acknowledge within the bound always meets and one an edge later never
does.

.. table:: port_bounds on the RTL and on the planted clear

   ====================================  ================  ==========================================
   Case generator and RTL                Verdict           Lines
   ====================================  ================  ==========================================
   Bounds 6 and 40, RTL                  BENCH PASS        352 bus samples checked, 0 wrong
   Bounds 6 and 40, planted clear        BENCH FAIL: 24    every CLEAR_COEF late, and the accesses
                                                           after each clear then start late
   Bounds 5 and 39, RTL                  BENCH PASS
   Bounds 4 and 40, RTL                  BENCH FAIL: 72
   Bounds 6 and 38, RTL                  BENCH FAIL: 5     five clears at their 39th edge
   ====================================  ================  ==========================================

The lines of the planted clear::

   ERROR seg 0 T 17241: access 3 to 0000f008 acknowledged at seg 0 T 17216, deadline 17063
   ERROR seg 0 T 17831: access 4 to 00004008 acknowledged at seg 0 T 17806, deadline 17583

The last three rows were made with the bounds lowered in a scratch copy of
the case generator, to show that the deadlines cut exactly at the bound.
A scratch copy of the testbench that counted the edges of every access in
all seventeen runs, each from the end of the wait for the slices after
``rst_n``, found at most 5 edges for other accesses and 39 for a clear,
the latter in the ``registers`` and ``port_bounds`` runs. That copy was not
kept, because the testbench is locked.

The run stands beside the engine's testbench, whose twelve runs the
design file already holds, and in the slice's own testbench, which had
ten. The slice's configuration plants the clear as the fault
``clear_coef_early_idle``, which must fail ``port_bounds``, and CI now
runs the slice's testbench and faults check (``make ci-slice-function``).
The engine's faults check runs only the design's own twelve runs, so the
fault is not listed there (pending row ``bench_ack_bounds``).

Sign-off
========

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit ead64f3 into an empty build folder (run clean-18, 50 min 25 s)
ended in SIGNOFF PASS at both levels, and ``make checks`` passed in the
same run. The slice's faults check now has its one entry and passes, so
the slice counts 29 checks::

   SIGNOFF PASS mix_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mix_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   mix_slice faults clear_coef_early_idle | caught by bench:run/test=port_bounds: BENCH FAIL: 24 errors,
      after: ERROR seg 0 T 17241: access 3 to 0000f008 acknowledged at seg 0 T 17216, deadline 17063

The layouts are rebuilt from the same RTL and scripts as release 1.7, and
every recorded figure of both levels equals clean-17's, so ``--record``
left ``runs/signoff.csv`` unchanged: slack, hold, power (26.45 and
218.01 mW), drop, cells, coverage and mutants. The project's checks
gave the same figures too (243 and 283 hold cells, flat timing +50.1 ps
setup and +5.7 ps hold). The slice's eleven testbench runs took 26.8 s
of simulation in its sign-off and the engine's twelve 28.2 s. The top's
design rule check took 26.6 minutes, against 47.6 in clean-17, on
another machine. Excerpts are in ``runs/excerpts/clean-18_signoff.txt``
and ``clean-18_checks.txt``. ``make handoff`` on the same build (run
hand-12, 5 min 6 s) built all 30 views, found both levels' abstracts
equal to release 1.3's pin by pin (748 and 262 pins), and found the
engine's views within +0.2 ps of flat timing.

A trial on this machine (trial-18, commit fc5c176, ``make -j2 signoff``)
was stopped once its slice had passed with clean-17's figures, because
clean-18 repeats it in full.

CI run ci-24, a fresh clone of commit ead64f3 with an empty HOME, passed
in 15 min 53 s beside clean-18. Its new step ran the slice's testbench and
faults check (36 s of simulation for eleven runs), and the engine's
mutants, with ``port_bounds`` among the runs beside the testbench, kept
the draw of clean-17: 26 of 30 and 19 of 20 caught. CI run ci-25 at
commit 8d4bb95, which adds this record and the README, passed alone in
11 min 8 s, with 33.0 s of simulation for the engine's twelve runs.

What failed or went unchecked
=============================

- The engine's own testbench, twelve runs held by the lock, still gives a
  CLEAR_COEF write 700 cycles, and its faults check runs only those runs,
  so ``port_bounds`` stands beside it and a sign-off with ``--release``
  would not count it at the engine (``bench_ack_bounds``). At the slice
  it is one of the testbench's own runs.
- ``port_bounds`` uses the testbench's one phase of ``reg_clk`` to
  ``clk``. Accesses raised during the wait after either reset keep the
  looser deadlines of the other runs, and the bound is checked with the
  gains at zero, so the run compares no non-zero bus sample.
- The second clear of address 0 after the acknowledge, which the planted
  fault also makes, is not seen at any port: the next request reaches a
  slice long after it.
- The engine's mutant survivors are those of clean-17, among them
  ``clearing`` stuck at 0 in the bank scheduler's ``fetch_uses``, which
  was not looked into here.
