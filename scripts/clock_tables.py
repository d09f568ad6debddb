#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
SKEW_CORNERS = ["slow", "fast"]
DOMAINS = {"wave": "clk_wave", "tone": "clk_tone"}
CLOCK_ORDER = ["clk_wave", "clk_tone", "clk_ring", "clk_scan"]
TARGET_COLUMNS = ["mode", "corner", "domain", "clock", "registers", "macro_pins", "skew_ns", "earliest", "latest",
                  "parasitics"]
SESSION_COLUMNS = ["domain", "clock", "kind", "pin", "early_ns", "late_ns"]
# both tools print arrivals to 1e-4 ns or finer, so a wider gap means another database or other parasitics
AGREEMENT_NS = 0.001
FIGURE_NS = 1e-4


class TableError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise TableError(f"{where}: '{text}' is not a number")


def read_tsv(path, columns):
    lines = read_text(path).splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    header = lines[0].split("\t")
    absent = [column for column in columns if column not in header]
    if absent:
        raise TableError(f"{path}:1: no column {', '.join(absent)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{index}: {len(fields)} fields where {len(header)} are expected")
        row = dict(zip(header, fields))
        row["where"] = f"{path}:{index}"
        rows.append(row)
    return rows


def sink_name(pin):
    instance, _, port = pin.rpartition("/")
    register = re.fullmatch(r"(.+)\$_[A-Z0-9_]+_", instance)
    if register and port == "CLK":
        return f"``{register.group(1)}``"
    return f"``{instance}`` ({port})"


# clock-target output

def read_targets(folder):
    summary = {}
    for row in read_tsv(folder / "clock_targets.tsv", TARGET_COLUMNS):
        if row["parasitics"] != "spef":
            raise TableError(f"{row['where']}: measured on {row['parasitics']} parasitics, not sign-off's")
        row["registers"] = int(number(row["registers"], row["where"]))
        row["macro_pins"] = int(number(row["macro_pins"], row["where"]))
        row["skew_ns"] = number(row["skew_ns"], row["where"])
        summary[(row["mode"], row["corner"], row["domain"])] = row

    sessions = {}
    for mode in MODES:
        for corner in SKEW_CORNERS:
            domains = defaultdict(list)
            for row in read_tsv(folder / f"{mode}_{corner}.tsv", SESSION_COLUMNS):
                if row["domain"] == "none" or row["kind"] == "root":
                    continue
                early = number(row["early_ns"], row["where"])
                late = number(row["late_ns"], row["where"])
                domains[row["domain"]].append((row["pin"], row["kind"], row["clock"], (early + late) / 2))
            sessions[(mode, corner)] = domains

            for domain in DOMAINS:
                key = (mode, corner, domain)
                if key not in summary:
                    raise TableError(f"{folder / 'clock_targets.tsv'} has no row for {' '.join(key)}")
                sinks = domains.get(domain)
                if not sinks:
                    raise TableError(f"{folder / f'{mode}_{corner}.tsv'} has no sink of domain {domain}")
                row = summary[key]
                earliest = min(sinks, key=lambda sink: sink[3])
                latest = max(sinks, key=lambda sink: sink[3])
                counts = (sum(sink[1] == "register" for sink in sinks), sum(sink[1] == "macro" for sink in sinks))
                if (earliest[0], latest[0]) != (row["earliest"], row["latest"]) or \
                        abs(latest[3] - earliest[3] - row["skew_ns"]) > 0.0015 or \
                        counts != (row["registers"], row["macro_pins"]):
                    raise TableError(f"{row['where']}: {mode} {corner} {domain} does not match the arrivals "
                                     f"in {mode}_{corner}.tsv")
    return summary, sessions


# sign-off output

def corner_folders(timing, mode):
    folders = {}
    try:
        names = sorted(os.listdir(timing / mode))
    except OSError:
        raise TableError(f"no timing folder {timing / mode}")
    for name in names:
        corner = name.split("_")[0]
        if corner not in CORNERS:
            raise TableError(f"{timing / mode / name}: corner '{corner}' is none of {', '.join(CORNERS)}")
        folders[corner] = name
    absent = [corner for corner in CORNERS if corner not in folders]
    if absent:
        raise TableError(f"{timing / mode} has no {' or '.join(absent)} corner")
    return folders


