part-e5: the partition's SIGNOFF PASS
=====================================

The partition's ECO on the routed database of run part-e2, 8 threads, flow
of commit 6393482, then ``make swb_part-handoff`` and ``signoff run
signoff/swb_part.toml --record -j 6`` on the checkout of commit 91907f5,
whose bench is that of commit 2f7dcfa. Run part-e4 came between.

Cause
-----

The ECO of run part-e3 repaired setup to +0.101 ns on placement estimates
of its changed nets, and the extracted layout read -0.059 ns on the fetch
loop. In run part-e4 the ECO repaired to 0.25 ns and reached +0.205 ns, but
strung nine ``sg13g2_buf_1`` in a row on a delay generator's path, which
read -0.26 ns once routed:

.. code-block:: text

   g_delay[5].u_delay_gen/rebuffer15092/X (sg13g2_buf_1)   6.449
   ...
   g_delay[5].u_delay_gen/rebuffer15084/X (sg13g2_buf_1)   7.348
   g_delay[5].u_delay_gen/e[7]$_DFF_P_/D   -0.26 (VIOLATED)

Fix
---

The ECO repairs setup to 0.25 ns and takes out runs of more than four new
buffers, then repairs again without buffering, as the top's ECO does:

.. code-block:: text

   eco: chain of 31 new buffers from g_delay\[5\].u_delay_gen/rebuffer15092 taken out
       final |  ... |    0.250 |  ... | u_line_prep/line_r\[110\]$_DFF_PN0_/D
   eco: 354 new or resized cells, 956 nets to route again
   [INFO ANT-0002] Found 0 net violations.
   eco: timing of 5_4_eco.odb
   worst slack max 0.02

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed, 633 s
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4101 s
   SIGNOFF PASS swb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-e2
     - part-e3
     - part-e5
   * - setup slack, slow corner
     - +0.003 ns
     - -0.059 ns
     - +0.025 ns
   * - hold slack
     - +0.027 ns
     - 
     - +0.017 ns
   * - antenna nets over the rule
     - 1 (``scan_in[2]``)
     - 0
     - 0
   * - cells (synthesized, against the plan of 108,000)
     - 53,556 logic
     - 53,556 logic
     - 53,556 logic
   * - die area
     - 2,809,107 um2
     - 
     - 2,809,107 um2
   * - power
     - 63.2 mW
     - 
     - 63.2 mW
   * - frame_cycles, workload run
     - 1,249
     - 
     - 1,253

The scan shift simulation passes through all five chains, and utilization
is 52.08% (``make check-scan-swb_part check-utilization``). The density
rules were not run by sign-off ("density was not checked"). The bench of
commit 2f7dcfa is the one the run used; the two checks added after it
(commit fb02ab0, the first ring read and the clock-stopped resets after a
core reset) pass on the top's bench and were not run again at this level.
