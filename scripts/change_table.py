#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

from clock_tables import (CORNERS, DOMAINS, MODES, SKEW_CORNERS, TableError, check_agreement, corner_folders,
                          list_table, number, read_sinks, read_targets, read_text)

FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
VERDICTS = ["pass", "fail", "n/a"]


# sign-off output

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        checks = report["checks"]
        skipped = report["not_run"]
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise TableError(f"{path} cannot be read as a sign-off report: {error}")
    return {"path": path, "folder": folder, "figures": figures, "checks": checks, "not_run": skipped,
            "verdict": verdict}


def figure(report, name):
    if name not in report["figures"]:
        raise TableError(f"{report['path']} has no figure {name}")
    return number(report["figures"][name], f"{report['path']} {name}")


def check(report, name):
    if name in report["not_run"]:
        raise TableError(f"{report['path']}: check {name} was not run")
    entry = report["checks"].get(name)
    if not isinstance(entry, dict) or "status" not in entry:
        raise TableError(f"{report['path']} has no check {name}")
    if entry["status"] not in VERDICTS:
        raise TableError(f"{report['path']}: check {name} has status '{entry['status']}', none of "
                         f"{', '.join(VERDICTS)}")
    return entry


def frozen_figure(report, name):
    figures = check(report, "frozen").get("figures", {})
    if name not in figures or not isinstance(figures[name], dict) or "value" not in figures[name]:
        raise TableError(f"{report['path']}: the frozen check gives no figure {name}")
    value = number(figures[name]["value"], f"{report['path']} frozen {name}")
    if value != int(value):
        raise TableError(f"{report['path']}: frozen {name} is {value}, not a count")
    return int(value)


def timing(report):
    corners = {}
    sinks = {}
    for mode in MODES:
        corners[mode] = corner_folders(report["folder"] / "timing", mode)
        for corner in SKEW_CORNERS:
            sinks[(mode, corner)] = read_sinks(report["folder"] / "timing" / mode / corners[mode][corner] / "sta.tsv")
    return corners, sinks


# edit report of the change's first step

def read_edit(path):
    lines = read_text(path).splitlines()
    failed = [line for line in lines if line.startswith("FAIL ")]
    if failed:
        raise TableError(f"{path} reports a failed edit: {failed[0][5:]}")
    if len(lines) < 2 or lines[0] != "loads of the tapped nets on release 1.3's final database":
        raise TableError(f"{path}:1: not the loads table of the change's edit step")
    if lines[1].split() != ["role", "net", "before", "after", "function"]:
        raise TableError(f"{path}:2: the loads table has columns {lines[1].split()}")

    taps = []
    joins = []
    written = None
    section = "loads"
    for index, line in enumerate(lines[2:], 2):
        if not line.strip():
            section = None
            continue
        if line == "pins joined":
            section = "joins"
            continue
        load = re.fullmatch(r"(\w+)\s+(\S+)\s+(\d+)\s+(\d+)  (\S.*)", line)
        join = re.fullmatch(r"(\S+)/(\w+) -> (\S+)(?: \(was (\S+)\))?", line)
        clocked = re.fullmatch(r"(\S+) is clocked by (\S+)", line)
        count = re.fullmatch(r"(\d+) changed nets written to (\S+)", line)
        if section == "loads" and load:
            taps.append({"role": load.group(1), "net": load.group(2), "before": int(load.group(3)),
                         "after": int(load.group(4)), "function": load.group(5), "where": f"{path}:{index + 1}"})
        elif section == "joins" and join:
            joins.append((join.group(3), join.group(4)))
        elif section is None and clocked:
            pass
        elif section is None and count:
            written = int(count.group(1))
        else:
            raise TableError(f"{path}:{index + 1}: cannot read '{line}'")
    if not taps:
        raise TableError(f"{path} lists no tapped net")
    if not joins or written is None:
        raise TableError(f"{path} stops before its {'pin joins' if not joins else 'count of changed nets'}, "
                         f"so it was cut short")

    for tap in taps:
        gained = sum(net == tap["net"] for net, _ in joins)
        lost = sum(old == tap["net"] for _, old in joins)
        if tap["after"] != tap["before"] + gained - lost:
            raise TableError(f"{tap['where']}: {tap['net']} goes from {tap['before']} to {tap['after']} loads, but "
                             f"the pins joined give it {gained} and take {lost}")
    return taps


