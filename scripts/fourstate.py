#!/usr/bin/env python3
"""Four-state Icarus simulation of the top level: no control output may be
unknown once reset has acted, with every data input unknown."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/swb.json", help="design description of the top")
    parser.add_argument("--work", default="build/fourstate")
    args = parser.parse_args()
    build = ROOT / args.work
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_dir = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [sram_dir / f"{SRAM}.v", sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in models:
        if not model.is_file():
            fail(f"missing model {model}")

    design = json.loads((ROOT / args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    sources += [ROOT / "tests" / "fourstate" / "sg13g2_slgcp_1.v",
                ROOT / "tests" / "fourstate" / "swb_fourstate_tb.sv"]
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "swb_fourstate.vvp"

    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "swb_fourstate_tb",
                       "-o", str(binary)] + [str(path) for path in models + sources]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("iverilog failed")

    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    (build / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines[-8:]:
        print(line)
    verdicts = [line.strip() for line in lines if line.startswith("FOURSTATE")]
    if result.returncode != 0 or verdicts != ["FOURSTATE PASS"]:
        fail(f"see {args.work}/run.log")


if __name__ == "__main__":
    main()
