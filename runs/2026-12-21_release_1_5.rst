===================================
Run record: release 1.5 (clean-10)
===================================

Release 1.5 is a power recovery on a new base. Release 1.4's meter change
stands in the RTL, the testbench and the cases, and each memory wrapper
clocks its macro through a clock gate enabled by the macro's chip enable,
so a macro's clock pin toggles only in the cycles that access it (Mixing
Engine Specification, sections 3.1, 9, 10.3 and 10.5). Both levels were
laid out again with release 1.3's floorplan, outline and pins.

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 94ffe76 into an empty build folder (run clean-10) ended in SIGNOFF
PASS at ``mix_slice`` (28 checks passed) and ``mix_engine`` (30), with the
lock passing on release 1.4's testbench and cases, and every one of the
project's checks passed: four-state unknowns after reset, scan shift
through all 272 chains, SLVT share, the seven-stage bound at every slice,
the floorplan, scan and spare targets, flat timing at all eight slice
positions in both modes, and the hold cells at most 300 at each level.
``make handoff`` on the same build (run hand-8) built all 30 views and
found both levels' abstracts equal to release 1.3's, pin by pin.

The first release run, of commit 94606f7 (clean-9, 80 minutes), passed
sign-off at both levels with the same slice, figure for figure, but its
hand-off (hand-7) stopped at the comparison of the engine's abstract with
release 1.3's: the top's pin placer had put 552 of the 748 pins elsewhere
on their edges, and release 1.3's pin places were not held. The top now
takes every pin's place from release 1.3's pin table (commit 0146059,
trial top-14), and clean-10 is that layout.

Power
=====

The kit's memory view charges 1.345 pJ on every clock edge, whatever the
chip enable, and release 1.4 clocked all ten macros of a slice in every
cycle, which came to 26.9 mW of the slice's 56.72 mW. The estimate written
into the specification (section 10.5) before the release layout took the
access counts of release 1.4's workload from its sign-off's activity and
gave 30.99 mW a slice and 254.38 mW for the engine. Every figure below that
rests on the kit's typical-only memory view is an estimate, and so is the
measured sign-off power, for the same reason.

The sign-off power of both releases is compared below
(``scripts/power_breakdown.py``, runs clean-8 and clean-10, typical corner,
63,836 cycles of the workload).

.. table:: Power by group, release 1.4 against 1.5 (mW)

   ===================================  =========  =========  =========
   Item                                 1.4        1.5        Change
   ===================================  =========  =========  =========
   Slice                                    56.72      30.60     -26.12
   Slice, internal                          33.45       7.61     -25.84
   Slice, switching                          2.17       1.89      -0.28
   Slice, leakage                            1.30       1.30       0.00
   Slice, fixed macro share                 19.80      19.80       0.00
   Slice, clock                              2.92       2.57      -0.35
   Slice, sequential                         5.43       5.41      -0.02
   Slice, combinational                      0.28       0.24      -0.04
   Slice, macros                            48.09      22.38     -25.70
   Engine, top's own cells                   6.43       6.44      +0.01
   Engine                                  460.16     251.25    -208.91
   ===================================  =========  =========  =========

The macros of a slice, fixed share included, are compared by kind below.
The access counts of the workload are unchanged: each coefficient RAM is
accessed in 6,569 of the 63,836 cycles, and in release 1.5 its clock pin
rises in exactly those cycles, where it rose in every cycle before.

.. table:: Macro power of a slice by kind (mW)

   ===================  =====  =========  =========  =========
   Kind                 Count  1.4        1.5        Change
   ===================  =====  =========  =========  =========
   ``fakeram_256x128``      7      37.32      19.51     -17.81
   ``fakeram7_64x256``      1       4.33       1.74      -2.59
   ``fakeram7_64x28``       2       6.44       1.14      -5.30
   ===================  =====  =========  =========  =========

The estimate and the measured figures stand side by side below.

.. table:: Estimate against measurement

   ======================  ============  ============  ===============
   Figure                  Estimate      Measured      Goal
   ======================  ============  ============  ===============
   Slice                   30.99 mW      30.60 mW      at most 40.0 mW
   Engine                  254.38 mW     251.25 mW     at most 330 mW
   Macro clock pins        1.28 mW       not reported  n/a
   ======================  ============  ============  ===============

