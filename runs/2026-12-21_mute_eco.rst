=====================================
Run record: the bus mute ECO stage
=====================================

The bus mute of release 1.2 (Bus Mute ECO of Release 1.2) was brought into
release 1.1's routed top by the ECO stage ``flow/top/mute_eco.tcl``, on the
database that make rebuilds from the frozen sources (the layouts of run
clean-4). Six runs of the stage decided its form, each from the same start
database and patched netlist, each about two minutes on four threads
against about three for the top's whole layout from floorplan to GDS. The
bounds of the ECO configuration (600 cells added, 400 removed, 1,000 nets
rerouted) were written from the plan before the first run.

Runs
====

The table gives each run's figures from the stage's own report
(``reports/8_mute_eco.rpt``), on OpenROAD's extraction of the routed result.
Runs eco-2 to eco-4 ran uncommitted steps between commits 04f4a65 and
575605f (marked \*), each of which 575605f keeps. The last column counts
the nets whose pins the ECO changed, new ones included.

.. table:: Runs of the ECO stage

   =====  =========  ==========  ==========  ===========  ==========  ===========  =========  ============================
   Run    Commit     Logic       Removed     Added        Setup SS    Hold FF      Changed    Outcome
                     cells       cells       cells        ps          ps           nets
   =====  =========  ==========  ==========  ===========  ==========  ===========  =========  ============================
   eco-1  04f4a65    398         198         682          +32.0       +7.2         1,018      over the 600 bound
   eco-2  04f4a65\*  398         198         684          +32.4       +6.8         1,025      slew 5 left after 3 rounds
   eco-3  04f4a65\*  326         198         603          +14.2       +1.7         957        hold worse after round 3
   eco-4  04f4a65\*  326         152         580          +2.0        +7.3         926        converged in one round
   eco-5  575605f    326         152         580          +22.0       +7.3         926        1,093 nets at sign-off
   eco-6  92ec826    326         94          541          +31.1       +7.2         867        kept
   =====  =========  ==========  ==========  ===========  ==========  ===========  =========  ============================

Cause and fix
=============

Run eco-1 brought in the input logic of the 65 new and 56 changed
registers as synthesis wrote it, 398 gates, and swept 198 cells of the old
input logic. Repair then added 219 buffers, 153 of them for slew on the new
nets, so that 682 cells were added against the bound of 600. All 32 MUTE
flip-flops had been placed at one point, the centroid of the decode
registers that every bit reads, and joined one clock leaf, and the group
entered chain 0 after a ``reg_clk`` flip-flop. Run eco-2 weighted each read
register by the inverse of its readers, which put each MUTE bit by its own
write data bit and spread the group over several leaves, and took only
chain neighbours on the register tree. Five slew misses were left after
three rounds.

Two faults of the stage stood behind the count and the slow convergence.
First, synthesis writes the whole changed input logic anew, although most
of it already existed: the read multiplexer of ``rdata_hold`` differs only
in one input. Run eco-3 matched every gate of the patched netlist whose
function and inputs equal those of a start gate, seen through the start
netlist's buffers, and stopped the traced logic there (2,597 gate outputs
found, 326 gates left to bring in). Second, every round destroyed and
routed again every net changed since the start, so each round moved the
parasitics of all earlier repairs, and hold at FF fell from +7.1 ps after
round 1 to +1.7 ps after round 3. Run eco-4 routed in each round only the
nets changed in that round, let each new load of a start signal take it
from the old repeater nearest to it, and swept the old logic only after
that, so that the old repeaters of ``out_data``'s input served again
(152 cells removed instead of 198). It converged in one round with 580
cells added, but setup at SS kept only +2.0 ps, on the new read path of
``rdata_hold[8]``, whose gates come from synthesis without the repair that
their neighbours had. Run eco-5 repairs setup until every scene keeps
10 ps, and ended at +22.0 ps.

Sign-off counts more nets as rerouted than the stage counts as changed
(run mute-1 below): it also counts the nets of the removed cells, and 17
nets that the router moved while routing the changes. On eco-5 that made
1,093 against the plan's bound of 1,000, whose count had left out both.
Run eco-6 removed the cause rather than the bound. The old input of each
``out_data`` bit ran from the cycle 6 register through an inverter and a
chain of repeaters, so the new gate at the output register, which reads the
register's output without the inverter, found no repeater of its own
polarity, and new repeaters (two or three a bit) replaced the old ones,
which were swept. A new load of a start signal whose old repeaters carry it inverted
now takes it from the nearest of them through a new inverter (19 such
inverters). The old chains serve again: 58 fewer cells were removed and 39 fewer added, and
sign-off counts 972 nets rerouted (run frozen-6, ``--only frozen,goals``:
``cells_added`` 541, ``cells_removed`` 94, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 972).

The kept run places MUTE in the south band beside the bridge's capture
registers, where its write data and its read-back are, and the transfer
copy and ``out_mute`` at mid-height beside the cycle 5 registers, whose bus
number selects the copy. MUTE joined chain 0 after ``capture_offset[5]``
and the other 33 flip-flops chain 10 after ``limit_bus[2]``, which gives
chains of 245 and 246 flip-flops.

Sign-off of the ECO
===================

The first whole run of ``signoff/mix_engine_mute.toml`` on eco-5 (run
mute-1, 43 min 46 s) passed 28 checks and failed ``frozen``, ``goals`` and
``record``. The frozen placement counts a removed cell as a change, and the
152 cells of old input logic were not yet excepted: the removed cells are
now written into the configuration by ``make mute-frozen`` and checked
against the layout before each sign-off of the ECO. The goal
``nets_rerouted`` read 1,093, which eco-6 answered as above. ``record``
had no row of the configuration yet.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 124 s
           fail placement: 152 changes: load_slew4695 (removed), load_slew4696 (removed), ...
           note: clock_tree: frozen.except allows 65 changes
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  drc          3 of 3 items passed, 2621 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1093 (at most 1000)

Not run or not checked here: the bench's mute run, which came later, and
the project's own checks on the ECO layout, which the release run makes
(record of release 1.2).
