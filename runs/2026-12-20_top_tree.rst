==============================================
Run record: clock gates and hold at the top
==============================================

The top inserted 832 hold buffers behind its clock tree (70 after the
tree's first repair and 762 later, layout of commit a58ca3b). The peak
meter's 32 clock gates were the suspected cause. They accounted for 133 of
the 832. The rest come from the port budgets and from the ``reg_clk`` to
``clk`` crossing in shift mode.

Cause
=====

All clock nets were built in one tree call, so the tree builder took each
gate's clock pin for an ordinary register. The gate and the root buffer of
its own tree then made every gated register about 30 ps late. Latencies at
FF, before any repair:

.. code-block:: text

   free registers   3027  early mean 374.1  late mean 427.6  max 443.4
   gate clock pins    32  early mean 368.4  late mean 421.5  max 423.5
   gated registers   288  early mean 399.7  late mean 459.3  max 473.9

Before repair, 66 scan inputs of the peak meter were short of the 10 ps
hold margin, spread over 27 gates. The worst was -51.6 ps at
``gen_bus[4].saturated/SI``, launched from the bus adder at 404 ps and
captured at 471 ps. Gates 4 to 7 and 25 each clock two groups of
registers about 45 um apart, and held the worst slacks.

Fix
===

In ``flow/top/cts.tcl`` (commit cc79f9d) each gate is moved to the centroid
of its registers and legalized. The gated trees are built first, in a call
of their own. One BUFx12f, ``clk_gates_buffer``, drives all 32 gate clock
pins from the spine net. The spine, early and ``reg_clk`` trees follow in a
second call, which then allows for the delay behind the gates. The gated
registers' early mean moved to 376.0 ps, against 380.5 ps for the ungated
ones.

Three other arrangements were tried at the tree stage and dropped:

.. table:: Variants of the gated trees, hold buffers after the tree

   ==========================================  =====  ===========
   Variant                                     Total  Peak meter
   ==========================================  =====  ===========
   Two calls, no shared gate buffer            840    70
   Gates moved one tree level up               820    76
   Shared buffer, gates not moved              775    25
   Shared BUFx8, BUFx4 instead of BUFx12f      812,   14, 13
                                               857
   Chosen: shared BUFx12f, gates moved         714    6
   ==========================================  =====  ===========

Result
======

.. table:: Top, before (a58ca3b) and after (cc79f9d); slack in ps

   ===================================  ==========  =========  ==========  =========
   Figure                               Tree,       Tree,      Routed,     Routed,
                                        before      after      before      after
   ===================================  ==========  =========  ==========  =========
   Hold buffers inserted                832         714        844         806
   Of which in the peak meter           133         6          133         7
   Worst hold at FF before repair       -51.6       -29.7      n/a         n/a
   Same, gated endpoints only           -51.6       -0.1       n/a         n/a
   Worst hold at FF after repair        +10.0       +10.1      +6.1        +6.7
   Worst setup at SS                    +12.1       +10.0      +10.9       +61.6
   Latency spread at SS                 230.3       146.6      215.9       135.2
   ===================================  ==========  =========  ==========  =========

These are the flow's own figures, with both corners in one session. Both
routed layouts had no router DRC violations. Sign-off on the new layout
(run top-6) gave +94.8 ps setup at SS and +8.0 ps hold at FF.

Two figures moved the wrong way, neither through the gates. Shift hold
before repair fell from -51.6 to -68.5 ps on the ``reg_clk`` to ``clk``
crossing: the step of one BUFx4 at the ``reg_clk`` root is about 30 ps, wider
than the ±12 ps window within which the roots are matched, so the crossing
moves by some 20 ps from one run to the next. Routing also added 92 hold
buffers against 13 before, on the ``reg_rdata`` endpoints of the other
direction. The remaining hold buffers serve the port budgets of the first
registers behind ``in_data`` and ``reg_*`` (about 180 endpoints), which see
the tree's skew and the derate without common-path credit, and that
crossing (52 endpoints). Their count moves by about 100 from run to run.
They are left as they are.

The slice was not changed. Its tree stage inserted 1,737 hold buffers
(worst hold -42.2 ps before repair, +10.0 ps after) and its routing stage
985 more (+2.5 ps before, +11.3 ps after). Sign-off of the slice gave
+10.7 ps hold at FF (run slice-4). Most of them serve the SRAM inputs,
which need about 55 ps of hold. The slice's own clock gate
``u_crosspoint.u_sums_gate`` was seen clocked at 99.7 ps against 289 ps for
its registers, and was not examined further.

On the new grid
===============

The figures above were taken on the placement of the old grid. On the new
grid the count moves by about 300 from one layout to the next. The layout
of commit cc79f9d, with the earlier slice, got 764 hold buffers at the
tree stage and 361 in routing, 1,125 in the final netlist; most of the
routing stage's went in at global route, at endpoints of the bus adder (96)
and the register bridge (70) in the ``clk`` domain. The final layout of run
clean-2 (commit 214a190) got 786 and 87, 873 in the final netlist, against
848 in that of commit a58ca3b. The spine's tree, slice clock pins included,
spans 177.5 to 476.1 ps, and the registers of the register bridge's return
tree sit at its early end.

Two changes were tried on the layout of cc79f9d and not kept. Matching the
``reg_clk`` root at FF rather than at SS, to the nearest root buffer, and
again on the extracted wires, gave 1,092 hold buffers. A skew limit of
60 ps on the spine's tree left the tree as it was (latency 177.5 to
476.1 ps) and gave the same count. The count is therefore not closed: the
peak meter's share fell, and the spread of the spine's tree, which the
repairs after the tree turn into hold buffers, stays.
