=========================================
Bus Mute ECO of Release 1.2
=========================================

1. Change
=========

Release 1.2 adds the bus mute (Engine Specification, section 7.3) to the
signed-off engine of release 1.1 as a functional ECO. The frozen RTL,
testbench, cases, constraints and layout scripts stay as they are, so make
still rebuilds release 1.1. The change is a patch on the spine's RTL
(``eco/rtl.patch``) and on the bench and cases, which make applies to a copy
under ``build/eco/src``, and a scripted ECO on release 1.1's routed top
database. The slice is not touched.

The patch touches three spine modules. The table lists them.

.. table:: RTL changes

   ================  ====================================================================
   Module            Change
   ================  ====================================================================
   ``reg_bridge``    Register MUTE, 32 bits, written as a request to region 0, offset
                     0x003 leaves decode, and read back through the local read data
   ``bus_adder``     Transfer copy of MUTE, taken as bus 0 enters cycle 5; the bus's bit
                     registered into cycle 6; the output register clears a muted sample
   ``mix_spine``     MUTE wired from the bridge to the bus adder
   ================  ====================================================================

2. Registers
============

The ECO adds 65 flip-flops and changes the input logic of 56 others. The
table gives each group, where it is placed and why.

.. table:: New and changed registers

   ==============================  =====  ==========================  ====================================================
   Register                        Bits   Place                       Reason
   ==============================  =====  ==========================  ====================================================
   ``u_reg_bridge.mute``           32     South band, beside the      Written from ``capture_wdata`` and read back into
                                          bridge's capture registers  ``rdata_hold``, both in the south band
   ``u_bus_adder.transfer_mute``   32     Mid-height, beside the      Loaded when bus 0 leaves cycle 4; read by the bus
                                          cycle 5 registers           number of cycle 5
   ``u_bus_adder.out_mute``        1      Mid-height, beside the      Travels north with the bus, so the long path to the
                                          cycle 6 register            north edge gains one gate only
   ``u_bus_adder.out_data``        24     Unchanged, north edge       Input gains the clear of a muted sample
   ``u_reg_bridge.rdata_hold``     32     Unchanged, south band       Local read data gains MUTE at offset 0x003
   ==============================  =====  ==========================  ====================================================

Each new register is placed at the centroid of the release 1.1 registers
that its input logic reads, each weighted by the inverse of the number of new
registers that read it, so that a bit lands by its own data rather than by
the decode that all bits share. A gate that drives a changed register sits
at that register, and the other gates between their own ends.

Two new paths are long. MUTE reaches the transfer copy over about 400 um
from the south band to mid-height in one cycle, and ``out_mute`` reaches the
24 gates at the output registers over about 370 um. The second runs beside
release 1.1's path from the cycle 6 register at mid-height to the bus output
register, which meets timing although that register is clocked 10 to 40 ps
early, and it adds one gate to it. The retiming registers already carry the
partial sums 280 um in one cycle.

3. Write Path and Transfer Rule
===============================

A register request crosses to ``clk`` as before. In the decode cycle, a write
to region 0, offset 0x003 with ``reg_addr`` [31:16] zero loads MUTE from the
held write data at the edge that raises ``ack_level``. No other address
reaches MUTE, so a broadcast write to region 15 leaves it unchanged. A read of
offset 0x003 returns MUTE through ``rdata_hold``.

The transfer copy takes MUTE at the edge at which bus 0 enters cycle 5, two
edges before bus 0 is driven onto ``out_data``. A write at edge *W* therefore
reaches the transfer whose bus 0 leaves at edge *E* when *E* − *W* ≥ 3. The
acknowledge takes at least two ``reg_clk`` cycles (20 ns) to cross, so a
write acknowledged before a transfer's first cycle always applies to it.
The copy holds still for the 32 buses of a transfer, since the next bus 0
comes a frame later.

Only ``rst_n`` resets MUTE, through the bridge's engine reset. The transfer
copy and ``out_mute`` have no reset, because each transfer loads them before
its first bus uses them. ``out_data`` has no reset, as in release 1.1.

4. Clock and Scan
=================

The new flip-flops are plain ``DFFHQN`` cells in synthesis and go into the
layout as their scan twins ``SDFH``, as every spine flip-flop does. Each joins
the leaf of the nearest release 1.1 flip-flop that is clocked from the
spine's register tree of ``clk``. Leaves behind the peak meter's clock gates,
the early branch of the bus output registers and the ``reg_clk`` tree are
not candidates, and at most eight new clock pins go to one leaf. No clock
buffer is added, moved or resized.

Each group joins a spine scan chain after the chain's flip-flop nearest to
it that is clocked from the same tree. MUTE goes into the chain that passes
nearest the bridge's capture registers, and the transfer copy with
``out_mute`` into the chain nearest the cycle 5 registers. Release 1.1's 16
spine chains hold 213 or 214 flip-flops, so a chain that takes both groups
would still hold at most 214 + 65 = 279, within the specification's 300.
Scan enable comes from the net that feeds the nearest flip-flop's scan
enable.

5. Cells and Nets
=================

The ECO stage synthesizes the patched RTL as release 1.1 is synthesized,
and brings in the input logic of every new or changed register, traced back
to flip-flops, macro pins and ports of the start database, whose names match.
A gate whose function and inputs equal those of a start gate is taken to be
that gate, so the trace also stops at logic that the start netlist already
has. Gates and nets are new, and named after the ECO. A new load of a start
signal takes it from the repeater of that signal nearest to it, so that the
old repeaters serve again. The old input logic of the changed registers is
then removed where nothing else reads it.

Every start cell stays where it is, locked while the new cells are
legalized, and keeps its size, because repair may only add buffers and size
new cells. Only nets whose pins changed are routed again. Hold and setup
are repaired in the same stage, then fill, GDS and extraction follow as in
the final stage.

The bounds below are written from the patched netlist before the first ECO
run and are the ECO configuration's goals.

.. table:: ECO bounds

   ==================  ==========  ================================================================
   Figure              Bound       Basis
   ==================  ==========  ================================================================
   ``cells_moved``     0           Start cells are fixed
   ``cells_added``     600         398 gates of input logic of the new and changed registers,
                                   65 flip-flops, up to 137 repair buffers
   ``cells_removed``   400         Old input logic of ``out_data`` (24 bits) and ``rdata_hold``
                                   (32 bits), with the repair buffers on it
   ``nets_rerouted``   1,000       About 460 new nets, 300 start registers' outputs that the new
                                   logic reads, clock leaves, scan links and scan enables
   ==================  ==========  ================================================================

6. Verification
===============

The ECO has its own sign-off configuration, ``signoff/mix_engine_mute.toml``,
with the locked limits of the engine, the patched RTL and bench, release
1.1's slice views and the ECO layout. Its ``[frozen]`` table keeps ports,
placement, pins, pin order, outline and the clock tree, with the new
flip-flops excepted from the tree. Equivalence proves the ECO netlist equal
to the patched RTL. The project's own checks run on the ECO layout too.
