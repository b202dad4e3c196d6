#!/usr/bin/env python3
"""Holds a pin order to the planned pin sides, layers and port clocks, and to an earlier release's order."""

import argparse
import re
import sys

import pin_order
from check_floorplan import read_settings
from check_mac_floorplan import PIN_SIDES, ringlet_sides

# Ports that enter at the south centre, taken as the middle third of the edge.
CENTRE_PINS = {"core_clk", "tx_clk", "por_n"}


def plan_side(name):
    for pattern, kind in PIN_SIDES:
        match = re.match(pattern, name)
        if match:
            break
    if kind in ("receive", "transmit"):
        receive, transmit = ringlet_sides(int(match.group(1)))
        return receive if kind == "receive" else transmit
    return kind


def side_layers(settings):
    horizontal, vertical = settings["pin_layer_horizontal"], settings["pin_layer_vertical"]
    return {"west": horizontal, "east": horizontal, "south": vertical, "north": vertical}


def check_place(name, side, layer, position, edge_length, layers):
    """Failures of one signal pin: side, centre and layer."""
    failures = []
    wanted = plan_side(name)
    if side != wanted:
        failures.append(f"pin side: {name} is on the {side} edge, not the {wanted}")
    if name in CENTRE_PINS and not edge_length / 3 <= position <= 2 * edge_length / 3:
        failures.append(f"pin centre: {name} is at {position:.1f} um of the {edge_length:.1f} um {side} edge")
    if layer != layers[side]:
        failures.append(f"pin layer: {name} is on {layer}, not {layers[side]} as on the {side} edge")
    return failures


def read_pins(path):
    lines = open(path).read().splitlines()
    die = re.match(r"# die ([0-9.]+) x ([0-9.]+) um", lines[0]) if lines else None
    table = [line for line in lines if line and not line.startswith("#")]
    if not die or not table:
        sys.exit(f"{path}: no die line and header")
    header = table[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in table[1:]]
    return (float(die.group(1)), float(die.group(2))), rows


def read_layout(path):
    """The pin rows of a DEF, as scripts/pin_order.py reads them."""
    pins, size = pin_order.read_def(path)
    rows = [{"pin": pin["pin"], "side": pin["side"], "layer": pin["layer"],
             "position_um": f"{pin['position']:.3f}"} for pin in pins]
    return size, rows


# RELEASE ORDER
def groups_of(rows, gap):
    """Groups of the earlier order: runs of pins along one edge with no gap wider than gap um."""
    groups = []
    for side in ("south", "east", "north", "west"):
        pins = sorted((float(row["position_um"]), row["pin"]) for row in rows if row["side"] == side)
        for index, (position, name) in enumerate(pins):
            if not index or position - pins[index - 1][0] > gap:
                groups.append({"side": side, "pins": []})
            groups[-1]["pins"].append(name)
    return groups


def common_prefix(a, b):
    length = 0
    while length < min(len(a), len(b)) and a[length] == b[length]:
        length += 1
    return length


def out_of_order(names, rank):
    """Names that leave the longest run kept in the earlier order."""
    best = {}
    for name in names:
        longest = [other for other in best if rank[other] < rank[name]]
        chain = max((best[other] for other in longest), key=len, default=[])
        best[name] = chain + [name]
    kept = set(max(best.values(), key=len, default=[]))
    return [name for name in names if name not in kept]


def compare(rows, reference_rows, gap):
    """Failures against the earlier order, and the added pins with their places."""
    failures, added = [], []
    now = {row["pin"]: (row["side"], float(row["position_um"])) for row in rows}
    before = {row["pin"]: (row["side"], float(row["position_um"])) for row in reference_rows}
    groups = groups_of(reference_rows, gap)
    group_of = {name: group for group in groups for name in group["pins"]}
    for name in sorted(set(before) - set(now)):
        failures.append(f"pin gone: {name} of the earlier release is missing")
    for name, (side, _) in sorted(before.items()):
        if name in now and now[name][0] != side:
            failures.append(f"pin edge: {name} moved from the {side} to the {now[name][0]} edge")

    # Order within each group of the earlier release
    for group in groups:
        kept = [name for name in group["pins"] if name in now and now[name][0] == group["side"]]
        rank = {name: index for index, name in enumerate(group["pins"])}
        placed = sorted(kept, key=lambda name: now[name][1])
        for name in out_of_order(placed, rank):
            index = placed.index(name)
            neighbour = f"after {placed[index - 1]}" if index else "first"
            failures.append(f"pin order: {name} now stands {neighbour} on the {group['side']} edge")

    # Added pins go at the end of the group whose names they share
    for name in sorted(set(now) - set(before), key=lambda name: (now[name][0], now[name][1])):
        side, position = now[name]
        home = max(before, key=lambda old: (common_prefix(old, name), old))
        group = group_of[home]
        title = f"{group['pins'][0]} to {group['pins'][-1]}"
        if side != group["side"]:
            failures.append(f"added pin: {name} is on the {side} edge, its group {title} on the {group['side']}")
            continue
        last = max((now[old][1] for old in group["pins"] if old in now and now[old][0] == side), default=None)
        between = [old for old, (old_side, old_position) in now.items() if old in before
                   and old_side == side and last is not None and last < old_position < position]
        if last is None or position < last or between:
            failures.append(f"added pin: {name} at {position:.2f} um is not at the end of its group {title}")
        added.append(f"added: {name} on the {side} edge at {position:.2f} um, group {title}")
    return failures, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--pins", help="a pin table as scripts/pin_order.py writes it")
    layout.add_argument("--def", dest="def_file", help="a placed or routed DEF")
    parser.add_argument("--settings", help="the top's flow settings, for the plan's sides and layers")
    parser.add_argument("--reference", help="the pin table of an earlier release")
    parser.add_argument("--group-gap", type=float, default=10.0,
                        help="um between pins along an edge that starts a new group of the earlier release")
    args = parser.parse_args()
    if not args.settings and not args.reference:
        parser.error("give --settings, --reference or both")
    if args.pins:
        (width, height), rows = read_pins(args.pins)
    else:
        (width, height), rows = read_layout(args.def_file)
    failures = []
    if args.settings:
        layers = side_layers(read_settings(args.settings))
        seen = set()
        for row in rows:
            name = row["pin"]
            if name in seen:
                failures.append(f"pin twice: {name}")
            seen.add(name)
            edge_length = height if row["side"] in ("west", "east") else width
            failures += check_place(name, row["side"], row["layer"], float(row["position_um"]), edge_length, layers)
            if row["kind"] not in ("clock", "data", "async", "static"):
                failures.append(f"pin domain: {name} has no clock or domain in the constraints")
            elif row["kind"] in ("clock", "data") and row["clock"] in ("", "-"):
                failures.append(f"pin domain: {name} is {row['kind']} without a clock")
    added = []
    if args.reference:
        _, reference_rows = read_pins(args.reference)
        more, added = compare(rows, reference_rows, args.group_gap)
        failures += more
    print(f"pins: {len(rows)}")
    for line in added:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("PIN ORDER FAIL" if failures else "PIN ORDER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
