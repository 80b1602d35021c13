#!/usr/bin/env python3
"""Census of a hand-off GDS: one top cell, each macro as often as the design
places it and with its layout, and every cell of the given layouts drawn as
there. Runs in a Python with the klayout module.
"""

import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def placements(layout, top):
    """How often each cell stands in the top cell's tree."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + counts.get(index, 0) * inst.size()
    return counts


def region(layout, cell, layer_info):
    layer = layout.find_layer(layer_info)
    if layer is None:
        return db.Region()
    return db.Region(cell.shapes(layer))


def placed(layout, inst):
    return (layout.cell(inst.cell_index).name, str(inst.dcplx_trans), str(inst.da), str(inst.db), inst.na, inst.nb)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=COUNT")
    parser.add_argument("--layout", action="append", default=[], metavar="GDS")
    args = parser.parse_args()

    layout = load(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds: top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    counts = placements(layout, top)

    # macros and their layout
    for item in args.macro:
        name, _, expected = item.partition("=")
        cell = layout.cell(name)
        found = counts.get(cell.cell_index(), 0) if cell else 0
        drawn = cell is not None and not cell.is_empty()
        print(f"handoff_gds: {name} placed {found} times, expected {expected}, "
              f"{'with' if drawn else 'without'} layout of its own")
        if found != int(expected):
            faults.append(f"{name} is placed {found} times, expected {expected}")
        if not drawn:
            faults.append(f"{name} has no layout of its own")

    # each cell of a reference layout, layer by layer
    doubled = 0
    compared_names = set()
    for path in args.layout:
        reference = load(path)
        compared = 0
        tree = set()
        for ref_top in reference.top_cells():
            if layout.cell(ref_top.name) is None:
                faults.append(f"{ref_top.name} of {path} is missing")
                continue
            tree |= {ref_top.cell_index()} | set(ref_top.called_cells())
        for ref_cell in (reference.cell(index) for index in sorted(tree)):
            cell = layout.cell(ref_cell.name)
            if cell is None:
                faults.append(f"{ref_cell.name} of {path} is missing")
                continue
            for layer in reference.layer_indexes():
                info = reference.get_info(layer)
                ours = region(layout, cell, info)
                theirs = db.Region(ref_cell.shapes(layer))
                if not (ours ^ theirs).is_empty():
                    faults.append(f"{ref_cell.name} differs from {path} on layer {info}")
                if ours.count() > theirs.count():
                    doubled += 1
            kids = sorted(placed(layout, inst) for inst in cell.each_inst())
            ref_kids = sorted(placed(reference, inst) for inst in ref_cell.each_inst())
            if kids != ref_kids:
                faults.append(f"{ref_cell.name} places other cells than in {path}")
            compared += 1
            compared_names.add(ref_cell.name)
        print(f"handoff_gds: {compared} cells of {path} compared")

    # Every other cell below the top must have something drawn. A few of the
    # kit's SRAM cells are empty in its own GDS, and pass as compared above.
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and layout.cell(index).name not in compared_names]
    if empty:
        faults.append(f"{len(empty)} cells are empty, such as {sorted(empty)[0]}")

    if doubled:
        print(f"handoff_gds: note: {doubled} cell layers hold some shapes twice, drawn alike")

    for fault in faults[:20]:
        print(f"handoff_gds: FAIL {fault}")
    if faults:
        sys.exit(f"handoff_gds: {len(faults)} faults in {args.gds}")
    print(f"handoff_gds: {args.gds} holds every macro with its layout")


if __name__ == "__main__":
    main()
