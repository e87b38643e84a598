#!/usr/bin/env python3
"""Usage: scripts/parasitics_correlation.py --routed 6_final.odb --global-routed 5_1_grt.odb
    --parasitics SIGNOFF_PARASITICS_DIR --out DIR [--sdc SDC] [--cores N]

Times the routed and the global-routed database on each source of parasitics that the flow uses,
with the platform's wire values and with the flow's own, and the routed database on the signoff
command's SPEF files (slow_1p08V_125C.spef, fast_1p32V_m40C.spef). Writes DIR/table.txt and one
log a row under DIR/flow. A row without its figure gives exit status 1.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROWS = [
    ("global_route_platform", "global", "platform", "global_route", "global-route estimate, platform values"),
    ("global_route_flow", "global", "flow", "global_route", "global-route estimate, flow values"),
    ("placement_platform", "routed", "platform", "placement", "placement estimate, platform values"),
    ("placement_flow", "routed", "flow", "placement", "placement estimate, flow values"),
    ("final_platform", "routed", "platform", "extracted", "final report, one extraction at every corner"),
    ("final_flow", "routed", "flow", "extracted_corners", "final report, extraction scaled per corner"),
    ("signoff", "routed", "flow", "signoff", "signoff command's SPEF per corner"),
]

RESULT = re.compile(r"^correlation: (\S+) setup (\S+) tns (\S+) hold (\S+)$", re.M)


def run_row(args, row, database, values, parasitics):
    env = dict(os.environ)
    env.update(
        CEB_ROW=row,
        CEB_ODB=os.path.abspath(database),
        CEB_RC=values,
        CEB_PARASITICS=parasitics,
        CEB_SDC=os.path.abspath(args.sdc),
        CEB_SIGNOFF_PARASITICS=os.path.abspath(args.parasitics),
        CEB_OUT=os.path.abspath(args.out),
    )
    command = [
        "make", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
        "DESIGN_CONFIG=" + os.path.join(ROOT, "flow", "config.mk"),
        "WORK_HOME=" + os.path.join(os.path.abspath(args.out), "flow"),
        "NUM_CORES=%d" % args.cores,
        "run", "RUN_SCRIPT=" + os.path.join(ROOT, "flow", "correlation.tcl"),
        "RUN_LOG_NAME_STEM=correlation_" + row,
    ]
    output = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    for match in RESULT.finditer(output):
        if match.group(1) == row:
            return [float(value) for value in match.groups()[1:]]
    sys.stdout.write(output[-3000:])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--global-routed", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "ceb_flow.sdc"))
    parser.add_argument("--cores", type=int, default=4)
    args = parser.parse_args()

    missing = [path for path in (args.routed, args.global_routed, args.sdc,
                                 os.path.join(args.parasitics, "slow_1p08V_125C.spef"),
                                 os.path.join(args.parasitics, "fast_1p32V_m40C.spef"))
               if not os.path.isfile(path)]
    if missing or "FLOW_HOME" not in os.environ:
        print("parasitics correlation: missing %s" % (" ".join(missing) or "FLOW_HOME"))
        return 1
    os.makedirs(args.out, exist_ok=True)

    databases = {"routed": args.routed, "global": args.global_routed}
    figures = {}
    failed = []
    for row, database, values, parasitics, _ in ROWS:
        print("parasitics correlation: %s on %s" % (row, databases[database]), flush=True)
        result = run_row(args, row, databases[database], values, parasitics)
        if result is None:
            failed.append(row)
        else:
            figures[row] = result

    lines = [
        "routed database: %s" % os.path.abspath(args.routed),
        "global-routed database: %s" % os.path.abspath(args.global_routed),
        "signoff parasitics: %s" % os.path.abspath(args.parasitics),
        "constraints: %s" % os.path.abspath(args.sdc),
        "",
        "%-46s %-8s %12s %12s %14s %12s" % ("parasitics", "database", "setup (ns)", "TNS (ns)",
                                              "to signoff", "hold (ns)"),
    ]
    reference = figures.get("signoff")
    for row, database, _, _, label in ROWS:
        if row not in figures:
            lines.append("%-46s %-8s %12s" % (label, database, "no figure"))
            continue
        setup, tns, hold = figures[row]
        gap = "%+.3f" % (setup - reference[0]) if reference else "n/a"
        lines.append("%-46s %-8s %12.3f %12.2f %14s %12.3f" % (label, database, setup, tns, gap, hold))
    lines.append("")
    lines.append("setup and TNS at the slow corner, hold at the fast corner; 'to signoff' is the setup "
                 "figure less that on the signoff command's SPEF files")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write(table)
    sys.stdout.write(table)
    if failed:
        print("parasitics correlation: no figure for %s" % " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
