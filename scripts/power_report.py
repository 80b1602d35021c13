#!/usr/bin/env python3
"""Write the IR drop and electromigration page of both levels at 1.25 times peak power."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

from power_margin import (DENSITY_SHARE, KIT, LEVEL_DROP_PCT, PEAK_MARGIN, ROOT, TOTAL_DROP_PCT, VIA_REACH_UM,
                          Failure, Level, read_lef_layers, sram_access_pj)

# an item this close to a tap is named by it
TAP_REACH_UM = 200.0

GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "m": ["00000", "11110", "10101", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
}

# viridis at 0, 1/4, 1/2, 3/4 and 1
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)


def words(number):
    names = "no one two three four five six seven eight nine ten".split()
    return names[number] if number < len(names) else f"{number:,}"


def is_sram(master):
    return master.startswith("RM_IHPSG13_1P_")


# provenance

def read_runs(path, names):
    """Commit of each named run, from the table of runs."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    rows = []
    for line in text.splitlines():
        first = re.match(r"\s*\* - ?(.*)", line)
        more = re.match(r"\s+- ?(.*)", line)
        if first:
            rows.append([first[1].strip()])
        elif more and rows:
            rows[-1].append(more[1].strip())
    if not rows or "run" not in rows[0] or "commit" not in rows[0]:
        raise Failure(f"{path} has no table with the columns run and commit")
    run_column, commit_column = rows[0].index("run"), rows[0].index("commit")
    commits = {}
    for name in names:
        found = [row for row in rows[1:] if len(row) == len(rows[0]) and row[run_column] == name]
        if len(found) != 1:
            raise Failure(f"{path} has no single row for run {name}")
        commit = found[0][commit_column]
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            raise Failure(f"run {name} has no commit in {path} (\"{commit}\")")
        known = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
        if known.returncode:
            raise Failure(f"the commit {commit} of run {name} is not in the repository")
        commits[name] = commit
    return commits


def check_recorded(level, run, path):
    """The run folder must hold the figures that the run's record wrote."""
    try:
        with open(path) as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("name") == level.name]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path} records no figure of {level.name}")
    figures = level.report.get("figures", {})
    for row in rows:
        try:
            recorded = float(row["value"])
        except (TypeError, ValueError):
            raise Failure(f"{path}: cannot read the figure {row.get('figure')} of {level.name}")
        value = figures.get(row["figure"])
        if not isinstance(value, (int, float)) or not math.isclose(value, recorded, rel_tol=1e-5, abs_tol=1e-6):
            raise Failure(f"{level.label}: {level.out} does not hold run {run}: {row['figure']} is {value} there "
                          f"and {recorded:g} in {path}")


# sign-off report

def read_workload(level):
    power = level.report["checks"]["power"]
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    found = total and re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", total[0])
    if not found:
        raise Failure(f"{level.label}: the power check's total item is missing or cannot be read")
    figures = {}
    for name in ("workload_ns", "macro_power_mw"):
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{level.label}: report.json has no figure {name}")
        figures[name] = float(value)
    level.workload = {"run": found[1], "mode": found[2], "corner": found[3], **figures,
                      "notes": power.get("notes", [])}


def read_feeds(level):
    feeds = {}
    for note in level.report["checks"]["ir"].get("notes", []):
        for net, pins, layer, points in re.findall(
                r"(\w+) (?:over its (\d+) pin shapes on (\w+)|at the (\d+) points of power\.sources)", note):
            taps = level.config.get("power", {}).get("sources", {}).get(net, [])
            tap_layers = " and ".join(sorted({str(tap[0]) for tap in taps}))
            feeds[net] = f"{pins} {layer} pin shapes" if pins else f"{words(int(points))} {tap_layers} taps"
    missing = [net for net in level.nets if net not in feeds]
    if missing:
        raise Failure(f"{level.label}: the ir check's notes do not say where {', '.join(missing)} is fed")
    level.feeds = feeds


