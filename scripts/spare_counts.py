#!/usr/bin/env python3
"""Spare cells by region and kind in a level's layout, netlists and GDS.

The DEF gives the spares and their places. Every netlist must hold the same
spares with the same masters, the GDS must hold each master at its place,
and no spare may stand in a scan chain. Exit 0 when all of that holds, 1
when it does not, 2 when an input can't be read."""

import argparse
import collections
import re
import subprocess
import sys

SPARE = re.compile(r"^spare_([a-z]+)_(\d{3})_([a-z0-9]+)$")


def fail_input(text):
    print(f"ERROR {text}")
    sys.exit(2)


def def_spares(path):
    spares = {}
    size = {}
    in_components = False
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"^\s+- (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and SPARE.match(match.group(1)):
                    name, master, _, x, y, orient = match.groups()
                    spares[name] = (master, int(x), int(y), orient)
    if units is None:
        fail_input(f"{path}: no UNITS line")
    if not spares:
        fail_input(f"{path}: no spare cell in COMPONENTS")
    return spares, units


def netlist_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+)\s+\\?(spare_\S+)\s*\(", line)
            if match and SPARE.match(match.group(2)):
                spares[match.group(2)] = match.group(1)
    return spares


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def gds_placements(path, top, masters):
    script = (
        "import sys, klayout.db as db\n"
        "layout = db.Layout(); layout.read(sys.argv[1])\n"
        "top = layout.cell(sys.argv[2])\n"
        "if top is None: sys.exit(3)\n"
        "wanted = set(sys.argv[3].split(','))\n"
        "scale = 1.0 / layout.dbu\n"
        "for inst in top.each_inst():\n"
        "    name = layout.cell(inst.cell_index).name\n"
        "    if name in wanted:\n"
        "        t = inst.trans\n"
        "        print(name, t.disp.x, t.disp.y, t.angle, int(t.is_mirror()))\n"
        "print('units', int(round(scale)))\n"
    )
    import os
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, "-c", script, path, top, ",".join(sorted(masters))],
                            capture_output=True, text=True)
    if result.returncode == 3:
        fail_input(f"{path}: no cell {top}")
    if result.returncode != 0:
        fail_input(f"{path}: the GDS could not be read: {result.stderr.strip()[-300:]}")
    placements = collections.Counter()
    units = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        else:
            placements[(words[0], int(words[1]), int(words[2]), int(words[3]), int(words[4]))] += 1
    if units is None:
        fail_input(f"{path}: no unit line from the reader")
    return placements, units


def expected_trans(master, x, y, orient, size, def_units, gds_units):
    width, height = (round(v * gds_units) for v in size)
    x = round(x * gds_units / def_units)
    y = round(y * gds_units / def_units)
    table = {
        "N": (x, y, 0, 0),
        "S": (x + width, y + height, 2, 0),
        "FN": (x + width, y, 2, 1),
        "FS": (x, y + height, 0, 1),
    }
    if orient not in table:
        fail_input(f"spare at orientation {orient}, which this count does not read")
    return (master, *table[orient])


def counts(names):
    table = collections.Counter()
    for name in names:
        region, _, kind = SPARE.match(name).groups()
        table[(region, kind)] += 1
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="NAME=PATH, a netlist to compare")
    parser.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the sizes the GDS places")
    parser.add_argument("--chains", help="the scan chains' table")
    args = parser.parse_args()

    problems = []
    spares, def_units = def_spares(args.def_file)
    reference = counts(spares)
    columns = {"layout": reference}

    for entry in args.netlist:
        label, _, path = entry.partition("=")
        found = netlist_spares(path)
        columns[label] = counts(found)
        for name, (master, *_rest) in spares.items():
            if name not in found:
                problems.append(f"{label}: {name} is missing")
            elif found[name] != master:
                problems.append(f"{label}: {name} is {found[name]}, the layout has {master}")
        for name in sorted(set(found) - set(spares)):
            problems.append(f"{label}: {name} is not in the layout")

    if args.gds:
        sizes = lef_sizes(args.lef)
        masters = {master for master, *_rest in spares.values()}
        missing_sizes = masters - set(sizes)
        if missing_sizes:
            fail_input(f"no LEF size for {', '.join(sorted(missing_sizes))}")
        placements, gds_units = gds_placements(args.gds, args.level, masters)
        placed = []
        for name, (master, x, y, orient) in spares.items():
            key = expected_trans(master, x, y, orient, sizes[master], def_units, gds_units)
            if placements[key] > 0:
                placements[key] -= 1
                placed.append(name)
            else:
                problems.append(f"gds: no {master} at the place of {name}")
        columns["gds"] = counts(placed)

    if args.chains:
        with open(args.chains) as handle:
            rows = handle.read().splitlines()
        if not rows or not rows[0].startswith("chain\t"):
            fail_input(f"{args.chains}: no chain table header")
        for row in rows[1:]:
            instance = row.split("\t")[2].replace("\\", "")
            if SPARE.match(instance):
                problems.append(f"scan: {instance} is in chain {row.split(chr(9))[0]}")

    labels = list(columns)
    print(f"spare cells of {args.level}")
    print("region     kind     " + " ".join(f"{label:>10}" for label in labels))
    for region, kind in sorted(reference):
        print(f"{region:<10} {kind:<8} " + " ".join(f"{columns[label][(region, kind)]:>10}" for label in labels))
    print(f"{'all':<19} " + " ".join(f"{sum(columns[label].values()):>10}" for label in labels))
    for problem in problems:
        print(f"FAIL {problem}")
    print("spares: " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
