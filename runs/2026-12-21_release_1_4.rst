==================================
Run record: release 1.4 (clean-8)
==================================

Release 1.4 meters each bus as it leaves the engine, so a muted bus is
metered as zero (Mixing Engine Specification, section 7.2). It is the first
change confined to the metal layers of release 1.3's top: nine spare cells
take the new gates, 17 nets are routed again on M2 to M4, and every cell,
place, pin and clock wire of release 1.3 stays. The slice is release 1.3's.
The plan and its figures stand in the Meter ECO of Release 1.4.

One ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` from a fresh
clone of commit c33edb6 into an empty build folder (run clean-8) rebuilt
both levels of release 1.3, ran the ECO on the top, and ended in SIGNOFF
PASS at ``mix_slice`` (28 checks passed), ``mix_engine`` (30) and
``mix_engine_meter`` (31). The project's checks of release 1.3 passed. Those
of the ECO failed in the floorplan check alone, whose spare rule wanted
every spare input on its tie cell, so the nine spares in use failed it.
The rule now requires that every input of a spare in use is driven
(commit b72f224, seen to fail on a spare in use with an input left open),
and ``make checks-meter`` passed on the same build. ``make handoff`` built
the views on the same build (run hand-6) at commit 9544c97, after its
comparison of the engine's abstract with release 1.3's had failed on the
order of the supply pins alone. The abstract is now compared pin by pin.
Both fixes were made while the sign-off was still running, and neither
changes a layout. Sign-off of release 1.3 in the same run repeated every
figure of clean-7.

Trials
======

The trial layouts ran from the working tree at 4 threads on release 1.3's
top as make rebuilt it, in the order below. Each row of the run table gives
its figures.

meter-1
   The first ECO: nine spares of groups 10 and 20 nearest the meter's level
   registers, and the 17 nets whose pins changed routed alone on M2 to M5,
   with every other net held as fixed shapes. The router put 171 um of the
   217 um on M5, beside a clock net, and the flow's hold at FF fell from
   +7.5 to +6.8 ps at the scan input of ``u_bus_adder.near_data[246]``,
   where the capture clock came later. The frozen check of sign-off failed
   on M1 alone, with 16 new V1 vias, whose M1 pads it counts as M1 shapes,
   although the layer-by-layer comparison of the streams found M1
   unchanged: every pad lies inside its cell's M1 pin.

meter-2
   The nets routed on M2 to M4, where all 17 had their wires before, so V4
   and M5 stay release 1.3's. Setup +28.3 ps and hold +7.5 ps in the flow's
   own timing, as release 1.3. The stream comparison found V1, M2, V2, M3,
   V3 and M4 changed, M1 and everything from V4 up unchanged, and the slice
   the same in every cell. The frozen table now holds V4 and up, and the
   stream comparison holds M1 as well. A reviewer who wrote neither the
   patch nor the ECO found 18 rerouted shapes of 8 nets within the clock
   wires' wider spacing (Mixing Engine Design Review, finding E-1).

meter-3
   Each clock box that holds the rule grown by the spacing that the rule
   adds before routing. No rerouted shape lies within a clock wire's
   spacing, and the final stage's check of that fails on meter-2's 18
   shapes. The wires are 217 um, 178 um of it on M3, and the flow's timing
   is that of meter-2.

so-1
   A whole sign-off of the meter configuration on the working build, before
   the bench patch had landed: 25 checks passed, DRC and LVS among them,
   with setup +27.4 ps and hold +7.5 ps. The mute run failed on METER reads
   that release 1.3 expected of a muted bus (read 0x0FF where it expected
   0x044), which is the new behaviour and which the bench patch then
   changed, so bench, coverage, mutants and gate simulation failed on that
   run. ``levels`` failed because that build had no slice sign-off, and
   ``record`` because the configuration had no recorded row yet. meter-3
   replaced the layout files while its last checks (DRC among them) ran, so
   those may have read either layout.

The ECO
=======

The ECO stage took the same nine spares as in the trials, and the stage's
report reads::

   spare spare_10_inv_0    INVx2_ASAP7_75t_R    at (212.8, 446.4)  for level_code[0], 15.1 um away
   spare spare_10_nand_0   NAND2x1_ASAP7_75t_R  at (212.9, 445.9)  for level_code[0], 15.7 um away
   spare spare_20_inv_0    INVx2_ASAP7_75t_R    at (213.0, 440.0)  for level_code[3], 21.5 um away
   spare spare_10_and_0    AND2x2_ASAP7_75t_R   at (212.8, 446.7)  for level_saturated, 15.7 um away
   nets to route again: 17, spares taken: 9
   meter_route: 18438 nets held as 344504 fixed shapes and 419 clock keep-outs, 17 nets to route
   meter_route: 825 violations among held shapes, 0 on routed nets
   meter_final: 17 rerouted nets keep the spacing of 419 clock boxes

Sign-off's frozen check found no change of ports, cells and places, pins,
pin order, outline or clock tree, and none on V4 and every layer above it.
The goals read 0 cells added, removed, moved and resized and 17 nets
rerouted against the bound of 24. The stream comparison (``make
meter-masks``) gives the masks that changed::

   layer          gds    before um2     after um2  differs um2  pieces
   M2           20/0       4162.612      4162.503     0.285660      84
   V1           21/0       1787.789      1787.792     0.020088      62
   V2           25/0         52.183        52.200     0.035640     110
   M3           30/0       3540.341      3543.456     3.266460      84
   V3           35/0         42.493        42.523     0.036288      84
   M4           40/0        927.184       927.926     0.901152      37
   block mix_slice: 220 cells, every shape and instance the same

M1 and every layer from V4 to M9 show no difference. The picture
``runs/pictures/mix_engine_meter_eco.png`` shows the region, with the
wires that the ECO added in red and those that it removed in blue
(``make meter-picture``).

Before and after
================

The table compares release 1.3 (run clean-7) with release 1.4 (run
clean-8). Slack is in ps, setup at SS and hold at FF, from sign-off unless
marked flat, where flat is the hand-off's flat timing on the views handed
off (hand-5 and hand-6).

.. table:: Release 1.3 against release 1.4

   ========================================  ==============  ==============  ==================
   Figure                                    1.3             1.4             1.4 target
   ========================================  ==============  ==============  ==================
   Sign-off                                  PASS at         PASS at three   PASS at all three
                                             ``mix_slice``   configurations
                                             and             (31 checks at
                                             ``mix_engine``  the ECO)
   Frozen                                    none            all kept, none  ports, cells,
                                                             on V4 and up    pins, pin order,
                                                                             outline, tree, M1
                                                                             and V4 up
   Cells added, removed, moved, resized      none            0, 0, 0, 0      0 each
   Nets rerouted                             none            17              at most 24
   Masks changed                             all             V1, M2, V2,     V1 to V4, M2 to
                                                             M3, V3, M4      M5 at most
   Setup, top / flat                         +28.8 / +28.3   +27.9 / +28.3   not negative
   Hold, top / flat                          +7.5 / +7.1     +7.6 / +7.1     at least +5
   Static drop, top (VDD, VSS)               1.18, 1.92%     1.18, 1.92%     2.5% each
   Static drop, both levels (VDD, VSS)       1.47, 2.21%     1.47, 2.21%     3% each
   Partial sum to bus output                 7 cycles        7 cycles        7 cycles
   Spares used                               none            9, groups 10    listed
                                                             and 20
   Port skew, top, func                      16.2 ps         16.2 ps         50 ps
   Wire length, top                          567.67 mm       567.86 mm
   Power, engine                             460.16 mW       460.16 mW
   Views against flat, most optimistic arc   +0.2            +0.2            at most 5
   RTL                                       equal to the    equal to the    equal; change in
                                             lock            lock            ``eco/`` only
   ========================================  ==============  ==============  ==================

The top's setup fell by 0.9 ps on the same path, ``in_data[32]`` to
``u_input_port.head_onehot[4]``, with no change in its cells or wires. The
input budget is counted from the register nearest the mean clock arrival,
and the rerouted wires add a few attofarads beside the register tree's root
input (5.053 to 5.060 fF at ``clk_registers_pad6828``). Sign-off's
reference register moved from ``u_input_port.u_full_pipe.stage[31]`` at
715.1 ps to ``u_cfg_tree.row_data[67]`` at 716.0 ps, and the input arrives
0.9 ps later with it. The project's flat timing on sign-off's netlists and
parasitics (flat-6) reads +32.1 ps of setup and +7.1 ps of hold, against
+27.7 and +7.1 ps in flat-5, because it takes its own reference register.

Worst paths
===========

The flow's final stage reports the five worst paths through the new gates
and overall, setup at SS and hold at FF, on the release build::

   through the new gates, setup
   u_peak_meter.level_code[0]/D        147.99
   u_peak_meter.level_code[1]/D        293.57
   u_peak_meter.level_code[3]/D        312.67
   u_peak_meter.level_code[2]/D        328.87
   u_peak_meter.level_saturated/D      639.68
   through the new gates, hold
   u_peak_meter.level_saturated/D       66.37
   u_peak_meter.level_code[0]/D         70.57
   u_peak_meter.level_code[1]/D         74.33
   u_peak_meter.level_code[2]/D         79.87
   u_peak_meter.level_code[3]/D         84.83
   overall, setup
   u_input_port.head_onehot[4]/D        28.34
   u_input_port.head_onehot[5]/D        32.60
   u_input_port.head_onehot[6]/D        44.07
   u_input_port.head_onehot[1]/D        45.10
   u_input_port.head_data[13]/D         53.19
   overall, hold
   u_bus_adder.mid_data[314]/SI          7.55
   u_reg_bridge.u_return_tree.row_data[38]/SI  7.65
   u_bus_adder.near_data[115]/SI         7.75
   u_bus_adder.mid_data[361]/SI          7.81
   u_bus_adder.near_data[246]/SI         8.00

From the mute register the worst setup through the new gates is +636.2 ps
and the worst hold +70.6 ps. Sign-off's worst are +27.9 ps of setup on
``head_onehot[4]`` and +7.6 ps of hold on ``mid_data[314]``, none of them
through the new gates.

Tests
=====

The bench patch of release 1.4 adds a meter run and a check in every run
that compares each METER read with the ``out_data`` of its bus since the
last reset or clear. Its writer took part in neither the patch nor the ECO,
and no test failed on the patched RTL. Sign-off planted both faults of the
configuration and the meter run caught each::

   meter_mute_late: METER of bus 0 reads latest 3, out_data gives 15
   meter_saturation_mute: METER of bus 2 saturated with no full-scale out_data, peak 15

A draw of mutants on the peak meter alone (``mix_engine_meter_draw``)
caught 28 of 30 and 20 of 20 in its writer's run, and CI runs it. Its two
survivors stand in the pending list: bus 12's latest code left unreset,
which the zero transfers after a reset overwrite within about 1,000
cycles, and bus 19's clock gate enable stuck at 1, which changes no output
but whose proof did not finish. The sign-off draw over the whole design
caught 27 of 30 and 18 of 20, with the survivors already listed for
release 1.3. The bench does not make a METER clear in the very cycle of a
muted sample, nor the free case of a MUTE write requested before a
transfer's first cycle and acknowledged after it.

Failed or unchecked
===================

* The project's checks of the ECO failed in the release run on the spare
  rule, which was then fixed and run again on the same build, and the
  hand-off stopped once on the abstract comparison, also fixed before the
  views were made. Neither fix changed a layout or a sign-off figure.
* Sign-off's DRC ran on 706 of the die's 3,526 windows, as at every
  release.
* M1 is held by the stream comparison, not by sign-off's frozen check,
  which counts each V1 via's M1 pad as an M1 shape.
* The route stage's filter of router violations was not seen to fail,
  because no run gave a violation on a routed net. Sign-off's routing
  check and DRC judge the same wires.
* A METER clear in the very cycle of a muted sample is not made by the
  bench, and the two survivors of the peak meter's draw stand (pending
  list).
* No change was made in the slice, so the slice's spares are still
  untried.
* The twelve bench runs of release 1.4 took 26.7 s in clean-8 and 44 s in
  CI run ci-15, over the bench's 40 s (pending list).
