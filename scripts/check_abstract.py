#!/usr/bin/env python3
"""Holds the block's abstract LEF to its pin plan, its obstructions and its supply pins."""

import argparse
import sys

from check_floorplan import read_settings
from check_pin_order import check_place, read_pins, side_layers

SUPPLY_USES = {"POWER", "GROUND"}


def read_abstract(path):
    """Size, pins (use and port rectangles by layer) and obstructions by layer of the first macro."""
    size, pins, obstructions = None, {}, {}
    pin, shapes, layer = None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            shapes = pins[pin]["shapes"]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            pin = None
            shapes = []
            obstructions = shapes
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, shapes = None, None
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
        elif words[0] == "RECT" and shapes is not None:
            shapes.append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and shapes is obstructions and len(words) == 1:
            shapes = None
    if size is None:
        sys.exit(f"{path}: no macro size")
    return size, pins, obstructions


def routing_layers(tech_lef):
    layers, name = [], None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and line.startswith("LAYER ") and name is None:
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name:
            if words[1] == "ROUTING":
                layers.append(name)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pins", help="pin order of the same block, whose pins the abstract must hold")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    (width, height), pins, obstructions = read_abstract(args.lef)
    layers = side_layers(settings)
    failures = []

    # SIGNAL PINS
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    for name, pin in sorted(signals.items()):
        if len({shape[0] for shape in pin["shapes"]}) != 1:
            failures.append(f"pin layer: {name} has shapes on {sorted({shape[0] for shape in pin['shapes']})}")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
        side = min(distances, key=distances.get)
        position, edge_length = (cy, height) if side in ("west", "east") else (cx, width)
        failures += check_place(name, side, layer, position, edge_length, layers)
    if args.pins:
        _, rows = read_pins(args.pins)
        planned = {row["pin"] for row in rows}
        for name in sorted(planned - set(signals)):
            failures.append(f"pins: {name} of the pin order is not in the abstract")
        for name in sorted(set(signals) - planned):
            failures.append(f"pins: {name} of the abstract is not in the pin order")

    # SUPPLY PINS
    supply_layer = settings["supply_layer"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            failures.append(f"supply pin: {name} is missing or not USE {use}")
            continue
        others = sorted({shape[0] for shape in pin["shapes"]} - {supply_layer})
        if others:
            failures.append(f"supply pin: {name} has shapes on {', '.join(others)}, not only {supply_layer}")

    # OBSTRUCTIONS
    # Every layer up to the top routing layer is closed, and the supply layer
    # stays open so that its pins can be reached.
    stack = routing_layers(args.tech_lef)
    closed = stack[:stack.index(settings["max_route_layer"]) + 1]
    present = {shape[0] for shape in obstructions}
    for layer in closed:
        if layer not in present:
            failures.append(f"obstruction: none on {layer}")
    if supply_layer in present:
        failures.append(f"obstruction: {supply_layer} is obstructed over its supply pins")

    print(f"size: {width} x {height} um")
    print(f"signal pins: {len(signals)}")
    print(f"obstructed layers: {', '.join(layer for layer in stack if layer in present)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("ABSTRACT FAIL" if failures else "ABSTRACT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
