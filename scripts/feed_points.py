#!/usr/bin/env python3
"""Writes the supply feed points of the top's sign-off configuration from its routed DEF.

With --partition-config it also writes the partition's: the vias by which
the top feeds a partition's TopMetal1 straps from its TopMetal2 straps, in
the partition's own coordinates, taken for each net from the copy whose
feeds stop furthest from its south or north edge."""

import argparse
import re
import sys

BEGIN = "# BEGIN FEED POINTS"
END = "# END FEED POINTS"


def full_straps(def_text, net, layer, axis, low, high, slack):
    """Stripes of a supply net on a layer that run from low to high along the axis, within slack at each end."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M).group(1)
    entry = re.search(rf"^\s+- {net} (.*?);\s*$", section, re.S | re.M)
    if entry is None:
        raise SystemExit(f"feed points: no special net {net}")
    straps = set()
    for x0, y0, x1, y1 in re.findall(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry.group(1)):
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        start, end, across = (x0, x1, y0) if axis == "x" else (y0, y1, x0)
        if start <= low + slack and end >= high - slack:
            straps.add((start, end, across))
    return sorted(straps, key=lambda strap: strap[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--inset", type=float, default=1.0, help="um inside each strap end")
    parser.add_argument("--slack", type=float, default=5.0, help="um that a full strap may stop short of the core edge")
    parser.add_argument("--partition-config", help="the partition's sign-off configuration")
    parser.add_argument("--partition-lef", help="the partition's abstract, for its size")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(map(int, r)) for r in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    core_low_x, core_low_y = min(x for x, _ in rows), min(y for _, y in rows)
    die = tuple(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    # The core margin is the same on every side, before the rows snap up at the south.
    core_high_x = die[2] - core_low_x
    core_high_y = die[3] - core_low_x
    inset = round(args.inset * dbu)
    slack = round(args.slack * dbu)

    lines = [BEGIN, f"# Written by scripts/feed_points.py from {args.def_file}: 'make feed-points'.", "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for start, end, y in full_straps(text, net, "TopMetal2", "x", core_low_x, core_high_x, slack):
            points += [("TopMetal2", start + inset, y), ("TopMetal2", end - inset, y)]
        for start, end, x in full_straps(text, net, "TopMetal1", "y", core_low_y, core_high_y, slack):
            points += [("TopMetal1", x, start + inset), ("TopMetal1", x, end - inset)]
        if not points:
            raise SystemExit(f"feed points: {net} has no full-length strap")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            lines.append("  " + " ".join(f'["{layer}", {x / dbu:.2f}, {y / dbu:.2f}],' for layer, x, y in points[index:index + 3]))
        lines.append("]")
    lines.append(END)

    write_between_markers(args.config, lines)
    if args.partition_config:
        if not args.partition_lef:
            raise SystemExit("feed points: --partition-config needs --partition-lef")
        write_between_markers(args.partition_config, partition_lines(text, dbu, args))
    return 0


def write_between_markers(path, lines):
    config = open(path).read()
    if config.count(BEGIN) != 1 or config.count(END) != 1:
        raise SystemExit(f"feed points: {path} needs one '{BEGIN}' and one '{END}' line")
    head, rest = config.split(BEGIN + "\n", 1)
    _, tail = rest.split(END + "\n", 1)
    open(path, "w").write(head + "\n".join(lines) + "\n" + tail)
    count = sum(line.count("TopMetal") for line in lines)
    print(f"feed points: {count} points written to {path}")


def partition_lines(text, dbu, args):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(args.partition_lef).read(), re.M)
    if size is None:
        raise SystemExit(f"feed points: no SIZE in {args.partition_lef}")
    width, height = (round(float(value) * dbu) for value in size.groups())
    copies = re.findall(r"^\s+- (\S+) rpr_ringlet \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not copies:
        raise SystemExit("feed points: no partition in the DEF")
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    lef = open(args.partition_lef).read()
    lines = [BEGIN, f"# Written by scripts/feed_points.py from {args.def_file}: 'make feed-points'.", "[power]"]
    for net in ("VDD", "VSS"):
        # Only vias on the partition's own straps feed it.
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", lef, re.S | re.M)
        if pin is None:
            raise SystemExit(f"feed points: no pin {net} in {args.partition_lef}")
        straps = []
        for layer, body in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", pin.group(1)):
            if layer == "TopMetal1":
                for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    straps.append(tuple(round(float(value) * dbu) for value in rect))
        if not straps:
            raise SystemExit(f"feed points: pin {net} has no TopMetal1 shape in {args.partition_lef}")
        entry = re.search(rf"^\s+- {net} (.*?);\s*$", section, re.S | re.M)
        vias = [(int(x), int(y)) for x, y in re.findall(r"\( (\d+) (\d+) \) via6_7_\S+", entry.group(1))]
        worst = None
        for name, x0, y0, orient in copies:
            x0, y0 = int(x0), int(y0)
            if orient not in ("N", "FN"):
                raise SystemExit(f"feed points: {name} at {orient}, which this script does not read")
            points = sorted({((x0 + width - x) if orient == "FN" else (x - x0), y - y0)
                             for x, y in vias if x0 <= x <= x0 + width and y0 <= y <= y0 + height})
            points = [(x, y) for x, y in points
                      if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in straps)]
            if not points:
                raise SystemExit(f"feed points: no feed via over {name} on {net}")
            rows = [y for _, y in points]
            gap = max(min(rows), height - max(rows))
            if worst is None or gap > worst[0]:
                worst = (gap, name, points)
        gap, name, points = worst
        lines.append(f"# {net}: {name}, whose feeds stop {gap / dbu:.2f} um from an edge")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 5):
            lines.append("  " + " ".join(f'["TopMetal1", {x / dbu:.2f}, {y / dbu:.2f}],' for x, y in points[index:index + 5]))
        lines.append("]")
    lines.append(END)
    return lines


if __name__ == "__main__":
    sys.exit(main())
