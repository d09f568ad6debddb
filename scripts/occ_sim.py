#!/usr/bin/env python3
"""Capture-pulse simulation of the on-chip clock controllers in Icarus.

With no netlist it simulates the RTL clock unit. With --netlist it simulates the
whole block from a gate-level netlist and probes the root of each domain.
--occ replaces the RTL controller with another file, to show that the check fails.
"""

import argparse
import re
import sys
from pathlib import Path

from icarus import ROOT, bench_folder, design_file, design_files, macro_models, simulate

RTL = ["xpc_clocks.sv", "xpc_occ.sv", "xpc_clock_gate.sv", "xpc_clock_mux.sv", "xpc_reset_sync.sv"]
ROOTS = {"WAVE": r"u_occ_wave\W+u_mux\W+u_cell", "TONE": r"u_occ_tone\W+u_mux\W+u_cell", "RING": r"u_ring_mux\W+u_cell"}


def root_pins(netlist):
    """The output pin of each root clock mux, found by its instance name."""
    names = re.findall(r"sg13g2_mux2_\d+\s+(\\\S+|\w+)\s*\(", netlist.read_text())
    pins = []
    for domain, pattern in ROOTS.items():
        hits = [name.lstrip("\\") for name in names if re.search(pattern, name)]
        if len(hits) != 1:
            sys.exit(f"occ_sim: expected one root mux matching {pattern} in {netlist}, found {hits}")
        instance = f"\\{hits[0]} " if re.search(r"\W", hits[0]) else hits[0]
        pins.append(f"{domain}_ROOT=dut.{instance}.X")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--occ", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "occ")
    parser.add_argument("--grade", type=Path, help="speed grade file, by default XPC_GRADE_SDC")
    args = parser.parse_args()

    bench = [bench_folder(args.design) / name for name in ("occ_root_monitor.sv", "occ_tb.sv")]
    if args.netlist:
        if not args.netlist.is_file():
            sys.exit(f"occ_sim: missing {args.netlist}")
        _, macros = design_files(args.design)
        passed = simulate("OCC", "occ_tb", [args.netlist, *macro_models(macros), *bench], args.out,
                          ["NETLIST", *root_pins(args.netlist)], grade=args.grade)
    else:
        sources = design_file(args.design, RTL)
        if args.occ:
            sources = [args.occ if path.name == "xpc_occ.sv" else path for path in sources]
        passed = simulate("OCC", "occ_tb", [*sources, *bench], args.out, grade=args.grade)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
