========================================================
Run record: first whole sign-off runs of the slice
========================================================

The slice was routed on M2 to M6 by the flow of commit fac3100 and signed
off with ``signoff run signoff/mix_slice.toml``.

The first run failed gate simulation, power, IR drop, parasitics and the
equivalence checks at once, all on one message:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created

The scan-enable tree's buffers had the names of the nets they drive. They
now have names of their own, and in the second run every check passed but
two:

.. code-block:: text

   FAIL  ir  drop/VDD 0.507% against 0.5%, drop/VSS 0.511% against 0.5%
             worst at the ping-pong RAM g_pong[0]
   ERROR record  runs/signoff.csv has no row for mix_slice

Each 6 um tall ping-pong RAM met one M6 strap per supply, so its 3.2 mW
crossed 14 two-cut vias from M5. A macro grid of M5 straps over these RAMs
(commit 5cd468d) gives them 80 cuts. The same commit set the outline from
the measured growth of cell area from the scan netlist to the routed slice
(1.10, where the floorplan had assumed 1.20).

.. table:: Before and after

   ======================================  ==================  ==================
   Figure                                  Second run          Commit 5cd468d
   ======================================  ==================  ==================
   Die                                     198.7 x 175.0 um    193.5 x 175.0 um
   Routed cells                            5,445 um2           5,460 um2
   Utilization (cells, taps, macros)       50.5%               51.9%
   Static drop, VDD and VSS                0.507%, 0.511%      0.234%, 0.230%
   Setup slack, SS                         +79.2 ps            +68.4 ps
   Hold slack, FF                          +9.9 ps             +10.7 ps
   Power (workload)                        56.7 mW             56.7 mW
   ======================================  ==================  ==================

The figures of the second column come from the whole run. Those of the
third come from ``--only ir,power,grid`` and ``--only
slack,clocks,electrical`` on the new layout, before its whole run.
