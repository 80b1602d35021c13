top-e1 and top-e2: the top's ECO on the database of run top-v1
=================================================================

Run top-v1 missed setup by 0.209 ns on one path of combiner stage B, from
``u_combine.u_stage_b.popped[0][27]`` to ``out_data[21]``. Runs top-e1 and
top-e2 repeated only the top's ECO stage on that run's routed database
(``5_3_fillcell.odb`` and its extraction), in a copy of its build folder,
6 threads each, to judge a change before a whole run.

Cause
-----

The ECO's own extraction of its input read the path at -0.042 ns, so its
setup repair did run in top-v1. It sized 31 cells and read the path as met
at its margin of 0.1 ns. The last gate of the path, an ``xnor2_1`` with no
larger size, stayed where it was, 270 um from the repeater in front of the
register. After the ECO's route its net read 100 fF in place of 77 fF,
though the ECO had not routed it again. The 607 nets that it did route
again run beside it in the strip, and their coupling took the rest:

.. code-block:: text

   at the ECO's input       0.077 pF  1.007 ns  0.816 ns  _13228_/Y (sg13g2_xnor2_1)
   after the ECO's route    0.100 pF  1.296 ns  1.030 ns  _13228_/Y (sg13g2_xnor2_1)
                                                         -0.229 ns slack (top-e1)

top-e1
------

Setup repair to 0.3 ns, run wherever the worst slack is under that margin,
with the 872 nets on partition pins held out of the setup repair (they had
stopped it with ``GRT-0703`` in run top-r9). The repair found 20 endpoints,
sized 58 cells and inserted no buffer. The ECO's output extraction read
the same path at -0.229 ns.

top-e2
------

As top-e1, and a ``buf_4`` beside each cell whose output slew is over
0.6 ns on a path that reads less than the margin (``ECO_DRIVER_SLEW``).
One buffer went in, beside that ``xnor2_1``:

.. code-block:: text

   eco: buffer beside _13228_/Y
   eco: 316 new or resized cells, 609 nets to route again

   0.005 pF  0.121 ns  0.134 ns  _13228_/Y (sg13g2_xnor2_1)
   0.069 pF  0.132 ns  0.259 ns  eco_drive_115670/X (sg13g2_buf_4)
                       0.728 ns  slack (MET)

The finish stage and ``signoff run signoff/swb.toml --only
slack,electrical`` were then run on the result:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 44 s
   FAIL  slack        39 of 40 items passed, 44 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         swb:slack:setup/func/slow_1p08V_125C: remove the row
   figures: period_ns=8.695 setup_slack_ns=0 hold_slack_ns=0.010252

Setup is met at every corner and mode (the lockup latches read 0, as
before), and hold at the fast corner is +0.010 ns against +0.011 ns in
top-v1. The worst hold endpoint is the address pin
``u_iqbuf.u_iq0.u_macro/A_ADDR[0]``, which the sign-off command reads at
+0.0103 ns and the ECO's own extraction at -0.0004 ns (+0.0007 ns in
top-v1). Its driver is one that the ECO sizes to ``buf_4`` after its hold
repair.

Not run on these databases: the rest of sign-off, the own checks and the
stricter antenna reading. The top-e2 settings went into commit 46e3605.
