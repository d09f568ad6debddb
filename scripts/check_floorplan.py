#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

WEST_COLUMN = ["C0", "C2", "H0", "T0", "T1"]
EAST_COLUMN = ["C1", "C3", "H1", "H2", "H3"]
ROLES = {
    "C0": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r"u_wave\.u_coef\.g_page\[0\]\.g_half\[0\]\."),
    "C1": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r"u_wave\.u_coef\.g_page\[0\]\.g_half\[1\]\."),
    "C2": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r"u_wave\.u_coef\.g_page\[1\]\.g_half\[0\]\."),
    "C3": ("RM_IHPSG13_1P_256x64_c2_bm_bist", r"u_wave\.u_coef\.g_page\[1\]\.g_half\[1\]\."),
    "H0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_wave\.u_hist\.g_bank\[0\]\."),
    "H1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_wave\.u_hist\.g_bank\[1\]\."),
    "H2": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_wave\.u_hist\.g_bank\[2\]\."),
    "H3": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"u_wave\.u_hist\.g_bank\[3\]\."),
    "T0": ("RM_IHPSG13_1P_64x64_c2_bm_bist", r"u_tone\.u_coef\.u_crosstalk\."),
    "T1": ("RM_IHPSG13_1P_64x64_c2_bm_bist", r"u_tone\.u_coef\.u_cubic\."),
}
SOUTH_GROUPS = ["tone_in", "elec_out", "elec_in", "tone_out"]
GROUP_ORDER = ["_data", "_beat", "_valid", "_ready"]
NORTH_PREFIXES = ("clk_", "rst_", "ring_", "scan_")
PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
OFF_CHAIN = r"u_clocks\.u_occ_(wave|tone)\."
SCAN_MASTERS = re.compile(r"sg13g2_sdf")
FLOP_MASTERS = re.compile(r"sg13g2_s?df")

ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = (50.0, 65.0)
MIN_CHANNEL_UM = 50.0
MIN_CENTRE_UM = 600.0
EDGE_TOLERANCE_UM = 0.5

