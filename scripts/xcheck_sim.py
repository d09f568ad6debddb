#!/usr/bin/env python3
"""Four-state simulation in Icarus: no output of the block is unknown after reset."""

import argparse
import sys
from pathlib import Path

from icarus import ROOT, bench_folder, design_files, macro_models, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--bench", type=Path, help="bench file, by default xcheck_tb.sv beside the design's bench")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--grade", type=Path, help="speed grade file, by default XPC_GRADE_SDC")
    args = parser.parse_args()

    files, macros = design_files(args.design)
    bench = args.bench or bench_folder(args.design) / "xcheck_tb.sv"
    design = [args.netlist] if args.netlist else files
    passed = simulate("XCHECK", "xcheck_tb", [*design, *macro_models(macros), bench], args.out, grade=args.grade)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
