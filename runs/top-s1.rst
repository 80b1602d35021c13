top-s1: floorplan, pins and grid of the top
===========================================

The floorplan, pins and power grid of ``swb`` were brought up before the
top RTL was complete, on a stand-in netlist with the real ports, two IQ SRAMs
behind ``swb_sram_512x64`` and about 18,000 cells, and on a stand-in abstract
of ``swb_part`` (1,670 x 960 um, its north pins in the 80 um gap, ``ring_in``
and ``ring_out`` on the side edges, TopMetal1 supply straps, slow, typical and
fast Liberty with fixed arcs), both kept outside the repository. The steps below
were then repeated on the real top RTL, with the same results.

Grid channels
-------------

The first grid tied the Metal1 rails of the top's cells to Metal5 straps:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 1085.0800) - (1729.7800, 1489.5400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east to west, so no rail ever met a strap. The
rails now drop straight to TopMetal1 spreaders (4 um at a 20 um pitch), and
Metal5 is used only over the IQ SRAMs. The second attempt still left the
margins outside the partitions:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (17.7600, 983.0200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (6822.2400, 11.1200) - (6829.9200, 986.8000) on Metal1 for nets: VSS, VDD

The 20 um margins are too narrow for a spreader of each rail, and rows there
left short rail pieces that the grid checker reported as unconnected. The core
now starts at the partitions' outer edges (20.16, 22.68 to 6820.32,
1678.32), so the margins carry only TopMetal2 and signal routing. The
partitions are placed by odb, because ``place_macro`` refuses a macro that
reaches past the core.

Notch
-----

``cut_rows`` cuts rows at macros but not at placement blockages: 159 rows
were left under the notch. ``floorplan.tcl`` now shortens every row that
reaches the notch to end at x = 1,730 um. The routing obstructions on every
layer keep the grid out of the notch, but a TopMetal2 strap that crossed
y = 1,080 (1,065.68 to 1,083.68 um) was dropped east of the notch edge over
its whole length. The straps are 18 um wide at a 30 um pitch from y = 5 um,
so that the last strap of the long arm ends at 1,073 um, 7 um below the notch.

Pins
----

``place_pin -placed_status`` left the pins PLACED, and the flow's pin placer
then moved every pin, some of them onto the north edge inside the notch. The
pins are now FIXED and the pin placer finds nothing to place
(``PPL-0002 Number of I/O 0``). The first placement with the moved pins put
the read-out at x = 1,900 um and gave -7.41 ns on ``rd_ready``. The pins on
the short arm's west edge were also packed below the IQ SRAM (y 1,093 to
1,398 um, 1.26 um apart on Metal3 and Metal5), since the SRAM stands at the
chip edge above them.

Supply taps
-----------

``taps.tcl`` adds a 40 um TopMetal2 block per rail at each tap, joining two
straps of its rail across the strap of the other rail, which is cut back
there together with its TopVia2 cuts. With the real RTL the grid checker
reports every shape connected on both nets. The sign-off sources, at the
centre of each block, are:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (x, y um)
     - VSS (x, y um)
   * - south west
     - 64, 74
     - 20, 44
   * - south east
     - 6,776, 74
     - 6,820, 44
   * - notch east
     - 6,820, 1,034
     - 6,776, 1,004
   * - notch west (inside corner)
     - 1,706, 1,034
     - 1,750, 1,004
   * - north east
     - 1,708, 1,634
     - 1,664, 1,604
   * - north west
     - 20, 1,634
     - 64, 1,604

Not checked: static IR drop, which needs the workload's power and the
partitions' own runs, and the current density at the taps.
