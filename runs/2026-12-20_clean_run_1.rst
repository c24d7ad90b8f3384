=====================================================
Run record: first clean run of make signoff (clean-1)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
731cd02 into an empty build folder. Both levels were built to GDS in a few
minutes, and the sign-off runs took the rest of the 57 minutes. The slice
ended in SIGNOFF PASS with 28 checks, with the same figures as run slice-4
(setup +68.4 ps at SS, hold +10.7 ps at FF, drop 0.234%, cell area
5,460 um2). The top failed one check of 29, so make stopped before the
project's own checks:

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 2168 s
         fail rule/M4.W.3: 2069 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' at (320.24, 542.93) in
              mix_engine ... and 2066 more; stock blocks have none
         note: the deck ran on 706 of the die's 3526 windows
   SIGNOFF FAIL mix_engine (not signed off): 28 passed; failed: drc

Diagnosis
=========

Every marker lay over a ping-pong RAM of a slice, on M4 shapes of the via
cell ``VIA_via4_5_216_96_2_1_250_58`` inside ``mix_slice``. The slice's grid
gave the ping-pong RAMs 0.216 um M5 straps, for which the grid generator
builds its own M4 to M5 via with a landing of 0.216 x 0.096 um on the
RAM's 0.096 um M4 supply bar. The RAMs' GDS cells are empty, so nothing
merges with the landing, and a vertical width of 96 nm is an even multiple
of the 24 nm M4 minimum. Over the other macros the 0.12 um straps take the
kit's VIA45, whose M4 landing is 24 nm tall. The slice's own DRC had passed
in runs slice-4 and clean-1 because its sampled windows missed the 640
vias; the top's windows met them in every slice.

Fix
===

The ping-pong straps are now 0.12 um wide every 0.384 um (commit 214a190),
so they take the kit's via as well, with more cuts than before. A scan of
the whole slice GDS with the rule's own edge test found 1,280 marker edges
before and none after. The run was repeated from a fresh clone of that
commit (run clean-2).

.. table:: Top figures of clean-1

   ==================================  ====================
   Figure                              Value
   ==================================  ====================
   Setup slack, SS                     +94.8 ps
   Hold slack, FF                      +8.0 ps
   Clock latency, skew, port skew      679, 42, 12 ps
   Static drop, VDD and VSS            1.18%, 1.93%
   Power, of which macros              460.1 mW, 453.9 mW
   Cells, synthesized and placed       9,620, 16,974
   DRC violations                      2,069 (M4.W.3)
   ==================================  ====================
