=================================
Mixing Engine Integration Notes
=================================

1. Block
========

The mixing engine ``mix_engine`` is handed to chip integration as one hard
block. It holds the spine and eight hardened slices ``mix_slice`` with their
80 SRAM macros, is routed on M2 to M7 with its supply grid on M8 and M9, and
runs at 1.0 GHz in ASAP7. Its function, ports and registers are given in the
Mixing Engine Specification and the Mixing Engine Interface Specification.

Release 1.2 adds the bus mute, register MUTE at region 0, offset 0x003 of
the register map (Mixing Engine Interface Specification, section 2.1, and
Mixing Engine Specification, section 7.3). It was made as an ECO of the
engine's routed layout, so the engine keeps release 1.1's outline, ports,
pin shapes and pin order, and every cell of release 1.1 stays in place.
Integration takes from release 1.2 the register map with MUTE and the
engine's views (GDS, LEF, Liberty, netlist, SPEF and SDC) of the ECO
layout. The slice's views are those of release 1.1. A register driver that
wrote offset 0x003 under release 1.1, where it was unmapped, now mutes
buses, and ``rst_n`` must stay low for at least 16 cycles of ``clk``.

``make handoff`` builds the hand-off views from the routed databases of both
levels into ``build/handoff`` (``HANDOFF`` names another folder,
``HANDOFF_TOP_PNR`` the engine's layout, which is the ECO's by default, and
``SLICE_PNR`` the slice's). The views take each database as
it stands and never rebuild a layout. The build stops if a stream is older
than its database, if the slice abstract differs from the one that the engine
was placed with, if a written constraint file gives any endpoint or port
another slack than its original, or if the committed slice pin table differs
from the one that the abstract gives. The files are listed below.

.. table:: Hand-off views

   ==========================  =================================================================
   File                        Contents
   ==========================  =================================================================
   ``gds/mix_engine.gds``      Engine layout with the eight slices merged
   ``gds/mix_slice.gds``       Slice layout
   ``lef/mix_engine.lef``      Engine abstract, written from its routed database
   ``lef/mix_slice.lef``       Slice abstract, the one that the engine was placed with
   ``lib/LEVEL_CORNER.lib``    Timing model of each level at SS, TT and FF, one corner a session
   ``netlist/LEVEL.v``         Final netlist of each level, scan chains included
   ``spef/LEVEL/CORNER.spef``  Parasitics of each level at SS, TT and FF
   ``sdc/*.sdc``               Constraints of both levels in both modes, plain SDC
   ``timing/sdc_check.txt``    Each constraint file against its original, slack by slack
   ``timing/*.rpt``            Flat timing of both levels, each mode at SS and FF
   ``timing/summary.txt``      Worst slack of each mode, corner and slice position
   ``timing/view_check.txt``   Engine views against flat timing at every port
   ``doc/slice_pins.rst``      Slice pin table, as in the specification
   ``manifest.txt``            Commit, layouts used and a checksum of every file above
   ==========================  =================================================================

Figures come from the layouts of release 1.2, run clean-5 (commit
92ec826), which passed sign-off at the slice, release 1.1's top and the
ECO top, and from the hand-off views built from them (run hand-4). Where a
figure comes from release 1.1 (run clean-4 or hand-3), the run is named.

2. Outline and Keep-out
=======================

The engine is 427.086 x 811.890 um. Its abstract obstructs every layer from
M1 to M9 over the whole outline but the PLL keep-out, so no chip wire may
cross the block elsewhere. Signal and clock nets of the engine stay on M7
and below, and its supply straps run on M8 and M9.

The 60 x 60 um PLL keep-out lies in the south-east corner of the outline. It
holds no cells and no wires on M1 to M7, and the abstract leaves it open on
those layers, so the PLL can be placed there. The M8 and M9 straps cross it
and stay obstructed, and no supply bump of the engine lies over it.

The abstracts carry no antenna values. The kit has no antenna rules, so
there is nothing to check such values against, and sign-off found its
antenna check not applicable at both levels. Its report of run clean-4
gives, for each level::

   N/A   antenna      the kit has no antenna rules

3. Pins
=======

Signal pins lie on the south and north edges only, all on M5. Samples, the
register port, resets, clocks and scan enter and leave on the south edge
between x = 20 um and 20 um short of the keep-out. The bus output leaves on
the north edge over the spine strip. The table gives each group and the span
of its pin centres in the abstract of the clean-4 layout, whose hand-off LEF
holds every pin's exact place.

.. table:: Engine pins by edge

   =====  ===================================================  =====  ====================
   Edge   Ports                                                Layer  Span of x (um)
   =====  ===================================================  =====  ====================
   South  ``scan_in[271:0]``                                   M5     20.1 to 347.1
   South  ``scan_out[271:0]``                                  M5     177.7 to 249.5
   South  ``reg_clk``, ``reg_rst_n`` and the register port     M5     182.7 to 214.2
   South  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``       M5     210.8 to 214.3
   South  ``in_valid``, ``in_data[63:0]``, ``in_ready``,       M5     213.9 to 224.7
          ``in_epoch``
   North  ``out_valid``, ``out_bus[4:0]``, ``out_data[23:0]``  M5     209.0 to 217.6
   =====  ===================================================  =====  ====================

Inside the block, the pins of each slice lie on its spine-facing edge. Their
order, layer and budgets are given in the Mixing Engine Specification,
section 10.4.

4. Supplies
===========

4.1 Rails and corners
---------------------

The engine has one supply, ``VDD``, and one ground, ``VSS``. Their block pins
are M9 straps running the full height of the block, 2.0 um wide at a 6.0 um
pitch, 71 of each, with ``VDD`` and ``VSS`` alternating 1 um apart. M8 straps
of 1.7 um at a 5.4 um pitch run across them, so that two thirds of each
layer carry supply (Mixing Engine Specification, section 10.3). The corners of the timing views are listed below.

.. table:: Corners

   ======  =======  ===========  ==========================================
   Corner  Supply   Temperature  Use
   ======  =======  ===========  ==========================================
   SS      0.63 V   100 C        Setup
   TT      0.70 V   25 C         Power and static drop
   FF      0.77 V   0 C          Hold
   ======  =======  ===========  ==========================================

4.2 Static drop
---------------

The specification's 3% static drop is shared as 0.5% inside a slice and 2.5%
at the top. The top's share was analysed with bumps on each rail 50 um apart
in both axes, on a lattice symmetric about the block's vertical centre line,
with those of ``VSS`` offset from those of ``VDD`` by 25 um in both axes and
none over the PLL keep-out, which gives 142 ``VDD`` and 127 ``VSS`` bumps
over the block. Each bump is a 16 um pad that feeds every M9 strap of its
net lying wholly under it, at three points along the pad. The chip's bumps
must be at least as dense and lie over the same straps.

.. table:: Static drop, every slice at its own sign-off power (run clean-5)

   =====  =======  ===============  ===============  =========
   Rail   Slice    Top, 1.2 (1.1)   Sum, 1.2 (1.1)   Limit
   =====  =======  ===============  ===============  =========
   VDD    0.29%    1.18% (1.18%)    1.47% (1.47%)    3%
   VSS    0.29%    1.93% (1.91%)    2.22% (2.20%)    3%
   =====  =======  ===============  ===============  =========

The top's worst ``VDD`` point lies over slice 2, and its worst ``VSS`` point
at the clock buffer of the south slice rows, at the junction of the clock
tree in the spine's middle.

4.3 Power
---------

The drop analyses took the power of a typical workload at TT. Each memory
macro was counted at its Liberty power plus the fixed power listed below.
These figures rest on the typical-only macro views and are estimates.

.. table:: Power added to each memory macro

   ======================  =====  ==============  ==============
   Macro                   Count  Added power     In one slice
   ======================  =====  ==============  ==============
   ``fakeram_256x128``     7      2.5 mW          17.5 mW
   ``fakeram7_64x256``     1      1.5 mW          1.5 mW
   ``fakeram7_64x28``      2      0.4 mW          0.8 mW
   ======================  =====  ==============  ==============

On that basis a slice draws 56.4 mW, 48.1 mW of it in its macros, and the
engine draws 457.4 mW in release 1.2 and 457.3 mW in release 1.1 (run
clean-5).

5. Clocks
=========

The engine has two clocks, listed below with the uncertainty that every
timing view and constraint file assumes.

.. table:: Clocks

   ===========  ==========  =========  ==========================================================
   Clock        Functional  Shift      Uncertainty
   ===========  ==========  =========  ==========================================================
   ``clk``      1.0 GHz     100 MHz    30 ps setup, 8 ps hold, with 5% derate early and late
   ``reg_clk``  100 MHz     100 MHz    As ``clk``
   ===========  ==========  =========  ==========================================================

``reg_clk`` is asynchronous to ``clk`` in the functional mode and serves only
the south band, where the register bridge sits. In the shift mode the tester
drives both from one source and in phase, and the tree brings ``reg_clk`` to
the latency of the spine.

``clk`` enters on the south edge and climbs the spine to a junction midway
between the first and the last slice row, where an H takes it to the eight
slice clock pins and separate branches to the spine's registers and to its
clock gates (Mixing Engine Specification, section 10.3). The bus output
registers, the last of the seven stages from a slice to ``out_data``, are
clocked from an early branch. That branch leads the spine's mean arrival by
25 ps at SS as built, and the last layout stage keeps the lead between 10
and 40 ps on the extracted wires (17.7 ps in run clean-4), so that the
400 ps output budget does not carry the spine's insertion delay.

Every port budget counts from the mean arrival of its clock at the engine's
registers, not from the clock pin. The chip's clock must therefore reach the
registers outside the engine at that mean arrival, within the port skew of
27 ps (22 ps in release 1.1). The mean arrivals of both releases, as
sign-off measured them in run clean-5, are given below. The ECO's new
flip-flops on the register tree's leaves, and the clock nets that it routed
again, moved the means of release 1.2 by 5 to 16 ps. The engine's timing
views carry the tree's delays as their clock arcs.

.. table:: Mean clock arrival at the engine's port registers in ps, run clean-5

   ===========  =======  ==========  ==========  ==========
   Clock        Release  SS          TT          FF
   ===========  =======  ==========  ==========  ==========
   ``clk``      1.2      663.2       487.2       384.5
   ``reg_clk``  1.2      670.2       501.8       401.2
   ``clk``      1.1      656.7       481.5       379.4
   ``reg_clk``  1.1      654.0       487.7       388.7
   ===========  =======  ==========  ==========  ==========

6. Resets and Time Base
=======================

``rst_n`` resets the engine and ``reg_rst_n`` the register port, each through
a two-stage synchronizer in its own clock's domain. ``rst_n`` may be asserted
at any time, and its path to the synchronizer is bounded to 1 ns.
``reg_rst_n`` is timed as an input of ``reg_clk`` with the register port's
budget. The engine's time base starts at zero in the first cycle after the
synchronized ``rst_n`` is released, and ``in_epoch`` is high in exactly that
cycle and again whenever the base wraps to zero. The sample receiver must
restart its own count at ``in_epoch``, stamp every beat on that base and
discard any beat that it stamped before. The base is a 31-bit count of ``clk``
cycles, so it wraps every 2\ :sup:`31` cycles, about 2.15 s at 1.0 GHz.

``in_ready`` falls on the fourth rising edge of ``clk`` after ``rst_n`` is
asserted and stays low until every slice has cleared its memories, which
takes 256 cycles after release. Frame 0 starts 1,024 cycles after the base's
zero. Register requests are held until all slices are ready.

While ``scan_mode`` is high the resets act directly, without their
synchronizers. A release of ``rst_n`` in that state restarts the time base but
leaves ``in_epoch`` low until the base wraps (Mixing Engine Specification,
section 2.1). A scan test must therefore be followed by a release of ``rst_n``
with ``scan_mode`` low before the engine takes samples.

7. Scan
=======

Scan is full, with 272 chains of at most 267 flip-flops, each on its own
pair of ports. The ECO of release 1.2 put its 65 new flip-flops on spine
chains 0 and 10, which hold 245 and 246. The chains are listed below.

.. table:: Scan chains

   ======================  ======  ==========================  ============================
   Chains                  Count   Ports                       Flip-flops
   ======================  ======  ==========================  ============================
   Slice *k*, chain *c*    256     ``scan_in[32k+c]``,         8,532 a slice, longest 267
                                   ``scan_out[32k+c]``
   Spine                   16      ``scan_in[271:256]``,       3,475, 213 to 246 a chain
                                   ``scan_out[271:256]``
   ======================  ======  ==========================  ============================

In the shift mode ``scan_en`` and ``scan_mode`` are both high, both clocks run
at 100 MHz from one source and in phase, and the tester ports take 4 ns of
each 10 ns cycle outside the engine. ``scan_mode`` alone puts resets and clock
gates under test control and disables every macro. In the functional mode
both are held low. Inside each slice the chains were reordered by clock
leaf once the tree was built, so the order of the flip-flops along a chain
is that of the final netlist, not of the first stitching. A shift through
every chain was simulated on the routed netlists of both releases (run
clean-5). Capture was not.

8. Timing Views and Constraints
===============================

8.1 Modes
---------

The engine is timed either as a block, by its timing views, or flat, by the
netlists and parasitics of both levels. The constraints and settings of each
mode are listed below.

.. table:: Constraints by mode

   =======  ============================  ======================================  =============================
   Mode     Flat timing                   Block timing by the engine's views      Port budgets outside
   =======  ============================  ======================================  =============================
   func     ``sdc/mix_engine.sdc``        ``scan_en`` and ``scan_mode`` held at   ``in_`` 450 ps, ``out_`` 400
                                          0 at the block's pins                   ps, ``reg_`` 4 ns
   shift    ``sdc/mix_engine_shift.sdc``  ``scan_en`` and ``scan_mode`` held at   4 ns on every port
                                          1, both clocks at 10 ns
   =======  ============================  ======================================  =============================

The engine's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output. The slice's own constraints, ``sdc/mix_slice.sdc`` and
``sdc/mix_slice_shift.sdc``, serve to time a slice alone.

The project's own constraint files set their port budgets through the
sign-off command's SDC helper, which refers each budget to the register whose
clock arrival is nearest the mean of its clock's registers. The hand-off
files are plain SDC instead, which any timer reads as it is. Each was written
after the clock tree from its level's routed database, with the parasitics
of SS, TT and FF read together and the clocks propagated, so every budget
names as its reference pin the register nearest the mean at all three
corners. These registers are listed below (run hand-4).

.. table:: Reference registers of the port budgets

   ============================  ===========  ==========================================================
   Files                         Clock        Register
   ============================  ===========  ==========================================================
   ``sdc/mix_engine*.sdc``       ``clk``      ``u_spine.u_bus_adder.shift[46]$_DFF_P_``
   ``sdc/mix_engine*.sdc``       ``reg_clk``  ``u_spine.u_reg_bridge.hold_wdata[12]$_DFFE_PP_``
   ``sdc/mix_slice*.sdc``        ``clk``      ``u_intake.g_entry[19].stored_stamp[2]$_DFF_P_``
   ============================  ===========  ==========================================================

Read on the same database with the same three corners, each written file
gives every endpoint and port the slack that its original gives, which
``timing/sdc_check.txt`` requires for 48,934 to 109,168 slacks a file.
Sign-off times one corner a session, where the helper picks the register
nearest that corner's mean instead. Timed that way, the worst setup slack
at SS moves by up to 3.3 ps (the slice's shift mode), the worst hold slack
at FF does not move, and the slack of a single endpoint or port moves by up
to 35.2 ps (run hand-4). The written files are the constraints of
record for integration.

8.2 Corners
-----------

Setup is timed at SS and hold at FF, each corner in a session of its own. For
flat timing the kit's cell libraries of the corner are read with the memory
macros' views, then the netlists of both levels and the parasitics of the
corner for the top and for each slice instance (``read_spef -path``). The
hand-off's own flat timing does exactly this, and ``timing/summary.txt`` gives
its result. The slack of the latest layouts is listed in section 2 of the
project README (Targets and Results).

The engine's timing views were written from constraints without a driving
cell and with both test inputs free, so each view holds the arcs of both
modes together. Case analysis at the block's pins does not choose a mode
inside a view, because the timer cannot follow it through the view's arcs,
so each arc is the worse of the two modes (section 8.3). The views were
written with the corner's own slice views. Their delay arcs hold no derate,
so the chip must derate the engine's instance early and late by 5% as it
does its cells. Without that derate the clock-to-output arcs came out 38.5
to 46.7 ps optimistic at SS in the functional mode.

The memory macros have a typical view only, which every corner reads with a
10% derate early and late in place of the cells' 5%. Every figure of a path
that starts or ends at a macro, inside the slice views and the engine views
too, is therefore an estimate.

The kit's extraction rules hold one model, so the parasitics of the three
corners are one extraction under three names: the final layout stage's,
made by OpenROAD with the kit's rules and the platform's resistance per
via, as sign-off makes its own. The worst slacks of both releases are
compared below.

.. table:: Worst slack of the functional mode in ps

   ======================================================  =======  ==========  =========  ========
   Timing                                                  Release  Setup, SS   Hold, FF   Run
   ======================================================  =======  ==========  =========  ========
   Flat, hand-off parasitics and constraints               1.2      +31.1       +7.1       hand-4
   Flat, sign-off's parasitics, the project's constraints  1.2      +28.7       +7.1       clean-5
   Sign-off of the ECO top                                 1.2      +33.6       +7.4       clean-5
   Flat, hand-off parasitics and constraints               1.1      +32.4       +5.3       hand-3
   Flat, sign-off's parasitics, the project's constraints  1.1      +24.0       +7.1       clean-4
   Sign-off of the top level                               1.1      +33.3       +7.4       clean-4
   ======================================================  =======  ==========  =========  ========

The hand-off's constraints refer every budget to one register over three
corners, where sign-off picks the register nearest each corner's mean, so
the worst hold at FF reads 1.8 ps less with them. Read on the flat netlists,
the project's constraints measure their mean over the slices' registers
too, which moves the sample inputs' reference and costs the worst setup
path 8.4 ps against the hand-off's files.

8.3 Views against Flat Timing
-----------------------------

``timing/view_check.txt`` compares every arc of the engine's views with flat
timing at the engine's ports, in both modes at SS, TT and FF (run hand-4,
on the ECO layout).
Both sides read the hand-off constraints of the mode with every port delay
set to zero against its clock at the engine's own pin, so that the slack at
a port is the value of its arc. The flat side reads the netlists and the
hand-off parasitics of both levels. The view side reads the engine's view of
the same corner, derated as a cell. The table gives the view's slack less
the flat slack over the bits of each group and the three corners, so a
positive figure means that the view is optimistic.

.. table:: View less flat slack at the engine's ports in ps, run hand-4

   ====================================================  =====  ==================  ==================
   Arcs                                                  Mode   Setup               Hold
   ====================================================  =====  ==================  ==================
   Sample and register inputs (``in_valid``,             both   +0.1 to +0.2        -0.3 to -0.2
   ``in_data``, ``reg_req``, ``reg_write``,
   ``reg_addr``, ``reg_wdata``)
   Clock to output (``in_ready``, ``in_epoch``,          both   -0.8 to -0.3        -0.4 to +0.1
   ``out_*``, ``reg_ack``, ``reg_rdata``)
   ``rst_n``, bound to 1 ns                              func   +350.7 to +611.2    not timed
   ``rst_n``                                             shift  -4.2 to +0.2        not timed
   ``reg_rst_n``                                         func   -254.8 to -137.4    -5.1 to -0.2
   ``reg_rst_n``                                         shift  -1.0 to -0.5        -0.8 to -0.2
   ``scan_in``                                           shift  -17.7 to +0.9       -1.2 to +14.5
   ``scan_out``                                          shift  -4.4 to -0.3        -0.9 to +1.5
   ====================================================  =====  ==================  ==================

The bound on ``rst_n`` ignores the clock's latency, but the view counts the
clock tree into the arc, so the bound applied at the block's pin leaves the
tree's latency as room. The view is therefore optimistic by 611.2 ps at SS,
442.2 ps at TT and 350.7 ps at FF, and the bound must be taken from flat
timing, where the path leaves 409.0 ps at SS, 578.9 ps at TT and 659.8 ps at
FF outside the engine. In release 1.2 the path reaches MUTE's reset too. The view of ``reg_rst_n`` holds the shift mode's
paths, in which the resets act directly, so in the functional mode it is
pessimistic by the figures above. The bits of ``scan_in`` that enter a slice
spread both ways because the slices' own views stood for them when the
engine's view was written. The clock crossings, whose exceptions with
``-to`` the views leave out, change no port arc. No arc of the views is combinational, and
flat timing finds no path from an input to an output. The arcs of
``scan_en`` and ``scan_mode``, which case analysis holds in both modes, and
the pulse width and period checks of the clock pins were not compared.

9. Open and Unchecked Items
===========================

The items below are open, or were not checked, at the time of this hand-off.
Each is given with its figure and its source. The open items of sign-off are
the rows of the pending list, ``signoff/pending``.

.. table:: Open and unchecked items

   ==========================================  =========================================  ==================
   Item                                        Figure                                     Source
   ==========================================  =========================================  ==================
   Hold cells at the top                       373 in release 1.1's final netlist         Pending list
                                               against 300 aimed at: 207 on the sample
                                               and register inputs, 87 on the shift
                                               crossings; not counted on the ECO top
   Register order in the spine's tree          Return tree and input port registers       Pending list
                                               near the early end of the 30.7 ps spread
   Slice power                                 56.37 mW, not lower than release 1.0's     Release record
                                               56.35 mW
   Memory timing                               Typical views only, 10% derate             Slice constraints
   Memory power                                Fixed additions, 19.8 mW a slice           Section 4.3
   Engine views against flat timing            ``rst_n`` optimistic by up to 611.2 ps,    Section 8.3
                                               ``reg_rst_n`` pessimistic by up to
                                               254.8 ps in the functional mode
   Edge at which a MUTE write takes effect     Resolved by the bench to about 40 cycles   Pending list
   MUTE write acknowledged during ``rst_n``    Not run                                    Pending list
   ``rst_n`` pulses under 16 cycles            Outside the specification, not run         Interface spec 1.1
   Wrap of the time base                       2\ :sup:`31` cycles, not simulated         Pending list
   Scan capture and chains in the bench        Not exercised; shift checked separately    Pending list
   ==========================================  =========================================  ==================
