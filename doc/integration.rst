Integration notes
=================

Moleson-SWB is delivered as one hardened top level, ``swb``, with its four
partitions and 18 SRAMs inside. The chip places it as a hard macro, feeds it
at twelve TopMetal2 taps and fills the notch of its L with the front-end
capture block. Figures below are those of release 1.1, from its record
runs top-eco1-t2 (top) and part-eco1-t7 (partition), unless stated
otherwise. Release 1.1 keeps release 1.0's outline, pins, grid and clock
trees. Release 1.2 keeps release 1.1's partition database and the top's
outline, pins, grid and clock trees, and adds 42 cells to the top's
demodulator. The figures of its release run (runs part-eco2-v1 and
top-eco2-v1) are given on the project's top page, section "Release 1.2
(ECO 2)", and have not been carried into this page.

Outline
-------

The macro is an L within a bounding box of 6,840 by 2,412.1 um, origin at
the lower left. The notch at the upper right is the capture block's place.

.. list-table::
   :header-rows: 1

   * - shape
     - lower left (um)
     - upper right (um)
   * - bounding box
     - (0, 0)
     - (6,840, 2,412.1)
   * - long arm
     - (0, 0)
     - (6,840, 1,802.1)
   * - short arm
     - (0, 1,802.1)
     - (1,730, 2,412.1)
   * - notch
     - (1,730, 1,802.1)
     - (6,840, 2,412.1)

The notch is free of cells, wires and power on every layer, Metal1 to
TopMetal2, and the routed database holds a routing blockage over it on
every layer. The LEF covers the L with an OVERLAP shape and obstructs every
layer over the L, but not the notch, because the capture block is placed
there and reaches the sample bus pins from inside it. The capture block may
use any layer inside the notch. Its cells must keep 1 um clear of the
notch's west and south edges, where the sample bus pins stand on the
macro's boundary. The LEF holds no blockage for that band, so the chip's
floorplan must add one.

Pins
----

Every signal pin is a 1.0 by 0.3 um rectangle on the macro's boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - pins
     - edge
     - layers
     - place (um)
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``ring_in``,
       ``ring_out``, ``ring_rst_n``, ``ring_clk``, ``rst_n``, ``clk``,
       ``tx_trig``, ``tx_push``, ``tx_sel``, ``rd_ready``, ``rd_valid``,
       ``rd_last``, ``rd_angle``, ``rd_shot``, ``rd_data``
     - west edge of the short arm, x 0
     - Metal3 and Metal5, alternating
     - y 1,814.8 to 2,119.7, one pin every 1.26 um in the order listed
       (each bus from bit 0 upward)
   * - ``smp_data[111:0]`` (channels 0 to 7)
     - west edge of the notch, x 1,730
     - Metal3 and Metal5, alternating
     - y 1,808.5 to 1,948.4, bit 0 lowest, 1.26 um apart
   * - ``smp_data[223:112]`` (channels 8 to 15)
     - south edge of the notch, y 1,802.1
     - Metal2 and Metal4, alternating
     - x 2,511.4 to 2,617.9, lowest bit westmost, 0.96 um apart
   * - ``smp_valid``
     - south edge of the notch, y 1,802.1
     - Metal4
     - x 3,420.0, halfway between the gaps of partitions 0 and 3
   * - ``smp_data[335:224]`` (channels 16 to 23)
     - south edge of the notch, y 1,802.1
     - Metal2 and Metal4, alternating
     - x 4,221.1 to 4,327.7, lowest bit westmost
   * - ``smp_data[447:336]`` (channels 24 to 31)
     - south edge of the notch, y 1,802.1
     - Metal2 and Metal4, alternating
     - x 5,931.4 to 6,037.9, lowest bit westmost

