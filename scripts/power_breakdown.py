#!/usr/bin/env python3
"""Power of a signed-off database at the workload, broken down by clock cell, register bank and SRAM port."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY = 1.2
SIZES = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
TARGET_SLEW = 0.100
SIZING_SLEW = 0.100
SLOW_SLEW = 0.150
GATE_WIRE = 0.010
TARGET_MW = 72.0

# Release 1.1's candidate gates for the plan (--plan): bank, netlist bits, enable as that RTL has it, and
# whether the bank loads one cycle after the enable (a capture behind an SRAM read).
PLAN_GATES = [
    ("tone input buffers", "u_tone.u_in.buffer", None, "u_tone.u_in.accept", 0),
    ("tone y", "u_tone.u_vec.g_lane[*].y", None, "u_tone.u_vec.write_y", 0),
    ("tone p", "u_tone.u_vec.g_lane[*].p", None, "u_tone.u_vec.write_p", 0),
    ("tone g (1 + s)", "u_tone.u_vec.g_lane[*].g", None, "u_tone.u_vec.write_g", 0),
    ("tone crosstalk capture", "u_tone.u_coef.crosstalk_word", None,
     "u_tone.u_coef.crosstalk_enable & ~u_tone.u_coef.memory_write", 1),
    ("tone cubic capture", "u_tone.u_coef.cubic_word", None, "u_tone.u_coef.cubic_enable & ~u_tone.u_coef.memory_write", 1),
    ("tone output first pair", "u_tone.u_out.first_pair", None, "u_tone.u_out.write_z & ~u_tone.u_out.second_pair", 0),
    ("tone output data", "u_tone.u_out.tone_out_data", None, "u_tone.u_out.write_z & u_tone.u_out.second_pair", 0),
    ("history capture", "u_wave.u_hist.capture", None, "u_wave.u_hist.read_enable", 1),
    ("history staging 0 to 2", "u_wave.u_hist.staging", (0, 47), "u_wave.u_hist.stage_load[0]", 0),
    ("history staging 3 to 10", "u_wave.u_hist.staging", (48, 175), "u_wave.u_hist.stage_load[1]", 0),
    ("history staging 11 to 14", "u_wave.u_hist.staging", (176, 239), "u_wave.u_hist.stage_load[2]", 0),
    ("page 0 capture", "u_wave.u_coef.capture", (0, 127),
     "u_wave.u_coef.g_page[0].g_half[0].u_sram.read | u_wave.u_coef.g_page[0].g_half[1].u_sram.read", 1),
    ("page 1 capture", "u_wave.u_coef.capture", (128, 255),
     "u_wave.u_coef.g_page[1].g_half[0].u_sram.read | u_wave.u_coef.g_page[1].g_half[1].u_sram.read", 1),
    ("electrode codes", "u_wave.u_out.codes", None, "u_wave.u_out.pass_done", 0),
    ("electrode output beat", ("u_wave.u_out.elec_out_data", "u_wave.u_out.elec_out_beat"), None,
     "u_wave.u_out.low_beat | u_wave.u_out.high_beat", 0),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# database dump, run inside openroad -python

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.append([iterm.getMTerm().getName(), iterm.getIoType(), net.getName()])
        instances.append([inst.getName(), master.getName(), int(master.isBlock()), pins])
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        rule = net.getNonDefaultRule()
        nets[net.getName()] = [net.getSigType(), rule.getName() if rule else ""]
    ports = [[bterm.getName(), bterm.getIoType(), bterm.getNet().getName()] for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getSigType() not in ("POWER", "GROUND")]
    Path(out_path).write_text(json.dumps({"instances": instances, "nets": nets, "ports": ports}))


def plain(name):
    return name.replace("\\", "")


def read_database(odb_path, out):
    if not odb_path.is_file():
        fail(f"{odb_path}: no such database")
    stamp = f"{odb_path.resolve()} {odb_path.stat().st_size} {odb_path.stat().st_mtime_ns}"
    key = hashlib.sha256(str(odb_path.resolve()).encode()).hexdigest()[:12]
    cache = out / f"database-{key}.json"
    stamp_file = out / f"database-{key}.stamp"
    if not cache.is_file() or not stamp_file.is_file() or stamp_file.read_text() != stamp:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                              "--dump", str(odb_path), str(cache)], capture_output=True, text=True)
        if run.returncode != 0 or not cache.is_file():
            fail(f"{odb_path}: openroad could not read the database\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        stamp_file.write_text(stamp)
    data = json.loads(cache.read_text())
    instances = {}
    for name, master, macro, pins in data["instances"]:
        instances[plain(name)] = {"master": master, "macro": bool(macro),
                                  "pins": [(pin, io, plain(net)) for pin, io, net in pins]}
    nets = {plain(name): {"sigtype": sigtype, "rule": rule} for name, (sigtype, rule) in data["nets"].items()}
    ports = [(name, io, plain(net)) for name, io, net in data["ports"]]
    return instances, nets, ports


# sign-off's power output

def read_instances(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    lines = path.read_text().splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the first line must be the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields where 6 are expected (truncated file?)")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power field is not finite")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, total * 1e9):
            fail(f"{path}:{number}: total_w is not the sum of the other three")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage, "total": total}
    return rows


def read_report(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: not a sign-off report with figures")
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "bench_workload_from_ns", "bench_workload_to_ns"]
    if missing := [key for key in needed if not isinstance(figures.get(key), (int, float))]:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_groups(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    log = path.read_text()
    if "SCRIPT FINISHED" not in log:
        fail(f"{path}: the clock session did not finish")
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    clocks = {source: float(period) * 1e9 for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
    if not clocks:
        fail(f"{path}: no CLOCK lines")
    return groups, clocks


def read_libraries(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not found:
        fail(f"{path}: no Liberty list")
    files = [Path(name) for name in re.findall(r'"([^"]+)"', found[1])]
    for file in files:
        if not file.is_file():
            fail(f"{path}: names {file}, which does not exist")
    return files


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind, name=None):
        return next((group for group in self.groups if group.kind == kind and (name is None or group.name == name)), None)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = [tokens[position]]
                position += 1
                while position + 1 < len(tokens) and tokens[position] not in (";", "}") and tokens[position + 1] not in (":", "("):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments[0] if arguments else "")
                    group_body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = arguments
            elif tokens[position] == ";":
                position += 1
        return group

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 3 >= len(tokens):
        fail(f"{path}: no library group")
    library = Group("library", tokens[position + 2].strip('"'))
    position += 5
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name, {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        axes = [group.attributes.get("index_1") or template.get("index_1"), group.attributes.get("index_2") or template.get("index_2")]
        self.axes = []
        for variable, axis in zip(variables, axes):
            if axis:
                kind = "load" if variable and "capacitance" in variable else "slew"
                self.axes.append((kind, numbers(axis[0] if isinstance(axis, list) else axis)))
        rows = group.attributes.get("values", ["0"])
        self.values = [numbers(row) for row in rows]

    def at(self, slew, load):
        point = {"slew": slew, "load": load}

        def segment(axis, value):
            if len(axis) == 1:
                return 0, 0.0
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            index, weight = segment(self.axes[0][1], point[self.axes[0][0]])
            return row[index] + weight * (row[min(index + 1, len(row) - 1)] - row[index])
        (first_kind, first), (second_kind, second) = self.axes
        i, wi = segment(first, point[first_kind])
        j, wj = segment(second, point[second_kind])
        i2, j2 = min(i + 1, len(first) - 1), min(j + 1, len(second) - 1)
        low = self.values[i][j] + wj * (self.values[i][j2] - self.values[i][j])
        high = self.values[i2][j] + wj * (self.values[i2][j2] - self.values[i2][j])
        return low + wi * (high - low)


class Cell:
    def __init__(self, group, templates):
        self.name = group.name
        self.sequential = bool(group.first("ff") or group.first("latch") or group.first("statetable"))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.leakage = float(group.attributes.get("cell_leakage_power", 0)) * 1e-12
        self.pins = {}
        for pin in group.all("pin") + [pin for bus in group.all("bus") for pin in bus.all("pin")]:
            attributes = pin.attributes
            capacitance = [float(attributes[key]) for key in ("rise_capacitance", "fall_capacitance") if key in attributes]
            if not capacitance and "capacitance" in attributes:
                capacitance = [float(attributes["capacitance"])]
            powers = []
            for power in pin.all("internal_power"):
                tables = [Table(table, templates) for table in power.groups if table.kind in ("rise_power", "fall_power")]
                powers.append((power.attributes.get("related_pin", ""), power.attributes.get("when", ""), tables))
            transitions = [Table(table, templates) for timing in pin.all("timing")
                           for table in timing.groups if table.kind in ("rise_transition", "fall_transition")]
            delays = [Table(table, templates) for timing in pin.all("timing")
                      for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            self.pins[pin.name] = {
                "direction": attributes.get("direction", ""),
                "clock": attributes.get("clock", "") == "true",
                "function": attributes.get("function", ""),
                "capacitance": sum(capacitance) / len(capacitance) if capacitance else 0.0,
                "power": powers,
                "transitions": transitions,
                "delays": delays,
            }
        self.inputs = [name for name, pin in self.pins.items() if pin["direction"] == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def buffer_like(self):
        return (not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.pins[self.outputs[0]]["function"].replace(" ", "") in (self.inputs[0], "!" + self.inputs[0]))

    def energy(self, pin, slew, load, state):
        """pJ for one rise and one fall of a pin, summed over its tables as the timer sums them: a table without a
        condition always counts, and a conditional one in the share of time its condition holds."""
        total = 0.0
        for _, when, tables in self.pins[pin]["power"]:
            weight = probability(when, state) if when else 1.0
            if weight:
                total += weight * sum(table.at(slew, load) for table in tables)
        return total

    def output_energy(self, slew, load, state=None):
        return sum(self.energy(pin, slew, load, state or {}) for pin in self.outputs)

    def output_slew(self, slew, load):
        return max((table.at(slew, load) for pin in self.outputs for table in self.pins[pin]["transitions"]), default=0.0)

    def delay(self, slew, load):
        return max((table.at(slew, load) for pin in self.outputs for table in self.pins[pin]["delays"]), default=0.0)


def probability(expression, state):
    """Chance that a Liberty condition holds, with each pin independent at its static probability, as the timer takes it."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&*|+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1.0 - factor()
        elif token == "(":
            value = alternative()
            take()
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = float(state.get(token, 0.0))
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def product():
        value = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value *= factor()
        return value

    def alternative():
        value = product()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = product()
            value = value + other - value * other if operator != "^" else value * (1 - other) + other * (1 - value)
        return value

    return alternative()


