#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = FLOW_HOME + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{}.lib"
SRAM_LIB = PDK_ROOT + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib/NAME_{}.lib"

# corner, standard cell view and SRAM view; the kit has no SRAM view at -40 C
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# speed grades by the infix of their hand-off SDC (xpc_137_func.sdc). One set of timing models serves both.
GRADES = {"150": "", "137": "137_"}
MAIN_GRADE = "150"

# Both sides are timed without derates, because write_timing_model sets them aside while it writes and the
# model's arcs hold nominal delays. What remains is a few picoseconds: the model's values are single numbers
# taken at the slew of the block's own drivers, and its budgets count from the mean clock arrival where the
# flat block counts from the register nearest it.
TOLERANCE = 0.02
# the constraints as written and as read back on the netlist time exactly alike
SDC_TOLERANCE = 0.0005

failures = []


def fail(message):
    failures.append(message)
    print(f"HANDOFF FAIL {message}")


def run(tool, script, log, environment):
    command = [tool, "-no_init", "-no_splash", "-threads", "1"]
    command += ["-python", script] if script.endswith(".py") else ["-exit", script]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        fail(f"{os.path.basename(log)} stopped, see {log}")
    # a net whose parasitics name a missing pin is timed with its pin loads alone
    unread = re.findall(r"^Warning \d+: (\S+\.spef) line \d+, (.*)$", text, re.M)
    if unread:
        fail(f"{os.path.basename(log)}: {len(unread)} lines of {os.path.basename(unread[0][0])} unread, first: {unread[0][1]}")
    return text


def port_slack(log, environment):
    """Group slacks, the worst slack, mean arrivals and SDC errors of one session. A netlist is
    read by OpenSTA, which links it from Liberty alone."""
    tool = "openroad" if "XPC_ODB" in environment else "sta"
    text = run(tool, os.path.join(ROOT, "scripts/handoff/port_slack.tcl"), log, environment)
    groups = {}
    for group, setup, hold in re.findall(r"^GROUP (\S+) setup (\S+) hold (\S+)$", text, re.M):
        groups[group] = {"setup": setup, "hold": hold}
    worst = re.search(r"^WORST setup (\S+) hold (\S+)$", text, re.M)
    arrivals = dict(re.findall(r"^ARRIVAL (\S+) (\S+)$", text, re.M))
    periods = dict(re.findall(r"^PERIOD (\S+) (\S+)$", text, re.M))
    errors = re.findall(r"^SDC ERROR (.*)$", text, re.M)
    if not groups or worst is None:
        fail(f"{os.path.basename(log)} reported no slack")
    return {"groups": groups, "worst": worst.groups() if worst else None, "arrivals": arrivals, "periods": periods,
            "errors": errors}


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def boundary_sdc(source, arrivals, target):
    """The mode's constraints on the block's ports, with each budget counted from the mean clock
    arrival at the registers, as a top that balances its port registers to the block sees them."""
    kept = []
    for command in sdc_commands(source):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name in ("set_input_delay", "set_output_delay") and "-reference_pin" in command:
            match = re.match(r"(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^}]*\}\](.*)$",
                             command)
            if match is None or match.group(3) not in arrivals:
                fail(f"unread budget in {source}: {command[:120]}")
                continue
            name, delay, clock, before, after = match.groups()
            offset = float(arrivals[clock])
            delay = float(delay) + offset if name == "set_input_delay" else float(delay) - offset
            command = f"{name} {delay:.4f} -clock [get_clocks {{{clock}}}]{before}{after}"
        elif re.search(r"get_(pins|cells|nets)", command):
            continue
        kept.append(command)
    open(target, "w").write("\n".join(kept) + "\n")


