#!/usr/bin/env python3

import argparse
import json
import math
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import numpy as np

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

CLUSTER_MIX = {
    "dff": ("sg13g2_sdfrbpq_1", 2), "inv": ("sg13g2_inv_2", 2), "nand2": ("sg13g2_nand2_2", 2),
    "nor2": ("sg13g2_nor2_2", 2), "xor2": ("sg13g2_xor2_1", 1), "mux2": ("sg13g2_mux2_2", 1),
    "a21oi": ("sg13g2_a21oi_2", 1), "o21ai": ("sg13g2_o21ai_1", 1), "nand3": ("sg13g2_nand3_1", 1),
    "buf": ("sg13g2_buf_4", 1), "dly": ("sg13g2_dlygate4sd3_1", 2), "diode": ("sg13g2_antennanp", 2),
    "tielow": ("sg13g2_tielo", 4), "tiehigh": ("sg13g2_tiehi", 1),
}
GROUP_MIX = {
    "dff": ("sg13g2_sdfrbpq_1", 1), "nand2": ("sg13g2_nand2_2", 1), "nor2": ("sg13g2_nor2_2", 1),
    "buf": ("sg13g2_buf_4", 1), "dly": ("sg13g2_dlygate4sd3_1", 2), "diode": ("sg13g2_antennanp", 2),
    "tielow": ("sg13g2_tielo", 1), "tiehigh": ("sg13g2_tiehi", 1),
}

SPARE_NAME = re.compile(r"^spare_(c\d\d|g(C[0-3]|H[0-3]|T[01])[a-z])_([a-z0-9]+)_(\d+)$")
DOMAINS = ("clk_wave", "clk_tone", "clk_ring")
OFF_VOTE = re.compile(r"^u_clocks\.(u_occ_(wave|tone)|u_\w+_reset)\.")
CELL_REACH_UM = 150.0
FLOP_REACH_UM = 225.0
GROUP_SPACING_UM = 200.0
GROUP_ROWS = 4
VOTE_RADIUS_UM = 75.0
OCC_CLEARANCE_UM = 100.0
PORT_ROWS_UM = 40.0
HOT_SPOTS = [(1450.0, 60.0, 1610.0, 195.0)]
TIE_FANOUT = 8
CLOSED_GAP_UM = 5.0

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
puts $out "\"signal_layers\": \[[join [lmap layer [dict keys $signal] {quote $layer}] {, }]\],"

# clock domain of a net, traced up the tree to a root cell
set roots {u_clocks.u_occ_wave.u_mux.u_cell clk_wave u_clocks.u_occ_tone.u_mux.u_cell clk_tone
  u_clocks.u_ring_mux.u_cell clk_ring}
set found {}
dict for {name domain} $roots {
  if {[$block findInst $name] ne "NULL"} { lappend found [quote $domain] }
}
puts $out "\"clock_roots\": \[[join $found {, }]\],"
proc net_domain {net} {
  set path {}
  set domain ""
  while {$net ne "NULL" && [llength $path] < 100} {
    set name [$net getName]
    if {[info exists ::net_domains($name)]} {
      set domain $::net_domains($name)
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $::roots [$inst getName]]} {
      set domain [dict get $::roots [$inst getName]]
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input A
    } elseif {[string match *lgcp* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set input CLK
    } elseif {[string match sg13g2_mux2_* $master]} {
      set input A0
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  foreach name $path { set ::net_domains($name) $domain }
  return $domain
}
proc pin_domain {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [net_domain [$iterm getNet]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2.0}]], [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

# macro clocks, registers, cells to cover and OCC cells
set macro_clocks {}
set registers {}
set cells {}
set occ_cells {}
set spares {}
set spare_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    lappend macro_clocks "[quote $name]: [quote [pin_domain $inst A_CLK]]"
    continue
  }
  if {[string match spare_* $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$net ne "NULL"} { dict set spare_nets $net_name $net }
      lappend pins "\[[quote [$mterm getName]], [quote [$mterm getIoType]], [quote $net_name]\]"
    }
    set domain [expr {[string match sg13g2_sdf* [$master getName]] ? [pin_domain $inst CLK] : ""}]
    lappend spares "{\"name\": [quote $name], \"master\": [quote [$master getName]], \"box\": [box [$inst getBBox]],\
\"status\": [quote [$inst getPlacementStatus]], \"dont_touch\": [expr {[$inst isDoNotTouch] ? "true" : "false"}],\
\"domain\": [quote $domain], \"pins\": \[[join $pins {, }]\]}"
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  if {[regexp {^u_clocks\.u_occ_(wave|tone)\.} $name]} { lappend occ_cells [box [$inst getBBox]] }
  lappend cells "\[[quote $name], [centre $inst]\]"
  if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    lappend registers "\[[quote $name], [centre $inst], [quote [pin_domain $inst CLK]]\]"
  }
}
puts $out "\"macro_clocks\": {[join $macro_clocks {, }]},"
puts $out "\"registers\": \[[join $registers {, }]\],"
puts $out "\"cells\": \[[join $cells {, }]\],"
puts $out "\"occ_cells\": \[[join $occ_cells {, }]\],"
puts $out "\"spares\": \[[join $spares ",\n"]\],"

