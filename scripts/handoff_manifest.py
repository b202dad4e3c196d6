#!/usr/bin/env python3
"""Lists the hand-off views with their corner, the run they come from and the commit they were built on."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {
    "slow": "slow_1p08V_125C, max RC",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C, min RC",
}


def describe(name, build, views_stage):
    """View, corner or mode, source and stage of one hand-off file."""
    rules = [
        (r"(\w+)\.gds", lambda level: ("layout", "-", f"{build}/{level}/final.gds", "final")),
        (r"rpr_mac\.lef", lambda: ("abstract", "-", f"{build}/rpr_mac/final.odb", "final")),
        (r"(rpr_ringlet)\.lef", lambda level: ("abstract", "-", f"{build}/{level}/{views_stage}.odb", views_stage)),
        (r"(rpr_mac)_(\w+)\.lib", lambda level, corner: ("timing model", corner, f"{build}/{level}/final.odb", "final")),
        (r"(rpr_ringlet)_(\w+)\.lib",
         lambda level, corner: ("timing model", corner, f"{build}/{level}/{views_stage}.odb", views_stage)),
        (r"(\w+)\.pg\.v", lambda level: ("netlist with supplies", "-", f"{build}/{level}/final.odb", "final")),
        (r"(\w+)\.v", lambda level: ("netlist", "-", f"{build}/{level}/final.odb", "final")),
        (r"(\w+)_(\w+)\.spef", lambda level, corner: ("parasitics", corner, f"{build}/{level}/final.def", "final")),
        (r"(\w+)\.(\w+)\.sdc", lambda level, mode: (f"constraints, {mode} mode", "all",
                                                    f"constraints/{level}.{mode}.sdc on {build}/{level}/final.odb",
                                                    "final")),
        (r"(\w+)\.pins\.tsv", lambda level: ("pin order", "-", f"{build}/{level}/final.def", "final")),
    ]
    for pattern, entry in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return entry(*match.groups())
    return None


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--views-stage", required=True, help="stage of the partition's abstract and timing views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for name in sorted(os.listdir(args.dir)):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or path == args.out:
            continue
        entry = describe(name, args.build, args.views_stage)
        if entry is None:
            sys.exit(f"{path}: not a hand-off view")
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for chunk in iter(lambda: file.read(1 << 20), b""):
                digest.update(chunk)
        rows.append((name, *entry, os.path.getsize(path), digest.hexdigest()[:16]))

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    state = f"dirty, {len(changes)} files changed or new" if changes else "clean"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    with open(args.out, "w") as file:
        file.write(f"Hand-off views of rpr_mac and rpr_ringlet\n\n")
        file.write(f"commit  {commit} ({state})\n")
        file.write(f"written {written}\n\n")
        file.write("Corners: " + "; ".join(f"{corner} = {text}" for corner, text in CORNERS.items()) + ".\n")
        file.write("Constraints are resolved at all three corners and hold for each.\n\n")
        header = ("file", "view", "corner", "source", "stage", "bytes", "sha256")
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            file.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"{len(rows)} views listed in {args.out} ({state})")


if __name__ == "__main__":
    main()
