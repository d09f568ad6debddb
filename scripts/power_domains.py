#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

from clock_tables import list_table
from power_breakdown import plain

SCRIPTS = Path(__file__).resolve().parent

DOMAINS = ["clk_wave", "clk_tone", "clk_ring"]
OTHER = "test and other"
ROWS = DOMAINS + [OTHER]
COLUMNS = ["registers", "clock network", "other logic", "SRAM macros"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# cells that carry a clock from these inputs to their output in func mode
CLOCK_INPUTS = [
    (re.compile(r"sg13g2_(buf|inv|dlygate)\w*"), {"A"}),
    (re.compile(r"sg13g2_s?lgcp_\d+"), {"CLK"}),
    (re.compile(r"sg13g2_mux2_\d+"), {"A0", "A1"}),
]


class DomainError(Exception):
    pass


# database

def read_database(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "database.json"
        run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                              str(SCRIPTS / "power_breakdown.py"), "--dump", str(odb_path), str(listing)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not listing.is_file():
            raise DomainError(f"openroad could not read {odb_path}\n{(run.stdout + run.stderr)[-2000:]}")
        data = json.loads(listing.read_text())
    instances = {}
    for name, master, macro, pins in data["instances"]:
        instances[plain(name)] = {"master": master, "macro": macro,
                                  "pins": [(pin, io, plain(net)) for pin, io, net in pins]}
    ports = {name: plain(net) for name, _, net in data["ports"]}
    return instances, ports


# sign-off's power output

def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise DomainError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise DomainError(f"{path}:1: the header must be {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise DomainError(f"{path}:{number}: {len(fields)} fields where {len(HEADER)} are expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise DomainError(f"{path}:{number}: a power field is not a number")
        if not all(math.isfinite(value) for value in values):
            raise DomainError(f"{path}:{number}: a power field is not finite")
        if fields[0] in rows:
            raise DomainError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "parts": sum(values[:3]), "total": values[3]}
    return rows


def read_clock_session(path):
    try:
        log = path.read_text()
    except OSError as error:
        raise DomainError(f"cannot read {path}: {error.strerror}")
    if "SCRIPT FINISHED" not in log:
        raise DomainError(f"{path}: the clock session did not finish")
    sequential = set(re.findall(r"^GROUP sequential (\S+)$", log, re.M))
    clock = set(re.findall(r"^GROUP clock (\S+)$", log, re.M))
    periods = {name: float(period) * 1e9 for name, period in re.findall(r"^CLOCK (\S+) (\S+) \d+$", log, re.M)}
    if not sequential or "clk_wave" not in periods:
        raise DomainError(f"{path}: no GROUP sequential lines or no CLOCK line for clk_wave")
    return sequential, clock, periods


# domains

def clock_output(inst, pin):
    for pattern, inputs in CLOCK_INPUTS:
        if pattern.fullmatch(inst["master"]):
            if pin not in inputs:
                return None
            return next((net for _, io, net in inst["pins"] if io == "OUTPUT"), None)
    return None


# the functional clocks are traced first and the scan clock claims only what they left, because in func every
# OCC and ring mux selects its functional clock.
def clock_network(instances, ports, loads):
    net_domain, cell_domain = {}, {}
    for port in DOMAINS + ["clk_scan"]:
        if port not in ports:
            raise DomainError(f"the database has no clock port {port}")
        label = port if port in DOMAINS else OTHER
        net_domain.setdefault(ports[port], label)
        frontier = [ports[port]]
        while frontier:
            net = frontier.pop()
            for name, pin in loads[net]:
                output = clock_output(instances[name], pin)
                if output is None:
                    continue
                if name in cell_domain:
                    if cell_domain[name] != label and label != OTHER:
                        raise DomainError(f"clock cell {name} is reached from both {cell_domain[name]} and {label}")
                    continue
                cell_domain[name] = label
                if output not in net_domain:
                    net_domain[output] = label
                    frontier.append(output)
    return net_domain, cell_domain


def vote(domains):
    counts = Counter(domains)
    if not counts:
        return None
    return max(ROWS, key=lambda row: (counts[row], -ROWS.index(row)))


def assign(instances, ports, sequential, clock_group):
    loads, driver = defaultdict(list), {}
    for name, inst in instances.items():
        for pin, io, net in inst["pins"]:
            if io == "OUTPUT":
                driver[net] = name
            else:
                loads[net].append((name, pin))
    net_domain, cell_domain = clock_network(instances, ports, loads)

    functional = {name for name, label in cell_domain.items() if label in DOMAINS}
    stray = sorted(clock_group - functional)
    if stray:
        raise DomainError(f"sign-off counts {len(stray)} cells as clock cells that no functional clock of the database "
                          f"reaches, such as {stray[0]}")
    stray = sorted(functional - clock_group)
    if stray:
        raise DomainError(f"{len(stray)} cells of the database's functional clock trees are no clock cells to sign-off, "
                          f"such as {stray[0]} on {cell_domain[stray[0]]}")

    domain, column = {}, {}
    for name, label in cell_domain.items():
        domain[name], column[name] = label, "clock network"

    # registers and SRAMs by their clock pins
    for name, inst in instances.items():
        if name in domain or not (inst["macro"] or name in sequential):
            continue
        clocks = [net_domain[net] for _, io, net in inst["pins"] if io != "OUTPUT" and net in net_domain]
        domain[name] = vote(clocks) or OTHER
        column[name] = "SRAM macros" if inst["macro"] else "registers"

    # fill, antenna diodes and unused spares drive nothing, and ties have no input
    logic = []
    for name, inst in instances.items():
        if name in domain:
            continue
        column[name] = "other logic"
        inputs = [net for _, io, net in inst["pins"] if io != "OUTPUT"]
        outputs = [net for _, io, net in inst["pins"] if io == "OUTPUT"]
        if not inputs or not outputs:
            domain[name] = OTHER
        else:
            logic.append(name)

    # forward through the logic to the registers and SRAMs
    logic_set = set(logic)
    endpoint_index = {name: index for index, name in enumerate(name for name, kind in column.items()
                                                                    if kind in ("registers", "SRAM macros"))}
    endpoint_domain = {index: domain[name] for name, index in endpoint_index.items()}
    following, direct = {}, {}
    for name in logic:
        following[name], direct[name] = [], set()
        for _, io, net in instances[name]["pins"]:
            if io != "OUTPUT":
                continue
            for load, _ in loads[net]:
                if load in logic_set:
                    following[name].append(load)
                elif load in endpoint_index:
                    direct[name].add(endpoint_index[load])

    reached = {}
    for start in logic:
        if start in reached:
            continue
        stack, open_cells = [(start, iter(following[start]))], {start}
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                open_cells.discard(name)
                # a cell that only passes on to one other shares its set
                below = [reached[one] for one in following[name] if one in reached]
                if not direct[name] and len(below) == 1:
                    reached[name] = below[0]
                else:
                    reached[name] = direct[name].union(*below)
            elif child not in reached and child not in open_cells:
                open_cells.add(child)
                stack.append((child, iter(following[child])))

    undecided = []
    for name in logic:
        if reached[name]:
            domain[name] = vote(endpoint_domain[index] for index in reached[name])
        else:
            undecided.append(name)

    # logic that reaches no register takes the domain of its drivers
    def from_drivers(name, seen):
        if name in domain:
            return domain[name]
        seen.add(name)
        found = []
        for _, io, net in instances[name]["pins"]:
            source = driver.get(net)
            if io == "OUTPUT" or source is None or source in seen:
                continue
            if source in domain or source in logic_set:
                found.append(from_drivers(source, seen))
        domain[name] = vote(label for label in found if label) or OTHER
        return domain[name]

    for name in undecided:
        from_drivers(name, set())
    return domain, column


# table

def breakdown(args):
    power = args.signoff / "power"
    for path in (power / "instances.tsv", power / "clocks.log", args.odb):
        if not path.is_file():
            raise DomainError(f"missing {path}")
    rows = read_instances(power / "instances.tsv")
    sequential, clock_group, periods = read_clock_session(power / "clocks.log")
    instances, ports = read_database(args.odb)

    absent = [name for name in rows if name not in instances]
    if absent:
        more = f", nor are {len(absent) - 1} more" if len(absent) > 1 else ""
        raise DomainError(f"{absent[0]} of instances.tsv is not in the database{more}")
    changed = [name for name, row in rows.items() if row["cell"] != instances[name]["master"]]
    if changed:
        more = f", and {len(changed) - 1} more differ" if len(changed) > 1 else ""
        raise DomainError(f"{changed[0]} is a {rows[changed[0]]['cell']} in instances.tsv and a "
                          f"{instances[changed[0]]['master']} in the database{more}")

    domain, column = assign(instances, ports, sequential, clock_group)
    sums = defaultdict(float)
    for name, row in rows.items():
        sums[(domain[name], column[name])] += row["total"] * 1e3

    # the table is built from total_w and checked against the other three columns
    expected = sum(row["parts"] for row in rows.values()) * 1e3
    table = []
    for label in ROWS:
        values = [sums[(label, kind)] for kind in COLUMNS]
        table.append([label] + [f"{value:.3f}" for value in values + [sum(values)]])
    totals = [sum(sums[(label, kind)] for label in ROWS) for kind in COLUMNS]
    if abs(sum(totals) - expected) > TOLERANCE_MW:
        raise DomainError(f"the domains add up to {sum(totals):.4f} mW, and the internal, switching and leakage power "
                          f"of instances.tsv to {expected:.4f} mW")
    table.append(["total"] + [f"{value:.3f}" for value in totals + [sum(totals)]])

    frequency = 1e3 / periods["clk_wave"]
    title = f"Power by clock domain at the workload, {args.run}, clk_wave at {frequency:.1f} MHz (mW)"
    note = f".. generated by scripts/power_domains.py (make power-domains) from the sign-off output of {args.run}"
    return "\n".join([note, ""] + list_table(title, [24, 14, 14, 14, 14, 14], ["domain"] + COLUMNS + ["total"], table)) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help='the run that made the figures, as "run 25"')
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder, with power/")
    parser.add_argument("--odb", type=Path, required=True, help="the final database that sign-off read")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"run \d+", args.run):
            raise DomainError(f"--run wants the form 'run 25', not '{args.run}'")
        text = breakdown(args)
    except DomainError as error:
        sys.exit(f"power domains FAIL: {error}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    staged = args.out.with_name(f".{args.out.name}.new")
    staged.write_text(text)
    os.replace(staged, args.out)
    print(text, end="")


if __name__ == "__main__":
    main()
