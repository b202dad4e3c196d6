#!/usr/bin/env python3
import argparse
import re
import sys

SIDE_ORDER = {"south": 0, "east": 1, "north": 2, "west": 3}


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
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit(f"{path}: pin {name.group(1)} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        along = y - y0 if side in ("west", "east") else x - x0
        pins.append({
            "pin": name.group(1).replace("\\", ""),
            "direction": direction.group(1).lower(),
            "side": side,
            "layer": layer.group(1),
            "position": along / units,
        })
    return pins, ((x1 - x0) / units, (y1 - y0) / units)


def read_domains(path):
    """Clock or domain of each port, from a resolved constraint file as write_sdc gives it."""
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    clocks, data, asynchronous, static = {}, {}, set(), set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        if words[0] in ("create_clock", "create_generated_clock") and ports:
            clocks[ports[-1]] = re.search(r"-name (\S+)", line).group(1)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            for port in ports:
                data.setdefault(port, set()).add(clock.group(1) if clock else "-")
        elif words[0] == "set_max_delay" and "-from" in words:
            asynchronous.update(ports)
        elif words[0] == "set_case_analysis":
            static.update(ports)
    domains = {}
    for port in set(clocks) | set(data) | asynchronous | static:
        if port in clocks:
            domains[port] = ("clock", clocks[port])
        elif port in data:
            domains[port] = ("data", ",".join(sorted(data[port])))
        elif port in static:
            domains[port] = ("static", "-")
        else:
            domains[port] = ("async", "-")
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--sdc", help="functional constraints as written by write_sdc")
    parser.add_argument("--note", help="a comment line on where the layout came from")
    arguments = parser.parse_args()
    pins, (width, height) = read_def(arguments.def_file)
    domains = read_domains(arguments.sdc) if arguments.sdc else {}
    with open(arguments.output, "w") as file:
        file.write(f"# die {width:.3f} x {height:.3f} um, positions from the south-west corner along each edge\n")
        if arguments.note:
            file.write(f"# {arguments.note}\n")
        file.write("pin\tdirection\tside\tlayer\tposition_um\tkind\tclock\n")
        for pin in sorted(pins, key=lambda pin: (SIDE_ORDER[pin["side"]], pin["position"])):
            kind, clock = domains.get(pin["pin"], ("-", "-"))
            file.write(f"{pin['pin']}\t{pin['direction']}\t{pin['side']}\t{pin['layer']}\t"
                       f"{pin['position']:.3f}\t{kind}\t{clock}\n")
    print(f"{len(pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
