===========================
Mixing Engine Design Review
===========================

1. Scope
========

The plan was reviewed before design work by reviewers who took part in
neither the plan nor the design and worked from the requirements and the plan
alone. Each finding below was shown with a failing case and the plan now
carries its fix. A second set of cases (R-11 to R-14) was found later by
reading the plan and the requirements. The column "Covered by" names the
bench run (``+test=NAME``) or the sign-off check that shows the fix.

2. Findings
===========

The table lists every finding with its severity and outcome.

.. table:: Review findings

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   DR-1   High      Phase 63 took phase 0 of the same window as its upper         The even RAM is read at phase 0 and the window moves on by    ``phase63``
                    neighbour, so a 44.1 kHz tone was interpolated half a         one sample. The 33 samples fit in nine history words.
                    sample early.
   DR-2   High      The per-frame pass and an arrival read and wrote one          ``ratio_servo`` owns the RAM and orders both in one           ``servo_race``
                    servo word in overlapping cycles, and the frame's step        pipeline. An access waits for a write in flight.
                    was lost.
   DR-3   Medium    Two queued beats of one input read one history word           A word with a read-modify-write in flight is not read         ``backpressure``
                    before either wrote it, and one sample was lost.              again by another until its write is done.
   DR-4   Medium    A register commit met a resampler read on a single-port       Every macro port is granted per cycle: datapath, then         ``regs_live``
                    coefficient RAM in about one commit of nine.                  sample writes, then register accesses.
   DR-5   Medium    A lone lane write never reached the RAM or took the other     Every 32-bit register write is a read-modify-write of its     ``regs_live``
                    lanes from another word.                                      own word.
   DR-6   High      Random SRAM contents reached the buses after reset, and       The history, servo, ping-pong and gain RAMs are cleared in    ``reset_engine``,
                    the ports reopened while slices were still clearing.          256 cycles. ``in_ready`` and register requests wait for all   ``reset_regport``, gate
                                                                                  slices to be ready. Requests in flight at either reset have   simulation from random and
                                                                                  a specified outcome.                                          all-ones starts
   DR-7   High      The top's IR-drop share of 2.0% was below the expected        The 3% is shared as 0.5% in a slice and 2.5% at the top,      ``ir`` at both levels
                    2.7%.                                                         and each bump is modelled as several points under its pad.
   DR-8   Medium    Macros and synthesized cells filled the first slice           The slice is planned at 177 x 175 um and its outline is set   Floorplan check on the
                    outline before scan, clock tree, repair and hold buffers.     at RTL freeze from measured area and growth.                  routed slice
   DR-9   Medium    Loading every coefficient and gain word of eight slices       A broadcast region writes all slices at once, gains start     Bench run times
                    took over a million cycles per bench run.                     at zero, and CLEAR_COEF zeroes the coefficients, so runs
                                                                                  write only the words they use.
   DR-10  Medium    Choosing the multiplier count for a cell count reads as       No change. One to four multipliers are allowed, each takes    First synthesis, figure
                    logic added to reach a size.                                  its share of the products, and the count is chosen among      ``bench_busy_cycles``
                                                                                  values that meet timing.
   R-11   High      Port budgets ignored clock insertion delay. With about        The bus output register is a separate stage (cycle 7)         Flat timing, ``clocks`` and
                    500 ps of spine and slice latency, ``in_ready`` and           clocked from an early branch. Port registers get a latency    ``slack`` at the top
                    ``out_data`` could not meet their budgets.                    budget in the clock tree plan.
   R-12   High      A reset of the engine alone restarted the time base, but      The output ``in_epoch`` marks time zero. The receiver         ``reset_engine``
                    no port told the receiver, so held beats carried stamps       restarts its count on it and discards beats stamped
                    of the old base.                                              before it.
   R-13   High      An input that stopped arriving replayed its 64-sample         The pass goes silent once the position is two periods past    ``servo_limits``
                    history onto the buses every 64 frames.                       the newest committed sample, and a restart reacquires
                                                                                  through mode 1.
   R-14   Medium    Whether an arrival counted for a frame depended on the        Arrivals are recorded as pending and committed at the pass    ``servo_race``
                    cycle in which it met the servo pass, so no model could       only when stamped before the frame's cutoff, 1,024 cycles
                    predict the output.                                           before the frame starts.
   =====  ========  ============================================================  ============================================================  =============================

3. Bus Mute ECO
===============