def read_sinks(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise TableError(f"{path} does not end with its 'end' line, so it was cut short")
    sinks = defaultdict(dict)
    for index, line in enumerate(lines, 1):
        if not line.startswith("sink\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise TableError(f"{path}:{index}: a sink line has {len(fields)} fields where 4 are expected")
        sinks[fields[1]][fields[2]] = number(fields[3], f"{path}:{index}")
    if not sinks:
        raise TableError(f"{path} lists no clock sink")
    return sinks


def read_signoff(folder, odb):
    try:
        report = json.loads(read_text(folder / "report.json"))
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise TableError(f"{folder / 'report.json'} cannot be read as a sign-off report: {error}")

    digest = hashlib.sha256()
    try:
        with open(odb, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise TableError(f"cannot read {odb}: {error.strerror}")
    databases = {name: value for name, value in inputs.items() if name.endswith(".odb")}
    if digest.hexdigest() not in databases.values():
        raise TableError(f"{odb} is not the database that the sign-off run in {folder} read "
                         f"({', '.join(databases) or 'none listed'})")

    timing = folder / "timing"
    corners = {}
    sinks = {}
    for mode in MODES:
        corners[mode] = corner_folders(timing, mode)
        for corner, name in corners[mode].items():
            sinks[(mode, corner)] = read_sinks(timing / mode / name / "sta.tsv")
    return figures, corners, sinks


# cross-checks and figures

def check_agreement(sessions, sinks):
    for (mode, corner), domains in sessions.items():
        listed = sinks[(mode, corner)]
        for domain, items in domains.items():
            for pin, kind, clock, arrival in items:
                if kind != "register":
                    continue
                signed = listed.get(clock, {}).get(pin)
                if signed is None:
                    raise TableError(f"{mode} {corner}: sign-off lists no {clock} sink {pin}, which the clock "
                                     f"targets measured")
                if abs(signed - arrival) > AGREEMENT_NS:
                    raise TableError(f"{mode} {corner}: {pin} arrives at {arrival:.4f} ns in the clock targets and at "
                                     f"{signed:.4f} ns in sign-off, so they were not run on one database and its "
                                     f"parasitics")


def widest_spreads(figures, sinks):
    widest = {}
    for (mode, corner), clocks in sinks.items():
        for clock, arrivals in clocks.items():
            spread = max(arrivals.values()) - min(arrivals.values())
            best = widest.get(corner)
            if best is None or spread > best["spread"] + 5e-7:
                widest[corner] = {"spread": spread, "clock": clock, "modes": [mode]}
            elif abs(spread - best["spread"]) <= 5e-7 and clock == best["clock"]:
                best["modes"].append(mode)
    if "clock_skew_ns" not in figures:
        raise TableError("report.json has no figure clock_skew_ns")
    reported = number(figures["clock_skew_ns"], "report.json clock_skew_ns")
    largest = max(entry["spread"] for entry in widest.values())
    if abs(largest - reported) > FIGURE_NS:
        raise TableError(f"report.json gives clock_skew_ns {reported:.6f} but the sink arrivals in timing/ give "
                         f"{largest:.6f}")
    for entry in widest.values():
        entry["modes"].sort(key=MODES.index)
    return widest


def arrival_figures(figures, corners, sinks):
    found = {}
    expected = set()
    for (mode, corner), clocks in sinks.items():
        for clock, arrivals in clocks.items():
            name = f"clock_arrival_{clock}_{mode}_{corners[mode][corner]}_ns"
            expected.add(name)
            if name not in figures:
                raise TableError(f"report.json has no figure {name}")
            value = number(figures[name], f"report.json {name}")
            mean = sum(arrivals.values()) / len(arrivals)
            if abs(value - mean) > FIGURE_NS:
                raise TableError(f"report.json gives {name} {value:.6f} but the mean of its sinks in timing/ is "
                                 f"{mean:.6f}")
            found[(clock, mode, corner)] = value
    stray = sorted(name for name in figures if name.startswith("clock_arrival_") and name not in expected)
    if stray:
        raise TableError(f"report.json has {stray[0]}, which names no clock, mode and corner with sinks in timing/")
    return found


# fragments

def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


def skew_fragment(run, summary, sessions, sinks, widest):
    rows = []
    for domain, clock in DOMAINS.items():
        for mode in MODES:
            slow, fast = (summary[(mode, corner, domain)] for corner in SKEW_CORNERS)
            if (slow["registers"], slow["macro_pins"]) != (fast["registers"], fast["macro_pins"]):
                raise TableError(f"{mode} {domain}: the slow and fast sessions count different sinks")
            rows.append([f"clock-target script, ``{clock}`` domain in {mode}",
                         f"{slow['registers']:,} register and {slow['macro_pins']} SRAM clock pins after the OCC "
                         f"mux, clocked by ``{slow['clock']}``",
                         f"{slow['skew_ns']:.3f}", f"{fast['skew_ns']:.3f}"])
    values = [f"{widest[corner]['spread']:.3f} (``{widest[corner]['clock']}``, "
              f"{' and '.join(widest[corner]['modes'])})" for corner in SKEW_CORNERS]
    rows.append(["``clock_skew_ns``", "every register clock pin that a clock reaches, OCC control registers included, "
                 "without SRAM clock pins and clock gates, widest spread over clocks and modes", *values])
    lines = list_table(f"Clock skew of {run}, on sign-off's parasitics, in ns", [30, 46, 12, 12],
                       ["figure", "sinks", "slow", "fast"], rows)

    ends = []
    for domain, clock in DOMAINS.items():
        domain_sinks = sessions[("func", "slow")][domain]
        for end, pick in (("earliest", min), ("latest", max)):
            pin, _, _, arrival = pick(domain_sinks, key=lambda sink: sink[3])
            ends.append([f"``{clock}`` domain", end, sink_name(pin), f"{arrival:.3f}"])
    slow = widest["slow"]
    arrivals = sinks[(slow["modes"][0], "slow")][slow["clock"]]
    for end, pick in (("earliest", min), ("latest", max)):
        pin = pick(arrivals, key=arrivals.get)
        ends.append([f"``clock_skew_ns``, ``{slow['clock']}`` in {slow['modes'][0]}", end, sink_name(pin),
                     f"{arrivals[pin]:.3f}"])
    lines.append("")
    lines += list_table(f"Earliest and latest sinks at slow in func, {run}, on sign-off's parasitics",
                        [30, 12, 46, 12], ["figure", "end", "sink", "arrival (ns)"], ends)
    return lines


def arrival_fragment(run, found):
    clocks = sorted({clock for clock, _, _ in found},
                    key=lambda clock: (CLOCK_ORDER.index(clock) if clock in CLOCK_ORDER else len(CLOCK_ORDER), clock))
    rows = []
    for clock in clocks:
        groups = {}
        for mode in MODES:
            if (clock, mode, "slow") not in found:
                continue
            values = tuple(f"{found[(clock, mode, corner)]:.3f}" for corner in CORNERS)
            groups.setdefault(values, []).append(mode)
        for values, modes in groups.items():
            rows.append([f"``{clock}``", ", ".join(modes), *values])
    title = (f"Mean clock arrival at the registers of each clock, from its pin, in ns (sign-off figures\n"
             f"   ``clock_arrival_*`` of {run})")
    return list_table(title, [20, 20, 20, 20, 20], ["clock pin", "mode", "slow", "typical", "fast"], rows)


def write_fragments(out, texts):
    out.mkdir(parents=True, exist_ok=True)
    staged = []
    for name, text in texts.items():
        temporary = out / f".{name}.new"
        temporary.write_text(text)
        staged.append((temporary, out / name))
    for temporary, path in staged:
        os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help='the run that made the figures, as "run 19"')
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--clock-targets", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "generated")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"run \d+", args.run):
            raise TableError(f"--run wants the form 'run 19', not '{args.run}'")
        summary, sessions = read_targets(args.clock_targets)
        figures, corners, sinks = read_signoff(args.signoff, args.odb)
        check_agreement(sessions, sinks)
        widest = widest_spreads(figures, sinks)
        found = arrival_figures(figures, corners, sinks)
        note = f".. generated by scripts/clock_tables.py (make clock-tables) from the sign-off output of {args.run}"
        texts = {
            "clock_skew.rst": "\n".join([note, ""] + skew_fragment(args.run, summary, sessions, sinks, widest)) + "\n",
            "clock_arrival.rst": "\n".join([note, ""] + arrival_fragment(args.run, found)) + "\n",
        }
    except TableError as error:
        sys.exit(f"clock tables FAIL: {error}")

    write_fragments(args.out, texts)
    for name in texts:
        print(f"clock tables: wrote {args.out / name}")


if __name__ == "__main__":
    main()
