#!/usr/bin/env python3

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

RINGLETS = range(4)
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}
ORDER = {"slow": 0, "typ": 1, "fast": 2}
FORWARD_LIMIT = 512
STOPS = {"rx": "receive clock", "core_tx": "gated core and transmit clocks"}
RESTART_LINE = re.compile(r"^RESTART ringlet=(\d+) clock=(rx|core_tx) phase_ns=([-0-9.]+) frames_checked=(\d+) "
                          r"lost=(\d+) duplicated=(\d+) forward_periods=(\d+)\s*$")


class Problems(list):
    def fail(self):
        for problem in self:
            print(f"problem: {problem}", file=sys.stderr)
        sys.exit(1)


def domains():
    names = []
    for ringlet in RINGLETS:
        for side, text in (("rx", "receive"), ("core", "core"), ("tx", "transmit")):
            names.append((f"r{ringlet}_{side}", f"ringlet {ringlet} {text}"))
    names += [("top_core", "top core"), ("top_tx", "top transmit"), ("ring", "register ring")]
    return names


def label(path, names):
    return names.get(str(path).rstrip("/"), str(path))


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 79) + [""]


def signed(value):
    return f"{float(value):+.3f}"


# FLAT RUN
def read_flat(folder, problems):
    figures = {}
    derates = {}
    for corner in CORNERS:
        path = Path(folder) / "flat" / f"func_{corner}.txt"
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
        if not lines or lines[-1][0] != "complete":
            problems.append(f"{path} did not run to its end")
            continue
        for fields in lines:
            if fields[0] == "reset" and len(fields) == 6:
                figures.setdefault((fields[3], corner), {}).update(recovery=fields[4], removal=fields[5])
            elif fields[0] == "endpoints" and len(fields) == 7:
                figures.setdefault((fields[3], corner), {}).update(
                    clock=fields[4], recovery_count=int(fields[5]), removal_count=int(fields[6]))
            elif fields[0] == "derate" and len(fields) == 5:
                derates[corner] = (fields[3], fields[4])
        if corner not in derates:
            problems.append(f"{path}: no derate line")
    for domain, _ in domains():
        for corner in CORNERS:
            entry = figures.get((domain, corner), {})
            for key in ("recovery", "clock"):
                if key not in entry:
                    problems.append(f"flat run: no {key} figure for {domain} at {corner}")
    verdict = None
    summary = Path(folder) / "RESET_TIMING.txt"
    if summary.is_file():
        last = summary.read_text().strip().splitlines()[-1]
        verdict = last.split(":")[-1].strip()
    return figures, derates, verdict


def flat_section(figures, derates, verdict, run):
    text = ["Recovery and removal", "====================", ""]
    derate_text = ", ".join(f"{late} late and {early} early at the {corner} corner"
                            for corner, (late, early) in derates.items())
    text += paragraph(
        "We time the release of every domain flat, with the top's netlist and parasitics and the",
        "partition's linked into all four instances, in functional mode. The endpoints of a domain",
        "are the reset pins that its synchronizer's second flop reaches, each timed for recovery",
        "and for removal. The derates in force were measured on the worst paths as the ratio of",
        f"their arrival times with and without derates: {derate_text}. Slack is in ns.")
    rows = []
    for domain, name in domains():
        for corner in CORNERS:
            entry = figures[(domain, corner)]
            clock = f"``{entry['clock']}``"
            if domain.startswith("r") and domain.endswith(("_core", "_tx")) and domain[1].isdigit():
                clock += ", gated"
            count = str(entry["recovery_count"])
            if entry["recovery_count"] != entry["removal_count"]:
                count = f"{entry['recovery_count']} ({entry['removal_count']} for removal)"
            recovery = signed(entry["recovery"]) if entry["recovery"] != "none" else "not timed"
            removal = signed(entry["removal"]) if entry["removal"] != "none" else "not timed"
            rows.append([name, clock, count, recovery, removal, CORNER_NAMES[corner], run])
    text += rst_table(["domain", "clock", "endpoints", "worst recovery", "worst removal", "corner", "run"],
                      rows, [16, 16, 11, 11, 11, 18, 17])

    worst = {}
    for check in ("recovery", "removal"):
        timed = [(float(entry[check]), domain, corner) for (domain, corner), entry in figures.items()
                 if entry[check] != "none"]
        worst[check] = min(timed)
    names = dict(domains())
    closing = [f"The worst recovery is {signed(worst['recovery'][0])} ns ({names[worst['recovery'][1]]},"
               f" {worst['recovery'][2]} corner) and the worst removal {signed(worst['removal'][0])} ns"
               f" ({names[worst['removal'][1]]}, {worst['removal'][2]} corner)."]
    if verdict:
        closing.append(f"The flat check of the reset domains ended with {verdict}.")
    return text + paragraph(*closing)