def read_rail_power(level):
    """Power that the solver spread over each rail, from its own log."""
    level.rails = {}
    for net in level.nets:
        path = level.out / "ir" / f"{net}.log"
        try:
            text = path.read_text()
        except OSError as error:
            raise Failure(f"{level.label}: cannot read {path}: {error}")
        watts = re.search(r"Total power\s*:\s*([-\d.eE+]+)\s*W", text)
        volts = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)\s*V", text)
        if not watts or not volts:
            raise Failure(f"{level.label}: {path} gives no total power or supply voltage")
        milliwatts = float(watts[1]) * 1e3
        # the log prints three digits
        if abs(milliwatts - level.power_mw) > 0.01 * level.power_mw:
            raise Failure(f"{level.label}: {net} was solved at {milliwatts:.4g} mW, sign-off power is "
                          f"{level.power_mw:.4g} mW")
        # a ground rail is solved at 0 V
        if min(abs(float(volts[1]) - level.supply_v), abs(float(volts[1]))) > 1e-3:
            raise Failure(f"{level.label}: {net} was solved at {volts[1]} V, report.json gives {level.supply_v:.4g} V")
        level.rails[net] = milliwatts


# supply taps

def read_tap_currents(level):
    """Current that enters at each tap, summed over the grid's branches that leave its square."""
    level.taps = {}
    if not level.hardened:
        return
    for net in level.nets:
        script = level.out / "ir" / f"{net}.tcl"
        try:
            text = script.read_text()
        except OSError as error:
            raise Failure(f"{level.label}: cannot read {script}: {error}")
        listing = re.search(r"set ::so::sources \[list (.*)\]$", text, re.M)
        boxes = listing and re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', listing[1])
        expected = level.config.get("power", {}).get("sources", {}).get(net, [])
        if not boxes or len(boxes) != len(expected):
            raise Failure(f"{level.label}: {script} does not list the {len(expected)} taps of {net}")
        squares = [(layer, *(int(value) / 1000 for value in corners)) for layer, *corners in boxes]

        def inside(layer, x, y, square):
            return layer == square[0] and square[1] <= x <= square[3] and square[2] <= y <= square[4]

        currents = [0.0] * len(squares)
        path = level.out / "ir" / f"{net}.current.csv"
        try:
            stream = open(path)
        except OSError as error:
            raise Failure(f"{level.label}: cannot read {path}: {error}")
        with stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                try:
                    first = (row[0], float(row[1]), float(row[2]))
                    second = (row[3], float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise Failure(f"{level.label}: {path} has a row that cannot be read: {row}")
                for number, square in enumerate(squares):
                    if inside(*first, square) != inside(*second, square):
                        currents[number] += amperes
        total_ma = 1e3 * sum(currents)
        expected_ma = level.power_mw / level.supply_v
        # every ampere of the rail enters at a tap
        if abs(total_ma - expected_ma) > 0.01 * expected_ma:
            raise Failure(f"{level.label}: the taps of {net} carry {total_ma:.1f} mA, the rail {expected_ma:.1f} mA")
        level.taps[net] = [((square[1] + square[3]) / 2, (square[2] + square[4]) / 2, square[0], 1e3 * current)
                           for square, current in zip(squares, currents)]


# places

def block_at(level, x, y):
    for name, master, box in level.blocks:
        if box[0] <= x * level.dbu <= box[2] and box[1] <= y * level.dbu <= box[3]:
            return name, master
    return None


def nearest_tap(level, x, y, rail=None):
    sources = level.config.get("power", {}).get("sources", {})
    taps = [(math.hypot(x - tap[1], y - tap[2]), tap[1], tap[2], net) for net, net_taps in sorted(sources.items())
            for tap in net_taps if rail in (None, net)]
    return min(taps, default=None)


def place(level, x, y, rail=None):
    """Where a point lies, with the nearest tap of its rail if given, else a tap of either rail close by."""
    block = block_at(level, x, y)
    if block:
        parts = [f"over {'SRAM' if is_sram(block[1]) else 'partition'} ``{block[0]}``"]
    else:
        parts = ["top's own cells" if level.hardened else "logic area"]
    tap = nearest_tap(level, x, y, rail)
    if tap and (rail or tap[0] < TAP_REACH_UM):
        parts.append(f"{tap[0]:,.0f} um from the {tap[3]} tap at ({tap[1]:g}, {tap[2]:g})")
    return f"({x:.2f}, {y:.2f}), {', '.join(parts)}"


def abstract_note(level, x, y, instance=None):
    """Which abstract a figure at this place rests on, if any."""
    masters = {name: master for name, master, _ in level.blocks}
    if instance in masters:
        return f"estimate, {'SRAM' if is_sram(masters[instance]) else 'partition'} abstract"
    block = block_at(level, x, y)
    if block and is_sram(block[1]):
        return "estimate, SRAM abstract"
    return ""


# current density

def strap_row(level, strap, limits):
    share, net, first, second, width, milliamps, owner = strap
    x, y = (first[1] + second[1]) / 2 / level.dbu, (first[2] + second[2]) / 2 / level.dbu
    layer = first[0]
    if owner.startswith("pin "):
        pin = owner[4:].rstrip("!")
        item = f"{net} pin of ``{pin.split('/')[0]}``" if "/" in pin else f"{net} pin"
        instance = pin.split("/")[0]
    else:
        item, instance = f"{net} {'rail' if layer == 'Metal1' else 'strap'}", None
    note = abstract_note(level, x, y, instance)
    if owner.startswith("pin ") and "/" not in owner and not level.config.get("power", {}).get("sources"):
        note = "pins are this run's ideal sources"
    return {"layer": layer, "limit": f"{limits[layer]:g} mA/um", "item": item, "place": place(level, x, y),
            "size": f"{width:.2f} um", "current": f"{milliamps:.4f}", "share": share * DENSITY_SHARE,
            "note": note, "level": level}


def via_row(level, via, limits):
    share, net, layer, box, cuts, pairs, per_cut, total = via
    x, y = (box[0] + box[2]) / 2 / level.dbu, (box[1] + box[3]) / 2 / level.dbu
    return {"layer": layer, "limit": f"{limits[layer]:g} mA/cut", "item": f"{net} via",
            "place": place(level, x, y), "size": f"{cuts} cuts",
            "current": f"{total:.4f} ({per_cut:.4f} a cut)", "share": share * DENSITY_SHARE,
            "note": abstract_note(level, x, y), "level": level}


def density_rows(level, layers):
    limits = {layer["name"]: layer["limit_ma"] for layer in layers}
    rows = []
    # the contact layer below Metal1 belongs to the cells
    first = next(number for number, layer in enumerate(layers) if layer["kind"] == "ROUTING")
    for layer in layers[first:]:
        name = layer["name"]
        if layer["kind"] == "ROUTING":
            items = [strap for strap in level.straps if strap[2][0] == name]
            rows.append(strap_row(level, max(items), limits) if items else None)
        else:
            items = [via for via in level.cuts if via[2] == name]
            rows.append(via_row(level, max(items), limits) if items else None)
        if rows[-1] is None:
            rows[-1] = {"layer": name, "limit": "", "place": "", "size": "",
                        "item": "no supply wire" if layer["kind"] == "ROUTING" else "no supply via",
                        "current": "", "share": None, "note": "", "level": level}
    return rows


# picture

def colour(values):
    values = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(values.astype(int), len(COLOURS) - 2)
    part = (values - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[low + 1] * part).round().astype(numpy.uint8)


def draw_text(image, x, y, text, size=2):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += (len(glyph[0]) + 1) * size
    return x


def write_png(path, image):
    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + (zlib.crc32(kind + data) & 0xFFFFFFFF).to_bytes(4, "big"))
    height, width, _ = image.shape
    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def drop_picture(level, net, path, width=640):
    """Drop at 1.25 times peak power, each abstract in the colour of its own terminals."""
    if level.die is None:
        raise Failure(f"{level.label}: the shape dump gives no die area")
    x0, y0, x1, y1 = (value / level.dbu for value in level.die)
    margin = 16
    scale = (width - 2 * margin) / (x1 - x0)
    map_height = math.ceil((y1 - y0) * scale)
    height = map_height + 2 * margin + 36
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    points = level.points[net]
    to_mv = level.factor * 1e3
    span = math.ceil(max(point[2] for point in points) * to_mv)

    def column(x):
        return numpy.clip(margin + ((x - x0) * scale).astype(int), margin, width - margin - 1)

    def row(y):
        return numpy.clip(margin + map_height - 1 - ((y - y0) * scale).astype(int), margin, margin + map_height - 1)

    # abstracts
    names = {name for name, _, _ in level.blocks}
    own = {}
    for x, y, drop, instance in points:
        instance = instance.replace("\\", "")
        if instance in names:
            own[instance] = max(own.get(instance, 0.0), drop)
    for name, master, box in sorted(level.blocks, key=lambda block: not is_sram(block[1])):
        if name not in own:
            raise Failure(f"{level.label}: {net} has no terminal of {name}")
        left, right = column(numpy.array([box[0], box[2]]) / level.dbu)
        top, bottom = row(numpy.array([box[3], box[1]]) / level.dbu)
        image[top:bottom + 1, left:right + 1] = colour(numpy.array(own[name] * to_mv / span))
        image[top:bottom + 1, [left, right]] = 90
        image[[top, bottom], left:right + 1] = 90

    # cells, the worst in each pixel
    cells = numpy.array([(x, y, drop) for x, y, drop, instance in points if instance.replace("\\", "") not in names])
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (row(cells[:, 1]), column(cells[:, 0])), cells[:, 2] * to_mv)
    image[grid >= 0] = colour(grid[grid >= 0] / span)

    # taps
    for _, x, y in level.config.get("power", {}).get("sources", {}).get(net, []):
        across, down = int(column(numpy.array(x))), int(row(numpy.array(y)))
        image[max(down - 4, 0):down + 5, max(across - 4, 0):across + 5] = 0
        image[max(down - 2, 0):down + 3, max(across - 2, 0):across + 3] = 255

    # scale in mV
    bar_top = margin + map_height + 10
    bar = numpy.linspace(0.0, 1.0, width - 2 * margin - 40)
    image[bar_top:bar_top + 10, margin:margin + len(bar)] = colour(bar)[None, :, :]
    step = 1 if span <= 10 else 2 if span <= 20 else 5
    for tick in range(0, span + 1, step):
        across = margin + round(tick / span * (len(bar) - 1))
        image[bar_top + 10:bar_top + 13, across] = 0
        draw_text(image, max(across - 2, 0), bar_top + 15, str(tick))
    draw_text(image, margin + len(bar) + 10, bar_top, "mV")
    write_png(path, image)
    return span


