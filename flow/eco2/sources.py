#!/usr/bin/env python3
"""Patched copies of the RTL, bench and constraints for ECO 2 (release 1.2).

rtl/, tb/swb_tb.sv and constraints/ keep release 1.0's content. ECO 1's
patches and then ECO 2's are applied to fresh copies, and a file under
build/eco2/ is rewritten only when its content changes, so that the stages
that read it rerun only then.
"""

import argparse
import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PATCHES = {
    "rtl": [ROOT / "eco" / "eco1" / "rtl.patch", ROOT / "eco" / "eco2" / "rtl.patch"],
    "tb": [ROOT / "eco" / "eco1" / "tb.patch", ROOT / "eco" / "eco2" / "tb.patch"],
    "constraints": [ROOT / "eco" / "eco2" / "constraints.patch"],
}
OUT = ROOT / "build" / "eco2"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", choices=sorted(PATCHES), action="append",
                        help="these folders alone (repeatable)")
    args = parser.parse_args()
    folders = sorted(set(args.only)) if args.only else sorted(PATCHES)
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        shutil.copytree(ROOT / "constraints", work / "constraints")
        (work / "tb").mkdir()
        shutil.copy(ROOT / "tb" / "swb_tb.sv", work / "tb" / "swb_tb.sv")
        for folder in folders:
            for patch in PATCHES[folder]:
                if not patch.is_file():
                    sys.exit(f"eco2 sources: {patch.relative_to(ROOT)} is missing")
                result = subprocess.run(["patch", "-s", "-p0", "--no-backup-if-mismatch", "-i", str(patch)],
                                        cwd=work, capture_output=True, text=True)
                if result.returncode != 0:
                    sys.exit(f"eco2 sources: {patch.relative_to(ROOT)} does not apply\n"
                             f"{result.stdout}{result.stderr}")
        for folder in folders:
            source, target = work / folder, OUT / folder
            target.mkdir(parents=True, exist_ok=True)
            names = {path.name for path in source.iterdir()}
            for stale in target.iterdir():
                if stale.name not in names:
                    stale.unlink()
            for name in sorted(names):
                if not (target / name).exists() or not filecmp.cmp(source / name, target / name, shallow=False):
                    shutil.copy(source / name, target / name)
                    print(f"eco2 sources: {folder}/{name} written")


if __name__ == "__main__":
    main()
