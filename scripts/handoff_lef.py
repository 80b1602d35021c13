"""Add the supply taps to the supply pins of a level's abstract, run as
openroad -no_init -exit -python handoff_lef.py DB LEF OUT

The abstract writer gives the straps of the top layer as supply pins but not
the 28 um tap blocks at the L's corners, which are where the chip feeds the
supply. Every special wire of a supply net on the layer of its pins that no
pin covers becomes one more port of that pin. Other lines are copied as read.
"""

import re
import sys

import odb


def inside(box, rect):
    return rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]


def main():
    db_path, lef_path, out_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = open(lef_path).read().splitlines(keepends=True)

    # supply pins of the abstract, as layer and rectangle in database units
    pins = {}
    name = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            pins[name] = []
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and name in pins:
            pins[name].append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None

    added = {}
    for net_name, shapes in pins.items():
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"handoff_lef: the database has no net {net_name}")
        layers = {layer for layer, _ in shapes}
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer().getName() not in layers:
                    continue
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                layer = sbox.getTechLayer().getName()
                if not any(layer == other and inside(box, rect) for other, rect in shapes):
                    added.setdefault(net_name, []).append((layer, box))

    out = []
    for line in lines:
        match = re.match(r"\s*END (\S+)\s*$", line)
        if match and match[1] in added:
            for layer, box in added[match[1]]:
                rect = " ".join(f"{value / dbu:g}" for value in box)
                out += ["    PORT\n", f"      LAYER {layer} ;\n", f"        RECT  {rect} ;\n", "    END\n"]
        out.append(line)
    open(out_path, "w").write("".join(out))
    for net_name, shapes in sorted(added.items()):
        print(f"handoff_lef: {len(shapes)} {shapes[0][0]} taps added to pin {net_name}")
    if not added:
        print("handoff_lef: every supply shape of the pins' layers is a pin already")


main()