The measured slice is 0.39 mW below the estimate. The clock tree lost the
ten macro buffers (0.18 mW), and the slice's clock power fell by 0.35 mW in
all, which the estimate did not count. An enable stuck high on one memory
gate, the memory draw's survivor, costs what that macro drew ungated: the
gain RAM took 5.34 mW in clean-8 and 2.78 mW in clean-9, so 2.56 mW a
slice.

Trials
======

The trial layouts ran at 4 threads from the working tree at the commit
named in the run table (``runs/README.rst``), in the order below, with the
slack of the flow's own extraction.

gate-1
   The memory gates placed as ICGx4 beside their macros' clock pins and fed
   from the tree net that the old buffer rule chose. Setup +60.5 ps, hold
   +7.1 ps, and 417 hold cells in the slice (140 at memory inputs, 229 on
   input ports, 48 on scan inputs). The gate's clock-to-output at FF was 59
   to 62 ps where a far feed's wire slowed its input edge, against about 15
   ps for the buffer it replaced, so the chosen leads did not reach the
   macros: ``g_coef[0]`` was clocked 18 ps after its writing registers.

gate-2
   Each candidate feed tried on the estimated wires and kept by the hold it
   gives, within the write and enable setup allowance. 372 hold cells, 51 of
   them at ``g_pong[1]``, whose feed a later memory loaded again.

gate-3
   A second pass over the memories, a hold target of 15 ps, and a minimum
   input delay of 15 ps on the slice's inputs (the launching register's
   clock to QN is 39 ps at FF). 293 hold cells; each sample input still took
   two BUFx4, because the capture clock's late derate and a leaf 20 ps after
   the reference register left a deficit of about 30 ps.

gate-4
   Delay cells allowed in the slice's hold repair, as at the top. 170 hold
   cells. The trial sign-off of this layout was stopped, because the next
   trial rewrote the layout under it; the part that had run failed only the
   port skew (``u_regs.word[19]`` 59.7 ps after the mean at SS, a chain end
   on a gated leaf).

gate-5
   Each chain end moved onto an ungated leaf. Setup +67.0 ps, hold +7.1 ps,
   198 hold cells. Its trial sign-off (so-2, on a copy of the layout) passed
   every check but the record, with 30.60 mW, +67.2 ps and +7.0 ps.

top-7 to top-10
   The top with gate-5's slice. The ECO stage now aims the bus output
   registers' lead with a buffer size tried on the extracted wires (-12.2
   to +25.4 ps in one round), and 313 hold cells. Barring plain buffers from
   the route stage's hold repair, or limiting the setup repair's hold passes,
   changed nothing: the hold cells came from the tree and route stages'
   setup repair, which pads ends that miss hold (48 and 15 BUFx2). Taking
   those out again gave 258, with setup +17.6 ps on ``in_data[56]``.

