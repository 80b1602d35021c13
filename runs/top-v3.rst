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

The partition went from RTL to its views, and its sign-off started at
04:35. The top's ECO then stopped in its antenna round:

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

Not run: the top's finish, views and sign-off, and the own checks.
