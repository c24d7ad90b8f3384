=============================================
Run record: the spine's clock tree by design
=============================================

The top's clock tree was rebuilt from the floorplan (commits 808d90b,
13491cc and 7cb2d84) to cut the hold buffers of release 1.0. The stages
from the tree to the GDS were run again on the release's placement, and
sign-off timing (``--only timing``) judged the result. No other sign-off
group was run.

Cause
=====

The 300 ps spread quoted for release 1.0 is the tree builder's own figure
for the spine net (202.3 to 469.2 ps at SS from its root), which counts
the slices' clock pins that it takes early by their insertion delay. The
spine's registers themselves arrived within 19.5 ps of each other at FF on
the flow's extraction, and within 16.2 ps on sign-off's. The hold buffers
of the final netlist were traced back to the paths that they serve:

.. table:: Hold buffers of release 1.0 by the path that they serve

   ==============================================  =========  =======
   Path                                            Endpoints  Buffers
   ==============================================  =========  =======
   ``reg_clk`` to ``clk`` crossing, shift mode     52         300
   ``in_data`` to the input port                   107        275
   ``reg_wdata`` and ``reg_addr`` to the bridge    48         126
   Slices' partial sums, scan and other paths      about 140  172
   ==============================================  =========  =======

Three causes stand behind them. ``reg_clk`` was padded at its root with
19 BUFx4 until it matched the spine at SS, but cells alone scale further
from SS to FF than the wire-heavy ``clk`` tree, so ``reg_clk`` arrived
36 ps early at FF and every crossing needed about 90 ps of hold. The port
budgets count from one register near the mean arrival, with 5% derate on
its latency and on the capturing register's and no common-path credit,
which costs about 38 ps at FF on every input path. Finally the tree stage
repaired hold on the placement estimates with a 10 ps margin, which the
routed layout did not bear out: ``in_data[1]`` ended at +26.5 ps in
release 1.0, and most repaired ends of a rebuild at +15 to +40 ps.

The one call of the tree builder also put the slices' insertion delay
into each register's own branch, 13 levels below a split at 150 ps, so
that two registers of the return tree met with 23 ps of derate between
them. That path was the sign-off's worst hold (+2.2 ps).

Design
======

``clk`` climbs the middle of the strip from its pin with a BUFx12f every
120 um at most, to a junction midway between the clock pins of the first
and the last slice row (213.5, 447.0 um). The junction feeds four
branches, each with a buffer of its own.

- The slices hang on an H. An arm to each side ends midway between that
  side's two rows, where a buffer drives a tap at each row's clock pins,
  so every pin is equally far from the junction.
- The spine's registers have one tree. Its root is padded once until the
  registers meet the slices' registers at FF, which is the slice pin's
  arrival plus the insertion delay that the tree script reads from the
  slice's FF view at the pin's slew.
- The clock gates' shared buffer is padded to the same latency.
- The bus output registers are padded to lead the spine's mean by 25 ps.

The south band stays on the registers' tree. On a root of its own it
drifted 20 ps from the strip between the estimates and the extracted
wires.

``reg_clk`` climbs beside ``clk`` with the same buffers to the junction's
height and starts its tree there, so that both clocks reach the south band
through the same wire and cells. Its root is padded until its registers
meet the south band's ``clk`` registers at FF.

Hold is repaired once, on the extracted wires of the routing stage, to a
12 ps margin. Sign-off's extraction puts ``reg_clk``'s tree about 20 ps
later against ``clk`` than the router's does (403.2 against 376.0 ps at FF,
where release 1.0's padded root read 343.8 ps in both), which left the read
data crossing from ``clk`` to ``reg_clk`` 10.6 ps short of hold at sign-off
with a 5 ps margin. That repair therefore raises the hold uncertainty of
this crossing in shift by 20 ps. The constraint files are unchanged. With a
10 ps margin the port paths reached +4.3 ps at sign-off, and 12 ps leaves
+5.4 ps.

Results
=======

The tree stage and global route matched the roots as below (tree stage
first, then global route):

.. code-block:: text

   junction at (213.5, 447.0) um: 8 slice pins in 4 rows, 2997 registers, 32 gates, 30 bus output registers early
   clk_registers      4 buffers at the root (+4),  404.5 ps against  403.4 ps at func_ff
   reg_clk            5 buffers at the root (+5),  416.2 ps against  417.4 ps at func_ff
   clk_registers      3 buffers at the root (-1),  387.0 ps against  387.6 ps at func_ff
   reg_clk            4 buffers at the root (-1),  403.8 ps against  411.0 ps at func_ff

Sign-off timing of the final layout ended as follows:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 56 s
   PASS  clocks       16 of 16 items passed, 152 s
   figures: period_ns=1 setup_slack_ns=0.011811 hold_slack_ns=0.005391 timed_endpoints=16104

Latencies below are midway between the early and the late arrival, at FF,
over every register of the clock except the bus output registers. Flow
figures come from ``6_final.rpt`` and the flow's own extraction, sign-off
figures from a run of ``signoff run signoff/mix_engine.toml --only timing``
into a folder of its own.

