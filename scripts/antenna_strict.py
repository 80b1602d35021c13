#!/usr/bin/env python3
"""Antenna rules on a level's GDS, with each diode counted only from the layer
that joins it to the gate.

The kit's deck lets a diode protect a gate at every layer once any metal
joins the two, so a partition input whose diode the top joins only on a
higher layer passes there, and the sign-off command reads no antenna values
for a hardened partition's inputs. This copy of the deck, made at run time,
counts a diode at a layer only when the layers up to it join it to the gate.
A metal ratio up to 220 against the rule's 200 may stand in this stricter
reading, as the sign-off command's closing notes for this kit give it; the
bank SRAMs' own data inputs read up to 207 (run top-r10). Every other marker
fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the cumulative ratio that each layer's rule reads
RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                          "sum_m1_tm1", "sum_m1_tm2"]))
RATIO.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

ACCEPTED_METAL_RATIO = 220.0

# (pattern, replacement) on the kit's deck, each of which must match once
EDITS = [
    # a net's ratio at a layer is zero only if a diode is joined by then
    (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }'),
    (r"area\(#\{var\}\) / area\)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    # no net counts as protected at the top layer's diode rules
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
]


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def make_deck(work):
    source = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DECK
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck has {count} matches of {pattern}, expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, expected once")
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(report, top):
    if not report.is_file():
        fail(f"no report at {report}")
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top:
        fail(f"the report is of cell {root.findtext('top-cell')}, not {top}")
    categories = [category.findtext("name") for category in root.find("categories")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    markers = []
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        values = {}
        where = ""
        for value in item.find("values"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match[1]] = float(match[2])
            elif text.startswith("polygon: "):
                where = text[len("polygon: "):]
            else:
                fail(f"unread value in the report: {text}")
        markers.append((rule, where, values))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--minutes", type=float, default=180)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    deck = make_deck(work)
    report = work / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    log = work / "antenna_strict.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran over {args.minutes:g} minutes (log {log})")
    if result.returncode != 0:
        fail(f"klayout returned {result.returncode} (log {log})")

    markers = read_report(report, args.top)
    accepted = []
    failed = []
    for rule, where, values in markers:
        name = RATIO.get(rule.partition("_")[2], "")
        ratio = values.get(name)
        if rule.startswith("Ant.b_") and ratio is not None and ratio <= ACCEPTED_METAL_RATIO:
            accepted.append((rule, where, name, ratio))
        else:
            failed.append((rule, where, name, ratio))
    if accepted:
        worst = max(accepted, key=lambda marker: marker[3])
        print(f"  {len(accepted)} markers at metal ratios up to {ACCEPTED_METAL_RATIO:g} accepted, "
              f"worst {worst[0]} {worst[3]:.1f} at gate {worst[1]}")
    for rule, where, name, ratio in failed[:20]:
        text = f"{name} {ratio:.1f}" if ratio is not None else "ratio not given"
        print(f"  {rule} at gate {where}: {text}")
    if failed:
        counts = {}
        for rule, *_ in failed:
            counts[rule] = counts.get(rule, 0) + 1
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        fail(f"{len(failed)} markers in {args.top} ({summary}), report {report}")
    print(f"ANTENNA STRICT PASS: {args.top}, {len(RULES)} rules, {len(accepted)} markers accepted")


if __name__ == "__main__":
    main()
