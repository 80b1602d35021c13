#!/usr/bin/env python3
"""Hold the hand-off views of both levels to their routed databases.

The top's notch is marked by the LEF's OVERLAP polygon and kept free of its
obstructions, because the sample bus pins on the notch's edges are reached
from inside the notch.
"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("swb_part", "swb")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# The views of run top-r10 came within 0.24 ps of their database on every
# arc of both modes at the three corners. Setup and hold agreed to the
# Liberty's five decimals, and clock to output differed by up to 0.24 ps,
# since the model's load table is read at the port's own load. The nearest
# two corners differ by 20 ps on the closest arc and 0.70 ns on the median
# one, so one picosecond holds each view to its own corner.
TOLERANCE_NS = 0.001

# Antenna areas come from the database exact to 1e-6 um2. A LEF that rounds
# them may differ by 0.001 um2 or 0.01 % of the area, whichever is larger.
ANTENNA_TOLERANCE_UM2 = 0.001
ANTENNA_TOLERANCE_SHARE = 1e-4
ANTENNA_AREAS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")

# pins of each level and the edge that the plan gives them, first match wins
EDGES = {
    "swb": [
        (r"smp_data\[(\d+)\]", lambda bit: "notch west" if int(bit) < 112 else "notch south"),
        (r"smp_valid", "notch south"),
        (r"(scan_in|scan_out|scan_en|test_mode|ring_in|ring_out|ring_rst_n|ring_clk|rst_n|clk"
         r"|tx_trig|tx_push|tx_sel|rd_ready|rd_valid|rd_last|rd_angle|rd_shot|rd_data)\b.*", "west"),
    ],
    "swb_part": [
        (r"ring_in\[\d+\]", "west"),
        (r"ring_out\[\d+\]", "east"),
        (r".*", "north"),
    ],
}


class CannotRun(Exception):
    pass


def run(command, log, env=None, timeout=3600):
    """Exit status of a tool session; one that runs over its time is stopped whole."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{command[0]} ran over {timeout} s, see {log}")


# the build of each level: the release's, or that of an ECO (build/LEVEL_ECO)
VARIANT = ""


def results(level):
    return ROOT / "build" / (level + VARIANT) / "flow/results/ihp-sg13g2" / level / "base"


DATABASES = {}


def flow_config(level):
    """the flow settings of the level's build, the release's or an ECO's"""
    return ROOT / "flow" / level / (f"{VARIANT.lstrip('_')}.mk" if VARIANT else "config.mk")


def database(level):
    return DATABASES.get(level, results(level) / "6_final.odb")


# LEF

