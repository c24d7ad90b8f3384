=========================================
Run record: flat timing of run clean-2
=========================================

``make signoff`` at commit 214a190 ended with ``scripts/flat_timing`` (run
flat-2). It read the final netlists of both levels and the parasitics that
sign-off extracted for each, with the top's parasitics once and the slice's
for each of the eight instances, and timed both modes with setup at SS and
hold at FF, each corner in a session of its own. Every figure passed.
Paths that touch an SRAM rest on its typical-only view and are estimates.

.. table:: Worst slack by mode and corner, whole engine, in ps

   ========  =========  ======
   Scene     Setup      Hold
   ========  =========  ======
   func SS   +25.4      +24.3
   func FF   +274.5     +2.2
   shift SS  +4,471.2   +24.3
   shift FF  +5,224.9   +2.2
   ========  =========  ======

The worst path inside each slice position is listed below: setup at SS and
hold at FF in the functional mode. The seven positions other than slice 6
share their worst setup path, ``u_servo.period[0]`` to
``u_servo.predicted[38]`` through the servo's divider, at +43.3 ps. At
slice 6 the interpolator's product, ``scaled[0]`` to ``scaled[45]``, is
worse at +36.4 ps. The worst hold inside a slice is a scan path in the
intake, ``g_entry[7].stored_sample[7]`` to ``g_entry[6].stored_sample[21]/SI``,
at +9.6 ps, except at slice 1, where the partial-sum output to the spine's
first retiming register, ``psum_data[0]`` to ``near_data[48]``, is worst at
+8.2 ps.

.. table:: Worst path at each slice position, functional mode, in ps

   ==========  ===========  =======  ===========================================
   Position    Setup, SS    Hold,    Worst setup path
                            FF
   ==========  ===========  =======  ===========================================
   u_slice_0   +43.3        +9.6     servo period to predicted position
   u_slice_1   +43.3        +8.2     servo period to predicted position
   u_slice_2   +43.3        +9.6     servo period to predicted position
   u_slice_3   +43.3        +9.6     servo period to predicted position
   u_slice_4   +43.3        +9.6     servo period to predicted position
   u_slice_5   +43.3        +9.6     servo period to predicted position
   u_slice_6   +36.4        +9.6     interpolator product
   u_slice_7   +43.3        +9.6     servo period to predicted position
   ==========  ===========  =======  ===========================================

In the shift mode the slices' worst setup slack is 4,471.2 ps (slice 7) to
5,364.1 ps at SS and their worst hold +26.3 ps at SS and +8.2 ps at FF.

The engine's worst hold, +2.2 ps at FF in both modes, lies in the spine:
``u_reg_bridge.u_return_tree.row_data[62]`` to ``slice_data[47]``, two
registers of the register bridge's return tree that the spine's tree clocks
at its early end (see the record of the clock gates and hold at the top).

The top's five worst setup paths
================================

Sign-off of the top (same run) gives its own paths with the slices as
timing views. All five start at the sample input and end at the one-hot
head pointer of the input skid buffer:

.. table:: Five worst setup paths of the top at SS, in ps

   ===================  ===============================  ======  ======
   Start                End                              Sign-   Flat
                                                         off
   ===================  ===============================  ======  ======
   ``in_data[32]``      ``u_input_port.head_onehot[1]``  +18.7   +25.4
   ``in_data[32]``      ``u_input_port.head_onehot[2]``  +20.3   +27.1
   ``in_data[32]``      ``u_input_port.head_onehot[3]``  +20.6   +27.3
   ``in_data[32]``      ``u_input_port.head_onehot[0]``  +22.4   +29.1
   ``in_data[30]``      ``u_input_port.head_onehot[6]``  +39.7   n/a
   ===================  ===============================  ======  ======

What limits them is the specification's 450 ps input budget, which leaves
550 ps of the cycle less uncertainty and setup. The worst path spends
113 ps in three hold buffers, which the port's minimum budget of zero
against the tree's mean arrival puts on the ``in_data`` inputs, 56 ps in
the input buffer and 200 ps in six gates of the skid buffer's head logic.
Its capture register sits 99 ps earlier in the tree than the mean
arrival. The flat report lists only the four
worst of this group, which also holds slice paths, so the fifth has no flat
figure here.