PARSED = {}


def read_cells(files):
    cells = {}
    for file in files:
        key = Path(file).resolve()
        if key not in PARSED:
            if not key.is_file():
                fail(f"{file}: no such Liberty file")
            try:
                library = parse_liberty(file)
            except (IndexError, ValueError) as error:
                fail(f"{file}: not a Liberty file that can be read ({error})")
            templates = {}
            for template in library.groups:
                if template.kind in ("lu_table_template", "power_lut_template"):
                    templates[template.name] = template.attributes
            PARSED[key] = {}
            for group in library.all("cell"):
                PARSED[key].setdefault(group.name, Cell(group, templates))
        for name, cell in PARSED[key].items():
            cells.setdefault(name, cell)
    return cells


def read_activity(path, wanted, column=4):
    """Static probability (or, with column 3, toggle rate) of each pin of the wanted instances, from sign-off's activity file."""
    if not path.is_file():
        fail(f"{path}: no such file")
    duties = defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.*)\.(\w+)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            found = pattern.match(line.strip())
            if found:
                name = found[1].replace("\\", "")
                if name in wanted:
                    duties[name][found[2]] = float(found[column])
    if missing := sorted(wanted - duties.keys()):
        fail(f"{path}: no activity for {len(missing)} instances, such as {missing[0]}")
    return duties


# parasitics

def read_wire_caps(path, wanted):
    if not path.is_file():
        fail(f"{path}: no such file")
    names, caps = {}, {}
    with open(path) as spef:
        section = ""
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}: malformed line {line.strip()}")
                key, cap = fields[1], fields[2]
                name = names.get(key, key) if key.startswith("*") else key
                name = plain(name)
                if name in wanted:
                    try:
                        caps[name] = float(cap)
                    except ValueError:
                        fail(f"{path}: malformed capacitance in {line.strip()}")
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif line.startswith("*PORTS"):
                section = ""
    if missing := sorted(wanted - caps.keys()):
        fail(f"{path}: no parasitics for {len(missing)} clock nets, such as {missing[0]}")
    return caps


# clock network

def outputs_of(inst):
    return [net for _, io, net in inst["pins"] if io == "OUTPUT"]


def passes_clock(inst, pin, cells):
    cell = cells.get(inst["master"])
    if cell is None or inst["macro"]:
        return None
    if cell.gate:
        return outputs_of(inst) if cell.pins.get(pin, {}).get("clock") else None
    if cell.sequential:
        return None
    return outputs_of(inst)


def input_loads(instances):
    loads = defaultdict(list)
    for name, inst in instances.items():
        for pin, io, net in inst["pins"]:
            if io != "OUTPUT":
                loads[net].append((name, pin))
    return loads


def find_roots(instances, cells, loads, port_nets, clocks, functional):
    """Each domain's root is the first cell on its port's trace that is neither a buffer, an inverter nor a clock
    gate (the clock mux). A port that meets several such cells, as clk_scan meets every mux, starts no domain."""
    found = {}
    for port in clocks:
        first, seen, frontier = set(), {port_nets[port]}, [port_nets[port]]
        while frontier:
            following = []
            for net in frontier:
                for name, pin in loads[net]:
                    driven = passes_clock(instances[name], pin, cells)
                    if driven is None:
                        continue
                    cell = cells[instances[name]["master"]]
                    if not cell.gate and not cell.buffer_like():
                        first.add(name)
                        continue
                    for output in driven:
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        found[port] = first
    roots = {}
    for port in clocks:
        if len(found[port]) == 1:
            roots[port] = next(iter(found[port]))
        elif functional:
            fail(f"no clock root for {port}: its trace meets {len(found[port])} cells that are neither buffers, inverters "
                 f"nor clock gates ({', '.join(sorted(found[port])[:4]) or 'none'}), where one clock mux is expected")
    if len(set(roots.values())) != len(roots):
        fail(f"two clocks share a root: {', '.join(f'{port} {root}' for port, root in roots.items())}")
    return roots


def clock_cells(instances, nets, ports, cells, clocks, functional=True):
    loads = input_loads(instances)
    port_nets = {name: net for name, io, net in ports if io == "INPUT"}
    for clock in clocks:
        if clock not in port_nets:
            fail(f"the database has no clock port {clock}")
    sources = list(clocks) + [name for name in port_nets if name.startswith("clk_") and name not in clocks]
    roots = find_roots(instances, cells, loads, port_nets, sources if not functional else clocks, functional)

    reached = {}
    for source in sources:
        frontier, depth = [port_nets[source]], 0
        seen = {port_nets[source]}
        while frontier:
            depth += 1
            following = []
            for net in frontier:
                for name, pin in loads[net]:
                    driven = passes_clock(instances[name], pin, cells)
                    if driven is None:
                        continue
                    reached.setdefault(name, (source, depth, net))
                    for output in driven:
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following

    network = {}
    for name, (source, depth, input_net) in reached.items():
        outputs = outputs_of(instances[name])
        network[name] = {"name": name, "master": instances[name]["master"], "input": input_net, "outputs": outputs,
                         "port": source, "port_depth": depth, "domain": None, "level": None,
                         "registers": [], "macro_pins": [], "children": [], "dummy": not any(loads[net] for net in outputs)}

    # domains and levels below the roots
    for domain, root in roots.items():
        network[root]["domain"], network[root]["level"] = domain, 0
        frontier = [root]
        while frontier:
            following = []
            for name in frontier:
                for net in network[name]["outputs"]:
                    for load, pin in loads[net]:
                        if load in network and network[load]["input"] == net and network[load]["domain"] is None:
                            network[load]["domain"], network[load]["level"] = domain, network[name]["level"] + 1
                            following.append(load)
            frontier = following
    for cell in network.values():
        if cell["domain"] is None:
            cell["domain"] = cell["port"]
            cell["level"] = -cell["port_depth"]

    # sinks
    sinks = {}
    for cell in network.values():
        for net in cell["outputs"]:
            for load, pin in loads[net]:
                inst = instances[load]
                if load in network and network[load]["input"] == net:
                    cell["children"].append(load)
                elif inst["macro"]:
                    cell["macro_pins"].append((load, pin))
                    sinks[load] = cell["name"]
                elif cells.get(inst["master"]) and cells[inst["master"]].sequential and cells[inst["master"]].pins.get(pin, {}).get("clock"):
                    cell["registers"].append(load)
                    sinks[load] = cell["name"]
    for cell in network.values():
        cell["leaf"] = bool(cell["registers"] or cell["macro_pins"])
        net = cell["outputs"][0] if cell["outputs"] else ""
        cell["rule"] = nets.get(net, {}).get("rule", "")

    # before the tree is built, registers ahead of the roots hang on the port itself
    for source in sources:
        for load, pin in loads[port_nets[source]]:
            cell = cells.get(instances[load]["master"])
            if cell and cell.sequential and not cell.gate and cell.pins.get(pin, {}).get("clock"):
                sinks.setdefault(load, source)
    return network, sinks, loads, roots


def domains_of(registers, sinks, network):
    return {name: network[sinks[name]]["domain"] if sinks.get(name) in network else sinks.get(name, "unclocked") for name in registers}


def parent_map(network):
    return {child: name for name, cell in network.items() for child in cell["children"]}


def subtree_sinks(network):
    found = {}

    def visit(name):
        if name not in found:
            cell = network[name]
            found[name] = set(cell["registers"]) | {pin[0] for pin in cell["macro_pins"]}
            for child in cell["children"]:
                found[name] |= visit(child)
        return found[name]

    for name in network:
        visit(name)
    return found


def balance_chains(network):
    """Runs of clock buffers that each drive one clock buffer and nothing else."""
    parent = parent_map(network)

    def link(name):
        cell = network[name]
        return (cell["master"].startswith("sg13g2_buf") and len(cell["children"]) == 1 and not cell["registers"]
                and not cell["macro_pins"] and network[cell["children"][0]]["master"].startswith("sg13g2_buf"))

    chains = []
    for name in network:
        if not link(name) or (name in parent and link(parent[name])):
            continue
        run = [name]
        while link(run[-1]):
            run.append(network[run[-1]]["children"][0])
        if network[run[-1]]["children"]:
            run.pop()
        if len(run) < 2:
            continue
        chains.append({"cells": run, "domain": network[run[0]]["domain"], "next": network[run[-1]]["children"]})
    return chains


def chain_kinds(network, chains):
    """OCC control chains feed only registers clocked ahead of the root, which are the OCC's own control registers."""
    below = subtree_sinks(network)
    ahead = {register for cell in network.values() if cell["level"] < 0 for register in cell["registers"]}
    kinds = []
    for chain in chains:
        sinks_below = below[chain["cells"][0]]
        if sinks_below and sinks_below <= ahead:
            kinds.append("OCC control")
        elif any("ring_delay" in name for name in chain["cells"]):
            kinds.append("shift delay")
        else:
            kinds.append("balance")
    return kinds, below


def gated_registers(network, cells):
    """Registers behind each clock gate, traced from its output through buffers and inverters."""
    gates = {}
    for name, cell in network.items():
        if not cells[cell["master"]].gate:
            continue
        registers, macro_pins, buffers, frontier = [], [], [], [name]
        while frontier:
            following = []
            for step in frontier:
                registers += network[step]["registers"]
                macro_pins += network[step]["macro_pins"]
                for child in network[step]["children"]:
                    if cells[network[child]["master"]].buffer_like():
                        buffers.append(child)
                        following.append(child)
            frontier = following
        gates[name] = {"registers": registers, "macro_pins": macro_pins, "buffers": buffers}
    return gates


# register banks

def bank_of(name):
    found = re.match(r"^(.*?)(?:\[(\d+)\])?(?:\$.*)?$", name)
    return found[1], int(found[2]) if found[2] is not None else None