The sample bus follows the capture block's channel order: channel c is
``smp_data[14c+13:14c]``, and each group of eight channels enters above the
feedthrough gap of the partition that takes it. Places are pin centres in
the top's hand-off LEF of release 1.1, whose pins are release 1.0's; the
exact rectangle of every pin is in the LEF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - mean insertion delay to the registers (slow, typical, fast)
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - 5.14, 3.29, 2.27 ns
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - 3.57, 2.27, 1.58 ns

The two clocks are asynchronous to each other. The insertion delays are the
mean arrival over all the top's registers of each clock (sign-off of run
top-eco1-t2, equal to 1.0's); the 125 registers on the ``clk`` ports
average 5.32 ns at the slow corner (run top-v8, whose top clock tree 1.1
keeps). The Liberty views carry the port registers' own delays in their
port arcs.

The spread of each tree, from the smallest to the largest insertion delay
over every register and macro clock pin, with the skew, is given below
(``scripts/clock_spread.py`` on the sign-off runs part-eco1-t7 and
top-eco1-t2 of release 1.1; release 1.0's runs part-v9 and top-v9 differ by
at most 15 ps). At the
top the partitions count through their Liberty views; flat counts every
register of the chip through its own tree.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - slow corner
     - fast corner
   * - ``clk``
     - partition
     - 2.291 to 2.814 ns (0.523 ns)
     - 0.982 to 1.198 ns (0.216 ns)
   * - ``clk``
     - top, its own registers
     - 4.768 to 6.182 ns (1.415 ns)
     - 2.095 to 2.714 ns (0.619 ns)
   * - ``clk``
     - flat
     - 4.768 to 6.182 ns (1.415 ns)
     - 2.095 to 2.714 ns (0.619 ns)
   * - ``ring_clk``
     - partition
     - 0.726 to 0.741 ns (0.014 ns)
     - 0.293 to 0.307 ns (0.015 ns)
   * - ``ring_clk``
     - top, its own registers
     - 3.555 to 3.802 ns (0.248 ns)
     - 1.570 to 1.665 ns (0.095 ns)
   * - ``ring_clk``
     - flat
     - 3.259 to 3.802 ns (0.544 ns)
     - 1.442 to 1.665 ns (0.222 ns)

The top's functional setup at the slow corner reads 0.000 ns because the
scan lockup latches on the scan outputs borrow. Over flip-flop and macro
endpoints it is +0.214 ns at the top and +0.045 ns flat (inside a
partition), and the latches' own paths to their ports have +0.437 ns at
the top and +0.498 ns flat (runs part-eco1-t7 and top-eco1-t2,
``make check-flat-timing-eco1``; release 1.0: +0.215, +0.035, +0.444 and
+0.495 ns).

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both
active low. Each is asserted asynchronously and takes effect without a
clock edge. It is released through a two-stage synchronizer in its own
domain inside the macro, so the release needs no timing to the clock. A
reset must stay low for at least four ``ring_clk`` periods and four ``clk``
periods, whichever is longer (200 ns in functional mode and 160 ns in scan
shift). Both clocks must run during a reset, because a ring node withdraws
a waiting request on ``ring_clk`` edges while its core domain is in reset.
The specification (Interface, Resets) gives what each reset clears.

Port budgets
------------