def parse_lef(path):
    """The one macro of an abstract: outline, pins and obstructions."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    macro = {"pins": {}, "obs": {}, "overlap": []}
    pin = None
    name = None
    layer = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "SYMMETRY", "SHAPE"):
            if key == "CLASS" and section is None:
                macro["class"] = words[1]
        elif key == "MACRO":
            macro["name"] = words[1]
        elif key == "FOREIGN":
            macro["foreign"] = (words[1], float(words[2]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            name = words[1]
            pin = macro["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "rects": [],
                                                  "antenna": {}, "model": None})
            section = "pin"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key in ANTENNA_AREAS and pin is not None and section == "pin":
            if len(words) != 4 or words[2] != "LAYER" or (key, words[3]) in pin["antenna"]:
                raise CannotRun(f"{where}: {key} without a layer, or twice on one layer")
            pin["antenna"][(key, words[3])] = float(words[1])
        elif key == "ANTENNAMODEL" and pin is not None and section == "pin":
            pin["model"] = words[1]
        elif key == "PORT":
            layer = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and layer is not None and section in ("pin", "obs"):
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif key == "POLYGON" and layer == "OVERLAP" and section == "obs":
            values = [float(value) for value in words[1:]]
            macro["overlap"].append(list(zip(values[0::2], values[1::2])))
        elif key == "END":
            if len(words) == 1 and section == "obs":
                section = None
            elif len(words) > 1 and section == "pin" and words[1] == name:
                pin = None
                section = None
        else:
            raise CannotRun(f"{where}: unparsed line: {line.strip()}")
    for key in ("name", "size", "class"):
        if key not in macro:
            raise CannotRun(f"{path}: no {key.upper()}")
    return macro


def to_dbu(rect, dbu):
    return tuple(round(value * dbu) for value in rect)


def polygon_rects(points):
    """Rectangles of a rectilinear polygon, cut at every y of its vertices."""
    ys = sorted({y for _, y in points})
    rects = []
    edges = list(zip(points, points[1:] + points[:1]))
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges
                           if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def run_db_facts(level, lef, work, dbu):
    shapes = {}
    for layer, rects in lef["obs"].items():
        shapes.setdefault(layer, []).extend(to_dbu(rect, dbu) for rect in rects)
    for pin in lef["pins"].values():
        for layer, rect in pin["rects"]:
            shapes.setdefault(layer, []).append(to_dbu(rect, dbu))
    shapes_path = work / f"{level}_lef_shapes.json"
    facts_path = work / f"{level}_db.json"
    shapes_path.write_text(json.dumps(shapes))
    facts_path.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-exit", "-python", str(ROOT / "scripts/check_views_db.py"),
               str(database(level)), str(shapes_path), str(facts_path)]
    log = work / f"{level}_db.log"
    status = run(command, log)
    if status != 0 or not facts_path.is_file():
        raise CannotRun(f"the database session of {level} failed, see {log}")
    return json.loads(facts_path.read_text())


def check_lef(level, handoff, work, report, antenna=False):
    lef = parse_lef(handoff / level / f"{level}.lef")
    dbu = 1000
    facts = run_db_facts(level, lef, work, dbu)
    if facts["dbu"] != dbu:
        raise CannotRun(f"{level}: the database has {facts['dbu']} units a micron")
    x1, y1, x2, y2 = facts["die"]
    width, height = (round(value * dbu) for value in lef["size"])

    # outline
    faults = []
    if lef["name"] != level or lef["class"] != "BLOCK":
        faults.append(f"MACRO {lef['name']} CLASS {lef['class']}, expected {level} BLOCK")
    if (x1, y1) != (0, 0) or (x2, y2) != (width, height):
        faults.append(f"SIZE {lef['size'][0]:g} BY {lef['size'][1]:g}, the die is "
                      f"({x1 / dbu:g} {y1 / dbu:g}) ({x2 / dbu:g} {y2 / dbu:g})")
    if lef.get("foreign", (level, 0, 0)) != (level, 0, 0) or lef.get("origin", (0, 0)) != (0, 0):
        faults.append("FOREIGN or ORIGIN is not the lower left")

    # notch, obstructed in the database on every routing layer
    routing = facts["routing_layers"]
    by_box = {}
    for layer, *box in facts["obstructions"]:
        by_box.setdefault(tuple(box), set()).add(layer)
    notches = [box for box, layers in by_box.items() if set(routing) <= layers]
    if level == "swb":
        if len(notches) != 1:
            faults.append(f"the database obstructs {len(notches)} areas on every routing layer, expected the notch alone")
            notch = None
        else:
            notch = notches[0]
            if notch[2:] != (x2, y2):
                faults.append(f"the database's notch {notch} does not reach the die's upper right corner")
        outline = [(round(x * dbu), round(y * dbu)) for x, y in (lef["overlap"][0] if len(lef["overlap"]) == 1 else [])]
        if len(lef["overlap"]) != 1:
            faults.append(f"{len(lef['overlap'])} OVERLAP polygons, expected the L")
        elif notch is not None:
            expected = [(0, 0), (x2, 0), (x2, notch[1]), (notch[0], notch[1]), (notch[0], y2), (0, y2)]
            if sorted(outline) != sorted(expected) or len(outline) != 6:
                faults.append(f"OVERLAP polygon {outline} is not the L {expected} of the database")
            for layer, rects in lef["obs"].items():
                for rect in rects:
                    box = to_dbu(rect, dbu)
                    if box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]:
                        faults.append(f"the {layer} obstruction {rect} enters the notch, where the sample "
                                      f"bus pins are reached")
                        break
    else:
        notch = None
        if lef["overlap"] and [polygon_rects(points) for points in lef["overlap"]] != [[(0, 0, x2 / dbu, y2 / dbu)]]:
            faults.append("an OVERLAP polygon other than the outline")
    report.item(level, "lef outline", faults, f"{width / dbu:g} x {height / dbu:g} um"
                + (f", notch from ({notch[0] / dbu:g}, {notch[1] / dbu:g}) obstructed on "
                   f"{len(routing)} routing layers in the database" if notch else ""))

    # pins
    faults = []
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    db_signal = {name: pin for name, pin in facts["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(db_signal) - set(signal)):
        faults.append(f"{name} is in the database but not in the LEF")
    for name in sorted(set(signal) - set(db_signal)):
        faults.append(f"{name} is in the LEF but not in the database")
    for name in sorted(set(signal) & set(db_signal)):
        pin, db_pin = signal[name], db_signal[name]
        if pin["direction"] != db_pin["direction"]:
            faults.append(f"{name} is {pin['direction']} in the LEF and {db_pin['direction']} in the database")
        ours = sorted((layer, to_dbu(rect, dbu)) for layer, rect in pin["rects"])
        theirs = sorted((layer, tuple(box)) for layer, *box in db_pin["boxes"])
        if ours != theirs:
            faults.append(f"{name} is at {describe(ours, dbu)} in the LEF and at {describe(theirs, dbu)} in the database")
            continue
        edge = expected_edge(level, name)
        if edge is None:
            faults.append(f"{name} has no edge in the plan")
        elif not all(on_edge(edge, box, facts["die"], notch) for _, box in ours):
            faults.append(f"{name} at {describe(ours, dbu)} is not on the {edge} edge")
    report.item(level, "lef pins", faults, f"{len(signal)} signal pins, each on its edge")

    # supply pins on the database's straps
    faults = []
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in sorted(supply.items()):
        straps = facts["supply"].get(name, {})
        for layer, rect in pin["rects"]:
            if not covered(to_dbu(rect, dbu), straps.get(layer, [])):
                faults.append(f"{name} {layer} {rect} lies on no strap of {name} in the database")
                break
    for name in sorted(set(facts["supply"]) - set(supply)):
        faults.append(f"the database's supply {name} has no pin in the LEF")
    for name, pin in sorted(supply.items()):
        for layer in sorted({layer for layer, _ in pin["rects"]}):
            rects = [to_dbu(rect, dbu) for other, rect in pin["rects"] if other == layer]
            missing = [box for box in facts["supply"].get(name, {}).get(layer, []) if not covered(box, rects)]
            if missing:
                faults.append(f"{len(missing)} {layer} shapes of {name} in the database are no pin in the LEF, "
                              f"such as {tuple(value / dbu for value in missing[0])}")
    report.item(level, "lef supply pins", faults,
                ", ".join(f"{name} {len(pin['rects'])} shapes" for name, pin in sorted(supply.items()))
                + ", every one on the database's wiring of its net and layer, and the reverse")

    # obstructions over every shape of the database
    faults = []
    for layer in routing:
        if facts["shapes"].get(layer) and not lef["obs"].get(layer):
            faults.append(f"{layer} holds {facts['shapes'][layer]} shapes in the database and has no obstruction")
        elif facts["outside"].get(layer):
            what, box = facts["outside_example"][layer]
            faults.append(f"{facts['outside'][layer]} of {facts['shapes'][layer]} {layer} shapes lie outside "
                          f"the obstructions and pins, such as the {what} at {tuple(v / dbu for v in box)}")
    for layer in lef["obs"]:
        if layer not in routing and layer != "OVERLAP":
            faults.append(f"obstruction on {layer}, which is no routing layer")
    used = [layer for layer in routing if facts["shapes"].get(layer)]
    report.item(level, "lef obstructions", faults,
                f"{sum(facts['shapes'].values())} shapes on {len(used)} layers ({used[0]} to {used[-1]}) covered")

    check_antenna(level, lef, handoff, work, report, antenna)


def check_antenna(level, lef, handoff, work, report, required):
    """Antenna data of the signal pins against a fresh reading of the database."""
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not required and not any(pin["antenna"] for pin in signal.values()):
        report.item(level, "lef antenna", [], "no antenna statements, and none required of this view")
        return

    # the same LEF with antenna data written from the database
    fresh = work / f"{level}_antenna.lef"
    fresh.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-exit", "-python", str(ROOT / "scripts/lef_antenna.py"),
               str(database(level)), str(handoff / level / f"{level}.lef"), str(fresh)]
    if level == "swb":
        part = handoff / "swb_part" / "swb_part.lef"
        if not part.is_file():
            raise CannotRun(f"{part} is missing, whose antenna data count beyond the partitions' pins")
        command += ["--macro", str(part)]
    log = work / f"{level}_antenna.log"
    status = run(command, log)
    if status != 0 or not fresh.is_file():
        said = [line for line in log.read_text().splitlines() if line.startswith("lef_antenna:")]
        raise CannotRun(f"the antenna session of {level} failed ({said[-1] if said else 'no message'}), see {log}")
    expected = parse_lef(fresh)["pins"]

    faults = []
    largest = {}
    for name, pin in sorted(signal.items()):
        want = expected[name]
        if not pin["antenna"]:
            faults.append(f"{name} has no antenna statements")
            continue
        if pin["model"] != want["model"]:
            faults.append(f"{name} has ANTENNAMODEL {pin['model']}, expected {want['model']}")
        for key in sorted(set(want["antenna"]) - set(pin["antenna"])):
            faults.append(f"{name} lacks {key[0]} LAYER {key[1]}, {want['antenna'][key]:g} um2 in the database")
        for key in sorted(set(pin["antenna"]) - set(want["antenna"])):
            faults.append(f"{name} has {key[0]} {pin['antenna'][key]:g} LAYER {key[1]}, which the database does not give")
        for key in sorted(set(pin["antenna"]) & set(want["antenna"])):
            ours, theirs = pin["antenna"][key], want["antenna"][key]
            if abs(ours - theirs) > max(ANTENNA_TOLERANCE_UM2, ANTENNA_TOLERANCE_SHARE * theirs):
                faults.append(f"{name} {key[0]} LAYER {key[1]} is {ours:g} um2 in the LEF and {theirs:g} um2 "
                              f"in the database")
            if ours > largest.get(key[0], (0,))[0]:
                largest[key[0]] = (ours, name, key[1])
    names = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diffusion", "ANTENNAPARTIALMETALAREA": "partial metal"}
    report.item(level, "lef antenna", faults,
                f"{len(signal)} signal pins with antenna data, within {ANTENNA_TOLERANCE_UM2} um2 or "
                f"{ANTENNA_TOLERANCE_SHARE:.2%} of the database, largest "
                + ", ".join(f"{what} {largest[key][0]:g} um2 ({largest[key][1]} {largest[key][2]})"
                            for key, what in names.items() if key in largest))


def describe(shapes, dbu):
    return ", ".join(f"{layer} ({' '.join(f'{value / dbu:g}' for value in box)})" for layer, box in shapes)


def expected_edge(level, name):
    for pattern, edge in EDGES[level]:
        match = re.fullmatch(pattern, name)
        if match:
            return edge(*match.groups()) if callable(edge) else edge
    return None


def on_edge(edge, box, die, notch):
    x1, y1, x2, y2 = box
    if edge == "west":
        return x1 == die[0]
    if edge == "east":
        return x2 == die[2]
    if edge == "north":
        return y2 == die[3]
    if edge == "south":
        return y1 == die[1]
    if notch is None:
        return False
    if edge == "notch west":
        return x2 == notch[0] and notch[1] <= y1 and y2 <= notch[3]
    if edge == "notch south":
        return y2 == notch[1] and notch[0] <= x1 and x2 <= notch[2]
    return False


def covered(box, rects):
    pieces = [tuple(box)]
    for rect in rects:
        rest = []
        for x1, y1, x2, y2 in pieces:
            cx1, cy1, cx2, cy2 = rect
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                rest.append((x1, y1, x2, y2))
                continue
            if y1 < cy1:
                rest.append((x1, y1, x2, cy1))
            if y2 > cy2:
                rest.append((x1, cy2, x2, y2))
            low, high = max(y1, cy1), min(y2, cy2)
            if x1 < cx1:
                rest.append((x1, low, cx1, high))
            if x2 > cx2:
                rest.append((cx2, low, x2, high))
        pieces = rest
        if not pieces:
            return True
    return not pieces


# Liberty

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


def parse_liberty(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    root = {"type": "file", "args": [], "attrs": {}, "children": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif match := GROUP.match(line):
            node = {"type": match[1], "args": [arg.strip().strip('"') for arg in match[2].split(",") if arg.strip()],
                    "attrs": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif match := COMPLEX.match(line):
            stack[-1]["attrs"][match[1]] = match[2]
        elif match := SIMPLE.match(line):
            stack[-1]["attrs"][match[1]] = match[2].strip('"')
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"]+", text) if value]


TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
KINDS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
         "min_clock_tree_path", "max_clock_tree_path"}


def liberty_cell(path):
    """Pins and arcs of the one cell: {pin: direction}, {(pin, related, kind, rf): value}."""
    root = parse_liberty(path)
    libraries = [node for node in root["children"] if node["type"] == "library"]
    cells = [node for library in libraries for node in library["children"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, expected one")
    nodes = [node for node in cells[0]["children"] if node["type"] == "pin"]
    for bus in (node for node in cells[0]["children"] if node["type"] == "bus"):
        nodes += [node for node in bus["children"] if node["type"] == "pin"]
    pins, arcs = {}, {}
    for node in nodes:
        name = node["args"][0]
        pins[name] = node["attrs"].get("direction")
        load = float(node["attrs"].get("capacitance", 0))
        for timing in (child for child in node["children"] if child["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            if kind not in KINDS:
                raise CannotRun(f"{path}: {name} has a {kind} arc, which the check cannot time")
            related = timing["attrs"].get("related_pin", "-")
            for table in timing["children"]:
                rf = TABLES.get(table["type"])
                if rf is None:
                    continue
                values = numbers(table["attrs"]["values"])
                if "index_1" in table["attrs"]:
                    # The model's table adds the driver's change of delay
                    # with load to the arrival at the port's own net load,
                    # which the pin's capacitance gives.
                    values = [interpolate(numbers(table["attrs"]["index_1"]), values, load)]
                if len(values) != 1:
                    raise CannotRun(f"{path}: {name} {kind} {table['type']} is no scalar or load table")
                arcs[(name, related, kind, rf)] = values[0]
    return pins, arcs


def interpolate(index, values, x):
    if len(index) != len(values) or len(index) < 2:
        raise CannotRun("a load table of other than one axis")
    at = max([0] + [number for number in range(len(index) - 1) if index[number] <= x])
    at = min(at, len(index) - 2)
    return values[at] + (values[at + 1] - values[at]) * (x - index[at]) / (index[at + 1] - index[at])


def run_timing(level, mode, corner, handoff, work, cores):
    out = work / f"{level}_{mode}_{corner}.tsv"
    out.unlink(missing_ok=True)
    spef = handoff / level / f"{level}_{corner}.spef"
    if not spef.is_file():
        raise CannotRun(f"{spef} is missing")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={flow_config(level)}", f"WORK_HOME={ROOT}/build/{level}{VARIANT}/flow",
               f"NUM_CORES={cores}", "run", f"RUN_SCRIPT={ROOT}/scripts/check_views_timing.tcl",
               f"LOG_DIR={work}", f"RUN_LOG_NAME_STEM={level}_{mode}_{corner}", f"CORNERS={corner}",
               f"VIEWS_CHECK_ODB={database(level)}", f"VIEWS_CHECK_SPEF={spef}",
               f"VIEWS_CHECK_SDC={ROOT}/constraints/{level}_{mode}.sdc", f"VIEWS_CHECK_OUT={out}"]
    status = run(command, work / f"{level}_{mode}_{corner}.out", dict(os.environ, FLOW_HOME=flow_home))
    if status != 0 or not out.is_file():
        raise CannotRun(f"the timing session of {level} {mode} {corner} failed, see {work}/{level}_{mode}_{corner}.log")
    ports, arcs, clocks, sinks = {}, {}, {}, []
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc" and len(fields) == 6:
            arcs[tuple(fields[1:5])] = float(fields[5])
        elif fields[0] == "clock" and len(fields) >= 3:
            clocks[fields[1]] = fields[2:]
        elif fields[0] == "sink" and len(fields) == 7:
            sinks.append((fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]))
        else:
            raise CannotRun(f"{out}:{number}: unparsed line")
    return ports, arcs, clocks, sinks


def insertion(clocks, sinks, macro_arcs):
    """min and max clock tree path of each clock port, with each macro's own tree."""
    found = {}
    for clock, rf, side, arrival, cell, pin in sinks:
        inner = macro_arcs.get(cell, {}).get((pin, "-", f"{side}_clock_tree_path", rf), 0.0)
        key = (clock, side, rf)
        value = arrival + inner
        if key not in found or (side == "max" and value > found[key]) or (side == "min" and value < found[key]):
            found[key] = value
    arcs = {}
    for (clock, side, rf), value in found.items():
        for port in clocks.get(clock, []):
            arcs[(port, "-", f"{side}_clock_tree_path", rf)] = value
    return arcs


