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

Release 1.7 mends the register port's reset: a ``reg_rst_n`` pulse that
one rising edge of ``reg_clk`` samples low resets the port fully (Mixing
Engine Specification, section 8). It is signed off (run clean-17, commit
eadf194, with the hand-off views of run hand-11). The slice is release
1.6's, cell for cell, and its views are unchanged. The engine was laid out
again in full with the same outline and pins, and integration takes every
engine view from release 1.7. Its port registers lie within 28.8 ps of the
mean arrival in both modes. Their mean arrival of ``clk`` is 53.0 ps later
at SS than in release 1.6, and that of ``reg_clk`` 34.8 ps earlier (table
below).

Release 1.6 is a second power recovery, laid out again in full at both
levels, and it is signed off (run clean-16, commit 4d0c82e, with the
hand-off views of run hand-10). Integration took every view of both levels
from release 1.6. The slice's register banks are clocked through gates
enabled by their loads (Mixing Engine Specification, section 9), and the
engine draws 217.94 mW in the sign-off workload against 251.25 mW in
release 1.5. The function, ports and registers are release 1.5's, and both
levels keep release 1.3's outline and pins, the engine its keep-out. The
slice now holds the clock budget of section 5 at its port registers, and
its timing views carry it. The engine's port registers lie within 28.2 ps
of the mean arrival in both modes, and their mean arrival of ``clk`` is
about 31 ps later at SS than in release 1.5 (table below).

Release 1.5 is a power recovery, laid out again in full at both levels.
Each memory of a slice is clocked through a clock gate enabled by its chip
enable, so its clock pin toggles only in the cycles that access it (Mixing
Engine Specification, sections 3.1 and 10.5), and release 1.4's meter
change stands in the RTL. The function seen at the ports and registers is
release 1.4's. Integration takes every view of both levels from release
1.5: the engine draws 251.25 mW in the sign-off workload against
460.16 mW in release 1.4, and every cell and wire has moved, so no view of
an earlier release may be mixed with these. Both levels keep release 1.3's outline and the
engine its keep-out. The hand-off compares each level's abstract with a
table written from release 1.3's, pin by pin (``lef/base_check.txt``). Both
levels' pins and pin order are release 1.3's: the engine places every pin
from a table written from release 1.3's abstract (a first run of release
1.5, clean-9, had let the pin placer move them). Each slice input now changes no earlier than 15 ps after the
slice's mean clock arrival in both modes (section 8), where release 1.4
allowed 0 ps, and the engine's own timing meets it.

Release 1.4 is a change confined to the metal layers of release 1.3's top
(Meter ECO of Release 1.4): the peak meter measures each bus as it leaves
the engine, so a muted bus is metered as zero (Mixing Engine
Specification, section 7.2). It changes the masks V1, M2, V2, M3, V3 and M4
of the engine alone. Every cell, place, pin and clock wire of release 1.3
stays, M1 and every layer from V4 up are unchanged, and the slice is
release 1.3's, cell for cell. Integration takes from release 1.4 the
engine's GDS, netlist, parasitics, timing views and spare table. The
engine's abstract and pin order are those of release 1.3: the hand-off
writes the abstract from both tops and compares them pin by pin
(``lef/base_check.txt``), and sign-off's frozen check finds the ports, pin
shapes, pin order and outline unchanged. The slice's views are those of
release 1.3.

Release 1.3 is a new base for later changes confined to the metal layers.
It takes release 1.2's bus mute into the RTL (register MUTE at region 0,
offset 0x003, Mixing Engine Interface Specification, section 2.1, and
Mixing Engine Specification, section 7.3) and lays out both levels again
in full, with spare cells at both levels (section 9), scan chains that
keep to one clock (section 7) and ``rst_n`` timed against ``clk`` (section
6). Integration takes from release 1.3 every view of both levels, the
spare tables, and the engine's timing views by mode. Against release 1.2
the engine keeps its outline, ports and pin edges, and the slice keeps its
outline and pins. Every cell and wire has moved, and the engine's pins lie
elsewhere within their edge ranges, so no view of an earlier release may be
mixed with these. ``rst_n`` must stay low for at
least 16 cycles of ``clk``.

``make handoff`` builds the hand-off views from the routed databases of both
levels into ``build/handoff`` (``HANDOFF`` names another folder,
``HANDOFF_TOP_PNR`` the engine's layout and ``SLICE_PNR`` the slice's). The views take each database as
it stands and never rebuild a layout. The build stops if a stream is older
than its database, if the slice abstract differs from the one that the engine
was placed with, if a written constraint file gives any endpoint or port
another slack than its original, or if the committed slice pin table differs
from the one that the abstract gives. The files are listed below.