# every pin on the spares' nets
set items {}
dict for {name net} $spare_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    lappend pins "\[[quote $inst_name], [quote [[$iterm getMTerm] getName]], [quote [[$iterm getMTerm] getIoType]]\]"
  }
  lappend items "[quote $name]: {\"ports\": [llength [$net getBTerms]], \"pins\": \[[join $pins {, }]\]}"
}
puts $out "\"spare_nets\": {[join $items ",\n"]},"

# row height and the spare masters' sizes
set first_row [lindex [$block getRows] 0]
puts $out "\"row_height\": [um [[$first_row getSite] getHeight]],"
set items {}
foreach name {%(masters)s} {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} { lappend items "[quote $name]: \[[um [$master getWidth]], [um [$master getHeight]]\]" }
}
puts $out "\"masters\": {[join $items {, }]}}"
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
        masters = " ".join(sorted({master for master, _ in CLUSTER_MIX.values()}))
        script.write(FACTS_TCL % {"odb": odb, "json": output, "masters": masters})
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


class RouteDistance:
    """Distances inside the core along paths that cross no macro.

    No signal layer crosses an SRAM, so each macro outline is an obstacle. Among rectangles a shortest path is
    straight or bends only at their corners, so a distance is the straight line where that line is clear, and
    otherwise the best path over the corners, whose graph is solved once. The result is exact, with no grid.
    """

    def __init__(self, core, macros):
        self.core = core
        outlines = []
        for x0, y0, x1, y1 in macros:
            # a slot narrower than CLOSED_GAP_UM between a macro and the core edge takes no route
            x0 = x0 - 1000.0 if x0 - core[0] < CLOSED_GAP_UM else x0
            y0 = y0 - 1000.0 if y0 - core[1] < CLOSED_GAP_UM else y0
            x1 = x1 + 1000.0 if core[2] - x1 < CLOSED_GAP_UM else x1
            y1 = y1 + 1000.0 if core[3] - y1 < CLOSED_GAP_UM else y1
            outlines.append((x0, y0, x1, y1))
        self.outlines = np.array(outlines, dtype=float).reshape(-1, 4)
        corners = [(x, y) for x0, y0, x1, y1 in outlines for x in (x0, x1) for y in (y0, y1)
                   if core[0] <= x <= core[2] and core[1] <= y <= core[3]]
        self.corners = np.array(corners, dtype=float).reshape(-1, 2)
        count = len(self.corners)
        first = np.repeat(self.corners, count, axis=0)
        second = np.tile(self.corners, (count, 1))
        graph = np.where(self.clear(first, second), np.hypot(*(first - second).T), np.inf).reshape(count, count)
        for middle in range(count):
            graph = np.minimum(graph, graph[:, middle:middle + 1] + graph[middle:middle + 1, :])
        self.graph = graph

    def clear(self, start, end):
        """True for each segment from start to end (arrays of points) that enters no outline."""
        if not len(self.outlines):
            return np.ones(len(start), dtype=bool)
        x, y = start[:, 0:1], start[:, 1:2]
        dx, dy = end[:, 0:1] - x, end[:, 1:2] - y
        x0, y0, x1, y1 = (self.outlines[:, index] for index in range(4))
        enter = np.zeros((len(start), len(self.outlines)))
        leave = np.ones_like(enter)
        meets = np.ones_like(enter, dtype=bool)
        with np.errstate(divide="ignore", invalid="ignore"):
            for step, room in ((-dx, x - x0), (dx, x1 - x), (-dy, y - y0), (dy, y1 - y)):
                ratio = room / step
                meets &= ~((step == 0) & (room < 0))
                enter = np.where(step < 0, np.maximum(enter, ratio), enter)
                leave = np.where(step > 0, np.minimum(leave, ratio), leave)
        middle = (enter + leave) / 2
        mx, my = x + middle * dx, y + middle * dy
        inside = (mx > x0 + 1e-6) & (mx < x1 - 1e-6) & (my > y0 + 1e-6) & (my < y1 - 1e-6)
        return ~(meets & (leave - enter > 1e-9) & inside).any(axis=1)

    def step_out(self, points):
        """Moves points that lie on a macro to its nearest edge inside the core; gives them and the step.

        Global placement leaves a few cells overlapping a macro until legalization."""
        points = points.copy()
        step = np.zeros(len(points))
        for x0, y0, x1, y1 in self.outlines:
            inside = (points[:, 0] > x0) & (points[:, 0] < x1) & (points[:, 1] > y0) & (points[:, 1] < y1)
            for index in np.flatnonzero(inside):
                x, y = points[index]
                exits = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
                exits = [(length, spot) for length, spot in exits if self.core[0] <= spot[0] <= self.core[2]
                         and self.core[1] <= spot[1] <= self.core[3]]
                length, spot = min(exits)
                points[index] = spot
                step[index] += length
        return points, step

    def distances(self, sources, points):
        """Distance from each point to the nearest source."""
        sources, _ = self.step_out(np.array(sources, dtype=float).reshape(-1, 2))
        points, step = self.step_out(np.array(points, dtype=float).reshape(-1, 2))
        result = np.full(len(points), np.inf)
        if not len(sources) or not len(points):
            return result
        corners = len(self.corners)
        reach = np.full(corners, np.inf)
        if corners:
            pairs_start = np.repeat(sources, corners, axis=0)
            pairs_end = np.tile(self.corners, (len(sources), 1))
            direct = np.where(self.clear(pairs_start, pairs_end), np.hypot(*(pairs_start - pairs_end).T), np.inf)
            reach = (direct.reshape(len(sources), corners).min(axis=0)[:, None] + self.graph).min(axis=0)
        for first in range(0, len(points), 2048):
            chunk = points[first:first + 2048]
            best = np.full(len(chunk), np.inf)
            if corners:
                pairs_start = np.repeat(chunk, corners, axis=0)
                pairs_end = np.tile(self.corners, (len(chunk), 1))
                legs = np.where(self.clear(pairs_start, pairs_end), np.hypot(*(pairs_start - pairs_end).T), np.inf)
                best = (legs.reshape(len(chunk), corners) + reach).min(axis=1)
            straight = np.hypot(chunk[:, None, 0] - sources[None, :, 0], chunk[:, None, 1] - sources[None, :, 1])
            order = np.argsort(straight, axis=1)
            open_points = np.arange(len(chunk))
            for rank in range(len(sources)):
                nearest = order[open_points, rank]
                length = straight[open_points, nearest]
                shorter = length < best[open_points]
                open_points, nearest, length = open_points[shorter], nearest[shorter], length[shorter]
                if not len(open_points):
                    break
                seen = self.clear(chunk[open_points], sources[nearest])
                best[open_points[seen]] = length[seen]
                open_points = open_points[~seen]
            result[first:first + len(chunk)] = best
        return result + step


