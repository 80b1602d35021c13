#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BUILD = REPO / "build"
SIGNOFF = BUILD / "signoff"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
LEVELS = ("swb_part", "swb", "flat")
CORNERS = ("slow", "fast", "typ")
CLOCKS = ("clk", "ring_clk")
GROUPS = ("all", "registers", "macros")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
# the bank is characterized at -55 C only
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C", "typ": "typ_1p20V_25C"}
PIN_HEADER = "pin clock kind edge early_rise late_rise early_fall late_fall slew".split()


def arguments():
    parser = argparse.ArgumentParser(
        description="Clock insertion delay and skew of clk and ring_clk over every register and "
                    "macro clock pin, per level and flat, from the routed databases and SPEF.")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["slow", "fast"])
    parser.add_argument("--mode", choices=("func", "shift"), default="func")
    parser.add_argument("--part-odb", default=str(SIGNOFF / "swb_part/layout/final.odb"))
    parser.add_argument("--top-odb", default=str(SIGNOFF / "swb/layout/final.odb"))
    parser.add_argument("--part-netlist", default=str(SIGNOFF / "swb_part/layout/final.v"))
    parser.add_argument("--top-netlist", default=str(SIGNOFF / "swb/layout/final.v"))
    parser.add_argument("--part-spef", default=str(SIGNOFF / "swb_part/parasitics/{corner_name}.spef"),
                        help="{corner} is replaced by slow, fast or typ, {corner_name} by the full name")
    parser.add_argument("--top-spef", default=str(SIGNOFF / "swb/parasitics/{corner_name}.spef"))
    parser.add_argument("--part-view", default=str(BUILD / "swb_part/flow/results/ihp-sg13g2/swb_part/base/swb_part_{corner}.lib"),
                        help="the partition's Liberty view that swb reads")
    parser.add_argument("--signoff-report", default=str(SIGNOFF / "{level}/report.json"),
                        help="sign-off report whose mean clock arrivals the levels must repeat")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns, for the cross-checks")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a session may take")
    parser.add_argument("--out", default=str(BUILD / "clock_spread"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def inputs(args, level, corner):
    names = {"corner": corner, "corner_name": CORNER_NAMES[corner]}
    libraries = [KIT / f"sg13g2_stdcell_{CORNER_NAMES[corner]}.lib",
                 BUILD / f"lib/RM_IHPSG13_1P_512x64_c2_bm_bist_{SRAM_CORNERS[corner]}.lib"]
    if level == "swb_part":
        files = {"SPREAD_ODB": args.part_odb, "SPREAD_SPEF": args.part_spef.format(**names)}
    elif level == "swb":
        libraries.append(args.part_view.format(**names))
        files = {"SPREAD_ODB": args.top_odb, "SPREAD_SPEF": args.top_spef.format(**names)}
    else:
        files = {"SPREAD_TOP_NETLIST": args.top_netlist, "SPREAD_PART_NETLIST": args.part_netlist,
                 "SPREAD_TOP_SPEF": args.top_spef.format(**names),
                 "SPREAD_PART_SPEF": args.part_spef.format(**names)}
    files = {key: os.path.abspath(value) for key, value in files.items()}
    files["SPREAD_LIBERTY"] = " ".join(os.path.abspath(library) for library in libraries)
    return files


def run_session(args, level, corner):
    out = Path(args.out)
    files = inputs(args, level, corner)
    environment = dict(os.environ)
    environment.update(files)
    environment.update({"TMPDIR": "/tmp", "SPREAD_LEVEL": level, "SPREAD_CORNER": corner,
                        "SPREAD_MODE": args.mode, "SPREAD_OUT": str(out)})
    threads = min(4, max(1, args.threads // max(1, args.jobs)))
    tool = args.sta if level == "flat" else args.openroad
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(REPO / "scripts/clock_spread.tcl")]
    log = out / f"{level}_{corner}.log"
    pins = out / f"{level}_{corner}_pins.tsv"
    pins.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    cwd=REPO, timeout=args.timeout).returncode
        except OSError as error:
            stream.write(f"spread: FAIL {tool} did not start: {error}\n")
            status = 1
        except subprocess.TimeoutExpired:
            stream.write(f"spread: FAIL no result within {args.timeout:.0f} s\n")
            status = 1
    lines = [line[len("spread: "):].rstrip("\n")
             for line in open(log, errors="replace") if line.startswith("spread: ")]
    session = {"level": level, "corner": corner, "status": status, "seconds": time.monotonic() - start,
               "lines": lines, "log": log, "problems": [], "figures": {}}
    session["problems"] = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
    if not session["problems"]:
        if status != 0:
            session["problems"].append(f"{tool} exited with status {status}")
        elif f"section {level} {corner} PASS" not in lines:
            session["problems"].append("the section did not finish")
    if not session["problems"]:
        try:
            judge(args, session, pins, out / f"{level}_{corner}_clocks.rpt")
        except (OSError, ValueError) as error:
            session["problems"].append(str(error))
    return session


def read_pins(path):
    rows = []
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines[0].split("\t") != PIN_HEADER:
        raise ValueError(f"{path}: unexpected header")
    if lines[-2:] != ["end", ""]:
        raise ValueError(f"{path}: the table ends early")
    for number, line in enumerate(lines[1:-2], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(PIN_HEADER) or fields[2] not in ("register", "macro") \
                    or fields[3] not in ("rise", "fall"):
                raise ValueError
            times = [float(field) for field in fields[4:]]
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
        row = dict(zip(PIN_HEADER[:4], fields[:4]))
        row.update(zip(PIN_HEADER[4:], times))
        edge = row["edge"]
        row["early"], row["late"] = row[f"early_{edge}"], row[f"late_{edge}"]
        row["insertion"] = (row["early"] + row["late"]) / 2
        rows.append(row)
    return rows


def read_clock_reports(path):
    latency, skew = {}, {}
    clock = edge = None
    section = None
    value = r"(-?\d+\.\d+)"
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or set(line) == {"-"}:
            continue
        if match := re.fullmatch(r"Clock (\S+)", line):
            clock, edge = match[1], None
            section = "skew" if clock in latency and latency[clock] else "latency"
            if section == "latency":
                latency.setdefault(clock, {})
            continue
        if match := re.fullmatch(r"(rise|fall) -> (rise|fall)", line):
            edge = match[1]
            latency[clock][edge] = {}
            continue
        if re.fullmatch(r"min\s+max", line):
            continue
        entry = latency.get(clock, {}).get(edge) if section == "latency" and edge else None
        if entry is not None:
            if re.fullmatch(rf"{value}\s+{value} source latency", line):
                continue
            if match := re.fullmatch(rf"{value}\s+network latency (\S+)", line):
                key = "min" if "min" not in entry else "max"
                entry[key], entry[f"{key}_pin"] = float(match[1]), match[2]
                continue
            if re.fullmatch(rf"{value}\s+{value} latency", line) or re.fullmatch(rf"{value}\s+skew", line):
                continue
        if section == "skew" and clock:
            if re.fullmatch(rf"{value} (source|target) latency \S+ [v^]", line) \
                    or re.fullmatch(rf"{value} (clock uncertainty|CRPR)", line):
                continue
            if match := re.fullmatch(rf"{value} (setup|hold) skew", line):
                skew.setdefault(clock, {})[match[2]] = float(match[1])
                continue
        raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return latency, skew


def spread(rows):
    if not rows:
        return None
    lowest = min(rows, key=lambda row: (row["insertion"], row["pin"]))
    highest = max(rows, key=lambda row: (row["insertion"], row["pin"]))
    sharpest = max(rows, key=lambda row: row["slew"])
    return {"pins": len(rows), "min": lowest["insertion"], "min_pin": lowest["pin"],
            "max": highest["insertion"], "max_pin": highest["pin"],
            "skew": highest["insertion"] - lowest["insertion"],
            "mean": statistics.fmean(row["insertion"] for row in rows),
            "early_min": min(row["early"] for row in rows), "late_max": max(row["late"] for row in rows),
            "slew": sharpest["slew"], "slew_pin": sharpest["pin"]}


def judge(args, session, pins_path, report_path):
    rows = read_pins(pins_path)
    latency, skew = read_clock_reports(report_path)
    session["skew"] = skew
    problems = session["problems"]
    for clock in CLOCKS:
        mine = [row for row in rows if row["clock"] == clock]
        if not mine:
            problems.append(f"{clock} reaches no register or macro clock pin")
            continue
        session["figures"][clock] = {
            "all": spread(mine),
            "registers": spread([row for row in mine if row["kind"] == "register"]),
            "macros": spread([row for row in mine if row["kind"] == "macro"])}

        # The timer ranks a Liberty view's clock pin with the view's own tree
        # delay but prints the latency to the pin alone, so its extremes are
        # held to the registers' only where it names a register.
        by_pin = {row["pin"]: row for row in mine}
        registers = [row for row in mine if row["kind"] == "register"]
        for edge in ("rise", "fall"):
            theirs = latency.get(clock, {}).get(edge, {})
            if "min" not in theirs or "max" not in theirs or not registers:
                problems.append(f"report_clock_latency gives no {edge} latency of {clock}")
                continue
            for side, pick in (("min", min), ("max", max)):
                row = by_pin.get(theirs[f"{side}_pin"])
                column = f"{'early' if side == 'min' else 'late'}_{edge}"
                if row is None:
                    problems.append(f"report_clock_latency names {theirs[f'{side}_pin']}, no clock pin of {clock} here")
                    continue
                here = pick(other[column] for other in registers) if row["kind"] == "register" else row[column]
                if abs(here - theirs[side]) > args.tolerance:
                    problems.append(f"{clock} {edge} {side}: {here:.6f} ns here, {theirs[side]:.6f} ns "
                                    f"at {theirs[f'{side}_pin']} in report_clock_latency")
    extra = {row["clock"] for row in rows} - set(CLOCKS)
    if extra:
        problems.append(f"clock pins of other clocks: {' '.join(sorted(extra))}")


def compare_signoff(args, sessions):
    lines, problems = [], []
    for level in ("swb_part", "swb"):
        mine = [session for session in sessions if session["level"] == level and session["figures"]]
        if not mine:
            continue
        path = Path(args.signoff_report.format(level=level))
        try:
            figures = json.load(open(path))["figures"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level}: cannot read the sign-off report {path}: {error}")
            continue
        for session in mine:
            for clock, groups in session["figures"].items():
                key = f"clock_arrival_{clock}_{args.mode}_{CORNER_NAMES[session['corner']]}_ns"
                if key not in figures:
                    problems.append(f"{level}: {path} gives no {key}")
                    continue
                if groups["registers"] is None:
                    problems.append(f"{level} {session['corner']}: {clock} reaches no register")
                    continue
                here = groups["registers"]["mean"]
                lines.append(f"{level:8} {session['corner']:5} {clock:8} mean of registers {here:.6f} ns, "
                             f"sign-off {figures[key]:.6f} ns")
                if abs(here - figures[key]) > args.tolerance:
                    problems.append(f"{level} {session['corner']} {clock}: mean {here:.6f} ns, "
                                    f"sign-off {figures[key]:.6f} ns")
        widest = max(((groups["registers"]["skew"], clock, session["corner"])
                      for session in mine for clock, groups in session["figures"].items()
                      if groups["registers"]), default=None)
        if widest and "clock_skew_ns" in figures:
            lines.append(f"{level:8} largest skew of registers {widest[0]:.6f} ns ({widest[1]}, {widest[2]}), "
                         f"sign-off clock_skew_ns {figures['clock_skew_ns']:.6f} ns over its sessions")
        typical = [session for session in mine if session["corner"] == "typ"]
        if typical and "clock_slew_ps" in figures:
            worst = max(groups["registers"]["slew"] for groups in typical[0]["figures"].values()
                        if groups["registers"])
            lines.append(f"{level:8} worst clock slew of registers at typ {1000 * worst:.3f} ps, "
                         f"sign-off clock_slew_ps {figures['clock_slew_ps']:.3f} ps")
    return lines, problems


def database(args, level):
    def relative(path):
        path = Path(os.path.abspath(path))
        return str(path.relative_to(REPO)) if path.is_relative_to(REPO) else str(path)
    if level == "flat":
        return f"{relative(args.top_netlist)} with {relative(args.part_netlist)}"
    return relative(args.part_odb if level == "swb_part" else args.top_odb)


def main():
    args = arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = [(level, corner) for level in args.levels for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = list(pool.map(lambda pair: run_session(args, *pair), plan))

    for session in sessions:
        print(f"== {session['level']} {session['corner']} ({session['seconds']:.0f} s, log {session['log']})")
        for line in session["lines"]:
            if not line.startswith("section "):
                print(f"  {line}")
    print()

    header = (f"{'level':8} {'corner':6} {'clock':8} {'pins':>11} {'min ns':>9} {'max ns':>9} "
              f"{'skew ns':>9} {'mean ns':>9} {'slew ps':>8}")
    print(header)
    records = []
    for session in sessions:
        for clock, groups in session["figures"].items():
            for group in GROUPS:
                figures = groups[group]
                if figures is None:
                    continue
                count = f"{figures['pins']} {group[:3]}"
                print(f"{session['level']:8} {session['corner']:6} {clock:8} {count:>11} {figures['min']:9.4f} "
                      f"{figures['max']:9.4f} {figures['skew']:9.4f} {figures['mean']:9.4f} "
                      f"{1000 * figures['slew']:8.1f}")
                records.append({"level": session["level"], "corner": session["corner"], "mode": args.mode,
                                "clock": clock, "group": group, **figures,
                                "database": database(args, session["level"])})
    print()
    for record in records:
        print(f"{record['level']} {record['corner']} {record['clock']} {record['group']}: "
              f"min {record['min']:.4f} at {record['min_pin']}, max {record['max']:.4f} at {record['max_pin']}")
    print()

    for session in sessions:
        for clock, values in sorted(session.get("skew", {}).items()):
            print(f"report_clock_skew {session['level']} {session['corner']} {clock}: "
                  + ", ".join(f"{check} {value:.4f} ns" for check, value in sorted(values.items())))
    comparison, problems = compare_signoff(args, sessions)
    print()
    for line in comparison:
        print(line)
    print()

    columns = ["level", "corner", "mode", "clock", "group", "pins", "min", "min_pin", "max", "max_pin",
               "skew", "mean", "early_min", "late_max", "slew", "slew_pin", "database"]
    with open(out / "clock_spread.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow([f"{name}_ns" if name in ("min", "max", "skew", "mean", "early_min", "late_max", "slew")
                         else name for name in columns])
        for record in records:
            writer.writerow([f"{record[name]:.6f}" if isinstance(record[name], float) else record[name]
                             for name in columns])
    print(f"table {out / 'clock_spread.csv'}")
    print("insertion delay: midway between the early and late arrival of the active edge, source latency included")

    failures = [f"{session['level']} {session['corner']}: {problem}"
                for session in sessions for problem in session["problems"]] + problems
    for failure in failures:
        print(f"failed: {failure}")
    print("CLOCK SPREAD FAIL" if failures else "CLOCK SPREAD PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
