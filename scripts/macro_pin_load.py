#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"),
}
PINS = {"swb_part": "u_bank*/u_macro/A_DOUT*", "swb": "u_iqbuf.u_iq*.u_macro/A_DOUT*"}
COUNTS = {"swb_part": 256, "swb": 128}


def arguments():
    parser = argparse.ArgumentParser(
        description="Worst load on the SRAMs' read data pins of each level, from its sign-off "
                    "run's netlist and parasitics, against the limit of the SRAM's tables.")
    parser.add_argument("--part-signoff", default=str(REPO / "build/signoff/swb_part_eco2"))
    parser.add_argument("--top-signoff", default=str(REPO / "build/signoff/swb_eco2"))
    parser.add_argument("--part-views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--limit-pf", type=float, default=0.064)
    parser.add_argument("--out", default=str(REPO / "build/macro_pin_load"))
    return parser.parse_args()


def run(args, level, corner):
    corner_name, cells, sram = CORNERS[corner]
    folder = Path(args.part_signoff if level == "swb_part" else args.top_signoff)
    libraries = [KIT / cells, REPO / "build/lib" / sram]
    if level == "swb":
        libraries.append(Path(args.part_views) / f"swb_part_{corner}.lib")
    environment = dict(os.environ, TMPDIR="/tmp", LOAD_LEVEL=level,
                       LOAD_NETLIST=str(folder / "layout/final.v"),
                       LOAD_SPEF=str(folder / f"parasitics/{corner_name}.spef"),
                       LOAD_LIBRARIES=" ".join(str(path) for path in libraries),
                       LOAD_PINS=PINS[level], LOAD_LIMIT_PF=str(args.limit_pf))
    log = Path(args.out) / f"{level}_{corner}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                     str(REPO / "scripts/macro_pin_load.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    cwd=REPO, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stream.write(f"load: FAIL {error}\n")
            status = 1
    text = log.read_text(errors="replace")
    problems = re.findall(r"^load: FAIL (.*)$", text, re.M)
    pins = re.search(r"^load: pins (\d+)$", text, re.M)
    worst = re.search(r"^load: worst (\S+) (\S+) pF$", text, re.M)
    over = re.search(r"^load: over (\d+)$", text, re.M)
    if status != 0 and not problems:
        problems.append(f"sta exited with status {status}, see {log}")
    if not (pins and worst and over) and not problems:
        problems.append(f"no figures in {log}")
    if pins and int(pins.group(1)) != COUNTS[level]:
        problems.append(f"{pins.group(1)} read data pins, where the level has {COUNTS[level]}")
    if over and int(over.group(1)):
        problems.append(f"{over.group(1)} pins over {args.limit_pf} pF")
    return worst, problems


def main():
    args = arguments()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    failed = False
    for level in ("swb_part", "swb"):
        for corner in CORNERS:
            worst, problems = run(args, level, corner)
            figure = f"{worst.group(2)} pF at {worst.group(1)}" if worst else "no figure"
            verdict = "FAIL" if problems else "PASS"
            print(f"read data load {level} {corner}: worst {figure}, limit {args.limit_pf} pF: {verdict}")
            for problem in problems:
                print(f"  {problem}")
            failed |= bool(problems)
    print("MACRO PIN LOAD FAIL" if failed else "MACRO PIN LOAD PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
