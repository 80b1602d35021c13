#!/usr/bin/env python3
"""Write a small layout whose inverter input carries a long Metal2 wire.

Run with KLayout's Python module. The inverter's gate area is 0.24 um2, so a
wire of 0.3 by 1,000 um gives a Metal2 antenna ratio near 1,250 with no
diode, and one of 0.3 by 50 um a ratio near 60.
"""

import argparse
import os

import klayout.db as db

STDCELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL2 = (10, 0)
VIA1 = (19, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--length", type=float, required=True, help="wire length in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], STDCELL_GDS))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_wire")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # via on the A pin (Metal1 310,1520 to 625,1850 nm), wire west from it
    via = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    top.shapes(via).insert(db.Box(372, 1590, 562, 1780))
    length = int(round(args.length * 1000))
    top.shapes(metal2).insert(db.Box(625 - length, 1535, 625, 1835))

    # keep only the inverter and the new top
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)


if __name__ == "__main__":
    main()
