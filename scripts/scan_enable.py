#!/usr/bin/env python3
"""Scan enable timing of capture mode: the fall of scan_en against each clock controller's first pulse.

Each clock controller synchronizes the fall of scan_en into its functional clock and passes its first pulse at the
third functional edge after the fall reaches its first register, so every scan enable and lane gate test enable of
its domain must see the fall within two functional periods of that arrival, less its setup and the margin of the
capture constraints. Capture mode's constraints bound scan_en from the pin and leave the clock tree out, which is
tighter. This check reads the final database with sign-off's parasitics at the slow and the fast corner, one
openroad session a corner with capture mode's constraints, and reports for each domain:

- the latest arrival of scan_en at a scan enable or lane gate, and the worst slack against the constraints' bound;
- the earliest arrival at the controller's first register, and the slack of every pin against the rule itself:
  the constraints' slack, plus that arrival and the pin's earliest clock arrival, less the controller register's
  latest clock arrival.

The clk_ring domain captures on clk_scan, whose edges the tester places, so only the constraints' bound applies.
The controllers' mux selects are held by case analysis in every mode, so the latest arrival at their driver is
held here to the 20 ns for which clk_scan stays low after the fall at which scan_en changes. It fails on a
negative slack of any kind, a pin that scan_en reaches but that is of no known kind or clock, a scan enable that
neither scan_en nor a tie cell drives, a missing arrival, a domain without pins, or a session that stops. --late-from names an earlier run's folder: the wave domain's latest scan enable is then put behind a
chain of delay cells at the slow corner, and the check must fail on it (make bad-scan-enable).
"""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_enable.tcl"
CORNERS = ["slow", "fast"]
KINDS = {"scan_enable", "lane_gate", "controller"}
# capturing clock, its controller's first register (None: the tester's clk_scan) and the pins expected at least
DOMAINS = {
    "clk_wave": {"domain": "wave", "first": "u_clocks.u_occ_wave.capture_sync", "controllers": 4, "lane_gates": 1},
    "clk_tone": {"domain": "tone", "first": "u_clocks.u_occ_tone.capture_sync", "controllers": 4, "lane_gates": 1},
    "clk_scan": {"domain": "ring", "first": None, "controllers": 0, "lane_gates": 0},
}
LATE_CELLS = 40
# the controllers' muxes switch while clk_scan is low, which it is for 20 ns after the fall at which scan_en changes
SELECT_NS = 20.0
COLUMNS = ["corner", "domain", "clock", "bound_ns", "scan_enables", "lane_gates", "controllers", "latest_arrival_ns",
           "latest_pin", "worst_slack_ns", "worst_slack_pin", "controller_arrival_ns", "worst_rule_slack_ns",
           "worst_rule_pin", "result"]


def fail(message):
    print(f"SCAN ENABLE FAIL: {message}")
    sys.exit(1)


def sdc_value(path, pattern, what):
    found = re.findall(pattern, path.read_text(), re.M)
    if len(found) != 1:
        fail(f"{path}: expected one {what}, found {len(found)}")
    return float(found[0])


def bounds(grade):
    period = sdc_value(grade, r"^set ::xpc_wave_period\s+(\S+)\s*$", "clk_wave period")
    margin = sdc_value(ROOT / "constraints" / "xpc_ports.sdc", r"^set ::xpc_scan_enable_margin\s+(\S+)\s*$",
                       "scan enable margin")
    tone = sdc_value(ROOT / "constraints" / "xpc_capture.sdc",
                     r"^create_clock -name clk_tone -period (\S+) \[get_ports clk_tone\]\s*$", "clk_tone period")
    return {"clk_wave": 2 * period - margin, "clk_tone": 2 * tone - margin, "clk_scan": 20.0}


def session(corner, odb, spef, grade, out, late_pin=None):
    rows = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    rows.unlink(missing_ok=True)
    env = dict({"FLOW_HOME": "/opt/orfs/flow"}, **os.environ)
    env.update(XPC_CORNER=corner, XPC_ODB=str(odb), XPC_SPEF=str(spef), XPC_GRADE_SDC=str(grade),
               XPC_ROWS=str(rows))
    if late_pin:
        env.update(XPC_LATE_PIN=late_pin, XPC_LATE_CELLS=str(LATE_CELLS))
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(SCRIPT)], cwd=ROOT, env=env,
                              stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    return done.returncode, rows, log


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) and abs(value) < 1e8 else None


