#!/usr/bin/env python3
"""Scan enable timing: scan_en freed in capture and in shift, on the final database with sign-off's parasitics.

Sign-off's modes hold scan_en by case analysis. Each session here reads a mode's constraints and then its scan
enable constraints (constraints/xpc_MODE_scan_enable.sdc), one mode and one corner (slow, fast) loaded.

- capture: every scan enable and lane gate must see scan_en's fall within two functional periods of its arrival
  at the domain's clock controller, less setup and the margin. The constraints bound it from the pin, which is
  tighter; the slack against the rule itself adds the fall's earliest arrival at the controller's first register
  and the pin's earliest clock arrival, less that register's latest clock arrival. The ring domain captures on
  clk_scan, so only its bound applies. The driver of the controllers' mux selects, held by case analysis, must
  see the change within the 20 ns for which clk_scan stays low.
- shift: setup and hold of scan_en against clk_scan, in the tester's window.

It fails on a negative slack, a pin that scan_en reaches but that is of no known kind or clock, a scan enable
that neither scan_en nor a tie cell drives, a missing arrival or slack, a domain without pins, or a session that
stops. --late-from names an earlier run's folder: the wave domain's latest scan enable is then put behind a chain
of delay cells in capture at the slow corner, and the check must fail (make bad-scan-enable).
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
MODES = ["capture", "shift"]
CORNERS = ["slow", "fast"]
KINDS = {"scan_enable", "lane_gate", "controller"}
# capturing clock in capture, its controller's first register (None: the tester's clk_scan) and pin counts
DOMAINS = {
    "clk_wave": {"domain": "wave", "first": "u_clocks.u_occ_wave.capture_sync", "controllers": 4, "lane_gates": 1},
    "clk_tone": {"domain": "tone", "first": "u_clocks.u_occ_tone.capture_sync", "controllers": 4, "lane_gates": 1},
    "clk_scan": {"domain": "ring", "first": None, "controllers": 0, "lane_gates": 0},
}
LATE_CELLS = 40
# the controllers' muxes switch while clk_scan is low, which it is for 20 ns after the fall at which scan_en changes
SELECT_NS = 20.0
COLUMNS = ["mode", "corner", "domain", "clock", "bound_ns", "scan_enables", "lane_gates", "controllers",
           "latest_arrival_ns", "latest_pin", "worst_slack_ns", "worst_slack_pin", "worst_hold_slack_ns",
           "worst_hold_pin", "controller_arrival_ns", "worst_rule_slack_ns", "worst_rule_pin", "result"]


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


def session(mode, corner, odb, spef, grade, out, late_pin=None):
    rows = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    rows.unlink(missing_ok=True)
    env = dict({"FLOW_HOME": "/opt/orfs/flow"}, **os.environ)
    env.update(XPC_MODE=mode, XPC_CORNER=corner, XPC_ODB=str(odb), XPC_SPEF=str(spef), XPC_GRADE_SDC=str(grade),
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


def read_rows(name, code, rows_path, log):
    """The pins of one session by kind, the mux select drivers and the errors."""
    text = log.read_text(errors="replace")
    if code != 0 or not rows_path.is_file() or "SCAN ENABLE ROWS" not in text:
        lines = [line for line in text.splitlines() if re.search(r"error", line, re.I)] or text.splitlines()[-3:]
        return [], [], [f"{name}: openroad stopped ({code}): {' | '.join(lines[-3:])}; see {log}"]
    errors = [f"{name}: scan enable {line.split()[1]} is driven neither by scan_en nor by a tie cell"
              for line in text.splitlines() if line.startswith("UNREACHED ")]
    lost = re.findall(r"\.spef line \d+, (.* not found)", text)
    if lost:
        errors.append(f"{name}: the parasitics name objects that the database lacks, first {lost[0]}")
    pins, selects = [], []
    with open(rows_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "antenna":
                continue
            if row["kind"] == "mux_select":
                late = number(row["arrival_late_ns"])
                if late is None:
                    errors.append(f"{name}: no arrival at the mux select driver {row['pin']}")
                else:
                    selects.append((late, row["pin"]))
                continue
            if row["kind"] not in KINDS:
                errors.append(f"{name}: scan_en reaches {row['pin']} ({row['master']}), of no known kind")
                continue
            row.update({key: number(row[key]) for key in ("clock_early_ns", "clock_late_ns", "arrival_early_ns",
                                                          "arrival_late_ns", "slack_ns", "hold_slack_ns")})
            pins.append(row)
    names = [pin["pin"] for pin in pins]
    if len(names) != len(set(names)):
        errors.append(f"{name}: a pin is checked against more than one clock")
    return pins, selects, errors


def missing(name, pin, keys):
    absent = [key for key in keys if pin[key] is None]
    return [f"{name}: {pin['pin']} has no {', '.join(absent)}"] if absent else []


def judge_capture(corner, pins, selects, limits):
    name = f"capture/{corner}"
    summary, errors = [], []
    for pin in pins:
        if pin["clock"] not in DOMAINS:
            errors.append(f"{name}: {pin['pin']} is checked against {pin['clock']}, not a capture clock")
    for clock, facts in DOMAINS.items():
        found = [pin for pin in pins if pin["clock"] == clock]
        for pin in found:
            errors += missing(name, pin, ("clock_early_ns", "clock_late_ns", "arrival_early_ns", "arrival_late_ns",
                                          "slack_ns"))
        found = [pin for pin in found if not missing(name, pin, ("clock_early_ns", "clock_late_ns",
                                                                 "arrival_early_ns", "arrival_late_ns", "slack_ns"))]
        targets = [pin for pin in found if pin["kind"] != "controller"]
        counts = {kind: sum(pin["kind"] == kind for pin in found) for kind in KINDS}
        if not counts["scan_enable"]:
            errors.append(f"{name}: no scan enable of the {facts['domain']} domain is reached")
            continue
        for kind, expected in (("controller", facts["controllers"]), ("lane_gate", facts["lane_gates"])):
            if counts[kind] != expected:
                errors.append(f"{name}: {counts[kind]} {kind.replace('_', ' ')} pins of the {facts['domain']} "
                              f"domain, expected {expected}")
        latest = max(targets, key=lambda pin: pin["arrival_late_ns"])
        worst = min(found, key=lambda pin: pin["slack_ns"])
        misses = ["bound"] if worst["slack_ns"] < 0 else []
        controller_arrival = rule_pin = rule_slack = None
        if facts["first"]:
            first = [pin for pin in found if pin["kind"] == "controller" and pin["pin"].startswith(facts["first"])]
            if len(first) != 1:
                errors.append(f"{name}: {len(first)} pins of {facts['first']} among the {facts['domain']} "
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
            "mode": "capture", "corner": corner, "domain": facts["domain"], "clock": clock,
            "bound_ns": f"{limits[clock]:.3f}", "scan_enables": counts["scan_enable"],
            "lane_gates": counts["lane_gate"], "controllers": counts["controller"],
            "latest_arrival_ns": f"{latest['arrival_late_ns']:.3f}", "latest_pin": latest["pin"],
            "worst_slack_ns": f"{worst['slack_ns']:.3f}", "worst_slack_pin": worst["pin"],
            "worst_hold_slack_ns": "", "worst_hold_pin": "",
            "controller_arrival_ns": "" if controller_arrival is None else f"{controller_arrival:.3f}",
            "worst_rule_slack_ns": "" if rule_slack is None else f"{rule_slack:.3f}",
            "worst_rule_pin": rule_pin or "",
            "result": ("miss " + " ".join(misses)) if misses else "pass",
        })
    if not selects:
        errors.append(f"{name}: scan_en reaches no driver of the clock controllers' mux selects")
    else:
        late, pin = max(selects)
        summary.append({
            "mode": "capture", "corner": corner, "domain": "mux select", "clock": "clk_scan",
            "bound_ns": f"{SELECT_NS:.3f}", "scan_enables": 0, "lane_gates": 0, "controllers": 0,
            "latest_arrival_ns": f"{late:.3f}", "latest_pin": pin, "worst_slack_ns": f"{SELECT_NS - late:.3f}",
            "worst_slack_pin": pin, "worst_hold_slack_ns": "", "worst_hold_pin": "", "controller_arrival_ns": "",
            "worst_rule_slack_ns": "", "worst_rule_pin": "",
            "result": "pass" if late <= SELECT_NS else "miss bound",
        })
    return summary, errors


def judge_shift(corner, pins):
    """Every scan enable and lane gate against clk_scan; the controllers' registers are excluded in shift."""
    name = f"shift/{corner}"
    errors = []
    keys = ("arrival_early_ns", "arrival_late_ns", "slack_ns", "hold_slack_ns")
    targets = []
    for pin in pins:
        if pin["kind"] == "controller":
            continue
        if pin["clock"] != "clk_scan":
            errors.append(f"{name}: {pin['pin']} is checked against {pin['clock']}, not clk_scan")
            continue
        errors += missing(name, pin, keys)
        if not missing(name, pin, keys):
            targets.append(pin)
    counts = {kind: sum(pin["kind"] == kind for pin in targets) for kind in KINDS}
    if not counts["scan_enable"] or counts["lane_gate"] != 2:
        errors.append(f"{name}: {counts['scan_enable']} scan enables and {counts['lane_gate']} lane gates reached, "
                      "expected scan enables and 2 lane gates")
        return [], errors
    latest = max(targets, key=lambda pin: pin["arrival_late_ns"])
    worst = min(targets, key=lambda pin: pin["slack_ns"])
    hold = min(targets, key=lambda pin: pin["hold_slack_ns"])
    misses = (["setup"] if worst["slack_ns"] < 0 else []) + (["hold"] if hold["hold_slack_ns"] < 0 else [])
    return [{
        "mode": "shift", "corner": corner, "domain": "all", "clock": "clk_scan", "bound_ns": "window 0, 20",
        "scan_enables": counts["scan_enable"], "lane_gates": counts["lane_gate"], "controllers": 0,
        "latest_arrival_ns": f"{latest['arrival_late_ns']:.3f}", "latest_pin": latest["pin"],
        "worst_slack_ns": f"{worst['slack_ns']:.3f}", "worst_slack_pin": worst["pin"],
        "worst_hold_slack_ns": f"{hold['hold_slack_ns']:.3f}", "worst_hold_pin": hold["pin"],
        "controller_arrival_ns": "", "worst_rule_slack_ns": "", "worst_rule_pin": "",
        "result": ("miss " + " ".join(misses)) if misses else "pass",
    }], errors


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
    sessions = [("capture", "slow")] if args.late_from else [(mode, corner) for mode in MODES for corner in CORNERS]
    needed = {spef[corner] for _, corner in sessions}
    absent = [path for path in [args.odb, args.grade, *needed] if not path.is_file()]
    if absent:
        fail(f"missing {', '.join(map(str, absent))}")
    limits = bounds(args.grade)
    late_pin = None
    if args.late_from:
        earlier = args.late_from / "capture_slow.tsv"
        if not earlier.is_file():
            fail(f"missing {earlier}")
        with open(earlier) as stream:
            rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["clock"] == "clk_wave"
                    and row["kind"] == "scan_enable" and number(row["arrival_late_ns"]) is not None]
        if not rows:
            fail(f"{earlier} holds no scan enable of the wave domain")
        late_pin = max(rows, key=lambda row: float(row["arrival_late_ns"]))["pin"]
        print(f"bad input: {late_pin} behind {LATE_CELLS} delay cells")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    def run(item):
        mode, corner = item
        return (mode, corner, *session(mode, corner, args.odb.resolve(), spef[corner].resolve(),
                                       args.grade.resolve(), out, late_pin))

    with ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        runs = list(pool.map(run, sessions))
    summary, errors = [], []
    for mode, corner, code, rows_path, log in runs:
        pins, selects, wrong = read_rows(f"{mode}/{corner}", code, rows_path, log)
        errors += wrong
        if not pins and wrong:
            continue
        found, wrong = judge_capture(corner, pins, selects, limits) if mode == "capture" else judge_shift(corner, pins)
        summary += found
        errors += wrong

    with open(out / "scan_enable.tsv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, delimiter="\t")
        writer.writeheader()
        writer.writerows(summary)
    for row in summary:
        hold = f", hold slack {row['worst_hold_slack_ns']} at {row['worst_hold_pin']}" if row["worst_hold_slack_ns"] else ""
        rule = f", rule slack {row['worst_rule_slack_ns']} at {row['worst_rule_pin']} (controller reached at " \
               f"{row['controller_arrival_ns']} ns)" if row["worst_rule_slack_ns"] else ""
        print(f"{row['mode']} {row['corner']} {row['domain']} ({row['clock']}, bound {row['bound_ns']}): "
              f"{row['scan_enables']} scan enables, {row['lane_gates']} lane gates, {row['controllers']} controller "
              f"pins; latest {row['latest_arrival_ns']} ns at {row['latest_pin']}; slack {row['worst_slack_ns']} at "
              f"{row['worst_slack_pin']}{hold}{rule}: {row['result']}")
    misses = [f"{row['mode']} {row['corner']} {row['domain']} {row['result']}" for row in summary
              if row["result"] != "pass"]
    if errors or misses:
        for error in errors:
            print(f"error: {error}")
        fail("; ".join(misses + errors[:3]))
    print(f"SCAN ENABLE PASS: {len(summary)} rows over both modes and corners, worst slack "
          f"{min(float(row['worst_slack_ns']) for row in summary):.3f} ns")


if __name__ == "__main__":
    main()