# table

def slack(value):
    return f"{value:+.3f}"


def verdict(report, name):
    entry = check(report, name)
    return entry["status"].upper() if entry["status"] != "n/a" else "N/A"


def table_rows(before, after, targets, taps):
    rows = [["sign-off verdict", before["verdict"], after["verdict"]]]
    for kind in ["setup", "hold"]:
        for mode in MODES:
            for corner in CORNERS:
                values = [slack(figure(report, f"{kind}_slack_{mode}_{report['corners'][mode][corner]}_ns"))
                          for report in (before, after)]
                rows.append([f"{kind} worst slack, {mode}, {corner} (ns)", *values])

    for domain, clock in DOMAINS.items():
        for mode in MODES:
            found = [summary[(mode, "slow", domain)] for summary in targets]
            for column, label in (("skew_ns", "skew"), ("insertion_ns", "insertion")):
                if any(column not in row for row in found):
                    raise TableError(f"a clock_targets.tsv has no column {column}")
                values = [f"{number(row[column], row['where']):.3f}" for row in found]
                rows.append([f"``{clock}`` domain {label}, {mode}, slow (ns)", *values])

    rows.append(["power at the workload (mW)", *(f"{figure(report, 'power_mw'):.2f}" for report in (before, after))])
    rows.append(["static IR drop, worst rail (%)",
                 *(f"{figure(report, 'ir_drop_pct'):.3f}" for report in (before, after))])

    for tap in taps:
        rows.append([f"fanout of ``{tap['net']}`` ({tap['function']})", str(tap["before"]), str(tap["after"])])

    rows.append(["DRC", *(f"{verdict(report, 'drc')}, {int(figure(report, 'drc_violations'))} violations"
                          for report in (before, after))])
    rows.append(["LVS", verdict(before, "lvs"), verdict(after, "lvs")])
    rows.append(["antenna check", verdict(before, "antenna"), verdict(after, "antenna")])
    rows.append(["router violations", *(str(int(figure(report, "router_violations"))) for report in (before, after))])

    for name in FROZEN:
        label = name.replace("_", " ")
        rows.append([f"{label} against release 1.3's database", "n/a", str(frozen_figure(after, name))])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-before", required=True, help='the run that signed off release 1.3, as "run 22"')
    parser.add_argument("--run-after", required=True, help="the run that signed off release 1.4")
    parser.add_argument("--signoff-before", type=Path, required=True)
    parser.add_argument("--signoff-after", type=Path, required=True)
    parser.add_argument("--clock-targets-before", type=Path, required=True)
    parser.add_argument("--clock-targets-after", type=Path, required=True)
    parser.add_argument("--edit-report", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        for label in (args.run_before, args.run_after):
            if not re.fullmatch(r"run [\w.-]+", label):
                raise TableError(f"a run label has the form 'run 22', not '{label}'")

        # each target folder is held to its own sign-off's arrivals, so a swapped or stale folder stops here
        reports = []
        targets = []
        for folder, clock_folder in ((args.signoff_before, args.clock_targets_before),
                                     (args.signoff_after, args.clock_targets_after)):
            report = read_report(folder)
            report["corners"], sinks = timing(report)
            summary, sessions = read_targets(clock_folder)
            check_agreement(sessions, sinks)
            reports.append(report)
            targets.append(summary)
        taps = read_edit(args.edit_report)
        rows = table_rows(*reports, targets, taps)
    except TableError as error:
        args.out.unlink(missing_ok=True)
        sys.exit(f"change table FAIL: {error}")

    title = (f"Release 1.4 against release 1.3, from the sign-off of {args.run_before} and {args.run_after}, the\n"
             f"   clock targets on their parasitics and the change's edit report")
    lines = [f".. generated by scripts/change_table.py (make undefined-table) from {args.run_before} and "
             f"{args.run_after}", ""]
    lines += list_table(title, [50, 25, 25],
                        ["figure", f"release 1.3 ({args.run_before})", f"release 1.4 ({args.run_after})"], rows)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    staged = args.out.with_name(f".{args.out.name}.new")
    staged.write_text("\n".join(lines) + "\n")
    os.replace(staged, args.out)
    print(f"change table: wrote {args.out}")


if __name__ == "__main__":
    main()
