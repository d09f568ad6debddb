#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ROOT_CELLS = {
    "u_clocks.u_occ_wave.u_mux.u_cell": "clk_wave",
    "u_clocks.u_occ_tone.u_mux.u_cell": "clk_tone",
    "u_clocks.u_ring_mux.u_cell": "clk_ring",
}
DOMAIN_ORDER = ["clk_wave", "clk_tone", "clk_ring"]
SRAM_ROLES = ["C0", "C1", "C2", "C3", "H0", "H1", "H2", "H3", "T0", "T1"]
CELL_ROLES = {"dff", "inv", "nand2", "nor2", "xor2", "mux2", "a21oi", "o21ai", "nand3", "buf", "dly", "diode",
              "tielow", "tiehigh"}
SPARE_NAME = re.compile(r"spare_(?P<id>c\d{2,}|g(?P<sram>[A-Z]\d)[a-z])_(?P<role>[a-z0-9]+)_(?P<index>\d+)")

CELLS_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %%.3f [expr {double($value) / $::dbu}]] }
set out [open {%(tsv)s} w]

set roots {}
foreach name {%(roots)s} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $out "noroot\t$name"
  } else {
    dict set roots $inst $name
  }
}

# Buffers, inverters and delay gates pass A, clock gates CLK and a mux its A0 input, which is the functional clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" [expr {$depth ? "reaches an input with no net" : "has no net on its CLK pin"}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" "reaches net [$net getName], which no cell drives"] }
    set inst [$driver getInst]
    if {[dict exists $::roots $inst]} { return [list [dict get $::roots $inst] ""] }
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_(buf|inv|dlygate)} { set pin A }
      {^sg13g2_s?lgcp} { set pin CLK }
      {^sg13g2_mux2} { set pin A0 }
      default {
        set name [string map {\\ {}} [$inst getName]]
        return [list "" "reaches $name ($master), which is no buffer, inverter, clock gate or mux"]
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return [list "" "passes more than 64 cells"]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set root ""
  set reached ""
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { lassign [clock_root $clock] root reached }
  puts $out [join [list cell $name [$master getName] [um [$box xMin]] [um [$box yMin]] [format %%.4f $area] \
    [expr {$clock ne "NULL"}] $root $reached] "\t"]
}
close $out
"""


class SpareError(Exception):
    pass


def read_cells(odb):
    if not Path(odb).is_file():
        raise SpareError(f"no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "cells.tcl"
        table = Path(folder) / "cells.tsv"
        script.write_text(CELLS_TCL % {"odb": Path(odb).resolve(), "tsv": table, "roots": " ".join(ROOT_CELLS)})
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not table.exists():
            raise SpareError(f"openroad could not read {odb}:\n{result.stdout}{result.stderr}")
        lines = table.read_text().splitlines()

    cells = []
    absent = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "noroot":
            absent.append(fields[1])
            continue
        name, master, x, y, area, clocked, root, reached = fields[1:]
        cells.append({"name": name, "master": master, "x": float(x), "y": float(y), "area": float(area),
                      "clocked": clocked == "1", "root": root, "reached": reached})
    if not cells:
        raise SpareError(f"{odb} holds no spare cell (no instance named spare_*), so it is not a database of "
                         f"release 1.3 or later")
    if absent:
        raise SpareError(f"{odb} has no clock root cell {', '.join(absent)}")
    return cells


def gather(cells):
    spares = defaultdict(lambda: {"cells": [], "flops": {}})
    unclocked = []
    for cell in cells:
        match = SPARE_NAME.fullmatch(cell["name"])
        if not match:
            raise SpareError(f"{cell['name']} does not parse as spare_<cluster or group>_<role>_<index>")
        if match["sram"] and match["sram"] not in SRAM_ROLES:
            raise SpareError(f"{cell['name']}: group {match['id']} names the SRAM role {match['sram']}, which is none "
                             f"of {', '.join(SRAM_ROLES)}")
        if match["role"] not in CELL_ROLES:
            raise SpareError(f"{cell['name']}: the cell role {match['role']} is none of "
                             f"{', '.join(sorted(CELL_ROLES))}")
        spare = spares[match["id"]]
        spare["sram"] = match["sram"]
        spare["cells"].append(cell)
        if match["role"] != "dff":
            continue
        if not cell["clocked"]:
            raise SpareError(f"{cell['name']} is a {cell['master']}, which has no CLK pin")
        if not cell["root"]:
            unclocked.append(cell)
            continue
        spare["flops"][int(match["index"])] = ROOT_CELLS[cell["root"]]
    if unclocked:
        first = min(unclocked, key=lambda cell: cell["name"])
        count = "1 spare flip-flop has" if len(unclocked) == 1 else f"{len(unclocked)} spare flip-flops have"
        raise SpareError(f"{count} no clock domain, since no root cell "
                         f"({', '.join(ROOT_CELLS)}) is reached. {first['name']} {first['reached']}.")
    return spares


def order(spare_id, sram):
    if sram:
        return (1, SRAM_ROLES.index(sram), spare_id)
    return (0, int(spare_id[1:]), spare_id)


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def fragment(run, odb, spares):
    run = run if run.startswith("run") else f"the {run}"
    rows = []
    for spare_id in sorted(spares, key=lambda key: order(key, spares[key]["sram"])):
        spare = spares[spare_id]
        kind = f"channel group under {spare['sram']}" if spare["sram"] else "logic cluster"
        x = min(cell["x"] for cell in spare["cells"])
        y = min(cell["y"] for cell in spare["cells"])
        clocks = ", ".join(f"``{spare['flops'][index]}``" for index in sorted(spare["flops"])) or "none"
        rows.append([f"``{spare_id}``", kind, f"{x:,.2f}", f"{y:,.2f}", clocks, str(len(spare["cells"]))])
    lines = [f".. generated by scripts/spare_list.py (make spare-list) from {Path(odb).name} of {run}", ""]
    lines += list_table(f"Spare clusters and channel groups of {run}, with the lower left corner of their cells",
                        [10, 30, 12, 12, 26, 10], ["id", "kind", "x (um)", "y (um)", "flip-flop clocks", "cells"],
                        rows)

    masters = Counter()
    areas = Counter()
    domains = Counter()
    for spare in spares.values():
        for cell in spare["cells"]:
            masters[cell["master"]] += 1
            areas[cell["master"]] += cell["area"]
        domains.update(spare["flops"].values())
    totals = [[f"``{master}``", f"{count:,}", f"{areas[master]:,.1f}"] for master, count in sorted(masters.items())]
    totals.append(["every spare cell", f"{sum(masters.values()):,}", f"{sum(areas.values()):,.1f}"])
    for domain in DOMAIN_ORDER:
        totals.append([f"spare flip-flops on ``{domain}``", f"{domains[domain]:,}", ""])
    clusters = sum(1 for spare in spares.values() if not spare["sram"])
    totals.append(["logic clusters", str(clusters), ""])
    totals.append(["channel groups", str(len(spares) - clusters), ""])
    lines.append("")
    lines += list_table(f"Spare cells of {run} by master and clock", [50, 20, 30], ["item", "count", "area (um2)"],
                        totals)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help='the run that made the database, as "run 20"')
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "generated" / "spares.rst")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"run \d+|development run", args.run):
            raise SpareError(f"--run wants the form 'run 20', not '{args.run}'")
        spares = gather(read_cells(args.odb))
        text = fragment(args.run, args.odb, spares)
    except SpareError as error:
        sys.exit(f"spare list FAIL: {error}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.out.with_name(f".{args.out.name}.new")
    temporary.write_text(text)
    os.replace(temporary, args.out)
    print(f"spare list: wrote {args.out}, {len(spares)} clusters and groups")


if __name__ == "__main__":
    main()
