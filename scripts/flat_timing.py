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
    if not re.search(rf"^section {name} PASS$", text, re.M) and not problems:
        problems.append("the section did not finish")
    if section["status"] != 0 and not problems:
        problems.append(f"sta exited with status {section['status']}")
    section["figures"] = figures
    section["problems"] = problems
    return section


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
