top-r2: the top on the routed partition's views
===============================================

``make swb-gds`` on the views that ``make swb_part-views`` wrote from the
routed database of part-r9, 8 threads. The top's own flops were stitched
into four ``clk`` chains of 925 and a ``ring_clk`` chain of 195, and the 25
scan outputs leave through lockup latches beside their ports.

Placement and clock tree
------------------------

The routed view gives the partition's ``clk`` an insertion delay of 1.98 ns
(mean of its shortest and longest tree path at the slow corner). The spine
and its balance met it in three rounds:

.. code-block:: text

   clock balance: partitions 5.695 ns (insertion 1.980), other registers 4.743 ns, ... 50 buffers added
   clock balance: partitions 5.695 ns (insertion 1.980), other registers 5.641 ns, ... 3 buffers added
   clock balance: partitions 5.695 ns (insertion 1.980), other registers 5.740 ns,
     partition 3 5.719 strip 5.716, partition 2 5.694 strip 5.669,
     partition 1 5.684 strip 5.692, partition 0 5.683 strip 5.693, 0 buffers added
   worst slack max -1.42
   worst slack min 0.06

The only setup misses after placement and after the tree are the paths from
``scan_en`` into the four partitions (-1.40 ns, TNS -1.6 ns), which exist
only in the flow's mode: the sign-off modes hold ``scan_en`` at a constant.

Global route
------------

Four attempts stopped in the global route stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - stop
     - cause and change
   * - 1
     - DPL-0036, 12 cells
     - repeaters that the repair after global routing put on long nets
       found no row within the flow's default reach; the top's legalizer
       now reaches 2,000 um, the partitions' height
   * - 2
     - GRT-0232 after 40 minutes
     - the incremental route after the repairs at global routing does not
       take the flow's leave to finish with overflow; the top skips those
       repairs
   * - 3
     - GRT-0116
     - the incremental route around the flow's power recovery; every
       global route of the top now finishes with its overflow, which is
       left to the detailed router
   * - 4
     - GRT-0232 after 28 minutes
     - the incremental route after the flow's antenna repair (125 diodes)
       found the congestion too high even with that leave

The global route leaves 139 edges over capacity, mostly vertical in the
west margin, as in top-r1:

.. code-block:: text

   Total          1194529        331760           27.77%             2 /  6 / 139

The overflow itself has to go. Its main part is the ring return, which
the raised ring pins of run part-r10 shorten, and the rest lies in the pin
fields above partitions 1 and 2. Skipping the
repairs at global routing leaves the slew and capacitance misses that they
would have mended (10 and 26 nets in attempt 1) to the sign-off's
electrical check, and the setup and hold slack at global routing is not
read. Not run on this top: the whole sign-off, the flat timing, the scan
shift on its final netlist, and the IR and current-density check.