lane-1, top-11 and top-12
   A clock gate on each resampler multiplier lane (Mixing Engine
   Specification, section 10.5). The slice kept +53.2 ps and 198 hold cells,
   but its view's latest clock path at FF rose from 162.0 to 174.6 ps, the
   top matched its spine registers 7.7 ps later, and the top needed 404 hold
   cells with the lead set in the ECO stage and 409 with it set in the route
   stage (92 on the slices' outputs). The gates were taken out.

top-14
   The top with every pin placed from release 1.3's table, on gate-6's
   slice: abstract equal to release 1.3's, setup +60.3 ps, hold +7.1 ps,
   lead 24.4 ps and 204 hold cells; sign-off's slack, clocks and electrical
   checks passed on it.

gate-6 and top-13
   The slice of gate-5 again, and the top with the lead aimed in the route
   stage before its hold repair: routed lead 26.5 ps, no ECO step, setup
   +39.8 ps, hold +7.1 ps and 239 hold cells. The quick sign-off of this top
   (slack, clocks, electrical) passed. This is the release's flow.

A first release run from a clone outside the project's parent folder found
no locked files to compare, so its lock check was not applicable. It was
stopped after the slice's sign-off (SIGNOFF PASS, 27 checks, 30.60 mW) and
run again from a clone beside them (clean-9).

Timing
======

The sign-off's worst paths of release 1.5 are listed below, against
release 1.4 (clean-8, whose top was the meter ECO).

.. table:: Worst paths at sign-off

   =====  ======  ========  ========  ====================================================================
   Level  Check   1.4       1.5       Path of release 1.5
   =====  ======  ========  ========  ====================================================================
   Slice  Setup   +65.8 ps  +67.2 ps  ``g_lane[0].u_mult.stage2_q[0]`` to ``product[47]`` (multiplier)
   Slice  Hold    +7.1 ps   +7.0 ps   ``g_entry[19].stored_sample[19]`` to a scan input, FF
   Top    Setup   +27.9 ps  +60.1 ps  ``in_data[8]`` to ``u_input_port.head_data[8]``
   Top    Hold    +7.6 ps   +7.1 ps   ``u_return_tree.row_data[67]`` to a scan input, FF
   Flat   Setup   +28.3 ps  +67.0 ps  all eight slice positions, func at SS
   Flat   Hold    +7.1 ps   +7.1 ps   func and shift at FF
   =====  ======  ========  ========  ====================================================================

Through the memory gates, on the final slice with the flow's extraction,
the worst enable slack at SS is +85.4 ps (``g_coef[1]``, from the register
state machine), against the gate's own clock. The worst hold at a memory
input at FF is +7.2 ps (``g_hist[0]``, from ``u_resampler.tap_address``),
with the macro's clock at 171.1 ps against the registers' 134 to 160 ps.
The top's setup rose from +27.9 to +60.1 ps on the sample inputs, whose paths carry its worst setup. The flow gave +39.8 ps with the pin placer's places (top-13) and +60.3 ps with release 1.3's (top-14), and the hold cells on those paths are one delay cell where a BUFx2 and a delay cell stood. Port skew is 48.0 ps at the slice (limit 50) and 29.2 ps
at the top.

The hand-off's views of the engine (hand-8) lie within +0.2 ps of flat
timing at every arc in both modes at SS, TT and FF, its flat timing gives
+60.3 ps of setup and +7.1 ps of hold, and every written constraint file
gives each endpoint and port its original's slack.

The static drop is 0.12% on each supply in the slice and 0.64% on VDD and
2.00% on VSS at the top, so 0.76% and 2.12% summed, where release 1.4 gave
1.47% and 2.21%.

Hold cells
==========

``make hold-buffers`` sorts every hold buffer and delay cell by the endpoint
of its worst hold path. The counts of clean-10 are given below.

.. table:: Hold cells by class

   ===========  ============  ============  ============  ============
   Class        Slice, 1.4    Slice, 1.5    Top, 1.4      Top, 1.5
   ===========  ============  ============  ============  ============
   Memory       135           39            0             0
   Input port   244           116           198           137         
   Scan input   121           43            77            66          
   Register     0             0             1             1           
   Total        500           198           276           204          
   ===========  ============  ============  ============  ============

In the slice the memory gates' leads, chosen on the estimated wires, took
the memory class from 135 to 39, and the inputs' 15 ps minimum with delay
cells in the hold repair took the input ports from 244 to 116. At the top
the delay cells of the extracted repair now stand alone, with the setup
repair's BUFx2 padding taken out (top-10).

What failed or went unchecked
=============================

- The hand-off's comparison of the engine's abstract with release 1.3's
  failed in hand-7 on clean-9's layout, whose pins had moved; clean-10,
  with the pins placed from release 1.3's table, passed it (hand-8).
- The memory draw catches 24 of 30 against 26 (pending list).
- The slice's port skew is 48.0 ps against 50.
- The bench's twelve runs took 51 s in CI under load (ci-17), against the
  plan's 40 s.
- The claim that no logic reads a memory's data after an idle cycle rests
  on release 1.4's bench, which ran on ungated memories whose model drove
  every idle edge unknown (Mixing Engine Design Review, finding G-3). No
  assertion checks it.
- The route stage of the top aimed the bus output registers' lead from
  8.8 to 24.5 ps (one pad resized) before its hold repair, and the ECO
  stage read 24.4 ps and made no round. The slice's ECO stage mended one
  hold end in one round.
