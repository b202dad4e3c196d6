#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from pathlib import Path

RESET_DOMAINS = 15
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


def read_result(path):
    """Lines of one session's result, and the session named by its closing 'complete' line."""
    if not Path(path).is_file():
        raise SystemExit(f"flat timing: {path} is missing")
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[-1][0] != "complete":
        raise SystemExit(f"flat timing: {path} did not run to its end")
    return lines[:-1], tuple(lines[-1][1:])


def sources(args):
    return [f"{name}: {value}" for name, value in (entry.split("=", 1) for entry in args.source or [])]


def derate_lines(derates):
    if not derates:
        return []
    lines = ["Derates in force, measured on the worst reset paths (late, early):"]
    for (mode, corner), (late, early) in sorted(derates.items()):
        lines.append(f"{mode:6} {corner:6} {late:>6} {early:>6}")
    return lines + [""]


def timing(args):
    rows = []
    violators = []
    resets = []
    endpoints = {}
    derates = {}
    problems = []
    sessions = []
    for path in args.results:
        lines, session = read_result(path)
        sessions.append(session)
        for fields in lines:
            kind = fields[0]
            if kind == "annotation" and len(fields) == 4:
                if int(fields[3]):
                    problems.append(f"{fields[1]} {fields[2]}: {fields[3]} drivers without parasitics")
            elif kind == "slack" and len(fields) == 8:
                _, mode, corner, check, group, worst, total, count = fields
                verdict = "pass" if float(worst) >= 0 else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"{mode} {corner} {check} {group}: WNS {worst} ns")
                rows.append((mode, corner, check, group, worst, total, count, verdict))
            elif kind == "violators" and len(fields) == 6:
                violators.append(fields[1:])
            elif kind == "reset" and len(fields) == 6:
                _, mode, corner, domain, recovery, removal = fields
                verdict = "pass"
                for check, figure in (("recovery", recovery), ("removal", removal)):
                    if figure == "none" or float(figure) < 0:
                        verdict = "FAIL"
                        problems.append(f"{domain} {corner} {check}: {figure}")
                resets.append((domain, corner, recovery, removal, verdict))
            elif kind == "endpoints" and len(fields) == 7:
                _, mode, corner, domain, clock, recovery_count, removal_count = fields
                endpoints[(domain, corner)] = (clock, int(recovery_count), int(removal_count))
            elif kind == "derate" and len(fields) == 5:
                _, mode, corner, late, early = fields
                derates[(mode, corner)] = (late, early)
            else:
                raise SystemExit(f"flat timing: {path}: unparsed line {' '.join(fields)}")
    for needed in args.expect:
        if tuple(needed.split(":")) not in sessions:
            problems.append(f"no result for {needed}")
    for corner in ("slow", "fast"):
        domains = {row[0] for row in resets if row[1] == corner}
        if len(domains) != RESET_DOMAINS:
            problems.append(f"{len(domains)} reset domains timed at {corner}, {RESET_DOMAINS} expected")

    # Every reset figure needs its endpoint count, and every functional
    # session the derate that its paths carried.
    for domain, corner, _, _, _ in resets:
        if (domain, corner) not in endpoints:
            problems.append(f"{domain} {corner}: no endpoint count")
    for mode, corner in sorted({session for session in sessions if session[0] == "func"}):
        if (mode, corner) not in derates:
            problems.append(f"{mode} {corner}: no derate stated")
            continue
        late, early = derates[(mode, corner)]
        if "none" in (late, early) or float(late) < LATE_DERATE - 0.0005 or float(early) > EARLY_DERATE + 0.0005:
            problems.append(f"{mode} {corner}: derate late {late} early {early}, "
                            f"{LATE_DERATE:.3f} and {EARLY_DERATE:.3f} expected")

    verdict = "FAIL" if problems else "PASS"
    text = [f"Flat timing of {args.top} with its partitions linked in, against {args.limits}", ""]
    text += sources(args) + [""]
    text.append(f"{'mode':6} {'corner':6} {'check':6} {'group':14} {'WNS (ns)':>9} {'TNS (ns)':>10} {'endpoints':>9}  result")
    for mode, corner, check, group, worst, total, count, result in rows:
        text.append(f"{mode:6} {corner:6} {check:6} {group:14} {float(worst):9.3f} {float(total):10.3f} {int(count):9d}  {result}")
    text += ["", "Setup groups hold recovery (asynchronous) and the crossing bounds (path_delay);",
             "hold groups hold removal (asynchronous).", ""]
    text += derate_lines(derates)
    if violators:
        text.append("Failing endpoints by pin:")
        for mode, corner, check, pin, count in violators:
            text.append(f"{mode:6} {corner:6} {check:6} {pin:8} {int(count):6d}")
        text.append("")
    text += [f"problem: {problem}" for problem in problems]
    text.append(f"flat timing: {verdict}")
    Path(args.out).write_text("\n".join(text) + "\n")

    table = [f"Reset domains of {args.top}, flat, functional mode", ""]
    table.append(f"{'domain':10} {'clock':10} {'corner':6} {'endpoints':>9} {'recovery WNS (ns)':>18} "
                 f"{'removal WNS (ns)':>17}  result")
    for domain, corner, recovery, removal, result in resets:
        clock, recovery_count, removal_count = endpoints.get((domain, corner), ("none", 0, 0))
        count = str(recovery_count) if recovery_count == removal_count else f"{recovery_count}/{removal_count}"
        table.append(f"{domain:10} {clock:10} {corner:6} {count:>9} {recovery:>18} {removal:>17}  {result}")
    table += ["", "Endpoints are the reset pins that each domain's synchronizer reaches, timed for",
              "recovery (and removal, after the slash where the two counts differ).", ""]
    table += derate_lines(derates)
    reset_problems = [problem for problem in problems if "reset domains" in problem or "derate" in problem
                      or any(problem.startswith(row[0] + " ") for row in resets)]
    table.append("")
    table.append(f"reset timing: {'FAIL' if reset_problems else 'PASS'}")
    Path(args.resets).write_text("\n".join(table) + "\n")

    print("\n".join(text))
    print("\n".join(table))
    if problems:
        sys.exit(1)


