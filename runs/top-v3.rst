top-v3: the record run of commit 5590502 (runs part-v3 and top-v3)
===================================================================

The count of endpoints under timing exceptions moves with the layout, and
the record holds it exactly (run record top-v2), so a release run needs
figures recorded by an earlier run of the same flow. The sign-off command
refuses ``--record`` together with ``--release``. Commit 5590502, which
keeps an output port whose net holds only its driver and diodes without a
second buffer, was cloned into a new folder with an empty build folder at
02:40, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was
started, beside the release run of commit 46e3605 for its first two hours.
The pending list in that clone was brought to commits 53bd831 and b1796b7
before each level's sign-off began. Those commits changed nothing but the
list.

The partition went from RTL to its views, and its sign-off ran from
04:35 to 06:06 and passed, writing its figures to the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5460 s
   SIGNOFF PASS swb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.035 ns (``func``) and +0.370 ns (``shift``) at the
slow corner, hold +0.043 ns, standard cell area 1,082,545 um2, 63.2 mW at
peak, 0.091% of drop at peak, 8,204 endpoints under exceptions. The kit's
extra DRC rules took 91 min beside the other runs, against 22 min for the
whole DRC check in run part-v2.

The top's ECO stopped in its antenna round:

.. code-block:: text

   eco: 310 new or resized cells, 601 nets to route again
   [INFO ANT-0002] Found 12 net violations.
   [INFO GRT-0015] Inserted 18 diodes.
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 464 DRT-0352

In run top-v2 the same round found one net and routed its diode. With the
partition's output diodes now on the port nets, the top's changed nets
differ, and twelve of them broke the antenna rule after the ECO's route.
The route after the repair's diodes refused their guides, as it did on the
congested top of run top-r4.

The make target then ran what it could and ended at 06:25. Of the own
checks, the partition's scan shift, the four-state run and utilization
passed. Flat timing and the power margin failed on the top's missing
sign-off files, as a check that cannot run must. Not run: the top's
finish, views and sign-off, and the top's other own checks.

Trials on the stopped top (top-e3)
----------------------------------

The top's ECO was repeated on the same input in a copy of the build
folder, 6 threads, with no antenna round, to see the nets:

- With the commit's settings, the twelve nets are all hold cells that the
  ECO put on the top's own input ports (eleven ``smp_data`` bits on the
  notch's south edge and ``scan_in[3]``), about 40 um from their pins,
  with detoured wire up to a metal ratio of 365 against 200. This ECO
  inserted 224 hold buffers, where that of run top-v2 inserted 8. Its
  input also read setup at -0.645 ns on ``u_combine.u_stage_b.popped``,
  which the repair met.
- With a diode beside the inputs of every changed net
  (``ECO_DIODE_MIN_LENGTH=0``, 724 diodes), the route ended with no
  violation and one antenna net was left, a clock-gate enable in combiner
  stage B. The ECO's own extraction then read setup 0.000 ns (the lockup
  latches), hold +0.05 ns, and two capacitance misses of 0.31 pF against
  0.30 pF on long strip nets that a ``buf_8`` drives into one ``buf_2``.

- With the commit's settings again, followed by the ECO's own extraction,
  the same two capacitance misses appeared, so they do not come from the
  diodes. The ECO's input already read both nets at 0.306 and 0.308 pF,
  each a ``buf_8`` driving about 750 um to one ``buf_2`` near the inside
  corner, and its capacitance repair left them as they were.

Neither setting went into the flow. The next steps are the hold repair
that puts a buffer on so many of the top's input port nets, and the two
long nets that the top's flow leaves over the capacitance limit, before a
record run of the top.