.. table:: Release 1.0 (run clean-2) against this run

   ==========================================  ===============  ===============
   Figure                                      Release 1.0      This run
   ==========================================  ===============  ===============
   Hold buffers after the tree stage           786              0
   Hold buffers in the final netlist           873              674
   ``clk`` spine registers at FF, flow         370.1 to 389.6   360.0 to 381.0
   ``clk`` spine registers at FF, sign-off     384.5 to 400.6   369.9 to 394.9
   ``clk`` bus output registers at FF, flow    365.2 to 366.7   349.6 to 351.3
   ``reg_clk`` registers at FF, flow           343.1 to 345.2   374.7 to 377.2
   ``reg_clk`` registers at FF, sign-off       342.7 to 344.8   402.0 to 404.4
   Slices' clock pins at FF, flow              246.6 to 262.0   245.7 to 250.2
   Flow setup at SS, func and shift            +25.3, +4484.5   +6.9, +4490.8
   Flow hold at FF, func and shift             +6.7, +6.7       +10.1, +10.1
   Sign-off setup, func SS, TT, FF             +18.7, +186.1,   +11.8, +185.8,
                                               +274.0           +278.2
   Sign-off setup, shift SS, TT, FF            +4545.9,         +4483.9,
                                               +5013.9,         +4975.3,
                                               +5254.5          +5236.7
   Sign-off hold, func and shift, SS, TT, FF   +24.3, +15.8,    +19.0, +16.7,
                                               +2.2             +5.4
   ==========================================  ===============  ===============

The flow's setup figure fell with the hold buffers on the port paths, and
sign-off's by 6.9 ps. The worst hold at sign-off is now ``in_data[32]`` to
``u_input_port.head_onehot[7]`` (+5.4 ps at FF), and the worst setup
``in_data[31]`` to ``u_input_port.head_onehot[1]`` (+11.8 ps at SS), both
against the port budgets. The remaining hold buffers serve the same paths
as before: the crossing in shift (181 on 79 endpoints, both directions
now), ``in_data`` (157 on 81), ``reg_wdata`` and ``reg_addr`` (150 on 49)
and scan paths around the peak meter and the bus adder (about 110).

Variants tried
==============

Each variant below was built from the same placement. The tree stage
column counts the hold buffers that its repair inserted.

.. table:: Variants and their hold buffers

   ================================================  =========  ===========
   Variant                                           Tree       Final
                                                     stage
   ================================================  =========  ===========
   Trunk with a tap and tree at each row, roots      1,186      n/a
   padded with BUFx4
   Slices on one tree of their own from the          1,382      n/a
   junction, no H
   Registers on one tree, tree-stage repair at       805        837
   10 ps
   South band on its own root, H with an arm         848        858
   buffer each, tree-stage repair at 10 ps
   Same, tree-stage repair at 0 ps                   639        675
   Same, hold on extracted wires at 5 ps             0          684
   Chosen tree, hold on extracted wires at 5 ps      0          505
   Same, BUFx24 in the trunk and branches            0          627
   Chosen tree, 10 ps and the crossing's guard       0          596
   Chosen tree, 12 ps and the crossing's guard       0          674
   ================================================  =========  ===========

The padded taps failed because their BUFx4 pads (up to 310 ps) scale
unlike the trunk, so the reference register of the port budgets fell on
another row at another corner. BUFx24 loaded each stage more than it
drove, and the spine's latency rose by 36 ps.

Open and unchecked
==================

The target of at most 300 hold buffers is missed, with 674. The ports and
the crossing need about 38 ps of hold at FF each from the derate on the
latency alone, which no shape of the tree removes while the slices' own
insertion delay sets that latency near 370 ps. The return tree's
registers span the spread, and one of them is its earliest register
(``row_flag[5]`` in the flow, ``row_data[34]`` at sign-off). The input
port's registers span it too, though the spread itself is now 21 to 25 ps.

Only ``--only timing`` of sign-off was run on this layout, with every item
of slack, clocks, electrical, corners, constrained, exceptions, sdc and
parasitics passing. DRC, LVS, the drop, flat timing across the slices,
the project's own checks and equivalence were not run. The router reported
no DRC violation after the ECO stage. The slice was not changed.

Later in release 1.1
====================

Three changes followed this record before the release run (clean-4), all
judged by sign-off timing of the routed top:

1. Hold repair takes the library's delay cells (``HB1xp67`` to
   ``HB4xp67``), freed for the hold repair alone, since each gives the
   hold of three or four buffers. A first trial that freed them for every
   repair broke the slew limit at 28 pins, where the design repair had used
   them as buffers on long wires. On the slice views of that day the hold
   cells fell from 788 to 484.

2. The repair stages take their parasitics from OpenROAD's extractor on a
   DEF of the layout, as sign-off does, in place of the router's own
   extraction, which had put ``reg_clk``'s tree 27 ps early. With the flow
   and sign-off reading the same hold, the 20 ps guard on the ``clk`` to
   ``reg_clk`` crossing and the 12 ps margin were no longer needed: the
   routing stage repairs hold to 7 ps and the ECO keeps a floor of 7 ps.

3. The bus output registers' lead was set on estimates at the tree stage,
   one pad buffer at a time, and the extracted wires then put it at
   49.8 ps at SS. Sign-off timing failed the port skew (53.3 ps against
   50 ps, 30 of 167 port registers over). The ECO now measures the lead on
   each extraction and adds or removes one pad buffer to keep it between
   10 and 40 ps, and one pad took it to 17.7 ps.

The release run's figures and the hold cells by class are in the record
of release 1.1. The target of 300 hold cells stays missed (373), for the
reason given above: the ports (207 cells) and the ``reg_clk`` to ``clk``
crossing in shift (87) each need some 38 ps of hold from the derate on a
clock latency of about 400 ps that no common path credits back.