def clocks(args):
    words = Path(args.targets).read_text().split() if Path(args.targets).is_file() else args.targets.split()
    if len(words) % 3:
        raise SystemExit(f"clock targets: targets must come in threes (clock, skew, insertion): {words}")
    targets = [(words[i], float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)]
    measured = {}
    for path in args.results:
        lines, session = read_result(path)
        corner = session[0]
        for fields in lines:
            if fields[0] != "clock" or len(fields) != 8:
                raise SystemExit(f"clock targets: {path}: unparsed line {' '.join(fields)}")
            _, _, name, early, late, skew, early_pin, late_pin = fields
            if fields[1] != corner:
                raise SystemExit(f"clock targets: {path}: a {fields[1]} line in the {corner} result")
            measured[(corner, name)] = (float(late), float(skew), early_pin, late_pin)

    problems = []
    text = [f"Clock targets of {args.top}, flat from the block's ports, judged at the slow corner", ""]
    text += sources(args) + [""]
    text.append(f"{'clock':10} {'corner':6} {'insertion (ns)':>14} {'target':>7} {'skew (ns)':>9} {'target':>7}  result")
    for pattern, skew_target, insertion_target in targets:
        names = sorted({name for (_, name) in measured if fnmatch.fnmatch(name, pattern)})
        if not names:
            problems.append(f"no clock matches {pattern}")
        for name in names:
            for corner in args.corners:
                if (corner, name) not in measured:
                    problems.append(f"{name} not measured at {corner}")
                    continue
                insertion, skew, _, _ = measured[(corner, name)]
                if corner == "slow":
                    result = "pass" if insertion <= insertion_target and skew <= skew_target else "FAIL"
                    if result == "FAIL":
                        problems.append(f"{name}: insertion {insertion:.3f} ns, skew {skew:.3f} ns")
                else:
                    result = "report"
                text.append(f"{name:10} {corner:6} {insertion:14.3f} {insertion_target:7.2f} {skew:9.3f} "
                            f"{skew_target:7.2f}  {result}")
    text += ["", "Sinks of the largest and smallest latency at the slow corner:"]
    for (corner, name), (_, _, early_pin, late_pin) in sorted(measured.items()):
        if corner == "slow":
            text.append(f"{name}: earliest {early_pin}, latest {late_pin}")
    text.append("")
    text += [f"problem: {problem}" for problem in problems]
    text.append(f"clock targets: {'FAIL' if problems else 'PASS'}")
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["timing", "clocks"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--results", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", help="NAME=PATH of an input, for the header")
    parser.add_argument("--limits", default="")
    parser.add_argument("--expect", nargs="*", default=[], help="MODE:CORNER sessions that must be present")
    parser.add_argument("--resets")
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"], help="corners that must be measured")
    parser.add_argument("--targets", help="file or string of clock, skew and insertion triples")
    args = parser.parse_args()
    if args.step == "timing":
        if not args.resets:
            parser.error("timing needs --resets")
        timing(args)
    else:
        if not args.targets:
            parser.error("clocks needs --targets")
        clocks(args)


if __name__ == "__main__":
    main()
