#!/usr/bin/env python3
"""Scan shift simulation: traces the chains of a gate-level netlist and flushes 0011 through them in Icarus."""

import argparse
import re
import sys
import time
from pathlib import Path

from icarus import CELLS, ROOT, bench_folder, design_files, macro_models, simulate

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FIRST_STAGE = re.compile(r"(^|[./])u_\w*(sync|reset)\w*[./]first$")
SPARE_FLOP = re.compile(r"^spare_\w+_dff_\d+$")

# Chains of one domain may differ by the cut's remainder and the cell moved off a synchronizer, and after
# an ECO also by the domain's new registers.
BALANCE_CELLS = 8

DATA_PATH = [("sg13g2_buf_", "A"), ("sg13g2_dlygate", "A"), ("sg13g2_inv_", "A")]
CLOCK_PATH = DATA_PATH + [("sg13g2_slgcp_", "CLK"), ("sg13g2_lgcp_", "CLK"), ("sg13g2_mux2_", "A0")]


def plain(token):
    return token.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.text = text = path.read_text()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.raw = {}
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if direction == "input":
                self.inputs.update(bits)
        for left, right in ASSIGN.findall(text):
            self.alias[plain(left)] = plain(right)
        for kind, name, body in INSTANCE.findall(text):
            if kind == "module":
                continue
            pins = {}
            for pin, token in PIN.findall(body):
                if not token.strip():
                    continue
                net = plain(token)
                pins[pin] = net
                self.raw[net] = token.strip()
                if pin in OUTPUT_PINS:
                    self.driver[net] = (plain(name), pin)
            self.cells[plain(name)] = (kind, pins)

    def walk(self, net, path):
        """Walks back from a net through the cells of path; gives the net reached, its driver and the inversions."""
        inversions = 0
        for _ in range(100000):
            if net in self.alias:
                net = self.alias[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            kind, pins = self.cells[driver[0]]
            step = next((pin for prefix, pin in path if kind.startswith(prefix)), None)
            if step is None or step not in pins:
                return net, driver[0], inversions
            if kind.startswith("sg13g2_inv_"):
                inversions += 1
            net = pins[step]
        sys.exit(f"scan_sim: loop behind net {net}")

    def reference(self, net):
        token = self.raw.get(net, net)
        return f"dut.{token} " if token.startswith("\\") else f"dut.{token}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.inverted = 0
        self.domain = "?"
        self.faults = []
        self.complete = False
        self.length_seen = None
        self.mismatches = None
        self.added = []


def trace(netlist, index):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        net, cell, inversions = netlist.walk(net, DATA_PATH)
        chain.inverted ^= inversions & 1
        if cell is None:
            if net != f"scan_in[{index}]":
                chain.faults.append(f"reaches {net} instead of scan_in[{index}]")
            chain.complete = not chain.faults
            break
        kind, pins = netlist.cells[cell]
        if not kind.startswith("sg13g2_sdf") or netlist.driver[net][1] != "Q":
            chain.faults.append(f"broken at {kind} {cell}")
            break
        if cell in visited:
            chain.faults.append(f"loops at {cell}")
            break
        visited.add(cell)
        chain.cells.append(cell)
        if "SCD" not in pins:
            chain.faults.append(f"scan input of {cell} unconnected")
            break
        net = pins["SCD"]
    chain.cells.reverse()
    return chain


def check_cells(netlist, chain, roots):
    for cell in chain.cells:
        pins = netlist.cells[cell][1]
        enable, driver, inversions = netlist.walk(pins.get("SCE", ""), DATA_PATH)
        if enable != "scan_en" or driver is not None or inversions % 2:
            chain.faults.append(f"scan enable of {cell} not from scan_en")
        clock = pins.get("CLK", "")
        if clock not in roots:
            port, driver, _ = netlist.walk(clock, CLOCK_PATH)
            roots[clock] = port if driver is None and port in netlist.inputs else "?"
    domains = sorted({roots[netlist.cells[cell][1].get("CLK", "")] for cell in chain.cells})
    chain.domain = "/".join(domains) if domains else "?"
    if len(domains) != 1 or "?" in domains:
        chain.faults.append(f"clock domains {chain.domain}")
    if chain.cells and FIRST_STAGE.search(chain.cells[-1].split("$")[0]):
        chain.faults.append(f"ends on synchronizer first stage {chain.cells[-1]}")


def check_balance(chains):
    faults = []
    domains = {}
    for chain in chains:
        lengths, added = domains.setdefault(chain.domain, ([], []))
        lengths.append(len(chain.cells))
        added.append(len(chain.added))
    for domain, (lengths, added) in sorted(domains.items()):
        limit = BALANCE_CELLS + sum(added)
        if max(lengths) - min(lengths) > limit:
            faults.append(f"{domain} chains unbalanced: {sorted(lengths)}, limit {limit}")
    return faults


def register(cell):
    """A scan cell's register name, without the flop type that synthesis appends."""
    return cell.split("$")[0]


def read_used(path):
    names = set()
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    return names


def compare_chains(chains, reference, path, used):
    """Each chain must hold the cells of the same chain in the reference, plus registers that the reference lacks."""
    faults = []
    before = [trace(reference, index) for index in range(CHAINS)]
    roots = {}
    for chain in before:
        check_cells(reference, chain, roots)
    known = {}
    for name, (kind, _) in reference.cells.items():
        if kind.startswith("sg13g2_sdf"):
            known.setdefault(register(name), []).append(name)
    twice = sorted(name for name, cells in known.items() if len(cells) > 1)
    if twice:
        return [f"{len(twice)} register names stand for two cells in {path}, such as {twice[0]}"]
    home = {register(cell): chain.index for chain in before for cell in chain.cells}
    for chain, old in zip(chains, before):
        if old.faults:
            faults.append(f"chain {chain.index} of {path}: {'; '.join(old.faults)}")
            continue
        if chain.domain != old.domain:
            chain.faults.append(f"domain {chain.domain}, {old.domain} in {path}")
        names = [register(cell) for cell in chain.cells]
        chain.added = [name for name in names if name not in known or name in used]
        moved = [name for name in names if home.get(name, chain.index) != chain.index]
        lost = sorted(set(register(cell) for cell in old.cells) - set(names))
        if moved:
            more = f" and {len(moved) - 1} more cells of other chains" if len(moved) > 1 else ""
            chain.faults.append(f"holds {moved[0]} of chain {home[moved[0]]} in {path}{more}")
        if lost:
            more = f" and {len(lost) - 1} more" if len(lost) > 1 else ""
            chain.faults.append(f"lacks {lost[0]} of the same chain in {path}{more}")
        if len(chain.cells) != len(old.cells) + len(chain.added):
            chain.faults.append(f"length {len(chain.cells)}, against {len(old.cells)} in {path} "
                                f"plus {len(chain.added)} new")
    return faults


def domain_resets(netlist, chains):
    nets = set()
    for chain in chains:
        for cell in chain.cells:
            net = netlist.cells[cell][1].get("RESET_B")
            driver = netlist.driver.get(net)
            if net and not (driver and netlist.cells[driver[0]][0].startswith("sg13g2_tie")):
                nets.add(net)
    return sorted(nets)


def delayed_models(netlist, out, delay):
    """Wraps each flop and latch model so that its outputs change after a delay.

    The kit's models have zero delay, so behind a clock tree of zero-delay buffers a flop
    clocked a few events early passes its new value on in the same cycle and a bit is lost.
    """
    kinds = sorted({kind for kind, _ in netlist.cells.values() if re.match(r"sg13g2_(s?df|dl[hl])", kind)})
    library = CELLS.read_text()
    lines = ["`timescale 1ns/1ps", ""]
    for kind in kinds:
        header = re.search(rf"^module {kind}\s*\(([^)]*)\);(.*?)^endmodule", library, re.M | re.S)
        if not header:
            sys.exit(f"scan_sim: no model of {kind} in {CELLS}")
        ports = [port.strip() for port in header.group(1).split(",")]
        outputs = {name.strip() for group in re.findall(r"^\s*output\s+([^;]+);", header.group(2), re.M) for name in group.split(",")}
        lines.append(f"module delayed_{kind} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        for port in sorted(outputs):
            lines.append(f"  wire {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {kind} model ({connections});")
        for port in sorted(outputs):
            lines.append(f"  assign #{delay} {port} = {port}_cell;")
        lines += ["endmodule", ""]
    models = out / "delayed_cells.v"
    models.write_text("\n".join(lines))
    pattern = re.compile(rf"^(\s*)({'|'.join(kinds)})(?=\s)", re.M)
    copy = out / "netlist_delayed.v"
    copy.write_text(pattern.sub(r"\1delayed_\2", netlist.text))
    return [models, copy]


def write_chains(netlist, chains, out):
    lengths = ", ".join(f"16'd{len(chain.cells) if chain.complete else 0}" for chain in reversed(chains))
    inverted = "".join(str(chain.inverted) for chain in reversed(chains))
    resets = domain_resets(netlist, chains)
    probes = ", ".join(netlist.reference(net) for net in resets) if resets else "1'b1"
    text = [
        f"localparam logic [{16 * CHAINS - 1}:0] CHAIN_LENGTHS = {{{lengths}}};",
        f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERTED = {CHAINS}'b{inverted};",
        f"wire [{max(len(resets), 1) - 1}:0] domain_resets = {{{probes}}};",
        "",
    ]
    path = out / "scan_chains.svh"
    path.write_text("\n".join(text))
    return path, len(resets)


def read_results(log, chains):
    """Takes each chain's flush and mismatch count from the simulation log."""
    found = {}
    for line in log.splitlines():
        match = re.match(r"SCAN chain (\d+): length (\d+), flush after (-?\d+) shifts, (\d+) mismatches", line)
        if match:
            found[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    for chain in chains:
        if not chain.complete:
            continue
        if chain.index not in found:
            chain.faults.append("no result in the simulation log")
            continue
        chain.length_seen, chain.mismatches = found[chain.index]
        if chain.length_seen != len(chain.cells):
            chain.faults.append(f"flush seen after {chain.length_seen} shifts")
        if chain.mismatches:
            chain.faults.append(f"{chain.mismatches} mismatches")


def short(name, width=44):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--grade", type=Path, help="speed grade file, by default XPC_GRADE_SDC")
    parser.add_argument("--q-delay", type=float, default=0.05, help="flop output delay in ns, 0 for the kit's models")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--reference", type=Path,
                        help="netlist of the release before an ECO, whose chains may grow only by new registers")
    parser.add_argument("--used", type=Path, default=ROOT / "flow" / "spares_used.txt", help="list of used spares")
    args = parser.parse_args()

    start = time.monotonic()
    for path in (args.netlist, args.reference, args.used):
        if path and not path.is_file():
            sys.exit(f"scan_sim: missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    scan_cells = {name for name, (kind, _) in netlist.cells.items() if kind.startswith("sg13g2_sdf")}
    if not scan_cells:
        sys.exit(f"scan_sim: no scan cells in {args.netlist}")

    # chains and their static checks
    chains = [trace(netlist, index) for index in range(CHAINS)]
    roots = {}
    for chain in chains:
        check_cells(netlist, chain, roots)
    used = read_used(args.used)
    for chain in chains:
        chain.added = [cell for cell in chain.cells if cell in used]
    faults = compare_chains(chains, Netlist(args.reference), args.reference, used) if args.reference else []
    faults += check_balance(chains)
    placed = [cell for chain in chains for cell in chain.cells]
    if len(placed) != len(set(placed)):
        faults.append(f"{len(placed) - len(set(placed))} scan cells on two chains")

    # spare flip-flops stay off the chains until a change uses them
    spares = {cell for cell in scan_cells if SPARE_FLOP.match(cell) and cell not in used}
    if stray := sorted(used - set(netlist.cells)):
        faults.append(f"{len(stray)} names in {args.used} match no cell, such as {stray[0]}")
    for chain in chains:
        for cell in chain.cells:
            if cell in spares:
                chain.faults.append(f"holds {cell}, a spare not in {args.used}")
    unchained = sorted(scan_cells - set(placed) - spares, key=lambda cell: (cell not in used, cell))
    if unchained:
        reason = " (spare, used)" if unchained[0] in used else ""
        faults.append(f"{len(unchained)} scan cells on no chain, such as {unchained[0]}{reason}")

    # flush
    _, macros = design_files(args.design)
    include, reset_count = write_chains(netlist, chains, args.out)
    design = delayed_models(netlist, args.out, args.q_delay) if args.q_delay > 0 else [args.netlist]
    sources = [*design, *macro_models(macros), bench_folder(args.design) / "scan_tb.sv"]
    passed = simulate("SCAN", "scan_tb", sources, args.out, [f'SCAN_CHAINS="{include}"'], args.timeout, grade=args.grade)
    log = args.out / "scan_tb.log"
    read_results(log.read_text() if log.is_file() else "", chains)
    if not passed:
        faults.append("simulation did not pass")

    print()
    print(f"{'chain':>5}  {'domain':<9} {'length':>6} {'flush':>5}  {'first cell':<44} {'last cell':<44} result")
    for chain in chains:
        first = short(chain.cells[0]) if chain.cells else "-"
        last = short(chain.cells[-1]) if chain.cells else "-"
        seen = "-" if chain.length_seen is None else str(chain.length_seen)
        result = "; ".join(chain.faults) if chain.faults else "ok"
        print(f"{chain.index:>5}  {chain.domain:<9} {len(chain.cells):>6} {seen:>5}  {first:<44} {last:<44} {result}")
    for cell in sorted(spares - set(placed)):
        print(f"unchained {cell}: spare, unused")
    print(f"scan cells {len(scan_cells)}, on chains {len(set(placed))}, unused spares {len(spares)}, "
          f"domain reset nets watched {reset_count}")
    if args.reference:
        for chain in chains:
            print(f"chain {chain.index}: {len(chain.cells) - len(chain.added)} cells of {args.reference}, "
                  f"new {len(chain.added)}" + (f" ({', '.join(chain.added)})" if chain.added else ""))
    faults += [f"chain {chain.index}: {fault}" for chain in chains for fault in chain.faults]
    for fault in faults:
        print(f"scan_sim: FAIL {fault}")
    print(f"scan_sim: {'FAIL' if faults else 'PASS'} in {time.monotonic() - start:.0f} s")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
