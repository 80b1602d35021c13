part-e2: the partition rebuilt from the checkout
================================================

``make swb_part-handoff`` from synthesis on a new build folder, 8 threads,
flow and RTL of commit 06a2300, followed by the whole sign-off run with
``--record`` (6 cores). The results of run part-e1 were lost with the build
machine, and the top needs the partition's routed views. The flow is that
of run part-e1; only the testbench's reset sequence and the top's ECO
settings had changed since.

The stages took 3 minutes of synthesis, 6 minutes of placement with its
timing repair, 2 minutes of clock tree, 12 minutes of global route, 38
minutes of detailed route and about 45 minutes of ECO, its three
extractions and antenna rounds included. Global route left no edge over
capacity and the detailed route converged to no violation.

The ECO read the same timing as in run part-e1 and made one more port
buffer net:

.. code-block:: text

   eco: timing of 5_3_fillcell.odb
   worst slack max -0.28
   worst slack min -0.12
   tns max -3.44
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 221 new or resized cells, 504 nets to route again
   [INFO ANT-0002] Found 11 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 1 net violations.
   eco: timing of 5_4_eco.odb
   worst slack max 0.00
   worst slack min 0.01
   tns max 0.00

Sign-off
--------

``signoff run signoff/swb_part.toml -j 6 --record`` on the finished
database took 80 minutes, most of it the DRC decks (4,680 s):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed, 1024 s
   PASS  lvs          10 of 10 items passed, 818 s
   PASS  drc          3 of 3 items passed, 4680 s
   OPEN  size         1 of 2 items passed
   OPEN  antenna      0 of 1 items passed
   SIGNOFF OPEN swb_part (not signed off): 26 passed; open: size, antenna

The figures equal those of run part-e1: setup +0.003 ns at the slow
corner, hold +0.027 ns at the fast corner, 1,081,629 um2 of cells, 63.2 mW
and the same antenna net (``scan_in[2]``, ratio 250.93). The gate-level
bench, with its resets now falling after time zero, passes on both
netlists, and the frame time of the workload run is 1,249 cycles after the
combiner's extra stage. The scan shift simulation passes through all five
chains, and the utilization is 52.04%.