The ECO plan of release 1.2 (Bus Mute ECO of Release 1.2, kept with that
release's commit) was reviewed with the specification's new sections before
the ECO was run, by a reviewer who took part in neither. The mute has since
joined the RTL. The table lists each finding with its failing case.

.. table:: Review findings on the bus mute ECO

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   M-1    Medium    The plan called the path from MUTE to the transfer copy the   The plan now names both long paths. No RTL change: in         ``slack`` of
                    only long one, but ``out_mute`` sits at mid-height and its    release 1.1's layout the cycle 6 register stands at           ``mix_engine_mute``,
                    gates reach the bus output registers 370 um north, which      mid-height and already reaches the output registers over      flat timing
                    are clocked early.                                            350 um, and ``out_mute`` adds one gate beside it.
   M-2    Medium    The nearest flip-flop's leaf could be a peak meter's gated    Leaves are taken below the register tree's root buffer        ECO stage report,
                    leaf, the early branch or ``reg_clk``, and one leaf could     alone, without clock gates, and take at most eight new        ``frozen``, ``clocks``
                    take all 32 new pins.                                         clock pins each.
   M-3    Medium    A MUTE write in flight when ``reg_rst_n`` is asserted has     The interface gives the transfers it must apply to: those     ``+test=mute``
                    no acknowledge, so the ack-based rule fixed no transfer.      that begin one ``reg_clk`` cycle after the request was
                                                                                  taken.
   M-4    Medium    A ``rst_n`` pulse of one to four cycles during a transfer     The interface requires ``rst_n`` low for at least 16          none (outside the
                    lets the spine see the rest of the interrupted transfer       cycles. Release 1.1 behaves alike, and every bench reset      specification)
                    after its own reset, as an extra unmuted burst.               holds it for 20.
   M-5    Low       A write performed one cycle before the reset reached the      The row now goes by what the port sees: an acknowledge        ``+test=mute``, the held
                    bridge could still be performed again, where the row said     within four ``reg_clk`` cycles of the assertion leaves MUTE   write only
                    it would not be.                                              zero, else the write is performed after the clear.
   M-6    Low       The chain figures 245 and 246 held only for chains of 213.    The plan bounds a chain at 214 + 65 = 279.                    ``check_scan_shift`` on the
                                                                                                                                                ECO netlist
   M-7    Low       The ECO bounds were not yet written, and the plan did not     Bounds written before the first ECO run. Start cells are      ``goals``, ``frozen``
                    say whether repair may resize start cells.                    neither moved nor resized.
   =====  ========  ============================================================  ============================================================  =============================

4. Base of Release 1.3
======================

The plan of release 1.3 (spare cells, scan chains by clock and the timing
of ``rst_n``, Mixing Engine Specification, sections 8, 9 and 11) was
reviewed before its layouts, by a reviewer who took part in neither the plan
nor the design, from the requirements and the specification. The table
lists each finding with its failing case.

.. table:: Review findings on the base of release 1.3

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   B-1    High      ``rst_n`` took an input delay against ``clk`` but kept a      The hold check stays, with a minimum input delay of zero.     ``constrained`` and ``sdc``
                    hold false path, which breaks the rule that a clocked port                                                                  of ``mix_engine``
                    keeps its hold check.
   B-2    High      Synthesis merged the ``scan_mode`` bypass into the reset      The specification states it. The 250 ps budget is judged on   ``slack`` of ``mix_engine``,
                    gates with a redundant term, so ``rst_n`` stays timed into    these paths, and flat timing and the views time them alike.   view check of the hand-off
                    about 160 registers in the mode ``func``; the plan said the
                    functional view held no such path.
   B-3    Medium    The top's groups were made before the port buffers, while     The groups are made after the port buffers, and a top tile    ``check_floorplan.py``
                    the fenced spine still held all logic, so a port buffer at    needs only 5 logic cells.                                     spare reach, top
                    the south edge lay 196.9 um from the nearest group.
   B-4    Medium    A unit's group at the centre of all its cells sat 248 um      A unit's group goes to its cells in the tile that holds most  ``check_floorplan.py``
                    from the register bridge's control registers, because its     of them.                                                      spare reach, units
                    read tree spans the spine's height.
   B-5    Medium    The nearest leaf of a spare flip-flop could be a clock        The hand-off lists the nearest leaf of the ungated tree of    Spare tables of the hand-off
                    gate's, the bus outputs' early branch, or the other clock's.  each clock.
   B-6    Medium    With the crossings' hold waived in the mode ``shift``, a      The specification requires a capture cycle to pulse one       None: capture is not a mode
                    capture cycle that pulses both clocks at one edge races on    clock at a time. Capture is not a signed-off mode.            of the sign-off
                    78 crossing endpoints.
   B-7    Medium    The waiver covered scan inputs too, so a spare threaded       The waiver covers only paths into D pins, and a spare joins   ``check_scan_shift`` chain
                    into a chain of the other clock would go unchecked.           only a chain of its own clock.                                clocks, ``slack`` in ``shift``
   B-8    Medium    The ``scan_in`` hold arcs of the views were up to 14.5 ps     The views now read both levels flat, which left the gap at    View check of the hand-off
                    optimistic, which the reviewer put down to the slices' own    14.2 ps, so that was not the cause. The port nets ran up to
                    views standing in for them.                                   130 um to their first buffer, and the view lumps that wire
                                                                                  onto its pin. Every input now has a buffer at its pin.
   =====  ========  ============================================================  ============================================================  =============================

5. Meter ECO of Release 1.4
===========================

The plan of release 1.4 (Meter ECO of Release 1.4, and the Mixing Engine
Specification, sections 7 and 11) was reviewed on the trial layout meter-2,
before the release run, by a reviewer who wrote neither the patch nor the
ECO. The reviewer traced the RTL patch through every case of the table of
requests that meet, checked the gates against the netlists and the nine
spares, the nets routed again and the masks, and found one fault. The
table lists it with its failing case.

.. table:: Review findings on the meter ECO

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   E-1    Medium    The clock wires keep twice the default spacing (rule          The routing session grows each clock box that holds the       ECO final stage's spacing
                    ``CTS_NDR_1``), which the ECO's router did not see in the     rule by the spacing that the rule adds, and the final stage   check, seen to fail on
                    held shapes: 18 rerouted shapes of 8 nets lay within it,      fails on a rerouted shape within a clock wire's spacing.      meter-2 with those 18
                    such as ``spare_10_low`` 24 nm from the register tree's       In meter-3 no rerouted shape does.                            shapes
                    root input on M4 over 0.9 um.
   =====  ========  ============================================================  ============================================================  =============================

6. Memory Clock Gating of Release 1.5
=====================================

The plan of release 1.5 (memory clocks gated by their accesses, and other
savings from the power breakdown) was reviewed before the release layout by
a reviewer who had no part in it, from the requirements, the Mixing Engine
Specification, sections 3, 9, 10 and 11, and the plan. The reviewer worked
the enable timing at SS, the first access after each reset and the clear,
the mode ``shift`` and scan capture, hold through the gate, the lead of each
memory, the power estimate and IR drop through scratch simulations and timing
runs, and found the four faults below. Nothing was found in the clear after
``rst_n``, ``reg_rst_n``, scan, the power estimate and IR drop.

.. table:: Review findings on the memory clock gates

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   G-1    Medium    Gates taken off the clock before a placed database is         The clock tree stage alone takes them off, right before the   ``--early`` on the stitched
                    written would leave 1,302 macro inputs of each slice          tree is built, and feeds each one from the tree before any    DEF in CI, ``constrained``
                    without a capture clock, and the placement repair blind to    repair or report. The stitched DEF that CI judges keeps       and ``slack`` at sign-off
                    every macro path.                                             them on ``clk``.
   G-2    Medium    An enable derived one stage earlier is a second copy of the   No enable is derived earlier: every gate's enable meets its   Enable column of the tree
                    chip enable. Where it missed a register grant, the write      setup at SS by at least 64 ps in the tree stage. Should one   stage's memory table;
                    would be lost while the port acknowledged it.                 be needed, it must be a superset of the chip enable.          ``slack`` (gating) at SS
   G-3    Low       Behind the gate the read data holds over idle cycles, where   The release 1.4 bench passed on ungated memories whose        Release 1.4 bench (run
                    the kit's model drove it unknown and showed any late use. A   model drove every idle edge unknown, with the same            clean-8); listed as a
                    consumer reading two cycles after its access would pass       consumers. A late use that no run reaches stays possible,     weakness in the run record
                    whenever the cycle between is idle.                           and no assertion was added.
   G-4    Low       The RTL's ICGx1 drives the macro's 25 fF pin with 399 ps of   The tree stage swaps each memory gate to ICGx4 (105 ps of     ``electrical`` and ``slack``
                    slew at SS, beyond the macro's 227 ps limit.                  slew at SS), and the specification states it (section 9).     at sign-off of the slice
   =====  ========  ============================================================  ============================================================  =============================

The reviewer named the hazards that any other clock gate must avoid:
registers that miss their synchronous reset when gated, shift hold lost to
a gate's delay, the test enable, and any change visible at the ports. A gate
on each resampler multiplier lane met them, and was taken out after its
trial layout for the hold cells that it cost at the top (Mixing Engine
Specification, section 10.5).

7. Clock Budget and Register Gates of Release 1.6
=================================================

The plan of release 1.6 (a clock budget at the slice's port registers, and
clock gates on the register banks) was reviewed before the release layout
by a reviewer who had no part in it, from the requirements, the Mixing
Engine Specification, sections 3, 9, 10 and 11, and the plan. The reviewer
measured release 1.5's routed slice at SS and FF with the flow's own
procedures, ran the plan's chain-end rule over its 32 chains, tried each
root buffer size on extracted wires and read the gated RTL, and found the
six faults below. Nothing was found in the conversion of the budget to an
ideal edge, the top's use of it, the gated banks' synchronous resets and
first loads, or the test enable in the mode ``shift``. IR drop and the
eight slice positions were not worked.

.. table:: Review findings on the clock budget and the register gates

   =====  ========  ============================================================  ============================================================  =============================
   Item   Severity  Failing case                                                  Fix or reason for none                                        Covered by
   =====  ========  ============================================================  ============================================================  =============================
   C-1    High      The chain-end rule compared each leaf's late arrival with     Midpoints are compared with midpoints, the head's search      ``clocks`` (port skew) and
                    the port registers' midpoint mean, the head's move took the   leaves out the tail's leaf, and an end with no leaf in the    the goal of 40 ps at
                    tail's only fit leaf, and an end with no fit leaf fell back   window takes the leaf nearest the mean. The tree stage        sign-off; the tree stage's
                    to the late end. On release 1.5's chains two ends stayed      counts the ends left outside the window (none from trial      count of ends outside the
                    46 and 48 ps late, and the port skew 48 ps.                   gate-10 on).                                                  window
   C-2    High      Pads only add delay and the fastest root gains under 1 ps,    The budget was set from the gated tree with its skew bound    ``make clock-budget`` on the
                    so a tree that comes out late cannot be brought back. The     (trial gate-10), one root size above the fastest root, so     routed slice
                    budget of 258 ps at SS left 14 ps above release 1.5, and      that the size can move the mean either way (section 10.6).
                    the gates move the tree more than that.
   C-3    Medium    Root sizes give three levels about 8 and 17 ps apart at SS    A tree between the levels lands within 5 ps of one of them    ``make clock-budget``
                    and the smallest pad 32 ps, so a tree 22 to 28 ps early at    once the budget stands in the middle of the range. A tree
                    SS lands more than 5 ps off either way.                       outside it fails the check, which stops the release.
   C-4    Low       The difference between estimated and extracted wires moves    The ECO stage measures the difference on the routed slice     ``make clock-budget``;
                    with the root size (24.9 to 28.3 ps at SS), so the tree       before it sets the budget again, and the tree stage's fixed   routed figures in the run
                    stage lands up to 3.4 ps off its aim.                         figures come from the gated trial.                            record
   C-5    Medium    Release 1.5's worst hold paths at FF ran between flip-flops   In the scan order a leaf behind another clock gate counts     ``make hold-buffers`` (limit
                    behind different gates, with 8.5 ps of common path credit,    as 8 ps later, and the tree is built with a 15 ps skew        300); trial gate-14: 128
                    and the plan adds about 40 gates.                             bound. The ECO stage takes out hold cells that the extracted  scan and 43 memory cells
                                                                                  wires no longer need.
   C-6    Low       Three gates take their enable straight from a slice input     The plan and section 9 state these three with the inputs'     ``slack`` (gating) at SS;
                    (``smp_valid``, ``cfg_valid``, ``frame_start``), where the    300 ps budget. The tree stage reports each gate's enable      the tree stage's gate table
                    plan said registers.                                          slack at SS.
   =====  ========  ============================================================  ============================================================  =============================

The plan was fixed as above before the release layout. The spine's gates
on the bus adder's shift and mute and on the bridge's mute, which the
review did not reach, were taken out after the top's trial layout for the
hold cells that they cost (section 9 of the specification).
