"""The two speed grades' constraints differ only in clk_wave's period and setup uncertainty.

Each mode's constraints are read by the timer at each grade (scripts/grade_sdc.tcl) and written out. The two
written files must match line for line, except where the 137.5 MHz grade has clk_wave's period and the 150 MHz
grade has its own, where clk_wave's setup uncertainty stands, or where a bound on scan_en moves by two periods'
difference (the capture bound of two clk_wave periods, and the flow's input delay set from it). The 150 MHz grade's files may hold no number equal
to the 137.5 MHz period, so a place left at 7.272 ns fails, and each mode must give clk_wave both its period and its
uncertainty from the grade. The design files of the grades must differ only in clk_wave's period and target and in
the grade file that their flow constraints name, with the period equal to the grade's.
"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "grade_sdc.tcl"
MODES = {"func": ["xpc_func.sdc"], "shift": ["xpc_shift.sdc"], "capture": ["xpc_capture.sdc"], "flow": ["xpc_flow.sdc"],
         "shift scan enable": ["xpc_shift.sdc", "xpc_shift_scan_enable.sdc"],
         "capture scan enable": ["xpc_capture.sdc", "xpc_capture_scan_enable.sdc"],
         "flow from the tree": ["xpc_flow.sdc", "xpc_flow_shift.sdc"]}
GRADES = {"137": "design.json", "150": "design_150.json"}


def fail(message):
    print(f"GRADE SDC FAIL: {message}")
    sys.exit(1)


def grade_values(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set" and words[1] in ("::xpc_wave_period", "::xpc_wave_setup_uncertainty"):
            values[words[1][6:]] = float(words[2])
    if set(values) != {"wave_period", "wave_setup_uncertainty"}:
        fail(f"{path}: expected clk_wave's period and setup uncertainty, found {sorted(values)}")
    return values


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def write(root, odb, grade, mode, out):
    written = out / f"{mode.replace(' ', '_')}_{grade}.sdc"
    written.unlink(missing_ok=True)
    env = dict(os.environ, XPC_ODB=str(odb), XPC_GRADE_SDC=f"constraints/grade_{grade}.sdc",
               XPC_MODE_SDC=" ".join(f"constraints/{name}" for name in MODES[mode]), XPC_WRITTEN_SDC=str(written))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)], cwd=root, env=env,
                         capture_output=True, text=True, timeout=900)
    (out / f"{mode.replace(' ', '_')}_{grade}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "GRADE SDC WRITTEN" not in run.stdout or not written.is_file():
        lines = (run.stdout + run.stderr).strip().splitlines()
        fail(f"{mode} at grade {grade}: openroad stopped ({run.returncode}): {' | '.join(lines[-3:])}")
    return written.read_text().splitlines()


def compare(mode, slow, fast, values):
    """Line pairs of the 137.5 MHz (slow) and 150 MHz (fast) grades; returns the counts of period and
    uncertainty places."""
    if len(slow) != len(fast):
        fail(f"{mode}: {len(slow)} lines at 137.5 MHz against {len(fast)} at 150 MHz")
    periods = uncertainties = scan_enables = 0
    two_periods = 2 * abs(values["137"]["wave_period"] - values["150"]["wave_period"])
    # the whole command that each line belongs to, since the timer breaks long commands over lines
    commands, lines = [], []
    for line in fast:
        lines.append(line)
        if not line.endswith("\\"):
            commands += [" ".join(lines).replace("\\", " ")] * len(lines)
            lines = []
    commands += [" ".join(lines).replace("\\", " ")] * len(lines)
    for index, (a, b) in enumerate(zip(slow, fast), 1):
        if a == b:
            tokens = [number(token) for token in b.split()]
            if values["150"]["wave_period"] != values["137"]["wave_period"] and values["137"]["wave_period"] in tokens:
                fail(f"{mode} line {index}: {values['137']['wave_period']} ns at both grades: {b}")
            continue
        left, right = a.split(), b.split()
        if len(left) != len(right):
            fail(f"{mode} line {index} differs in more than numbers:\n  137.5 MHz: {a}\n  150 MHz:   {b}")
        uncertainty = left[0] == "set_clock_uncertainty" and "-setup" in left and "clk_wave" in a
        command = commands[index - 1]
        scan_enable = command.split()[0] in ("set_max_delay", "set_input_delay") and "{scan_en}" in command
        for x, y in zip(left, right):
            if x == y:
                continue
            pair = (number(x), number(y))
            if pair == (values["137"]["wave_period"], values["150"]["wave_period"]):
                periods += 1
            elif uncertainty and pair == (values["137"]["wave_setup_uncertainty"], values["150"]["wave_setup_uncertainty"]):
                uncertainties += 1
            elif scan_enable and None not in pair and two_periods > 0 and abs(abs(pair[0] - pair[1]) - two_periods) < 1e-6:
                scan_enables += 1
            else:
                fail(f"{mode} line {index}: {x} at 137.5 MHz against {y} at 150 MHz, neither clk_wave's period nor "
                     f"its uncertainty:\n  137.5 MHz: {a}\n  150 MHz:   {b}")
    for token in (number(token) for line in fast for token in line.split()):
        if token == values["137"]["wave_period"]:
            fail(f"{mode}: the 150 MHz grade's constraints still hold {token} ns")
    if periods == 0 or uncertainties != 1:
        fail(f"{mode}: {periods} period places and {uncertainties} uncertainty places follow the grade, expected at "
             "least one and exactly one")
    return periods, uncertainties, scan_enables


def designs(root, values):
    files = {grade: json.loads((root / name).read_text()) for grade, name in GRADES.items()}
    stripped = {}
    for grade, design in files.items():
        clock = design["clocks"][0]
        if clock["port"] != "clk_wave":
            fail(f"{GRADES[grade]}: the first clock is {clock['port']}, not clk_wave")
        if clock["period_ns"] != values[grade]["wave_period"] or clock["target_ns"] != values[grade]["wave_period"]:
            fail(f"{GRADES[grade]}: clk_wave at {clock['period_ns']} ns (target {clock['target_ns']}), the grade "
                 f"gives {values[grade]['wave_period']}")
        if design["flow"]["sdc"][0] != f"constraints/grade_{grade}.sdc":
            fail(f"{GRADES[grade]}: the flow constraints begin with {design['flow']['sdc'][0]}, not the grade's file")
        copy = json.loads(json.dumps(design))
        del copy["clocks"][0]["period_ns"], copy["clocks"][0]["target_ns"], copy["flow"]["sdc"][0]
        stripped[grade] = copy
    if stripped["137"] != stripped["150"]:
        fail("design.json and design_150.json differ in more than clk_wave's period and the grade file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True, help="a database with the netlist, for the timer")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder holding constraints/ and the design files")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "grade_sdc")
    args = parser.parse_args()
    if not args.odb.is_file():
        fail(f"missing {args.odb}")
    root = args.root.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    values = {grade: grade_values(root / "constraints" / f"grade_{grade}.sdc") for grade in GRADES}
    designs(root, values)
    with ThreadPoolExecutor(4) as pool:
        jobs = {(mode, grade): pool.submit(write, root, args.odb.resolve(), grade, mode, out) for mode in MODES for grade in GRADES}
        written = {key: job.result() for key, job in jobs.items()}
    total = 0
    for mode in MODES:
        periods, uncertainties, scan_enables = compare(mode, written[(mode, "137")], written[(mode, "150")], values)
        total += periods
        print(f"{mode}: {len(written[(mode, '150')])} lines, {periods} period places, {uncertainties} uncertainty "
              f"place and {scan_enables} scan enable bounds differ, nothing else")
    print(f"GRADE SDC PASS: {total} period and {len(MODES)} uncertainty places follow the grade in {len(MODES)} modes")


if __name__ == "__main__":
    main()
