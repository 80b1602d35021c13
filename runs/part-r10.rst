part-r10: the 52% outline, raised ring pins and earlier bank clocks
====================================================================

The partition was built again from synthesis at 1,670 x 1,682.1 um (the
outline derived in the plan, Partition outline), with the ring pins at the
top of the logic band, 20 um below the north banks' halo, and each bank
clocked from the branch one level above its nearest leaf instead of beside
the leaf. These changes were not committed with this run. They were
committed with run part-r11 (commit 762a54d).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - clock tree and repair
     - 0.000
     - +0.06
     - banks 132 to 369 um from their leaves
   * - global route and repair
     - 
     - 
     - no overflow, 4.52 m of wire
   * - detailed route
     - 
     - 
     - 0 violations, 0 antenna nets

The routed cells take 1,077,347 um2, 51.83% of the free area
(``scripts/utilization.tcl``), against 51.21% at the old outline.

The sign-off run was stopped after its first checks, because the netlist is
broken at the banks' clocks:

.. code-block:: text

   fail undriven: clkbuf_leaf_154_clk_regs.A, clkbuf_leaf_218_clk_regs.A, ...,
     u_bank0.u_macro.A_CLK and 3 more
   fail drivers: macro_clk_u_bank0.u_macro, macro_clk_u_bank1.u_macro, ...

The clock tree's database already holds the fault: the tree buffer above
the chosen leaf (``clkbuf_6_21_0_clk_regs`` for bank 0) drives the bank's
new clock net together with the bank's own buffer, its former net and the
leaves on it have no driver, and the bank's clock pin is on no net. The
step that moved that buffer's output has not been found yet. The partition
of part-r9, with the banks clocked beside the leaf, has no such fault in
its sign-off run.
