#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "worst_paths.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

# setup at the slow corner, hold at the fast one
CHECKS = [("slow", "slow_1p08V_125C", "setup", "max"), ("fast", "fast_1p32V_m40C", "hold", "min")]
# the kit's SRAM views have no -40 C corner, and sign-off times them at -55 C
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
PATHS = 5
STAGES = 3

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+"
                     rf"(\S+)\s+\((\S+)\)$")
LABEL_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(.+?)\s*$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))"
                       r"$")
LABELS = re.compile(r"^(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                    r"|clock network delay \((?:ideal|propagated)\)|input external delay|output external delay"
                    r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time"
                    r"|clock gating (?:setup|hold) time|max_delay|min_delay)$")
BUFFER = re.compile(r"^sg13g2_(?:buf|dlygate|dlyb)")


class ReportError(Exception):
    pass


@dataclass
class Row:
    line: int
    label: str
    delay: float
    time: float
    pin: str = ""
    cell: str = ""
    slew: float = 0.0
    fanout: int | None = None
    cap: float | None = None


@dataclass
class Stage:
    instance: str
    cell: str
    pin: str
    delay: float
    wire: float | None
    slew: float
    fanout: int | None
    cap: float | None

    @property
    def total(self):
        return self.delay + (self.wire or 0.0)


@dataclass
class TimingPath:
    line: int
    start: str
    end: str = ""
    group: str = ""
    side: str = ""
    arrival_rows: list = field(default_factory=list)
    required_rows: list = field(default_factory=list)
    arrival: float = 0.0
    required: float = 0.0
    slack: float = 0.0
    launch: float = 0.0
    capture: float | None = None
    external: float | None = None
    output_external: float | None = None
    bound: float | None = None
    uncertainty: float = 0.0
    pessimism: float = 0.0
    library: float | None = None
    check: str = ""
    stages: list = field(default_factory=list)


def parse_row(text, number):
    match = PIN_ROW.match(text)
    if match:
        fanout, cap, slew, delay, time, _, pin, cell = match.groups()
        return Row(number, "pin", float(delay), float(time), pin, cell, float(slew),
                   int(fanout) if fanout else None, float(cap) if cap else None)
    match = LABEL_ROW.match(text)
    if match and LABELS.match(match.group(3)):
        return Row(number, match.group(3), float(match.group(1)), float(match.group(2)))
    return None


