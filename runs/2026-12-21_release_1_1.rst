==================================
Run record: release 1.1 (clean-4)
==================================

Release 1.1 is the design of commit 1caa8e5. One ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of that commit into an empty
build folder (run clean-4, 56 min 43 s on four threads) built both levels
to GDS and ended in SIGNOFF PASS at ``mix_slice`` (28 checks passed) and
at ``mix_engine`` (29 checks passed), and the project's checks passed:
unknowns after reset, scan shift through all 272 chains, SLVT share, the
seven-stage bound, the floorplan and scan targets, and flat timing at all
eight slice positions in both modes. ``make hold-buffers`` then counted
the hold cells of both final layouts, and ``make handoff`` built the views
(run hand-3). The RTL is that of release 1.0 (frozen at ba54a63), and so
are the testbench and its cases. Paths that touch an SRAM rest on its
typical-only timing view and are estimates.

What changed from release 1.0
=============================

Hold repair was moved to its causes in both trees (records of the slice's
hold buffers and of the spine's clock tree):

- The repair pads only ends that miss, and keeps 7 ps of hold, on
  parasitics from OpenROAD's extractor as sign-off uses it, where the
  router's own extraction had disagreed with sign-off by up to 33 ps.
- The slice's memories lead their writing registers where hold asks for
  it (both coefficient memories, by about 24 ps at FF), and its scan
  chains are reordered by clock leaf once the tree is built.
- The top's tree is designed from the floorplan: a trunk to a junction
  between the slice rows, an H to the eight slice pins, padded branches
  for the spine's registers and clock gates, and the bus output registers'
  early branch, whose lead the ECO keeps between 10 and 40 ps at SS.
- The top's hold repair may use the library's delay cells.
- The hand-off constraint files are plain SDC with every reference
  resolved, the engine's timing views are compared with flat timing at its
  ports, and ``make -n handoff`` works.

Before and after
================

The figures of both releases are given below. Release 1.0 is run clean-2
(commit 214a190) with its count in run hold-1. Slack is in ps, setup at SS
and hold at FF, from sign-off unless marked flat.

.. table:: Release 1.0 against release 1.1

   ==========================================  ============  ============  ===========
   Figure                                      1.0           1.1           1.1 target
   ==========================================  ============  ============  ===========
   Hold buffers, slice final netlist           2,823         269           1,000
   Hold buffers, top final netlist             873           373           300
   Spine register latency spread at FF         28.0 ps       30.7 ps       60 ps
   Worst hold, slice                           +9.5          +7.1          +5
   Worst hold, top                             +2.2          +7.4          +5
   Worst hold, flat (both modes)               +2.2          +7.1          +5
   Setup, slice (func, shift)                  +46.3,        +61.4,        positive
                                               +5,511        +5,492
   Setup, top (func, shift)                    +18.7,        +33.3,        positive
                                               +4,546        +4,508
   Setup, flat (func, shift)                   +25.4,        +24.0,        positive
                                               +4,471        +4,450
   Cells placed, slice                         30,364        27,874
   Cells placed, top (slices apart)            16,854        16,354
   Cell area, slice                            5,435 um2     5,236 um2
   Cell area, top                              2,420 um2     2,382 um2
   Power, slice                                56.35 mW      56.37 mW      lower
   Power, engine                               457.1 mW      457.3 mW
   Static drop, slice (VDD, VSS)               0.29, 0.29%   0.29, 0.29%
   Static drop, top (VDD, VSS)                 1.18, 1.97%   1.18, 1.91%
   Port skew, top                              31 ps         22 ps         50 ps
   ==========================================  ============  ============  ===========

The spine's registers already spread over 28.0 ps at FF in release 1.0.
The 300 ps quoted for that release was the tree builder's span over the
whole spine net, the slices' clock pins included, which it takes early by
their insertion delay (record of the spine's clock tree).

The hold cells by class (``make hold-buffers``, classes tested in this
order) are as follows.

.. table:: Hold cells by class, release 1.1 (1.0 in parentheses)

   ============  ============  ==========
   Class         Slice         Top
   ============  ============  ==========
   sram          3 (598)       0 (0)
   input_port    194 (496)     207 (416)
   crossing      0 (0)         87 (311)
   clock_gate    0 (0)         0 (0)
   scan_input    72 (1,703)    75 (68)
   register      0 (26)        4 (78)
   Total         269 (2,823)   373 (873)
   ============  ============  ==========

The top's cells are hold buffers and, since 1.1, delay cells, each of
which serves where three or four buffers did.

Worst paths of the top
======================

The five worst setup paths of the top at SS and hold paths at FF, as
sign-off timed them with the slices as timing views, are listed below.
Four of the setup paths start at the sample input, whose budget of 450 ps
leaves 550 ps less uncertainty and setup, and the hold paths are scan
paths from the peak meter and a crossing in shift.

.. table:: Five worst setup paths of the top at SS, functional mode

   =====  =========================================  ==========================================
   Slack  Start                                      End
   =====  =========================================  ==========================================
   +33.3  ``in_data[37]``                            ``u_input_port.head_data[34]``
   +34.5  ``in_data[29]``                            ``u_input_port.head_data[29]``
   +38.2  ``in_data[22]``                            ``u_input_port.head_data[22]``
   +42.1  ``u_frame_timer.time_base[0]``             ``u_frame_timer.in_epoch``
   +48.6  ``in_data[33]``                            ``u_input_port.head_data[30]``
   =====  =========================================  ==========================================

.. table:: Five worst hold paths of the top at FF

   =====  ======  ==========================================  ==========================================
   Slack  Mode    Start                                       End
   =====  ======  ==========================================  ==========================================
   +7.4   both    ``u_peak_meter.gen_bus[6].latest[0]``       ``u_bus_adder.near_data[61]``
   +7.6   both    ``u_peak_meter.gen_bus[30].latest[1]``      ``u_reg_bridge.u_unit_return_pipe.stage[1]``
   +7.7   both    ``u_peak_meter.gen_bus[6].latest[3]``       ``u_bus_adder.near_data[63]``
   +7.8   both    ``u_peak_meter.gen_bus[12].latest[0]``      ``u_bus_adder.near_data[48]``
   +7.9   shift   ``u_reg_bridge.hold_offset[10]``            ``u_reg_bridge.capture_offset[10]``
   =====  ======  ==========================================  ==========================================

All names lie under ``u_spine``. Flat timing (run clean-4) gave +24.0 ps
of setup at SS and +7.1 ps of hold at FF over the engine. The worst hold
inside a slice is the same at all eight positions.

Misses and what was not checked
===============================

Two targets are missed. The top has 373 hold cells against 300: 207 serve
the sample and register-port inputs and 87 the crossings between
``reg_clk`` and ``clk`` in shift, where the port budgets and the two
unrelated trees leave no common clock path to take back the 5% derate on
some 400 ps of latency, about 38 ps a path. The slice's power is 0.015 mW
higher than in 1.0, not lower. The hold buffers of release 1.0 drew
0.011 mW between them in sign-off's power report, since they sat on scan
and input paths that the workload hardly toggles, while the layout's wire
grew by 4.9 mm, most of it the reordered chains' links, and switching
power rose by 0.018 mW and clock power by 0.017 mW. Memories (48.1 mW) and
flip-flops (5.4 mW) make up the rest, and neither changed. The register bridge's return tree and the input
port's registers stay near the early end of the spine's spread. Each
stands in ``signoff/pending`` or the README with its figure.

The counts by class rest on the flow's own final parasitics, which are now
sign-off's extraction of the same layout. The top's counts do not split
func and shift. Sign-off's DRC reads about a fifth of the windows.
