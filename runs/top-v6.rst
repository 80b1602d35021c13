top-v6: the record run of commit 8191680 (runs part-v6 and top-v6)
===================================================================

Commit 8191680 adds one step to the top's ECO after its hold repair: each
partition output pin whose top loads include an input gate under 0.3 um2
gets a ``buf_4`` (0.315 um2) beside the pin, ahead of those loads
(``ECO_BLOCK_LOAD_GATE_AREA``). It answers the one gate that the stricter
antenna reading of run top-v4 failed, the top's hold cell (0.109 um2) on
partition 0's ``ps_data[6]``, whose Metal2 island held the partition's
42.7 um2 line up to the pin.

Before the run, the step alone was tried on the ECO input of run top-v4
(``5_3_fillcell.odb``) with a legalization and no routing: 165 buffers,
112 ahead of hold cells and 53 ahead of ``buf_2`` cells. Legalized, 117
stood within 50 um of their pins, and 48 stood about 290 um away: those of
partition 3's ring outputs on its east edge, where the 20 um strip between
the partition and the die's edge has no free row, so they went to the rows
above the partition. The loads of those 48 pins had setup slack of 41 ns.

The record run, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, began
at 12:46 in the build folder of run top-v4. Since ``flow/common/eco.tcl``
had changed, the partition reran from its ECO. A release run of the same
commit from a clean clone started beside it.

Partition (run part-v6)
-----------------------

The partition's ECO repeated that of run part-v4 (276 new or resized cells,
759 nets routed again), and its sign-off with ``--record`` passed with
every figure of run part-v4, the kit's extra DRC rules included (DRC
6,266 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6266 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS swb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top (run top-v6)
----------------

The top's ECO inserted 224 hold cells as in run top-v4, then the 165
buffers, and put 406 diodes on 388 of 935 changed nets. One antenna round
mended 8 nets, and the route was clean. It read setup 0.000 ns (the lockup
latches) and hold +0.04 ns at its own extraction.

The stricter antenna reading of the top's GDS, started by hand on a copy of
``6_final.gds`` as soon as it was written, passed:

.. code-block:: text

   312 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   ANTENNA STRICT PASS: swb, 31 rules, 312 markers accepted

The top's sign-off failed on slew and capacitance:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_part3/ring_out[11] 1804 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 117 pins over; worst eco_block_load_120_15648/A 12.6 ns (at most 2.507)
   SIGNOFF FAIL swb (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, record

Every pin over a limit lies on the nets from partition 3's ring outputs to
the buffers 290 um away. Their routes, read from the database, span x 5,117
to 6,829 um and y 6 to 1,755 um: the ECO's incremental route took them
round the whole partition, up to 3.2 mm on Metal4 and 3.4 mm on Metal5 a
net, where the full route of run top-v4 had taken the east strip. The
other figures were those of run top-v4 within rounding: setup 0.000 ns in
``func`` and +2.129 ns in ``shift``, hold +0.046 ns at the fast corner,
300.3 mW, drop 0.543%, clock slew 87.7 ps; the cell area grew by the new
buffers to 577,228 um2 and the wire length from 2.38 to 2.65 m.

Sign-off wrote the failed run's top figures to ``runs/signoff.csv``; they
were not committed.

An attempt to start the top's sign-off by hand while the partition's was
still running failed its LVS item ``inside/swb_part`` ("nothing shows that
this macro is clean"), since the partition's sign-off folder had been
emptied at its start. The top's sign-off needs the partition's finished
report, and was stopped.

Release clone (runs part-v7 and top-v7)
---------------------------------------

The clean clone of commit 8191680 passed the partition's sign-off with
``--release`` and built the top up to its views. It was stopped before the
top's sign-off once run top-v6 had failed, since its top carried the same
buffers.

What follows
------------

Commit c1b58ba sets ``ECO_BLOCK_LOAD_GATE_AREA`` to 0.2 um2, so only the
hold cells (0.109 um2) take a buffer: 112 of the 117 buffers that stood
near their pins (the other five were ahead of ``buf_2`` cells). A ``buf_2`` (0.213 um2) on the worst partition line of run
top-v4 (46.9 um2 of Metal2 with the top's wire) reads 220, which the
stricter reading accepts. Its record run is top-v8, and its release run
from a clean clone part-v9 and top-v9 (run part-v6 stands for the
partition in the record, since the partition's inputs did not change).