FACTS_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {rect} { return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]" }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open {%(json)s} w]
puts $out "{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
set items {}
set macro_area 0.0
set cell_area 0.0
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend items "{\"name\": [quote [string map {\\ {}} [$inst getName]]], \"master\": [quote [$master getName]], \"box\": [box [$inst getBBox]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]]}"
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    lappend plain [quote [string map {\\ {}} [$inst getName]]]
  }
}
puts $out "\"macros\": \[[join $items {, }]\], \"macro_area\": $macro_area, \"cell_area\": $cell_area,"
puts $out "\"flops\": {\"scan\": $scan, \"plain\": \[[join $plain {, }]\]},"
set items {}
foreach row [$block getRows] { lappend items [box [$row getBBox]] }
puts $out "\"rows\": \[[join $items {, }]\],"
set items {}
set supply_pins {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [quote [$bterm getName]] }
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      set entry "{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$rect getTechLayer] getName]], \"box\": [box $rect]}"
      if {[$bterm getSigType] in {POWER GROUND}} { lappend supply_pins $entry } else { lappend items $entry }
    }
  }
}
puts $out "\"ports\": \[[join $ports {, }]\],"
puts $out "\"pins\": \[[join $items {, }]\], \"supply_pins\": \[[join $supply_pins {, }]\],"
set supply {}
set signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict set supply [[$wire getTechLayer] getName] 1 }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      dict set signal [[$path cget -layer] getName] 1
      while {[$paths getNextShape $shape]} { dict set signal [[$shape cget -layer] getName] 1 }
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $supply] {quote $layer}] {, }]\],"
puts $out "\"signal_layers\": \[[join [lmap layer [dict keys $signal] {quote $layer}] {, }]\]}"
close $out
"""


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def dump_facts(odb, output):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FACTS_TCL % {"odb": odb, "json": output})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script.name],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode != 0 or not Path(output).exists():
        sys.exit(f"openroad could not read {odb}:\n{result.stdout}{result.stderr}")
    return json.loads(Path(output).read_text())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def group_rank(prefix, name):
    kind = re.sub(r"\[\d+\]$", "", name[len(prefix):])
    return GROUP_ORDER.index(kind) if kind in GROUP_ORDER else len(GROUP_ORDER)


def check(facts, settings, limits):
    failures = []
    die, core = facts["die"], facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]

    # core shape and utilization
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"core is {width:.2f} x {height:.2f} um, not {ASPECT:.0f}:1 with the long edge south")
    utilization = 100.0 * (facts["cell_area"] + facts["macro_area"]) / (width * height)
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%")

    # macros by role
    placed = {}
    for macro in facts["macros"]:
        roles = [role for role, (master, pattern) in ROLES.items()
                 if macro["master"] == master and re.match(pattern, macro["name"])]
        if len(roles) != 1:
            failures.append(f"macro {macro['name']} has no role in the floorplan")
            continue
        placed[roles[0]] = macro
        if macro["orient"] != "R0":
            failures.append(f"{roles[0]} {macro['name']} is {macro['orient']}, not R0 with its pins to the south")
        if macro["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"{roles[0]} {macro['name']} is {macro['status']}, not fixed")
    for role in ROLES:
        if role not in placed:
            failures.append(f"macro {role} is missing")

    keepout_x, keepout_y = (float(value) for value in settings.get("XPC_KEEPOUT", "0 0").split())
    channel = max(MIN_CHANNEL_UM, float(settings.get("XPC_CHANNEL", MIN_CHANNEL_UM)))
    centre = [core[0], core[2]]
    for side, column in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
        boxes = [placed[role]["box"] for role in column if role in placed]
        for role in column:
            if role not in placed:
                continue
            box = placed[role]["box"]
            edge_gap = box[0] - core[0] if side == "west" else core[2] - box[2]
            if edge_gap > EDGE_TOLERANCE_UM:
                failures.append(f"{role} stands {edge_gap:.2f} um off the {side} core edge")
        for upper, lower, names in zip(boxes, boxes[1:], zip(column, column[1:])):
            if lower[3] > upper[1]:
                failures.append(f"{names[1]} is not south of {names[0]} in the {side} column")
            elif upper[1] - lower[3] < MIN_CHANNEL_UM:
                failures.append(f"channel under {names[0]} is {upper[1] - lower[3]:.2f} um, under {MIN_CHANNEL_UM:.0f}")
            elif upper[1] - lower[3] < channel - 0.01:
                failures.append(f"channel under {names[0]} is {upper[1] - lower[3]:.2f} um, under the flow's {channel:.0f}")
        if boxes:
            if side == "west":
                centre[0] = max(box[2] for box in boxes)
            else:
                centre[1] = min(box[0] for box in boxes)
    if centre[1] - centre[0] < MIN_CENTRE_UM:
        failures.append(f"centre column is {centre[1] - centre[0]:.2f} um wide, under {MIN_CENTRE_UM:.0f}")
    for role, macro in placed.items():
        box = macro["box"]
        if box[2] > centre[0] + 0.01 and box[0] < centre[1] - 0.01:
            failures.append(f"{role} reaches into the centre column")
        keepout = [box[0] - keepout_x, box[1] - keepout_y, box[2] + keepout_x, box[3] + keepout_y]
        crossing = sum(1 for row in facts["rows"] if overlaps(row, [keepout[0] + 0.01, keepout[1] + 0.01, keepout[2] - 0.01, keepout[3] - 0.01]))
        if crossing:
            failures.append(f"{crossing} rows enter the keep-out of {role}")

    # pins
    pins = {}
    for pin in facts["pins"]:
        pins.setdefault(pin["name"], pin)
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
    south_y, north_y = die[1], die[3]
    previous_east = None
    for prefix in SOUTH_GROUPS:
        group = [pin for name, pin in pins.items() if name.startswith(prefix + "_")]
        if not group:
            failures.append(f"no {prefix} pins")
            continue
        for pin in group:
            if abs(pin["box"][1] - south_y) > EDGE_TOLERANCE_UM:
                failures.append(f"pin {pin['name']} is not on the south edge")
        xs = [(pin["box"][0] + pin["box"][2]) / 2 for pin in group]
        if previous_east is not None and min(xs) <= previous_east:
            failures.append(f"{prefix} pins are not east of the group before them")
        previous_east = max(xs)
        expected = sorted((pin["name"] for pin in group), key=lambda name: (group_rank(prefix, name), bit_index(name)))
        west_to_east = [pin["name"] for pin in sorted(group, key=lambda pin: pin["box"][0])]
        if west_to_east != expected:
            first = next(index for index, (found, wanted) in enumerate(zip(west_to_east, expected)) if found != wanted)
            failures.append(f"{prefix} pins are out of order from {west_to_east[first]}, where {expected[first]} belongs")
        if prefix.startswith("elec") and (min(xs) < centre[0] or max(xs) > centre[1]):
            failures.append(f"{prefix} pins leave the centre column")
    for name, pin in pins.items():
        if not name.startswith(NORTH_PREFIXES):
            continue
        x = (pin["box"][0] + pin["box"][2]) / 2
        if abs(pin["box"][3] - north_y) > EDGE_TOLERANCE_UM:
            failures.append(f"pin {name} is not on the north edge")
        elif not centre[0] <= x <= centre[1]:
            failures.append(f"pin {name} is not above the centre column")
    placed_names = set(pins)
    for name in facts.get("ports", []):
        if name not in placed_names:
            failures.append(f"port {name} has no pin")

    # scan cells
    off_chain = [name for name in facts["flops"]["plain"] if not re.match(OFF_CHAIN, name)]
    if off_chain:
        failures.append(f"{len(off_chain)} flops are not scan cells, {off_chain[0]} first")
    if facts["flops"]["scan"] == 0:
        failures.append("no scan cells")

    # routing and supply layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not Metal2")
    for layer in set(facts["supply_layers"]) - SUPPLY_LAYERS:
        failures.append(f"supply shapes on {layer}")
    supply_pin_layers = {pin["layer"] for pin in facts["supply_pins"]}
    if supply_pin_layers != {top_supply}:
        failures.append(f"supply pins on {', '.join(sorted(supply_pin_layers)) or 'no layer'}, not {top_supply}")
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for layer in facts["signal_layers"]:
        if layer in layer_order and layer_order.index(layer) > layer_order.index(top_layer):
            failures.append(f"signal wires on {layer}")

    return failures, utilization


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--facts", help="facts written by an earlier --odb run")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/xpc.limits.toml"))
    parser.add_argument("--write", help="where --odb keeps the facts")
    arguments = parser.parse_args()

    if arguments.odb:
        output = arguments.write or str(Path(arguments.odb).with_suffix(".floorplan.json"))
        facts = dump_facts(arguments.odb, output)
    else:
        facts = json.loads(Path(arguments.facts).read_text())
    settings = make_settings(arguments.config)
    limits = tomllib.loads(Path(arguments.limits).read_text())

    failures, utilization = check(facts, settings, limits)
    core = facts["core"]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%, "
          f"{len(facts['macros'])} macros, {len(facts['pins'])} pins, {facts['flops']['scan']} scan cells")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