def wrapper(netlist, target):
    """A top whose only cell is the block's model, with the block's ports."""
    text = open(netlist).read()
    header = re.search(r"module xpc \((.*?)\);(.*?)\n\s*\n", text, re.S)
    if header is None:
        fail(f"no module header in {netlist}")
        return
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header.group(2), re.M)
    names = [name for _direction, _width, name in declarations]
    lines = [f"module xpc_top ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in declarations]
    lines.append(f"  xpc u_xpc ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")


def budgeted(path):
    """Port groups that the constraints give an input or output delay."""
    groups = set()
    for command in sdc_commands(path):
        if command.split()[0] in ("set_input_delay", "set_output_delay"):
            for port in re.findall(r"get_ports \{([^}]*)\}", command):
                groups.add(re.sub(r"\[\d+\]$", "", port))
    return groups


def compare(label, flat, model, tolerance, groups):
    if flat["worst"] is None or model["worst"] is None:
        return
    if not groups:
        fail(f"{label}: no port budgets")
    rows = []
    for group in sorted(groups):
        for side in ("setup", "hold"):
            expected = flat["groups"].get(group, {}).get(side, "missing")
            found = model["groups"].get(group, {}).get(side, "missing")
            if expected == found == "none":
                continue
            if "none" in (expected, found) or "missing" in (expected, found):
                fail(f"{label} {group} {side}: flat {expected}, model {found}")
                continue
            difference = float(found) - float(expected)
            rows.append((group, side, expected, found, difference))
            if abs(difference) > tolerance:
                fail(f"{label} {group} {side}: model {found} ns against flat {expected} ns, {difference:+.3f} over {tolerance}")
    print(f"{label}: worst slack by port group, flat block and model without derates (ns), tolerance {tolerance}")
    for group, side, expected, found, difference in rows:
        print(f"  {group:16} {side:6} {expected:>9} {found:>9} {difference:+.3f}")
    # set_max_delay -ignore_clock_latency bounds these, and a model's check arcs hold the clock latency
    # that the top's -ignore_clock_latency does not remove
    for group in sorted(set(flat["groups"]) - groups):
        timed = {side: (flat["groups"][group][side], model["groups"].get(group, {}).get(side, "missing"))
                 for side in ("setup", "hold")}
        for side, (expected, found) in timed.items():
            if expected != "none" and found in ("none", "missing"):
                fail(f"{label} {group} {side}: flat {expected}, no arc in the model")
        if any(value != "none" for pair in timed.values() for value in pair):
            print(f"  {group:16} not compared, flat setup {timed['setup'][0]} hold {timed['hold'][0]}, "
                  f"model setup {timed['setup'][1]} hold {timed['hold'][1]}")


def check_timing(arguments):
    views = arguments.views
    netlist = os.path.join(views, "xpc.v")
    top = os.path.join(arguments.out, "xpc_top.v")
    wrapper(netlist, top)
    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]

    def flat(mode, corner, nominal=True, grade=MAIN_GRADE):
        cell, sram = CORNERS[corner]
        environment = {
            "XPC_LIBS": CELL_LIB.format(cell), "XPC_SRAM_LIBS": SRAM_LIB.format(sram),
            "XPC_ODB": arguments.odb, "XPC_SPEF": os.path.join(views, f"xpc_{cell}.spef"),
            "XPC_SDC": f"constraints/grade_{grade}.sdc constraints/xpc_{mode}.sdc"}
        if nominal:
            environment["XPC_NOMINAL"] = "1"
        label = "flat" if nominal else "derated"
        found = port_slack(os.path.join(arguments.out, f"{label}_{GRADES[grade]}{mode}_{corner}.log"), environment)
        for error in found["errors"]:
            fail(f"constraints of {mode} at grade {grade} on the database: {error}")
        return found

    def model(mode, corner, arrivals):
        cell, _sram = CORNERS[corner]
        if not arrivals:
            fail(f"no mean clock arrival for {mode} at {corner}")
            return {"groups": {}, "worst": None, "arrivals": {}, "errors": []}
        budgets = os.path.join(arguments.out, f"boundary_{mode}_{corner}.sdc")
        boundary_sdc(os.path.join(views, f"xpc_{mode}.sdc"), arrivals, budgets)
        return port_slack(os.path.join(arguments.out, f"model_{mode}_{corner}.log"), {
            "XPC_LIBS": f"{os.path.join(views, f'xpc_{mode}_{cell}.lib')} {CELL_LIB.format(cell)}",
            "XPC_NETLIST": top, "XPC_TOP": "xpc_top", "XPC_SDC": budgets, "XPC_NOMINAL": "1"})

    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(netlist).read(), re.M)))

    def reread(grade, mode):
        cell, sram = CORNERS["slow"]
        libs = [CELL_LIB.format(cell)] + [SRAM_LIB.format(sram).replace("NAME", name) for name in macros]
        return port_slack(os.path.join(arguments.out, f"reread_{GRADES[grade]}{mode}.log"), {
            "XPC_LIBS": " ".join(libs), "XPC_NETLIST": netlist, "XPC_TOP": "xpc",
            "XPC_SPEF": os.path.join(views, f"xpc_{cell}.spef"),
            "XPC_SDC": os.path.join(views, f"xpc_{GRADES[grade]}{mode}.sdc")})

    sdc_cases = [(grade, mode) for grade in arguments.sdc_grades for mode in arguments.sdc_modes]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        flats = {case: pool.submit(flat, *case) for case in cases}
        originals = {case: pool.submit(flat, case[1], "slow", False, case[0]) for case in sdc_cases}
        rereads = {case: pool.submit(reread, *case) for case in sdc_cases}
        models = {case: pool.submit(lambda case: model(*case, flats[case].result()["arrivals"]), case) for case in cases}

        for (mode, corner), future in models.items():
            found = future.result()
            for error in found["errors"]:
                fail(f"boundary constraints of {mode} at {corner}: {error}")
            expected = flats[(mode, corner)].result()
            print(f"mean clock arrival {mode} {corner}: " + ", ".join(f"{clock} {time} ns" for clock, time in expected["arrivals"].items()))
            compare(f"{mode} {CORNERS[corner][0]}", expected, found, TOLERANCE,
                    budgeted(os.path.join(views, f"xpc_{mode}.sdc")))

        for (grade, mode), future in rereads.items():
            name = f"xpc_{GRADES[grade]}{mode}.sdc"
            found = future.result()
            for error in found["errors"]:
                fail(f"{name} on the netlist: {error}")
            expected = originals[(grade, mode)].result()
            for clock in sorted(set(expected["periods"]) | set(found["periods"])):
                periods = [side["periods"].get(clock, "no") for side in (found, expected)]
                if periods[0] != periods[1]:
                    fail(f"{name}: {clock} period {periods[0]} ns against {periods[1]} ns at grade {grade}")
            if found["worst"] is None or expected["worst"] is None:
                continue
            print(f"{name} on the netlist at slow: worst setup {found['worst'][0]} hold {found['worst'][1]}, "
                  f"constraints of grade {grade} on the database {expected['worst'][0]} and {expected['worst'][1]}")
            for side, written, original in zip(("setup", "hold"), found["worst"], expected["worst"]):
                if abs(float(written) - float(original)) > SDC_TOLERANCE:
                    fail(f"{name} gives {side} {written} ns against {original} ns from the constraints")


