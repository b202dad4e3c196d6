#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import json
import os
import queue
import re
import shlex
import subprocess
import tomllib

# what sign-off also fails on: the bench's own verdict, $error, $fatal and failed assertions
FAIL_LINE = re.compile(r"BENCH FAIL|%Error|%Fatal|[Aa]ssertion failed|: error:|: fatal:")


def bench_runs(config, top):
    """Sources, listed plusargs and first clock period of a bench, from design.json or an [[extra_bench]]."""
    settings = tomllib.load(open(config, "rb"))
    design = json.load(open(settings["design"]))
    period = design["clocks"][0]["period_ns"]
    if design["bench"]["top"] == top:
        return design["files"] + design["bench"]["files"], design["bench"]["plusargs"], period
    for bench in settings.get("extra_bench", []):
        if bench["top"] == top:
            return design["files"] + bench["files"], bench["plusargs"], period
    raise SystemExit(f"{config}: no bench with top {top}")


def test_cases(plusargs):
    """The listed runs without their seeds, each kind once."""
    cases = []
    for entry in plusargs:
        words = [w for w in entry.split() if not w.startswith("+seed=")]
        words = ["+then_seed=SEED1" if w.startswith("+then_seed=") else w for w in words]
        if words not in cases:
            cases.append(words)
    return cases


def case_name(words):
    return "_".join(w.lstrip("+").replace("test=", "").replace("=SEED1", "") for w in words)


def first_fail(lines):
    for line in lines:
        if FAIL_LINE.search(line):
            return line.strip()
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration that names the design")
    parser.add_argument("--top", required=True, help="bench top")
    parser.add_argument("--sim", required=True, help="simulator command; sources and plusargs follow it")
    parser.add_argument("--built", action="store_true", help="the command is a built bench and takes no sources")
    parser.add_argument("--seeds", default="1-30")
    parser.add_argument("--cores", required=True, help="CPUs to pin to, one run on each, e.g. 9-14")
    parser.add_argument("--period", type=float, help="first clock's period in ns, added last; default from the design")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="run with another copy of a source, such as the bench before a change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    first, last = (int(n) for n in args.seeds.split("-"))
    low, high = (int(n) for n in args.cores.split("-"))
    cores = queue.Queue()
    for core in range(low, high + 1):
        cores.put(core)
    files, plusargs, period = bench_runs(args.config, args.top)
    if args.period is not None:
        period = args.period
    swaps = dict(entry.split("=", 1) for entry in args.replace)
    files = [swaps.get(name, name) for name in files]
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    def run(words, seed):
        name = f"{case_name(words)}-{seed}"
        words = [w.replace("SEED1", str(seed + 1)) for w in words]
        command = shlex.split(args.sim) + ([] if args.built else ["-f", file_list]) + words + [f"+seed={seed}", f"+period_ns={period}"]
        core = cores.get()
        log = os.path.join(args.out, name + ".log")
        try:
            with open(log, "w") as handle:
                handle.write("# " + " ".join(command) + "\n")
                handle.flush()
                try:
                    code = subprocess.run(["taskset", "-c", str(core)] + command, stdout=handle,
                                          stderr=subprocess.STDOUT, timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
        finally:
            cores.put(core)
        lines = open(log, errors="replace").read().splitlines()
        passed = code == 0 and any(l.startswith("BENCH PASS") for l in lines) and not first_fail(lines)
        reason = "" if passed else (first_fail(lines) or f"exit {code}, no BENCH PASS")
        test = next((w.split("=", 1)[1] for w in words if w.startswith("+test=")), "")
        extra = " ".join(w for w in words if not w.startswith("+test="))
        return [test, extra, seed, "pass" if passed else "FAIL", reason]

    jobs = [(words, seed) for words in test_cases(plusargs) for seed in range(first, last + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=cores.qsize()) as pool:
        rows = list(pool.map(lambda job: run(*job), jobs))

    with open(os.path.join(args.out, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["test", "extra plusargs", "seed", "result", "first failing line"])
        writer.writerows(rows)
    failed = sum(row[3] != "pass" for row in rows)
    print(f"{args.top}: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