# SIGN-OFF RUNS
def read_signoff(folder, problems):
    path = Path(folder) / "report.json"
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None, []
    report = json.loads(path.read_text())
    slack = report.get("checks", {}).get("slack", {})
    items = {}
    for item in slack.get("items", []):
        kind, _, rest = item["name"].partition("/")
        if kind in ("recovery", "removal"):
            mode, corner = rest.split("/", 1)
            items[(mode, corner, kind)] = (item["status"], item["text"])
    if not items:
        problems.append(f"{path}: no recovery or removal item in its slack check")
    return report, items


def signoff_figure(entry):
    if entry is None:
        return "not reported"
    status, text = entry
    match = re.match(r"([-0-9.]+) ns \(at least [-0-9.]+\), (\S+) to (\S+)", text)
    if not match:
        return text
    slack, start, end = match.groups()
    return f"{signed(slack)} (``{start}`` to ``{end}``){'' if status == 'pass' else ', ' + status.upper()}"


def signoff_section(runs):
    derated = all(item["status"] == "pass" for _, report, _, _ in runs
                  for item in report.get("checks", {}).get("sdc", {}).get("items", [])
                  if item["name"].startswith("derate/"))
    text = paragraph(
        "The sign-off of each level times recovery and removal on its own layout at every corner,",
        "the partition from its own synchronizers and the top with the partitions by their timing",
        "views." + (" Its constraint check found the 5% derates in every mode." if derated else ""),
        "The paths from a partition's synchronizers to its flops lie wholly inside the partition,",
        "so its sign-off times them. The ring reset crosses the levels, from the top's synchronizer",
        "to the partitions' ring nodes, and each level times it only up to or from the partition",
        "pin ``ring_rst_n``. The flat run times it whole. The sign-off slack check gives these worst",
        "figures (ns, worst path in parentheses):")
    rows = []
    for folder, report, items, run in runs:
        modes = sorted({key[0] for key in items}, key=lambda mode: (mode != "func", mode))
        corners = sorted({key[1] for key in items}, key=lambda corner: ORDER.get(corner.split("_")[0], 3))
        for mode in modes:
            for corner in corners:
                rows.append([f"``{report.get('top', folder)}``", mode, corner.replace("_", " "),
                             signoff_figure(items.get((mode, corner, "recovery"))),
                             signoff_figure(items.get((mode, corner, "removal"))), run])
    text += rst_table(["level", "mode", "corner", "worst recovery", "worst removal", "run"],
                      rows, [11, 7, 15, 28, 28, 11])
    for folder, report, items, _ in runs:
        for mode in sorted({key[0] for key in items}):
            if any(key[0] == mode and key[2] == "removal" for key in items):
                continue
            sentences = [f"The sign-off report of ``{report.get('top', folder)}`` gives no removal figure in {mode} mode."]
            if mode == "shift":
                sentences += ["In shift mode every reset follows ``por_n`` through the synchronizers' bypass, and",
                              "the shift constraints bound ``por_n`` by one shift period with no hold check, so no",
                              "removal path remains."]
            text += paragraph(*sentences)
    return text


# CLOCK STOP AND RESTART
def run_name(path):
    test = re.search(r"(?:test=)?([a-z_]+)[-,](?:seed=)?(\d+)", Path(path).name)
    return f"+test={test.group(1)} +seed={test.group(2)}" if test else Path(path).name


def read_restarts(logs, names, problems):
    rows = []
    for log in logs:
        path = Path(log)
        if not path.is_file():
            problems.append(f"bench log {log} is missing")
            continue
        lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
        ended = [line for line in lines if line.startswith("BENCH ")]
        if not ended or ended[-1] != "BENCH PASS":
            problems.append(f"{log}: the bench run did not end with BENCH PASS")
        for line in lines:
            if not line.startswith("RESTART"):
                continue
            match = RESTART_LINE.match(line)
            if not match:
                problems.append(f"{log}: unparsed line: {line}")
                continue
            ringlet, clock, phase, checked, lost, duplicated, periods = match.groups()
            rows.append(dict(ringlet=int(ringlet), clock=clock, phase=float(phase), checked=int(checked),
                             lost=int(lost), duplicated=int(duplicated), periods=int(periods),
                             run=f"{run_name(log)}, {names[log]}" if log in names else run_name(log)))
    if not rows:
        problems.append(f"no RESTART line in {', '.join(logs) or 'no bench log'}")
        return rows
    for ringlet in RINGLETS:
        for clock, text in STOPS.items():
            if not any(row["ringlet"] == ringlet and row["clock"] == clock for row in rows):
                problems.append(f"no restart of ringlet {ringlet} after its {text} stopped")
    for row in rows:
        row["verdict"] = "pass"
        if row["lost"] or row["duplicated"]:
            row["verdict"] = "FAIL"
            problems.append(f"ringlet {row['ringlet']} {row['clock']} stop ({row['run']}): {row['lost']} lost, "
                            f"{row['duplicated']} duplicated on the running ringlets")
        if row["periods"] > FORWARD_LIMIT:
            row["verdict"] = "FAIL"
            problems.append(f"ringlet {row['ringlet']} {row['clock']} stop ({row['run']}): forwards again after "
                            f"{row['periods']} periods, {FORWARD_LIMIT} allowed")
    return rows


