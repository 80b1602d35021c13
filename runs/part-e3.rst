part-e3: the partition's ECO with buf_8 port buffers
====================================================

``make swb_part-views`` from the ECO stage on the routed database of run
part-e2, 8 threads, commit 75ad83c, then ``signoff run
signoff/swb_part.toml --record -j 6``, which was stopped after its slack
check failed.

Cause
-----

The one antenna net of runs part-e1 and part-e2 was ``scan_in[2]``, on
Metal2 at the input of its ECO port buffer, ratio 250.93 against 200 after
three antenna rounds. The pin stands in the 80 um gap of the north edge.
The banks' side halos fill the gap, so its placement blockage reaches
from y 1,467 um to the core's top edge and the nearest row is 211 um below
the pin. The buffer was legalized to y 1,444 um, and the router carried the
whole run on the pin's own Metal2. The antenna repair put its diodes
beside the buffer, in the rows below it, and the router joined them on
Metal3, so none of them counted for the Metal2 piece at the gate:

.. code-block:: text

   Pin:   eco_port_scan_in_2_14994/A (sg13g2_buf_2)
    Layer: Metal2
      Cumulative area ratio:  250.93
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Layer: Metal3
      Cumulative area ratio:  252.96
      Required ratio: 40308.00 (Cumulative area)

Fix
---

The ECO's input port buffer is a ``sg13g2_buf_8``, whose gate area of
0.7254 um2 against 0.2132 um2 carries about 720 um of minimum-width Metal2
under the rule, more than any gap pin's run to the nearest row.

Result
------

.. code-block:: text

   eco: 221 new or resized cells, 504 nets to route again
   [INFO ANT-0002] Found 10 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.06
   worst slack min -0.00

The antenna rule now holds after two rounds. The ECO's setup repair
reached +0.101 ns on placement estimates of the changed nets, as in run
part-e2, but the extracted layout read -0.059 ns, where run part-e2 read
+0.003 ns:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.058598 ns (at least 0),
        u_tx_track/x[4]$_DFFE_PN0P_/Q to g_group[1].u_fetch/request[0]$_DFF_PN0_/D;
        4 of 11650 endpoints miss, by 0.1605 ns in all

The size check passes against the corrected plan (53,556 of 108,000
cells). The run was stopped before DRC, the gate-level bench, mutants and
IR, since the database was to be replaced. The ECO now repairs setup to
0.25 ns at this level (run part-e4).
