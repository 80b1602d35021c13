#!/usr/bin/env python3
"""Write the input hash of one flow stage, touching the file only on a change.

The hash covers the stage before it, the settings that the stage reads (by
the stage lists of the flow's own variable table) and the content of every
file that those settings name. Make then reruns a stage when its inputs
change, whatever the files' dates.
"""

import argparse
import hashlib
import os
import subprocess
import sys

import yaml

# flow stages of each target, as named in the flow's variable table
STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "gpl": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "eco": ["grt", "route", "eco"],
    "final": ["final"],
    "gds": ["final"],
    "views": ["generate_abstract"],
    "early_views": ["generate_abstract"],
}

# settings of make itself, or that change the run time only
IGNORED = {"NUM_CORES", "MAKEFLAGS", "CURDIR", "SHELL", ".DEFAULT_GOAL"}


def read_settings(config):
    here = os.path.dirname(os.path.abspath(__file__))
    output = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", os.path.join(here, "settings.mk"),
         f"CONFIG={config}", "settings"],
        check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("=")
        if name and name not in IGNORED:
            settings[name] = value.strip()
    return settings


def stages_of(table, name):
    # the project's own ECO settings, which only its ECO scripts read
    if name.startswith("ECO_"):
        return ["eco"]
    stages = table.get(name, {}).get("stages")
    if not stages or "All stages" in stages:
        return ["synth"]
    return stages


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_versions():
    lines = []
    for command in (["yosys", "-V"], ["openroad", "-version"]):
        try:
            lines.append(subprocess.run(command, capture_output=True, text=True).stdout.strip())
        except OSError:
            lines.append(f"{command[0]} missing")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=sorted(STAGES))
    parser.add_argument("stamp")
    parser.add_argument("--config", required=True)
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--extra", nargs="*", default=[], help="more files that the stage reads")
    parser.add_argument("--result", help="stage output; the stage reruns while it is missing")
    args = parser.parse_args()

    table = yaml.safe_load(open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")))
    settings = read_settings(args.config)
    wanted = set(STAGES[args.stage])

    lines = []
    if args.after:
        lines.append("after " + open(args.after).read().strip())
    if args.stage == "synth":
        lines += tool_versions()
    for name in sorted(settings):
        if not wanted & set(stages_of(table, name)):
            continue
        value = settings[name]
        lines.append(f"{name}={value}")
        for word in value.split():
            if os.path.isfile(word):
                lines.append(f"  {word} {file_digest(word)}")

    for path in args.extra:
        lines.append(f"extra {path} {file_digest(path)}")

    # paths inside the checkout count from its root, so a checkout moved
    # elsewhere keeps its stamps
    root = os.getcwd()
    lines = [line.replace(root + os.sep, "") for line in lines]
    lines = [line[:-len(root)] + "." if line.endswith("=" + root) else line for line in lines]
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    old = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    missing = args.result and not os.path.exists(args.result)
    if digest != old or missing:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(digest + "\n")
        with open(args.stamp + ".inputs", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{args.stage}: inputs changed" + (", result missing" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
