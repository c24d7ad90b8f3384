================================================
Run record: the top's supply grid and its drop
================================================

Run top-4 (commit a58ca3b) measured a static drop of 4.12% on VDD and
4.03% on VSS at the top, against the top's share of 2.5%, with every slice
drawing the 56.7 mW of its own sign-off run. Run top-6 (commit cc79f9d,
layout of the new grid) measured 1.18% and 1.93%.

Where the drop sat
==================

The current map of top-4 (``ir/VDD.current.csv``) was summed by layer and
via level. The slice's supply pins are 0.288 um M6 straps across the whole
slice, and the drop analysis draws a hard block's current from the middle
of each of its pin shapes, so each of the 32 VDD pins of a slice took about
2.5 mA at x = 96.8 um. The old M7 straps stood every 10.8 um and missed
that line by 3.5 um on one side and 7.3 um on the other. Along row y = 160.4
um of slice 0 the pin itself carried 1.7 mA over 3.5 um and 1.0 mA over
7.3 um:

.. code-block:: text

   M6 89.424 -> 96.768   1.039e-03 A
   M6 96.768 -> 100.224  1.703e-03 A
   V6 at 100.224         1.201e-03 A     (max of any V6: 2.9 mA)

That alone came to about 10 mV of the 28.8 mV. The rest lay in the M8/M9
mesh of 1.6 um straps at a 21.6 um pitch (each net 7% of its layer, about
5.4 ohm a square in each direction), which carried each slice's 81 mA from
that one line out to bumps fed at a single strap under each pad. Cells of
the spine, fed through the same mesh, saw about 1 mV.

Changes
=======

Every change went into one grid (commit d3dc278):

- M7 over each slice takes a VDD and VSS pair every 5.4 um, placed so that
  one pair straddles the pins' middle line, 0.308 um from it. The offsets
  are taken from the slice's pin shapes, and the grid stage stops if any
  slice lacks a strap of each net within 0.5 um of the line. A copy of the
  stage with the M7 offset moved by 2 um stopped there: ``no VDD M7 strap
  within 0.5 um of the middle of u_slice_0 (nearest 2.308 um)``.
- M8 over each slice takes 1.7 um pairs every 5.4 um, each straddling an
  M6 pin pair, so the V6 and V7 arrays stack with no M7 run between them.
- M8 and M9 over the die are 1.7 and 2.0 um wide at 5.4 and 6.0 um pitch:
  two thirds of each layer, the widest that the 1 um spacing of wide metal
  allows. A 16 um pad now covers two or three straps of its net.
- V7 and V8 arrays stop at 6 x 6 cuts (under 0.2 ohm), which keeps the
  cut count within 1.5 million instead of 8.5 million.
- The bump sources are written by ``scripts/bump_map.py`` from the M9
  straps of the grid stage: each rail on a 50 um lattice symmetric about the
  die's centre line, VSS offset by 25 um in both axes, three points on every
  strap wholly under a pad, and no bump over the PLL keep-out (142 VDD and
  127 VSS bumps).

Before committing, the grid alone was judged by a scratch drop analysis in
OpenROAD (not kept in the project), with the slices at 56.7 mW and the
spine's cells left out. It gave 4.11% for the old grid, within 0.01% of
top-4, so the scratch model stood in for sign-off's. Three variants were
tried: 0.96%/0.74% with unlimited via arrays, 1.24%/1.01% with 6 x 6 arrays,
and 1.30%/1.08% with the M7 pairs every 10.8 um. The dense M7 stayed, since
a real slice draws its current over its whole area.

Result
======

.. table:: Static drop at the top, every slice at 56.7 mW

   ======================  ==================  ==================
   Figure                  top-4 (a58ca3b)     top-6 (cc79f9d)
   ======================  ==================  ==================
   Drop on VDD             4.12% (28.8 mV)     1.18% (8.3 mV)
   Drop on VSS             4.03% (28.2 mV)     1.93% (13.5 mV)
   Worst point, VDD        ``u_slice_3``       ``u_slice_2``
   Worst point, VSS        ``u_slice_7``       spine, (212.4, 416.6) um
   Total power             460 mW              460 mW
   ======================  ==================  ==================

The worst VSS point now lies in the spine at mid-height, at
``clk_gates_buffer``, the buffer that drives the 32 clock gates of the peak
meter. It is a local drop of the M1 and M2 rails under a busy clock buffer,
not of the mesh, and stays 0.57% under the share. With the slice's own
0.23%, the sum on each rail is within the specification's 3%.

.. image:: pictures/mix_engine_grid.png
   :width: 200
   :alt: M8 and M9 of the top over the whole die

The picture shows M8 and M9 over the whole die (``make top_grid_image``).
Top-6 passed 21 checks; it left out the bench, coverage, mutants, DRC, LVS
and the record, and its goals check failed only for the bench figure that
it did not run.
