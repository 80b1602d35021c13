top-a1: antenna markers that sign-off does not see
==================================================

The sign-off command judges the top's antennas on the routed database, and
it reads no antenna values for the partitions' pins, so it passes every net
that crosses a partition's edge (its report notes it). The kit's KLayout
deck reads the whole GDS, but it takes a net as protected at every layer
once any layer joins a diode or a driver to the gate. A copy of that deck
that counts a diode at a layer only when the layers up to it join it to the
gate was run on the top's GDS of run top-r10 (``scripts/antenna_strict.py``,
which makes the copy at run time, 28 min).

It gave 596 markers on 300 gate polygons, 212 of them over a ratio of 220
against the limit of 200. The ratios up to 220 are accepted in this reading
(the check's reason gives the source). Most of them are the bank SRAMs' own
``A_DIN`` inputs at 201 to 207, whose metal is the SRAM's. Over 220 there
were two groups:

.. code-block:: text

   Ant.b_TopMetal2 sum_m1_tm2 488.6  hold14633 (dlygate4sd3_1), ps_data[61] from u_part2/ps_data[13]
   Ant.b_TopMetal2 sum_m1_tm2 454.2  hold14619 (dlygate4sd3_1), ps_data[12] from u_part0/ps_data[12]
   Ant.b_Metal4    sum_m1_m4  413.5  u_part0/input4297 (buf_1), ring_in[6]
   Ant.b_Metal4    sum_m1_m4  394.4  u_part0/input4295 (buf_1), ring_in[4]

- Six hold cells beside partition output pins in the strip, up to 488.6.
  The partition's own wire from its driver to the pin joins the driver only
  on Metal5, and the top's pre-route hook gave a diode only to nets of
  200 um or more at the top.
- Partition 0's input buffers on ``ring_in``, up to 413.5. The pins stand
  on the partition's west edge, which faces the 20 um margin without rows,
  so the top's diodes for them were legalized 270 um away in the strip.
  Where the top routed down the margin on Metal4 and turned onto Metal5,
  the buffer's side of the net joined the diode and the driver only on
  Metal5.

Fix
---

The top's pre-route hook now puts a diode beside every top gate that a
partition output drives, whatever the net's length (281 diodes, from 171),
and the top's ECO one on every changed net that a partition drives (commit
fd767ec).

For the partition inputs, the partition's ECO put a diode beside each of
its 174 input buffers (commit fd767ec). In the release run the ECO then
found 11 antenna violations after its route, and the route after their
repair stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 15 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The partition's ECO went back to that of commit 480d7dd (commit 7112cac),
so these buffers stay open. A diode inside the partition needs to be placed
before its routing, or the top must keep these nets off Metal5 in the
margin.

After
-----

The top of the release run (top-v1) read 148 markers over 220, against 212
in run top-r10, and 288 markers up to 220 were accepted (worst 207.0 on a
bank input). Partition 0's ``ring_in`` buffers remain (297.7 to 391.9,
about 17 gates). Of the gates beside the partitions' output pins only one
remains, at x 858 um, y 1,717 um beside partition 0's pins, at 432.4 on
Metal2. Its cause was not looked into.
