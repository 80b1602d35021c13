part-r11: the 52% outline with the bank clocks mended
=====================================================

Run part-r10 again, with the fault in its bank clock attachment found and
mended. ``flow/common/post_cts.tcl`` walked the drivers of the leaf's input
net in a loop whose variable also named the bank's clock terminal, so the
bank's own clock pin was dropped from its new net and the tree buffer above
the leaf was joined to the bank's clock net as a second driver. The loop
variable now has a name of its own. The partition was built from synthesis
at 1,670 x 1,682.1 um, 8 threads, with the flow of commit 762a54d.

.. code-block:: text

   macro clock: u_bank0/u_macro/A_CLK on macro_clkbuf_u_bank0/u_macro, from clknet_5_10_0_clk_regs beside leaf clkbuf_leaf_49_clk_regs (136 um away)
   macro clock: u_bank2/u_macro/A_CLK on macro_clkbuf_u_bank2/u_macro, from clknet_5_0_0_clk_regs beside leaf clkbuf_leaf_276_clk_regs (369 um away)

A scan of the final database found no net with two drivers and no loaded
net without one. Each bank clock net has its buffer and the bank's pin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - clock tree and repair (flow, placement parasitics)
     - 0.000
     - +0.06
     - 
   * - global route
     - 
     - 
     - no overflow, 4.52 m of wire, 15 minutes
   * - detailed route
     - 
     - 
     - 0 violations, 0 antenna nets, 38 minutes
   * - sign-off command, extracted (layout, logic and timing groups)
     - -0.282
     - -0.118 slow, -0.078 fast
     - 38 setup endpoints, TNS -3.44 ns

The routed cells take 1,078,439 um2 in 70,301 cells, 51.89% of the free
area (``scripts/utilization.tcl``). Sign-off's structure, crossings,
placement, macros, grid, routing, power (63.19 mW), IR, clocks, corners,
parasitics, constrained, exceptions, sdc and rtl checks passed. What it
left open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28228 ns, u_tx_track/x[4]$_DFFE_PN0P_/Q to g_group[1].u_fetch/request[3]$_DFF_PN0_/D; 38 of 11650 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.11818 ns, u_capture/g_held[1].held_value[47]$_DFF_P_/Q to u_bank2/u_macro/A_DIN[19]; 12 of 10837 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.18118 ns, u_ring_node/reg_address[1]$_DFFE_PP_/Q to u_ring_node/read_data[2]$_DFFE_PP_/D
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_capture/g_held[1].u_gate/u_cell/GATE 2.844 ns (at most 2.507)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more

The bank data hold miss comes from the bank's 0.99 ns hold time at the slow
corner against a bank clock that arrives 0.23 ns after the capture
registers' clock. The three other ports are scan outputs whose last flop
also drives logic. The flow's own repair, on placement parasitics, saw
none of these. Its slack after the clock tree was 0.28 ns better than the
sign-off's on extracted parasitics, which take the extraction rules'
capacitance times 1.12 at the slow corner. All five misses are left to the
ECO stage (run part-e1).

Not run on this database: drc, lvs, the bench checks and gatesim, since
the ECO replaces it.
