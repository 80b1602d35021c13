top-v4: the record run of commit e907e10 (runs part-v4 and top-v4)
===================================================================

Commit e907e10 holds the top's ECO changes judged in run top-e4. Its record
run, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, started at 07:56
in a build folder that held the stages of run top-v3. The stage hashes
reran the partition from its ECO, since ``flow/common/eco.tcl`` had
changed. The partition came out as in run part-v3, figure for figure, and
its views were unchanged, so the top kept its stages up to the route and
reran from its ECO. A release run of the same commit from a clean clone
(runs part-v5 and top-v5) started beside it at the same time.

Sign-off
--------

Both levels passed the sign-off command and wrote their figures to the
record. The partition's rows of ``runs/signoff.csv`` came out unchanged:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6025 s
   SIGNOFF PASS swb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  antenna      1 of 1 items passed, 133 s
   SIGNOFF PASS swb: 31 passed; not applicable: frozen, rebuilt, record

The top's ECO repeated run top-e4 exactly: the two 0.31 pF repeaters
split, 231 diodes, three antenna rounds with two, one and one nets, and a
clean route.

.. list-table::
   :header-rows: 1

   * - figure
     - top-v2
     - top-v4
   * - setup, slow corner, ``func``
     - 0.000 ns (lockup latches)
     - 0.000 ns (lockup latches)
   * - setup, slow corner, ``shift``
     - +2.130 ns
     - +2.127 ns
   * - hold, fast corner
     - +0.036 ns
     - +0.047 ns
   * - hold, slow corner
     - +0.167 ns
     - +0.146 ns
   * - standard cell area
     - 572,819 um2
     - 573,842 um2
   * - power at peak
     - 300.2 mW
     - 300.2 mW
   * - static IR drop at peak
     - 0.543%
     - 0.543% (6.5 mV)
   * - worst clock slew
     - 95.5 ps
     - 87.8 ps

The partition's figures are those of run part-v3: setup +0.035 ns
(``func``) and +0.370 ns (``shift``), hold +0.043 ns, standard cell area
1,082,545 um2, 63.2 mW at peak, 0.091% of drop.

Stricter antenna reading
------------------------

The stricter reading of the top's GDS, run on this run's GDS as soon as it
was written, failed on one gate:

.. code-block:: text

   294 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   Ant.b_Metal2 at gate (856.94,1720.705;...): sum_m1_m2 433.8
   ANTENNA STRICT FAIL: 12 markers in swb (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2,
   Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)

The gate is the input of ``hold14511``, the top's hold cell on partition 0's
``ps_data[6]``, the pin of the worst marker in runs top-v1 and top-v2 as
well. The deck was run again on a window of the GDS around the net (x 840
to 880 um, y 1,475 to 1,730 um), which gave the same ratio, and the
shapes were traced from the gate:

- The gate area is 0.109 um2. Its Metal2 is one polygon of 46.9 um2, of
  which 4.3 um2 is the top's wire from the pin (ratio 39) and 42.7 um2 the
  partition's Metal2 line from the pin down to y 1,489 um, 212 um long
  (ratio 391).
- The top routes from the pin straight up on Metal2 to the gate, 20 um
  away. Its diode ``antenna_guard_21`` stands 3 um from the gate, but the
  router joined it through Metal3, since another net's Metal2 runs between
  them.
- Inside the partition the line reaches its output buffer and diode only
  through a Metal3 jog, 211 um below the pin where the rows begin.

The deck credits a diode only where it joins the gate at or below the
layer being summed, and keeps the Metal2 area in every higher sum, so
neither diode counts. On partitions 1 to 3 the top's route leaves the same
pin through Metal3, or joins its diode to the gate on Metal2, and no marker
stands. The fix that follows from this is a diode joined to the top's gate
on Metal2 for every top net from a partition pin, or a partition route that
joins the pin's line to its buffer on Metal2. Neither was tried in this run.
