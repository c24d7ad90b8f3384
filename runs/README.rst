==========
Run Record
==========

Every run that decided something is listed below, failed ones too, with
the figures of the sign-off command or of the flow's own reports. Times
are slack in ps at SS for setup and at FF for hold, with 30 ps and 8 ps of
uncertainty and 5% derate. Records of the runs that changed the design sit
beside this file.

.. table:: Runs

   =========  =======  ========  ===========  ======  =====  ======  ========  ====  =============  ======================================
   Run        Level    Commit    Stage        WNS     TNS    Hold    Overflow  DRC   Cell area um2  Outcome
   =========  =======  ========  ===========  ======  =====  ======  ========  ====  =============  ======================================
   synth-1    slice    d9d8750   synthesis    +4      0      n/a     n/a       n/a   4,321          24,848 cells, NUM_MULTS 2 kept
   place-1    slice    081b19b   placement    +8.1    0      n/a     0.099     n/a   5,081          49.4% placed
   place-1    top      2ebd42e   placement    -0.7    -0.7   n/a     0.096     n/a   1,745          slice output load, repaired later
   mut-1      engine   7bd76f4   RTL          n/a     n/a    n/a     n/a       n/a   n/a            error: no run passed unmutated
   mut-2      engine   dd6f80f   RTL          n/a     n/a    n/a     n/a       n/a   n/a            24 of 30 caught, under the bar
   slice-1    slice    fac3100   sign-off     +79.2   0      +9.9    0         0     5,445          gate sim, power, drop failed on names
   slice-2    slice    fac3100   sign-off     +79.2   0      +9.9    0         0     5,445          drop 0.511% against 0.5%
   top-1      top      2591d75   sign-off     met     0      met     0         n/a   n/a            gate sim, crossings, constrained
   mut-3      engine   750af6b   RTL          n/a     n/a    n/a     n/a       n/a   n/a            27 of 30 and 18 of 20 caught
   top-2      top      2591d75   sign-off     +90.4   0      +5.7    0         0     2,419          crossings, levels, record open
   slice-3    slice    5cd468d   sign-off     +68.4   0      +10.7   0         0     5,460          27 passed, stale pending row
   flat-1     engine   2591d75   flat timing  +79.0   0      +5.7    n/a       n/a   n/a            eight positions, both modes
   checks-1   engine   5cd468d   own checks   n/a     n/a    n/a     n/a       n/a   n/a            scan shift, SLVT, stages pass
   top-3      top      a58ca3b   partial      +19.9   0      +5.0    0         0     2,414          20 passed, crossings open
   top-4      top      a58ca3b   power, ir    n/a     n/a    n/a     n/a       n/a   n/a            drop 4.12% with the slices' 460 mW
   top-5      top      6e01b39   crossings    n/a     n/a    n/a     n/a       n/a   n/a            passes with the two new entries
   slice-4    slice    5cd468d   sign-off     +68.4   0      +10.7   0         0     5,460          SIGNOFF PASS, 28 checks
   top-6      top      cc79f9d   partial      +94.8   0      +8.0    n/a       n/a   2,435          new grid: drop 1.18% and 1.93%
   ci-2       engine   731cd02   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 12 min 49 s, coverage in
   clean-1    engine   731cd02   clean run    +94.8   0      +8.0    n/a       2069  2,435          slice PASS; top DRC M4.W.3 in slices
   ci-3       engine   ef4fefe   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 13 min 42 s
   clean-2    engine   214a190   clean run    +18.7   0      +2.2    n/a       0     2,420          SIGNOFF PASS at both levels
   flat-2     engine   214a190   flat timing  +25.4   0      +2.2    n/a       n/a   n/a            eight positions, both modes, clean
   hand-1     engine   214a190   hand-off     n/a     n/a    n/a     n/a       n/a   n/a            28 views from the clean-2 layouts
   ci-4       engine   ba46849   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 10 min 20 s
   hold-1     engine   214a190   hold count   n/a     n/a    n/a     n/a       n/a   n/a            2,823 and 873 hold buffers by class
   hand-2     engine   214a190   hand-off     +25.3   0      +6.7    n/a       n/a   n/a            plain SDC, views against flat timing
   slice-5    slice    863479c   sign-off     +58.5   0      +6.8    0         0     5,250          346 hold buffers; record differs
   top-7      top      7cb2d84   timing       +11.8   0      +5.4    n/a       n/a   n/a            spine tree by design, 674 hold buffers
   clean-3    engine   33bf198   clean run    +22.0   0      +5.3    n/a       0     2,406          SIGNOFF PASS, 346 and 788 hold cells
   ci-5       engine   1caa8e5   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 13 min 16 s
   clean-4    engine   1caa8e5   clean run    +33.3   0      +7.4    n/a       0     2,382          release 1.1, 269 and 373 hold cells
   flat-3     engine   1caa8e5   flat timing  +24.0   0      +7.1    n/a       n/a   n/a            eight positions, both modes, clean
   hand-3     engine   1caa8e5   hand-off     +32.4   0      +5.3    n/a       n/a   n/a            30 views from the clean-4 layouts
   ci-6       engine   e2e31ad   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 9 min 48 s
   eco-1      top      04f4a65   mute ECO     +32.0   0      +7.2    n/a       n/a   n/a            682 cells added, over the 600 bound
   eco-2      top      04f4a65*  mute ECO     +32.4   0      +6.8    n/a       n/a   n/a            5 slew misses after three rounds
   eco-3      top      04f4a65*  mute ECO     +14.2   0      +1.7    n/a       n/a   n/a            start logic reused, 603 added
   eco-4      top      04f4a65*  mute ECO     +2.0    0      +7.3    n/a       n/a   n/a            old repeaters reused, 580 added
   eco-5      top      575605f   mute ECO     +22.0   0      +7.3    n/a       n/a   n/a            setup kept 10 ps
   mute-1     top      575605f   sign-off     +27.9   0      +7.3    0         0     2,438          frozen: removed cells; 1,093 nets
   eco-6      top      92ec826   mute ECO     +31.1   0      +7.2    n/a       n/a   n/a            inverted repeaters, 541 added
   clean-5    engine   92ec826   clean run    +33.6   0      +7.4    n/a       0     2,440          release 1.2, PASS at three configs
   flat-4     engine   92ec826   flat timing  +28.7   0      +7.1    n/a       n/a   n/a            ECO top, eight positions, both modes
   hand-4     engine   92ec826   hand-off     +31.1   0      +7.1    n/a       n/a   n/a            30 views, engine from the ECO layout
   ci-8       engine   b2b01bd   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed, 49 min 31 s on a loaded host
   ci-9       engine   c64de6c   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 16 min 55 s, mute included
   base-1     engine   b7cfd5c*  layout       +2.3    0      +7.2    n/a       n/a   n/a            spares, reg_clk chain, 282 hold cells
   base-2     top      ec895a5   sign-off     +14.1   0      n/a     n/a       n/a   n/a            partial: sdc, constrained failed
   base-3     top      de775f0   sign-off     +5.8    0      +7.4    0         n/a   n/a            crossings failed, then passed
   slice-6    slice    de775f0   sign-off     n/a     n/a    n/a     0         0     n/a            SIGNOFF PASS, 29 checks
   top-8      top      de775f0   sign-off     n/a     n/a    n/a     n/a       n/a   n/a            26 checks passed, stopped in DRC
   view-1     engine   de775f0   hand-off     +30.2   0      +7.1    n/a       n/a   n/a            scan_in hold view 14.2 ps optimistic
   base-4     top      e83999f*  layout       +1.0    0      n/a     n/a       n/a   n/a            port buffers, setup left thin
   base-5     top      8204bc8   layout       +28.3   0      +7.5    n/a       n/a   n/a            276 hold cells
   view-2     engine   8204bc8   hand-off     n/a     n/a    n/a     n/a       n/a   n/a            every view arc within 0.2 ps of flat
   ci-10      engine   de775f0   CI           n/a     n/a    n/a     n/a       n/a   n/a            failed: spare check on pin fault
   ci-11      engine   cbe5ca0   CI           n/a     n/a    n/a     n/a       n/a   n/a            failed: flat timing fault netlist
   ci-12      engine   aadd520   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 13 min 9 s
   clean-6    engine   8204bc8   clean run    +28.8   0      +7.5    n/a       0     2,475          SIGNOFF PASS, build lost before hand-off
   clean-7    engine   aadd520   clean run    +28.8   0      +7.5    n/a       0     2,475          release 1.3, PASS at both levels
   flat-5     engine   aadd520   flat timing  +27.7   0      +7.1    n/a       n/a   n/a            eight positions, both modes, clean
   hold-2     engine   aadd520   hold count   n/a     n/a    n/a     n/a       n/a   n/a            500 and 276 hold cells by class
   hand-5     engine   aadd520   hand-off     +28.3   0      +7.1    n/a       n/a   n/a            views, spare tables, view check
   ci-13      engine   8648acc   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 12 min 24 s
   meter-1    top      261fc2a*  ECO          +28.0   0      +6.8    n/a       0     2,475          M2-M5, 171 um on M5, M1 in frozen
   meter-2    top      45e6617   ECO          +28.3   0      +7.5    n/a       0     2,475          M2-M4, 18 shapes in clock spacing
   meter-3    top      b49e26d   ECO          +28.3   0      +7.5    n/a       0     2,475          clock spacing kept, 0 router DRC
   so-1       top      c9fe677   sign-off     +27.4   0      +7.5    n/a       0     2,475          25 passed, old mute run failed
   ci-14      engine   7aef92f   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 30 min 46 s, shared cores
   clean-8    engine   c33edb6   clean run    +27.9   0      +7.6    n/a       0     2,475          release 1.4, PASS at three configs
   flat-6     engine   b72f224   flat timing  +32.1   0      +7.1    n/a       n/a   n/a            ECO top, eight positions, both modes
   hand-6     engine   9544c97   hand-off     +28.3   0      +7.1    n/a       n/a   n/a            views from the ECO top, view check
   ci-15      engine   b72f224   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 20 min 55 s
   gate-1     slice    52da097*  layout       +60.5   0      +7.1    n/a       n/a   n/a            417 hold cells, gate leads lost
   gate-2     slice    52da097*  layout       +44.3   0      +7.1    n/a       n/a   n/a            372 hold cells, leads tried
   gate-3     slice    52da097*  layout       +59.4   0      +7.1    n/a       n/a   n/a            293 hold cells, inputs 15 ps
   gate-4     slice    a365d87   layout       +58.9   0      +7.1    n/a       n/a   n/a            170 hold cells, delay cells
   gate-5     slice    0241331   layout       +67.0   0      +7.1    n/a       n/a   n/a            198 hold cells, chain ends ungated
   so-2       slice    0241331   sign-off     +67.2   0      +7.0    n/a       0     5,290          28 passed, record open, 30.60 mW
   top-7      top      3ee3901   layout       +32.3   0      +7.1    n/a       n/a   n/a            313 hold cells, lead aimed in ECO
   top-8      top      3ee3901*  layout       +32.3   0      +7.1    n/a       n/a   n/a            313, plain buffers barred
   top-9      top      c7d8c90*  layout       +32.3   0      +7.1    n/a       n/a   n/a            313, hold passes limited
   top-10     top      0986171   layout       +17.6   0      +7.1    n/a       n/a   n/a            258, setup repair's padding out
   ci-16      engine   0986171   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 17 min 14 s, in sequence
   lane-1     slice    991a256   layout       +53.2   0      +7.1    n/a       n/a   n/a            lane gates, 198 hold cells
   top-11     top      991a256*  layout       +19.8   0      +7.4    n/a       n/a   n/a            404 hold cells, lead in ECO
   top-12     top      991a256*  layout       +20.7   0      +7.2    n/a       n/a   n/a            409 hold cells, lead in route
   gate-6     slice    b4afa58   layout       +67.0   0      +7.1    n/a       n/a   n/a            lane gates out, as gate-5
   top-13     top      6378c5d   layout       +39.8   0      +7.1    n/a       n/a   n/a            239 hold cells, lead 26.5 ps
   ci-17      engine   e16adfa   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 11 min 50 s, four at a time
   clean-9    engine   94606f7   clean run    +38.8   0      +7.1    n/a       0     2,483          release 1.5, PASS at both levels
   flat-7     engine   94606f7   flat timing  +36.9   0      +7.1    n/a       n/a   n/a            eight positions, both modes
   hand-7     engine   94606f7   hand-off     n/a     n/a    n/a     n/a       n/a   n/a            top abstract off release 1.3's pins
   top-14     top      0146059   layout       +60.3   0      +7.1    n/a       n/a   n/a            pins from release 1.3's table
   ci-18      engine   0146059   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 10 min 26 s
   clean-10   engine   94ffe76   clean run    +60.1   0      +7.1    n/a       0     2,482          release 1.5, PASS at both levels
   flat-8     engine   94ffe76   flat timing  +67.0   0      +7.1    n/a       n/a   n/a            eight positions, both modes
   hand-8     engine   94ffe76   hand-off     +60.3   0      +7.1    n/a       n/a   n/a            30 views, abstracts equal to 1.3's
   budget-1   slice    219d099*  layout       +64.1   0      +7.0    n/a       n/a   n/a            1.5 netlist, budget held, 2 ends late
   budget-2   slice    219d099*  layout       +103.4  0      +7.1    n/a       n/a   n/a            1.5 netlist, 172 hold cells
   snap-1     slice    dc2c9cd*  layout       +47.4   0      +7.1    n/a       n/a   n/a            gated RTL, 399 hold cells
   gate-7     slice    d405c3e*  layout       +92.8   0      +7.1    n/a       n/a   n/a            gate branches moved, 908 hold cells
   gate-9     slice    d405c3e*  layout       +44.5   0      +7.1    n/a       n/a   n/a            no skew bound, 491 hold cells
   gate-10    slice    d405c3e*  layout       +54.8   0      +7.0    n/a       n/a   n/a            skew bound 15 ps, 317 hold cells
   gate-11    slice    d405c3e*  layout       +55.9   0      +7.0    n/a       n/a   n/a            24 lead candidates, 490 hold cells
   gate-12    slice    d405c3e*  layout       +44.0   0      +7.1    n/a       n/a   n/a            budget 305/160 held, 307 hold cells
   gate-13    slice    d405c3e*  layout       +50.7   0      +7.1    n/a       n/a   n/a            lead ranked by need, 357 hold cells
   gate-14    slice    d405c3e*  layout       +44.0   0      +7.1    n/a       n/a   5,318          hold cells taken out, 281
   tt-1       top      d405c3e*  layout       met     0      miss    n/a       n/a   n/a            gate-10 slice, 409 hold cells
   tt-2       top      d405c3e*  layout       met     0      miss    n/a       n/a   n/a            gate-12 slice, spine gates, 431
   tt-3       top      1a14abc*  layout       met     0      met     n/a       n/a   n/a            gate-14 slice, spine free, 255
   ci-19      engine   bc59e12   CI           n/a     n/a    n/a     n/a       n/a   n/a            failed: 25 of 30 mutants caught
   clean-11   engine   a02f032   clean run    n/a     n/a    n/a     n/a       n/a   n/a            stopped: smp_valid without buffer
   gate-15    slice    2ec5680*  layout       +50.1   0      +7.1    n/a       n/a   n/a            ideal edge, 243 hold cells
   gate-16    slice    2ec5680   layout       +50.1   0      +7.1    n/a       n/a   5,317          budget 280.1 and 156.1 ps held
   clean-12   engine   7a782b3   clean run    met     0      met     n/a       n/a   n/a            slice PASS, top gate sim failed
   lanes-c    slice    e64ef20*  layout       n/a     n/a    n/a     n/a       n/a   n/a            no lane gates, budget held
   ci-20      engine   4a031d3   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 21 min 13 s
   clean-13   engine   4a031d3   clean run    +41.6   0      +7.4    n/a       0     2,474          slice PASS, top FAIL (port skew)
   faults-13  engine   4a031d3   faults       n/a     n/a    n/a     n/a       n/a   n/a            5 of 5, on clean-13's build
   flat-9     engine   4a031d3   flat timing  +22.8   0      +7.0    n/a       n/a   n/a            eight positions, both modes
   hand-9     engine   4a031d3   hand-off     +40.5   0      +7.0    n/a       n/a   n/a            30 views, abstracts equal to 1.3's
   tt-4       top      96ec5c3   layout       +35.7   0      +7.4    n/a       n/a   n/a            chain ends off gates, skew 28.2 ps
   clean-14   engine   c95ac4b   clean run    +35.7   0      +7.4    n/a       0     2,657          slice PASS, top FAIL (stale row)
   clean-15   engine   4d0c82e   clean run    +35.7   0      +7.4    n/a       0     2,657          PASS at both, build folder lost
   clean-16   engine   4d0c82e   clean run    +35.7   0      +7.4    n/a       0     2,657          PASS at both, checks pass
   hand-10    engine   4d0c82e   hand-off     +33.7   0      +7.0    n/a       n/a   n/a            30 views, abstracts equal to 1.3's
   ci-21      engine   821820a   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 10 min 51 s
   trial-17   engine   c828421*  clean run    +36.6   0      +7.2    n/a       0     2,486          slice PASS, top gatesim on random reset
   clean-17   engine   eadf194   clean run    +36.6   0      +7.2    n/a       0     2,486          PASS at both, checks pass
   hand-11    engine   eadf194   hand-off     +38.2   0      +5.7    n/a       n/a   n/a            30 views, abstracts equal to 1.3's
   ci-22      engine   eadf194   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 20 min 11 s, beside hand-11
   ci-23      engine   50d4229   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 17 min 8 s, alone
   trial-18   slice    fc5c176   clean run    +50.3   0      +7.1    n/a       0     5,317          slice PASS as clean-17, then stopped
   ci-24      engine   ead64f3   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 15 min 53 s, beside clean-18
   clean-18   engine   ead64f3   clean run    +36.6   0      +7.2    n/a       0     2,486          PASS at both, checks pass
   hand-12    engine   ead64f3   hand-off     +38.2   0      +5.7    n/a       n/a   n/a            30 views, abstracts equal to 1.3's
   ci-25      engine   8d4bb95   CI           n/a     n/a    n/a     n/a       n/a   n/a            passed in 11 min 8 s, alone
   =========  =======  ========  ===========  ======  =====  ======  ========  ====  =============  ======================================

