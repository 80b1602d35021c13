#!/usr/bin/env python3
"""Static IR drop and supply current density at 1.25 times peak power.

usage: power_margin.py PART_CONFIG [TOP_CONFIG] [--part-out DIR] [--top-out DIR]
"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

PEAK_MARGIN = 1.25
LEVEL_DROP_PCT = 0.8
TOTAL_DROP_PCT = 2.0
DENSITY_SHARE = 0.70

# the solver merges nodes that lie closer than 10 um, so a via's nodes may
# sit this far from its cuts
VIA_REACH_UM = 10.0
TILE_UM = 20.0

# cell pins merge with the rails, and the solver puts nodes on that metal
# off the rail. A node within half a row (3.78 um) of a rail is counted on
# the rail, at the rail's width.
PIN_REACH_UM = 1.89

DUMP = r"""
read_db $::env(MARGIN_ODB)
set block [ord::get_db_block]
set out [open $::env(MARGIN_SHAPES) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[corners $box] -] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set cut ""
      set cuts 0
      if {[$box getBlockVia] ne "NULL" && [$via hasParams]} {
        set params [$via getViaParams]
        set cut [[$params getCutLayer] getName]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      } else {
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            set cut [[$shape getTechLayer] getName]
            incr cuts
          }
        }
      }
      puts $out [join [list via $name $cut {*}[corners $box] $cuts] \t]
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[corners $box] "pin [$port getName]"] \t]
      }
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach shape [$term getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $out [join [list wire $name [$layer getName] {*}[corners $rect] \
        "pin [$inst getName]/[[$term getMTerm] getName]"] \t]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $out [join [list block [$inst getName] [[$inst getMaster] getName] {*}[corners [$inst getBBox]] -] \t]
}
puts $out [join [list die - - {*}[corners [$block getDieArea]] -] \t]
close $out
"""


class Failure(Exception):
    pass


def read_toml(path, seen=()):
    """The configuration with its included files, lists joined and tables merged."""
    if path in seen:
        raise Failure(f"{path} includes itself")
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    merged = {}
    includes = data.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_toml(ROOT / include, seen + (path,)))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def expand(text, variables):
    def replace(match):
        name = match[1]
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise Failure(f"${name} in {text} is not set")
    return re.sub(r"\$(\w+)", replace, text)


def read_lef_layers(path):
    """Routing and cut layers in stack order, with their DC current limits."""
    try:
        text = re.sub(r"#.*", "", Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read the technology LEF: {error}")
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        layers.append({"name": name, "kind": kind[1], "limit_ma": float(limit[1]) if limit else None})
    if not layers:
        raise Failure(f"no routing or cut layer in {path}")
    return layers


def sram_access_pj(lib_path):
    """Largest A_CLK energy of a single read or a single write, from the Liberty tables."""
    try:
        text = Path(lib_path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {lib_path}: {error}")
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not volts:
        raise Failure(f"{lib_path}: internal power is not in pF x V^2")
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise Failure(f"{lib_path}: no pin A_CLK")
    pin = group_body(text, start.end())
    groups = []
    for found in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin):
        body = group_body(pin, found.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        energy = [float(value) for value in re.findall(r"values\s*\(\s*\"?\s*([-\d.eE+]+)", body)]
        if not when or len(energy) != 2:
            raise Failure(f"{lib_path}: an A_CLK internal_power group lacks its condition or its two scalar values")
        groups.append((when[1], sum(energy)))
    if not groups:
        raise Failure(f"{lib_path}: A_CLK has no internal power")

    def holds(when, state):
        expression = re.sub(r"\bA_(MEN|WEN|REN)\b", lambda match: str(state[match[1]]), when)
        expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        if not re.fullmatch(r"[01()\s]*((and|or|not)[01()\s]*)*", expression):
            raise Failure(f"{lib_path}: cannot read the condition {when}")
        return eval(expression, {"__builtins__": {}})

    accesses = {"write": {"MEN": 1, "WEN": 1, "REN": 0}, "read": {"MEN": 1, "WEN": 0, "REN": 1}}
    energies = {kind: sum(energy for when, energy in groups if holds(when, state)) for kind, state in accesses.items()}
    kind = max(energies, key=energies.get)
    return energies[kind], kind, energies


def group_body(text, start):
    """Text from start up to the brace that closes the group opened just before it."""
    depth, end = 1, start
    while depth:
        if end == len(text):
            raise Failure("a Liberty group is not closed")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start:end - 1]


class Level:
    def __init__(self, config_path, out_dir, label):
        self.label = label
        self.config = read_toml(config_path)
        self.name = self.config.get("name", config_path.stem)
        self.out = Path(out_dir) if out_dir else ROOT / "build" / "signoff" / self.name
        self.variables = self.config.get("vars", {})
        self.faults = []

    # inputs

    def read_report(self):
        path = self.out / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"{self.label}: cannot read {path}: {error}")
        self.report = report
        checks = report.get("checks", {})
        for check in ("power", "ir"):
            if check not in checks:
                raise Failure(f"{self.label}: {path} has no {check} check; run signoff with --only power,ir")
            if checks[check].get("status") == "error":
                text = "; ".join(item.get("text", "") for item in checks[check].get("items", []))
                raise Failure(f"{self.label}: the {check} check could not run: {text}")

        def figure(check, name):
            value = checks[check].get("figures", {}).get(name, {}).get("value")
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise Failure(f"{self.label}: {path} has no figure {name}")
            return float(value)

        self.power_mw = figure("power", "power_mw")
        self.drop_mv_reported = figure("ir", "ir_drop_mv")
        self.drop_pct_reported = figure("ir", "ir_drop_pct")
        if self.power_mw <= 0 or self.drop_pct_reported <= 0:
            raise Failure(f"{self.label}: power_mw and ir_drop_pct must be above zero")
        self.supply_v = self.drop_mv_reported / self.drop_pct_reported / 10.0
        if not 0.5 < self.supply_v < 5.0:
            raise Failure(f"{self.label}: ir_drop_mv and ir_drop_pct give a supply of {self.supply_v:.3g} V")

    def read_instances(self):
        path = self.out / "power" / "instances.tsv"
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
        except OSError as error:
            raise Failure(f"{self.label}: cannot read {path}: {error}")
        if not rows or "total_w" not in rows[0] or "cell" not in rows[0]:
            raise Failure(f"{self.label}: {path} has no instance, cell and total_w columns")
        self.instances = {}
        for row in rows:
            try:
                self.instances[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (TypeError, ValueError):
                raise Failure(f"{self.label}: {path}: cannot read the power of {row.get('instance')}")

    def design(self):
        path = ROOT / expand(self.config.get("design", ""), self.variables)
        try:
            return json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"{self.label}: cannot read the design file {path}: {error}")

    def odb(self):
        exported = self.out / "layout" / "final.odb"
        if exported.exists():
            return exported
        given = self.config.get("files", {}).get("odb")
        if not given:
            raise Failure(f"{self.label}: no layout: neither {exported} nor files.odb")
        path = ROOT / expand(given, self.variables)
        if not path.exists():
            raise Failure(f"{self.label}: the layout {path} does not exist")
        return path

    # peak power

    def find_peak(self, part=None):
        """Sign-off power with every SRAM at one access each cycle and each partition at its own peak."""
        design = self.design()
        clocks = design.get("clocks") or []
        if not clocks or not isinstance(clocks[0].get("period_ns"), (int, float)):
            raise Failure(f"{self.label}: the design file gives no clock period")
        clock, period = clocks[0]["port"], float(clocks[0]["period_ns"])
        added = dict(self.config.get("power", {}).get("macro_mw", {}))
        kit_libs = KIT / "lib"
        shortfall = 0.0
        self.charges = []
        self.srams = []
        self.hardened = None
        cells = sorted({cell for cell, _ in self.instances.values()})
        for cell in cells:
            copies = [(name, milliwatts) for name, (master, milliwatts) in self.instances.items() if master == cell]
            if cell.startswith("RM_IHPSG13_1P_"):
                libs = sorted(kit_libs.glob(f"{cell}_typ_*.lib"))
                if len(libs) != 1:
                    raise Failure(f"{self.label}: no single typical Liberty file for {cell} in {kit_libs}")
                energy, kind, energies = sram_access_pj(libs[0])
                need = energy / period
                extra = float(added.get(cell, 0.0))
                self.srams.append({"cell": cell, "copies": copies, "kind": kind, "energies": energies,
                                   "lib": libs[0].name, "need_mw": need, "added_mw": extra})
                self.charges.append(f"{cell}: {len(copies)} copies; a {kind} takes {energy:.4g} pJ on {libs[0].name} "
                                    f"(read {energies['read']:.4g} pJ), {need:.4g} mW at {clock} {period:g} ns; "
                                    f"workload {min(w for _, w in copies):.4g} to {max(w for _, w in copies):.4g} mW "
                                    f"plus macro_mw {extra:g}")
            elif part is not None and cell == part.top:
                need = part.peak_mw
                extra = float(added.get(cell, part.power_mw))
                self.hardened = {"cell": cell, "copies": copies, "peak_mw": need, "added_mw": extra}
                self.charges.append(f"{cell}: {len(copies)} copies at {part.peak_mw:.4g} mW peak, "
                                    f"counted with {extra:.4g} mW")
            else:
                continue
            for name, milliwatts in copies:
                missing = need - (milliwatts + extra)
                if missing > 1e-6 * need:
                    shortfall += missing
            least = min(milliwatts for _, milliwatts in copies)
            if need - (least + extra) > 1e-6 * need:
                self.faults.append(f"sign-off's power is below peak power: power.macro_mw.{cell} "
                                   f"needs at least {need - least:.4g} mW (now {extra:g})")
        self.top = design.get("top")
        self.clock, self.period_ns = clock, period
        self.peak_mw = self.power_mw + shortfall
        self.peak_ratio = self.peak_mw / self.power_mw
        self.factor = PEAK_MARGIN * self.peak_ratio

    # ir drop

    def read_drops(self):
        folder = self.out / "ir"
        self.nets = sorted(path.name[:-len(".voltage.csv")] for path in folder.glob("*.voltage.csv"))
        if not self.nets:
            raise Failure(f"{self.label}: no voltage file in {folder}")
        self.drops = {}
        self.points = {}
        self.terminals = set()
        for net in self.nets:
            path = folder / f"{net}.voltage.csv"
            worst = None
            with open(path) as stream:
                reader = csv.DictReader(stream)
                wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
                if not reader.fieldnames or not wanted <= set(reader.fieldnames):
                    raise Failure(f"{self.label}: {path} lacks the columns {', '.join(sorted(wanted))}")
                rows = list(reader)
            if not rows:
                raise Failure(f"{self.label}: {path} is empty")
            try:
                volts = [float(row["Voltage"]) for row in rows]
            except ValueError:
                raise Failure(f"{self.label}: {path} holds a voltage that is not a number")
            power = sum(volts) / len(volts) > self.supply_v / 2
            drops = [(self.supply_v - value) if power else value for value in volts]
            for row, drop in zip(rows, drops):
                self.terminals.add((row["Layer"], row["X location"], row["Y location"]))
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
            self.drops[net] = {"mv": worst[0] * 1e3, "at": worst[1]["Instance"].replace("\\", ""),
                               "xy": (worst[1]["X location"], worst[1]["Y location"])}
            # the file gives volts to 1 uV, so several terminals may share the worst drop
            self.drops[net]["tied"] = [row for row, drop in zip(rows, drops) if drop >= worst[0] - 0.5e-6]
            try:
                self.points[net] = [(float(row["X location"]), float(row["Y location"]), drop, row["Instance"])
                                    for row, drop in zip(rows, drops)]
            except ValueError:
                raise Failure(f"{self.label}: {path} holds a location that is not a number")
        # every terminal counts here, fill and tie cells too, so the files may show a little
        # more than the report. Less would mean that they are not the report's.
        largest = max(drop["mv"] for drop in self.drops.values())
        if largest < self.drop_mv_reported - max(0.01, 0.01 * self.drop_mv_reported):
            raise Failure(f"{self.label}: the voltage files give {largest:.4g} mV, report.json "
                          f"{self.drop_mv_reported:.4g} mV")

    # current density

    def read_shapes(self, threads=4):
        with tempfile.TemporaryDirectory() as scratch:
            shapes = Path(scratch) / "shapes.tsv"
            script = Path(scratch) / "dump.tcl"
            script.write_text(DUMP)
            env = dict(os.environ, MARGIN_ODB=str(self.odb()), MARGIN_SHAPES=str(shapes), TMPDIR="/tmp")
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                    env=env, capture_output=True, text=True)
            if result.returncode or not shapes.exists():
                raise Failure(f"{self.label}: openroad could not read {self.odb()}: "
                              f"{(result.stdout + result.stderr).strip()[-400:]}")
            lines = [line.split("\t") for line in shapes.read_text().splitlines()]
        if not lines or lines[0][0] != "dbu":
            raise Failure(f"{self.label}: the shape dump of {self.odb()} is empty")
        self.dbu = int(lines[0][1])
        self.wires, self.vias = {}, {}
        self.blocks, self.die = [], None
        for fields in lines[1:]:
            kind, net, layer = fields[:3]
            box = tuple(int(value) for value in fields[3:7])
            if kind == "wire":
                self.wires.setdefault(net, []).append((layer, box, fields[7]))
            elif kind == "via":
                self.vias.setdefault(net, []).append((layer, box, int(fields[7])))
            elif kind == "block":
                self.blocks.append((net.replace("\\", ""), layer, box))
            elif kind == "die":
                self.die = box
            else:
                raise Failure(f"{self.label}: the shape dump of {self.odb()} holds an unknown line {fields}")

    def check_currents(self, layers):
        order = [layer["name"] for layer in layers]
        kinds = {layer["name"]: layer["kind"] for layer in layers}
        limits = {layer["name"]: layer["limit_ma"] for layer in layers}
        routing = [name for name in order if kinds[name] == "ROUTING"]
        cut_between = {}
        for lower, upper in zip(routing, routing[1:]):
            between = [name for name in order[order.index(lower) + 1:order.index(upper)] if kinds[name] == "CUT"]
            if len(between) == 1:
                cut_between[frozenset((lower, upper))] = between[0]
        tile = int(TILE_UM * self.dbu)
        reach = int(VIA_REACH_UM * self.dbu)
        self.straps, self.cuts = [], []
        self.terminal_links, self.terminal_ma = 0, 0.0
        for net in self.nets:
            path = self.out / "ir" / f"{net}.current.csv"
            wire_index, via_index = {}, {}
            for number, (layer, box, owner) in enumerate(self.wires.get(net, [])):
                for key in tiles(box, 0, tile):
                    wire_index.setdefault((layer,) + key, []).append(number)
            for number, (layer, box, cuts) in enumerate(self.vias.get(net, [])):
                for key in tiles(box, reach, tile):
                    via_index.setdefault((layer,) + key, []).append(number)
            via_rows = {}
            unmatched = []
            try:
                stream = open(path)
            except OSError as error:
                raise Failure(f"{self.label}: cannot read {path}: {error}")
            with stream:
                reader = csv.reader(stream)
                header = next(reader, None)
                if not header or len(header) != 7 or "Current" not in header[6]:
                    raise Failure(f"{self.label}: {path} does not have the seven columns of node pairs and current")
                count = 0
                for row in reader:
                    count += 1
                    try:
                        first = (row[0], round(float(row[1]) * self.dbu), round(float(row[2]) * self.dbu))
                        second = (row[3], round(float(row[4]) * self.dbu), round(float(row[5]) * self.dbu))
                        amperes = abs(float(row[6]))
                    except (IndexError, ValueError):
                        raise Failure(f"{self.label}: {path} line {count + 1} cannot be read: {row}")
                    milliamps = amperes * 1e3 * self.factor
                    if first[0] == second[0]:
                        width = self.strap_width(net, first, second, wire_index, tile)
                        if width:
                            width_um, owner = width
                            self.straps.append((milliamps / width_um / (DENSITY_SHARE * self.limit(limits, first[0])),
                                                net, first, second, width_um, milliamps, owner))
                            continue
                    else:
                        cut = cut_between.get(frozenset((first[0], second[0])))
                        via = cut and self.nearest_via(net, cut, first, second, via_index, tile, reach)
                        if via is not None:
                            via_rows.setdefault(via, []).append(milliamps)
                            continue
                    if (row[0], row[1], row[2]) in self.terminals or (row[3], row[4], row[5]) in self.terminals:
                        self.terminal_links += 1
                        self.terminal_ma = max(self.terminal_ma, milliamps)
                        continue
                    unmatched.append(row)
                if not count:
                    raise Failure(f"{self.label}: {path} has no rows")
            if unmatched:
                raise Failure(f"{self.label}: {len(unmatched)} rows of {path} lie on no supply wire, via or "
                              f"instance terminal of {self.odb().name}, for example {','.join(unmatched[0])}")
            for number, currents in via_rows.items():
                layer, box, cuts = self.vias[net][number]
                if cuts < 1:
                    raise Failure(f"{self.label}: a via of {net} on {layer} at {box} has no cuts")
                # a via wider than the node pitch is split into groups of cuts, so the heaviest
                # group stands for every group
                per_cut = max(currents) * len(currents) / cuts
                self.cuts.append((per_cut / (DENSITY_SHARE * self.limit(limits, layer)), net, layer, box, cuts,
                                  len(currents), per_cut, sum(currents)))

    def limit(self, limits, layer):
        if not limits.get(layer):
            raise Failure(f"{self.label}: the technology LEF gives no DCCURRENTDENSITY for {layer}")
        return limits[layer]

    def strap_width(self, net, first, second, index, tile):
        """Width of the widest supply shape that holds both nodes, else the narrower end's."""
        near = int(PIN_REACH_UM * self.dbu)

        def holding(point):
            layer, x, y = point
            found = {}
            for i in (x - near) // tile, x // tile, (x + near) // tile:
                for j in (y - near) // tile, y // tile, (y + near) // tile:
                    for number in index.get((layer, i, j), []):
                        box = self.wires[net][number][1]
                        found[number] = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
            inside = [number for number, distance in found.items() if distance == 0]
            return inside or [number for number, distance in found.items() if distance <= near]

        def across(number):
            box = self.wires[net][number][1]
            return min(box[2] - box[0], box[3] - box[1]) / self.dbu

        at_first, at_second = holding(first), holding(second)
        if not at_first or not at_second or first[1:] == second[1:]:
            return None
        both = set(at_first) & set(at_second)
        if both:
            best = max(both, key=across)
            return across(best), self.wires[net][best][2]
        ends = [max(numbers, key=across) for numbers in (at_first, at_second)]
        best = min(ends, key=across)
        return across(best), self.wires[net][best][2]

    def nearest_via(self, net, cut, first, second, index, tile, reach):
        x, y = (first[1] + second[1]) // 2, (first[2] + second[2]) // 2
        best = None
        for number in index.get((cut, x // tile, y // tile), []):
            box = self.vias[net][number][1]
            distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, number)
        return best and best[1]


def tiles(box, grow, tile):
    for i in range((box[0] - grow) // tile, (box[2] + grow) // tile + 1):
        for j in range((box[1] - grow) // tile, (box[3] + grow) // tile + 1):
            yield (i, j)


def strap_place(strap, dbu):
    owner = "" if strap[6] == "-" else f" ({strap[6]})"
    return (f"{strap[1]} {strap[4]:.2f} um wide{owner}, ({strap[2][1] / dbu:.2f}, {strap[2][2] / dbu:.2f}) "
            f"to ({strap[3][1] / dbu:.2f}, {strap[3][2] / dbu:.2f})")


def via_place(cut, dbu):
    box = cut[3]
    return f"{cut[1]} {cut[4]} cuts at ({(box[0] + box[2]) / 2 / dbu:.2f}, {(box[1] + box[3]) / 2 / dbu:.2f})"


def report_level(level, layers):
    limits = {layer["name"]: layer["limit_ma"] for layer in layers}
    print(f"{level.label} ({level.name}, {level.out})")
    print(f"  sign-off power {level.power_mw:.4g} mW, peak power {level.peak_mw:.4g} mW, "
          f"scale to 1.25 x peak {level.factor:.4f}")
    for line in level.charges:
        print(f"  {line}")
    print(f"  supply {level.supply_v:.4g} V; drop at sign-off power, at peak, at 1.25 x peak:")
    for net, drop in level.drops.items():
        peak = drop["mv"] * level.peak_ratio
        print(f"    {net:<6} {drop['mv']:7.3f} mV {peak:7.3f} mV ({100 * peak / 1e3 / level.supply_v:.3f}%) "
              f"{drop['mv'] * level.factor:7.3f} mV  at {drop['at']} ({drop['xy'][0]}, {drop['xy'][1]})")
        if 100 * peak / 1e3 / level.supply_v > LEVEL_DROP_PCT:
            level.faults.append(f"{net} drops {100 * peak / 1e3 / level.supply_v:.3f}% at peak power, "
                                f"over {LEVEL_DROP_PCT}%")
    print(f"  current at 1.25 x peak against {DENSITY_SHARE:.0%} of DCCURRENTDENSITY:")
    print(f"    {'layer':<10} {'worst':>9} {'limit':>9} {'use':>7}  place")
    for name in [layer["name"] for layer in layers]:
        straps = [strap for strap in level.straps if strap[2][0] == name]
        cuts = [cut for cut in level.cuts if cut[2] == name]
        if straps:
            worst = max(straps)
            print(f"    {name:<10} {worst[5] / worst[4]:7.4f} mA/um  {DENSITY_SHARE * limits[name]:7.3f} mA/um "
                  f"{100 * worst[0]:6.1f}%  {strap_place(worst, level.dbu)}")
        if cuts:
            worst = max(cuts)
            print(f"    {name:<10} {worst[6]:7.4f} mA/cut {DENSITY_SHARE * limits[name]:6.3f} mA/cut "
                  f"{100 * worst[0]:6.1f}%  {via_place(worst, level.dbu)}")
    strap, cut = max(level.straps, default=None), max(level.cuts, default=None)
    if strap is None or cut is None:
        raise Failure(f"{level.label}: the current files hold no strap or no via")
    print(f"  worst strap: {strap[2][0]} {strap_place(strap, level.dbu)}, {strap[5]:.4g} mA, "
          f"{100 * strap[0]:.1f}% of the allowed density")
    print(f"  worst via: {cut[2]} {via_place(cut, level.dbu)}, {cut[7]:.4g} mA over {cut[5]} node pairs, "
          f"{cut[6]:.4g} mA a cut, {100 * cut[0]:.1f}% of the allowed current")
    print(f"  {len(level.straps)} strap segments and {len(level.cuts)} vias judged; {level.terminal_links} "
          f"instance terminal links left out (largest {level.terminal_ma:.3g} mA)")
    if strap[0] > 1 or cut[0] > 1:
        level.faults.append("current density over the limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("part_config", type=Path)
    parser.add_argument("top_config", type=Path, nargs="?")
    parser.add_argument("--part-out", help="sign-off output of the partition")
    parser.add_argument("--top-out", help="sign-off output of the top")
    parser.add_argument("--lef", default=KIT / "lef" / "sg13g2_tech.lef")
    args = parser.parse_args()

    faults = []
    try:
        layers = read_lef_layers(args.lef)
        levels = [Level(args.part_config, args.part_out, "partition")]
        if args.top_config:
            levels.append(Level(args.top_config, args.top_out, "top"))
        part = None
        for level in levels:
            level.read_report()
            level.read_instances()
            level.find_peak(part)
            level.read_drops()
            level.read_shapes()
            level.check_currents(layers)
            report_level(level, layers)
            faults += [f"{level.label}: {fault}" for fault in level.faults]
            part = level
    except Failure as error:
        print(f"power margin: {error}")
        print("POWER MARGIN FAIL")
        return 1

    if len(levels) < 2:
        faults.append("the top level was not given, so the sum of the drops is not judged")
    else:
        part, top = levels
        print(f"both levels at 1.25 x peak, against {TOTAL_DROP_PCT}% of {part.supply_v:g} V:")
        for net in part.drops:
            if net not in top.drops:
                faults.append(f"{net} has no drop at the top")
                continue
            total = part.drops[net]["mv"] * part.factor + top.drops[net]["mv"] * top.factor
            share = 100 * total / 1e3 / part.supply_v
            print(f"  {net:<6} {part.drops[net]['mv'] * part.factor:.3f} + {top.drops[net]['mv'] * top.factor:.3f} "
                  f"= {total:.3f} mV ({share:.3f}%)")
            if share > TOTAL_DROP_PCT:
                faults.append(f"{net} drops {share:.3f}% over both levels, over {TOTAL_DROP_PCT}%")

    for fault in faults:
        print(f"fault: {fault}")
    print("POWER MARGIN FAIL" if faults else "POWER MARGIN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
