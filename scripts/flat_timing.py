#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SIGNOFF = REPO / "build/signoff"
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KINDS = {"register": "flip-flops and macros", "latch_port": "latch to port"}


def arguments():
    parser = argparse.ArgumentParser(
        description="Setup and hold of swb with the partition's netlist and SPEF "
                    "linked into u_part0 to u_part3, in each mode at each corner.")
    # The sign-off run's netlists keep the antenna diodes that its SPEF names;
    # the flow's 6_final.v leaves them out, which drops the wire of every net
    # with a diode.
    parser.add_argument("--top-netlist", default=str(SIGNOFF / "swb/layout/final.v"))
    parser.add_argument("--part-netlist", default=str(SIGNOFF / "swb_part/layout/final.v"))
    parser.add_argument("--top-spef", default=str(SIGNOFF / "swb/parasitics/{corner_name}.spef"),
                        help="{corner} is replaced by slow or fast, {corner_name} by the full name")
    parser.add_argument("--part-spef", default=str(SIGNOFF / "swb_part/parasitics/{corner_name}.spef"),
                        help="{corner} is replaced by slow or fast, {corner_name} by the full name")
    parser.add_argument("--top-slacks", default=str(SIGNOFF / "swb/timing/{mode}/{corner_name}/sta.tsv"),
                        help="the top's endpoint slacks from its sign-off run, set beside the flat ones")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="for netlists without a clock tree")
    parser.add_argument("--clk-period", type=float, help="period of clk in ns, in place of the SDC's")
    parser.add_argument("--min-annotated", type=float, default=99.0,
                        help="least share of net drivers annotated by the SPEF, in percent")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--out", default=str(REPO / "build/flat_timing"))
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def run_section(args, mode, corner):
    out = Path(args.out)
    environment = dict(os.environ)
    environment.update({
        "TMPDIR": "/tmp",
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(out),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_PART_NETLIST": os.path.abspath(args.part_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef.format(corner=corner, corner_name=CORNER_NAMES[corner])),
        "FLAT_PART_SPEF": os.path.abspath(args.part_spef.format(corner=corner, corner_name=CORNER_NAMES[corner])),
        "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
        "FLAT_CLK_PERIOD": "" if args.clk_period is None else str(args.clk_period),
        "FLAT_MIN_ANNOTATED": str(args.min_annotated),
    })
    threads = max(1, args.threads // max(1, args.jobs))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(REPO / "scripts/flat_timing.tcl")]
    log = out / f"{mode}_{corner}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, cwd=REPO).returncode
        except OSError as error:
            stream.write(f"flat: FAIL {args.sta} did not start: {error}\n")
            status = 1
    seconds = time.monotonic() - start
    lines = [line[len("flat: "):].rstrip("\n")
             for line in open(log, errors="replace") if line.startswith("flat: ")]
    return {"mode": mode, "corner": corner, "status": status, "seconds": seconds,
            "lines": lines, "log": log}


def judge(section):
    text = "\n".join(section["lines"])
    name = f"{section['mode']} {section['corner']}"
    problems = [line[len("FAIL "):] for line in section["lines"] if line.startswith("FAIL ")]
    figures = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^{check}: WNS (\S+) ns, TNS (\S+) ns, (\d+) violating", text, re.M)
        if match:
            figures[check] = match.groups()
        elif not problems:
            problems.append(f"no {check} figures")
    for kind, label in KINDS.items():
        match = re.search(rf"^{label}: worst setup slack (\S+) ns, (\S+) from (\S+) \((.+)\)$", text, re.M)
        if match:
            figures[kind] = match.groups()
        elif not problems:
            problems.append(f"no {label} figure")
    if not re.search(rf"^section {name} PASS$", text, re.M) and not problems:
        problems.append("the section did not finish")
    if section["status"] != 0 and not problems:
        problems.append(f"sta exited with status {section['status']}")
    section["figures"] = figures
    section["problems"] = problems
    return section


def top_slacks(path):
    cells, roles, macros, slacks, worst, ended = {}, {}, set(), [], None, False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell":
            cells.update((instance, fields[1]) for instance in fields[3:])
        elif fields[0] == "cell_arc":
            roles.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "macro_pin":
            macros.add(fields[1].rpartition("/")[0])
        elif fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7 or fields[3] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: cannot read the slack row")
            slacks.append((float(fields[4]), fields[2], fields[3] == "1", fields[5], fields[6]))
        elif fields[:2] == ["worst", "max"]:
            worst = float(fields[2])
        elif fields[0] == "end":
            ended = True
    for section, found in (("cell", cells), ("cell_arc", roles), ("slack max", slacks),
                           ("worst max", worst is not None), ("end", ended)):
        if not found:
            raise ValueError(f"{path}: no {section} rows")

    def kind(pin, port):
        if port or "/" not in pin:
            return "port"
        instance = pin.rpartition("/")[0]
        if instance not in cells:
            raise ValueError(f"{path}: cannot tell the cell of endpoint {pin}")
        arcs = roles.get(cells[instance], set())
        if instance in macros:
            return "macro"
        if arcs & {"Latch D to Q", "Latch En to Q"}:
            return "latch"
        if "Reg Clk to Q" in arcs:
            return "flip-flop"
        if "setup" in arcs:
            return "clock gate"
        if "recovery" not in arcs:
            return "unchecked"
        raise ValueError(f"{path}: cannot tell the kind of endpoint {pin}")

    figures = {}
    for slack, role, port, end, start in sorted(slacks):
        found = kind(end, port)
        if found == "unchecked" and role != "setup":
            raise ValueError(f"{path}: {role} check at {end}, a pin without one")
        if found in ("flip-flop", "macro"):
            figures.setdefault("register", (f"{slack:.3f}", end, start, role))
        elif found == "port" and start != end and "/" in start and kind(start, False) == "latch":
            figures.setdefault("latch_port", (f"{slack:.3f}", end, start, role))
    if abs(min(slacks)[0] - worst) > 1e-6:
        raise ValueError(f"{path}: worst setup slack {worst} is not the least of the endpoints'")
    for kind_name, label in KINDS.items():
        if kind_name not in figures:
            raise ValueError(f"{path}: no {label} row")
    return figures


def main():
    args = arguments()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    plan = [(mode, corner) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sections = [judge(result) for result in
                    pool.map(lambda pair: run_section(args, *pair), plan)]

    for line in sections[0]["lines"]:
        if line.startswith("input "):
            print(line)
    print()
    for section in sections:
        print(f"== {section['mode']} {section['corner']} "
              f"({section['seconds']:.0f} s, log {section['log']})")
        for line in section["lines"]:
            if not line.startswith(("section ", "input ")):
                print(f"  {line}")
        print()

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>11} {'viol':>6} "
          f"{'hold WNS':>10} {'TNS':>11} {'viol':>6} {'time':>6}")
    for section in sections:
        row = [section["mode"], section["corner"]]
        for check in ("setup", "hold"):
            row += list(section["figures"].get(check, ("-", "-", "-")))
        print(f"{row[0]:6} {row[1]:6} {row[2]:>10} {row[3]:>11} {row[4]:>6} "
              f"{row[5]:>10} {row[6]:>11} {row[7]:>6} {section['seconds']:>5.0f}s")
    print()

    # the top as its sign-off run timed it, with the partitions' Liberty views
    print(f"{'worst setup slack':17} {'flip-flops and macros':>21}   {'latch to port':>17}")
    print(f"{'mode':6} {'corner':10} {'top':>12} {'flat':>8}   {'top':>8} {'flat':>8}")
    for section in sections:
        path = args.top_slacks.format(mode=section["mode"], corner=section["corner"],
                                      corner_name=CORNER_NAMES[section["corner"]])
        try:
            section["top"] = top_slacks(path)
        except (OSError, ValueError) as error:
            section["top"] = {}
            section["problems"].append(f"top slacks: {error}")
        row = [section[side].get(kind, ("-",))[0] for kind in KINDS for side in ("top", "figures")]
        print(f"{section['mode']:6} {section['corner']:10} {row[0]:>12} {row[1]:>8}   {row[2]:>8} {row[3]:>8}")
    for section in sections:
        for side, label in (("top", "top"), ("figures", "flat")):
            for kind, figures in sorted(section[side].items()):
                if kind in KINDS:
                    print(f"  {section['mode']} {section['corner']} {label} {KINDS[kind]}: "
                          f"{figures[0]} ns at {figures[1]} from {figures[2]} ({figures[3]})")
    print()

    failures = [f"{section['mode']} {section['corner']}: {problem}"
                for section in sections for problem in section["problems"]]
    done = {(section["mode"], section["corner"]) for section in sections}
    failures += [f"{mode} {corner}: not run"
                 for corner in CORNERS for mode in MODES if (mode, corner) not in done]
    if args.ideal_clocks:
        print("note: clocks ideal")
    if args.clk_period is not None:
        print(f"note: clk period {args.clk_period} ns in place of the SDC's")
    for failure in failures:
        print(f"failed: {failure}")
    print("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