Run clean-18 is the sign-off of release 1.8, on a new machine. Its row
gives the top's figures, and both levels repeat clean-17's figure for
figure. Run trial-18 ran the same flow at commit fc5c176 and was stopped
after the slice's sign-off, so its row gives the slice's figures. Run clean-17 is the sign-off of release 1.7. Its row gives the top's
figures; its slice is release 1.6's, figure for figure. Run trial-17 laid
out the same RTL from the working tree while the commits after 033d634
landed (marked with an asterisk), and its engine failed gate simulation on
a random reset, as the record of release 1.7 says. Run clean-16 is the sign-off of release 1.6. Its row gives the top's
figures; the slice had +50.3 ps of setup and +7.1 ps of hold with
5,317 um2 of cells, as in clean-13. Run clean-15 gave the same recorded
figures at the same commit, but its build folder was lost with its
machine before the hand-off. Run clean-14 met every target and failed
only on the pending row of the port skew goal, which it had met. Run
clean-13's slice passed and its engine failed the port skew goal and a
faults check stopped by a full disk. The trials of release 1.6 ran with
uncommitted steps after the commit named where marked with an asterisk,
and tt-1 to tt-4 are the top's trials. Run clean-10 is the sign-off of release 1.5. Its row gives the
top's figures, and its slice is clean-9's, figure for figure. Run clean-9
passed sign-off at commit 94606f7, but its engine pins had moved from
release 1.3's places, which hand-7 found. Its slice gives +67.2 ps of setup and +7.0 ps of hold with
5,290 um2 of cells and 30.60 mW, and the engine 251.17 mW. The trials
gate-1 to top-14 are those of release 1.5 and ran on the working tree, and
their slack is that of the flow's own extraction (record of release 1.5).
Run hand-7 stopped at the comparison of the engine's abstract with release
1.3's, and ``make -k handoff`` built its other views. Run clean-8 is the
sign-off of release 1.4. Its row gives the
ECO top's figures, and its sign-off of release 1.3's two levels repeated
clean-7's figures exactly. The trials meter-1 to meter-3 ran on the working
tree, meter-1 with its stages not yet committed (marked with an asterisk),
and their slack is that of the flow's own extraction. The sign-off trial
so-1 judged meter-2's layout, which meter-3 replaced while its last checks
ran (record of release 1.4). Run clean-7 is the sign-off of release 1.3. Its slice figures
are +65.8 ps of setup and +7.1 ps of hold with 5,332 um2 of cells, and the
table gives the top's. Run clean-6 gave the same figures at commit
8204bc8. Run clean-5 is that of release 1.2: it rebuilt the
slice and release 1.1's top exactly as clean-4 had, and its row gives the
ECO top's figures. Run clean-4 is that of release 1.1. Run clean-2 is
that of release 1.0. The slice figures of clean-3 and clean-4 are +58.5
and +61.4 ps of setup and +6.8 and +7.1 ps of hold, with cell areas of
5,250 and 5,236 um2; the table gives the top's. The top runs top-1 and
top-2 used the slice of commit fac3100
(198.7 x 175.0 um). The slice of commit 5cd468d is 5 um narrower. The top
was routed again with it at commit a58ca3b and judged by the partial runs
top-3 and top-4, not yet by a whole run. The figures of flat-1 come from
the sign-off netlists and parasitics of slice-2 and top-2.

The runs eco-1 to eco-6 are the bus mute ECO stage of release 1.2 on
clean-4's routed top, with slack from its own extraction (record of the bus
mute ECO stage). Runs marked with an asterisk ran uncommitted steps after
the commit named, which the next commit keeps. Run mute-1 is the first
whole sign-off of the ECO configuration, on eco-5.
