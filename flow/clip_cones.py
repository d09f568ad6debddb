#!/usr/bin/env python3
"""Fan-in cones of the new and changed registers of a resynthesized netlist, for the ECO on the frozen database."""

import argparse
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dlh|dll|s?lgcp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def pin_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        cells[net_name(name)] = {"master": master, "pins": pins}
    if not cells:
        sys.exit(f"clip cones: no cell read from {path}")
    return ports, cells


def registers(cells):
    return {name for name, cell in cells.items() if SEQUENTIAL.match(cell["master"])}


def drivers_of(cells, directions):
    drivers = {}
    for name, cell in cells.items():
        pins = directions.get(cell["master"])
        if pins is None:
            sys.exit(f"clip cones: no LEF pins for {cell['master']}")
        for pin, net in cell["pins"].items():
            if pins.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    return drivers


def through_buffers(net, cells, drivers):
    """The net ahead of any synthesis buffers, which release 1.0's flow removes (REMOVE_ABC_BUFFERS)."""
    while net in drivers and BUFFER.match(cells[drivers[net][0]]["master"]):
        net = cells[drivers[net][0]]["pins"]["A"]
    return net


def input_pins(cell, directions):
    pins = directions[cell["master"]]
    return {pin: net for pin, net in cell["pins"].items() if pins.get(pin) == "INPUT"}


def leaf(net, ports, cells, drivers, sequential):
    """What ends a cone at this net, or None for a combinational gate to copy."""
    if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
        return {"kind": "constant", "value": int(net.split("'")[1][1:], 16 if "'h" in net else 2)}
    if net in ports and ports[net] == "input":
        return {"kind": "port", "name": net}
    if net not in drivers:
        sys.exit(f"clip cones: net {net} has no driver")
    name, pin = drivers[net]
    master = cells[name]["master"]
    if master in TIE:
        return {"kind": "constant", "value": TIE[master]}
    if name in sequential or master.startswith("RM_IHPSG13"):
        return {"kind": "cell", "inst": name, "pin": pin}
    return None


def support(net, ports, cells, drivers, sequential, directions, memo):
    """Register, macro and port outputs that a net depends on."""
    stack = [net]
    order = []
    while stack:
        current = stack.pop()
        if current in memo:
            continue
        end = leaf(current, ports, cells, drivers, sequential)
        if end is not None:
            memo[current] = frozenset() if end["kind"] == "constant" else frozenset([json.dumps(end, sort_keys=True)])
            continue
        inputs = list(input_pins(cells[drivers[current][0]], directions).values())
        pending = [item for item in inputs if item not in memo]
        if pending:
            stack.append(current)
            stack.extend(pending)
            continue
        memo[current] = frozenset().union(*(memo[item] for item in inputs))
        order.append(current)
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--frozen", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    old_ports, old_cells = read_netlist(args.frozen)
    sequential = registers(cells)
    old_sequential = registers(old_cells)
    drivers = drivers_of(cells, directions)
    old_drivers = drivers_of(old_cells, directions)

    gone = sorted(old_sequential - sequential)
    if gone:
        sys.exit(f"clip cones: {len(gone)} registers of the frozen design are gone, {gone[0]} first")
    added = sorted(sequential - old_sequential)

    # registers whose D input now depends on a new register, and those whose support differs only
    # because resynthesis kept or dropped redundant inputs
    memo = {}
    old_memo = {}
    changed = []
    restructured = []
    for name in sorted(sequential & old_sequential):
        net = cells[name]["pins"].get("D")
        old_net = old_cells[name]["pins"].get("D")
        if net is None or old_net is None:
            continue
        now = support(net, ports, cells, drivers, sequential, directions, memo)
        before = support(old_net, old_ports, old_cells, old_drivers, old_sequential, directions, old_memo)
        if now == before:
            continue
        gained = sorted(json.loads(item).get("inst", json.loads(item).get("name")) for item in now - before)
        if any(item in added for item in gained):
            changed.append({"name": name, "added_inputs": gained, "removed_inputs": len(before - now)})
        else:
            restructured.append({"name": name, "gained": gained, "lost": len(before - now)})

    # D cones of the new registers, down to registers, macros, ports and constants
    copied = {}
    copied_nets = set()
    leaves = {}
    stack = [cells[name]["pins"]["D"] for name in added]
    while stack:
        net = through_buffers(stack.pop(), cells, drivers)
        if net in leaves or net in copied_nets:
            continue
        end = leaf(net, ports, cells, drivers, sequential)
        if end is not None:
            leaves[net] = end
            continue
        gate = drivers[net][0]
        if gate in copied:
            continue
        copied[gate] = net
        copied_nets.add(net)
        stack.extend(input_pins(cells[gate], directions).values())

    # clock and reset pins join the nets of existing registers that share them
    new_registers = []
    for name in added:
        cell = cells[name]
        entry = {"name": name, "master": cell["master"], "pins": {}}
        for pin, net in cell["pins"].items():
            if pin == "D":
                entry["pins"][pin] = {"net": through_buffers(net, cells, drivers)}
                continue
            if directions[cell["master"]].get(pin) != "INPUT":
                entry["pins"][pin] = {"net": net}
                continue
            end = leaf(net, ports, cells, drivers, sequential)
            if end is not None and end["kind"] == "constant":
                entry["pins"][pin] = {"constant": end["value"]}
                continue
            peers = sorted(other for other in old_sequential if cells[other]["pins"].get(pin) == net)
            if not peers:
                sys.exit(f"clip cones: no register of the frozen design shares {name}/{pin} ({net})")
            entry["pins"][pin] = {"net": net, "peers": peers}
        new_registers.append(entry)

    plan = {
        "new_registers": new_registers,
        "changed_registers": changed,
        "restructured_registers": restructured,
        "cells": [{"name": gate, "master": cells[gate]["master"],
                   "pins": {pin: through_buffers(net, cells, drivers) if directions[cells[gate]["master"]].get(pin) == "INPUT" else net
                            for pin, net in cells[gate]["pins"].items()}}
                  for gate in sorted(copied)],
        "leaves": leaves,
        "summary": {
            "new_registers": len(added),
            "changed_registers": len(changed),
            "restructured_registers": len(restructured),
            "copied_cells": len(copied),
            "leaf_nets": len(leaves),
            "leaf_registers": len({end["inst"] for end in leaves.values() if end["kind"] == "cell"}),
        },
    }
    Path(args.out).write_text(json.dumps(plan, indent=1, sort_keys=True) + "\n")
    print("CLIP CONES " + ", ".join(f"{key} {value}" for key, value in plan["summary"].items()))
    for entry in changed:
        print(f"CLIP CONES changed {entry['name']}: new inputs {entry['added_inputs']}, {entry['removed_inputs']} inputs gone")
    for entry in restructured:
        print(f"CLIP CONES restructured {entry['name']}: {len(entry['gained'])} inputs gained, {entry['lost']} lost, none of them new")


if __name__ == "__main__":
    main()