def restart_section(rows, logs, names, problems):
    text = ["Clock stop and restart", "======================", ""]
    text += paragraph(
        "The top-level testbench stops one ringlet's clocks at a time under traffic on all four",
        "ringlets, either a receive clock with its ``rN_los`` raised or the partition's gated core",
        "and transmit clocks by the out-of-service sequence. A row passes when no frame of the",
        "running ringlets is lost or duplicated and the restarted ringlet forwards again within",
        f"{FORWARD_LIMIT} of its periods. The phase is the restart's offset in ns within the stopped",
        "clock's period.")
    if not rows:
        text += paragraph("There is no table yet, because the bench logs hold no ``RESTART`` line:")
        text += [f"* ``{log}``" + (f" ({names[log]})" if log in names else "") for log in logs]
        return text + [""]
    rows.sort(key=lambda row: (row["ringlet"], row["clock"] != "rx", row["run"], row["phase"]))
    table = [[str(row["ringlet"]), STOPS[row["clock"]], f"{row['phase']:.2f}", str(row["checked"]),
              f"{row['lost']} / {row['duplicated']}", str(row["periods"]), row["verdict"],
              f"``{row['run']}``"] for row in rows]
    text += rst_table(["ringlet", "clock stopped", "phase (ns)", "frames checked on the running ringlets",
                       "lost / duplicated", f"periods to forward again (at most {FORWARD_LIMIT})", "result", "run"],
                      table, [8, 18, 9, 14, 11, 12, 8, 20])
    if problems:
        text += ["Open:", ""] + [f"* {problem}" for problem in problems] + [""]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", help="folder of the flat checks (flat/func_slow.txt, flat/func_fast.txt)")
    parser.add_argument("--signoff", nargs="*", default=[], help="sign-off run folders holding report.json")
    parser.add_argument("--bench-logs", nargs="*", default=[], help="logs of the clock stop and out-of-service runs")
    parser.add_argument("--name", action="append", default=[], help="PATH=RUN, the run name shown for a folder or log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = dict(entry.rsplit("=", 1) for entry in args.name)
    names = {path.rstrip("/"): run for path, run in names.items()}
    inputs = Problems()
    text = [f".. Generated by scripts/reset_results.py ('make reset-results'). Edits here are lost.", "",
            "=============", "Reset results", "=============", ""]
    text += paragraph(
        "The block has 15 reset domains, the receive, core and transmit domains of each of the",
        "four partitions and the top's core, transmit and register ring domains. Each domain",
        "asserts its reset asynchronously and releases it through a reset synchronizer in its own",
        "clock, on the second rising edge after the request ends. A ringlet's clocks may stop and",
        "restart while the other three ringlets keep forwarding.")

    if args.flat:
        figures, derates, verdict = read_flat(args.flat, inputs)
        runs = []
        for folder in args.signoff:
            report, items = read_signoff(folder, inputs)
            if report is not None:
                runs.append((folder, report, items, label(folder, names)))
        if inputs:
            inputs.fail()
        text += flat_section(figures, derates, verdict, label(args.flat, names))
        if runs:
            text += signoff_section(runs)

    results = Problems()
    rows = read_restarts(args.bench_logs, names, results)
    text += restart_section(rows, args.bench_logs, names, results)

    def source(kind, path, key):
        return f"* {kind}: ``{path}``" + (f" ({names[key]})" if key in names else "")

    sources = [source("flat checks", args.flat, args.flat.rstrip("/"))] if args.flat else []
    sources += [source("sign-off run", f"{folder}/report.json", folder.rstrip("/")) for folder in args.signoff]
    sources += [source("bench log", log, log) for log in args.bench_logs]
    text += ["Sources", "=======", "", "This note is written by ``make reset-results`` from:", ""] + sources + [""]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"reset results: wrote {args.out}")
    if results:
        results.fail()


if __name__ == "__main__":
    main()
