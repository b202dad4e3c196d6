#!/usr/bin/env python3
"""Power by group and register banks by unit, from a sign-off power run."""

import argparse
import json
import math
import re
import sys
from fnmatch import fnmatchcase
from collections import defaultdict
from pathlib import Path

SUFFIX = re.compile(r"\$_([A-Z0-9]+)_[A-Z0-9]*_?$")
BIT = re.compile(r"\[\d+\]$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class BadInput(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in columns if name not in header]
        if missing:
            raise BadInput(f"{path}: no column {', '.join(missing)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BadInput(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            for name in columns[2:]:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise BadInput(f"{path}:{number}: {name} is not a number: {row[name]!r}")
            rows.append(row)
    if not rows:
        raise BadInput(f"{path}: no rows")
    return rows


def read_activity(path):
    """Toggle rate (per second) of every annotated pin, by its dotted name."""
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    rates = {}
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name = found.group(1).replace("\\", "")
                rates[name] = float(found.group(2))
            elif line.startswith("set \"::so::activity"):
                raise BadInput(f"{path}:{number}: line not understood")
    if not rates:
        raise BadInput(f"{path}: no activity")
    return rates


def group_of(row):
    name, cell = row["instance"], row["cell"]
    if cell.startswith("RM_"):
        return "SRAM macros"
    if cell == "rpr_ringlet":
        return "partitions"
    if "slgcp" in cell:
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree buffers and wire"
    if re.match(r"sg13g2_s?df", cell):
        return "registers"
    return "combinational logic"


def register_parts(name):
    """Bank and unit of a register from its synthesized name."""
    found = SUFFIX.search(name)
    kind = found.group(1) if found else ""
    register = name[: found.start()] if found else name
    bank = BIT.sub("", register) if BIT.search(register) else register
    path = bank.split(".")
    unit = ".".join(path[:-1]) or "(level)"
    return bank, unit, kind


def unit_of(unit, depth):
    parts = [part for part in unit.split(".") if not part.startswith("g_")]
    return ".".join(parts[:depth]) if parts else "(level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="a sign-off run folder with a power check")
    parser.add_argument("--split", required=True, type=Path, help="registers' clock-pin power (scripts/power_split.tcl)")
    parser.add_argument("--partition-mw", type=float, default=None, help="one partition copy's power from its own run")
    parser.add_argument("--copies", type=int, default=0, help="partition copies at this level")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--min-flops", type=int, default=8, help="smallest bank")
    parser.add_argument("--gate-uw", type=float, required=True, help="one bank gate's power at 115 MHz")
    parser.add_argument("--never", action="append", default=[], help="bank names never gated (glob)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--banks", required=True, type=Path, help="tab-separated bank table")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
        figures = report["figures"]
        total_mw = figures["power_mw"]
        instances = read_table(args.run / "power" / "instances.tsv",
                               ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        split = {row["instance"]: row for row in read_table(args.split, ["instance", "cell", "clock_internal_w", "clock_activity"])}
        rates = read_activity(args.run / "activity" / "activity.tcl")
    except (BadInput, KeyError, json.JSONDecodeError, OSError) as error:
        print(f"FAIL bad input: {error}", file=sys.stderr)
        return 1

    # GROUPS
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    leakage = 0.0
    registers = []
    for row in instances:
        group = group_of(row)
        leakage += row["leakage_w"]
        if group == "registers":
            if row["instance"].startswith("spare_"):
                group = "combinational logic"
            else:
                if row["instance"] not in split:
                    print(f"FAIL bad input: register {row['instance']} has no clock-pin power", file=sys.stderr)
                    return 1
                clock_pin = split[row["instance"]]["clock_internal_w"]
                groups["register clock pins"][0] += clock_pin
                groups["register data and outputs"][0] += row["internal_w"] - clock_pin
                groups["register data and outputs"][1] += row["switching_w"]
                registers.append(row)
                continue
        groups[group][0] += row["internal_w"]
        groups[group][1] += row["switching_w"]

    summed_mw = sum(internal + switching for internal, switching, _ in groups.values()) * 1e3 + leakage * 1e3
    if abs(summed_mw - total_mw) > 0.01 * total_mw:
        print(f"FAIL bad input: instances sum to {summed_mw:.3f} mW, the run reports {total_mw:.3f} mW", file=sys.stderr)
        return 1

    lines = [f"Power by group, run folder {args.run.name}, total {total_mw:.2f} mW", ""]
    lines += ["=================================  ==========  ==========  ==========  =======",
              "group                              internal    switching   total       share",
              "=================================  ==========  ==========  ==========  ======="]
    order = ["clock tree buffers and wire", "clock gates", "register clock pins", "register data and outputs",
             "combinational logic", "SRAM macros", "partitions"]
    for group in order:
        if group not in groups:
            continue
        internal, switching, _ = groups[group]
        part = (internal + switching) * 1e3
        lines.append(f"{group:<33}  {internal * 1e3:>8.3f}    {switching * 1e3:>8.3f}    {part:>8.3f}    {100 * part / total_mw:>5.1f}%")
    lines.append(f"{'leakage':<33}  {'':>8}    {'':>8}    {leakage * 1e3:>8.3f}    {100 * leakage * 1e3 / total_mw:>5.1f}%")
    lines.append("=================================  ==========  ==========  ==========  =======")
    if args.copies and args.partition_mw is not None:
        lines += ["", f"With {args.copies} partition copies at {args.partition_mw:.2f} mW each from the partition's own run,"
                  f" the level's power is {total_mw + args.copies * args.partition_mw:.2f} mW"
                  f" ({total_mw:.2f} mW of its own)."]

    # BANKS
    banks = defaultdict(lambda: {"flops": 0, "clock_w": 0.0, "power_w": 0.0, "rates": [], "kind": set(), "clock": 0.0})
    for row in registers:
        bank, unit, kind = register_parts(row["instance"])
        entry = banks[bank]
        entry["unit"] = unit_of(unit, args.depth)
        entry["flops"] += 1
        entry["clock_w"] += split[row["instance"]]["clock_internal_w"]
        entry["power_w"] += row["total_w"]
        entry["kind"].add(kind)
        clock = split[row["instance"]]["clock_activity"] / 2.0
        entry["clock"] = max(entry["clock"], clock)
        output = rates.get(row["instance"] + ".Q")
        if output is None:
            print(f"FAIL bad input: register {row['instance']} has no output activity", file=sys.stderr)
            return 1
        entry["rates"].append(output)

    units = defaultdict(lambda: {"flops": 0, "clock_w": 0.0, "power_w": 0.0, "candidate_flops": 0, "saving_w": 0.0})
    bank_rows = []
    for bank, entry in sorted(banks.items()):
        clock = entry["clock"]
        if clock <= 0:
            low = high = 0.0
        else:
            low = max(entry["rates"]) / clock
            high = min(1.0, sum(entry["rates"]) / clock)
        enabled = any(kind.startswith("DFFE") for kind in entry["kind"])
        gates = math.ceil(entry["flops"] / 8)
        gate_w = args.gate_uw * 1e-6 * (clock / 115e6) * gates
        saving = (1.0 - high) * entry["clock_w"] - gate_w
        never = any(fnmatchcase(bank, pattern) for pattern in args.never)
        candidate = enabled and not never and entry["flops"] >= args.min_flops and saving > 0
        unit = units[entry["unit"]]
        unit["flops"] += entry["flops"]
        unit["clock_w"] += entry["clock_w"]
        unit["power_w"] += entry["power_w"]
        if candidate:
            unit["candidate_flops"] += entry["flops"]
            unit["saving_w"] += saving
        bank_rows.append((bank, entry["unit"], entry["flops"], "never" if never else ("enable" if enabled else "every cycle"), clock / 1e6,
                          low, high, entry["clock_w"] * 1e3, saving * 1e3, "yes" if candidate else "no"))

    lines += ["", "Registers by unit (clock-pin power is what the register draws with its data still;"
              " the saving counts each candidate bank at its highest possible duty, less its gates)", ""]
    lines += ["=================================  ======  ==========  ==========  ==========  ==========",
              "unit                               flops   registers   clock pins  candidate   saving",
              "                                           mW          mW          flops       mW",
              "=================================  ======  ==========  ==========  ==========  =========="]
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["power_w"]):
        lines.append(f"{name:<33}  {unit['flops']:>6}  {unit['power_w'] * 1e3:>8.3f}    {unit['clock_w'] * 1e3:>8.3f}"
                     f"    {unit['candidate_flops']:>8}    {unit['saving_w'] * 1e3:>8.3f}")
    flops = sum(unit["flops"] for unit in units.values())
    candidates = sum(unit["candidate_flops"] for unit in units.values())
    saving = sum(unit["saving_w"] for unit in units.values()) * 1e3
    lines.append(f"{'total':<33}  {flops:>6}  {sum(u['power_w'] for u in units.values()) * 1e3:>8.3f}    "
                 f"{sum(u['clock_w'] for u in units.values()) * 1e3:>8.3f}    {candidates:>8}    {saving:>8.3f}")
    lines.append("=================================  ======  ==========  ==========  ==========  ==========")

    args.out.write_text("\n".join(lines) + "\n")
    with args.banks.open("w") as table:
        table.write("bank\tunit\tflops\tloads\tclock_mhz\tduty_low\tduty_high\tclock_pin_mw\tsaving_mw\tcandidate\n")
        for row in bank_rows:
            table.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
