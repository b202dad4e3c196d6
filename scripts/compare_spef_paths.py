#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
from collections import defaultdict

TIME_LINE = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)")


def read_paths(path):
    """Each path of a full_clock_expanded report, split into its parts."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", open(path).read()):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (start and end and slack):
            continue
        launch_done = False
        stages = []
        launch = capture = edge = arrival = None
        figures = {}
        for line in block.split("\n"):
            if "data arrival time" in line:
                if arrival is None:
                    arrival = float(line.split()[0])
                launch_done = True
                continue
            if launch_done and ("(rise edge)" in line or "(fall edge)" in line):
                edge = float(line.split()[1])
            for label in ("clock reconvergence pessimism", "library setup time", "clock uncertainty"):
                if line.strip().endswith(label):
                    figures[label] = float(line.split()[0])
            match = TIME_LINE.match(line)
            if not match:
                continue
            cap, _, delay, time, pin = match.groups()
            if not launch_done:
                if launch is None and pin.startswith(start.group(1) + "/"):
                    launch = time
                    first_data = len(stages) + 1
                stages.append((pin, float(cap) if cap else None, float(delay)))
            elif capture is None and pin.startswith(end.group(1) + "/"):
                capture = time
        if None in (launch, capture, edge, arrival):
            sys.exit(f"{path}: cannot split the path to {end.group(1)}")
        paths.append({
            "end": end.group(1),
            "launch": float(launch),
            "data": arrival - float(launch),
            "cells": sum(delay for _, cap, delay in stages[first_data:] if cap is not None),
            "wires": sum(delay for _, cap, delay in stages[first_data:] if cap is None),
            "capture": float(capture) - edge,
            "crpr": figures.get("clock reconvergence pessimism", 0.0),
            "setup": -figures.get("library setup time", 0.0),
            "slack": float(slack.group(1)),
            "stages": stages,
        })
    if not paths:
        sys.exit(f"{path}: no path")
    return paths


def read_spef(path, wanted):
    """Total, ground and coupling capacitance (pF) and worst driver-to-sink resistance (ohm) of the wanted nets."""
    names, nets = {}, {}
    scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key)
                net = None
                if name in wanted:
                    net = nets[name] = {"total": float(total), "ground": 0.0, "coupling": 0.0, "resistors": [], "pins": []}
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
            elif line.startswith("*END"):
                net = None
            elif net is None:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].replace("\\", "")
            else:
                fields = line.split()
                if section == "*CONN" and fields and fields[0] in ("*I", "*P"):
                    net["pins"].append((fields[1], fields[2]))
                elif section == "*CAP" and len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif section == "*CAP" and len(fields) == 4:
                    net["coupling"] += float(fields[3])
                elif section == "*RES" and len(fields) == 4:
                    net["resistors"].append((fields[1], fields[2], float(fields[3])))
    for name, net in nets.items():
        for key in ("total", "ground", "coupling"):
            net[key] *= scale
        net["resistance"] = worst_resistance(net)
    return nets


def worst_resistance(net):
    graph = defaultdict(list)
    for a, b, ohms in net["resistors"]:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    drivers = [pin for pin, direction in net["pins"] if direction == "O" or (direction == "I" and ":" not in pin)]
    if not drivers:
        return 0.0
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, ohms in graph[node]:
            if length + ohms < distance.get(other, float("inf")):
                distance[other] = length + ohms
                heapq.heappush(queue, (length + ohms, other))
    return max(distance.get(pin, 0.0) for pin, _ in net["pins"])


def read_drivers(netlist):
    """Net of each instance output pin, from a flat Verilog netlist."""
    nets = {}
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", open(netlist).read(), re.S | re.M):
        instance = match.group(1).lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(2)):
            nets[f"{instance}/{pin}"] = net.strip().lstrip("\\")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the same setup paths timed on two SPEF files.")
    parser.add_argument("--paths", nargs=2, required=True, metavar=("A", "B"), help="path reports of each")
    parser.add_argument("--names", nargs=2, default=("A", "B"))
    parser.add_argument("--spef", nargs=2, metavar=("A", "B"), help="both SPEF files, for the nets of the first path")
    parser.add_argument("--netlist", help="Verilog that names the nets of the first path")
    args = parser.parse_args()

    first, second = (read_paths(path) for path in args.paths)
    if [path["end"] for path in first] != [path["end"] for path in second]:
        sys.exit("the two reports do not end at the same registers")
    a, b = args.names
    print(f"{'endpoint':36} {'slack ' + a:>14} {'slack ' + b:>14}"
          + "".join(f" {key:>8}" for key in ("launch", "data", "cells", "wires", "capture", "crpr", "setup")))
    for one, other in zip(first, second):
        print(f"{one['end'][:36]:36} {one['slack']:14.4f} {other['slack']:14.4f}"
              + "".join(f" {other[key] - one[key]:+8.4f}"
                        for key in ("launch", "data", "cells", "wires", "capture", "crpr", "setup")))

    if not (args.spef and args.netlist):
        return
    drivers = read_drivers(args.netlist)
    stages = [(pin, cap, other_cap) for (pin, cap, _), (_, other_cap, _) in zip(first[0]["stages"], second[0]["stages"])
              if cap is not None]
    nets = {pin: drivers.get(pin, pin) for pin, _, _ in stages}
    spefs = [read_spef(path, set(nets.values())) for path in args.spef]
    print()
    print(f"nets of the path to {first[0]['end']}, capacitance in fF, resistance in ohm")
    print(f"{'driver':36} {'load ' + a:>8} {'load ' + b:>8} {'wire ' + a:>8} {'wire ' + b:>8}"
          f" {'cc ' + a:>8} {'cc ' + b:>8} {'R ' + a:>8} {'R ' + b:>8}")
    for pin, cap, other_cap in stages:
        one, other = (spef.get(nets[pin]) for spef in spefs)
        if one is None or other is None:
            sys.exit(f"net {nets[pin]} of {pin} is missing from a SPEF file")
        print(f"{pin[:36]:36} {cap * 1e3:8.2f} {other_cap * 1e3:8.2f} {one['total'] * 1e3:8.2f} {other['total'] * 1e3:8.2f}"
              f" {one['coupling'] * 1e3:8.2f} {other['coupling'] * 1e3:8.2f} {one['resistance']:8.1f} {other['resistance']:8.1f}")


if __name__ == "__main__":
    main()