def shown(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def unit_of(bank):
    parts = shown(bank).split(".")[:-1]
    return ".".join(parts[:2]) if parts else "top"


def compact(paths):
    """One name for paths that differ only in their indices, where an index that varies becomes its range. Paths of
    more than two banks are given by their common scope and the number of banks."""
    groups = defaultdict(list)
    for path in paths:
        groups[shown(path)].append(re.split(r"\[(\d+)\]", path))
    names = []
    for split in groups.values():
        parts = list(split[0])
        for position in range(1, len(parts), 2):
            values = sorted({int(one[position]) for one in split})
            if len(values) == 1:
                parts[position] = f"[{values[0]}]"
            elif values == list(range(values[0], values[-1] + 1)):
                parts[position] = f"[{values[0]}:{values[-1]}]"
            else:
                parts[position] = "[*]"
        names.append("".join(parts))
    if len(names) <= 2:
        return ", ".join(sorted(names))
    scopes = [name.split(".")[:-1] for name in names]
    common = []
    for level in zip(*scopes):
        if len(set(level)) != 1:
            break
        common.append(level[0])
    return f"{'.'.join(common) or 'top'}: {len(names)} banks"


RTL_PATH = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")


# sources of the workload simulation

def read_sources(commit, out):
    if commit is None:
        root = ROOT
    else:
        resolved = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                                  capture_output=True, text=True)
        if resolved.returncode != 0:
            fail(f"--sources: no commit {commit}")
        commit = resolved.stdout.strip()
        root = out / "sources" / commit
        if not (root / "design.json").is_file():
            shown_design = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:design.json"], capture_output=True, text=True)
            if shown_design.returncode != 0:
                fail(f"--sources: commit {commit} has no design.json")
            design = json.loads(shown_design.stdout)
            paths = ["design.json", *design["files"], *design["bench"]["files"], *design["bench"].get("data", [])]
            root.mkdir(parents=True, exist_ok=True)
            archive = subprocess.run(f"git -C {ROOT} archive {commit} {' '.join(paths)} | tar -x -C {root}", shell=True,
                                     capture_output=True, text=True)
            if archive.returncode != 0:
                shutil.rmtree(root, ignore_errors=True)
                fail(f"--sources: could not extract {commit}\n{archive.stderr}")
    design = json.loads((root / "design.json").read_text())
    return {"root": root, "commit": commit, "files": list(design["files"]), "bench": list(design["bench"]["files"]),
            "top": design["bench"]["top"], "macros": design["macros"],
            "periods": {clock["port"]: clock["period_ns"] for clock in design["clocks"]}}


def check_sources(sources, report_path):
    """The simulation must read the RTL and bench that sign-off read, which its report lists with their hashes."""
    inputs = json.loads(report_path.read_text()).get("inputs", {})
    differ, absent = [], []
    for name in sources["files"] + sources["bench"]:
        keys = [key for key in inputs if key == name or key.endswith("/" + name)]
        digest = hashlib.sha256((sources["root"] / name).read_bytes()).hexdigest()
        if not keys:
            absent.append(name)
        elif all(inputs[key] != digest for key in keys):
            differ.append(name)
    where = f"commit {sources['commit']}" if sources["commit"] else "the worktree"
    if differ:
        fail(f"{report_path}: sign-off read other sources than {where} holds ({len(differ)} differ, such as {differ[0]}); "
             "give --sources with the commit that was signed off")
    if absent:
        fail(f"{report_path}: sign-off's inputs do not list {len(absent)} of the simulated files, such as {absent[0]}")


# simulation of the workload, with a monitor of every bank, clock gate and SRAM port

def write_monitor(path, banks, gates, candidates, macros, domain_clock, skip=()):
    lines = ["module power_monitor;", "  real from_ns;", "  real to_ns;", "  string counts;", "  int file;",
             "  initial begin",
             '    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;',
             '    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 1.0e15;',
             '    if (!$value$plusargs("power_counts=%s", counts)) counts = "power_counts.txt";',
             "  end", ""]
    owners = {}
    finals = []
    by_domain = defaultdict(list)
    for index, (bank, paths, domain) in enumerate(banks):
        if index not in skip:
            by_domain[domain].append(("bank", index, bank, paths))
    for index, (gate, domain) in enumerate(gates):
        by_domain[domain].append(("gate", index, gate, None))
    for index, (label, enable, delay, domain) in enumerate(candidates):
        by_domain[domain].append(("candidate", index, label, (enable, delay)))
    for index, (name, pins, domain) in enumerate(macros):
        by_domain[domain].append(("macro", index, name, pins))

    def add(target, line, owner=None):
        target.append(line)
        if owner and target is lines:
            owners[len(lines)] = owner

    for domain, items in by_domain.items():
        tag = domain.replace("clk_", "")
        lines.append(f"  longint cycles_{tag} = 0;")
        body, updates = [], []
        for kind, index, name, detail in items:
            owner = (kind, index)
            if kind == "bank":
                add(lines, f"  longint changed_{index} = 0;")
                for part, signal in enumerate(detail):
                    add(lines, f"  var type(xpc_tb.dut.{signal}) last_{index}_{part};", owner)
                condition = " || ".join(f"xpc_tb.dut.{signal} != last_{index}_{part}" for part, signal in enumerate(detail))
                body.append((f"      if ({condition}) changed_{index}++;", owner))
                updates += [(f"    last_{index}_{part} = xpc_tb.dut.{signal};", owner) for part, signal in enumerate(detail)]
                finals.append(f'    $fdisplay(file, "bank %0d %0d %0d", {index}, changed_{index}, cycles_{tag});')
            elif kind == "gate":
                add(lines, f"  longint open_{index} = 0;")
                body.append((f"      if (xpc_tb.dut.{name}.GATE === 1'b1) open_{index}++;", owner))
                finals.append(f'    $fdisplay(file, "gate %0d %0d %0d", {index}, open_{index}, cycles_{tag});')
            elif kind == "candidate":
                enable, delay = detail
                expression = re.sub(r"\bu_[\w.\[\]]+", lambda match: f"xpc_tb.dut.{match[0]}", enable)
                add(lines, f"  longint enabled_{index} = 0;")
                add(lines, f"  logic enable_{index};")
                add(lines, f"  logic enable_last_{index} = 1'b0;")
                body.append((f"      enable_{index} = {expression};", owner))
                body.append((f"      if ({'enable_last_' if delay else 'enable_'}{index}) enabled_{index}++;", owner))
                updates.append((f"    enable_last_{index} = {expression};", owner))
                finals.append(f'    $fdisplay(file, "candidate %0d %0d %0d", {index}, enabled_{index}, cycles_{tag});')
            else:
                for pin in detail:
                    signal = f"xpc_tb.dut.{name}.{pin}"
                    add(lines, f"  longint high_{index}_{pin} = 0;")
                    body.append((f"      if ({signal} === 1'b1) high_{index}_{pin}++;", owner))
                    finals.append(f'    $fdisplay(file, "pin %0d {pin} %0d %0d", {index}, high_{index}_{pin}, cycles_{tag});')
                for port in sorted({pin[0] for pin in detail}):
                    enable = f"xpc_tb.dut.{name}.{port}_MEN"
                    for pin in ("WEN", "REN"):
                        if f"{port}_{pin}" in detail:
                            signal = f"xpc_tb.dut.{name}.{port}_{pin}"
                            add(lines, f"  longint idle_{index}_{port}_{pin} = 0;")
                            body.append((f"      if ({signal} === 1'b1 && {enable} !== 1'b1) idle_{index}_{port}_{pin}++;", owner))
                            finals.append(f'    $fdisplay(file, "idle %0d {port}_{pin} %0d %0d", {index}, idle_{index}_{port}_{pin}, cycles_{tag});')
        # the sample is taken at the falling edge of the root, when the registers hold what the rising edge loaded
        lines.append(f"  always @(negedge xpc_tb.dut.{domain_clock[domain]}) begin")
        lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      cycles_{tag}++;")
        for line, owner in body:
            add(lines, line, owner)
        lines.append("    end")
        for line, owner in updates:
            add(lines, line, owner)
        lines.append("  end")
        lines.append("")
    lines += ["  final begin", "    file = $fopen(counts, \"w\");"] + finals + ["    $fclose(file);", "  end", "", "endmodule", "",
                                                                               "bind xpc_tb power_monitor power_monitor ();", ""]
    path.write_text("\n".join(lines))
    return owners


