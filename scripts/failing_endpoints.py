"""Classes of the clk_wave endpoints that fail setup at the slow corner on a globally routed database.

scripts/failing_endpoints.tcl lists every failing endpoint of a mode with its startpoint. Each clk_wave endpoint of
func and capture is put in the class of the specification's table of the 150 MHz grade, by the names of its start
and end; a pair that no rule takes fails the run, so the rules are widened by hand rather than a class guessed.
Endpoints of other clocks are counted apart. Endpoints that pass by less than a margin (--near) are counted as well,
to show how close each class is.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "failing_endpoints.tcl"
MODES = ("func", "capture")

# class, then a rule on (start, end); the first rule that holds wins
CLASSES = [
    ("resets, OCC enables, crossings",
     lambda s, e: re.match(r"(rst_|scan_occ_|scan_in|u_clocks\.)", s) or re.search(r"(_sync|_reset_far)\.first|cmd_payload", e)),
    ("electrode ports", lambda s, e: re.match(r"elec_", s) or re.match(r"elec_", e)),
    ("SRAM read into the capture bands", lambda s, e: "u_macro/" in s),
    ("sequencer control and addresses", lambda s, e: s.startswith("u_wave.u_seq.") or "u_lane_gate" in s),
    ("capture band to window, page select and operands",
     lambda s, e: re.match(r"u_wave\.u_(hist|coef)\.", s) and not e.startswith("u_wave.u_out.")),
    ("multiply, first stage (Booth and carry-save)", lambda s, e: re.search(r"u_lane\.partial_(sum|carry)\[", e)),
    ("multiply, second stage (32-bit add)", lambda s, e: re.search(r"u_lane\.product\[", e)),
    ("40-bit accumulate with clear", lambda s, e: re.search(r"u_wave\.g_lane\[\d+\]\.u_lane\.acc\[", e)),
    ("round, saturate, output beat registers", lambda s, e: e.startswith("u_wave.u_out.")),
    ("input port and history write", lambda s, e: s.startswith("u_wave.u_in.") or e.startswith("u_wave.u_in.")),
]


def run(odb, mode, grade, out, near):
    listing = out / f"{mode}.tsv"
    listing.unlink(missing_ok=True)
    env = dict(os.environ, XPC_ODB=str(odb), XPC_MODE=mode, XPC_GRADE_SDC=str(grade), XPC_ENDPOINTS=str(listing),
               XPC_SLACK_MAX=str(near))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(SCRIPT)], cwd=ROOT, env=env,
                          capture_output=True, text=True, timeout=3600)
    (out / f"{mode}.log").write_text(done.stdout + done.stderr)
    match = re.search(rf"^FAILING ENDPOINTS {mode} (\d+)$", done.stdout, re.M)
    if done.returncode != 0 or not match or not listing.is_file():
        sys.exit(f"failing endpoints: {mode} stopped ({done.returncode}), see {out / f'{mode}.log'}")
    rows = [line.split("\t") for line in listing.read_text().splitlines()]
    if len(rows) != int(match.group(1)) or any(len(row) != 8 for row in rows):
        sys.exit(f"failing endpoints: {listing} holds {len(rows)} rows, the run counted {match.group(1)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--grade", type=Path, default=ROOT / "constraints" / "grade_150.sdc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", required=True, help="the run that made the database, as 'run 25'")
    parser.add_argument("--near", type=float, default=0.1, help="endpoints below this slack are counted as near")
    args = parser.parse_args()
    if not args.odb.is_file():
        sys.exit(f"failing endpoints: missing {args.odb}")
    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(2) as pool:
        results = dict(zip(MODES, pool.map(lambda mode: run(args.odb.resolve(), mode, args.grade.resolve(), args.out.resolve(), args.near), MODES)))

    classes = {name: [] for name, _ in CLASSES}
    others = {}
    unclassed = []
    for mode, rows in results.items():
        for _, slack, start, start_clock, end, end_clock, cells, buffers in rows:
            if end_clock != "clk_wave":
                if float(slack) >= 0:
                    continue
                others.setdefault(f"{mode} {end_clock}", []).append(float(slack))
                continue
            name = next((name for name, rule in CLASSES if rule(start, end)), None)
            if name is None:
                unclassed.append(f"{mode} {start} -> {end}")
                continue
            classes[name].append((float(slack), mode, start, end, int(cells), int(buffers)))

    lines = [f"Failing clk_wave setup endpoints at the slow corner on global-route parasitics, {args.run}, "
             f"{args.grade.name}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - class", "     - failing endpoints (func, capture)", f"     - below +{args.near:.2f} ns (func, capture)",
             "     - worst slack (ns)", "     - worst path (cells, of them buffers)"]
    for name, rows in classes.items():
        if not rows:
            lines += [f"   * - {name}", "     - 0, 0", "     - 0, 0", "     - ", "     - "]
            continue
        rows.sort()
        slack, mode, start, end, cells, buffers = rows[0]
        failing = ", ".join(str(len({row[3] for row in rows if row[1] == m and row[0] < 0})) for m in MODES)
        near = ", ".join(str(len({row[3] for row in rows if row[1] == m})) for m in MODES)
        lines += [f"   * - {name}", f"     - {failing}", f"     - {near}", f"     - {slack:+.3f}",
                  f"     - ``{start}`` to ``{end}`` ({mode}, {cells}, {buffers})"]
    lines.append("")
    for key, slacks in sorted(others.items()):
        lines.append(f"Other clocks: {key}, {len(slacks)} endpoints, worst {min(slacks):+.3f} ns.")
    text = "\n".join(lines) + "\n"
    (args.out / "classes.rst").write_text(text)
    print(text)
    if unclassed:
        print(f"FAILING ENDPOINTS FAIL: {len(unclassed)} endpoints in no class, such as")
        print("\n".join(unclassed[:20]))
        sys.exit(1)
    print("FAILING ENDPOINTS CLASSED")


if __name__ == "__main__":
    main()
