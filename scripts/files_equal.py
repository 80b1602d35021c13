#!/usr/bin/env python3
"""Compare named files of two result folders byte for byte.

Release 1.2 keeps release 1.1's routed partition. Its ECO stage copies the
files into the level's own folder, and this check holds every copy to its
source by SHA-256. A missing file on either side, or an empty list, fails.

    files_equal.py --label swb_part_eco2 SOURCE_DIR COPY_DIR NAME...
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--label", default="files")
    args = parser.parse_args()

    failed = []
    if not args.names:
        failed.append("no file named")
    for name in args.names:
        paths = [os.path.join(args.source, name), os.path.join(args.copy, name)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            failed.append(f"{name}: missing {', '.join(missing)}")
            print(f"{name:28s} MISSING")
            continue
        first, second = (digest(path) for path in paths)
        state = "equal" if first == second else "DIFFERENT"
        print(f"{name:28s} {os.path.getsize(paths[1]):>12d} bytes  {second[:16]}  {state}")
        if first != second:
            failed.append(f"{name}: differs from {paths[0]}")

    if failed:
        for line in failed:
            print(f"fail: {line}")
        print(f"FILES EQUAL FAIL: {args.label}")
        return 1
    print(f"FILES EQUAL PASS: {args.label}, {len(args.names)} files equal to {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
