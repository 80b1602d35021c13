top-e4: the top's ECO on the database of run top-v3
===================================================

Run top-v3 stopped in the top's ECO. Its twelve antenna nets after the
ECO's route were hold cells on the top's own input ports, and the route
after their repair refused its guides (``DRT-0352``). Two repeaters near the
inside corner also read over the capacitance limit, already at the ECO's
input. Run top-e4 repeated only the top's ECO stage and its extraction on
that run's routed database (``5_3_fillcell.odb`` and its extraction), in a
copy of its build folder, at 8 threads as in the flow, to judge the changes
of commit 7d1b37c before a record run.

Capacitance
-----------

The two nets are repeater outputs of the placement's repair, a ``buf_8``
driving one ``buf_2`` about 770 um away. Placement estimated them at 0.134
and 0.150 pF. Routed, they read 0.308 and 0.306 pF against 0.30 pF. The
ECO's capacitance repair visits a net with placement parasitics, so it
found nothing there. The ECO now reads the violators from the extracted
layout first and puts a ``buf_8`` halfway along each net:

.. code-block:: text

   eco: wire12477/X split at (2034.9, 1876.9)
   eco: wire12452/X split at (2072.1, 1861.8)

The ECO's output extraction then reported no capacitance miss.

Antennas
--------

The hold repair again found 184 endpoints under its 0.06 ns margin (the
worst at -0.024 ns, a scan input in combiner stage A) and inserted 224
buffers, most of them on the partitions' sample-bus inputs. Run top-v2
inserted 8 for 173 endpoints. Why so many more were needed here was not
worked out. A changed net that holds a top port now takes diodes, as a net
from a partition already did, since the hold cell some way from the pin
sees the pin's own metal:

.. code-block:: text

   eco: 213 of 605 changed nets take diodes
   eco: 231 diodes
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The two nets left were a clock-gate enable in combiner stage B (ratio
466.5 on Metal3) and ``net11056`` into an ``o21ai_1`` (239.1, also on Metal3). The route
still refused the repair's guides. ``repair_antennas`` routes its diodes
globally, and without ``-allow_congestion`` it marks the guides in an
overflowing region as congested, which the detailed router refuses. The
ECO's own global route already allows congestion, since the top's inside
corner overflows in global routing but routes clean in detail. With
``repair_antennas -allow_congestion`` the three rounds ran through:

.. code-block:: text

   [INFO ANT-0002] Found 2 net violations.    [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.    [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.    [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Result
------

.. list-table::
   :header-rows: 1

   * - ECO extraction
     - run top-v3 (stopped)
     - top-e4
   * - setup, ``func``, slow corner
     - 
     - 0.000 ns (scan lockup latches)
   * - hold, fast corner
     - 
     - +0.026 ns
   * - antenna nets after the ECO
     - 12
     - 0
   * - capacitance misses
     - 2 (0.308 and 0.306 pF)
     - 0
   * - fanout over 8
     - 
     - 1 (``place11057/X``, 9 with a diode)

The worst hold is the address pin ``A_ADDR[6]`` of IQ SRAM 1, +0.084 ns at
the ECO's input. The ECO's route took its net from 0.135 to 0.112 pF, and
the faster slew at the pin raised the SRAM's hold time from 0.214 to
0.241 ns. The hold repair had read it over its margin. The same figure came
with the SRAM drivers sized after the hold repair, as in run top-v3, and
with them sized ahead of it, as the flow now does. The fanout reading
counts the repair's diode as a load. The sign-off command counts diodes as
capacitance.

The finish stage and the sign-off command were not run on this result.
The record run of commit e907e10 follows.
