#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

BEGIN = ".. BEGIN UNIT COUNTS"
END = ".. END UNIT COUNTS"
SPARE = re.compile(r"_(buf|tiehi|tielo)")
ANONYMOUS = re.compile(r"^_\d+_$")
CONSTANT = re.compile(r"\d+'[bdho][0-9a-fA-FxXzZ_]+")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


# LIBERTY
def read_liberty(paths):
    """Pin directions, area and whether the cell is a flop, for every cell of the libraries."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": set(), "area": 0.0, "flop": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                cell["outputs" if match.group(1) == "output" else "inputs"].add(pin)
                pin = None
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and not cell["area"]:
                cell["area"] = float(match.group(1))
            if re.match(r"\s*ff\s*\(", line):
                cell["flop"] = True
    return cells


# RTL HIERARCHY
def read_hierarchy(files):
    """Instance names of each module of the RTL, mapped to the module they instantiate."""
    texts = {path: re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S) for path in files}
    modules = {}
    for path, text in texts.items():
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
    instances = {}
    for name, body in modules.items():
        found = {}
        for match in re.finditer(rf"\b(\w+)\s*{parameters}\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(", body, re.S):
            if match.group(1) in modules:
                found[match.group(2)] = match.group(1)
        instances[name] = found
    return instances


def unit_of(name, top, instances, prefixes):
    """The innermost unit module on the cell's instance path, with that instance's path."""
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", name)
    module = top
    unit = (top, "")
    path = []
    for part in parts[:-1]:
        path.append(part)
        base = part.split("[", 1)[0]
        if base in instances.get(module, {}):
            module = instances[module][base]
            if module.startswith(prefixes):
                unit = (module, ".".join(path))
    return unit


# NETLIST
def read_netlist(path):
    cells = []
    current = None
    for line in Path(path).read_text().splitlines():
        if current is None:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*\($", line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            continue
        if re.match(r"^\s*\);", line):
            cells.append(current)
            current = None
            continue
        match = re.match(r"^\s*\.(\w+)\((.*)\),?\s*$", line)
        if match:
            nets = NET.findall(CONSTANT.sub("", match.group(2)))
            current["pins"][match.group(1)] = [net.rstrip() for net in nets]
    return cells


def assign_units(cells, library, top, instances, prefixes, boundaries):
    """Named cells take the unit of their instance path. A cell that synthesis
    named afresh takes the unit of the nearest named cells that it feeds, the
    most of them on a tie, but only a unit whose own cells also feed it. The
    rest take the unit of the nearest named cells that feed them, and cells fed
    from the ports alone that of the cells they feed."""
    drivers = {}
    loads = defaultdict(list)
    for index, cell in enumerate(cells):
        view = library.get(cell["type"])
        if view is None:
            continue
        for pin, nets in cell["pins"].items():
            for net in nets:
                if pin in view["outputs"]:
                    drivers[net] = index
                elif pin in view["inputs"]:
                    loads[net].append(index)

    units = [None] * len(cells)
    for index, cell in enumerate(cells):
        if cell["type"] not in boundaries and not ANONYMOUS.match(cell["name"]):
            units[index] = unit_of(cell["name"], top, instances, prefixes)
    named = [unit is not None for unit in units]

    def fan_in(index):
        view = library.get(cells[index]["type"], {"inputs": ()})
        return [drivers[net] for pin, nets in cells[index]["pins"].items() if pin in view["inputs"]
                for net in nets if net in drivers]

    def fan_out(index):
        view = library.get(cells[index]["type"], {"outputs": ()})
        return [load for pin, nets in cells[index]["pins"].items() if pin in view["outputs"]
                for net in nets for load in loads.get(net, ())]

    # Units of the named cells in each unnamed cell's fan-in cone, as bits.
    bits = {unit: 1 << position for position, unit in enumerate(sorted(set(filter(None, units))))}
    cone = [0] * len(cells)
    done = list(named)
    for start in range(len(cells)):
        if done[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, ready = stack.pop()
            if done[index]:
                continue
            inputs = fan_in(index)
            if ready:
                mask = 0
                for driver in inputs:
                    mask |= bits[units[driver]] if named[driver] else cone[driver]
                cone[index] = mask
                done[index] = True
                continue
            stack.append((index, True))
            stack += [(driver, False) for driver in inputs if not done[driver]]

    def spread(neighbours, allowed):
        frontier = [index for index, unit in enumerate(units) if unit is not None]
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                for other in neighbours(index):
                    if units[other] is None and cells[other]["type"] not in boundaries \
                            and allowed(other, units[index]):
                        votes[other][units[index]] += 1
            frontier = []
            for other, counter in votes.items():
                best = max(counter.values())
                units[other] = min(unit for unit, count in counter.items() if count == best)
                frontier.append(other)

    spread(fan_in, lambda index, unit: cone[index] & bits[unit])
    spread(fan_out, lambda index, unit: True)
    spread(fan_in, lambda index, unit: True)

    # Cells between ports alone (scan outputs) are the level's own.
    return [unit if unit is not None or cell["type"] in boundaries else (top, "")
            for cell, unit in zip(cells, units)]


# COUNTS
def count(cells, units, library, macros, boundaries):
    rows = defaultdict(lambda: {"instances": set(), "cells": 0, "logic": 0, "registers": 0, "area": 0.0, "macros": 0})
    for cell, unit in zip(cells, units):
        if cell["type"] in boundaries:
            continue
        row = rows[unit[0]]
        row["instances"].add(unit[1])
        if cell["type"] in macros:
            row["macros"] += 1
            continue
        view = library.get(cell["type"])
        if view is None:
            raise SystemExit(f"unit counts: no Liberty view for {cell['type']} ({cell['name']})")
        row["cells"] += 1
        row["area"] += view["area"]
        if not SPARE.search(cell["type"]):
            row["logic"] += 1
        if view["flop"]:
            row["registers"] += 1
    return rows


def count_level(args):
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    instances = read_hierarchy(design["files"])
    library = read_liberty(args.liberty)
    macros = {name for name in library if name.startswith("RM_")}
    boundaries = set(args.boundaries)
    cells = read_netlist(args.netlist)
    units = assign_units(cells, library, top, instances, tuple(args.prefixes.split()), boundaries)
    rows = count(cells, units, library, macros, boundaries)
    totals = {key: sum(row[key] for row in rows.values()) for key in ("cells", "logic", "registers", "area", "macros")}

    # Totals against synthesis's own cell list and the sign-off run that read this netlist.
    problems = []
    listed = Counter()
    listed_area = 0.0
    for line in Path(args.cells).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$", line)
        if match and match.group(3) in library and match.group(3) not in macros:
            listed[match.group(3)] += int(match.group(1))
            listed_area += float(match.group(2))
    parsed = Counter(cell["type"] for cell in cells if cell["type"] not in macros | boundaries)
    if parsed != listed:
        problems.append(f"the netlist's cells differ from {args.cells}: {dict((parsed - listed) + (listed - parsed))}")
    if abs(listed_area - totals["area"]) > 1.0:
        problems.append(f"cell area {totals['area']:.1f} um2 counted, {listed_area:.1f} um2 in {args.cells}")
    report = json.loads(Path(args.report).read_text())
    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    if report.get("inputs", {}).get(args.netlist) != digest:
        problems.append(f"{args.netlist} is not the netlist that {args.report} read")
    figures = report.get("figures", {})
    for key, figure in (("cells", "synth_cells"), ("logic", "logic_cells"), ("registers", "registers")):
        if figures.get(figure) != totals[key]:
            problems.append(f"{key}: {totals[key]} counted, {figures.get(figure)} in {args.report} ({figure})")

    paths = {path for row in rows.values() for path in row["instances"]}
    level = {"top": top, "netlist": args.netlist, "run": args.run, "totals": totals,
             "units": [{"unit": name, "instances": len(row["instances"]),
                        "parent": any(other.startswith(path + ".") for path in row["instances"] for other in paths),
                        **{key: row[key] for key in ("cells", "logic", "registers", "area", "macros")}}
                       for name, row in rows.items()]}
    Path(args.out).write_text(json.dumps(level, indent=1) + "\n")
    print(f"unit counts: {top}: {totals['cells']} cells, {totals['logic']} logic cells, {totals['registers']} "
          f"registers, {totals['area']:.0f} um2 in {len(rows)} units")
    if problems:
        for problem in problems:
            print(f"problem: {problem}", file=sys.stderr)
        sys.exit(1)


def level_table(level, order):
    top = level["top"]
    totals = level["totals"]
    ranked = sorted(level["units"], key=lambda row: (row["unit"] == top, order.get(row["unit"], len(order)), row["unit"]))
    rows = []
    for row in ranked:
        name = f"``{row['unit']}``"
        if row["instances"] > 1:
            name += f" x{row['instances']}"
        if row["parent"] or row["unit"] == top:
            name += " own logic"
        rows.append([name, f"{row['cells']:,}", f"{row['logic']:,}", f"{row['registers']:,}", f"{row['area']:,.0f}",
                     f"{100.0 * row['logic'] / totals['logic']:.1f}%", str(row["macros"] or "")])
    rows.append(["total", f"{totals['cells']:,}", f"{totals['logic']:,}", f"{totals['registers']:,}",
                 f"{totals['area']:,.0f}", "100%", str(totals["macros"])])
    lines = [f".. list-table:: ``{top}``", "   :header-rows: 1", "   :widths: 30 12 12 12 14 10 10", ""]
    for row in [["unit", "cells", "logic cells", "registers", "cell area (um²)", "share of logic cells", "SRAMs"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def largest(level, count):
    ranked = sorted(level["units"], key=lambda row: -row["logic"])[:count]
    share = 100.0 * sum(row["logic"] for row in ranked) / level["totals"]["logic"]
    names = [f"``{row['unit']}``" + (f" (x{row['instances']})" if row["instances"] > 1 else "") for row in ranked]
    return f"{', '.join(names[:-1])} and {names[-1]}", share


def place(args):
    levels = [json.loads(Path(path).read_text()) for path in args.levels]
    order = {name: position for position, name in enumerate(args.order)}
    netlists = " and ".join(f"``{level['netlist']}``" for level in levels)
    runs = " and ".join(level["run"] for level in levels)
    wrap = lambda *sentences: textwrap.wrap(" ".join(sentences), 79) + [""]
    text = [f"{BEGIN} (written by scripts/unit_counts.py, 'make unit-counts')", ""]
    text += wrap(
        f"The counts below are taken from the synthesized netlists {netlists}, which the sign-off",
        f"runs {runs} read. Synthesis flattens each level, and only the registers, SRAMs and",
        "clock gates keep their instance path (``u_tx.u_stq``, ``g_add[2].u_add_buf``), which",
        "names their unit. Each cell that synthesis named afresh is counted with the nearest named",
        "cells that it feeds, if cells of that unit are also in its fan-in, and otherwise with the",
        "nearest named cells that feed it. Logic that a unit computes only for a neighbour's",
        "registers therefore stays with it (``rlt_tx_sel`` in front of the pin registers of",
        "``rlt_tx_if``), but logic at a boundary between two units may land on either side.",
        "Every cell is counted once, so each total equals the level's own count. Logic cells",
        "leave out buffers and tie cells, as the sign-off size check does, and cell area is the",
        "Liberty area of the standard cells without the SRAMs. A unit that contains other units",
        "is given with its own logic only.")
    for level in levels:
        names, share = largest(level, 3)
        text += level_table(level, order)
        text += wrap(f"{names} hold {share:.0f}% of the logic cells of ``{level['top']}``.")
    text.append(END)

    plan = Path(args.plan).read_text()
    if plan.count(BEGIN) != 1 or plan.count(END) != 1:
        raise SystemExit(f"unit counts: {args.plan} needs one '{BEGIN}' and one '{END}' line")
    head, rest = plan.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    Path(args.plan).write_text(head + "\n".join(text) + tail)
    print(f"unit counts: wrote {len(levels)} levels into {args.plan}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    level = steps.add_parser("count", help="count one level's netlist by unit")
    level.add_argument("--netlist", required=True)
    level.add_argument("--cells", required=True, help="synthesis's cell list of that netlist")
    level.add_argument("--design", required=True, help="designs/LEVEL.json, whose files give the hierarchy")
    level.add_argument("--liberty", nargs="+", required=True)
    level.add_argument("--report", required=True, help="the sign-off report.json that read this netlist")
    level.add_argument("--run", required=True, help="name of that sign-off run")
    level.add_argument("--prefixes", default="rlt_ mac_", help="module name prefixes that make a unit")
    level.add_argument("--boundaries", nargs="*", default=[], help="cell types that are other levels")
    level.add_argument("--out", required=True)
    text = steps.add_parser("place", help="write the levels' tables between the markers of the plan")
    text.add_argument("--levels", nargs="+", required=True)
    text.add_argument("--order", nargs="*", default=[], help="unit modules in the order of the tables")
    text.add_argument("--plan", required=True)
    args = parser.parse_args()
    count_level(args) if args.step == "count" else place(args)


if __name__ == "__main__":
    main()
