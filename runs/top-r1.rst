top-r1: the top's clock tree on trial views, and its global route
=================================================================

The top was built through the clock tree and global routing on timing
views written from the clock-tree database of part-r9 (propagated clocks,
placement parasitics), so that its clock structure could be settled while
the partition was routed. The views gave the partition's ``clk`` an
insertion delay of 1.51 to 1.90 ns at the slow corner and ``ring_clk`` 0.50
ns.

Clock tree
----------

With the tree builder's own settings the four partitions, the IQ SRAMs and
the clock gates went on one macro tree and the top's registers on another,
each buffered every 100 um across the 6.8 mm row:

.. code-block:: text

   network latency u_part0/clk                        3.455
   network latency u_combine.strip_data[73]/CLK       7.226
   internal clock latency                             1.507
   skew                                               2.264

Three structures were tried on the same placement, each taken through the
tree and the balance step of ``flow/swb/clock_balance.tcl`` and read at the
slow corner before repair:

.. list-table::
   :header-rows: 1

   * - structure
     - top's clk registers, least to greatest (ns)
     - result
   * - stock tree builder
     - 4.96 to 7.23
     - 2.26 ns of skew, 1,328 hold buffers in an earlier run (top-c1)
   * - two chains along the strip, register taps every 425 um
     - 1.05 to 5.31
     - each tap's own tree differs, and the east end lags the west by 1.9 ns
   * - trunk and binary tree to the partitions, one root for the rest
     - 2.30 to 6.85
     - the tree builder took 2.7 ns to reach the strip's east end
   * - as above, with a tap for the strip over each partition
     - 5.0 to 5.75 (3,700 registers, 96% within 0.5 ns)
     - kept

The kept structure (``flow/swb/clock_spine.tcl``, the plan's Clock trees)
converged in three rounds of the balance, 42, 7 and 0 buffers:

.. code-block:: text

   clock balance: partitions 5.410 ns (insertion 1.703), other registers 5.415 ns,
     partition 3 5.427 strip 5.382, partition 2 5.412 strip 5.430,
     partition 1 5.400 strip 5.348, partition 0 5.402 strip 5.443, 0 buffers added

After the flow's repair the tree's database read -0.09 ns of setup and
+0.05 ns of hold.

Global route
------------

Global routing stopped with congestion (GRT-0116) and 160 edges over
capacity, then 147 once the antenna diodes beside the partitions' pins were
kept to nets longer than 200 um (242 diodes instead of 872):

.. code-block:: text

   Metal2          105926         35807           33.80%             0 /  2 /  5
   Metal3          284903        112715           39.56%             2 /  0 / 12
   Metal4          269244         44631           16.58%             0 /  1 / 117
   Metal5          487469        135976           27.89%             1 /  0 / 13
   Total          1194529        329781           27.61%             3 /  3 / 147

Most of the overflow is vertical, in the 20 um west margin from y 850 to
1,700 um, where the 48 ring wires run down to partition 0's ``ring_in``
pins halfway up its west edge. The rest sits in the pin fields above
partitions 1 and 2. A region adjustment of 0 in the margins and channels
made the global router's resource table underflow (Metal3 derated by
-10,460%), and was dropped. The top now lets the global router finish with
its overflow, and the next partition outline puts the ring pins at the top
of the logic band, so that the ring return runs about 300 um down the
margin instead of 850 um. Detailed routing of this trial was stopped when
the final top run started, so its result on the overflow is not known.
