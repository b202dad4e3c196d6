#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name:
            continue
        if not (layer and place):
            sys.exit(f"{path}: pin {name.group(1)} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        along = y - y0 if side in ("west", "east") else x - x0
        pins.append((side, along / units, name.group(1).replace("\\", ""), layer.group(1)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    pins = read_def(arguments.def_file)
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    with open(arguments.output, "w") as file:
        file.write("side\tposition_um\tpin\tlayer\n")
        for side, along, name, layer in sorted(pins, key=lambda pin: (order[pin[0]], pin[1])):
            file.write(f"{side}\t{along:.3f}\t{name}\t{layer}\n")
    print(f"{len(pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
