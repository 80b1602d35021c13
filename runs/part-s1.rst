part-s1: floorplan and grid on a stand-in netlist
=================================================

Before the partition RTL was complete, the floorplan, pins and power grid
were brought up on a stand-in ``swb_part`` with the real ports, the four
banks behind ``swb_sram_512x64`` (``u_bank0`` to ``u_bank3``), a clock gate,
the reset synchronizers and about 300 flops. The netlist was kept outside
the repository.

Grid channels
-------------

The first grid had Metal1 rails, Metal5 straps and TopMetal1 straps, with
the rails tied straight to TopMetal1. The generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 207.6800) - (1665.1200, 741.1000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east to west, and the generator looks for the
rails' connection on the lowest strap layer above them, which never crosses
a rail. Narrow upright Metal4 straps (1.6 um at a 50.4 um pitch) now tie the
rails to Metal5, and Metal5 to TopMetal1. A grid of rails and TopMetal1 alone
was clean as well, and a second grid pass that adds Metal5 to an existing
grid is refused (PDN-0188).

Bank output capacitance
-----------------------

Repair after global placement stopped at the first bank output:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_bank3.u_macro/A_DOUT[9] of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The bank's Liberty gives ``max_capacitance : "6.4e-14"`` on ``A_DOUT`` in a
library whose capacitance unit is the picofarad, so the limit reads as
6.4e-14 pF. The flow now reads copies of the three bank views with 0.064 pF,
written by the Makefile under ``build/lib``. Sign-off reads the kit's own
files, where the same limit will stand unless the bank pins are listed as
macro pins.

Outcome
-------

With both changes the stand-in went through detailed placement and the
clock tree, and the CI checks and the floorplan check passed on it. After
the tree, the constraints read again in the clock tree step carry a
reference pin on every port delay:

.. code-block:: text

   set_input_delay 6.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {data_q[49]$_DFF_PN0_/CLK}] [get_ports {acq_angle[0]}]

The orientation of the banks follows the LEF, whose pins all lie on the
bottom edge. The north banks are placed R0 and the south banks MX, so that
every bank faces the logic band.

Not checked here: timing, since the stand-in logic is not the design's.