def check_lef(arguments):
    text = run("openroad", os.path.join(ROOT, "scripts/handoff/compare_lef.py"), os.path.join(arguments.out, "lef.log"), {
        "XPC_ODB": arguments.odb, "XPC_LEF": os.path.join(arguments.views, "xpc.lef"),
        "XPC_TECH_LEF": FLOW_HOME + "/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        "XPC_CELL_LEF": FLOW_HOME + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"})
    for line in text.splitlines():
        if line.startswith("LEF "):
            print(line)
    for problem in re.findall(r"^LEF FAIL (.*)$", text, re.M):
        fail(f"xpc.lef: {problem}")
    if not re.search(r"^LEF PINS \d+", text, re.M):
        fail("xpc.lef: no pins compared")


def check_gds(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(arguments.views, "xpc.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["xpc"]:
        fail(f"xpc.gds: top cells {tops}")
        return
    box = layout.top_cell().dbbox()
    print(f"GDS top xpc, {box.width():g} by {box.height():g} um")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(os.path.join(arguments.views, "xpc.v")).read(), re.M)))
    for name in macros:
        cell = layout.cell(name)
        if cell is None or cell.dbbox().empty() or cell.child_cells() == 0 and cell.is_empty():
            fail(f"xpc.gds: no layout for {name}")
    print(f"GDS macros with layout: {', '.join(macros)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", default="build/handoff/check")
    parser.add_argument("--modes", nargs="*", default=["func", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--sdc-modes", nargs="*", default=["func", "shift", "capture"])
    parser.add_argument("--sdc-grades", nargs="*", default=sorted(GRADES, reverse=True), choices=sorted(GRADES))
    parser.add_argument("--only", choices=["timing", "layout"])
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    arguments.views = os.path.abspath(arguments.views)
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)

    parts = {"layout": [check_lef, check_gds], "timing": [check_timing]}
    for part, checks in parts.items():
        if arguments.only not in (None, part):
            continue
        for check in checks:
            try:
                check(arguments)
            except Exception as error:
                fail(f"{check.__name__} stopped: {error!r}")

    if failures:
        print(f"HANDOFF FAIL {len(failures)} problems")
        sys.exit(1)
    print("HANDOFF PASS")


if __name__ == "__main__":
    main()
