==========================================
Meter ECO of Release 1.4
==========================================

1. Change
=========

Release 1.4 meters each bus as it leaves the engine (Mixing Engine
Specification, section 7.2). A muted bus is metered as zero, so its latest
code becomes 15, and a muted sample neither lowers the persistent code nor
sets the saturation flag. The change is made after release 1.3 as a change
confined to the metal layers of its top: release 1.3's routed top keeps
every cell, place and clock wire, and the new logic is built from its spare
cells (section 11 of the specification). The slice is not touched. The
patches, stages and configuration named below stand in the commit of
release 1.4 (c33edb6), from which it is rebuilt. From release 1.5 the
change is part of the RTL, the testbench and the cases.

The frozen RTL, testbench, cases and layout scripts of release 1.3 stay as
they are, so make still rebuilds release 1.3. The RTL change is a patch
(``eco/rtl.patch``) that make applies, with the bench and case patches, to a
copy under ``build/eco/src``. The table lists what it changes.

.. table:: RTL changes

   ==============  =================================================================
   Module          Change
   ==============  =================================================================
   ``bus_adder``   The mute bit of the bus at cycle 6 (``out_mute``) leaves as
                   ``bus_muted``
   ``mix_spine``   ``bus_muted`` wired to the peak meter
   ``peak_meter``  The level registers take code 15 and no saturation when the
                   bus is muted
   ==============  =================================================================

2. Logic
========

The meter's level registers take the bus from cycle 6 at the same edge as
the output register, beside the bus adder's ``out_mute`` register, which
holds the mute bit of the same bus in the same transfer. The change is
therefore a gate on each of the four bits of the level code and one on the
saturation flag. Every flip-flop of the design keeps its output inverted,
so the register's D pin carries its next state and ``out_mute``'s QN pin
carries the inverted mute. The table gives each register's new input.

.. table:: Registers that change

   ======================================  ===================  ====================================
   Register                                Next state           Gates
   ======================================  ===================  ====================================
   ``u_peak_meter.level_code[0]`` to [3]   D or mute            NAND2 of the inverted D and QN of
                                                                ``out_mute``, 4 INV and 4 NAND2
   ``u_peak_meter.level_saturated``        D and not mute       AND2 of D and QN of ``out_mute``
   ======================================  ===================  ====================================

No flip-flop is added, so the scan chains and the clock tree are unchanged.

3. Spares
=========

The ECO stage (``flow/top/meter_eco.tcl``) finds the free spares by query:
a spare is free while every input sits on its group's tie net and its
output is open. For each changed register it takes the free spares of the
right kind nearest to the register. The table lists the nine spares that
the trial layouts meter-2 and meter-3 and the release run clean-8 took.

.. table:: Spares in use

   ===================  =======================  ==============  ===================  =============
   Spare                Cell                     Place (um)      Serves               Distance (um)
   ===================  =======================  ==============  ===================  =============
   ``spare_10_inv_0``   ``INVx2_ASAP7_75t_R``    (212.8, 446.4)  ``level_code[0]``    15.1
   ``spare_10_nand_0``  ``NAND2x1_ASAP7_75t_R``  (212.9, 445.9)  ``level_code[0]``    15.7
   ``spare_10_inv_1``   ``INVx2_ASAP7_75t_R``    (213.0, 446.4)  ``level_code[1]``    14.2
   ``spare_10_nand_1``  ``NAND2x1_ASAP7_75t_R``  (213.2, 445.9)  ``level_code[1]``    14.9
   ``spare_20_inv_1``   ``INVx2_ASAP7_75t_R``    (213.2, 440.0)  ``level_code[2]``    21.0
   ``spare_20_nand_1``  ``NAND2x1_ASAP7_75t_R``  (213.8, 440.0)  ``level_code[2]``    20.4
   ``spare_20_inv_0``   ``INVx2_ASAP7_75t_R``    (213.0, 440.0)  ``level_code[3]``    21.5
   ``spare_20_nand_0``  ``NAND2x1_ASAP7_75t_R``  (213.5, 440.0)  ``level_code[3]``    22.0
   ``spare_10_and_0``   ``AND2x2_ASAP7_75t_R``   (212.8, 446.7)  ``level_saturated``  15.7
   ===================  =======================  ==============  ===================  =============

Group 10 is the tile group at mid-height of the spine (tile 3, 7) and group
20 the bus adder's own group. Group 10 keeps 7 of its 12 cells and group 20
keeps 8, and the other 22 groups are untouched, so 279 spares are still
free besides the 24 tie cells.

4. Routing and Masks
====================

The nets whose pins change are routed again, and no other. They are the
four code inputs and the flag input, which lose their register and gain a
spare, the inverted mute, which gains five loads, the tie nets of groups 10
and 20, which lose the inputs of the spares taken, and nine new nets, 17 in
all. Before the first ECO run the bound was set at 24 nets.

The router also moves the wires of nets beside the ones that it routes. The
routing stage (``flow/top/meter_route.tcl``) therefore reads the edited
layout from its DEF into a session of its own, turns every other net into
a special net whose wires are fixed shapes, and routes the 17 nets alone.
Their wires are then spliced into the edited DEF (``scripts/def_splice.py``),
which the final stage reads, extracts and times.

The clock wires keep twice the default spacing from other wires
(``CTS_NDR_1``: 36 nm on M2 and M3, 48 nm on M4) except where they taper
into a pin, and fixed shapes lose that rule. Each clock box that holds the
rule is therefore grown by the spacing that the rule adds, on M2 to M4,
before routing. The router counts the grown boxes against the held wires
around them (825 violations among held shapes, none of which it can
change), and the stage fails only on a violation of a routed net. The
final stage then fails on any rerouted shape within a clock wire's
spacing. Without the grown boxes (meter-2) 18 shapes of 8 nets lay within
it, and with them (meter-3) none does.

The 17 nets had their wires on M2 to M4, with cuts V1 to V3, so those masks
change in any case. The first trial (meter-1) routed them on M2 to M5 and
put 171 um on M5 beside a clock net, which took hold at the scan input of
``near_data[246]`` from 7.5 to 6.8 ps. Routed on M2 to M4 (meter-2 and
meter-3) the wires total 217 um, mostly on M3, and every figure of the
flow's timing is release 1.3's. The change then takes six masks: V1, M2,
V2, M3, V3 and M4.

Every pin that the ECO connects takes a V1 via, whose M1 pad sign-off's
frozen check counts as an M1 change. The pads lie inside the cells' M1
pins, and the layer-by-layer comparison of the two streams (``make
meter-masks``) finds M1 unchanged. The frozen table of the sign-off
configuration therefore holds V4 and every layer above it, and the stream
comparison holds M1 and V4 up, and the slice cell by cell.

5. Timing
=========

The new gates lie on two kinds of path. The level code's own logic reaches
the inverters late in the cycle, and the mute reaches the NAND2 and AND2
gates from the register beside them. The table gives the flow's timing of
meter-3, setup at SS and hold at FF.

.. table:: Paths through the new gates

   ==============================================  ==========  =========
   Path                                            Setup (ps)  Hold (ps)
   ==============================================  ==========  =========
   Any path through the new gates, worst register  +148.0      +66.4
   From ``out_mute`` through the new gates         +636.2      +70.6
   Worst of the top, any path                      +28.3       +7.5
   ==============================================  ==========  =========

The worst setup through the new gates ends at ``level_code[0]``, whose
level logic reaches the inverter late, and the worst hold at
``level_saturated``.
