===========================================================
Run record: surviving mutants and the bench's new checks
===========================================================

The first mutation check that ran (commit dd6f80f) caught 24 of 30 mutants
over all modules, under the bar of 85%, and 18 of 20 in control logic. The
survivors were read one by one against the specification.

.. table:: Survivors and outcome

   ========  ===========================================================  =========================================
   Mutant    Change                                                       Outcome
   ========  ===========================================================  =========================================
   1         Write-slot counter bit 5 of one input stuck at 1             Caught by the new ``history`` run, which
                                                                          sends 34 beats to every input
   9         Busy counter increments by zero, so LOAD reads 0             Caught by lower bounds on LOAD that follow
                                                                          from the products a pass must perform
   26        Port reset held high on the scan-mode bypass                 Caught by the new ``scan`` run
   0         Interpolator flag not reset                                  Listed: it clears itself within two
                                                                          cycles, before any pass starts
   23        Time-base bit 20 stuck at 0                                  Listed: shows only at the 2^31 wrap
   93        Time-base bit 2 inverted                                     Listed: reorders counts within eight, so
                                                                          the zero of the count stays in place
   24        Ping-pong write enable stuck at 1                            Listed: only rewrites the word being read
   99        Register address loaded every cycle                          Listed: the spine holds the address
   ========  ===========================================================  =========================================

The reset checks were tightened at the same time: ``in_ready`` and
``in_epoch`` must be low from the fourth rising edge after ``rst_n`` falls,
and from the first under ``scan_mode``.

.. table:: Before and after (commit 750af6b)

   ===============================  ==============  ==============
   Figure                           Before          After
   ===============================  ==============  ==============
   Mutants caught, all modules      24 of 30        27 of 30 (90%)
   Mutants caught, control logic    18 of 20        18 of 20 (90%)
   Lines covered                    97.5%           99.0%
   Branches covered                 95.7%           97.9%
   Bench runs, time in simulation   7, 16.9 s       9, 22.0 s
   ===============================  ==============  ==============

A burst of one beat every 8 cycles to every slice was seen to overrun the
frame, because the servo serves arrivals ahead of the pass. The
specification now states the load under which the busy limit holds, and
overruns remain listed in ``tb/pending`` as a case no run makes.
