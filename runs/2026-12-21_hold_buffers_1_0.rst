=====================================================
Run record: hold buffers by endpoint on 1.0 (hold-1)
=====================================================

About a tenth of the cells of each level of release 1.0 (run clean-2,
commit 214a190) are hold buffers. Run hold-1 counts them by the endpoint
that each one serves and measures the clock arrivals at FF on the same
layouts, as the reference for the next release. The command was the
following, with ``CHECKS_DIR`` set to a scratch folder outside the build::

   make hold-buffers BUILD=/var/cache/mixeng/clean2_build PNR_THREADS=2

It read each level's final database with its FF libraries and the flow's
own extraction (``6_final.spef``). The slice was timed with the constraints
of its timing views, which leave ``scan_en`` free and so time shift and
capture together. The top was timed in both modes with the slice's FF view.
Both levels took 7 seconds. The reports were written to that scratch
folder, and their summaries are in ``excerpts/hold-1_hold_buffers.txt``.

Each buffer is put into the first class that fits the worst hold path
through its output, tested in the order of the table below. The report's
totals were compared with a count of ``hold<N>`` instances in each final
netlist (``grep -c ' hold[0-9]* ' 6_final.v``), which gave 2,823 and 873.
The worst hold slack at FF in the report, 10.1 ps on the slice and 6.7 ps
on the top, is the one that the flow's final stage reported. The register
groups hold 8,532 and 3,410 (3,315 on ``clk``, 95 on ``reg_clk``) clock
pins, the number of scan flip-flops in each netlist.

Results
=======

The buffers of each level are counted by class in the following table.
Endpoints are the distinct pins that the worst paths end at.

.. table:: Hold buffers by class, release 1.0

   ============  ========  =========  ========  =========
   Class         Slice     Slice      Top       Top
                 buffers   endpoints  buffers   endpoints
   ============  ========  =========  ========  =========
   sram          598       342        0         0
   input_port    496       143        416       162
   crossing      0         0          311       55
   clock_gate    0         0          0         0
   scan_input    1,703     1,468      68        59
   slice_input   0         0          0         0
   register      26        26         78        67
   Total         2,823                873
   ============  ========  =========  ========  =========

The latest rising clock arrivals at FF are given in the next table, in ps.
Clock gates are left out.

.. table:: Clock arrival at FF, release 1.0

   ==========================  =====  =====  =====  ======  =====  =====  ======
   Level, clock, group         Pins   Min    P5     Median  P95    Max    Spread
   ==========================  =====  =====  =====  ======  =====  =====  ======
   Slice, registers            8,532  129.8  133.7  139.1   149.6  158.5  28.7
   Slice, SRAMs                10     132.8  132.8  154.0   161.3  161.3  28.5
   Top clk, spine registers    3,315  388.4  399.0  405.0   414.7  416.4  28.0
   Top clk, slice clock pins   8      263.1  263.1  267.1   279.7  279.7  16.6
   Top clk, all clock pins     3,323  263.1  399.0  405.0   414.7  416.4  153.2
   Top reg_clk, registers      95     363.3  363.8  364.4   365.4  365.7  2.4
   ==========================  =====  =====  =====  ======  =====  =====  ======

Where the buffers lie
=====================

In the slice, 60% of the buffers sit on scan shift paths between
registers, 1,405 of them in ``u_intake``. A shift path is a clock-to-output
delay and a short wire, so it needs buffers where its capturing register is
clocked well after its launching one, and the slice's registers spread over
28.7 ps. The 598 buffers in front of the SRAMs serve 342 macro pins,
563 of them on write data, and 355 start at ``u_regs.word``. The history
RAMs are clocked at 161 ps, 22 ps after the median register. Of the 496
behind input ports, 140 serve ``smp_time``, 125 ``scan_in``, 109
``smp_sample`` and 75 ``cfg_wdata``.

At the top, 311 buffers serve the crossings between ``reg_clk`` and ``clk``
inside ``u_reg_bridge``, 186 of them from ``hold_wdata`` to
``capture_wdata``. The functional constraints take hold off these paths, so
they are held for shift mode. Of the 416 behind input ports, 273 serve
``in_data`` and 126 the register port (``reg_wdata``, ``reg_addr``). Every
one of the 78 register buffers starts at a slice output, 69 of them ending
in the bus adder.

An earlier count by the first load that is not a hold buffer had found
1,826 scan inputs and about 340 SRAM pins in the slice. By endpoint, 1,703
buffers end at scan inputs, and 598 buffers reach 342 SRAM pins, since a
chain of buffers counts once per buffer. The 50 ps lower bound of that
count's register arrivals is the earliest clock gate (50.7 ps), which is
left out here.

With sign-off's FF extraction (``HOLD_SLICE_SPEF`` and ``HOLD_TOP_SPEF`` set
to ``signoff/*/parasitics/FF.spef``) the slice's classes were the same and
its worst hold slack was 9.6 ps. At the top, input_port rose by four
buffers to 420 and crossing fell by four to 307, the worst hold slack was 2.2 ps, and
the spine registers spread over 21.7 ps (406.3 to 427.9 ps).

Not checked
===========

Only the FF corner was timed. A buffer that serves several endpoints is
counted once, under its worst path, and the report does not split the top's
buffers by mode. No path ended at a clock gate or at a slice input, so
those classes were not exercised on a layout. Of the report's stops, the
buffer with no path and the missing parasitics were seen to fail in
``make check-faults``. The stops on an unknown endpoint, a layout without
clocks and a count that differs from the database were not.
