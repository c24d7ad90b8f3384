==========================================================
Run record: mutation check fails with no mutant planted
==========================================================

Run ``signoff run signoff/mix_engine.toml --only lock,design,bench,mutants``
on commit 7bd76f4's RTL. The bench passed on the RTL in 34 s, but the
mutation check stopped before drawing a mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of mix_engine_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL: 216 errors, after: ERROR
   seg 0 T 32287: output 194: bus 2 data 000000, expected bus 2 data 004627

Every run failed the same way, and register reads of gain words returned
zero. The simulator's build log of that netlist warned eight times of a
part-select reaching below bit 0:

.. code-block:: text

   %Warning-SELRANGE: mutated.v:22088:27: Extracting 128 bits from only 32 bit number
   22088 |   assign _14632_ = _47557_[$signed(_14621_) +: 128];

Two assignments in the slice wrote a variable part-select
(``reg_data[32*lane +: 32]`` in ``slice_regs`` and
``store_data[24*position +: 24]`` in ``slice_intake``). Read for mutation
testing they became a shift with a negative offset, which the simulator
returned as zeros. Each lane is now written under its own compare on a
constant part-select (commit dd6f80f). The function is unchanged, the bench
still passes, and the mutation check then ran.

.. table:: Before and after

   ==================================  ==========  =====================
   Figure                              Before      After
   ==================================  ==========  =====================
   Runs passing with no mutant         0 of 7      7 of 7
   Mutants caught, all modules         not drawn   24 of 30 (80%)
   Mutants caught, control logic       not drawn   18 of 20 (90%)
   ==================================  ==========  =====================

The 24 of 30 left the bar of 85% unmet. That is the subject of the bench
record of the same day.