def judge(corner, code, rows_path, log, limits):
    """Summary rows of one corner, and its errors."""
    text = log.read_text(errors="replace")
    if code != 0 or not rows_path.is_file() or "SCAN ENABLE ROWS" not in text:
        lines = [line for line in text.splitlines() if re.search(r"error", line, re.I)] or text.splitlines()[-3:]
        return [], [f"{corner}: openroad stopped ({code}): {' | '.join(lines[-3:])}; see {log}"]
    errors = [f"{corner}: scan enable {line.split()[1]} is driven neither by scan_en nor by a tie cell"
              for line in text.splitlines() if line.startswith("UNREACHED ")]
    lost = re.findall(r"\.spef line \d+, (.* not found)", text)
    if lost:
        errors.append(f"{corner}: the parasitics name objects that the database lacks, first {lost[0]}")
    pins = {clock: [] for clock in DOMAINS}
    selects = []
    with open(rows_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "antenna":
                continue
            if row["kind"] == "mux_select":
                late = number(row["arrival_late_ns"])
                if late is None:
                    errors.append(f"{corner}: no arrival at the mux select driver {row['pin']}")
                else:
                    selects.append((late, row["pin"]))
                continue
            if row["kind"] not in KINDS:
                errors.append(f"{corner}: scan_en reaches {row['pin']} ({row['master']}), of no known kind")
                continue
            if row["clock"] not in DOMAINS:
                errors.append(f"{corner}: {row['pin']} is checked against {row['clock']}, not a capture clock")
                continue
            values = {key: number(row[key]) for key in
                      ("clock_early_ns", "clock_late_ns", "arrival_early_ns", "arrival_late_ns", "slack_ns")}
            missing = [key for key, value in values.items() if value is None]
            if missing:
                errors.append(f"{corner}: {row['pin']} has no {', '.join(missing)}")
                continue
            pins[row["clock"]].append(dict(row, **values))
    names = [pin["pin"] for found in pins.values() for pin in found]
    if len(names) != len(set(names)):
        errors.append(f"{corner}: a pin is checked against more than one capture clock")

    summary = []
    for clock, facts in DOMAINS.items():
        found = pins[clock]
        targets = [pin for pin in found if pin["kind"] != "controller"]
        counts = {kind: sum(pin["kind"] == kind for pin in found) for kind in KINDS}
        if not counts["scan_enable"]:
            errors.append(f"{corner}: no scan enable of the {facts['domain']} domain is reached")
            continue
        for kind, expected in (("controller", facts["controllers"]), ("lane_gate", facts["lane_gates"])):
            if counts[kind] != expected:
                errors.append(f"{corner}: {counts[kind]} {kind.replace('_', ' ')} pins of the {facts['domain']} "
                              f"domain, expected {expected}")
        latest = max(targets, key=lambda pin: pin["arrival_late_ns"])
        worst = min(found, key=lambda pin: pin["slack_ns"])
        misses = []
        if worst["slack_ns"] < 0:
            misses.append("bound")
        controller_arrival = rule_pin = rule_slack = None
        if facts["first"]:
            first = [pin for pin in found if pin["kind"] == "controller" and pin["pin"].startswith(facts["first"])]
            if len(first) != 1:
                errors.append(f"{corner}: {len(first)} pins of {facts['first']} among the {facts['domain']} "
                              "domain's controller pins, expected 1")
            else:
                first = first[0]
                controller_arrival = first["arrival_early_ns"]
                for pin in targets:
                    rule = pin["slack_ns"] + controller_arrival - first["clock_late_ns"] + pin["clock_early_ns"]
                    if rule_slack is None or rule < rule_slack:
                        rule_slack, rule_pin = rule, pin["pin"]
                if rule_slack < 0:
                    misses.append("rule")
        summary.append({
            "corner": corner, "domain": facts["domain"], "clock": clock, "bound_ns": f"{limits[clock]:.3f}",
            "scan_enables": counts["scan_enable"], "lane_gates": counts["lane_gate"],
            "controllers": counts["controller"], "latest_arrival_ns": f"{latest['arrival_late_ns']:.3f}",
            "latest_pin": latest["pin"], "worst_slack_ns": f"{worst['slack_ns']:.3f}",
            "worst_slack_pin": worst["pin"],
            "controller_arrival_ns": "" if controller_arrival is None else f"{controller_arrival:.3f}",
            "worst_rule_slack_ns": "" if rule_slack is None else f"{rule_slack:.3f}",
            "worst_rule_pin": rule_pin or "",
            "result": ("miss " + " ".join(misses)) if misses else "pass",
        })
    if not selects:
        errors.append(f"{corner}: scan_en reaches no driver of the clock controllers' mux selects")
    else:
        late, pin = max(selects)
        summary.append({
            "corner": corner, "domain": "mux select", "clock": "clk_scan", "bound_ns": f"{SELECT_NS:.3f}",
            "scan_enables": 0, "lane_gates": 0, "controllers": 0, "latest_arrival_ns": f"{late:.3f}",
            "latest_pin": pin, "worst_slack_ns": f"{SELECT_NS - late:.3f}", "worst_slack_pin": pin,
            "controller_arrival_ns": "", "worst_rule_slack_ns": "", "worst_rule_pin": "",
            "result": "pass" if late <= SELECT_NS else "miss bound",
        })
    return summary, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's folder, for its parasitics")
    parser.add_argument("--grade", type=Path, default=ROOT / "constraints" / "grade_150.sdc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--late-from", type=Path, help="an earlier run's folder: put its latest wave scan enable late")
    args = parser.parse_args()

    spef = {"slow": args.signoff / "parasitics" / "slow_1p08V_125C.spef",
            "fast": args.signoff / "parasitics" / "fast_1p32V_m40C.spef"}
    corners = ["slow"] if args.late_from else CORNERS
    missing = [path for path in [args.odb, args.grade, *(spef[corner] for corner in corners)] if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(map(str, missing))}")
    limits = bounds(args.grade)
    late_pin = None
    if args.late_from:
        earlier = args.late_from / "slow.tsv"
        if not earlier.is_file():
            fail(f"missing {earlier}")
        with open(earlier) as stream:
            rows = [row for row in csv.DictReader(stream, delimiter="\t")
                    if row["clock"] == "clk_wave" and row["kind"] == "scan_enable" and number(row["arrival_late_ns"]) is not None]
        if not rows:
            fail(f"{earlier} holds no scan enable of the wave domain")
        late_pin = max(rows, key=lambda row: float(row["arrival_late_ns"]))["pin"]
        print(f"bad input: {late_pin} behind {LATE_CELLS} delay cells")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        runs = list(pool.map(lambda corner: (corner, *session(corner, args.odb.resolve(), spef[corner].resolve(),
                                                               args.grade.resolve(), out, late_pin)), corners))
    summary, errors = [], []
    for corner, code, rows_path, log in runs:
        found, wrong = judge(corner, code, rows_path, log, limits)
        summary += found
        errors += wrong

    with open(out / "scan_enable.tsv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, delimiter="\t")
        writer.writeheader()
        writer.writerows(summary)
    for row in summary:
        rule = f", rule slack {row['worst_rule_slack_ns']} at {row['worst_rule_pin']} (controller reached at " \
               f"{row['controller_arrival_ns']} ns)" if row["worst_rule_slack_ns"] else ""
        print(f"{row['corner']} {row['domain']} ({row['clock']}, bound {row['bound_ns']} ns): "
              f"{row['scan_enables']} scan enables, {row['lane_gates']} lane gates, {row['controllers']} controller "
              f"pins; latest {row['latest_arrival_ns']} ns at {row['latest_pin']}; slack {row['worst_slack_ns']} at "
              f"{row['worst_slack_pin']}{rule}: {row['result']}")
    misses = [f"{row['corner']} {row['domain']} {row['result']}" for row in summary if row["result"] != "pass"]
    if errors or misses:
        for error in errors:
            print(f"error: {error}")
        fail("; ".join(misses + errors[:3]))
    print(f"SCAN ENABLE PASS: {len(summary)} domains and corners, worst slack "
          f"{min(float(row['worst_slack_ns']) for row in summary):.3f} ns")


if __name__ == "__main__":
    main()
