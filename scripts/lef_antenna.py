"""Add antenna data to the signal pins of a level's abstract, run as
openroad -no_init -exit -python lef_antenna.py DB LEF OUT [--macro LEF]...

Each pin gets the metal and cut area of its net's wiring in the block, the
gate area that the net reaches if it has gates, and, on an output, the
diffusion of its drivers and diodes. Gate and diffusion areas are given at the
layer on which the wiring joins them to the pin, and cumulatively, so that a
reader that takes the largest value of a pin gets the whole area. Antenna
lines already in the abstract are replaced, and every other line is copied.
"""

import argparse
import sys
from pathlib import Path

import odb


def fail(message):
    sys.exit(f"lef_antenna: {message}")


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def union_area(rects):
    """Area covered by rectangles, overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def macro_values(paths):
    """Gate and diffusion areas of the pins of block abstracts, as {(macro, pin): {kind: [(area, layer)]}}."""
    values = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and macro and pin:
                if len(words) != 4 or words[2] != "LAYER":
                    fail(f"{path}: {line.strip()} gives no layer")
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                values.setdefault((macro, pin), {}).setdefault(kind, []).append((float(words[1]), words[3]))
    return values


class Net:
    """Wiring of one pin's net as metal and cut rectangles, and where it joins its cells."""

    def __init__(self, term, tech):
        self.name = term.getNet().getName()
        self.level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
                      if layer.getType() == "ROUTING"}
        self.metal = {}
        self.cuts = {}
        self.vias = []
        wire = term.getNet().getWire()
        if wire is None:
            fail(f"net {self.name} of pin {term.getName()} has no wiring")
        if list(term.getNet().getSWires()):
            fail(f"net {self.name} of pin {term.getName()} has special wiring, which is not counted")

        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if not item.isVia():
                    rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    self.metal.setdefault(item.getTechLayer().getName(), []).append(rect)
                    continue
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                boxes = []
                for box in via.getBoxes():
                    rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        self.cuts.setdefault(layer.getName(), []).append(rect)
                    else:
                        self.metal.setdefault(layer.getName(), []).append(rect)
                        boxes.append((layer.getName(), rect))
                self.vias.append((self.level[via.getTopLayer().getName()], boxes))

        # The path iterator leaves out the router's patches, and the decoder
        # gives their corners only through references, which Python cannot
        # pass, so they are read from the wire's encoding in the same order.
        offsets = [[wire.getData(index + step) for step in range(4)] for index in range(wire.length())
                   if wire.getOpcode(index) & 0x1F == 14]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        patches = 0
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            elif opcode == odb.dbWireDecoder.RECT:
                if patches >= len(offsets) or point is None:
                    fail(f"net {self.name}: cannot place patch {patches + 1} of its wire")
                x1, y1, x2, y2 = offsets[patches]
                rect = (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                self.metal.setdefault(decoder.getLayer().getName(), []).append(rect)
                patches += 1
        if patches != len(offsets):
            fail(f"net {self.name}: {len(offsets)} patches in its wire, {patches} decoded")
        if not self.metal:
            fail(f"net {self.name} of pin {term.getName()} has no wire shapes")

    def joins(self, pin_shapes, terminals):
        """Lowest routing level at which each cell pin is joined to the pin, by wiring of that level and below."""
        shapes = []
        parent = []

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def add(layer, rect):
            node = len(shapes)
            shapes.append((layer, rect))
            parent.append(node)
            for other, (other_layer, other_rect) in enumerate(shapes[:-1]):
                if other_layer == layer and touches(rect, other_rect):
                    parent[find(other)] = find(node)
            return node

        def group(nodes):
            for node in nodes[1:]:
                parent[find(node)] = find(nodes[0])
            return nodes

        pin = []
        nodes = {key: [] for key in terminals}
        joined = {}
        for level in sorted(set(self.level.values())):
            pin = group(pin + [add(layer, rect) for layer, rect in pin_shapes if self.level[layer] == level])
            for layer, rects in self.metal.items():
                if self.level[layer] == level:
                    for rect in rects:
                        add(layer, rect)
            for top, boxes in self.vias:
                if top == level:
                    group([add(*box) for box in boxes])
            for key, geometry in terminals.items():
                nodes[key] += [add(layer, rect) for layer, rect in geometry if self.level.get(layer) == level]
            if not pin:
                continue
            for key in terminals:
                if key not in joined and any(find(node) == find(pin[0]) for node in nodes[key]):
                    joined[key] = level
        return joined


def areas(term, block, tech, macros):
    net = term.getNet()
    layer_name = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers()
                  if layer.getType() == "ROUTING"}
    order = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
    pin_shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in term.getBPins() for box in bpin.getBoxes()]
    if not pin_shapes:
        fail(f"pin {term.getName()} has no shape in the database")
    for other in net.getBTerms():
        if other.getName() != term.getName():
            fail(f"pin {term.getName()} shares net {net.getName()} with pin {other.getName()}")
    wiring = Net(term, tech)

    # cells on the net
    gates, diffs, diodes = [], [], []
    terminals = {}
    for iterm in net.getITerms():
        inst, mterm = iterm.getInst(), iterm.getMTerm()
        master = inst.getMaster()
        where = f"{inst.getName()}/{mterm.getName()} ({master.getName()})"
        terminals[where] = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                            for layer, rect in iterm.getGeometries()]
        gate = []
        if mterm.hasDefaultAntennaModel():
            gate = [(area, layer.getName()) for area, layer in mterm.getDefaultAntennaModel().getGateArea()]
        diff = [(area, layer.getName()) for area, layer in mterm.getDiffArea()]
        # A block's pins carry no values in the flow's abstract, so they are
        # taken from the block's own LEF given with --macro. The memory's
        # pins carry the kit's values.
        if not gate and not diff:
            given = macros.get((master.getName(), mterm.getName()), {})
            gate, diff = given.get("gate", []), given.get("diff", [])
        if master.getType() == "CORE_ANTENNACELL":
            if not diff:
                fail(f"diode {where} on net {net.getName()} has no diffusion area")
            diodes.append((where, diff))
        elif iterm.getIoType() == "INPUT":
            if not gate:
                fail(f"{where} on net {net.getName()} has no gate area")
            gates.append((where, gate))
        elif iterm.getIoType() == "OUTPUT":
            if not diff:
                fail(f"{where} on net {net.getName()} has no diffusion area")
            diffs.append((where, diff))
        else:
            fail(f"{where} on net {net.getName()} is {iterm.getIoType()}, which has no antenna rule here")

    direction = term.getIoType()
    if direction == "INPUT":
        if not gates:
            fail(f"input pin {term.getName()} reaches no gate")
        if diffs:
            fail(f"input pin {term.getName()} is driven by {diffs[0][0]}")
        # Diodes on an input's net are left out, because the wiring may join
        # them above the pin's layer, where a reader that ignores the layer
        # would take them as protecting the chip's own wire.
        diodes = []
    elif direction == "OUTPUT":
        if not diffs:
            fail(f"output pin {term.getName()} has no driver")
    else:
        fail(f"pin {term.getName()} is {direction}, which has no antenna rule here")

    joined = wiring.joins(pin_shapes, terminals)
    for where in terminals:
        if where not in joined:
            fail(f"the wiring of net {net.getName()} does not join {where} to pin {term.getName()}")

    def cumulative(contributions):
        """Largest value of each cell at the higher of its own layer and the join."""
        steps = {}
        for where, values in contributions:
            area, layer = max(values)
            level = max(joined[where], wiring.level.get(layer, 0))
            steps[level] = steps.get(level, 0.0) + area
        total = 0.0
        result = []
        for level in sorted(steps):
            total += steps[level]
            result.append((total, layer_name[level]))
        return result

    dbu = block.getDbUnitsPerMicron()
    metal = {layer: list(rects) for layer, rects in wiring.metal.items()}
    for layer, rect in pin_shapes:
        metal.setdefault(layer, []).append(rect)
    return {
        "metal": sorted(((union_area(rects) / dbu ** 2, layer) for layer, rects in metal.items()),
                        key=lambda item: order[item[1]]),
        "cut": sorted(((union_area(rects) / dbu ** 2, layer) for layer, rects in wiring.cuts.items()),
                      key=lambda item: order[item[1]]),
        "gate": cumulative(gates),
        "diff": cumulative(diffs + diodes) if direction == "OUTPUT" else [],
    }