def read_report(path):
    lines = path.read_text(errors="replace").splitlines()
    paths = []
    at = 0

    def fail(number, why):
        raise ReportError(f"{path}:{number}: {why}")

    def expect(pattern, why):
        nonlocal at
        if at >= len(lines):
            fail(at, f"report ends where {why} was expected")
        match = re.match(pattern, lines[at])
        if not match:
            fail(at + 1, f"expected {why}, found '{lines[at].strip()}'")
        at += 1
        return match

    while at < len(lines):
        text = lines[at]
        if not text.strip() or text.startswith("[WARNING") or text.startswith("Warning:"):
            at += 1
            continue
        if not text.startswith("Startpoint:"):
            fail(at + 1, f"cannot read '{text.strip()}'")
        timing_path = TimingPath(at + 1, text.split()[1])
        at += 1
        if at < len(lines) and lines[at].strip().startswith("("):
            at += 1
        timing_path.end = expect(r"^Endpoint: (\S+)", "the endpoint").group(1)
        if at < len(lines) and lines[at].strip().startswith("("):
            at += 1
        timing_path.group = expect(r"^Path Group: (.+)$", "the path group").group(1)
        timing_path.side = expect(r"^Path Type: (max|min)$", "the path type").group(1)
        expect(r"^$", "a blank line")
        expect(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", "the column header")
        expect(r"^-+$", "a rule")

        for rows, total in ((timing_path.arrival_rows, "data arrival time"),
                            (timing_path.required_rows, "data required time")):
            while True:
                if at >= len(lines):
                    fail(at, f"report ends before the {total}")
                text = lines[at]
                at += 1
                if not text.strip():
                    continue
                match = TOTAL_ROW.match(text)
                if match and match.group(2) == total:
                    value = float(match.group(1))
                    if total.startswith("data arrival"):
                        timing_path.arrival = value
                    else:
                        timing_path.required = value
                    break
                row = parse_row(text, at)
                if row is None:
                    fail(at, f"cannot read '{text.strip()}'")
                rows.append(row)

        expect(r"^-+$", "a rule")
        expect(rf"^\s*{NUMBER}\s+data required time$", "the required time")
        expect(rf"^\s*{NUMBER}\s+data arrival time$", "the arrival time")
        expect(r"^-+$", "a rule")
        timing_path.slack = float(expect(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)$", "the slack").group(1))
        analyse(timing_path, fail)
        paths.append(timing_path)
    return paths


def analyse(timing_path, fail):
    rows = timing_path.arrival_rows
    if not rows or rows[-1].time != timing_path.arrival:
        fail(timing_path.line, "the data arrival time is not the last arrival row")

    # launch: the startpoint's clock pin, or the clock before an input's external delay
    edge = next((row.time for row in rows if row.label.startswith("clock ") and row.label.endswith("edge)")), 0.0)
    begin = None
    for index, row in enumerate(rows):
        if row.label == "input external delay":
            timing_path.external = row.delay
            timing_path.launch = rows[index - 1].time - edge if index else 0.0
            begin = index + 1
            break
        if row.label == "pin" and row.pin.rsplit("/", 1)[0] == timing_path.start:
            timing_path.launch = row.time - edge
            begin = index + 1
            break
    if begin is None:
        fail(timing_path.line, f"no row of the startpoint {timing_path.start}")

    # data stages: an output row, with the input row ahead of it when the report has one
    wire = None
    for row in rows[begin:]:
        if row.label != "pin":
            fail(row.line, f"unexpected '{row.label}' in the data path")
        if row.fanout is None:
            wire = row.delay
            continue
        if row.cell == "in":
            wire = None
            timing_path.stages.append(Stage(row.pin, "port", row.pin, row.delay, None, row.slew, row.fanout, row.cap))
            continue
        instance = row.pin.rsplit("/", 1)[0]
        timing_path.stages.append(Stage(instance, row.cell, row.pin.rsplit("/", 1)[1], row.delay, wire, row.slew,
                                        row.fanout, row.cap))
        wire = None

    # capture: the clock edge, the clock path to the capture pin, then the check's own terms
    captured = None
    edge = None
    for row in timing_path.required_rows:
        if row.label.startswith("clock ") and row.label.endswith("edge)"):
            edge = row.time
        elif row.label == "pin":
            captured = row.time
        elif row.label == "clock uncertainty":
            timing_path.uncertainty = abs(row.delay)
        elif row.label == "clock reconvergence pessimism":
            timing_path.pessimism = row.delay
        elif row.label.startswith("library "):
            timing_path.library = abs(row.delay)
            timing_path.check = row.label.split()[1]
        elif row.label == "output external delay":
            timing_path.output_external = row.delay
            timing_path.check = "output"
        elif row.label in ("max_delay", "min_delay"):
            timing_path.bound = row.delay
    if captured is not None and edge is not None:
        timing_path.capture = captured - edge
    if not timing_path.check and timing_path.bound is None:
        fail(timing_path.line, "no library check, output delay or path delay in the required time")

    required, arrival = timing_path.required, timing_path.arrival
    expected = required - arrival if timing_path.side == "max" else arrival - required
    if abs(expected - timing_path.slack) > 0.0002:
        fail(timing_path.line, f"slack {timing_path.slack} does not follow from required {required} "
                               f"and arrival {arrival}")


def short(name):
    return name.replace("\\", "")


def describe(timing_path, mode, corner):
    """One sentence on what limits the path."""
    stages = [stage for stage in timing_path.stages if stage.cell != "port"]
    words = []
    rest = stages
    if timing_path.external is not None:
        external = f"{timing_path.external:.2f} ns input delay at " if timing_path.external else ""
        words.append(f"{external or 'from '}the {short(timing_path.start)} pin")
    elif stages and stages[0].cell.startswith("RM_IHPSG13"):
        words.append(f"SRAM clock-to-output {stages[0].total:.2f} ns ({stages[0].cell})")
        rest = stages[1:]
    elif stages:
        words.append(f"clock-to-output {stages[0].total:.2f} ns ({stages[0].cell})")
        rest = stages[1:]
    buffers = [stage for stage in rest if BUFFER.match(stage.cell)]
    logic = [stage for stage in rest if not BUFFER.match(stage.cell)]
    parts = []
    if logic:
        adders = sum(bool(re.match(r"^sg13g2_xn?or", stage.cell)) for stage in logic)
        text = f"{plural(len(logic), 'logic stage')} {sum(stage.total for stage in logic):.2f} ns"
        if adders:
            text += f" ({adders} of them xor or xnor)"
        parts.append(text)
    if buffers:
        delays = sum(stage.cell.startswith("sg13g2_dly") for stage in buffers)
        text = f"{plural(len(buffers), 'buffer')} {sum(stage.total for stage in buffers):.2f} ns"
        if delays:
            text += f" ({delays} of them delay cells)"
        parts.append(text)
    if parts:
        words.append("then " + " and ".join(parts))
    slowest = max(rest, key=lambda stage: stage.total, default=None)
    if slowest and timing_path.side == "max" and slowest.total > 0.5:
        load = f" into {slowest.cap:.0f} fF at fanout {slowest.fanout}" if slowest.cap is not None else ""
        words.append(f"the slowest a {slowest.cell} of {slowest.total:.2f} ns{load}")

    late = timing_path.side == "max"
    if timing_path.bound is not None:
        words.append(f"within its {'set_max_delay' if late else 'set_min_delay'} of {timing_path.bound:.3f} ns")
    elif timing_path.check == "output":
        words.append(f"{'into' if late else 'against'} the {abs(timing_path.output_external):.2f} ns output "
                     f"{'delay' if late else 'hold'}")
    else:
        words.append(f"{'into' if late else 'against'} a {timing_path.library:.2f} ns {timing_path.check} time")
    if timing_path.capture is not None and timing_path.bound is None:
        skew = timing_path.capture + timing_path.pessimism - timing_path.launch
        if abs(skew) >= 0.03:
            words[-1] += (f", with the capture clock {abs(skew):.2f} ns {'later' if skew > 0 else 'earlier'} "
                          f"than the launch clock after the pessimism credit")
    kind = "setup" if late else "hold"
    return f"{mode} {kind} at {corner}: {', '.join(words)}."


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def excerpt(timing_path, rank):
    lines = [f"  {rank}. {timing_path.slack:+.4f} ns  {short(timing_path.start)} -> {short(timing_path.end)}  "
             f"({timing_path.group}, {timing_path.check or 'path delay'})"]
    terms = [f"launch clock {timing_path.launch:.3f}"]
    if timing_path.external is not None:
        terms.append(f"input delay {timing_path.external:.3f}")
    terms.append(f"arrival {timing_path.arrival:.3f}")
    if timing_path.capture is not None:
        terms.append(f"capture clock {timing_path.capture:.3f}")
    if timing_path.bound is not None:
        terms.append(f"bound {timing_path.bound:.3f}")
    terms.append(f"uncertainty {timing_path.uncertainty:.3f}")
    if timing_path.pessimism:
        terms.append(f"pessimism {timing_path.pessimism:+.3f}")
    if timing_path.library is not None:
        terms.append(f"{timing_path.check} {timing_path.library:.3f}")
    if timing_path.output_external is not None:
        terms.append(f"output delay {timing_path.output_external:+.3f}")
    lines.append("     " + ", ".join(terms))
    stages = [stage for stage in timing_path.stages if stage.cell != "port"]
    lines.append(f"     {plural(len(stages), 'stage')}, largest first:")
    for stage in sorted(stages, key=lambda stage: stage.total, reverse=True)[:STAGES]:
        split = "" if stage.wire is None else f" (wire {stage.wire:.3f}, cell {stage.delay:.3f})"
        load = "" if stage.cap is None else f", net {stage.cap:.1f} fF fanout {stage.fanout}"
        lines.append(f"       {short(stage.instance)}/{stage.pin} {stage.cell} {stage.total:.3f}{split}, "
                     f"slew {stage.slew:.3f}{load}")
    return lines


def liberty_views(run, corner, macros):
    views = [FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    sram = SRAM_CORNERS[corner]
    for macro in macros:
        name = f"{macro}_{sram}.lib"
        candidates = sorted((run / "liberty").rglob(name)) if (run / "liberty").is_dir() else []
        candidates += [FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / name,
                       PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / name]
        views.append(next((view for view in candidates if view.is_file()), candidates[-1]))
    return views


def rerun(session):
    mode, role, corner, checks, sdc, odb, spef, liberty, out = session
    out.mkdir(parents=True, exist_ok=True)
    for name in ("worst.txt", *(f"{name}.rpt" for _, name in checks)):
        (out / name).unlink(missing_ok=True)
    env = dict(os.environ, XPC_MODE=mode, XPC_CORNER=corner, XPC_ROLE=role, XPC_ODB=str(odb), XPC_SPEF=str(spef),
               XPC_OUT=str(out), XPC_SDC="\n".join(sdc), XPC_LIBERTY="\n".join(map(str, liberty)),
               XPC_CHECKS=" ".join(f"{side} {name}" for side, name in checks))
    log = out / "sta.log"
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(SCRIPT)],
                              cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    problems = re.findall(r"^(?:\[ERROR.*|Error.*|.*\.spef line \d+, .* not found.*)$", text, re.M)
    if done.returncode != 0 or problems or not (out / "worst.txt").is_file():
        return (f"{mode}/{corner}: the timing session failed (exit {done.returncode}): {' | '.join(problems[-3:])}; "
                f"see {log}")
    return None


def load_config(path):
    """A sign-off configuration with its included files merged in and its [vars] put into the paths."""
    if not path.is_file():
        sys.exit(f"WORST PATHS FAIL: missing {path}")
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    merged = {}
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load_config(ROOT / name).items():
            if isinstance(value, list):
                merged.setdefault(key, []).extend(value)
            else:
                merged.setdefault(key, value)
    for key, value in config.items():
        if isinstance(value, list):
            merged.setdefault(key, []).extend(value)
        elif key != "include":
            merged[key] = value
    variables = config.get("vars", {})
    for mode in merged.get("mode", []):
        mode["sdc"] = [re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), sdc)
                       for sdc in mode["sdc"]]
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, nargs="?", default=ROOT / "build" / "signoff" / "xpc")
    parser.add_argument("--odb", type=Path, help="final database, for modes and corners without path reports")
    parser.add_argument("--rerun", action="store_true", help="time every mode and corner again on the database")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / "xpc.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "worst_paths.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "worst_paths")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    run = args.run.resolve()
    errors = []
    config = load_config(args.config)
    modes = {mode["name"]: [str(ROOT / sdc) for sdc in mode["sdc"]] for mode in config.get("mode", [])}
    macros = [macro["name"] for macro in config.get("macro", [])]
    figures = {}
    if (run / "report.json").is_file():
        figures = json.loads((run / "report.json").read_text()).get("figures", {})

    # sign-off's own reports where they exist, otherwise a session on the database
    reports = {}
    sessions = []
    for mode, sdc in modes.items():
        for role, corner, name, side in CHECKS:
            report = run / "timing" / mode / corner / f"{name}.rpt"
            figure = figures.get(f"{name}_slack_{mode}_{corner}_ns")
            if report.is_file() and not args.rerun:
                if figure is None:
                    errors.append(f"{mode}/{corner}: report.json of {run} has no {name}_slack_{mode}_{corner}_ns")
                reports[mode, corner] = (report, figure, name, side)
                continue
            if args.odb is None:
                errors.append(f"{mode}/{corner}: no {report} and no database to time it on")
                continue
            spef = run / "parasitics" / f"{corner}.spef"
            if not spef.is_file() or not args.odb.is_file():
                errors.append(f"{mode}/{corner}: missing {spef if not spef.is_file() else args.odb}")
                continue
            out = args.work.resolve() / mode / corner
            sessions.append((mode, role, corner, [(side, name)], sdc, args.odb.resolve(), spef,
                             liberty_views(run, corner, macros), out))
            reports[mode, corner] = (out / f"{name}.rpt", figure, name, side)
    if not modes:
        errors.append(f"{args.config} names no mode")
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        errors += [error for error in pool.map(rerun, sessions) if error]
    for session in sessions:
        mode, _, corner, checks, *_, out = session
        worst = out / "worst.txt"
        if (mode, corner) in reports and worst.is_file():
            found = dict(re.findall(rf"^worst (max|min) ({NUMBER})$", worst.read_text(), re.M))
            report, figure, name, side = reports[mode, corner]
            if side not in found:
                errors.append(f"{mode}/{corner}: {worst} has no worst {side} slack")
            elif figure is not None and abs(float(found[side]) - figure) > 0.000002:
                errors.append(f"{mode}/{corner}: timed again, the worst {name} slack is {found[side]} ns "
                              f"against sign-off's {figure:+.6f} ns")
            else:
                reports[mode, corner] = (report, float(found[side]), name, side)

    lines = [f"worst paths of {run}", "times in ns, capacitance in fF; a stage is a cell and the wire into it, "
             "split where the report has input pins", ""]
    sentences = []
    for (mode, corner), (report, figure, name, side) in reports.items():
        if any(error.startswith(f"{mode}/{corner}:") for error in errors):
            continue
        try:
            paths = read_report(report)
        except (OSError, ReportError) as error:
            errors.append(f"{mode}/{corner}: {error}")
            continue
        paths = [timing_path for timing_path in paths if timing_path.side == side]
        paths.sort(key=lambda timing_path: timing_path.slack)
        if len(paths) < PATHS:
            errors.append(f"{mode}/{corner}: {report} holds {len(paths)} {name} paths, fewer than {PATHS}")
            continue
        if figure is None:
            errors.append(f"{mode}/{corner}: no worst {name} slack to compare {report} with")
            continue
        if abs(paths[0].slack - figure) > 0.00015:
            errors.append(f"{mode}/{corner}: the report's worst {name} slack {paths[0].slack:+.4f} ns is not "
                          f"sign-off's {figure:+.6f} ns")
            continue
        sentence = describe(paths[0], mode, corner)
        sentences.append(sentence)
        lines.append(f"{name}, {mode}, {corner}: worst {figure:+.4f} ns")
        lines.append(f"  {sentence}")
        for rank, timing_path in enumerate(paths[:PATHS], 1):
            lines.extend(excerpt(timing_path, rank))
        lines.append("")

    args.out.unlink(missing_ok=True)
    if errors:
        for error in errors:
            print(f"WORST PATHS FAIL {error}")
        sys.exit(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(sentences))
    print(f"worst paths: {len(reports)} reports, {PATHS} paths each, in {args.out}")


if __name__ == "__main__":
    main()
