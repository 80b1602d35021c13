#!/usr/bin/env python3
"""Mark the top's L in its abstract LEF.

write_abstract_lef covers the bounding box. The notch belongs to the
front-end capture block, so every obstruction is cut back to the L and an
OVERLAP polygon gives the L's outline to the integrator's placer.
"""

import argparse
import re
import sys


def cut(rect, notch):
    """Parts of rect outside notch, as rectangles."""
    x1, y1, x2, y2 = rect
    nx1, ny1, nx2, ny2 = notch
    if x2 <= nx1 or x1 >= nx2 or y2 <= ny1 or y1 >= ny2:
        return [rect]
    parts = []
    if y1 < ny1:
        parts.append((x1, y1, x2, ny1))
    if y2 > ny2:
        parts.append((x1, ny2, x2, y2))
    top, bottom = min(y2, ny2), max(y1, ny1)
    if x1 < nx1:
        parts.append((x1, bottom, nx1, top))
    if x2 > nx2:
        parts.append((nx2, bottom, x2, top))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    notch = tuple(args.notch)

    lines = open(args.lef).read().splitlines()
    size = None
    out = []
    in_obs = False
    cut_count = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stripped)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs and stripped == "END":
            if size is None:
                sys.exit("lef_outline: no SIZE before OBS")
            width, height = size
            nx1, ny1 = notch[0], notch[1]
            out.append("    LAYER OVERLAP ;")
            out.append(f"      POLYGON 0 0 {width:g} 0 {width:g} {ny1:g} {nx1:g} {ny1:g} "
                       f"{nx1:g} {height:g} 0 {height:g} ;")
            in_obs = False
            out.append(line)
            continue
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if in_obs and match:
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = cut(rect, notch)
            if parts != [rect]:
                cut_count += 1
            for part in parts:
                out.append(f"{match.group(1)}RECT {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;")
            continue
        out.append(line)
    if size is None:
        sys.exit("lef_outline: no SIZE in the LEF")
    if not any("LAYER OVERLAP" in line for line in out):
        sys.exit("lef_outline: the LEF has no OBS section")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"lef_outline: {cut_count} obstructions cut back to the L, outline added")


if __name__ == "__main__":
    main()
