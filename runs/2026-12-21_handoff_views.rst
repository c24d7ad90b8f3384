====================================================
Run record: hand-off constraints and views (hand-2)
====================================================

``make handoff`` ran at commit 8fc75ab on the layouts of release 1.0, run
clean-2 of commit 214a190, in a build folder copied from that run. No layout
stage ran. The abstracts, netlists, parasitics and timing views were already
up to date, and their checksums in the manifest are those of run hand-1. The
run wrote the four constraint files anew, compared each with its original,
timed the engine flat with them and compared the engine's views with flat
timing. The manifest lists 30 files, and every checksum in it was seen to
match with ``sha256sum -c``.

1. Constraints
==============

The hand-off constraint files were copies of ``constraints/*.sdc``, which
source the sign-off command's helper and call it for every port budget, so no
other timer could read them as they were. They are now read on each level's
routed database with the parasitics of SS, TT and FF in one session and the
clocks propagated, then written back as plain SDC. The helper's choice of
register for the mean clock arrival becomes a fixed reference pin.

One thing of the written file had to be mended. With three corners loaded,
the writer named the library of the driving cell at SS, which a TT or FF
session lacks, so the comparison's first TT session stopped because no
library of that name was loaded. That name is now dropped, as the originals
have none. The slice views also draw a warning from case analysis on their
pins, which the reading of the constraints lets pass and which section 3
explains.

``timing/sdc_check.txt`` holds the comparison. In one session with all three
corners, every endpoint and port kept its slack to the hundredth of a ps.

.. table:: Constraint files against their originals, all corners in one session

   ======================  =======  ============  ==============  ==============
   File                    Slacks   Largest       Setup, SS (ps)  Hold, FF (ps)
                                    change (ps)
   ======================  =======  ============  ==============  ==============
   ``mix_engine.sdc``      48,154   0.00          +25.28          +6.70
   ``mix_engine_shift``    51,430   0.00          +4,484.53       +6.70
   ``mix_slice.sdc``       109,168  0.00          +37.71          +10.11
   ``mix_slice_shift``     109,108  0.00          +5,504.58       +10.11
   ======================  =======  ============  ==============  ==============

Timed one corner a session, as sign-off does, the original picks its own
register for each corner and the figures move, as listed below with the
original first.

.. code-block:: text

   compare_sdc: ALONE mix_engine         SS  setup     24.50     25.28  hold     24.13     24.13  largest change -9.65 port all min in_epoch
   compare_sdc: ALONE mix_engine         FF  setup    276.39    277.59  hold      6.70      6.70  largest change 3.69 endpoint FF min reg_rdata[24]
   compare_sdc: ALONE mix_engine_shift   SS  setup   4472.42   4484.53  hold     17.69     17.69  largest change 38.05 endpoint SS max scan_out[271]
   compare_sdc: ALONE mix_slice_shift    SS  setup   5506.65   5504.58  hold     26.35     26.35  largest change 15.82 port all max scan_out[7]

The comparison was seen to fail on a copy of ``mix_engine.sdc`` without the
case analysis of ``scan_mode`` (``make handoff-faults``, which ``handoff``
runs), although every worst slack stayed the same there:

.. code-block:: text

   compare_sdc: FAIL  mix_engine         48154 slacks at SS/TT/FF, largest change only in the original: endpoint FF max u_spine.u_frame_timer._554_/B2

2. Flat Timing
==============

The hand-off's flat timing now reads ``handoff/sdc`` and stops on any warning
from reading a constraint file. That a line naming no object stops the run
was seen on the small fault design (``tests/faults/flat_timing_sdc``, run by
``make check-faults``). The original constraints read on the hand-off
netlists at SS gave no such warning.

.. table:: Flat timing on the hand-off netlists and parasitics, worst slack in ps

   ========  =============  =============  =============  =============
   Scene     Setup, hand-1  Setup, hand-2  Hold, hand-1   Hold, hand-2
   ========  =============  =============  =============  =============
   func SS   +27.9          +25.3          +24.1          +24.1
   func FF   +275.7         +277.6         +6.7           +6.7
   shift SS  +4,460.8       +4,485.9       +17.7          +17.7
   shift FF  +5,237.7       +5,241.0       +6.7           +6.7
   ========  =============  =============  =============  =============

Run hand-1 read the project's constraints, whose helper, on the flat
netlists, measured its mean over the slices' registers too. The worst path,
``in_data[32]`` to ``u_input_port.head_onehot[1]``, was launched 712.7 ps
after the clock edge there and 715.4 ps here, which accounts for the 2.6 ps.
The figure of hand-2 is the one that integration will see with the handed-off
files.

3. Views against Flat Timing
============================

``timing/view_check.txt`` times every engine port by the engine's view and
flat, with the mode's hand-off constraints and every port delay set to zero
against the clock pin, in both modes at SS, TT and FF. The sample and
register inputs agree within 0.3 ps and the clock-to-output arcs within
1.1 ps. Three groups differ by more. In the functional mode the view is
optimistic on ``rst_n`` by 603.5 ps at SS (its 1 ns bound ignores the clock's
latency, which the view has folded into the arc) and pessimistic on
``reg_rst_n`` by 295.0 ps (the view keeps the shift mode's direct reset
paths). In the shift mode the bits of ``scan_in`` that enter a slice spread
from -14.0 to +12.6 ps. The integration notes give the table.

A first comparison at SS in the functional mode took the derates off the
view's side. The clock-to-output arcs then came out 38.5 to 46.7 ps
optimistic while the inputs still agreed, so the view's delay arcs hold no
derate and its instance must be derated like a cell. The comparison of
record derates the view.

The reading of case analysis on the views' pins drew a warning that the
timer cannot follow it into a view, which is why the view keeps the arcs of
both modes. ``make -n handoff`` printed every command in an empty hand-off
folder and in the built one, and exited 0.

4. Not Checked
==============

The views' arcs of ``scan_en`` and ``scan_mode``, which case analysis holds in
both modes, and the pulse width and period checks of the clock pins were not
compared. The slice's views were not compared with flat timing. The flat
timing of the hand-off runs SS and FF only, while the comparisons cover TT
as well. The written constraints were read by the place-and-route tool and
not by any other timer.

5. Run hand-3, Release 1.1
==========================

``make handoff`` ran again at commit 45e8a58 on the layouts of release 1.1
(run clean-4, commit 1caa8e5) and wrote 30 files. Since that commit every
corner's parasitics are the final stage's OpenROAD extraction, which
sign-off repeats, in place of a second extraction in the router for TT and
FF. Each written constraint file again gave every endpoint and port the
slack of its original with the three corners loaded (48,154 to 109,168
slacks a file, largest change 0.00 ps). Flat timing read from the written
files gave +32.4 ps of setup at SS and +5.3 ps of hold at FF in the
functional mode, against +24.0 ps and +7.1 ps from sign-off's parasitics
with the project's constraints (clean-4); the difference lies in the
reference registers, which the written files fix over three corners. The
views agree with flat timing within 0.3 ps on the inputs and 0.8 ps on the
clock-to-output arcs, and differ on ``rst_n`` by +601.6 ps, on
``reg_rst_n`` by -254.0 ps in the functional mode and on ``scan_in`` by
-17.7 to +14.5 ps in shift, for the reasons given above. The integration
notes give the tables.