def check_liberty(level, mode, corner, handoff, work, cores, report):
    name = f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"
    pins, view = liberty_cell(handoff / level / name)
    ports, measured, clocks, sinks = run_timing(level, mode, corner, handoff, work, cores)
    macro_arcs = {"swb_part": liberty_cell(results("swb_part") / f"swb_part_{corner}.lib")[1]} if level == "swb" else {}
    measured.update(insertion(clocks, sinks, macro_arcs))

    faults = []
    for port in sorted(set(ports) - set(pins)):
        faults.append(f"port {port} is not in {name}")
    for port in sorted(set(pins) - set(ports)):
        faults.append(f"pin {port} of {name} is no port of the database")
    for port in sorted(set(pins) & set(ports)):
        # the model gives the supply ports as inputs without arcs
        if pins[port] != ports[port] and not (pins[port] == "input" and ports[port] in ("power", "ground")):
            faults.append(f"{port} is {pins[port]} in {name} and {ports[port]} in the database")
    for key in sorted(set(measured) - set(view)):
        faults.append(f"{' '.join(key)} is timed in the database but has no arc in {name}")
    for key in sorted(set(view) - set(measured)):
        faults.append(f"{' '.join(key)} of {name} has no path in the database")
    worst = {}
    for key in sorted(set(view) & set(measured)):
        deviation = view[key] - measured[key]
        worst[key[2]] = max(worst.get(key[2], 0.0), abs(deviation))
        if abs(deviation) > TOLERANCE_NS:
            faults.append(f"{' '.join(key)} is {view[key]:.5f} ns in {name} and {measured[key]:.5f} ns "
                          f"in the database ({deviation:+.5f} ns)")
    summary = f"{len(view)} arcs, largest deviation " + ", ".join(
        f"{kind} {value * 1000:.3f} ps" for kind, value in sorted(worst.items()))
    report.item(level, f"liberty {mode} {corner}", faults, summary)


