#!/usr/bin/env python3
"""Look for real times that fit a counterexample of the crossing proof.

Every clock edge and reset pin change in the trace gets a time in ps. Steps
keep their order, periods stay at or above the specified ones, a reset pin is
held for at least two periods of its own clock, and a synchronizer edge that
took the old value of a bit did so less than the crossing bound after the
change. z3 decides whether such times exist under the chosen clock model.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from trace_table import read_vcd

BOUND = 4000
PERIOD = {"evt": 8700, "link": 8000}
SYNCS = {
    "u_flush_control.u_link_phase_sync": ("evt", "link"),
    "u_flush_control.u_evt_phase_sync": ("link", "evt"),
    "u_link_fifo.u_read_pointer_sync": ("evt", "link"),
    "u_link_fifo.u_write_pointer_sync": ("link", "evt"),
    "u_command_fifo.u_read_pointer_sync": ("link", "evt"),
    "u_command_fifo.u_write_pointer_sync": ("evt", "link"),
}

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--clocks", default="free", choices=["free", "fixed", "stop", "stop-sync"],
                    help="free periods, fixed periods, or fixed periods that may stop during the other reset "
                         "pin (stop) or until the other reset synchronizer releases (stop-sync)")
parser.add_argument("--spread", type=float, default=0.0,
                    help="with free clocks, longest over shortest period of each clock")
parser.add_argument("--times", action="store_true", help="print the times found")
parser.add_argument("--core", action="store_true", help="print the conflicting conditions")
args = parser.parse_args()

steps = read_vcd(args.vcd)[::2]
events = {}
constraints = []
labels = {}


def event(name, step):
    events[name] = step
    return name


def add(condition, label=None):
    if label:
        labels[len(constraints)] = label
    constraints.append(condition)


# clock edges and reset pins; a reset ends at its pin release, and a stop of
# the other clock at that release or at the reset synchronizer's release
edges = {"evt": [], "link": []}
resets = {"evt": [], "link": []}
for domain in edges:
    if steps[0][f"rst_{domain}_n"] == "0":
        resets[domain].append([event(f"ra_{domain}_0", 0), None, None])
for step in range(1, len(steps)):
    now, before = steps[step], steps[step - 1]
    for domain in edges:
        if now[f"{domain}_edge"] == "1":
            edges[domain].append(event(f"e_{domain}_{step}", step))
        pin = f"rst_{domain}_n"
        if now[pin] == "0" and before[pin] == "1":
            resets[domain].append([event(f"ra_{domain}_{step}", step), None, None])
        if now[pin] == "1" and before[pin] == "0" and resets[domain]:
            resets[domain][-1][1] = event(f"rr_{domain}_{step}", step)
        if now[f"{domain}_reset_n"] == "1" and before[f"{domain}_reset_n"] == "0" and resets[domain]:
            resets[domain][-1][2] = f"e_{domain}_{step}"

# step order
by_step = {}
for name, step in events.items():
    by_step.setdefault(step, []).append(name)
ordered = sorted(by_step)
for first, second in zip(ordered, ordered[1:]):
    for x in by_step[first]:
        for y in by_step[second]:
            add(f"(> {y} {x})")

# clock periods
for domain, other in (("evt", "link"), ("link", "evt")):
    for x, y in zip(edges[domain], edges[domain][1:]):
        add(f"(>= (- {y} {x}) {PERIOD[domain]})")
        if args.clocks == "free":
            if args.spread:
                add(f"(>= (- {y} {x}) p_{domain})")
                add(f"(<= (- {y} {x}) (* {args.spread} p_{domain}))")
            continue
        gaps = []
        if args.clocks != "fixed":
            for assert_name, release_name, sync_name in resets[other]:
                end_name = sync_name if args.clocks == "stop-sync" and sync_name else release_name
                start, end = events[assert_name], events[end_name] if end_name else 1 << 30
                if events[y] < start or events[x] > end:
                    continue
                gap_start = assert_name if start > events[x] else x
                gap_end = end_name if end_name and end < events[y] else y
                gaps.append(f"(- {gap_end} {gap_start})")
        if gaps:
            add(f"(>= (- {y} {x}) p_{domain})")
            add(f"(<= (- {y} {x}) (+ p_{domain} {' '.join(gaps)}))")
        else:
            add(f"(= (- {y} {x}) p_{domain})")
if args.clocks != "free" or args.spread:
    add("(<= p_evt (* 4 p_link))")
    add("(<= p_link (* 4 p_evt))")

# reset pins held for two periods of the own clock
for domain in edges:
    for assert_name, release_name, _ in resets[domain]:
        if release_name is None:
            continue
        start, end = events[assert_name], events[release_name]
        add(f"(>= (- {release_name} {assert_name}) {2 * PERIOD[domain]})")
        inside = [e for e in edges[domain] if start <= events[e] <= end]
        for x, y in zip(inside, inside[1:]):
            add(f"(>= (- {release_name} {assert_name}) (* 2 (- {y} {x})))")

# synchronizer captures
for instance, (destination, source) in SYNCS.items():
    for step in range(1, len(steps)):
        if steps[step].get(f"{instance}.take") != "1":
            continue
        edge = f"e_{destination}_{step}"
        captured = steps[step][f"{instance}.sync_stage1"]
        for index, bit in enumerate(captured):
            history = [steps[k][f"{instance}.data_in"][index] for k in range(step + 1)]
            change = step
            while change > 0 and history[change] == history[change - 1]:
                change -= 1
            if change == 0:
                continue
            if f"ra_{source}_{change}" in events:
                cause = f"ra_{source}_{change}"
            elif f"e_{source}_{change}" in events:
                cause = f"e_{source}_{change}"
            else:
                sys.exit(f"{instance} bit {index} changed at step {change} without an edge or reset")
            if bit == history[step]:
                if change == step:
                    add(f"(<= {cause} {edge})")
            else:
                label = f"{instance} bit {len(captured) - 1 - index} old at {destination} step {step}, changed at step {change}"
                add(f"(< (- {edge} {cause}) {BOUND})", label)

smt = ["(set-option :produce-unsat-cores true)", "(set-logic QF_LRA)"]
smt += [f"(declare-const {name} Real)" for name in events]
smt += ["(declare-const p_evt Real)", "(declare-const p_link Real)"]
smt += [f"(assert (! {c} :named c{n}))" for n, c in enumerate(constraints)]
smt += ["(check-sat)", "(get-unsat-core)" if args.core else "(get-model)"]
result = subprocess.run(["z3", "-in"], input="\n".join(smt), capture_output=True, text=True)
verdict = result.stdout.split("\n", 1)[0]
if verdict not in ("sat", "unsat"):
    sys.exit(f"z3 gave no verdict: {result.stdout}{result.stderr}")
print(f"{args.vcd}: {len(events)} events, {len(constraints)} conditions, clocks {args.clocks}: "
      + ("times found" if verdict == "sat" else "no times"))

if verdict == "unsat" and args.core:
    for number in re.findall(r"c(\d+)", result.stdout.split("\n", 1)[1]):
        print("  " + labels.get(int(number), constraints[int(number)]))
if verdict == "sat" and args.times:
    times = {}
    for match in re.finditer(r"define-fun (\S+) \(\) Real\s+(.*?)\)\n", result.stdout):
        text = match.group(2).replace("(", " ").replace(")", " ").split()
        sign = -1 if text[0] == "-" else 1
        numbers = [float(t) for t in text if re.fullmatch(r"[0-9.]+", t)]
        value = numbers[0] / numbers[1] if "/" in text else numbers[0]
        times[match.group(1)] = sign * value
    previous = {}
    for name in sorted(events, key=lambda n: (times.get(n, 0), n)):
        domain = "evt" if "_evt_" in name else "link"
        note = ""
        if name.startswith("e_"):
            if domain in previous:
                note = f"period {(times[name] - previous[domain]) / 1000:.3f} ns"
            previous[domain] = times[name]
        print(f"{times.get(name, 0) / 1000:10.3f} ns  step {events[name]:4d}  {name:14s} {note}")
sys.exit(0 if verdict == "sat" else 1)
