top-p1: placement of the top on stand-in partition views
=========================================================

The top RTL was placed at 8.695 ns with the floorplan, pins and grid of
top-s1. The partition's database does not exist yet, so ``swb_part`` entered
as a stand-in abstract kept outside the repository (``SWB_PART_VIEWS`` pointed at it), whose
Liberty holds the top to the partition's own port budgets: a sample input
must arrive by 5.0 ns, ``acq_start`` and ``acq_angle`` by 6.0 ns,
``ps_credit`` by 4.0 ns, and the partial sums leave 4.0 ns before the edge.
The stand-in's ring output also takes the whole of its 24.74 ns budget, so
every ring hop between partitions shows -0.98 ns (the 5% late derate on that
arc). Those 144 endpoints are left out of the figures below, and the
partition's real views will replace them. All figures are estimates from
placement parasitics with ideal clocks, unless marked as global route.

Read-out behind moved pins
--------------------------

In the first placement the pin placer had moved every port (top-s1), and the
read-out followed its pins to the inside corner:

.. code-block:: text

   Startpoint: rd_ready (input port clocked by clk)
   Endpoint: u_readout.rd_data[62]$_DFFE_PN0P_
      15.641   data arrival time
      -7.411   slack (VIOLATED)

With the pins fixed on the west edge, the read-out sits at x 40 to 570 um
and the same path met after repair.

Timing-driven placement
-----------------------

With the plain placer, the reset tree of the core domain reached its last
flops 5.8 ns after the synchronizer, and the path from ``rd_ready`` missed
by 2.40 ns before repair. The timing-driven placer (``GPL_TIMING_DRIVEN =
1`` in the top's configuration) left -0.22 ns before repair, on
``u_part3/smp_valid``, and the reset tree 3.6 ns.

Channels between the partitions
-------------------------------

Global routing of the timing-driven placement reported 30 overflows at the
mouths of the channels, where combiner cells had been placed beside the
ring hops, and one detoured net of the combiner:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
     1    0.819    7.495    3.671    7.253 v _13276_/Y (sg13g2_nand2_1)
   Endpoint: u_combine.popped[3][2]$_DFF_P_    -4.642   slack (VIOLATED)

``floorplan.tcl`` now puts a placement blockage in each of the three
channels, so that the top's cells stay in the strip and the short arm.

Results
-------

.. list-table::
   :header-rows: 1

   * - placement
     - WNS before repair (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
     - hold after repair (ns)
     - WNS at global route (ns)
   * - plain placer
     - -2.402
     - -0.023
     - -0.023
     - 0.000
     - 
   * - timing-driven
     - -0.215
     - -0.026
     - -0.026
     - +0.001
     - -4.64
   * - timing-driven, channels blocked
     - -0.062
     - +0.029
     - 0
     - +0.012
     - +0.48

The last run has 20,553 instances, 334,216 um2 of standard cells, and
global routing used 23% of the resources. The paths that matter most, in
the last run after repair:

.. list-table::
   :header-rows: 1

   * - path
     - arrival (ns)
     - required (ns)
     - at global route (ns)
   * - ``smp_valid`` to ``u_part3``
     - 4.97
     - 5.00
     - 4.52
   * - ``acq_start`` to ``u_part3``, from the scheduler
     - 3.51
     - 6.00
     - 2.65
   * - IQ SRAM ``A_DOUT`` to its read data register
     - 7.39
     - 8.20
     - 7.40
   * - ``rd_ready`` to ``rd_data`` register
     - 7.35
     - 8.19
     - 7.49
   * - scheduler push comparison (``u_sched.push_left``)
     - 6.46
     - 8.21
     - 

The sample strobe to the farthest partition is the closest path: the
partition gives the top 1.9 ns after the port's 3.1 ns, and ``smp_valid``
crosses 4.3 mm to reach ``u_part3``. The acquisition broadcast reaches all
four partitions in one cycle with 2.5 ns to spare at ``u_part3``. The
scheduler's push comparison, about 30 levels deep, missed by 0.02 ns with
the plain placer and has 1.76 ns with the timing-driven one.

Not checked
-----------

Clock tree, routing and parasitic extraction; hold at the IQ SRAM address
pins after global routing
(-0.13 ns at the fast corner, left to repair after the clock tree); and
every path inside or across the real partition views.
