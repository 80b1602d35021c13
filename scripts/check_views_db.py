"""Facts of a routed database for the view check, run by openroad -python.

Every wire, special wire, via and cell shape must lie inside the abstract's
obstructions and pins of its layer. The ones outside are counted per layer.
"""

import json
import sys

import odb

ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def subtract(box, cut):
    """Parts of box outside cut."""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    parts = []
    if y1 < cy1:
        parts.append((x1, y1, x2, cy1))
    if y2 > cy2:
        parts.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if x1 < cx1:
        parts.append((x1, low, cx1, high))
    if x2 > cx2:
        parts.append((cx2, low, x2, high))
    return parts


def covered(box, rects):
    for rect in rects:
        if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]:
            return True
    pieces = [box]
    for rect in rects:
        pieces = [part for piece in pieces for part in subtract(piece, rect)]
        if not pieces:
            return True
    return False


class Coverage:
    def __init__(self, shapes):
        self.rects = {layer: [tuple(rect) for rect in rects] for layer, rects in shapes.items()}
        self.count = {}
        self.outside = {}
        self.example = {}

    def add(self, layer, box, what):
        self.count[layer] = self.count.get(layer, 0) + 1
        if covered(box, self.rects.get(layer, [])):
            return
        self.outside[layer] = self.outside.get(layer, 0) + 1
        self.example.setdefault(layer, [what, list(box)])


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def via_layers(via):
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def main():
    db_path, shapes_path, out_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    coverage = Coverage(json.load(open(shapes_path)))

    # signal wires
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    for layer in via_layers(via):
                        coverage.add(layer, box_of(item.getBox()), f"via of {net.getName()}")
                else:
                    coverage.add(item.getTechLayer().getName(), box_of(item.getBox()), f"wire of {net.getName()}")

    # special wires, kept per net for the supply pins
    supply = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for layer in via_layers(via):
                        coverage.add(layer, box_of(sbox), f"via of {net.getName()}")
                    continue
                layer = sbox.getTechLayer().getName()
                coverage.add(layer, box_of(sbox), f"strap of {net.getName()}")
                supply.setdefault(net.getName(), {}).setdefault(layer, []).append(box_of(sbox))

    # cell and macro shapes
    for inst in block.getInsts():
        master = inst.getMaster()
        orient = ORIENTS[inst.getOrient()]
        dx, dy = inst.getTransform().getOffset()
        boxes = [(obs.getTechLayer(), obs) for obs in master.getObstructions()]
        for term in master.getMTerms():
            for mpin in term.getMPins():
                boxes += [(geometry.getTechLayer(), geometry) for geometry in mpin.getGeometry()]
        for layer, item in boxes:
            if layer is None or layer.getType() != "ROUTING":
                continue
            x1, y1 = orient(item.xMin(), item.yMin())
            x2, y2 = orient(item.xMax(), item.yMax())
            box = (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)
            coverage.add(layer.getName(), box, f"{master.getName()} {inst.getName()}")

    pins = {}
    for term in block.getBTerms():
        boxes = [[box.getTechLayer().getName(), *box_of(box)]
                 for bpin in term.getBPins() for box in bpin.getBoxes()]
        pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "boxes": boxes}

    obstructions = [[obs.getBBox().getTechLayer().getName(), *box_of(obs.getBBox())]
                    for obs in block.getObstructions() if obs.getBBox().getTechLayer() is not None]

    die = block.getDieArea()
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box_of(die),
        "routing_layers": routing,
        "pins": pins,
        "obstructions": obstructions,
        "supply": supply,
        "shapes": coverage.count,
        "outside": coverage.outside,
        "outside_example": coverage.example,
    }
    json.dump(facts, open(out_path, "w"))
    print(f"check_views_db: {sum(coverage.count.values())} shapes, "
          f"{sum(coverage.outside.values())} outside the abstract")


main()
