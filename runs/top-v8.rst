top-v8: the record run of commit c1b58ba (run top-v8, with part-v6)
===================================================================

Commit c1b58ba keeps the top ECO's buffers on partition output pins of
commit 8191680 for the hold cells alone (``ECO_BLOCK_LOAD_GATE_AREA`` of
0.2 um2), after run top-v6 had failed on the buffers ahead of partition 3's
``buf_2`` ring repeaters.

The partition's inputs were those of run part-v6, which had passed its
sign-off with ``--record`` at 15:08 with every figure of run part-v4, so
this record run covered the top alone, in the build folder of run top-v6
from 15:42:

.. code-block:: text

   make swb-handoff NUM_CORES=8                                    15:42 to 15:59
   signoff run signoff/swb.toml -j 6 --record --out build/signoff/swb   15:59 to 16:15
   make -k own-checks                                              16:15 to 17:09

Only the top's ECO and the stages after it ran again. A release run of the
commit from a clean clone (runs part-v9 and top-v9) had started at 15:42.

ECO
---

The ECO inserted 224 hold cells, as in runs top-v4 and top-v6, then 112
``buf_4`` cells, one beside each partition output pin with a hold cell
among its loads, and put 348 diodes on 330 of 829 changed nets. One antenna
round mended 8 nets, and the route was clean. It read setup 0.000 ns (the
lockup latches) and hold +0.04 ns at its own extraction.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 123 s
   PASS  drc          3 of 3 items passed, 883 s
   SIGNOFF PASS swb: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-v4
     - top-v8
   * - setup, slow corner, ``func``
     - 0.000 ns (lockup latches)
     - 0.000 ns (lockup latches)
   * - setup, slow corner, ``shift``
     - +2.127 ns
     - +2.129 ns
   * - hold, fast corner
     - +0.047 ns (IQ SRAM address pin)
     - +0.046 ns (IQ SRAM ``u_iq1`` data pin ``A_DIN[49]``)
   * - hold, slow corner
     - +0.146 ns
     - +0.143 ns
   * - standard cell area
     - 573,842 um2
     - 576,154 um2
   * - placed cells
     - 
     - 28,466
   * - wire length
     - 2.377 m
     - 2.399 m
   * - power at peak
     - 300.2 mW
     - 300.3 mW
   * - static IR drop at peak
     - 0.543% (6.5 mV)
     - 0.543% (6.5 mV)
   * - worst clock slew
     - 87.8 ps
     - 87.8 ps

Stricter antenna reading
------------------------

Run by hand on a copy of the top's GDS as soon as it was written, the
stricter reading passed:

.. code-block:: text

   294 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   ANTENNA STRICT PASS: swb, 31 rules, 294 markers accepted

The 12 markers of run top-v4 on partition 0's ``ps_data[6]`` are gone,
and the markers accepted at ratios between 200 and 220 are as many as in
run top-v4 (294). The ratio of the new ``buf_4`` on that pin was not read
on its own.

Own checks
----------

``make -k own-checks`` on this run's databases and sign-off folders:

.. code-block:: text

   SCAN SHIFT PASS    swb_part 5 chains; swb 25 chains (5 of the top, 20 in the partitions)
   FOURSTATE PASS     3000 cycles, 0 with an unknown control output
   mode   corner  setup WNS   hold WNS
   func   slow        0.000      0.143
   shift  slow        0.370      0.143
   func   fast        2.046      0.046
   shift  fast        5.758      0.046
   FLAT TIMING PASS
   utilization          52.08%  (band 51.5 to 52.5%)
   both levels at 1.25 x peak, against 2.0% of 1.2 V:
     VDD    1.285 + 8.146 = 9.431 mV (0.786%)
     VSS    1.371 + 6.678 = 8.049 mV (0.671%)
   POWER MARGIN PASS
   CHECK_VIEWS PASS, tolerance 0.001 ns
   294 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   ANTENNA STRICT PASS: swb, 31 rules, 294 markers accepted

The worst strap is still the top's Metal1 VSS rail at (1,723.7, 1,776.6)
at 42.3% of its limit, and the worst via the TopVia2 array of the tap at
(6,772.7, 1,666.1) at 5.1%. The largest deviation of the top's Liberty
arcs from the routed timing is 0.248 ps (a clock-to-output arc in
``shift`` at the slow corner). The flat hold path at the fast corner is the
same as the top's own: ``u_iqbuf.word_data[49]`` to the IQ SRAM's
``A_DIN[49]``.
