#!/usr/bin/env python3
"""Hold a placed swb_part database and its flow settings to the floorplan.

usage: check_floorplan.py CONFIG ODB

Exits with 1 and one line per fault when the database or the settings break
the plan: utilization, keep-outs around the banks and the gap strip, pin
sides and layers, bank orientation, scan flops and their chains (from the
chain list beside the database) and routing layers.
"""

import json
import os
import subprocess
import sys
import tempfile

BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# standard cells over the core less the banks and their halos, at most
# the routed target, since the tree and repair only add to it
UTILIZATION_LIMIT = 52.0

NORTH_LAYERS = {"Metal2", "Metal4"}
RING_LAYERS = {"Metal3", "Metal5"}
ROUTING_LAYERS = ("Metal2", "TopMetal1")

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box {rect} {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
puts $out "\"insts\": \["
set first 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set line [format {["%s", "%s", "%s", "%s", "%s", %s]} [string map {\\ \\\\ \" \\\"} [$inst getName]] \
    [$master getName] [$master getType] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]]
  puts $out [expr {$first ? "" : ","}]$line
  set first 0
}
puts $out "\], \"pins\": \["
set first 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set line [format {["%s", "%s", "%s", %s]} [$bterm getName] [$bterm getSigType] \
        [[$shape getTechLayer] getName] [box $shape]]
      puts $out [expr {$first ? "" : ","}]$line
      set first 0
    }
  }
}
puts $out "\], \"blockages\": \["
set first 1
foreach blockage [$block getBlockages] {
  puts $out [expr {$first ? "" : ","}][box [$blockage getBBox]]
  set first 0
}
puts $out "\]\}"
close $out
"""


def read_settings(config):
    here = os.path.dirname(os.path.abspath(__file__))
    output = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f",
         os.path.join(here, "..", "flow", "common", "settings.mk"), f"CONFIG={config}", "settings"],
        check=True, capture_output=True, text=True).stdout
    return dict(line.partition("=")[::2] for line in output.splitlines())


def read_database(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        result = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=os.path.abspath(odb), CHECK_JSON=result)
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                       check=True, env=env, capture_output=True, text=True)
        with open(result) as handle:
            return json.load(handle)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def clip(rect, bound):
    box = (max(rect[0], bound[0]), max(rect[1], bound[1]), min(rect[2], bound[2]), min(rect[3], bound[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def check_chains(path, flops):
    """The chain list written by the stitching holds every scan flop once."""
    faults = []
    if not os.path.exists(path):
        return [f"no scan chain list at {path}"]
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            return [f"unreadable line in the chain list: {line.strip()}"]
        chains.setdefault(int(fields[0]), []).append(fields[2].strip())
    print("scan chains " + ", ".join(f"{bit}: {len(names)}" for bit, names in sorted(chains.items())))
    if sorted(chains) != [0, 1, 2, 3, 4]:
        faults.append(f"scan chains {sorted(chains)}, expected 0 to 4")
    clk_lengths = [len(chains.get(bit, [])) for bit in range(4)]
    if max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"clk chains are not of equal length: {clk_lengths}")
    listed = [name for names in chains.values() for name in names]
    if len(listed) != len(set(listed)):
        faults.append("a flop stands in two chain places")
    missing = set(flops) - set(listed)
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    for bit, names in chains.items():
        if "stage1" in names[-1]:
            faults.append(f"chain {bit} ends on a synchronizer's first stage ({names[-1]})")
    return faults


def check(settings, design, chains_path):
    faults = []
    die = design["die"]
    core = design["core"]
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())

    # banks
    banks = {}
    cells = []
    for name, master, kind, orient, status, rect in design["insts"]:
        if master == BANK_MASTER:
            digits = [c for c in name.split("u_bank")[-1][:1] if c.isdigit()]
            if not digits:
                faults.append(f"bank {name} carries no bank number")
                continue
            banks[int(digits[0])] = (name, orient, status, rect)
        elif kind == "CORE":
            cells.append((name, master, status, rect))
    if sorted(banks) != [0, 1, 2, 3]:
        faults.append(f"banks found: {sorted(banks)}, expected 0 to 3")
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    for index, (name, orient, status, rect) in sorted(banks.items()):
        half, group = divmod(index, 2)
        north = rect[1] > middle_y
        east = rect[0] > middle_x
        if north != (half == 0):
            faults.append(f"{name}: half {'A' if half == 0 else 'B'} belongs on the "
                          f"{'north' if half == 0 else 'south'} edge")
        if east != (group == 1):
            faults.append(f"{name}: group {group} belongs in the {'east' if group else 'west'} column")
        # the LEF has every pin on the bottom edge, so R0 faces south and MX north
        wanted = "R0" if half == 0 else "MX"
        if orient != wanted:
            faults.append(f"{name}: orientation {orient}, expected {wanted} (pins toward the logic)")
        if status not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name}: placement status {status}, expected fixed")
        if north and abs(rect[3] - core[3]) > 5.0 or not north and abs(rect[1] - core[1]) > 5.0:
            faults.append(f"{name}: not flush with its core edge")
    north_banks = sorted((rect for index, (_, _, _, rect) in banks.items() if index < 2), key=lambda r: r[0])
    south_banks = sorted((rect for index, (_, _, _, rect) in banks.items() if index >= 2), key=lambda r: r[0])
    gap = None
    if len(north_banks) == 2:
        gap = (north_banks[0][2], north_banks[0][1], north_banks[1][0], die[3])
        if abs(gap[2] - gap[0] - 80.0) > 1.0:
            faults.append(f"feedthrough gap is {gap[2] - gap[0]:.2f} um wide, expected 80")
        for north, south in zip(north_banks, south_banks):
            if abs(north[0] - south[0]) > 0.01:
                faults.append("half B banks are not in the same columns as half A")

    # keep-outs
    halos = [(r[0] - halo_x, r[1] - halo_y, r[2] + halo_x, r[3] + halo_y) for _, _, _, r in banks.values()]
    strip = (gap[0], gap[1] - halo_y, gap[2], gap[3]) if gap else None
    offenders = {"lie in a bank halo": [], "lie in the gap strip": [], "are not placed": []}
    for name, master, status, rect in cells:
        if status == "NONE":
            offenders["are not placed"].append(name)
        elif any(overlap(rect, halo) for halo in halos):
            offenders["lie in a bank halo"].append(name)
        elif strip and overlap(rect, strip):
            offenders["lie in the gap strip"].append(name)
    for fault, names in offenders.items():
        if names:
            more = f" and {len(names) - 5} more" if len(names) > 5 else ""
            faults.append(f"{len(names)} cells {fault}: {', '.join(names[:5])}{more}")
    if strip and not any(overlap(blockage, strip) for blockage in design["blockages"]):
        faults.append("the gap strip has no placement blockage")

    # utilization
    # Banks stand against the core's edges, so their halos are clipped to the
    # core, and the halos of neighbouring banks meet in the gap between them.
    clipped = [clip(halo, core) for halo in halos]
    clipped = [rect for rect in clipped if rect]
    shared = sum(area(clip(a, b) or (0, 0, 0, 0)) for i, a in enumerate(clipped) for b in clipped[i + 1:])
    free = area(core) - sum(area(rect) for rect in clipped) + shared
    cell_area = sum(area(rect) for name, master, status, rect in cells
                    if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100.0 * cell_area / free
    print(f"utilization {utilization:.1f}% of {free / 1e6:.3f} mm2 beside the banks")
    if utilization > UTILIZATION_LIMIT:
        faults.append(f"utilization {utilization:.1f}% exceeds {UTILIZATION_LIMIT}%")

    # pins
    sides = {}
    for name, kind, layer, rect in design["pins"]:
        if kind in ("POWER", "GROUND"):
            if layer != "TopMetal1":
                faults.append(f"supply pin {name} on {layer}, expected TopMetal1")
            continue
        edges = {"west": rect[0] <= die[0], "east": rect[2] >= die[2],
                 "south": rect[1] <= die[1], "north": rect[3] >= die[3]}
        side = next((edge for edge, touch in edges.items() if touch), "inside")
        sides[name] = (side, layer, rect)
    for name, (side, layer, rect) in sorted(sides.items()):
        if name.startswith("ring_in"):
            wanted, layers = "west", RING_LAYERS
        elif name.startswith("ring_out"):
            wanted, layers = "east", RING_LAYERS
        else:
            wanted, layers = "north", NORTH_LAYERS
        if side != wanted:
            faults.append(f"pin {name} on the {side} edge, expected {wanted}")
        if layer not in layers:
            faults.append(f"pin {name} on {layer}, expected {' or '.join(sorted(layers))}")
        if wanted == "north" and gap and not (gap[0] <= rect[0] and rect[2] <= gap[2]):
            faults.append(f"pin {name} lies outside the feedthrough gap")
    for bit in range(48):
        west = sides.get(f"ring_in[{bit}]")
        east = sides.get(f"ring_out[{bit}]")
        if not west or not east:
            faults.append(f"ring bit {bit} lacks a pin")
        elif abs((west[2][1] + west[2][3]) - (east[2][1] + east[2][3])) > 0.02:
            faults.append(f"ring_in[{bit}] and ring_out[{bit}] are not at the same height")
    channel_bits = [name for name in sides if name.startswith("smp_data")]
    order = sorted(channel_bits, key=lambda n: sides[n][2][0])
    if order != sorted(channel_bits, key=lambda n: int(n[9:-1])):
        faults.append("smp_data pins are not in channel order from west to east")

    # scan flops
    flops = [(name, master) for name, master, status, rect in cells
             if master.startswith(("sg13g2_df", "sg13g2_sdf"))]
    plain = [name for name, master in flops if not master.startswith("sg13g2_sdf")]
    print(f"{len(flops)} flops, {len(flops) - len(plain)} of them scan flops")
    if not flops:
        faults.append("no flops found")
    if plain:
        more = f" and {len(plain) - 5} more" if len(plain) > 5 else ""
        faults.append(f"{len(plain)} flops are not scan flops: {', '.join(plain[:5])}{more}")
    scan_flops = [name for name, master in flops if master.startswith("sg13g2_sdf")]
    faults += check_chains(chains_path, scan_flops)

    # routing layers
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        faults.append(f"routing layers {layers[0]} to {layers[1]}, expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    return faults


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    config, odb = sys.argv[1:]
    chains = os.path.join(os.path.dirname(os.path.abspath(odb)), "scan_chains.txt")
    faults = check(read_settings(config), read_database(odb), chains)
    for fault in faults:
        print("FAIL:", fault)
    print(f"check_floorplan: {'clean' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
