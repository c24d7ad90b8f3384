=====================================================
Run record: make signoff from a clean clone (clean-2)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
214a190 into an empty build folder, in 53 minutes. Both levels were built
to GDS, the slice's ECO stage and the top's each mended the hold misses
that they saw on the extracted wires, and both sign-off runs and the
project's own checks passed:

.. code-block:: text

   SIGNOFF PASS mix_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mix_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_unknowns: PASS  control outputs after reset: 6479 engine cycles and 645 register cycles checked, 0 unknown samples
   check_scan_shift: PASS  engine, slice chains   256 of 256 chains intact, 266 to 267 flip-flops, 68256 in all; limit 300
   check_scan_shift: PASS  engine, spine chains   16 of 16 chains intact, 213 to 214 flip-flops, 3410 in all
   check_targets: PASS  SLVT share, engine           1.5% SLVT of 259,766 cells (3,842 SLVT, 9,615 LVT, 246,309 RVT; limit 35%)
   check_targets: PASS  register stages, u_slice_0   7 from psum_data to out_data, limit 7
   flat_timing: PASS  func_SS      WNS     25.4 ps  TNS        0.0 ps  hold     24.3 ps  hold TNS        0.0 ps
   flat_timing: PASS  func_FF      WNS    274.5 ps  TNS        0.0 ps  hold      2.2 ps  hold TNS        0.0 ps
   signoff: both levels and the project's checks have run

The floorplan and scan checks on the routed layouts joined ``make checks``
after this run (commit ef4fefe) and were run on its layouts by hand; both
levels passed. ``make handoff`` then built the 28 hand-off files from the
same layouts in 78 seconds; its manifest names commit 214a190 with changes,
the changes being the rows that ``--record`` wrote to ``runs/signoff.csv``.
A short excerpt of the run is in ``excerpts/clean-2_signoff.txt``, and the
flat timing has a record of its own.

.. table:: Figures of clean-2

   =====================================  ==================  ==================
   Figure                                 Slice               Top
   =====================================  ==================  ==================
   Setup slack, SS                        +46.3 ps            +18.7 ps
   Hold slack, FF                         +9.5 ps             +2.2 ps
   Clock latency, skew, port skew         240, 41, 19 ps      688, 46, 31 ps
   Static drop, VDD and VSS               0.29%, 0.29%        1.18%, 1.97%
   Power, of which macros                 56.4 mW, 48.1 mW    457.1 mW, 450.8 mW
   Cells, synthesized                     24,801              9,620
   Cell area (spine only at the top)      5,435 um2           2,420 um2
   Utilization                            51.8%               n/a
   Hold buffers in the final netlist      2,823               873
   DRC violations                         0                   0
   =====================================  ==================  ==================

The top's slack fell from clean-1 (+94.8 ps setup, +8.0 ps hold), where the
slice of commit 731cd02 was placed, since the new slice's timing views
changed the spine's tree and the hold buffers on the ports. Its worst
setup paths run from ``in_data`` into the input skid buffer, and its worst
hold path lies in the register bridge's return tree.
