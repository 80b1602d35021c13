top-v1: the release run (runs part-v1 and top-v1)
=================================================

Commit fd767ec was cloned into a new folder under the workspace, with
``build/`` a link to an empty folder, and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` was started. The partition went from RTL through
its route (53 min). Its ECO, which at that commit put a diode beside each
of the partition's 174 input buffers (run record top-a1), then stopped:

.. code-block:: text

   eco: 367 new or resized cells, 1090 nets to route again
   [INFO GRT-0015] Inserted 15 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Commit 7112cac took the input diodes out of the partition's ECO and
changed nothing else that the partition reads. The clone was brought to it
and ``make signoff`` was run again in the same build folder. Synthesis to
route of the partition stood by their content hashes, and everything from
the partition's ECO on was built again. This second invocation took
2 h 20 min (partition ECO to views 30 min, the partition's sign-off beside
the top's flow, then the top's sign-off and the own checks).

Verdicts
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_capture/g_held[2].u_gate/u_cell/GATE 2.553 ns (at most 2.507)
   FAIL  record       fail excepted_endpoints: 8212, recorded as 8190
   SIGNOFF FAIL swb_part (not signed off): 28 passed; failed: electrical, record

   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.20923 ns, u_combine.u_stage_b.popped[0][27]$_DFF_P_/Q
                      to u_combine.u_stage_b.out_data[21]$_DFF_P_/D; 1 of 10109 endpoints miss
   FAIL  levels       fail swb_part: build/signoff/swb_part/report.json says FAIL
   SIGNOFF FAIL swb (not signed off): 29 passed; failed: slack, levels, record

The own checks: scan shift (both levels), four-state, utilization (52.08%
band), power margin and the hand-off views passed. Flat timing failed on
the same setup path (-0.209 ns). The stricter antenna reading of the top's
GDS failed with 148 markers over 220 (run record top-a1).

Causes
------

The top's setup miss is one path inside combiner stage B. Its last gate is
an ``xnor2_1`` that drives 100 fF at 1.30 ns of slew into a repeater
(1.03 ns on that gate alone). The ECO reads setup from its own extraction
and repairs only when that is negative, and it read the top as met.

The partition's slew miss is the enable of one clock gate in the capture
unit, 46 ps over the cell's limit at the slow corner. The partition's
constraints gained a design capacitance limit of 0.3 pF after run part-f1
(commit 23ed264), so its ECO repaired different nets from that run on, and
its repair margin of 10% did not cover this pin once routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part-f1
     - part-v1
     - top-f1
     - top-v1
   * - setup, slow corner, ``func``
     - +0.025 ns
     - +0.143 ns
     - 0.000 ns
     - -0.209 ns
   * - hold, fast corner
     - +0.017 ns
     - +0.034 ns
     - +0.018 ns
     - +0.011 ns
   * - standard cell area
     - 1,082,486 um2
     - 1,082,587 um2
     - 574,116 um2
     - 580,069 um2
   * - power at peak
     - 63.2 mW
     - 63.2 mW
     - 300.4 mW
     - 300.6 mW
   * - IR drop at peak, VDD
     - 0.084%
     - 0.092%
     - 0.543%
     - 0.544%
   * - antenna markers over 220, stricter reading
     -
     -
     - 212 (top-r10, same layout)
     - 148

Not run: the ``--record`` of the figures, since both levels failed. The
release stays open, with every miss listed in the pending file.
