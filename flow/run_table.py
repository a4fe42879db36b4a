#!/usr/bin/env python3
# ============================================================================
# run_table.py : stage and ECO slack tables of one run
# ============================================================================

import argparse
import json
import os
import re
import sys

CLOCKS = ["clk_core", "clk_fabric"]
STAGES = [("3_2_detail_place", "placement", "placement estimate"),
          ("4_1_cts", "clock tree", "placement estimate"),
          ("5_1_grt", "global route", "global-route estimate"),
          ("6_final", "detailed route", "flow extraction, nominal RC")]
ROUNDS = ["7_1_eco", "7_2_eco", "7_3_eco"]


def fail(message):
    sys.exit(f"run_table: {message}")


def corners(reports, stage):
    path = os.path.join(reports, f"{stage}_corners.txt")
    if not os.path.exists(path):
        fail(f"no report {path}")
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] in CLOCKS:
                table[(fields[0], fields[1])] = fields[2:]
    for clock in CLOCKS:
        if (clock, "slow") not in table:
            fail(f"{path} has no slow line for {clock}")
    return table


def stage_slack(reports, stage):
    path = os.path.join(reports, f"{stage}.txt")
    if not os.path.exists(path):
        fail(f"no report {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] in CLOCKS:
                worst[fields[0]] = fields[2]
    for clock in CLOCKS:
        if clock not in worst:
            fail(f"{path} has no line for {clock}")
    return worst


def signoff_setup(report):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    key = "setup_slack_func_slow_1p08V_125C_ns"
    if key not in figures:
        fail(f"{report} has no figure {key}")
    return figures[key]


def signoff_paths(signoff_out):
    # Worst slack by path group, func mode, slow corner
    path = os.path.join(signoff_out, "timing", "func", "slow_1p08V_125C", "setup.rpt")
    if not os.path.exists(path):
        fail(f"no report {path}")
    worst = {}
    group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Path Group: (\S+)", line)
            if match:
                group = match.group(1)
            match = re.match(r"\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and group in CLOCKS:
                slack = float(match.group(1))
                worst[group] = min(worst.get(group, slack), slack)
    for clock in CLOCKS:
        if clock not in worst:
            fail(f"{path} has no path of {clock}")
    return worst


def row(cells, widths):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


def table(header, rows):
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, row(header, widths), rule]
    lines += [row(r, widths) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the full run")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    report = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report):
        fail(f"no report {report}")

    # Flow's own slack at each stage, against sign-off's extraction
    rows = []
    for stage, name, view in STAGES:
        worst = stage_slack(args.reports, stage)
        rows.append([name, view] + [worst[clock] for clock in CLOCKS])
    for index, stage in enumerate(ROUNDS):
        table_ = corners(args.reports, f"{stage}_before")
        before = "route" if index == 0 else f"ECO round {index}"
        rows.append([f"after {before}", "sign-off extraction"] + [table_[(clock, "slow")][0] for clock in CLOCKS])
    worst = signoff_paths(args.signoff)
    rows.append(["after ECO round 3", "sign-off"] + [f"{worst[clock]:.3f}" for clock in CLOCKS])
    print(f"Setup WNS at the slow corner, functional timing, run {args.run} (ns):\n")
    print(table(["stage", "timed with"] + CLOCKS, rows))

    # ECO rounds under sign-off's extraction
    rows = []
    for index, stage in enumerate(ROUNDS):
        before = corners(args.reports, f"{stage}_before")
        wns, tns = before[("clk_core", "slow")][0:2]
        rows.append(["before round 1" if index == 0 else f"after round {index}", wns, tns])
    # Sign-off reports the worst slack only, so its TNS is known only when met
    setup = signoff_setup(report)
    rows.append(["after round 3 (sign-off)", f"{setup:.3f}", "0.000" if setup >= 0 else "not reported"])
    print(f"\nclk_core setup at the slow corner under sign-off's extraction, run {args.run} (ns):\n")
    print(table(["ECO", "WNS", "TNS"], rows))


if __name__ == "__main__":
    main()