.. table:: Hand-off views

   ====================================  ==================================================================
   File                                  Contents
   ====================================  ==================================================================
   ``gds/mix_engine.gds``                Engine layout with the eight slices merged
   ``gds/mix_slice.gds``                 Slice layout
   ``lef/mix_engine.lef``                Engine abstract, written from its routed database
   ``lef/base_check.txt``                Both levels' abstracts against release 1.3's, pin by pin
   ``lef/mix_slice.lef``                 Slice abstract, the one that the engine was placed with
   ``lib/mix_slice_CORNER.lib``          Timing model of the slice at SS, TT and FF, one corner a session
   ``lib/mix_engine_MODE_CORNER.lib``    Timing model of the engine in each mode at SS, TT and FF, one
                                         mode and corner a session, read from both levels flat
   ``netlist/LEVEL.v``                   Final netlist of each level, scan chains included
   ``spef/LEVEL/CORNER.spef``            Parasitics of each level at SS, TT and FF
   ``sdc/*.sdc``                         Constraints of both levels in both modes, plain SDC
   ``spares/LEVEL.csv``                  Spare cells of each level with their places and state (free, used
                                         or tie cell), the clock leaves and ``scan_en`` buffer nearest each
                                         spare flip-flop, and the free and used cells of each group
   ``timing/sdc_check.txt``              Each constraint file against its original, slack by slack
   ``timing/*.rpt``                      Flat timing of both levels, each mode at SS and FF
   ``timing/summary.txt``                Worst slack of each mode, corner and slice position
   ``timing/view_check.txt``             Engine views against flat timing at every port
   ``doc/slice_pins.rst``                Slice pin table, as in the specification
   ``manifest.txt``                      Commit, layouts used and a checksum of every file above
   ====================================  ==================================================================

Figures come from the layouts of release 1.3, run clean-7 (commit
aadd520), which passed sign-off at both levels, and from the hand-off views
built from them (run hand-5). Where a figure comes from an earlier release,
the run is named. Release 1.4's sign-off (run clean-8) repeated every
figure of release 1.3 at the slice, and at the engine it gives +27.9 ps of
setup at SS, +7.6 ps of hold at FF, a drop of 1.18% on VDD and 1.92% on
VSS and 460.16 mW, where release 1.3 gives +28.8 ps, +7.5 ps, 1.18%,
1.92% and 460.16 mW. Its hand-off (run hand-6) gives +28.3 ps and +7.1 ps
of flat timing and a view check within 0.2 ps, as hand-5 did.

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
antenna check not applicable at both levels. Its report of run clean-7
gives, for each level::

   N/A   antenna      the kit has no antenna rules

3. Pins
=======

Signal pins lie on the south and north edges only, all on M5. Samples, the
register port, resets, clocks and scan enter and leave on the south edge
between x = 20 um and 20 um short of the keep-out. The bus output leaves on
the north edge over the spine strip. The table gives each group and the span
of its pin centres in the hand-off abstract of run hand-5, which holds
every pin's exact place. The pins are placed within these ranges by the
layout flow, so their places change with each layout.

.. table:: Engine pins by edge

   =====  ===================================================  =====  ====================
   Edge   Ports                                                Layer  Span of x (um)
   =====  ===================================================  =====  ====================
   South  ``scan_in[271:0]``                                   M5     20.1 to 347.1
   South  ``scan_out[271:0]``                                  M5     178.2 to 250.0
   South  ``reg_clk``, ``reg_rst_n`` and the register port     M5     213.6 to 225.1
   South  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``       M5     212.3 to 214.6
   South  ``in_valid``, ``in_data[63:0]``, ``in_ready``,       M5     201.3 to 215.8
          ``in_epoch``
   North  ``out_valid``, ``out_bus[4:0]``, ``out_data[23:0]``  M5     213.9 to 219.9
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

.. table:: Static drop, every slice at its own sign-off power (run clean-7)

   =====  =======  ===============  ===============  =========
   Rail   Slice    Top, 1.3 (1.2)   Sum, 1.3 (1.2)   Limit
   =====  =======  ===============  ===============  =========
   VDD    0.29%    1.18% (1.18%)    1.47% (1.47%)    3%
   VSS    0.29%    1.92% (1.93%)    2.21% (2.22%)    3%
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

On that basis a slice draws 56.7 mW, 48.1 mW of it in its macros, and the
engine draws 460.2 mW in release 1.3 (run clean-7) and 457.4 mW in release
1.2 (run clean-5).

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
clocked from an early branch. That branch leads the spine's mean arrival, so
that the 400 ps output budget does not carry the spine's insertion delay.
The ECO stage aims to keep the lead between 10 and 40 ps on the extracted
wires. In run clean-7 its three rounds moved the lead between 41.3 and
9.8 ps and left it at 9.8 ps, and the outputs meet their budget with
286.9 ps to spare at SS.

Every port budget counts from the mean arrival of its clock at the engine's
registers, not from the clock pin. The chip's clock must therefore reach the
registers outside the engine at that mean arrival, within the port skew of
28.8 ps in both modes in release 1.7 (28.2 ps in release 1.6, and in
release 1.3 16.2 ps in the functional mode and 42.8 ps in the shift mode,
whose ports include the scan outputs). The mean arrivals, as sign-off
measured them, are given below. The engine's timing views carry
the tree's delays as their clock arcs.

.. table:: Mean clock arrival at the engine's port registers in ps

   ===========  =======  ==========  ==========  ==========  ========
   Clock        Release  SS          TT          FF          Run
   ===========  =======  ==========  ==========  ==========  ========
   ``clk``      1.7      761.5       554.9       435.5       clean-17
   ``reg_clk``  1.7      663.0       495.7       395.7       clean-17
   ``clk``      1.6      708.5       516.5       405.0       clean-16
   ``reg_clk``  1.6      697.8       514.6       406.5       clean-16
   ``clk``      1.5      677.7       495.2       388.8       clean-10
   ``reg_clk``  1.5      644.8       479.4       381.5       clean-10
   ``clk``      1.3      669.7       488.7       383.4       clean-7
   ``reg_clk``  1.3      632.7       476.0       382.3       clean-7
   ``clk``      1.2      663.2       487.2       384.5       clean-5
   ``reg_clk``  1.2      670.2       501.8       401.2       clean-5
   ===========  =======  ==========  ==========  ==========  ========

The slice's clock budget is the mean clock arrival at the slice's port
registers from an ideal edge at its ``clk`` pin (Mixing Engine
Specification, section 10.6). From release 1.6 the slice holds it within
5 ps at both corners, whatever its gated banks do inside, and its timing
views carry it on the ``clk`` pin as the attribute ``port_clock_budget``.
The engine aims its spine registers at the arrival at each slice's clock
pin plus that budget, so a later change inside the slice that keeps the
budget leaves the engine's clock tree as it is. The budget is given below.

.. table:: Slice clock budget

   ======  ===========  ==============
   Corner  Budget (ps)  Tolerance (ps)
   ======  ===========  ==============
   SS            280.0             5.0
   FF            156.0             5.0
   ======  ===========  ==============

6. Resets and Time Base
=======================

``rst_n`` resets the engine and ``reg_rst_n`` the register port, each through
a two-stage synchronizer in its own clock's domain. ``rst_n`` may be asserted
at any time. It is timed as an input of ``clk`` with 250 ps outside the
engine against the clock's mean arrival, with its hold check, and
``reg_rst_n`` as an input of ``reg_clk`` with the register port's budget
(Mixing Engine Specification, section 8). The chip's reset source must
meet these budgets. The engine's time base starts at zero in the first cycle after the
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
pair of ports, and no chain passes between ``clk`` and ``reg_clk``. The
chains are listed below.

.. table:: Scan chains

   ======================  ======  ==========================  ============================
   Chains                  Count   Ports                       Flip-flops
   ======================  ======  ==========================  ============================
   Slice *k*, chain *c*    256     ``scan_in[32k+c]``,         8,532 a slice, longest 267
                                   ``scan_out[32k+c]``
   Spine, ``reg_clk``      1       ``scan_in[256]``,           95
                                   ``scan_out[256]``
   Spine, ``clk``          15      ``scan_in[271:257]``,       3,380, 225 to 226 a chain
                                   ``scan_out[271:257]``
   ======================  ======  ==========================  ============================

In the shift mode ``scan_en`` and ``scan_mode`` are both high, both clocks run
at 100 MHz from one source and in phase, and the tester ports take 4 ns of
each 10 ns cycle outside the engine, those of chain 256 against
``reg_clk``. A capture cycle must pulse one clock at a time, because the
crossings between the clocks have no hold margin when both capture at one
edge. ``scan_mode`` alone puts resets and clock
gates under test control and disables every macro. In the functional mode
both are held low. Inside each slice the chains were reordered by clock
leaf once the tree was built, so the order of the flip-flops along a chain
is that of the final netlist, not of the first stitching. A shift through
every chain was simulated on the routed netlists (run clean-7), with both
clocks and with each clock alone, which shows chain 256 shifting on
``reg_clk`` alone and every other chain on ``clk`` alone. Capture was not
simulated.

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
   func     ``sdc/mix_engine.sdc``        ``lib/mix_engine_func_*.lib``, with     ``in_`` 450 ps, ``out_`` 400
                                          ``scan_en`` and ``scan_mode`` at 0      ps, ``reg_`` 4 ns, ``rst_n``
                                                                                  250 ps
   shift    ``sdc/mix_engine_shift.sdc``  ``lib/mix_engine_shift_*.lib``, with    4 ns on every port
                                          both at 1 and both clocks at 10 ns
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
corners. These registers are listed below (run hand-8).

.. table:: Reference registers of the port budgets

   ============================  ===========  ==========================================================
   Files                         Clock        Register
   ============================  ===========  ==========================================================
   ``sdc/mix_engine*.sdc``       ``clk``      ``u_spine.u_reg_bridge.u_unit_return_pipe.stage[16]$_DFF_P_``
   ``sdc/mix_engine*.sdc``       ``reg_clk``  ``u_spine.u_reg_bridge.reg_rdata[20]$_DFFE_PP_``
   ``sdc/mix_slice*.sdc``        ``clk``      ``u_regs.cfg_rdata[20]$_SDFF_PP0_``
   ============================  ===========  ==========================================================

Read on the same database with the same three corners, each written file
gives every endpoint and port the slack that its original gives, which
``timing/sdc_check.txt`` requires for 48,937 to 109,168 slacks a file.
Sign-off times one corner a session, where the helper picks the register
nearest that corner's mean instead. Timed that way, the worst setup slack
at SS moves by up to 1.8 ps (the slice's shift mode), the worst hold slack
at FF does not move, and the slack of a single endpoint or port moves by up
to 22.2 ps (``scan_out[265]`` of the engine in the shift mode, run hand-5). The written files are the constraints of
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

The engine's timing views are written for each mode from that mode's
constraints without their driving cell, one mode and corner a session,
with the netlists and parasitics of both levels read flat. A view serves
only its own mode, because case analysis at the block's pins cannot choose
a mode inside a view. Their delay arcs hold no derate, so the chip must
derate the engine's instance early and late by 5% as it does its cells. Without that derate the clock-to-output arcs came out 38.5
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
   Flat, hand-off parasitics and constraints               1.3      +28.3       +7.1       hand-5
   Flat, sign-off's parasitics, the project's constraints  1.3      +27.7       +7.1       clean-7
   Sign-off of the top level                               1.3      +28.8       +7.5       clean-7
   Flat, hand-off parasitics and constraints               1.2      +31.1       +7.1       hand-4
   Flat, sign-off's parasitics, the project's constraints  1.2      +28.7       +7.1       clean-5
   Sign-off of the ECO top                                 1.2      +33.6       +7.4       clean-5
   ======================================================  =======  ==========  =========  ========

In release 1.3 the worst setup path is ``in_data[32]`` into the input
port's first registers in every row, and the worst flat hold path a scan
link inside the slices' intake at +7.1 ps, which is the slice's own worst.
Read on the flat netlists, the project's constraints measure their mean
over the slices' registers too, which moves the sample inputs' reference
and costs the worst setup path 0.6 ps against the hand-off's files.

8.3 Views against Flat Timing
-----------------------------

``timing/view_check.txt`` compares every arc of the engine's views with flat
timing at the engine's ports, in both modes at SS, TT and FF (run hand-5).
Both sides read the hand-off constraints of the mode with every port delay
set to zero against its clock at the engine's own pin, so that the slack at
a port is the value of its arc. The flat side reads the netlists and the
hand-off parasitics of both levels. The view side reads the engine's view of
the same mode and corner, derated as a cell, and leaves out the exceptions
between the clocks that name the engine's inner pins. The table gives the
view's slack less the flat slack over the bits of each group and the three
corners, so a positive figure means that the view is optimistic.

.. table:: View less flat slack at the engine's ports in ps, run hand-5

   ====================================================  =====  ==================  ==================
   Arcs                                                  Mode   Setup               Hold
   ====================================================  =====  ==================  ==================
   Sample and register inputs (``in_valid``,             both   +0.1 to +0.2        -0.3 to -0.2
   ``in_data``, ``reg_req``, ``reg_write``,
   ``reg_addr``, ``reg_wdata``)
   Clock to output (``in_ready``, ``in_epoch``,          both   -1.1 to -0.3        -0.6 to +0.1
   ``out_*``, ``reg_ack``, ``reg_rdata``)
   ``rst_n`` and ``reg_rst_n``                           both   +0.1 to +0.2        -0.3 to -0.2
   ``scan_in``                                           shift  +0.1 to +0.2        -0.3 to -0.2
   ``scan_out``                                          shift  -2.2 to -0.3        -1.3 to 0.0
   ====================================================  =====  ==================  ==================

No arc of the views is more than 0.2 ps optimistic. In release 1.2 the
bound on ``rst_n`` ignored the clock's latency while the view counted the
tree into the arc, which left the view 611.2 ps optimistic at SS, and the
view of ``reg_rst_n`` held the shift mode's paths, 254.8 ps pessimistic in
the functional mode (run hand-4). The scan inputs' hold arcs were up to
14.5 ps optimistic there because their port nets ran up to 130 um to the
first buffer, and a view lumps that wire onto its pin, which lengthens the
driving cell's delay. Every input now has a buffer at its pin. The scan
ports are false paths in the functional mode and are timed in the mode
shift only. No arc of the views is combinational, and flat timing finds no
path from an input to an output. The arcs of ``scan_en`` and
``scan_mode``, which case analysis holds in both modes, and the pulse width
and period checks of the clock pins were not compared.

9. Spare Cells
==============

Both levels carry spare groups for changes confined to the metal layers
(Mixing Engine Specification, section 11). A group holds two inverters, a
buffer, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an AND2 and a
scan flip-flop ``SDFHx1_ASAP7_75t_R``, all with every input on the group's
tie cell and every output open. ``spares/mix_slice.csv`` and
``spares/mix_engine.csv`` list every spare cell with its group, instance,
cell, place and orientation, and for each spare flip-flop the nearest leaf
net of the ungated tree of each clock and the nearest ``scan_en`` buffer.
The slice's table is in the slice's own coordinates, so a place inside the
engine follows from the slice's origin and orientation (R0 in the west
column, MY in the east).

A change confined to the metal layers uses the spares as follows.

1. The new logic is mapped onto the cells of the nearest groups. The AND2
   gives a flip-flop the design's synchronous reset, and an inverter
   restores the polarity of the flip-flop's inverting output.
2. Each input that the change uses is taken off the group's tie net
   (``spare_N_low``) and wired to its driver. Unused inputs stay tied, and
   the tie cell stays.
3. A used flip-flop's clock pin is wired to the leaf net that the table
   gives for its clock. It stays off the scan chains, with scan input and
   scan enable tied, unless the change threads it into a chain of its own
   clock, which lengthens that chain by one flip-flop.
4. Only the changed nets are routed again, on the level's own layers (M2 to
   M6 in the slice, M2 to M7 at the top), with every cell in its place.
5. The changed level is extracted and signed off again, and ``make
   handoff`` writes its views and tables anew. A change in the slice keeps
   its pins, so the engine's abstract of it stays, but the engine must be
   timed again with the slice's new views.

Release 1.4 made the first such change at the top (Meter ECO of Release
1.4). It took nine spares of groups 10 and 20 and routed only the 17 nets
whose pins changed, on M2 to M4, with every other wire held. The table of
release 1.4 marks each spare as free, used or tie cell, and ends with the
free and used cells of each group: group 10 keeps 7 of its 12 cells and
group 20 keeps 8, and the other 22 groups are whole.

10. Open and Unchecked Items
============================

The items below are open, or were not checked, at the time of this hand-off.
Each is given with its figure and its source. The open items of sign-off are
the rows of the pending list, ``signoff/pending``.

.. table:: Open and unchecked items

   ==========================================  =========================================  ==================
   Item                                        Figure                                     Source
   ==========================================  =========================================  ==================
   Register order in the spine's tree          Return tree and input port registers       Pending list
                                               reach the early end of the spread,
                                               396.6 to 427.5 ps at FF
   Slice power                                 56.72 mW with spares, not lower than       Release record
                                               release 1.0's 56.35 mW
   Slice hold buffers                          500, of them 135 at memory inputs          Release record
                                               (269 and 3 in release 1.2)
   Memory timing                               Typical views only, 10% derate             Slice constraints
   Memory power                                Fixed additions, 19.8 mW a slice           Section 4.3
   Metal-only change with the spares           Made once at the top (release 1.4); none   Section 9
                                               yet in the slice
   ``rst_n`` pulses under 16 cycles            Outside the specification, not run         Interface spec 1.1
   Wrap of the time base                       2\ :sup:`31` cycles, not simulated         Pending list
   Scan capture and chains in the bench        Not exercised; shift checked separately,   Pending list
                                               capture must pulse one clock at a time
   ==========================================  =========================================  ==================
