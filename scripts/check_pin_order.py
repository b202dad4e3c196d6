#!/usr/bin/env python3
"""Holds the hand-off pin order to the planned pin sides, pin layers and port clocks."""

import argparse
import re
import sys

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
    if not die or len(lines) < 2:
        sys.exit(f"{path}: no die line and header")
    header = lines[1].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[2:] if line]
    return (float(die.group(1)), float(die.group(2))), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    (width, height), rows = read_pins(args.pins)
    layers = side_layers(read_settings(args.settings))
    failures = []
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
    print(f"pins: {len(rows)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PIN ORDER FAIL" if failures else "PIN ORDER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