def spare_parts(name):
    match = SPARE_NAME.match(name)
    return (match.group(1), match.group(3), int(match.group(4))) if match else None


def tie_level(role, pin):
    return "high" if pin == "RESET_B" or role == "nand2" else "low"


def read_used(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    return names


def box_gap(a, b):
    return math.hypot(max(0.0, b[0] - a[2], a[0] - b[2]), max(0.0, b[1] - a[3], a[1] - b[3]))


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bounding_box(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def summary(items, what, limit=1):
    """A failure line for a list of items, naming the first few."""
    shown = ", ".join(items[:limit])
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f"{len(items)} {what}: {shown}{more}"


def macro_roles(facts):
    roles = {}
    for macro in facts["macros"]:
        for role, (master, pattern) in ROLES.items():
            if macro["master"] == master and re.match(pattern, macro["name"]):
                roles[role] = macro
    return roles


def check_spares(facts, settings, used, placed_only):
    """Rules of the spare clusters and channel groups; gives the failures and the report lines."""
    failures, report = [], []
    needed = ["spares", "spare_nets", "registers", "cells", "occ_cells", "macro_clocks", "clock_roots",
              "row_height", "masters"]
    missing = [key for key in needed if key not in facts]
    if missing:
        return [f"the facts hold no {', '.join(missing)}, so the spare rules cannot run"], report
    for setting in ("XPC_KEEPOUT", "XPC_CAPTURE_BAND"):
        if setting not in settings:
            failures.append(f"{setting} is not set, so the cluster places cannot be checked")
    if missing_masters := sorted({master for master, _ in CLUSTER_MIX.values()} - set(facts["masters"])):
        return failures + [f"no library size for {', '.join(missing_masters)}"], report
    if set(facts["clock_roots"]) != set(DOMAINS):
        failures.append(f"clock roots found for {', '.join(facts['clock_roots']) or 'no domain'}, "
                        f"so spare clocks cannot all be traced")
    keepout_x, keepout_y = (float(value) for value in settings.get("XPC_KEEPOUT", "0 0").split())
    band = float(settings.get("XPC_CAPTURE_BAND", 0))
    row = facts["row_height"]
    core = facts["core"]
    roles = macro_roles(facts)

    # spares by cluster and group
    units = {}
    unknown = []
    for spare in facts["spares"]:
        parts = spare_parts(spare["name"])
        if parts is None:
            unknown.append(spare["name"])
            continue
        spare["unit"], spare["role"], spare["index"] = parts
        spare["used"] = spare["name"] in used
        units.setdefault(spare["unit"], []).append(spare)
    if unknown:
        failures.append(summary(unknown, "spare cells whose names give no cluster, group or role"))
    names = {spare["name"] for spare in facts["spares"]}
    if stray := sorted(used - names):
        failures.append(summary(stray, "names in the list of used spares match no spare"))
    clusters = {unit: cells for unit, cells in units.items() if unit.startswith("c")}
    groups = {unit: cells for unit, cells in units.items() if unit.startswith("g")}
    if not facts["spares"]:
        failures.append("no spare cells")
    elif not clusters:
        failures.append("no logic clusters")
    for role in roles:
        if not any(unit[1:3] == role for unit in groups):
            failures.append(f"no channel group under {role}")

    # cell mix, rows and compactness
    masters = facts["masters"]
    for unit, cells in sorted(units.items()):
        mix = CLUSTER_MIX if unit.startswith("c") else GROUP_MIX
        counts = {}
        for spare in cells:
            counts[spare["role"]] = counts.get(spare["role"], 0) + 1
            if spare["role"] in mix and spare["master"] != mix[spare["role"]][0]:
                failures.append(f"{spare['name']} is {spare['master']}, not {mix[spare['role']][0]}")
        wrong = [f"{role} {counts.get(role, 0)} of {count}" for role, (_, count) in mix.items()
                 if counts.get(role, 0) != count]
        wrong += [f"{role} {count} of 0" for role, count in counts.items() if role not in mix]
        if wrong:
            failures.append(f"{unit} holds {', '.join(wrong)}")
        width = sum(masters[master][0] * count for master, count in mix.values())
        centres = [box_centre(spare["box"]) for spare in cells]
        spread = max(math.dist(a, b) for a in centres for b in centres)
        if spread > width + 0.01:
            failures.append(f"{unit} spreads over {spread:.1f} um, wider than its {width:.2f} um of cells")
        rows = sorted({round(spare["box"][1], 2) for spare in cells})
        if len(rows) > 2 or (len(rows) == 2 and abs(rows[1] - rows[0] - row) > 0.01):
            failures.append(f"{unit} stands in {len(rows)} rows from {rows[0]:.2f} to {rows[-1]:.2f} um, "
                            f"not two adjacent ones")

    # ties and open outputs
    nets = facts["spare_nets"]
    untied, opened, crowded, strays, idle = [], [], [], [], []
    for spare in facts["spares"]:
        if "role" not in spare:
            continue
        role, unit, name = spare["role"], spare["unit"], spare["name"]
        outputs = [(pin, net) for pin, direction, net in spare["pins"] if direction == "OUTPUT"]
        if spare["used"]:
            pin, net = outputs[0] if outputs else next(((pin, net) for pin, _, net in spare["pins"]), ("", ""))
            others = [load for load in nets.get(net, {}).get("pins", []) if load[0] != name]
            if role in ("tielow", "tiehigh"):
                others = [load for load in others if (spare_parts(load[0]) or ("",))[0] != unit]
            if not others and not nets.get(net, {}).get("ports"):
                idle.append(f"{name}/{pin}")
            continue
        if role in ("tielow", "tiehigh"):
            level = role[3:]
            for pin, net in outputs:
                if not net:
                    continue
                if not re.fullmatch(rf"spare_{unit}_{level}_\d+", net):
                    strays.append(f"{net} of {name}")
                loads = [load for load in nets[net]["pins"] if load[0] != name]
                if len(loads) > TIE_FANOUT:
                    crowded.append(f"{name} with {len(loads)}")
                foreign = [load for load in loads if (spare_parts(load[0]) or ("",))[0] != unit]
                if foreign or nets[net]["ports"]:
                    strays.append(f"{net} of {name} reaching {foreign[0][0] if foreign else 'a port'}")
            continue
        for pin, direction, net in spare["pins"]:
            if direction == "OUTPUT" or role == "diode":
                if net:
                    opened.append(f"{name}/{pin} on {net}")
                continue
            if direction != "INPUT" or (role == "dff" and pin == "CLK"):
                continue
            level = tie_level(role, pin)
            drivers = [load for load in nets.get(net, {}).get("pins", []) if load[2] == "OUTPUT"]
            wanted = f"spare_{unit}_tie{level}_"
            if not net:
                untied.append(f"{name}/{pin} (no net)")
            elif len(drivers) != 1 or not drivers[0][0].startswith(wanted):
                untied.append(f"{name}/{pin} (on {net}, not a tie{level} cell of {unit})")
    if untied:
        failures.append(summary(untied, "unused spare inputs not tied to their own cluster's tie cells"))
    if opened:
        failures.append(summary(opened, "unused spare outputs or diode pins connected"))
    if crowded:
        failures.append(summary(crowded, f"spare tie cells drive more than {TIE_FANOUT} pins"))
    if strays:
        failures.append(summary(strays, "spare tie nets not named for their cluster or leaving it"))
    if idle:
        failures.append(summary(idle, "used spares drive nothing outside their cluster"))

    # dont_touch and placement status
    touched = [spare["name"] for spare in facts["spares"]
               if "role" in spare and not spare["used"] and spare["dont_touch"] != (spare["role"] != "dff")]
    if touched:
        failures.append(summary(touched, "spares whose dont_touch is wrong (set on every unused spare but the "
                                         "flip-flops)"))
    allowed = ("FIRM", "LOCKED", "PLACED") if placed_only else ("FIRM", "LOCKED")
    loose = [f"{spare['name']} {spare['status']}" for spare in facts["spares"] if spare["status"] not in allowed]
    if loose:
        failures.append(summary(loose, "spares not fixed" if not placed_only else "spares not placed"))

    # functional registers and their clocks
    functional = [register for register in facts["registers"] if not OFF_VOTE.match(register[0])]
    untraced = [register[0] for register in functional if register[3] not in DOMAINS]
    if untraced:
        failures.append(summary(untraced, "functional registers on no clock tree"))
    functional = [register for register in functional if register[3] in DOMAINS]

    # clock of each spare flip-flop
    flops = [spare for spare in facts["spares"] if spare.get("role") == "dff"]
    if unclocked := sorted(spare["name"] for spare in flops if spare["domain"] not in DOMAINS):
        failures.append(summary(unclocked, "spare flip-flops with their clock on no tree"))
    for unit, cells in sorted(groups.items()):
        macro = roles.get(unit[1:3])
        domain = facts["macro_clocks"].get(macro["name"]) if macro else None
        if domain not in DOMAINS:
            failures.append(f"{unit}: the clock of macro {unit[1:3]} is not known")
            continue
        for spare in cells:
            if spare.get("role") == "dff" and spare["domain"] in DOMAINS and spare["domain"] != domain:
                failures.append(f"{spare['name']} is on {spare['domain']}, its macro {unit[1:3]} on {domain}")
    votes = {}
    for unit, cells in sorted(clusters.items()):
        box = bounding_box([spare["box"] for spare in cells])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        counts = {}
        for name, x, y, domain in functional:
            if math.dist(centre, (x, y)) <= VOTE_RADIUS_UM:
                counts[domain] = counts.get(domain, 0) + 1
        if counts:
            winners = {domain for domain, count in counts.items() if count == max(counts.values())}
        elif functional:
            winners = {min(functional, key=lambda register: math.dist(centre, register[1:3]))[3]}
        else:
            winners = set()
        votes[unit] = (winners, counts)

    # A cluster's first flip-flop must take the vote (either clock of a tie). Its second may instead take a
    # clock whose far registers need it, which is accepted where it is the nearest unused spare flip-flop of
    # that clock to at least one of its registers.
    route = RouteDistance(core, [macro["box"] for macro in facts["macros"]])
    by_domain = {domain: [register for register in functional if register[3] == domain] for domain in DOMAINS}
    spare_flops = {domain: [spare for spare in flops if not spare["used"] and spare["domain"] == domain]
                   for domain in DOMAINS}

    for unit, cells in sorted(clusters.items()):
        winners, counts = votes[unit]
        tally = ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())) or "none within reach"
        for spare in sorted((spare for spare in cells if spare.get("role") == "dff"), key=lambda spare: spare["index"]):
            domain = spare["domain"]
            if domain not in DOMAINS or domain in winners:
                continue
            if spare["index"] == 0:
                failures.append(f"{spare['name']} is on {domain}, the vote of {unit} is "
                                f"{' or '.join(sorted(winners))} ({tally})")
                continue
            points = [register[1:3] for register in by_domain[domain]]
            others = [box_centre(other["box"]) for other in spare_flops[domain] if other is not spare]
            own = route.distances([box_centre(spare["box"])], points)
            rest = route.distances(others, points)
            if not (own < rest).any():
                failures.append(f"{spare['name']} is on {domain} against the vote of {unit} "
                                f"({tally}) and is the nearest spare flip-flop of no {domain} register")

    # cluster places
    macro_boxes = [macro["box"] for macro in facts["macros"]]
    bands = [[box[0], box[1] - band, box[2], box[1]] for box in macro_boxes]
    channels = []
    for side in ("west", "east"):
        column = sorted((box for box in macro_boxes if (box[0] - core[0] < core[2] - box[2]) == (side == "west")),
                        key=lambda box: -box[3])
        for upper, lower in zip(column, column[1:]):
            channels.append([upper[0], lower[3], upper[2], upper[1]])
    if not facts["occ_cells"]:
        failures.append("no OCC cells found, so the clusters' clearance from them cannot be checked")
    for unit, cells in sorted(clusters.items()):
        box = bounding_box([spare["box"] for spare in cells])
        reasons = []
        for macro, area in zip(macro_boxes, bands):
            halo = [macro[0] - keepout_x, macro[1] - keepout_y, macro[2] + keepout_x, macro[3] + keepout_y]
            if overlaps(box, halo):
                reasons.append("overlaps a macro or its halo")
            if overlaps(box, area):
                reasons.append("overlaps a capture band")
        if any(overlaps(box, channel) for channel in channels):
            reasons.append("overlaps a channel")
        near = min((box_gap(box, cell) for cell in facts["occ_cells"]), default=math.inf)
        if near < OCC_CLEARANCE_UM:
            reasons.append(f"lies {near:.1f} um from an OCC cell")
        if box[1] < core[1] + PORT_ROWS_UM - 0.01:
            reasons.append("enters the port register rows")
        if any(overlaps(box, spot) for spot in HOT_SPOTS):
            reasons.append("overlaps the hot spot")
        if reasons:
            failures.append(f"cluster {unit} at ({box[0]:.1f}, {box[1]:.1f}) {' and '.join(sorted(set(reasons)))}")

    # channel groups under their macros, along the channel
    along = {}
    for unit, cells in sorted(groups.items()):
        macro = roles.get(unit[1:3])
        if macro is None:
            failures.append(f"group {unit} names no macro of the floorplan")
            continue
        box = bounding_box([spare["box"] for spare in cells])
        floor = macro["box"][1] - band
        if box[0] < macro["box"][0] - 0.01 or box[2] > macro["box"][2] + 0.01 or box[3] > floor + 0.01 \
                or box[1] < floor - GROUP_ROWS * row - 0.01:
            failures.append(f"group {unit} at ({box[0]:.1f}, {box[1]:.1f}) is not in the {GROUP_ROWS} rows under "
                            f"the capture band of {unit[1:3]}")
        along.setdefault(unit[1:3], []).append(((box[0] + box[2]) / 2, unit))
    for role, spots in sorted(along.items()):
        spots.sort()
        for (west_x, west), (east_x, east) in zip(spots, spots[1:]):
            if east_x - west_x > GROUP_SPACING_UM:
                failures.append(f"groups {west} and {east} under {role} stand {east_x - west_x:.1f} um apart, "
                                f"over {GROUP_SPACING_UM:.0f}")

    # distances along a route
    sources = []
    for cells in units.values():
        unused = [spare["box"] for spare in cells if not spare["used"]]
        if unused:
            x0, y0, x1, y1 = bounding_box(unused)
            sources += [(x0, y0), (x1, y0), (x0, y1), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)]
    cells = facts["cells"]
    if not cells:
        failures.append("no placed standard cells, so the distance to the spares cannot be measured")
    if not functional:
        failures.append("no functional registers on a clock tree, so the distance to the spare flip-flops "
                        "cannot be measured")
    cover = route.distances(sources, [cell[1:3] for cell in cells])
    worst_cell = ("-", math.nan)
    if len(cover):
        index = int(np.argmax(cover))
        worst_cell = (cells[index][0], float(cover[index]))
        far = [f"{cells[index][0]} at {cover[index]:.1f} um" for index in np.argsort(-cover)
               if cover[index] > CELL_REACH_UM]
        if far:
            failures.append(summary(far, f"cells more than {CELL_REACH_UM:.0f} um from a spare cluster or group"))
    worst_register = ("-", "-", math.nan)
    far = []
    for domain in DOMAINS:
        registers = by_domain[domain]
        if not registers:
            continue
        if not spare_flops[domain]:
            failures.append(f"no unused spare flip-flop on {domain}")
            continue
        reach = route.distances([box_centre(spare["box"]) for spare in spare_flops[domain]],
                                [register[1:3] for register in registers])
        index = int(np.argmax(reach))
        if math.isnan(worst_register[2]) or reach[index] > worst_register[2]:
            worst_register = (registers[index][0], domain, float(reach[index]))
        far += [(float(reach[index]), f"{registers[index][0]} ({domain}) at {reach[index]:.1f} um")
                for index in np.flatnonzero(reach > FLOP_REACH_UM)]
    if far:
        what = f"registers more than {FLOP_REACH_UM:.0f} um from an unused spare flip-flop of their clock"
        failures.append(summary([text for _, text in sorted(far, reverse=True)], what))

    # report
    by_role = {}
    area = 0.0
    for spare in facts["spares"]:
        by_role[spare.get("role", "?")] = by_role.get(spare.get("role", "?"), 0) + 1
        width, height = masters.get(spare["master"], (0.0, 0.0))
        area += width * height
    mix_order = list(CLUSTER_MIX) + sorted(set(by_role) - set(CLUSTER_MIX))
    report.append(f"spares: {len(clusters)} clusters, {len(groups)} groups, {len(facts['spares'])} cells, "
                  f"{area:.1f} um2, {len(used & names)} used")
    report.append("spare cells: " + ", ".join(f"{role} {by_role[role]}" for role in mix_order if role in by_role))
    report.append("spare flip-flops: " + ", ".join(
        f"{domain} {sum(1 for spare in flops if spare['domain'] == domain)}" for domain in DOMAINS))
    reach = f"{worst_cell[1]:.1f} um, {worst_cell[0]}" if math.isfinite(worst_cell[1]) else "none in reach"
    report.append(f"farthest cell from a cluster or group: {reach} (limit {CELL_REACH_UM:.0f})")
    reach = f"{worst_register[2]:.1f} um, {worst_register[0]} on {worst_register[1]}" \
        if math.isfinite(worst_register[2]) else "none in reach"
    report.append(f"farthest register from a spare flip-flop of its clock: {reach} (limit {FLOP_REACH_UM:.0f})")
    return failures, report


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--facts", help="facts written by an earlier --odb run")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/xpc.limits.toml"))
    parser.add_argument("--used", default=str(ROOT / "flow/spares_used.txt"), help="list of used spares")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not yet legalized, so spares may still be PLACED")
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
    if Path(arguments.used).is_file():
        spare_failures, report = check_spares(facts, settings, read_used(arguments.used), arguments.global_placement)
    else:
        spare_failures, report = [f"no list of used spares at {arguments.used}"], []
    failures += spare_failures
    core = facts["core"]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%, "
          f"{len(facts['macros'])} macros, {len(facts['pins'])} pins, {facts['flops']['scan']} scan cells")
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