A budget is the delay outside the macro, counted from the clock edge at the
ports' registers, as the constraints of each mode state it. Every port has
a minimum delay of 0 ns. The budgets were signed off with an
``sg13g2_buf_2`` driving every input and 20 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - direction
     - functional
     - scan shift
   * - ``smp_valid``, ``smp_data``
     - in
     - 3.1 ns
     - 3.1 ns
   * - ``tx_trig``, ``tx_push``, ``tx_sel``
     - out
     - 4.3 ns
     - 4.3 ns
   * - ``rd_ready``
     - in
     - 3.9 ns
     - 3.9 ns
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``rd_shot``, ``rd_angle``
     - out
     - 3.9 ns
     - 3.9 ns
   * - ``ring_in``, ``ring_out``
     - in, out
     - 25 ns (half of ``ring_clk``)
     - 20 ns
   * - ``scan_in``, ``scan_out`` of ``clk`` chains
     - in, out
     - 0.87 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` of ``ring_clk`` chains
     - in, out
     - 5.0 ns
     - 4.0 ns
   * - ``scan_en``, ``test_mode``
     - in
     - static 0
     - static 1

``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the macro their
release reaches every level within one core cycle.

Test
----

``test_mode`` and ``scan_en`` are both 0 in functional mode and both 1 in
scan shift, with both clocks at 40 ns. ``test_mode`` bypasses the reset
synchronizers. ``scan_en`` drives the scan enables and the clock gates'
test enables directly and is not registered, so the chip must drive it
with a settled level before the first shift edge.

There are 25 chains. Chains 5k+5 to 5k+9 belong to partition k and chains
0 to 4 to the top's own logic. Within each group of five, chains 0 to 3 of
the group run on ``clk`` and chain 4 on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 3
     - ``clk``
     - 1,095
   * - 4
     - ``ring_clk``
     - 195
   * - 5k+5 to 5k+8 (partition k)
     - ``clk``
     - 1,373
   * - 5k+9 (partition k)
     - ``ring_clk``
     - 147

Each of the 25 scan outputs leaves through a lockup latch beside its port,
open while its clock is low, which holds the last bit for half a period.
The chain order, one line a flop, is written beside each level's database
(``scan_chains.txt`` in the flow's results folder) and is not among the
hand-off views.

Only scan shift is constrained and signed off. A capture cycle (``test_mode``
at 1 and ``scan_en`` at 0) was not timed, so capture timing for a test
program must be checked on the chip.

Power
-----

There is one supply, VDD at 1.2 V nominal and VSS, with each SRAM's
VDDARRAY joined to VDD inside the macro. The supply enters only at six
TopMetal2 taps a rail. A tap is a block of TopMetal2, 28 um wide and 144 um
tall, that joins three straps of its rail. Sign-off feeds each tap over a
28 by 28 um square at the block's centre, so the chip's connection must
cover at least that square. The LEF also lists the rails' TopMetal2 straps
as ports of VDD and VSS, since the abstract is written from the routed
grid, but the drop figures below hold only for a supply that enters at the
taps. The macro uses TopMetal2 for power only, and the LEF obstructs every
layer over the L, TopMetal2 included, so no chip wire may cross it.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD centre (um)
     - VDD at peak
     - VSS centre (um)
     - VSS at peak
   * - south-west corner
     - (14, 226.1)
     - 55.4 mA
     - (14, 76.1)
     - 43.9 mA
   * - south-east corner
     - (6,826, 226.1)
     - 58.1 mA
     - (6,826, 76.1)
     - 48.7 mA
   * - north-east corner of the long arm
     - (6,826, 1,726.1)
     - 37.5 mA
     - (6,826, 1,576.1)
     - 41.8 mA
   * - inside corner
     - (1,712, 1,726.1)
     - 77.8 mA
     - (1,712, 1,576.1)
     - 69.2 mA
   * - north-east corner of the short arm
     - (1,714, 2,326.1)
     - 11.1 mA
     - (1,714, 2,176.1)
     - 23.6 mA
   * - north-west corner
     - (14, 2,326.1)
     - 12.8 mA
     - (14, 2,176.1)
     - 25.4 mA

Peak power is 303.2 mW, 252.7 mA a rail at 1.2 V, of which 275.4 mW lies
in the four partitions and the two IQ SRAMs. The tap currents are the
branch currents that leave each tap's square in the sign-off's static
solution at peak power (run top-eco1-t2), as the IR drop and
electromigration report gives them. Measured from ideal taps, the drops of
the top and of a partition add to 0.79% on VDD and 0.68% on VSS at 1.25
times peak power,
against 2% a rail. Any drop of the chip's grid up to the taps adds to
these. The IR drop and electromigration report gives the figures of each
level and the current density on every layer.

Views
-----

``make handoff`` writes the views of both levels from the signed-off
databases into ``build/handoff/``, and ``make check-views`` holds them to
those databases. The top's views are the ones a chip integrator needs. The
partition's serve a top rebuilt around it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - use
   * - ``swb.gds``
     - the layout that sign-off passed, with the four partitions and the 18
       SRAMs under one top cell
   * - ``swb.lef``
     - placement and routing: the L as an OVERLAP shape, obstructions over
       the L, signal pins and the twelve supply taps. Each signal pin carries
       its antenna data in the kit's form: the gate area behind an input
       (``ANTENNAGATEAREA``), the diffusion area of the drivers and diodes
       on an output (``ANTENNADIFFAREA``), each with the layer on which the
       macro's wiring first joins it, and the macro's own metal and cut area
       on the pin's net per layer (``ANTENNAPARTIALMETALAREA``,
       ``ANTENNAPARTIALCUTAREA``). The diodes on input nets are left out, so
       a router that reads the pins counts every input as unprotected
   * - ``swb_slow.lib``, ``swb_shift_slow.lib``
     - setup at the slow corner (1.08 V, 125 C), functional and scan shift
   * - ``swb_fast.lib``, ``swb_shift_fast.lib``
     - hold at the fast corner (1.32 V, -40 C, with the SRAMs' view at
       -55 C), functional and scan shift
   * - ``swb_typ.lib``, ``swb_shift_typ.lib``
     - typical corner (1.2 V, 25 C)
   * - ``swb.v``, ``swb.pg.v``
     - final netlist, without and with supply pins, antenna diodes kept and
       fill cells left out
   * - ``swb_slow.spef``, ``swb_typ.spef``, ``swb_fast.spef``
     - parasitics of each extraction corner (nominal capacitance times
       1.12, 1 and 0.88)
   * - ``swb_func.sdc``, ``swb_shift.sdc``
     - the constraints of each mode, as signed off

Every Liberty view is written in a session of its own corner. With several
corners loaded, the fast view takes the slow corner's clock-to-output and
hides hold misses. The views are written without a driving cell on the
inputs, so the chip's own driver adds its delay. Their clock insertion
includes the partitions' own trees. Every arc of the top's views lies
within 1 ps of the timing of the routed database at its corner and mode, and
the worst difference in the 1.1 views of run top-eco1-t2 was 0.25 ps, on a
clock-to-output arc, as in 1.0's.
The scan shift views differ from the functional ones only in the setup
arcs of ``rst_n`` to ``ring_clk``.

Checks left to the chip
-----------------------

The macro's sign-off ran the kit's DRC and LVS decks with the gaps below.
The kit's extra rules ran on the top of release 1.1 with no marker (run
top-eco1-t2, 3 h), as on release 1.0's (run top-drc1), and at the partition
in its own sign-off. No density rule was
checked at either level, and the macro holds no metal fill. The top's LVS compared the partitions and SRAMs as black boxes, each
of which passed on its own (the partition with the SRAMs as black boxes).
The chip's DRC must therefore run the density rules over the macro, with
the chip's fill. The macro passes a stricter reading of the kit's antenna
deck, which joins a diode to a gate only on the layers where it is
connected, with ratios up to 220 against the rule's 200 accepted (302
markers between 200 and 220 on the 1.1 top, worst 207.0), as since run
top-v8.

Integrator's part
-----------------

The chip must:

- fill the notch with the capture block and keep 1 um clear of its west
  and south edges
- drive ``smp_valid`` and ``smp_data`` within the 3.1 ns budget from the
  capture block's registers, which sit beside the pins
- cover the twelve taps with its TopMetal2 grid and keep every wire off
  the L
- hold ``test_mode`` and ``scan_en`` at 0 in functional mode
- give each reset its minimum length with the clocks running
- bring the 25 scan chains, ``scan_en`` and ``test_mode`` to its tester
  interface
- run the kit's extra rules and density rules over the macro with its fill
