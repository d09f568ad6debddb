"""Shared steps of the project's Icarus simulations: cell models, build, run and verdict."""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"))
PRIMITIVES = CELLS.with_name("sg13g2_udp.v")
SRAM = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))


def wave_period(grade=None):
    """clk_wave's period in ns from the speed grade's file (constraints/grade_*.sdc), named by --grade or by
    XPC_GRADE_SDC, which the Makefile sets."""
    grade = grade or os.environ.get("XPC_GRADE_SDC")
    if not grade:
        sys.exit("no speed grade: pass --grade constraints/grade_NNN.sdc or set XPC_GRADE_SDC")
    path = Path(grade)
    if not path.is_file():
        sys.exit(f"missing speed grade file {path}")
    periods = [line.split()[2] for line in path.read_text().splitlines()
               if line.split()[:2] == ["set", "::xpc_wave_period"]]
    if len(periods) != 1:
        sys.exit(f"{path}: expected one 'set ::xpc_wave_period', found {len(periods)}")
    return float(periods[0])


def design_files(path=ROOT / "design.json"):
    design = json.loads(Path(path).read_text())
    return [ROOT / name for name in design["files"]], design["macros"]


def bench_folder(path=ROOT / "design.json"):
    """The folder of the design file's bench, which also holds the own simulation benches."""
    bench = json.loads(Path(path).read_text())["bench"]["files"]
    folders = {(ROOT / name).parent for name in bench}
    if len(folders) != 1:
        sys.exit(f"{path}: the bench files lie in {len(folders)} folders, not one")
    return folders.pop()


def design_file(path, names):
    """The design's own copy of each named source file."""
    files, _ = design_files(path)
    found = []
    for name in names:
        hits = [file for file in files if file.name == name]
        if len(hits) != 1:
            sys.exit(f"{path}: expected one {name}, found {len(hits)}")
        found.append(hits[0])
    return found


def macro_models(macros):
    cores = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return [SRAM / name for name in cores] + [SRAM / f"{name}.v" for name in macros]


def simulate(prefix, top, sources, out, defines=(), timeout=1200, grade=None):
    """Builds and runs one simulation; passes when the last line with the prefix says PASS. The bench's clk_wave
    takes the speed grade's period (XPC_WAVE_PERIOD)."""
    defines = [*defines, f"XPC_WAVE_PERIOD={wave_period(grade)}"]
    for path in (CELLS, PRIMITIVES, *sources):
        if not Path(path).is_file():
            sys.exit(f"{prefix.lower()}: missing {path}")
    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{top}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-I", str(SRAM)]
    command += [f"-D{define}" for define in defines]
    command += [str(PRIMITIVES), str(CELLS), *map(str, sources)]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0 or not image.is_file():
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "sorry: ifnone" not in line]
        sys.exit(f"{prefix.lower()}: iverilog failed\n" + "\n".join(errors[:40]))
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{prefix.lower()}: simulation timed out after {timeout} s")
    output = run.stdout + run.stderr
    (out / f"{top}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith(prefix)]
    print("\n".join(lines[:40]))
    passed = run.returncode == 0 and lines and lines[-1].startswith(f"{prefix} PASS") and not any("FAIL" in line for line in lines)
    return passed