def statements(values):
    lines = [f"    ANTENNAPARTIALMETALAREA {number(area)} LAYER {layer} ;\n" for area, layer in values["metal"]]
    lines += [f"    ANTENNAPARTIALCUTAREA {number(area)} LAYER {layer} ;\n" for area, layer in values["cut"]]
    lines += [f"    ANTENNADIFFAREA {number(area)} LAYER {layer} ;\n" for area, layer in values["diff"]]
    if values["gate"]:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines += [f"      ANTENNAGATEAREA {number(area)} LAYER {layer} ;\n" for area, layer in values["gate"]]
    return lines


def main():
    parser = argparse.ArgumentParser(prog="lef_antenna")
    parser.add_argument("db")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--macro", action="append", default=[], help="LEF of a block placed in the level")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    macros = macro_values(args.macro)
    lines = open(args.lef).read().splitlines(keepends=True)

    # signal pins of the abstract
    signal = []
    name = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1]
            signal.append(name)
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            signal.remove(name)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    db_signal = {term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    for name in signal:
        if name not in db_signal:
            fail(f"pin {name} of {args.lef} is not in the database")
    for name in sorted(db_signal - set(signal)):
        fail(f"pin {name} of the database is not in {args.lef}")

    values = {}
    for name in signal:
        term = block.findBTerm(name)
        values[name] = areas(term, block, tech, macros)

    # copy, with each signal pin's antenna lines ahead of its first port
    out = []
    name = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1] if words[1] in values else None
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words and words[0].startswith("ANTENNA"):
            continue
        elif name in values and words[:1] == ["PORT"]:
            out += statements(values.pop(name))
        out.append(line)
    if values:
        fail(f"{len(values)} pins have no PORT in {args.lef}, such as {next(iter(values))}")
    open(args.out, "w").write("".join(out))
    print(f"lef_antenna: antenna data on {len(signal)} signal pins of {block.getName()}")


main()