def simulate(out, sources, banks, gates, candidates, macros, domain_clock, window, period):
    """Runs the bench's workload with the monitor bound in. Banks whose netlist name is no signal of the RTL are
    left out and returned, so that a rename costs a bank its load fraction and not the run."""
    sys.path.insert(0, str(ROOT / "scripts"))
    from icarus import CELLS, PRIMITIVES, SRAM, macro_models

    sim = out / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    root = sources["root"]
    design = [root / name for name in sources["files"]]
    bench = [root / name for name in sources["bench"]]
    fixed = [PRIMITIVES, CELLS, *design, *macro_models(sources["macros"]), *bench]
    for source in fixed:
        if not Path(source).is_file():
            fail(f"simulation: missing {source}")
    monitor = sim / "power_monitor.sv"
    write_monitor(monitor, banks, gates, candidates, macros, domain_clock)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "--Mdir", str(sim / "obj"), "--cc", "--main",
               "--exe", "--prefix", "Vbench", "--top-module", sources["top"], "-o", "bench", f"-I{SRAM}", *map(str, fixed), str(monitor)]
    stamp = hashlib.sha256("\n".join([" ".join(command), f"{window} {period}"] + [Path(source).read_text(errors="replace")
                                                                                  for source in fixed + [monitor]]).encode()).hexdigest()
    counts = sim / "counts.txt"
    left_file = sim / "unnamed.json"
    if counts.is_file() and left_file.is_file() and (sim / "stamp").is_file() and (sim / "stamp").read_text() == stamp:
        kept = json.loads(left_file.read_text())
        return read_counts(counts), set(kept["left"]), tuple(kept["window"])

    left = set()
    for _ in range(8):
        owners = write_monitor(monitor, banks, gates, candidates, macros, domain_clock, left)
        build = subprocess.run(command, capture_output=True, text=True)
        (sim / "verilate.log").write_text(build.stdout + build.stderr)
        if build.returncode == 0:
            break
        errors = [line for line in (build.stdout + build.stderr).splitlines() if line.startswith("%Error")]
        blamed = set()
        for line in errors:
            if line.startswith("%Error: Exiting due to"):
                continue
            found = re.search(r"power_monitor\.sv:(\d+):", line)
            owner = owners.get(int(found[1])) if found else None
            if owner is None or owner[0] != "bank":
                fail("simulation: verilator failed\n" + "\n".join(errors[:20]))
            blamed.add(owner[1])
        if not blamed:
            fail("simulation: verilator failed\n" + "\n".join(errors[:20]))
        left |= blamed
    else:
        fail(f"simulation: verilator still fails after leaving out {len(left)} banks, see {sim / 'verilate.log'}")
    if len(left) == len(banks):
        fail("simulation: no bank's netlist name is a signal of the RTL, so no load fraction can be measured")

    make = subprocess.run(["make", "-s", "-C", str(sim / "obj"), "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                          capture_output=True, text=True)
    (sim / "make.log").write_text(make.stdout + make.stderr)
    if make.returncode != 0:
        fail(f"simulation: the build failed, see {sim / 'make.log'}")

    def run_bench(span):
        counts.unlink(missing_ok=True)
        plusargs = ["+test=workload", f"+period_ns={period:g}", f"+power_counts={counts}"]
        if span:
            plusargs += [f"+power_from_ns={span[0]:g}", f"+power_to_ns={span[1]:g}"]
        run = subprocess.run([str(sim / "obj" / "bench"), *plusargs], capture_output=True, text=True, cwd=root, timeout=1800)
        (sim / "run.log").write_text(run.stdout + run.stderr)
        if "BENCH PASS" not in run.stdout or not counts.is_file():
            fail(f"simulation: the workload run did not pass, see {sim / 'run.log'}")
        figures = dict(re.findall(r"^FIGURE (workload_\w+_ns) (\d+)", run.stdout, re.M))
        if len(figures) != 2:
            fail(f"simulation: the bench printed no workload window, see {sim / 'run.log'}")
        return float(figures["workload_from_ns"]), float(figures["workload_to_ns"])

    # without sign-off's window, the bench's own is taken from a first run
    seen = run_bench(window)
    if window is None:
        window = seen
        run_bench(window)
    elif seen != tuple(window):
        fail(f"simulation: the bench's window is {seen[0]:g} to {seen[1]:g} ns, sign-off's {window[0]:g} to {window[1]:g} ns")
    (sim / "stamp").write_text(stamp)
    left_file.write_text(json.dumps({"left": sorted(left), "window": list(window)}))
    return read_counts(counts), left, tuple(window)


def read_counts(counts):
    result = {"bank": {}, "gate": {}, "candidate": {}, "pin": defaultdict(dict), "idle": defaultdict(dict)}
    for line in counts.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("bank", "gate", "candidate"):
            result[fields[0]][int(fields[1])] = (int(fields[2]), int(fields[3]))
        else:
            result[fields[0]][int(fields[1])][fields[2]] = (int(fields[3]), int(fields[4]))
    return result

# tables

def table(title, header, rows, note=""):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                           for column, (cell, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n\n"


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def level_name(level):
    return f"port+{-level}" if level < 0 else str(level)


# sign-off folder and database

def load_signoff(folder, odb_path, out):
    if not folder.is_dir():
        fail(f"{folder}: no such sign-off folder")
    power = folder / "power"
    figures = read_report(folder / "report.json")
    rows = read_instances(power / "instances.tsv")
    groups, periods = read_groups(power / "clocks.log")
    libraries = read_libraries(power / "power.tcl")
    odb_path = odb_path or folder / "layout" / "final.odb"
    instances, nets, ports = read_database(odb_path, out)
    if rows.keys() != instances.keys():
        missing, extra = sorted(instances.keys() - rows.keys()), sorted(rows.keys() - instances.keys())
        fail(f"{power / 'instances.tsv'} lists {len(rows)} instances and {odb_path} {len(instances)}: "
             + (f"{len(missing)} missing, such as {missing[0]}" if missing else "")
             + ("; " if missing and extra else "") + (f"{len(extra)} unknown, such as {extra[0]}" if extra else ""))
    cells = read_cells(libraries)
    if unknown := sorted({inst["master"] for inst in instances.values() if inst["master"] not in cells and not inst["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}):
        fail(f"no Liberty for {', '.join(unknown[:5])}")
    network, sinks, loads, roots = clock_cells(instances, nets, ports, cells, list(periods))
    design = {"folder": folder, "power": power, "figures": figures, "rows": rows, "groups": groups, "periods": periods,
              "libraries": libraries, "odb": odb_path, "instances": instances, "nets": nets, "ports": ports, "cells": cells,
              "network": network, "sinks": sinks, "loads": loads, "roots": roots}
    design["totals"] = group_totals(design)
    return design


GROUP_FIGURES = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                 ("macro", "macro_power_mw"), ("pad", "pad_power_mw"))


def group_totals(design):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in design["rows"].items():
        group = "macro" if design["instances"][name]["macro"] else design["groups"].get(name, "combinational")
        entry = totals[group]
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["leakage"]
        entry[4] += row["total"]
    figures = design["figures"]
    for group, key in GROUP_FIGURES:
        value = figures.get(key, 0.0)
        if abs(totals.get(group, [0] * 5)[4] * 1e3 - value) > 0.0005:
            fail(f"{design['power'] / 'instances.tsv'}: the {group} group adds up to {totals.get(group, [0] * 5)[4] * 1e3:.4f} mW, "
                 f"and the report says {value:.4f} mW")
    if abs(sum(entry[4] for entry in totals.values()) * 1e3 - figures["power_mw"]) > 0.0005:
        fail(f"{design['power'] / 'instances.tsv'} adds up to {sum(entry[4] for entry in totals.values()) * 1e3:.4f} mW, "
             f"and the report says {figures['power_mw']:.4f} mW")
    return totals


def registers_of(instances, cells):
    return [name for name, inst in instances.items()
            if cells.get(inst["master"]) and cells[inst["master"]].sequential and not cells[inst["master"]].gate and not inst["macro"]]


def clock_category(cell, cells):
    library = cells[cell["master"]]
    if cell["dummy"]:
        return "dummy loads"
    if library.gate:
        return "clock gates"
    if re.fullmatch(r"sg13g2_buf_\d+", cell["master"]):
        return cell["master"].replace("sg13g2_", "")
    if library.buffer_like():
        return "inverters" if library.pins[library.outputs[0]]["function"].strip().startswith("!") else "other buffers"
    return "muxes and other cells"


# before and after

def comparison_rows(design):
    rows, instances, cells, network = design["rows"], design["instances"], design["cells"], design["network"]

    def power_of(names):
        return sum(rows[name]["total"] for name in names) * 1e3

    found = []
    for group, key in GROUP_FIGURES[:4]:
        found.append(("sign-off group", group, "", design["figures"][key]))
    found.append(("sign-off group", "total", "", design["figures"]["power_mw"]))

    clocked = {name: cell for name, cell in network.items() if cell["domain"] in design["periods"]}
    by_category = defaultdict(list)
    for name, cell in clocked.items():
        by_category[clock_category(cell, cells)].append(name)
    order = sorted({category for category in by_category if category.startswith("buf_")} | {"buf_2", "buf_4", "buf_8", "buf_16"},
                   key=lambda category: int(category[4:]))
    order += [category for category in ("other buffers", "inverters", "dummy loads", "clock gates", "muxes and other cells")
              if category in by_category or category in ("inverters", "dummy loads", "clock gates")]
    for category in order:
        found.append(("clock cells", category, len(by_category[category]), power_of(by_category[category])))
    found.append(("clock cells", "all", len(clocked), power_of(clocked)))

    gates = {name: gate for name, gate in gated_registers(network, cells).items() if gate["registers"]}
    gated = {register for gate in gates.values() for register in gate["registers"]}
    buffers = {buffer for gate in gates.values() for buffer in gate["buffers"]}
    others = set(registers_of(instances, cells)) - gated
    found.append(("clock gates", "gates with registers behind them", len(gates), power_of(gates)))
    found.append(("clock gates", "clock cells between gates and registers", len(buffers), power_of(buffers)))
    found.append(("clock gates", "registers behind gates", len(gated), power_of(gated)))
    found.append(("clock gates", "registers behind no gate", len(others), power_of(others)))

    chains = balance_chains(network)
    kinds, _ = chain_kinds(network, chains)
    for kind in ("OCC control", "balance", "shift delay"):
        members = [name for chain, one in zip(chains, kinds) if one == kind for name in chain["cells"]]
        found.append(("buffer chains", f"{kind} chain cells", len(members), power_of(members)))

    macros = defaultdict(list)
    for name, inst in instances.items():
        if inst["macro"]:
            macros[inst["master"]].append(name)
    for master in sorted(macros):
        found.append(("SRAMs", master.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), len(macros[master]), power_of(macros[master])))
    found.append(("SRAMs", "all", sum(len(names) for names in macros.values()), power_of([name for names in macros.values() for name in names])))
    return found


def compare(before, after, labels):
    rows_before, rows_after = comparison_rows(before), comparison_rows(after)
    keys = list(dict.fromkeys([(part, item) for part, item, _, _ in rows_before + rows_after]))
    first = {(part, item): (count, value) for part, item, count, value in rows_before}
    second = {(part, item): (count, value) for part, item, count, value in rows_after}
    merged = []
    for key in keys:
        count_before, value_before = first.get(key, (0 if key[0] != "sign-off group" else "", 0.0))
        count_after, value_after = second.get(key, (0 if key[0] != "sign-off group" else "", 0.0))
        change = value_after - value_before
        share = f"{100.0 * change / value_before:+.1f}" if value_before else "-"
        merged.append([key[0], key[1], count_before, f"{value_before:.3f}", count_after, f"{value_after:.3f}", f"{change:+.3f}", share])
    header = ["part", "item", f"{labels[0]} count", f"{labels[0]} mW", f"{labels[1]} count", f"{labels[1]} mW", "change mW", "change %"]
    return header, merged


# command line

def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, nargs="?",
                        help="sign-off folder (power/, report.json, layout/, parasitics/, activity/); without it, --odb alone gives "
                             "the clock gates and register banks with their RTL load fractions")
    parser.add_argument("--odb", type=Path, help="final database, by default the one sign-off exported")
    parser.add_argument("--spef", type=Path, help="typical parasitics, by default sign-off's")
    parser.add_argument("--sources", help="commit whose RTL and bench the workload simulation reads, by default the worktree's")
    parser.add_argument("--liberty", type=Path, help="standard cell Liberty without a sign-off folder",
                        default=Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--kit-liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--plan", action="store_true", help="add release 1.1's plan: the expected saving of each release 1.2 fix")
    parser.add_argument("--before", type=Path, help="sign-off folder to compare against (before and after tables only)")
    parser.add_argument("--before-odb", type=Path, help="final database of --before, by default the one its sign-off exported")
    parser.add_argument("--before-run", default="before", help="column label of --before")
    parser.add_argument("--rst", type=Path, help="also write the comparison as a reStructuredText list-table")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--run", default="this run", help="name of the run in titles and columns")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.before_odb and not args.before:
        parser.error("--before-odb needs --before")
    if args.rst and not args.before:
        parser.error("--rst needs --before")
    if args.before:
        if args.signoff is None:
            parser.error("--before needs the sign-off folder of the run to compare")
        if args.plan:
            parser.error("--plan goes with one sign-off folder, not with --before")
        before = load_signoff(args.before, args.before_odb, args.out)
        after = load_signoff(args.signoff, args.odb, args.out)
        header, merged = compare(before, after, (args.before_run, args.run))
        print(table(f"Power at the workload, {args.before_run} and {args.run} (func, typ_1p20V_25C, sign-off's per-instance power)",
                    header, merged,
                    f"{args.before_run}: {args.before}, {before['odb']}\n{args.run}: {args.signoff}, {after['odb']}\n"
                    "Clock cells are those on the functional clocks, ahead of the roots and below them, which are sign-off's clock group. "
                    "Registers behind a gate are traced from its output through buffers and inverters. An OCC control chain feeds only "
                    "the OCC's own control registers ahead of the root."), end="")
        if args.rst:
            args.rst.write_text(rst_table(header, merged, [14, 30, 9, 9, 9, 9, 10, 10]))
        return

    if args.signoff is None:
        if args.odb is None:
            parser.error("give a sign-off folder, or --odb for the gates and banks alone")
        if args.plan:
            parser.error("--plan needs a sign-off folder")
        database_only(args)
        return
    breakdown(args)


# banks and gates, with or without sign-off

def banks_by_name(registers):
    banks = defaultdict(list)
    for name in registers:
        banks[bank_of(name)[0]].append(name)
    shown_banks = defaultdict(list)
    for bank in banks:
        shown_banks[shown(bank)].append(bank)
    return banks, shown_banks


def monitor_banks_of(shown_banks, banks, domain_of, domains):
    monitored, index_of, unnamed = [], {}, []
    for display, concrete in sorted(shown_banks.items()):
        members = [name for bank in concrete for name in banks[bank]]
        domain = Counter(domain_of[name] for name in members).most_common(1)[0][0]
        if domain not in domains:
            continue
        paths = sorted(path for path in concrete if RTL_PATH.match(path))
        if not paths:
            unnamed.append(display)
            continue
        index_of[display] = len(monitored)
        monitored.append((display, paths, domain))
    return monitored, index_of, unnamed


def gate_rows(gates, network, counts, rows=None, open_rates=None):
    table_rows = []
    for index, (name, gate) in enumerate(gates):
        paths = sorted({bank_of(register)[0] for register in gate["registers"]})
        opened, cycles = counts["gate"].get(index, (0, 0))
        row = [name, network[name]["domain"], level_name(network[name]["level"]), compact(paths) if paths else "-", len(gate["registers"])]
        if rows is not None:
            row += [f"{sum(rows[register]['total'] for register in gate['registers']) * 1e3:.3f}", len(gate["buffers"]),
                    f"{sum(rows[buffer]['total'] for buffer in gate['buffers']) * 1e3:.3f}", f"{rows[name]['total'] * 1e3:.3f}"]
        if open_rates is not None:
            clock = open_rates[name].get("CLK", 0.0)
            row.append(f"{100.0 * open_rates[name].get('GCLK', 0.0) / clock:.1f}" if clock else "-")
        row.append(percent(opened, cycles) if cycles else "-")
        table_rows.append(row)
    return table_rows


def database_only(args):
    sources = read_sources(args.sources, args.out)
    instances, nets, ports = read_database(args.odb, args.out)
    cells = read_cells([args.liberty])
    if unknown := sorted({inst["master"] for inst in instances.values() if not inst["macro"] and inst["master"] not in cells
                          and not inst["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}):
        fail(f"{args.liberty}: no cell {', '.join(unknown[:5])}")
    clocks = [port for port in sources["periods"] if any(name == port for name, _, _ in ports)]
    network, sinks, _, roots = clock_cells(instances, nets, ports, cells, clocks, functional=False)
    if not roots:
        fail(f"{args.odb}: no clock port leads to a clock mux, so there are no domains")
    domain_of = domains_of(registers_of(instances, cells), sinks, network)
    banks, shown_banks = banks_by_name(domain_of)
    monitored, index_of, unnamed = monitor_banks_of(shown_banks, banks, domain_of, roots)
    gates = sorted(((name, gate) for name, gate in gated_registers(network, cells).items() if gate["registers"]),
                   key=lambda item: (network[item[0]]["domain"], item[0]))
    if "clk_wave" not in sources["periods"]:
        fail("design.json: no period for clk_wave, which the bench's workload run takes")
    clock_pins = {domain: f"{root}.{cells[instances[root]['master']].outputs[0]}" for domain, root in roots.items()}
    counts, left, window = simulate(args.out, sources, monitored, [(name, network[name]["domain"]) for name, _ in gates], [], [],
                                    clock_pins, None, sources["periods"]["clk_wave"])
    out = [f"Clock gates and register banks of {args.odb}, with load fractions from the workload run of "
           f"{'commit ' + sources['commit'] if sources['commit'] else 'the worktree'} ({window[0]:g} to {window[1]:g} ns)\n\n",
           f"Roots: {', '.join(f'{domain} {root}' for domain, root in roots.items())}\n\n"]
    master_rows = []
    for domain in sorted({cell["domain"] for cell in network.values()}):
        mix = Counter(clock_category(cell, cells) for cell in network.values() if cell["domain"] == domain)
        master_rows.append([domain, sum(mix.values()), " ".join(f"{category} {count}" for category, count in sorted(mix.items()))])
    out.append(table("Clock cells by domain", ["domain", "cells", "cells by kind"], master_rows))
    gated = {register: name for name, gate in gates for register in gate["registers"]}
    out.append(table("Clock gates and the registers behind them", ["gate", "domain", "level", "registers (netlist)", "count", "enable %"],
                     gate_rows(gates, network, counts)
                     + [["total", "", "", "", len(gated), ""]],
                     "Enable % is the share of root clock cycles in the window in which the gate's GATE pin is high at the falling "
                     "edge, which opens it for the next rising edge."))
    bank_rows = []
    for display, concrete in sorted(shown_banks.items(), key=lambda item: (unit_of(item[0]), item[0])):
        members = [name for bank in concrete for name in banks[bank]]
        domain = Counter(domain_of[name] for name in members).most_common(1)[0][0]
        changed, cycles = counts["bank"].get(index_of[display], (0, 0)) if display in index_of and index_of[display] not in left else (0, 0)
        bank_rows.append([display, unit_of(display), domain, len(members), sum(name in gated for name in members), percent(changed, cycles)])
    not_named = sorted(unnamed + [monitored[index][0] for index in left])
    out.append(table("Register banks (netlist names; generate copies such as lanes are one bank)",
                     ["bank", "unit", "domain", "registers", "behind a gate", "changes %"], bank_rows,
                     "Changes % is the share of the domain's root clock cycles in which at least one register of the bank changes. "
                     + (f"The RTL has no signal of the netlist name of {len(not_named)} banks, which show no figure: {', '.join(not_named)}."
                        if not_named else "Every bank's netlist name is a signal of the RTL.")))
    print("".join(out), end="")


# breakdown of a signed-off design

def breakdown(args):
    design = load_signoff(args.signoff, args.odb, args.out)
    sources = read_sources(args.sources, args.out)
    check_sources(sources, args.signoff / "report.json")
    power, figures, rows, groups, periods = (design[key] for key in ("power", "figures", "rows", "groups", "periods"))
    libraries, instances, cells, network, sinks, loads = (design[key] for key in ("libraries", "instances", "cells", "network", "sinks", "loads"))
    roots, odb_path = design["roots"], design["odb"]
    spef_path = args.spef or args.signoff / "parasitics" / "typ_1p20V_25C.spef"
    kit = read_cells([args.kit_liberty]) if args.kit_liberty.is_file() else {}

    caps = read_wire_caps(spef_path, {net for cell in network.values() for net in cell["outputs"]})
    frequency = {domain: 1e9 / periods[domain] for domain in periods}
    frequency.setdefault("clk_scan", 0.0)
    out = []
    window = (figures["bench_workload_from_ns"], figures["bench_workload_to_ns"])
    out.append(f"Power of {args.run} at the workload ({window[0]:g} to {window[1]:g} ns), func, typ_1p20V_25C, by instance\n\n"
               f"Every figure rests on sign-off's zero-delay activity of the bench's workload run at the typical corner only, so each "
               f"is an estimate of {args.run}.\n\n"
               f"power: {power / 'instances.tsv'}, {power / 'clocks.log'}\n"
               f"database: {odb_path}\n"
               f"parasitics: {spef_path}\n"
               f"activity: {args.signoff / 'activity' / 'activity.tcl'}\n"
               f"simulation: {'commit ' + sources['commit'] if sources['commit'] else 'the worktree'}\n"
               f"Liberty: {', '.join(str(path) for path in libraries)}; kit {args.kit_liberty}\n"
               f"roots: {', '.join(f'{domain} {root}' for domain, root in roots.items())}\n\n")

    # groups as sign-off forms them
    totals = design["totals"]
    group_rows = []
    for group, key in GROUP_FIGURES:
        count, internal, switching, leakage, total = totals.get(group, [0, 0, 0, 0, 0])
        group_rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(total), f"{figures.get(key, 0.0):.3f}"])
    grand = [sum(entry[index] for entry in totals.values()) for index in range(5)]
    group_rows.append(["total", grand[0], mw(grand[1]), mw(grand[2]), mw(grand[3]), mw(grand[4]), f"{figures['power_mw']:.3f}"])

    # clock cells
    traced = {name for name, cell in network.items() if cell["domain"] in periods}
    signed = {name for name, group in groups.items() if group == "clock"}
    clock_note = (f"The trace finds {len(traced)} cells on the functional clocks and sign-off's clock group holds {len(signed)}"
                  + ("; they are the same cells." if traced == signed else f"; {len(traced ^ signed)} differ."))

    def power_of(names):
        return sum(rows[name]["total"] for name in names)

    domains = sorted({cell["domain"] for cell in network.values()}, key=lambda domain: (domain not in roots, domain))
    by_domain = []
    for domain in domains:
        members = [name for name, cell in network.items() if cell["domain"] == domain]
        leaves = [name for name in members if network[name]["leaf"]]
        dummies = [name for name in members if network[name]["dummy"]]
        wire = sum(caps[net] for name in members for net in network[name]["outputs"])
        pins = sum(cells[instances[sink]["master"]].pins[pin]["capacitance"] if instances[sink]["macro"]
                   else cells[instances[sink]["master"]].pins["CLK"]["capacitance"]
                   for name in members for sink, pin in [(register, "CLK") for register in network[name]["registers"]] + network[name]["macro_pins"])
        by_domain.append([domain, len(members), len(leaves), len(dummies), f"{wire:.1f}", f"{pins:.1f}",
                          mw(sum(rows[name]["internal"] for name in members)), mw(sum(rows[name]["switching"] for name in members)),
                          mw(power_of(members))])
    by_domain.append(["total", len(network), sum(cell["leaf"] for cell in network.values()), sum(cell["dummy"] for cell in network.values()),
                      f"{sum(caps[net] for cell in network.values() for net in cell['outputs']):.1f}", "",
                      mw(sum(rows[name]["internal"] for name in network)), mw(sum(rows[name]["switching"] for name in network)), mw(power_of(network))])
    out.append(table("Clock cells by domain", ["domain", "cells", "leaves", "dummy loads", "wire pF", "sink pins pF", "internal mW",
                                               "switching mW", "mW"], by_domain,
                     clock_note + " Leaves drive register or SRAM clock pins. Dummy loads (clkload*) drive nothing. "
                     "Cells ahead of a root are counted with the port that feeds them; clk_scan is not a clock of func. "
                     "Wire is the typical SPEF's capacitance of the cells' output nets; sink pins are the register and SRAM clock pins."))

    dummy_rows = []
    for domain in domains:
        for master in sorted({cell["master"] for cell in network.values() if cell["domain"] == domain and cell["dummy"]}):
            members = [name for name, cell in network.items() if cell["domain"] == domain and cell["dummy"] and cell["master"] == master]
            pin = cells[master].pins[cells[master].inputs[0]]["capacitance"]
            driven = len(members) * pin * 1e-12 * SUPPLY ** 2 * frequency.get(domain, 0.0)
            dummy_rows.append([domain, master, len(members), f"{len(members) * pin * 1e3:.1f}", mw(power_of(members)), mw(driven),
                               mw(power_of(members) + driven)])
    dummies = [name for name, cell in network.items() if cell["dummy"]]
    dummy_total = power_of(dummies) + sum(cells[network[name]["master"]].pins[cells[network[name]["master"]].inputs[0]]["capacitance"] * 1e-12
                                          * SUPPLY ** 2 * frequency.get(network[name]["domain"], 0.0) for name in dummies)
    dummy_rows.append(["total", "", len(dummies), "", mw(power_of(dummies)), "", mw(dummy_total)])
    out.append(table("Dummy loads of the clock trees (clkload*, output unconnected)", ["domain", "cell", "count", "input fF", "own mW",
                                                                                        "on drivers' nets mW", "mW"], dummy_rows,
                     "Their input capacitance is charged on the driver's net at the domain's clock rate. None of the fixes below counts them."))

    level_rows = []
    for domain in domains:
        for level in sorted({cell["level"] for cell in network.values() if cell["domain"] == domain}):
            members = [name for name, cell in network.items() if cell["domain"] == domain and cell["level"] == level]
            mix = Counter(network[name]["master"].replace("sg13g2_", "") for name in members)
            level_rows.append([domain, level_name(level), len(members), sum(network[name]["leaf"] for name in members),
                               sum(len(network[name]["registers"]) for name in members), sum(len(network[name]["macro_pins"]) for name in members),
                               mw(power_of(members)), " ".join(f"{cell} {count}" for cell, count in sorted(mix.items()))])
    out.append(table("Clock cells by domain and level (depth in cells below the root; port+n lies n cells after the port, ahead of the root)",
                     ["domain", "level", "cells", "leaves", "register pins", "macro pins", "mW", "cells by master"], level_rows))

    def present_load(name):
        total = sum(caps[net] for net in network[name]["outputs"])
        for net in network[name]["outputs"]:
            for load_name, pin in loads[net]:
                master = cells.get(instances[load_name]["master"])
                total += master.pins.get(pin, {}).get("capacitance", 0.0) if master else 0.0
        return total

    master_rows = []
    for domain in domains:
        for master in sorted({cell["master"] for cell in network.values() if cell["domain"] == domain}):
            members = [name for name, cell in network.items() if cell["domain"] == domain and cell["master"] == master]
            leaves = [name for name in members if network[name]["leaf"]]
            sinks_each = sum(len(network[name]["registers"]) + len(network[name]["macro_pins"]) for name in leaves) / len(leaves) if leaves else 0
            load_each = sum(present_load(name) for name in leaves) / len(leaves) * 1e3 if leaves else 0
            master_rows.append([domain, master, len(members), len(leaves), sum(network[name]["dummy"] for name in members),
                                mw(power_of(members)), mw(power_of(leaves)), f"{sinks_each:.1f}" if leaves else "", f"{load_each:.1f}" if leaves else ""])
    out.append(table("Clock cells by domain and master", ["domain", "cell", "count", "leaves", "dummy loads", "mW", "leaves mW",
                                                          "sinks a leaf", "load a leaf fF"], master_rows,
                     "A leaf's load is its net's wire capacitance in the typical SPEF plus the pin capacitance of its loads."))

    # per-cell listing for the record
    with open(args.out / "clock_cells.tsv", "w") as listing:
        listing.write("instance\tdomain\tlevel\tcell\tleaf\tregisters\tmacro_pins\tchildren\twire_pf\trule\tinternal_mw\tswitching_mw\ttotal_mw\n")
        for name, cell in sorted(network.items(), key=lambda item: (item[1]["domain"], item[1]["level"], item[0])):
            listing.write("\t".join(map(str, [name, cell["domain"], level_name(cell["level"]), cell["master"], int(cell["leaf"]),
                                              len(cell["registers"]), len(cell["macro_pins"]), len(cell["children"]),
                                              f"{sum(caps[net] for net in cell['outputs']):.5f}", cell["rule"],
                                              mw(rows[name]["internal"]), mw(rows[name]["switching"]), mw(rows[name]["total"])])) + "\n")

    # balance chains
    chains = balance_chains(network)
    kinds, below = chain_kinds(network, chains)
    chain_rows, chain_cells = [], {}
    for chain, kind in sorted(zip(chains, kinds), key=lambda pair: (pair[0]["domain"], -len(pair[0]["cells"]), pair[0]["cells"][0])):
        sinks_below = below[chain["cells"][0]]
        for name in chain["cells"]:
            chain_cells[name] = kind
        mix = Counter(network[name]["master"].replace("sg13g2_", "") for name in chain["cells"])
        head = network[chain["next"][0]]["name"] if chain["next"] else chain["cells"][-1]
        chain_rows.append([f"{chain['cells'][0]} .. {chain['cells'][-1]}", chain["domain"], kind, len(chain["cells"]),
                           " ".join(f"{cell} {count}" for cell, count in sorted(mix.items())), mw(power_of(chain["cells"])),
                           f"{head} ({len(sinks_below)} sinks)"])
    out.append(table("Chains of clock buffers (each drives exactly one clock buffer and nothing else)",
                     ["chain", "domain", "kind", "cells", "cells by master", "mW", "feeds"], chain_rows,
                     "An OCC control chain feeds only registers clocked ahead of the root, which are the OCC's own control registers "
                     "on the raw functional clock. A shift delay chain holds the ring delay "
                     "buffers. A balance chain delays one branch of a tree against the others."))

    # register banks
    registers = registers_of(instances, cells)
    domain_of = domains_of(registers, sinks, network)
    banks, shown_banks = banks_by_name(registers)
    monitor_banks, bank_index, unnamed = monitor_banks_of(shown_banks, banks, domain_of, roots)
    gates = sorted(((name, gate) for name, gate in gated_registers(network, cells).items() if gate["registers"]),
                   key=lambda item: (network[item[0]]["domain"], item[0]))
    gated = {register: name for name, gate in gates for register in gate["registers"]}

    gate_members, candidate_list = [], []
    if args.plan:
        gate_members = [[name for name in banks_for(shown_banks, banks, bank) if bits is None or bits[0] <= (bank_of(name)[1] or 0) <= bits[1]]
                        for _, bank, bits, _, _ in PLAN_GATES]
        for (_, bank, _, _, _), members in zip(PLAN_GATES, gate_members):
            if not members:
                fail(f"--plan: {odb_path} has no registers of the candidate bank {bank}, which is named as release 1.1's netlist has it")
        candidate_list = [(label, enable, delay, domain_of[members[0]]) for (label, _, _, enable, delay), members in zip(PLAN_GATES, gate_members)]

    macro_list = []
    for name, inst in sorted(instances.items()):
        if inst["macro"]:
            pins = [pin for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN") if pin in cells[inst["master"]].pins]
            leaf = sinks.get(name)
            if not leaf:
                fail(f"{odb_path}: the clock pins of {name} are on no clock")
            macro_list.append((name, pins, network[leaf]["domain"]))

    if "clk_wave" not in periods:
        fail(f"{power / 'clocks.log'}: no period for clk_wave, which the bench's workload run takes")
    clock_pins = {domain: f"{root}.{cells[instances[root]['master']].outputs[0]}" for domain, root in roots.items()}
    counts, left, _ = simulate(args.out, sources, monitor_banks, [(name, network[name]["domain"]) for name, _ in gates], candidate_list,
                               macro_list, clock_pins, window, periods["clk_wave"])
    measured = {display: index for display, index in bank_index.items() if index not in left}
    not_named = sorted(unnamed + [monitor_banks[index][0] for index in left])

    activity = args.signoff / "activity" / "activity.tcl"
    singles = {display: banks[concrete[0]][0] for display, concrete in shown_banks.items()
               if len(concrete) == 1 and len(banks[concrete[0]]) == 1 and display in measured}
    duties = read_activity(activity, {name for members in gate_members for name in members} | set(singles.values())
                           | {name for name, _, _ in macro_list})
    rates = read_activity(activity, set(singles.values()) | {name for name, _ in gates}, column=3)
    differences = []
    for display, name in singles.items():
        changed, cycles = counts["bank"][measured[display]]
        toggles = rates[name].get("Q", 0.0) / frequency[domain_of[name]]
        differences.append((abs(100.0 * changed / cycles - 100.0 * toggles), display))
    agreement = ("For the {0} banks of one register it agrees with the Q toggle rate of sign-off's gate-level activity within "
                 "{1:.2f} points (largest at {2}).".format(len(differences), *max(differences)) if differences else "")

    bank_rows, unit_totals = [], defaultdict(lambda: [0, 0.0])
    for display, concrete in sorted(shown_banks.items(), key=lambda item: (unit_of(item[0]), item[0])):
        members = [name for bank in concrete for name in banks[bank]]
        domain = Counter(domain_of[name] for name in members).most_common(1)[0][0]
        watts = power_of(members)
        changed, cycles = counts["bank"].get(measured.get(display), (0, 0))
        unit = unit_of(display)
        unit_totals[unit][0] += len(members)
        unit_totals[unit][1] += watts
        bank_rows.append([display, unit, domain, len(members), sum(name in gated for name in members), mw(watts),
                          f"{1e6 * watts / len(members):.2f}", percent(changed, cycles) if cycles else "-"])
    out.append(table("Register banks (netlist names; generate copies such as lanes are one bank)",
                     ["bank", "unit", "domain", "registers", "behind a gate", "mW", "uW each", "changes %"], bank_rows,
                     "The load fraction (changes %) is the share of the domain's root clock cycles in the workload window in which at least "
                     "one register of the bank changes, from an RTL simulation of the bench's workload run (Verilator, the bench "
                     "unchanged, a bound monitor sampling at the falling edge of the root). The monitor reads the signal of the bank's "
                     "netlist name, which for a register that synthesis named after a port is that port. A register that loads its own "
                     "value is not counted, so the figure is a lower bound of the enable's duty. " + agreement
                     + (f" The RTL has no signal of the netlist name of {len(not_named)} banks, which show no figure: {', '.join(not_named)}."
                        if not_named else "")))
    unit_rows = [[unit, count, mw(watts)] for unit, (count, watts) in sorted(unit_totals.items())]
    unit_rows.append(["total", sum(count for count, _ in unit_totals.values()), mw(sum(watts for _, watts in unit_totals.values()))])
    out.append(table("Registers by unit", ["unit", "registers", "mW"], unit_rows))

    # clock gates
    rows_of_gates = gate_rows(gates, network, counts, rows, rates)
    rows_of_gates.append(["total", "", "", "", len(gated), mw(power_of(gated)), sum(len(gate["buffers"]) for _, gate in gates),
                          mw(power_of([buffer for _, gate in gates for buffer in gate["buffers"]])), mw(power_of([name for name, _ in gates])), "", ""])
    out.append(table("Clock gates and the registers behind them (traced from GCLK through buffers and inverters)",
                     ["gate", "domain", "level", "registers (netlist)", "count", "registers mW", "cells between", "their mW", "gate mW",
                      "open %", "enable %"], rows_of_gates,
                     "Open % is the gate's GCLK toggle rate over its CLK toggle rate in sign-off's activity. Enable % is the share of root "
                     "clock cycles in the window in which GATE is high at the falling edge in the RTL simulation, which opens the gate "
                     "for the next rising edge."))

    # SRAMs
    sram_rows = []
    sram_idle = []
    for index, (name, pins, domain) in enumerate(macro_list):
        cell = cells[instances[name]["master"]]
        duty = {pin: counts["pin"][index].get(pin, (0, 0)) for pin in pins}
        idle = counts["idle"][index]
        for port in sorted({pin[0] for pin in pins}):
            men, cycles = duty[f"{port}_MEN"]
            wen = duty.get(f"{port}_WEN", (0, cycles))[0]
            ren = duty.get(f"{port}_REN", (0, cycles))[0]
            wen_idle = idle.get(f"{port}_WEN", (0, cycles))[0]
            ren_idle = idle.get(f"{port}_REN", (0, cycles))[0]
            sram_rows.append([name if port == "A" else "", cell.name.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "") if port == "A" else "",
                              mw(rows[name]["total"]) if port == "A" else "", port, percent(men, cycles), percent(wen, cycles), percent(ren, cycles),
                              percent(wen_idle, cycles), percent(ren_idle, cycles), f"{100.0 * duties[name].get(f'{port}_MEN', 0.0):.1f}"])
            state_now = {f"{port}_MEN": 0, f"{port}_WEN": int(wen_idle > 0), f"{port}_REN": int(ren_idle > 0)}
            idle_energy = cell.energy(f"{port}_CLK", SIZING_SLEW, 0.0, state_now) - cell.energy(f"{port}_CLK", SIZING_SLEW, 0.0, {})
            idle_cycles = max(wen_idle, ren_idle)
            sram_idle.append((name, port, idle_energy, idle_cycles / cycles if cycles else 0.0, frequency[domain]))
    out.append(table("SRAMs: power and enable duty per port in the workload window (% of clk cycles)",
                     ["instance", "macro", "mW", "port", "MEN %", "WEN %", "REN %", "WEN without access %", "REN without access %",
                      "MEN % gate level"], sram_rows,
                     "A cycle without access is one in which MEN is low. The last column is MEN's static probability in sign-off's "
                     "gate-level activity, for comparison."))

    out.append(table("Totals by sign-off's groups, from instances.tsv", ["group", "instances", "internal mW", "switching mW", "leakage mW", "mW", "report mW"],
                     group_rows))
    if not args.plan:
        print("".join(out), end="")
        return

    # fix (b): OCC balance chains
    occ_chain_cells = [name for name, kind in chain_cells.items() if kind == "OCC control"]
    chain_saving = power_of(occ_chain_cells)

    # fix (a): clock buffers sized to their loads
    slow = read_cells([path for path in [libraries[0].with_name(libraries[0].name.replace("typ_1p20V_25C", "slow_1p08V_125C"))] if path.is_file()])
    keep = set()
    for name, cell in network.items():
        if cell["domain"] not in roots or cell["level"] <= 0 or not cell["master"].startswith("sg13g2_buf") or cell["dummy"]:
            keep.add(name)
        elif cell["rule"] or re.match(r"clkbuf_(root|region)_", name) or name in chain_cells:
            keep.add(name)
    sized, details = {}, {}

    def load_of(name, masters):
        total = sum(caps[net] for net in network[name]["outputs"])
        for net in network[name]["outputs"]:
            for load_name, pin in loads[net]:
                master = masters.get(load_name, instances[load_name]["master"])
                total += cells[master].pins.get(pin, {}).get("capacitance", 0.0) if master in cells else 0.0
        return total

    for name in sorted(network, key=lambda name: -network[name]["level"]):
        cell = network[name]
        if name in keep:
            continue
        load = load_of(name, sized)
        choice = next((size for size in SIZES if cells[size].output_slew(SIZING_SLEW, load) <= TARGET_SLEW), SIZES[-1])
        sized[name] = choice
        old, new = cells[cell["master"]], cells[choice]
        energy_old, energy_new = old.output_energy(SIZING_SLEW, load), new.output_energy(SIZING_SLEW, load)
        rate = rows[name]["internal"] / (energy_old * 1e-12) if energy_old > 0 else 0.0
        input_old, input_new = old.pins[old.inputs[0]]["capacitance"], new.pins[new.inputs[0]]["capacitance"]
        saving = rate * (energy_old - energy_new) * 1e-12 + rate * (input_old - input_new) * 1e-12 * SUPPLY ** 2 + (old.leakage - new.leakage)
        delay_change = 0.0
        if cell["master"] in slow and choice in slow:
            delay_change = slow[choice].delay(SLOW_SLEW, load) - slow[cell["master"]].delay(SLOW_SLEW, load_of(name, {}))
        details[name] = {"domain": cell["domain"], "leaf": cell["leaf"], "old": cell["master"], "new": choice, "load": load,
                         "slew": new.output_slew(SIZING_SLEW, load), "rate": rate, "saving": saving, "delay": delay_change,
                         "new_internal": rate * energy_new * 1e-12}
    sizing_saving = sum(detail["saving"] for detail in details.values())
    with open(args.out / "sizing.tsv", "w") as listing:
        listing.write("instance\tdomain\tleaf\tcell\tsized\tload_pf\tslew_ns\tcycles_per_us\tslow_delay_change_ns\tsaving_uw\n")
        for name, detail in sorted(details.items()):
            listing.write(f"{name}\t{detail['domain']}\t{int(detail['leaf'])}\t{detail['old']}\t{detail['new']}\t{detail['load']:.5f}\t"
                          f"{detail['slew']:.4f}\t{detail['rate'] / 1e6:.2f}\t{detail['delay']:.4f}\t{detail['saving'] * 1e6:.2f}\n")

    # insertion grows by the sized cells on each path from the root
    parent = parent_map(network)
    path_growth, leaf_growth = defaultdict(list), defaultdict(list)
    for name, cell in network.items():
        if cell["leaf"] and cell["domain"] in roots and cell["level"] > 0:
            growth, step = 0.0, name
            while step in network and network[step]["level"] > 0:
                growth += details.get(step, {}).get("delay", 0.0)
                step = parent.get(step)
            path_growth[cell["domain"]].append(growth)
            leaf_growth[cell["domain"]].append(details.get(name, {}).get("delay", 0.0))

    sizing_rows = []
    for domain in roots:
        for leaf in (True, False):
            chosen = [detail for detail in details.values() if detail["domain"] == domain and detail["leaf"] == leaf]
            if not chosen:
                continue
            moves = Counter(f"{detail['new'].replace('sg13g2_', '')}" for detail in chosen)
            sizing_rows.append([domain, "leaf" if leaf else "inner", len(chosen), " ".join(f"{move} {count}" for move, count in sorted(moves.items())),
                                f"{max(detail['load'] for detail in chosen) * 1e3:.1f}", f"{max(detail['slew'] for detail in chosen) * 1e3:.0f}",
                                mw(sum(detail["saving"] for detail in chosen))])
    sizing_rows.append(["total", "", len(details), " ".join(f"{move.replace('sg13g2_', '')} {count}" for move, count in
                                                             sorted(Counter(detail["new"] for detail in details.values()).items())), "", "",
                        mw(sizing_saving)])
    kept = [name for name in keep if network[name]["domain"] in roots and network[name]["level"] > 0 and not network[name]["dummy"]]
    kept_mix = Counter(network[name]["master"].replace("sg13g2_", "") for name in kept)
    growth_text = "; ".join(f"{domain} up to {max(values):.3f} ns (mean {sum(values) / len(values):.3f} ns, leaves alone up to "
                            f"{max(leaf_growth[domain]):.3f} ns)" for domain, values in path_growth.items() if values)
    out.append(table(f"Fix (a), clock buffers sized to their loads (all now sg13g2_buf_16): the smallest of buf_2, buf_4, buf_8 and buf_16 "
                     f"with an output slew of at most {TARGET_SLEW * 1e3:.0f} ps at typ for a {SIZING_SLEW * 1e3:.0f} ps input slew",
                     ["domain", "role", "buffers", "sized to", "largest load fF", "worst slew ps", "saving mW"], sizing_rows,
                     f"Kept as they are: {len(kept)} cells below the roots ({' '.join(f'{cell} {count}' for cell, count in sorted(kept_mix.items()))}), "
                     "which are the buffers on non-default-rule trunks, clkbuf_root_* and clkbuf_region_*, the chains above and the lane gates, "
                     "and every dummy load. A buffer's load is its net's wire capacitance in the typical SPEF plus the pin capacitance of its "
                     "loads, after those are sized. The saving is the difference of Liberty internal energy of the old and new cell at that "
                     "load, and of input capacitance on the parent's net, both at the cell's own cycle rate in run 16 (its internal power over "
                     "its internal energy a cycle). Before the tree is balanced again, the sized cells add to the insertion delay at "
                     f"the slow corner (slow Liberty, {SLOW_SLEW * 1e3:.0f} ps input slew, wire delay left out): {growth_text}."))

    # fix (c): clock gates on banks that load in few cycles
    register_cell = cells["sg13g2_sdfrbpq_1"]
    idle_states = [{"RESET_B": 1, "SCE": 0, "D": value, "Q": value, "SCD": 0} for value in (0, 1)]
    clock_energy = sum(register_cell.energy("CLK", SIZING_SLEW, 0.0, state) for state in idle_states) / 2
    gate_cell = cells["sg13g2_slgcp_1"]
    candidate_rows, gate_saving = [], 0.0
    for index, (label, bank, bits, enable, delay) in enumerate(PLAN_GATES):
        members = gate_members[index]
        domain = domain_of[members[0]]
        enabled, cycles = counts["candidate"][index]
        duty = enabled / cycles if cycles else 1.0
        changed, bank_cycles = counts["bank"].get(measured.get(shown(bank_of(members[0])[0])), (0, 0))
        rate = frequency[domain]
        closed = 1.0 - duty
        register_part = sum(rate * closed * cells[instances[name]["master"]].energy("CLK", SIZING_SLEW, 0.0, duties[name]) * 1e-12
                            for name in members)
        leaves = Counter(sinks[name] for name in members if sinks.get(name) in network)
        leaf_part, leaf_input = 0.0, 0.0
        for leaf, count in leaves.items():
            share = count / (len(network[leaf]["registers"]) + len(network[leaf]["macro_pins"]))
            detail = details.get(leaf)
            master = cells[detail["new"] if detail else network[leaf]["master"]]
            internal = detail["new_internal"] if detail else rows[leaf]["internal"]
            input_cap = master.pins[master.inputs[0]]["capacitance"]
            leaf_input += input_cap * share
            leaf_part += (internal + rows[leaf]["switching"] + input_cap * 1e-12 * SUPPLY ** 2 * rate) * share * closed
        gate_count = max(1, math.ceil(len(leaves) / 8))
        gate_load = leaf_input / gate_count + GATE_WIRE
        gate_state = {"GATE": duty, "SCE": 0.0, "GCLK": duty / 2, "CLK": 0.5}
        gate_energy = (gate_cell.energy("CLK", SIZING_SLEW, 0.0, gate_state) + gate_cell.pins["CLK"]["capacitance"] * SUPPLY ** 2
                       + duty * (gate_cell.output_energy(SIZING_SLEW, gate_load, gate_state) + GATE_WIRE * SUPPLY ** 2))
        gate_part = gate_count * (rate * gate_energy * 1e-12 + gate_cell.leakage)
        saving = register_part + leaf_part - gate_part
        gate_saving += saving
        named = " + ".join(shown(one) for one in ((bank,) if isinstance(bank, str) else bank))
        candidate_rows.append([label, named + (f"[{bits[0]}:{bits[1]}]" if bits else ""), len(members), mw(power_of(members)),
                          enable + (", one cycle earlier" if delay else ""), percent(enabled, cycles),
                          percent(changed, bank_cycles) if bank_cycles else "-", len(leaves), gate_count,
                          mw(register_part), mw(leaf_part), mw(gate_part), mw(saving)])
    candidate_registers = sum(row[2] for row in candidate_rows)
    candidate_rows.append(["total", "", candidate_registers, mw(sum(power_of(members) for members in gate_members)), "", "", "", "", "", "", "", "",
                      mw(gate_saving)])
    out.append(table("Fix (c), clock gates on banks that load in few cycles (leaf buffers at their sized cells)",
                     ["bank", "registers", "count", "mW now", "gate enable (RTL)", "enable %", "changes %", "leaves now", "gates", "registers mW",
                      "leaves mW", "gates cost mW", "saving mW"], candidate_rows,
                     "A register's clock pin energy is taken from the Liberty as the timer sums it: the table without a condition always, "
                     "and each conditional table in the share of time its condition holds, with the register's D, Q and SCD at their "
                     f"static probabilities in sign-off's activity (an idle register with D equal to Q: {clock_energy:.4f} pJ a cycle at "
                     f"{SIZING_SLEW * 1e3:.0f} ps, sg13g2_sdfrbpq_1, typ). Enable % is the share of root "
                     "clock cycles in the window in which the enable is high, from the same simulation as the banks' loads. A gate drives "
                     "at most eight leaf buffers of its bank, so a gated bank's leaves stop with it: their internal energy at the sized "
                     "cell, their output net and their input pin are saved in closed cycles, in the share of their sinks that the bank holds. "
                     "A gate costs its clock pin and input capacitance every cycle, and its output with "
                     f"{GATE_WIRE * 1e3:.0f} fF of wire when open. No credit is taken for a buffer that a gate replaces, or for the "
                     "enable mux that it makes redundant."))

    # fix (d): idle SRAM port enables
    idle_rows, idle_saving = [], 0.0
    for name, port, energy, idle, rate in sram_idle:
        saving = energy * 1e-12 * idle * rate
        idle_saving += saving
        if energy > 0:
            idle_rows.append([name, port, f"{energy:.4f}", percent(idle, 1.0), mw(saving)])
    idle_rows.append(["total", "", "", "", mw(idle_saving)])
    out.append(table("Fix (d), SRAM write or read enable tied to the access", ["instance", "port", "pJ an idle cycle", "idle cycles %", "saving mW"],
                     idle_rows, "The energy is the macro Liberty's clock-pin power in the state that the port holds without access, against "
                                "none with every enable low."))

    # derivation
    leaf_saving = sum(detail["saving"] for detail in details.values() if detail["leaf"])
    fixes = [("(a) clock buffers sized to their loads, leaves", leaf_saving),
             ("(a) clock buffers sized to their loads, inner levels", sizing_saving - leaf_saving),
             ("(b) OCC balance chains removed", chain_saving),
             ("(c) clock gates on banks that load in few cycles", gate_saving), ("(d) idle SRAM port enables", idle_saving)]
    derivation = [[label, mw(value)] for label, value in fixes]
    saving = sum(value for _, value in fixes)
    expected = figures["power_mw"] - saving * 1e3
    derivation.append(["total saving", mw(saving)])
    derivation.append([f"{args.run} at the workload", f"{figures['power_mw']:.3f}"])
    derivation.append(["expected after the fixes", f"{expected:.3f}"])
    derivation.append(["margin against 72 mW", f"{TARGET_MW - expected:.3f}"])
    derivation.append(["expected with the inner levels left at buf_16", f"{expected + (sizing_saving - leaf_saving) * 1e3:.3f}"])
    derivation.append(["margin against 72 mW then", f"{TARGET_MW - expected - (sizing_saving - leaf_saving) * 1e3:.3f}"])
    out.append(table("Expected power after the fixes", ["item", "mW"], derivation))

    # Liberty figures behind the estimates
    figure_rows = []
    for name in SIZES:
        for source, library in (("platform", cells), ("kit", kit)):
            if name in library:
                cell = library[name]
                figure_rows.append([name, source, f"{cell.output_energy(SIZING_SLEW, 0.02):.4f}", f"{cell.pins[cell.inputs[0]]['capacitance'] * 1e3:.2f}",
                                    f"{cell.output_slew(SIZING_SLEW, 0.02) * 1e3:.0f}", f"{cell.output_slew(SIZING_SLEW, 0.1) * 1e3:.0f}",
                                    f"{cell.leakage * 1e9:.2f}"])
    for source, library in (("platform", cells), ("kit", kit)):
        if "sg13g2_slgcp_1" in library:
            cell = library["sg13g2_slgcp_1"]
            figure_rows.append(["sg13g2_slgcp_1, open", source, f"{cell.energy('CLK', SIZING_SLEW, 0.0, {'GATE': 1}) + cell.output_energy(SIZING_SLEW, 0.02, {'GATE': 1}):.4f}",
                                f"{cell.pins['CLK']['capacitance'] * 1e3:.2f}", f"{cell.output_slew(SIZING_SLEW, 0.02) * 1e3:.0f}",
                                f"{cell.output_slew(SIZING_SLEW, 0.1) * 1e3:.0f}", f"{cell.leakage * 1e9:.2f}"])
        if "sg13g2_sdfrbpq_1" in library:
            cell = library["sg13g2_sdfrbpq_1"]
            energy = sum(cell.energy("CLK", SIZING_SLEW, 0.0, state) for state in idle_states) / 2
            figure_rows.append(["sg13g2_sdfrbpq_1, clock pin idle", source, f"{energy:.4f}", f"{cell.pins['CLK']['capacitance'] * 1e3:.2f}", "", "",
                                f"{cell.leakage * 1e9:.2f}"])
    out.append(table("Liberty figures at typ, 100 ps input slew", ["cell", "Liberty", "pJ a cycle at 20 fF", "input fF", "slew ps at 20 fF",
                                                                   "slew ps at 100 fF", "leakage nW"], figure_rows,
                     "The platform's copy is the one sign-off read. Energies are summed as the timer sums them."))
    print("".join(out), end="")



def banks_for(shown_banks, banks, bank):
    return [name for one in ((bank,) if isinstance(bank, str) else bank) for path in shown_banks.get(shown(one), []) for name in banks[path]]


if __name__ == "__main__":
    main()
