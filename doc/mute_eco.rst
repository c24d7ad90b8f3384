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

Each new register is placed at the centroid of the release 1.1 cells that
its input logic reads, and its gates between their ends. MUTE to the
transfer copy is then the only long path, about 400 um from the south band
to mid-height in one cycle. The retiming registers already carry the
partial sums 280 um in one cycle, and cycle 6 reaches the north edge over
350 um.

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
the existing leaf of the spine's register tree that clocks the nearest
release 1.1 flip-flop, so no clock buffer is added, moved or resized. The
leaf's load grows by one flip-flop's clock pin for each new one.

Each group joins a spine scan chain after the chain's flip-flop nearest to
it. MUTE goes into the chain that passes nearest the bridge's capture
registers, and the transfer copy with ``out_mute`` into the chain nearest the
cycle 5 registers. The spine's 16 chains hold 213 or 214 flip-flops, so the
two grow to 245 and 246, within the specification's 300. Scan enable comes
from the net that feeds the nearest flip-flop's scan enable.

5. Cells and Nets
=================

The ECO stage synthesizes the patched RTL as release 1.1 is synthesized,
and brings in the input logic of every new or changed register, traced back
to flip-flops, macro pins and ports of the start database, whose names match.
Gates and nets are new, and named after the ECO. The old input logic of the
changed registers is removed where nothing else reads it, and every other
cell stays where it is, fixed while the new cells are legalized. Only nets
whose pins changed are routed again. Hold and setup are repaired in the same
stage, then fill, GDS and extraction follow as in the final stage.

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
