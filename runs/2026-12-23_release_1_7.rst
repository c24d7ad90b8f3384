===================================
Run record: release 1.7 (clean-17)
===================================

Release 1.7 mends the register port's reset. In release 1.6 the port side
of the register bridge was reset only by ``reg_rst_n`` through its
two-stage synchronizer, so for the two ``reg_clk`` edges after an edge had
sampled ``reg_rst_n`` low the port still acted. A pulse that one edge
samples low is a legal reset (no document sets a least length for
``reg_rst_n``), and such a pulse over a MUTE write let the write's
acknowledge, still crossing back, raise ``reg_ack`` in the first cycle
after the release. A requester that had raised its next request there took
that ``reg_ack`` as its own, and its request was lost. A read raised there
returned the cut write's read data.

The port now also samples ``reg_rst_n`` directly, as the input of
``reg_clk`` that the interface makes it. From the first edge that samples
it low until the synchronized reset has taken hold, ``reg_ack`` and
``reg_rdata`` are driven low, the wait for the engine's acknowledge ignores
it, and no request is taken after that first edge, which still takes a
request raised before the assertion. The engine side completes a request
that it has started, as before, and the next request is taken once it has
returned to idle (Mixing Engine Specification, section 8, and Interface
Specification, sections 1 and 3). The crossing entry of the top no longer
names ``reg_rst_n`` as asynchronous. The slice is unchanged but for its
read data assertions (see trial-17 below), which synthesis ignores, and
its sign-off figures equal release 1.6's to the last digit.

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit eadf194 into an empty build folder (run clean-17, 79 min 19 s)
ended in SIGNOFF PASS at both levels, and ``make checks`` passed in the
same run. The release is signed off::

   SIGNOFF PASS mix_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mix_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   mix_engine goals port_skew_ns | 0.02875 (at most 0.04)
   mix_engine goals power_mw | 218.01 (at most 232)

The project's own checks passed on clean-17's layouts: four-state
unknowns after reset (6,479 engine cycles, no unknown sample), scan shift
through all 272 chains, SLVT share (1.8% of the engine), seven stages at
every slice, the floorplan, scan and spare targets, flat timing at all
eight slice positions in both modes, 243 and 283 hold cells and the
slice's clock budget. ``make handoff`` on the same build (run hand-11,
19 min 39 s) built all 30 views, found both levels' abstracts equal to
release 1.3's pin by pin (748 and 262 pins), and found the engine's views
within +0.2 ps of flat timing, each timing view written in a session of
its own corner. Excerpts are in
``runs/excerpts/clean-17_signoff.txt`` and ``clean-17_checks.txt``. The
run took 79 min 19 s against clean-16's 32 min 26 s, on a new machine.
The top's design rule check alone took 47.6 minutes; clean-16's check
times were not kept, so the difference was not broken down.

Failing case
============

The bench run ``port_pulse`` holds six rounds, each a ``reg_rst_n`` pulse
that exactly one rising edge of ``reg_clk`` samples low, raised 2.5
``reg_clk`` cycles into a write, and every written word is read back. It
was run on the RTL of release 1.6 (commit 9ad4416, register bridge and
spine) with the same testbench and cases, where it ended in ``BENCH FAIL:
4 errors``, and it passes on the mended RTL (1.6 s).

.. table:: Rounds of the port_pulse run on the register port of release 1.6

   =====  ===============  ======================================  ==============================
   Round  Write cut        Then                                    Release 1.6
   =====  ===============  ======================================  ==============================
   1      Slice 2 GAIN     Write of a slice 5 COEF word at once     Passes
   2      MUTE             Write of a slice 6 GAIN word at once     Fails: the write is lost
   3      Slice 4 ENABLE   Read of a non-zero COEF word at once     Passes
   4      MUTE             Read of a non-zero GAIN word at once     Fails: the read returns zero
   5      Slice 1 COEF,    40 idle cycles, then a read of each      Slice passes, MUTE fails:
          then MUTE                                                 ``reg_ack`` with no request
   6      SHIFT            Write of another bus's SHIFT at once     Fails: the write is lost
   =====  ===============  ======================================  ==============================

The bench's lines on release 1.6::

   ERROR seg 0 T 3231: read 8 of 00007773 gave 00000000, expected 41803699 (mask ffffffff)
   ERROR seg 0 T 7061: read 13 of 00003645 gave 00000000, expected 04f3ab93 (mask ffffffff)
   ERROR seg 0 T 10046: reg_ack high with no request
   ERROR seg 0 T 11221: read 22 of 00000051 gave 00000000, expected 00000001 (mask ffffffff)
   BENCH FAIL: 4 errors

A round fails on release 1.6 only where the engine's acknowledge is back
before the second ``reg_clk`` edge after the port took the request (10 ns).
A monitor in a copy of the testbench measured the acknowledge at 3.2 ns
after the request for MUTE and the bridge's other own addresses, 9.2 ns
for SHIFT and METER, 13.2 ns for a slice's ENABLE, CONTROL and STATUS and
15.2 to 17.2 ns for a slice's RAM words. The slice rounds therefore pass on
release 1.6 as well: its reset takes hold before their acknowledge arrives,
and eight slice targets at 74 start positions across a frame all passed
there. The testbench raises each pulse at one fixed phase of ``reg_clk`` to
``clk`` and drops ``reg_req`` with ``reg_rst_n``, so a request raised just
before the assertion, which the first edge that samples it low still takes,
is not made (``bench_port_pulse_edges`` in the pending list).

Trials
======