# page

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + rows:
        for number, cell in enumerate(cells):
            lines.append(f"   {'* -' if number == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def percent(value, digits=1):
    return f"{100 * value:.{digits}f}%"


def worst_terminal(level, net):
    """Of the terminals at the worst drop, the one that draws most."""
    tied = level.drops[net]["tied"]
    row = max(tied, key=lambda row: level.instances.get(row["Instance"].replace("\\", ""), ("", 0.0))[1])
    instance = row["Instance"].replace("\\", "")
    cell = level.instances.get(instance, ("no power row", 0.0))[0]
    return instance, cell, row["Layer"], float(row["X location"]), float(row["Y location"])


def write_page(path, levels, runs, commits, layers, picture, span):
    part, top = levels
    supply = part.supply_v
    lines = []

    def say(*text):
        lines.extend(text)

    run_names = [f"{run} of the {level.label} (``{level.name}``, commit {commits[run]})"
                 for level, run in zip(levels, runs)]
    say("IR drop and electromigration", "============================", "",
        f"Generated by ``make power-report`` from the sign-off runs {run_names[0]} and {run_names[1]}.", "")

    say(f"Moleson-SWB has one supply, VDD and VSS, with VDDARRAY joined to VDD. The top ``{top.name}`` is fed at "
        f"{top.feeds['VDD']} a rail, at the five outer corners of its L and at its inside corner, and each of its four partitions ``{part.name}`` at its own "
        f"{part.feeds['VDD']} a rail. Both levels are solved by the sign-off command's static IR check on the "
        "final layout, with ideal sources, and the top sees each partition and each SRAM as its abstract. The "
        f"drops of the two levels add, so the limit of {TOTAL_DROP_PCT:g}% of the supply a rail at "
        f"{PEAK_MARGIN:g} times peak power is shared equally, {LEVEL_DROP_PCT:g}% a level at peak power. Current density on every supply wire and "
        f"via must stay under {DENSITY_SHARE:.0%} of its layer's DC limit (``DCCURRENTDENSITY AVERAGE`` in the "
        f"technology LEF) at {PEAK_MARGIN:g} times peak power.", "")
    say("The grid is a resistive network whose loads are fixed currents, so each run's drops and currents are "
        f"scaled from sign-off power to {PEAK_MARGIN:g} times peak power by the ratio of the two powers.", "")

    # peak power
    workload = top.workload
    access = max(top.srams + part.srams, key=lambda sram: sram["need_mw"])["kind"]
    say("Peak power", "----------", "")
    say(f"Peak power is the activity of the workload run ``{workload['run']}`` (back-to-back tracking shots on "
        f"full-scale RF, {workload['workload_ns'] / 1e3:,.1f} us, mode ``{workload['mode']}``, corner "
        f"``{workload['corner']}``) with every SRAM accessed once a cycle. That run accesses an SRAM only part of "
        f"the time, so each SRAM is charged ``power.macro_mw`` on top of its own power, which must cover a {access}, "
        f"the costlier access, in every cycle of ``{top.clock}`` ({top.period_ns:g} ns). The top counts each "
        "partition at its own run's power.", "")
    sram_rows = []
    for level in levels:
        for sram in level.srams:
            power = [milliwatts for _, milliwatts in sram["copies"]]
            energies = sram["energies"]
            sram_rows.append([level.label, str(len(power)), f"{min(power):.3f} to {max(power):.3f}",
                              f"{sram['added_mw']:g}",
                              f"{min(power) + sram['added_mw']:.3f} to {max(power) + sram['added_mw']:.3f}",
                              f"{sram['need_mw']:.3f} ({energies['write']:.2f} pJ a write, "
                              f"{energies['read']:.2f} pJ a read)"])
    say(*table(["level", "SRAMs", "workload (mW each)", "power.macro_mw", "counted (mW each)",
                f"a {access} each cycle (mW)"], sram_rows))

    breakdown = {}
    for level in levels:
        workload_sram = sum(milliwatts for sram in level.srams for _, milliwatts in sram["copies"])
        added_sram = sum(sram["added_mw"] * len(sram["copies"]) for sram in level.srams)
        hardened = level.hardened["added_mw"] * len(level.hardened["copies"]) if level.hardened else 0.0
        own_sram = level.workload["macro_power_mw"] - hardened
        cells = level.power_mw - level.workload["macro_power_mw"]
        if abs(own_sram - workload_sram - added_sram) > 1e-3 * level.power_mw:
            raise Failure(f"{level.label}: the SRAMs draw {own_sram:.4g} mW in report.json, but "
                          f"{workload_sram + added_sram:.4g} mW by power/instances.tsv and power.macro_mw")
        breakdown[level.label] = (cells, workload_sram, added_sram, hardened)
    rows = [["standard cells, workload"] + [f"{breakdown[level.label][0]:.2f}" for level in levels] + [""],
            ["SRAMs, workload"] + [f"{breakdown[level.label][1]:.2f}" for level in levels]
            + ["estimate, typical SRAM view"],
            ["SRAMs, ``power.macro_mw``"] + [f"{breakdown[level.label][2]:.2f}" for level in levels]
            + ["estimate, typical SRAM view"],
            [f"partitions, {len(top.hardened['copies'])} at {top.hardened['added_mw']:.2f} mW"]
            + [f"{breakdown[level.label][3]:.2f}" if breakdown[level.label][3] else "" for level in levels] + [""],
            ["peak power (sign-off power)"] + [f"{level.peak_mw:.2f}" for level in levels] + [""],
            [f"{PEAK_MARGIN:g} times peak power"] + [f"{PEAK_MARGIN * level.peak_mw:.2f}" for level in levels] + [""]]
    say(*table(["power (mW)", part.label, f"{top.label}, partitions included", "note"], rows))
    if any(abs(level.peak_ratio - 1) > 1e-9 for level in levels):
        say(f"Peak power lies above sign-off power at a level where ``power.macro_mw`` falls short of a {access} "
            "each cycle, and that level's drops and currents are scaled by the ratio as well.", "")
    else:
        say(f"With these charges sign-off power is peak power at both levels, so the drops and currents of the "
            f"runs are scaled by {PEAK_MARGIN:g}.", "")

    say(f"Each rail carries the whole current of its level. The solved power is the one that the solver's "
        "log gives for the rail, to three digits.", "")
    rows = []
    for level in levels:
        for net in level.nets:
            rows.append([level.label, net, f"{level.rails[net]:.3g}", f"{level.peak_mw:.2f}",
                         f"{PEAK_MARGIN * level.peak_mw:.2f}",
                         f"{PEAK_MARGIN * level.peak_mw / level.supply_v:.1f}"])
    say(*table(["level", "rail", "solved (mW)", "peak (mW)", f"{PEAK_MARGIN:g} x peak (mW)",
                f"current at {PEAK_MARGIN:g} x peak (mA)"], rows))

    say(f"The current of each of the top's taps is the sum of the solved branch currents that leave its "
        "square, which adds up to the rail's current:", "")
    rows = []
    for net in top.nets:
        for x, y, layer, milliamps in top.taps[net]:
            rows.append([net, f"({x:g}, {y:g})", layer, f"{milliamps * top.peak_ratio:.1f}",
                         f"{milliamps * top.factor:.1f}"])
    say(*table(["rail", "tap centre (um)", "layer", "at peak (mA)", f"at {PEAK_MARGIN:g} x peak (mA)"], rows))

    # drop
    say("Static IR drop", "--------------", "")
    say("The worst drop of a level is the largest at any instance terminal. Where several terminals share it, "
        "the one that draws most is named.", "")
    rows = []
    for level in levels:
        for net in level.nets:
            instance, cell, layer, x, y = worst_terminal(level, net)
            drop = level.drops[net]["mv"]
            peak_share = drop * level.peak_ratio / 1e3 / level.supply_v
            rows.append([level.label, net, f"{drop * level.peak_ratio:.3f}", percent(peak_share, 3),
                         f"{drop * level.factor:.3f}", f"``{instance}`` ({cell}), {layer}",
                         place(level, x, y, net),
                         abstract_note(level, x, y, instance)])
    say(*table(["level", "rail", "at peak (mV)", f"at peak (target {LEVEL_DROP_PCT:g}%)",
                f"at {PEAK_MARGIN:g} x peak (mV)", "terminal", "place (um)", "note"], rows,
               [9, 6, 9, 10, 10, 22, 24, 10]))

    say(f"The worst drops of the two levels are added, although they lie in different places, which bounds "
        f"the drop that any cell sees. Against 2% of the {supply:g} V typical supply that the solve uses "
        f"({0.02 * supply * 1e3:.1f} mV):", "")
    rows = []
    for net in part.nets:
        if net not in top.drops:
            raise Failure(f"{net} has no drop at the top")
        part_mv, top_mv = part.drops[net]["mv"] * part.factor, top.drops[net]["mv"] * top.factor
        share = (part_mv + top_mv) / 1e3 / supply
        rows.append([net, f"{part_mv:.3f}", f"{top_mv:.3f}", f"{part_mv + top_mv:.3f}", percent(share, 3),
                     "met" if 100 * share <= TOTAL_DROP_PCT else "missed"])
    say(*table(["rail", "partition (mV)", "top (mV)", "both levels (mV)", f"of {supply:g} V",
                f"target {TOTAL_DROP_PCT:g}%"], rows))

    say(f".. figure:: {os.path.relpath(picture, path.parent)}", "",
        f"   Drop on the top's VDD at {PEAK_MARGIN:g} times peak power, 0 to {span} mV, run {runs[1]}. Each "
        "cell terminal is a dot, each partition and SRAM is drawn in the colour of its own terminals, and the "
        "six taps are the open squares.", "")

    # current density
    say("Current density", "---------------", "")
    say(f"Each resistor of the solved grid, scaled to {PEAK_MARGIN:g} times peak power, is matched to the "
        "layout of its level. A resistor within one layer is a wire segment, whose current is taken over the "
        "width of the widest supply shape that holds both of its nodes. A resistor between two layers belongs "
        f"to the nearest via of that cut layer within {VIA_REACH_UM:g} um, and the heaviest node pair of a via stands for "
        "every group of its cuts. The share is that of the layer's DC limit, against "
        f"the target of {DENSITY_SHARE:.0%}.", "")
    everything = []
    for level, run in zip(levels, runs):
        rows = density_rows(level, layers)
        everything += [row for row in rows if row["share"] is not None]
        say(f"{level.label.capitalize()}, run {run}, {len(level.straps):,} wire segments and "
            f"{len(level.cuts):,} vias:", "")
        say(*table(["layer", "DC limit", "worst item", "place (um)", "width or cuts", "current (mA)",
                    "share of DC limit", "note"],
                   [[row["layer"], row["limit"], row["item"], row["place"], row["size"], row["current"],
                     percent(row["share"]) if row["share"] is not None else "", row["note"]] for row in rows],
                   [9, 10, 16, 25, 8, 12, 8, 12]))

    rows = []
    for kind, units in (("strap", "mA/um"), ("via", "mA/cut")):
        chosen = [row for row in everything if row["limit"].endswith(units)]
        worst = max(chosen, key=lambda row: row["share"])
        level = worst["level"]
        stack = [row["layer"] for row in chosen if row["level"] is level and row["place"] == worst["place"]
                 and row["current"] == worst["current"]]
        item = f"{worst['item']} stack" if len(stack) > 1 else worst["item"]
        rows.append([kind, level.label, ", ".join(stack), f"{item}, {worst['place']}", worst["size"],
                     worst["current"], percent(worst["share"]),
                     "met" if worst["share"] < DENSITY_SHARE else "missed"])
    say("The worst strap and the worst via of both levels:", "")
    say(*table(["worst", "level", "layer", "item and place (um)", "width or cuts", "current (mA)",
                "share of DC limit", f"target {DENSITY_SHARE:.0%}"], rows, [7, 8, 9, 32, 9, 13, 9, 8]))

    # estimates
    say("Estimates", "---------", "")
    say("These figures rest on models that the sign-off runs could not check, and are estimates:", "")
    energies = {}
    for corner in ("slow", "typ", "fast"):
        for sram in part.srams:
            libs = sorted((KIT / "lib").glob(f"{sram['cell']}_{corner}_*.lib"))
            if len(libs) != 1:
                raise Failure(f"no single {corner} Liberty file for {sram['cell']}")
            energies[corner] = (sram_access_pj(libs[0])[0], libs[0].name)
    sram_mw = sum(breakdown[level.label][1] + breakdown[level.label][2] for level in levels[1:]) \
        + len(top.hardened["copies"]) * (breakdown[part.label][1] + breakdown[part.label][2])
    notes = [note for level in levels for note in level.workload["notes"]]
    rows = [["SRAM power, and through it every drop and current",
             f"The SRAMs' power comes from the typical view alone: {energies['typ'][0]:.2f} pJ a {access}. The "
             f"slow view gives {energies['slow'][0]:.2f} pJ and the fast view {energies['fast'][0]:.2f} pJ. The SRAMs "
             f"draw {sram_mw:.1f} of the chip's {top.peak_mw:.1f} mW at peak."],
            ["rows noted SRAM abstract",
             "An SRAM is its LEF abstract, with its current drawn at its terminals, so its own grid and the "
             "spread of its current over its pins are not seen."],
            ["rows noted partition abstract",
             "In the top's solve a partition is its abstract, with its whole current drawn at one terminal. Its "
             "own grid is the partition's run, whose drop is added above."]]
    if any("glitch" in note for note in notes):
        rows.append(["all power", "The activity comes from a run without cell delays, so glitch power is "
                     "left out."])
    say(*table(["figure", "basis"], rows, [30, 70]))
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("part_config", type=Path)
    parser.add_argument("top_config", type=Path)
    parser.add_argument("--runs", nargs=2, required=True, metavar=("PART_RUN", "TOP_RUN"))
    parser.add_argument("--part-out", help="sign-off output of the partition")
    parser.add_argument("--top-out", help="sign-off output of the top")
    parser.add_argument("--lef", default=KIT / "lef" / "sg13g2_tech.lef")
    parser.add_argument("--record", type=Path, default=ROOT / "runs" / "signoff.csv")
    parser.add_argument("--table", type=Path, default=ROOT / "runs" / "runs.rst")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--picture", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        commits = read_runs(args.table, args.runs)
        layers = read_lef_layers(args.lef)
        levels = [Level(args.part_config, args.part_out, "partition"), Level(args.top_config, args.top_out, "top")]
        part = None
        for level, run in zip(levels, args.runs):
            level.read_report()
            check_recorded(level, run, args.record)
            level.read_instances()
            level.find_peak(part)
            level.read_drops()
            read_workload(level)
            read_feeds(level)
            read_rail_power(level)
            read_tap_currents(level)
            level.read_shapes(args.threads)
            level.check_currents(layers)
            part = level
        if not levels[1].hardened:
            raise Failure(f"the top holds no {levels[0].top}")

        # write both files only once everything is read
        picture = args.picture.with_name(args.picture.name + ".new")
        span = drop_picture(levels[1], "VDD", picture)
        page = write_page(args.out, levels, args.runs, commits, layers, args.picture, span)
        args.out.with_name(args.out.name + ".new").write_text(page)
        picture.replace(args.picture)
        args.out.with_name(args.out.name + ".new").replace(args.out)
    except Failure as error:
        print(f"power report: {error}")
        print("POWER REPORT FAIL")
        return 1
    print(f"power report: wrote {args.out} and {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
