#!/usr/bin/env python3
"""Every part of the view check must fail on a spoiled copy of a view.

Each case copies the hand-off of one level, spoils one file or a copy of the
database, runs the check on the copy and expects it to fail with the given
message.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Each case: name, level, spoiled view as (file, pattern, replacement), an
# edit of a copy of the level's database, check arguments, expected message.
# A view file replaced by another is given as (file, None, other), a missing
# one as (file, None, None).
MOVE_RD_READY = """
bpin = block.findBTerm("rd_ready").getBPins()[0]
box = bpin.getBoxes()[0]
layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(block.findBTerm("rd_ready"))
odb.dbBox_create(bpin, layer, x1 + 2000, y1, x2 + 2000, y2)
bpin.setPlacementStatus("PLACED")
"""
OPEN_NOTCH_METAL3 = """
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "Metal3" and box.xMax() == block.getDieArea().xMax():
        odb.dbObstruction_destroy(obstruction)
"""
CASES = [
    ("moved pin", "swb",
     ("swb.lef", r"(PIN smp_data\[5\]\n(?:.*\n)*?\s*RECT\s+\S+ )(\S+)( \S+ )(\S+)",
      lambda m: f"{m[1]}{float(m[2]) + 1.26:.2f}{m[3]}{float(m[4]) + 1.26:.2f}"),
     None, ["--only", "lef"], "smp_data[5] is at Metal5 (1729 1815.93"),
    ("pin off its edge in both the LEF and the database", "swb",
     ("swb.lef", r"(PIN rd_ready\n(?:.*\n)*?\s*RECT\s+)0 (\S+) 1 ", r"\g<1>2 \2 3 "),
     MOVE_RD_READY, ["--only", "lef"], "is not on the west edge"),
    ("missing notch mark", "swb",
     ("swb.lef", r"    LAYER OVERLAP ;\n      POLYGON [^\n]*\n", ""),
     None, ["--only", "lef"], "0 OVERLAP polygons, expected the L"),
    ("missing notch obstruction in the database", "swb",
     None, OPEN_NOTCH_METAL3, ["--only", "lef"], "expected the notch alone"),
    ("obstruction into the notch", "swb",
     ("swb.lef", r"(LAYER Metal4 ;\n\s*RECT )0 4.1 6840 1802.1", r"\g<1>0 4.1 6840 2412.1"),
     None, ["--only", "lef"], "the Metal4 obstruction (0.0, 4.1, 6840.0, 2412.1) enters the notch"),
    ("missing layer obstruction", "swb_part",
     ("swb_part.lef", r"(  OBS\n(?:.*\n)*?)    LAYER Metal2 ;\n\s*RECT [^\n]*\n", r"\1"),
     None, ["--only", "lef"], "Metal2 holds"),
    ("shrunk obstruction", "swb_part",
     ("swb_part.lef", r"(LAYER Metal3 ;\n\s*RECT\s+)0 3.56 1670 1682.1", r"\g<1>0 3.56 1670 1600"),
     None, ["--only", "lef"], "Metal3 shapes lie outside the obstructions"),
    ("supply pin on the other rail", "swb",
     ("swb.lef", r"(PIN VDD\n(?:.*\n){4}\s*RECT\s+)30 2134.1 1698 2158.1 ", r"\g<1>30 2284.1 1698 2308.1 "),
     None, ["--only", "lef"], "VDD TopMetal2 (30.0, 2284.1, 1698.0, 2308.1) lies on no strap of VDD"),
    ("supply taps left out", "swb",
     ("swb.lef", None, "{results_swb}/swb.lef"),
     None, ["--only", "lef"], "6 TopMetal2 shapes of VDD in the database are no pin in the LEF"),
    ("unparsed LEF line", "swb_part",
     ("swb_part.lef", r"(  SIZE [^\n]*\n)", r"\g<1>  SITE CoreSite ;\n"),
     None, ["--only", "lef"], "unparsed line: SITE CoreSite"),
    ("changed antenna gate area", "swb_part",
     ("swb_part.lef", r"(PIN acq_angle\[0\]\n(?:.*\n)*?\s*ANTENNAGATEAREA )(\S+)",
      lambda m: f"{m[1]}{float(m[2]) + 0.1:g}"),
     None, ["--only", "lef", "--antenna"], "acq_angle[0] ANTENNAGATEAREA LAYER Metal4 is 0.2807 um2 in the LEF"),
    ("missing antenna diffusion area", "swb",
     ("swb.lef", r"(PIN rd_valid\n(?:.*\n)*?)\s*ANTENNADIFFAREA [^\n]*\n", r"\1"),
     None, ["--only", "lef", "--antenna"], "rd_valid lacks ANTENNADIFFAREA LAYER"),
    ("abstract without antenna data", "swb_part",
     ("swb_part.lef", None, "{results_swb_part}/swb_part_abstract.lef"),
     None, ["--only", "lef", "--antenna"], "acq_angle[0] has no antenna statements"),
    ("changed arc delay", "swb",
     ("swb_slow.lib", r'(pin\("rd_ready"\)(?:(?!pin\().*\n)*?\s*timing_type : setup_rising;\n'
      r'\s*rise_constraint\(scalar\) \{\n\s*values\(")(-?[\d.]+)',
      lambda m: f"{m[1]}{float(m[2]) + 0.05:.5f}"),
     None, ["--only", "liberty", "--mode", "func", "--corner", "slow"], "rd_ready clk setup_rising rise is"),
    ("fast view with the slow delays", "swb",
     ("swb_fast.lib", None, "swb_slow.lib"),
     None, ["--only", "liberty", "--mode", "func", "--corner", "fast"], "ns in the database (+"),
    ("netlist without the antenna diodes", "swb",
     ("swb.v", None, "{results_swb}/6_final.v"),
     None, ["--only", "parasitics"], "nets without parasitics"),
    ("fast parasitics at the typical capacitance", "swb",
     ("swb_fast.spef", None, "swb_typ.spef"),
     None, ["--only", "parasitics"], "swb_fast.spef holds 1.0000 times the typical capacitance, expected 0.88"),
    ("missing corner", "swb",
     ("swb_shift_typ.lib", None, None),
     None, ["--only", "liberty", "--mode", "shift", "--corner", "typ"], "swb_shift_typ.lib is missing"),
]


def spoil(folder, name, pattern, replacement):
    path = folder / name
    if pattern is None:
        path.unlink()
        if replacement is not None:
            shutil.copy(Path(replacement) if Path(replacement).is_absolute() else folder / replacement, path)
        return
    text = path.read_text()
    spoiled, count = re.subn(pattern, replacement, text, count=1)
    if count != 1 or spoiled == text:
        raise SystemExit(f"spoil_views: the spoil of {name} did not apply")
    path.write_text(spoiled)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_work/spoiled")
    parser.add_argument("--case", action="append", help="run only the cases named")
    parser.add_argument("--antenna", action="store_true", help="views with antenna data, and their cases")
    parser.add_argument("--variant", default="", help="views of an ECO, built under build/LEVEL_VARIANT")
    args = parser.parse_args()
    suffix = f"_{args.variant}" if args.variant else ""
    places = {f"results_{level}": str(ROOT / "build" / (level + suffix) / "flow/results/ihp-sg13g2" / level / "base")
              for level in ("swb", "swb_part")}

    failed = []
    for number, (name, level, view, db_edit, options, message) in enumerate(CASES):
        if args.case and name not in args.case:
            continue
        if "--antenna" in options and not args.antenna:
            continue
        if view and isinstance(view[2], str):
            view = (view[0], view[1], view[2].format(**places))
        folder = args.work / f"case{number}"
        shutil.rmtree(folder, ignore_errors=True)
        copy = folder / "handoff" / level
        copy.mkdir(parents=True)
        for source in (args.handoff / level).iterdir():
            if source.suffix in (".lef", ".lib"):
                shutil.copy(source, copy / source.name)
            else:
                (copy / source.name).symlink_to(source.resolve())
        # the top's antenna data reach into the partition's own LEF
        if level == "swb":
            (folder / "handoff/swb_part").mkdir()
            (folder / "handoff/swb_part/swb_part.lef").symlink_to((args.handoff / "swb_part/swb_part.lef").resolve())
        if view:
            spoil(copy, *view)
        check = [sys.executable, str(ROOT / "scripts/check_views.py"), "--handoff", str(folder / "handoff"),
                 "--work", str(folder / "check"), "--level", level, *options]
        if args.antenna and "--antenna" not in check:
            check.append("--antenna")
        if args.variant:
            check += ["--variant", args.variant]
        if db_edit:
            odb_copy = folder / "spoiled.odb"
            script = folder / "spoil_db.py"
            script.write_text("import sys\nimport odb\n"
                              "db = odb.dbDatabase.create()\nodb.read_db(db, sys.argv[1])\n"
                              "block = db.getChip().getBlock()\n" + db_edit +
                              "odb.write_db(db, sys.argv[2])\n")
            source = Path(places[f"results_{level}"]) / "6_final.odb"
            subprocess.run(["openroad", "-no_init", "-exit", "-python", str(script), str(source), str(odb_copy)],
                           check=True, capture_output=True, timeout=1800)
            check += ["--odb", f"{level}={odb_copy}"]
        run = subprocess.run(check, capture_output=True, text=True, timeout=3600)
        output = run.stdout + run.stderr
        (folder / "check.log").write_text(output)
        lines = [line.strip() for line in output.splitlines() if message in line]
        if run.returncode == 1 and lines:
            print(f"spoil_views: {name}: fails as expected: {lines[0]}")
        else:
            print(f"spoil_views: {name}: FAIL, exit {run.returncode} without '{message}', see {folder}/check.log")
            failed.append(name)
        sys.stdout.flush()

    # a GDS whose partition is a bare reference
    if not args.case or "empty partition GDS" in args.case:
        folder = args.work / "gds"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        gds = folder / "swb.gds"
        script = ("import klayout.db as db, sys\n"
                  "layout = db.Layout(); layout.read(sys.argv[1])\n"
                  "layout.cell('swb_part').clear()\n"
                  "for cell in [cell for cell in layout.top_cells() if cell.name != 'swb']:\n"
                  "    layout.prune_cell(cell.cell_index(), -1)\n"
                  "layout.write(sys.argv[2])\n")
        python = os.environ.get("PYTHON_EXE")
        if not python:
            raise SystemExit("spoil_views: PYTHON_EXE, a Python with the klayout module, is not set")
        subprocess.run([python, "-c", script, str(args.handoff / "swb/swb.gds"), str(gds)], check=True)
        command = [python, str(ROOT / "scripts/handoff_gds.py"), str(gds), "--top", "swb",
                   "--macro", "swb_part=4", "--macro", f"{SRAM}=18"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        output = run.stdout + run.stderr
        (folder / "check.log").write_text(output)
        message = "swb_part has no layout of its own"
        lines = [line.strip() for line in output.splitlines() if message in line]
        if run.returncode == 1 and lines:
            print(f"spoil_views: empty partition GDS: fails as expected: {lines[0]}")
        else:
            print(f"spoil_views: empty partition GDS: FAIL, exit {run.returncode} without '{message}'")
            failed.append("empty partition GDS")

    if failed:
        print(f"SPOIL_VIEWS FAIL: the check passed a spoiled view in: {', '.join(failed)}")
        return 1
    print("SPOIL_VIEWS PASS: every spoiled view failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