trial-17
   Commit c828421 with the layout of the mended RTL (commit 033d634, the
   same RTL), ``make -j2 signoff`` in the working tree. SIGNOFF PASS at the
   slice (29 checks), equal to release 1.6 figure for figure. At the engine
   27 checks passed and four failed::

      FAIL  gatesim      12 of 24 items passed, 312 s
              fail final/test=workload: fails from seed3: %Error: slice_read_checks.sv:93: Assertion failed in
              mix_engine_tb.dut.u_u_slice_4.u_read_checks.gains_after_read: u_gain: u_crosspoint.gains took
              read data at T = 4 with no read at T - 1
      FAIL  levels       0 of 1 items passed, 0 s
      FAIL  faults       5 of 6 items passed, 134 s
              fail port_reset_synchronized: no item of bench:run/test=port_pulse went from pass to fail
      FAIL  record       16 of 17 items passed, 0 s
              fail cell_area_um2: 2486.3, recorded as 2657.4 (within 53.1)

   The gate simulation of the final top failed from random start 3 in all
   twelve runs. The spine's reset synchronizer and pipeline start at
   random, so slice 4's ``rst_n`` read low for a cycle and then high
   again before the first reset arrived, which armed the read data
   assertions while the crosspoint's gate enable was still random. Release
   1.6 passed only because its random starts fell otherwise, and the one
   flip-flop that the mend adds moves every later start value. The
   assertions now arm once ``rst_n`` has stayed high for 32 cycles after a
   low (commit 16a4462), and all twelve runs then passed on trial-17's
   final netlist from random starts 2 and 3 and from all ones (36 of 36).
   ``levels`` failed because that change came while the run was going. The
   fault ``port_reset_synchronized``, the port of release 1.6 planted in a
   copy, was meant to fail the ``port_pulse`` run, but the faults check
   runs only the design's own twelve runs and ``port_pulse`` stands beside
   them, so the entry was taken out again (commit eadf194). The top's cell
   area fell from 2,657.4 to 2,486.3 um2 against release 1.6's record, and
   ``--record`` in the release run records the new figure. ``make checks``
   on the same build passed, with 243 and 283 hold cells.

Timing and hold
===============

The worst paths at sign-off of release 1.7 are listed below against
release 1.6 (clean-16). The slice is the same layout.

.. table:: Worst paths at sign-off

   =====  ======  ========  ========  ====================================================================
   Level  Check   1.6       1.7       Path of release 1.7
   =====  ======  ========  ========  ====================================================================
   Slice  Setup   +50.3 ps  +50.3 ps  ``u_servo.u_divider.remainder[8]`` to ``remainder[9]``
   Slice  Hold    +7.1 ps   +7.1 ps   ``u_servo.u_divider.quotient[6]`` to a scan input, FF
   Top    Setup   +35.7 ps  +36.6 ps  ``in_data[12]`` to ``u_input_port.head_data[12]``
   Top    Hold    +7.4 ps   +7.2 ps   ``u_slice_1/psum_data[22]`` to ``u_bus_adder.near_data[70]``, FF
   Flat   Setup   +18.0 ps  +50.1 ps  The slices' divider remainder loop, func at SS
   Flat   Hold    +7.0 ps   +5.7 ps   ``u_slice_1/psum_data[22]`` to ``u_bus_adder.near_data[70]``, FF
   =====  ======  ========  ========  ====================================================================

The top came out of the same scripts with fewer cells and more hold
cells than release 1.6, as listed below from the project's checks
(``check_targets``, ``check_floorplan`` and ``make hold-buffers``).

.. table:: Top level of release 1.6 against 1.7

   ==================================  ==========  ==========
   Figure                              1.6         1.7
   ==================================  ==========  ==========
   Logic cells                         19,171      16,861
   LVT cells                           2,581       790
   SLVT cells                          196         68
   Cell area (sign-off) um2            2,657.4     2,486.3
   Hold cells                          221         283
   Mean ``clk`` arrival, port, SS ps   708.5       761.5
   Mean ``reg_clk`` arrival, SS ps     697.8       663.0
   Port skew ps                        28.2        28.8
   Power mW                            217.94      218.01
   ==================================  ==========  ==========

The spine's netlist grew by one register and a few gates, and the slice
is unchanged, so the differences come from the layout steps' response
to it. Their cause was not traced: release 1.6's build folder was lost
with its machine, and rebuilding its top beside the release run was not
done. The hold cells are 157 on the sample and register inputs (144),
109 on scan inputs (77) and 17 between registers (0). Every figure stays
within its limit.

What failed or went unchecked
=============================

- The slice-register rounds of ``port_pulse`` pass on release 1.6 as well,
  as explained above, and the testbench can't raise a request just before
  ``reg_rst_n`` falls or vary the phase of ``reg_clk`` to ``clk``
  (``bench_port_pulse_edges``).
- ``port_pulse`` stands in the extra bench, which a sign-off with
  ``--release`` does not count. No ``--release`` run was made.
- Why the top's cell area fell by 171 um2 while its hold cells rose from
  221 to 283 was not looked into.
- The top's flat hold (+5.7 ps at FF) is 1.5 ps below its own sign-off's
  (+7.2 ps) on the same slice-to-spine path. Both are positive.
- The bench's twelve runs took 55 s in clean-17's engine sign-off and 63 s
  in its slice's, against the plan's 40 s (``bench_meter_time``).
- CI run ci-22 on a fresh clone of commit eadf194 with an empty HOME
  passed in 20 min 11 s, beside the hand-off run, against the 20 minutes
  that CI aims at. ci-23 at commit 50d4229 passed alone in 17 min 8 s,
  where ci-21 had taken 10 min 51 s on the machine before, and its bench
  runs took 62 s.
- The ECO scripts and patches of releases 1.2 and 1.4 were put back in the
  tree under ``eco/``, unchanged, and were not run at their commits again.
