#!/usr/bin/env python3
"""Print the top's die and core areas, from the partition's abstract.

The die is the bounding box of the L. The partitions stand in one row with
20 um margins and 40 um channels, the strip is 100 um tall above them, and
the notch of the front-end capture block is 610 um tall above the strip.
Rows start at the partitions' outer edges, on the 0.48 um track pitch and
the 3.78 um row pitch, the 20 um margins outside them carry only the grid,
and the core ends on the last row boundary 10 um inside the die's north
edge. Output: die x0 y0 x1 y1, then core x0 y0 x1 y1, in um.
"""

import math
import sys

PARTITIONS = 4
MARGIN = 20.0
CHANNEL = 40.0
STRIP = 100.0
NOTCH = 610.0
NORTH_MARGIN = 10.0
TRACK_PITCH = 0.48
ROW_PITCH = 3.78


def partition_size(lef):
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"die_area.py: no SIZE in {lef}")


def up(value, pitch):
    return pitch * int(value / pitch + 0.999)


def main():
    width, height = partition_size(sys.argv[1])
    die_width = 2 * MARGIN + PARTITIONS * width + (PARTITIONS - 1) * CHANNEL
    die_height = MARGIN + height + STRIP + NOTCH
    boxes = [die_width, die_height,
             up(MARGIN, TRACK_PITCH), up(MARGIN, ROW_PITCH),
             up(die_width - MARGIN, TRACK_PITCH),
             ROW_PITCH * int((die_height - NORTH_MARGIN) / ROW_PITCH)]
    print("0 0 " + " ".join(f"{value:.2f}" for value in boxes))


if __name__ == "__main__":
    main()