# netlist and parasitics

CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


def spef_capacitance(path):
    """Total net capacitance of a SPEF in its own unit."""
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if not nets:
        raise CannotRun(f"{path} holds no net")
    return total

def check_parasitics(level, handoff, work, cores, report):
    netlist = handoff / level / f"{level}.v"
    spefs = [handoff / level / f"{level}_{corner}.spef" for corner in CORNERS]
    for path in [netlist, *spefs]:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    # each corner's capacitance against the typical one, as sign-off scales it
    totals = {corner: spef_capacitance(path) for corner, path in zip(CORNERS, spefs)}
    scale_faults = [f"{level}_{corner}.spef holds {totals[corner] / totals['typ']:.4f} times the typical "
                    f"capacitance, expected {factor}"
                    for corner, factor in CAPACITANCE_SCALE.items()
                    if abs(totals[corner] / totals["typ"] - factor) > 0.001]
    report.item(level, "parasitics corners", scale_faults,
                ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in CORNERS))

    out = work / f"{level}_parasitics.tsv"
    out.unlink(missing_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={flow_config(level)}", f"WORK_HOME={ROOT}/build/{level}{VARIANT}/flow",
               f"NUM_CORES={cores}", "run", f"RUN_SCRIPT={ROOT}/scripts/check_views_parasitics.tcl",
               f"LOG_DIR={work}", f"RUN_LOG_NAME_STEM={level}_parasitics", "CORNERS=typ",
               f"VIEWS_CHECK_NETLIST={netlist}", f"VIEWS_CHECK_SPEFS={' '.join(map(str, spefs))}",
               f"VIEWS_CHECK_OUT={out}"]
    status = run(command, work / f"{level}_parasitics.out", dict(os.environ, FLOW_HOME=flow_home))
    if status != 0 or not out.is_file():
        raise CannotRun(f"the parasitics session of {level} failed, see {work}/{level}_parasitics.log")
    rows = [line.split("\t") for line in out.read_text().splitlines()]
    if sorted(row[0] for row in rows) != sorted(path.name for path in spefs) or any(len(row) != 5 for row in rows):
        raise CannotRun(f"{out}: expected one line for each of {[path.name for path in spefs]}")
    faults = [f"{name}: {missing} of {nets} nets without parasitics and {partial} with a part missing, "
              f"such as {example}" for name, nets, missing, partial, example in rows
              if int(missing) or int(partial)]
    report.item(level, "netlist and parasitics", faults,
                f"{rows[0][1]} nets of {netlist.name} annotated by each of {len(rows)} SPEF files")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, level, what, faults, summary):
        if faults:
            self.failed.append(f"{level} {what}")
            print(f"FAIL {level} {what}: {len(faults)} faults")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
        else:
            print(f"PASS {level} {what}: {summary}")
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_work/check_views")
    parser.add_argument("--only", choices=("lef", "liberty", "parasitics"), action="append")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--mode", choices=MODES, action="append")
    parser.add_argument("--corner", choices=CORNERS, action="append")
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--antenna", action="store_true", help="every signal pin of a LEF must carry antenna data")
    parser.add_argument("--variant", default="", help="read build/LEVEL_VARIANT, for an ECO's views")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="a database to hold the level's views to instead of its routed one")
    args = parser.parse_args()
    global VARIANT
    VARIANT = f"_{args.variant}" if args.variant else ""
    for item in args.odb:
        level, _, path = item.partition("=")
        DATABASES[level] = Path(path).resolve()
    parts = args.only or ["lef", "parasitics", "liberty"]
    levels = args.level or LEVELS
    args.work.mkdir(parents=True, exist_ok=True)

    report = Report()
    try:
        for level in levels:
            if "lef" in parts:
                check_lef(level, args.handoff, args.work, report, args.antenna)
            if "parasitics" in parts:
                check_parasitics(level, args.handoff, args.work, args.cores, report)
        if "liberty" in parts and "swb" in levels:
            for mode in args.mode or MODES:
                for corner in args.corner or CORNERS:
                    check_liberty("swb", mode, corner, args.handoff, args.work, args.cores, report)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK_VIEWS FAIL: cannot run: {error}")
        return 1
    if report.failed:
        print(f"CHECK_VIEWS FAIL: {', '.join(report.failed)}")
        return 1
    print(f"CHECK_VIEWS PASS, tolerance {TOLERANCE_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
