part-r9: stitched scan chains, banks on the register tree, routed and signed off
===============================================================================

``make swb_part-handoff`` from synthesis, 8 threads, at commit d01e599's
partition flow. New since part-r8: the flops are stitched into five chains
after global placement (``flow/common/scan_stitch.tcl``), the banks' clock
pins are taken off the tree builder's macro tree and hung on the register
tree (``pre_cts.tcl``, ``post_cts.tcl``), the rebuffer chains are cut after
the clock tree as after placement, the hold margin is 0.06 ns, and
``scan_en`` has a tenth of the period outside in the flow's mode.

Two starts were stopped before this one. In the first, every chain ended on
a lockup latch inside the partition, which launches ``scan_out`` on the
falling edge into an output budget of half the period, and placement read
-2.0 ns at ``scan_out[0]``. The latches moved to the top's ports, where a
partition's chain leaves the partition's tree. In the second, the clock
tree's timing repair had strung 45 ``buf_1`` rebuffer cells in front of a
fan-out of eight in ``g_group[0].u_fetch``, and the tree's database read
-1.15 ns at ``x_low[43]``:

.. code-block:: text

   g_group[0].u_fetch/rebuffer13835/X (sg13g2_buf_1)  ... 45 cells ...
   g_group[0].u_fetch/_3496_/Y (sg13g2_nor3_1)    1.342   10.874   (slew 1.709 ns, 8 loads)
   -1.150   slack (VIOLATED)

The post-tree hook now cuts such chains to their first buffer and repairs
setup without buffering, then hold again.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
     - time
   * - placement and repair
     - -0.011
     - 
     - 67 rebuffer cells cut
     - 4 min 43 s
   * - clock tree and repair
     - -0.03
     - +0.06
     - 51 rebuffer cells cut, 314 hold buffers
     - 4 min 27 s
   * - global route and repair
     - -0.158
     - +0.06
     - no overflow, 4.55 m of wire, 146 diodes
     - 16 min 26 s
   * - detailed route
     - 
     - 
     - 0 violations after 7 passes, 35 antenna nets repaired and routed again
     - 41 min 34 s

The scan chains are 1,373 flops each on ``clk`` and 147 on ``ring_clk``.
Each bank's clock comes from a buffer beside the nearest ungated leaf (68 to
530 um from the bank's pin). The routed database holds 70,587 standard
cells of 1,080,517 um2 (fill aside), which is 51.2% of the 2,109,868 um2
beside the banks and their halos (``scripts/utilization.tcl``), against the
52% target.

Sign-off
--------

``signoff run signoff/swb_part.toml`` on this database. The rows that had
waited for a routed database now pass and are to be removed from the
pending list. What fails:

.. code-block:: text

   OPEN  size   53556 cells (at most 51000), buffers and ties aside; 34000 planned
   OPEN  slack  setup/func/slow_1p08V_125C: -0.22971 ns, u_line_prep/step[0] to
                u_line_prep/line_r[110]; 19 of 11649 endpoints miss
                hold/func/slow_1p08V_125C: -0.13756 ns, u_capture/g_held[0].held_value[1]
                to u_bank2/u_macro/A_DIN[1]; 5 of 10837 endpoints miss
                hold/func/fast_1p32V_m40C: -0.10182 ns, to u_bank0/u_macro/A_DIN[0];
                24 of 10837 endpoints miss
   FAIL  sdc    scan_in and scan_out had no port budget in the configuration
   FAIL  electrical  the bank pins' limit was named with the wrong hierarchy separator

The last two are configuration faults, mended after the run. The hold
misses are all at the banks' data inputs. The flow read +0.06 ns there on
the global route's parasitics, the extracted layout reads 0.2 ns less, and
the banks' clocks come late because each runs up to 530 um from its leaf.
The setup misses are in the line preparation's delay step.

The scan shift simulation passed all five chains on the final netlist (53 s).

Not run on this database: the flat timing (the top was not routed yet),
the own IR and current-density check (``scripts/power_margin.py``) at 1.25
times peak power, and the top's use of these views beyond its clock tree.
