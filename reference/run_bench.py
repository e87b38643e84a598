#!/usr/bin/env python3
"""Runs the top-level bench's runs from design.json on a built simulator and judges each log.

A run passes when its last line, Verilator's own lines aside, is BENCH PASS, no line
reports BENCH FAIL or a Verilator error, and the simulator exits with 0.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^test \S+: (\d+) clk_evt cycles, (\d+) words received, .*latencies checked \(worst (-?\d+) clk_evt edges\)")


def run_name(plusargs):
    return ",".join(item.lstrip("+") for item in plusargs.split())


def judge(log, status):
    lines = log.read_text(errors="replace").splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("%Error") or "BENCH FAIL" in line]
    summary = None
    for line in own:
        found = SUMMARY.match(line)
        if found:
            summary = found.groups()
    passed = status == 0 and not errors and bool(own) and own[-1] == "BENCH PASS"
    reason = "" if passed else (errors[0] if errors else f"exit {status}, last line: {own[-1] if own else 'none'}")
    return passed, summary, reason


def run(binary, folder, plusargs, period, extra, timeout):
    log = folder / f"{run_name(plusargs)}.log"
    command = [str(binary), *plusargs.split(), *extra, f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    passed, summary, reason = judge(log, status)
    return plusargs, passed, summary, reason, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", action="append", help="plusargs of one run, as design.json gives them")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--against", type=Path, help="folder of the same runs on another netlist, to compare with")
    parser.add_argument("--plusargs", default="", help="plusargs added to every run")
    arguments = parser.parse_args()

    runs = json.load(open("design.json"))["bench"]["plusargs"]
    if arguments.only:
        missing = [item for item in arguments.only if item not in runs]
        if missing:
            sys.exit(f"not a run of design.json: {missing}")
        runs = arguments.only
    arguments.folder.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(arguments.binary, arguments.folder, item, arguments.period_ns,
                                                 arguments.plusargs.split(), arguments.timeout), runs))

    failures = 0
    print(f"{arguments.binary}")
    print(f"{'run':<24} {'verdict':<7} {'cycles':>8} {'words':>7} {'worst latency':>13} {'seconds':>8}")
    for plusargs, passed, summary, reason, seconds in results:
        cycles, words, latency = summary if summary else ("-", "-", "-")
        notes = [] if passed else [reason]
        if arguments.against:
            other = arguments.against / f"{run_name(plusargs)}.log"
            other_summary = judge(other, 0)[1] if other.is_file() else None
            if other_summary is None or summary is None:
                notes.append(f"no figures to compare with {other}")
            elif other_summary != summary:
                notes.append(f"differs from {other}: cycles, words and worst latency {' '.join(other_summary)}")
        if notes:
            failures += 1
        print(f"{run_name(plusargs):<24} {'FAIL' if notes else 'PASS':<7} {cycles:>8} {words:>7} {latency:>13} {seconds:>8.1f}")
        for note in notes:
            print(f"  {note}")
    against = f", with the figures of {arguments.against}" if arguments.against else ""
    print(f"{len(results) - failures} of {len(results)} runs passed at a clk_evt period of {arguments.period_ns} ns{against}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
