=====================================================
Run record: hold buffers of the slice at their cause
=====================================================

Release 1.0 (run clean-2) carried 2,823 hold buffers in the slice's final
netlist, about a ninth of its cells. Run hold-1 sorted them by endpoint:
1,703 on scan inputs, 598 on SRAM inputs and 496 behind input ports. The
slice's flow was changed in seven steps at the tree, route and ECO stages,
each judged on the routed layout, and the RTL, floorplan and placement
stayed as they were. The layout after step 5 (commit 863479c) was timed by
``signoff run signoff/mix_slice.toml --only timing`` and by a whole
sign-off run of the slice (run slice-5). The layout of release 1.1 (steps
6 and 7) is that of run clean-4, counted there with ``make hold-buffers``.
Paths that touch an SRAM rest on its typical-only timing view and are
estimates.

Causes and fixes
================

1. Padding of ends that met hold. The tree and route stages called the
   repair without ``-hold_missed_only``, and it kept slack in hand on
   every end that met the margin narrowly. At global route it found 14
   ends under the margin and inserted 1,095 buffers. Both stages now
   repair only the ends that miss.

2. Scan links between leaf buffers. The chains are stitched by location
   before the tree exists. After the tree, 3,633 of 8,532 links joined
   flip-flops on different leaf buffers, where the two clock paths part
   high in the tree and the 5% derate on the parts that differ takes
   about 10 ps of the shift path's hold. Every scan-input hold buffer of
   the layout sat on such a link, and none on the 4,865 links inside one
   leaf. The tree stage now reorders each chain after the tree: the chain
   keeps its flip-flops and ports, the flip-flops of one leaf follow each
   other, leaves in the order of their mean place in the old chain, and a
   nearest-neighbour path inside each leaf. The chains then have 1,158
   links between leaves. The rule that no chain ends on a synchronizer's
   first stage is kept, and ``make check-scan-shift`` flushed all 32
   chains of the new netlist.

3. Memory clocks. The memories' hold of 50 ps at every corner was met by
   hold buffers where the writing registers and the memory share a clock
   arrival. The tree stage now measures, for each memory, the worst hold
   slack of its inputs at FF and the worst setup slack of its write paths
   at SS, and feeds its clock buffer from the tree net whose arrival gives
   the lead that hold asks for (10 ps of slack) within the setup
   allowance (40 ps kept). On this layout the two coefficient memories
   missed hold by 9.6 and 13.3 ps and now lead by 23.5 and 25.3 ps at FF
   (52.5 and 56.3 ps at SS). The others met 10 ps without a lead, once the
   repair stopped padding them.

4. Input hold margin. The repair stages gave every input 20 ps more hold,
   because sign-off's reference register for the mean arrival had come
   out 12 ps earlier at FF than the flow's. That margin is now derived on
   each layout: the difference between the early FF arrivals of the
   flow's reference register and of the register nearest the FF mean, as
   sign-off chooses it, plus 3 ps, since sign-off's reference came out up
   to 2.1 ps earlier than the nearest one found by the flow. The
   difference itself was 0.0 to 0.2 ps at every stage.

5. ECO to a hold floor. The ECO counted only negative hold, so the flow
   could end at +2 ps. It now repairs every end under 9 ps at FF and
   repeats the round, up to three times, until none is left, because a
   repaired net read up to 7 ps less once routed and extracted, and
   sign-off read up to 3.2 ps less than the flow on scan links between two
   gated branches. On this layout the second round ended at +9.0 ps.

6. Scan wire. Ordering the leaves by their mean place in the old chain had
   made the chains' links 37.2 mm long, against 13.5 mm as stitched, and
   the slice's switching power rose by 0.03 mW. The next leaf is now the
   one with the flip-flop nearest the last one placed, and a leaf clocked
   later than the current one counts as 4 um farther for each ps, since
   that ps comes off the link's hold. The links are 18.2 mm long, with the
   same 1,158 links between leaves.

7. Extraction. The router's own extraction and sign-off's disagreed: on
   the layout of step 6 the ECO read routed hold at -30.9 ps where
   OpenROAD's extraction of the same layout reads +2.1 ps, and hold that
   the ECO had repaired to 9 ps read 4 to 7 ps at sign-off. The ECO and
   final stages now write a DEF, extract it with OpenROAD, the kit's rules
   and the platform's resistance per via, and read that SPEF, which the
   timing views take too. The flow and sign-off then read the same worst
   hold, +7.1 ps, and the floor was lowered to 7 ps, of which 2 ps stand
   for the reference registers of the port budgets that sign-off chooses
   one corner at a time. The 3 ps added on inputs went too.

