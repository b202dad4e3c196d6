#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

MARGIN = 256  # bits compared on the longest chain


def read_chains(path, offsets=(0,)):
    """Chain length and clock for each scan port, from a stitch order table."""
    lengths = {}
    clocks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            raise SystemExit(f"scan shift: {path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"scan shift: {path}:{number}: unparsed line")
            chain = int(fields[0])
            position = int(fields[1])
            lengths[chain] = max(lengths.get(chain, 0), position + 1)
            clocks.setdefault(chain, set()).add(fields[3])
    chains = {}
    for offset in offsets:
        for chain, length in lengths.items():
            chains[offset + chain] = (length, "/".join(sorted(clocks[chain])), path)
    return chains


def gather(args):
    chains = read_chains(args.chains)
    if args.block_chains:
        offsets = [int(value) for value in args.block_offsets.split(",")]
        for port, entry in read_chains(args.block_chains, offsets).items():
            if port in chains:
                raise SystemExit(f"scan shift: port {port} has chains in both tables")
            chains[port] = entry
    if not chains:
        raise SystemExit("scan shift: no chains listed")
    if max(chains) >= args.ports:
        raise SystemExit(f"scan shift: chain {max(chains)} beyond the {args.ports} scan ports")
    return chains


def prepare(args):
    chains = gather(args)
    cycles = max(length for length, _, _ in chains.values()) + MARGIN
    generator = random.Random(args.seed)
    lines = []
    for _ in range(cycles):
        bits = [generator.randint(0, 1) for _ in range(args.ports)]
        lines.append("".join(str(bit) for bit in reversed(bits)))
    Path(args.pattern).write_text("\n".join(lines) + "\n")
    print(cycles)


def judge(args):
    chains = gather(args)
    pattern = Path(args.pattern).read_text().split()
    response = Path(args.response).read_text().split()
    cycles = len(pattern)
    if len(response) != cycles:
        raise SystemExit(f"scan shift: {len(response)} response lines for {cycles} shifts")
    for number, line in enumerate(response, start=1):
        if len(line) != args.ports or not re.fullmatch(r"[01xXzZ]+", line):
            raise SystemExit(f"scan shift: {args.response}:{number}: unparsed line")

    # Column of scan port N, counted from the right.
    def column(lines, port):
        return [line[args.ports - 1 - port] for line in lines]

    failures = 0
    report = []
    for port in range(args.ports):
        if port not in chains:
            report.append(f"NONE chain {port}: no flops listed")
            continue
        length, clock, source = chains[port]
        sent = column(pattern, port)
        seen = column(response, port)
        expected = sent[: cycles - (length - 1)]
        received = seen[length - 1 :]
        wrong = sum(1 for a, b in zip(expected, received) if a != b)
        unknown = sum(1 for b in received if b not in "01")
        if wrong == 0:
            report.append(f"PASS chain {port} ({clock}): {length} flops, {len(received)} bits out intact "
                          f"after {length} shifts")
            continue
        failures += 1
        emerges = None
        for delay in range(cycles - MARGIN // 2):
            if all(a == b for a, b in zip(sent[: cycles - delay], seen[delay:])):
                emerges = delay + 1
                break
        if emerges:
            where = f"the pattern emerges after {emerges} shifts"
        elif len(set(received)) == 1:
            where = f"the output stays at {received[0]}"
        else:
            where = "the pattern never emerges"
        report.append(f"FAIL chain {port} ({clock}): {length} flops, {wrong} of {len(received)} bits wrong, "
                      f"{unknown} unknown, {where}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        print(f"scan shift: {failures} chains fail")
        sys.exit(1)
    print(f"scan shift: {len(chains)} chains pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--chains", required=True, help="stitch order of the level's own chains")
    parser.add_argument("--block-chains", help="stitch order of a partition, repeated at each offset")
    parser.add_argument("--block-offsets", default="0", help="first scan port of each partition instance")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--response")
    parser.add_argument("--report")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        if not args.response or not args.report:
            parser.error("judge needs --response and --report")
        judge(args)


if __name__ == "__main__":
    main()