The clock gate ``u_crosspoint.u_sums_gate`` was examined. Its clock pin
is at 50.7 ps at FF (97.6 ps at SS) because it gates all 1,536 registers
of the bus sums, and the tree builder hung a 65-buffer tree of four levels
below it. It sits at the centroid of its registers, which arrive at 132 to
138 ps at FF against a median of 139 ps for the slice, so its branch is
balanced with the rest. Its enable has 402 ps of setup slack at FF and
needs no hold buffer. Nothing was changed.

Steps
=====

The table gives the buffers that the tree and route stages inserted, read
from their logs, and the hold buffers of the final netlist. The classes of
the intermediate steps were counted by a scratch script by the same rule
as ``make hold-buffers`` (worst hold path through each buffer) and are
not kept.

.. table:: Hold buffers of the slice, step by step

   ===================================  ========  ========  ======  =========  ======
   Step                                 Tree      Route     Final   Scan       Input
                                        stage     stage     netlist inputs     ports
   ===================================  ========  ========  ======  =========  ======
   Release 1.0 (hold-1)                 1,711     1,112     2,823   1,703      496
   1. Repair of missed ends only        1,553     57        1,610   814        443
   2. Memory clock lead                 1,205     n/a       1,250   815        420
   3. Derived input margin, tree 5 ps   n/a       n/a       648     473        175
   4. Scan order by clock leaf          213       n/a       246     72         170
   5. ECO floor of 9 ps, 3 ps on        n/a       n/a       346     106        234
      inputs (commit 863479c)
   6. Nearest leaf next                 n/a       n/a       381     n/a        n/a
   7. OpenROAD extraction, floor of     n/a       n/a       269     72         194
      7 ps (release 1.1, clean-4)
   ===================================  ========  ========  ======  =========  ======

Step 4 alone left sign-off hold at +0.4 ps, on ``scan_in`` paths, and a
floor of 6 ps and then 7 ps gave +4.1 and +4.0 ps, which set the floor and
the 3 ps on inputs of step 5.

Before and after
================

Figures of the slice. Release 1.0 is run clean-2 (commit 214a190). The
layout of step 5 is that of commit 863479c, timed by sign-off (run
slice-5). Release 1.1 is run clean-4 (commit 1caa8e5), counted there by
``make hold-buffers``.

.. table:: Slice, release 1.0, step 5 and release 1.1

   ===================================  ============  ============  ============
   Figure                               Release 1.0   863479c       Release 1.1
   ===================================  ============  ============  ============
   Hold buffers, final netlist          2,823         346           269
   Of which SRAM inputs                 598           6             3
   Of which input ports                 496           234           194
   Of which scan inputs                 1,703         106           72
   Cell area, sign-off                  5,435 um2     5,250 um2     5,236 um2
   Wire length, sign-off                232,920 um    254,450 um    237,810 um
   Setup at SS, sign-off                +46.3 ps      +58.5 ps      +61.4 ps
   Hold at FF, sign-off                 +9.5 ps       +6.8 ps       +7.1 ps
   Power, sign-off                      56.35 mW      56.38 mW      56.37 mW
   ===================================  ============  ============  ============

Power did not fall. In sign-off's power report the 2,823 hold buffers of
release 1.0 drew 0.011 mW between them, because they sat on scan and input
paths that the workload hardly toggles. The reordered chains added wire to
flip-flop outputs: 21.5 mm at step 5, and 4.9 mm at release 1.1 once the
nearest leaf came next. The whole sign-off run of the step 5 layout passed
28 checks and failed only ``record``, because its wire length differed from
the one recorded at clean-2, which is expected of a changed layout.

Not checked
===========

The reordered chains were not shortened beyond the nearest leaf and the
nearest flip-flop inside it. The lead of the memories is measured on
placement estimates at the tree stage and was not tuned after routing. A
trial that gave the memories a BUFx4 in place of a BUFx12f, to save clock
power, lost their lead (the gain memory went to -21.9 ps of hold before
repair) and 622 hold buffers came back, so it was not kept. Flat timing at
the eight positions belongs to the release run (clean-4).
