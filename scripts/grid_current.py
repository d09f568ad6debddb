import argparse
import bisect
import csv
import os
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(prog="openroad -python -no_init scripts/grid_current.py")
parser.add_argument("--odb", type=Path, required=True)
parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder, with ir/ and power/")
parser.add_argument("--lef", type=Path,
                    default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=1.08, help="volts that the power is divided by")
parser.add_argument("--derate", type=float, default=0.5, help="share of the kit's 105 C limits allowed at 125 C")
parser.add_argument("--out", type=Path)
args = parser.parse_args()

# the kit's densities hold only for wires wider than this
NARROWEST_UM = 0.36
BUCKET = 10.0
STACK = [("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5"), ("Metal5", "TopMetal1")]


def fail(message):
    print(f"grid current FAIL: {message}")
    raise SystemExit(1)


ir = args.signoff / "ir"
instances = args.signoff / "power" / "instances.tsv"
for path in [args.odb, args.lef, instances, *[ir / f"{net}.{kind}" for net in args.nets for kind in ("current.csv", "log")]]:
    if not path.is_file():
        fail(f"missing {path}")

# dc limits, mA/um for wires and mA a cut for vias
limits = {}
layer = None
for line in args.lef.read_text().splitlines():
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
        limits[layer] = float(words[2])
if not limits:
    fail(f"no DCCURRENTDENSITY in {args.lef}")

# the solver's supply, which a ground net's log gives as 0 V
solved = []
for name in args.nets:
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", (ir / f"{name}.log").read_text())
    if not found:
        fail(f"no supply voltage in {ir / (name + '.log')}")
    solved.append(float(found.group(1)))
if max(solved) <= 0:
    fail("no net was solved at a supply above 0 V")
scale = max(solved) / args.supply

watts = {}
with open(instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        try:
            watts[row["instance"]] = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable row in {instances}: {row}")

db = odb.read_db(odb.dbDatabase.create(), str(args.odb))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def buckets(x0, y0, x1, y1):
    for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            yield i, j


def containing(index, key, x, y):
    return [item for item in index.get((key, int(x // BUCKET), int(y // BUCKET)), [])
            if item[0] <= x <= item[2] and item[1] <= y <= item[3]]


# the solver snaps some via nodes to a neighbouring node, so a via is also taken from a few um away
def nearest(index, key, x, y, reach=5.0):
    best, distance = None, reach
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            for item in index.get((key, int(x // BUCKET) + i, int(y // BUCKET) + j), []):
                away = max(item[0] - x, x - item[2], 0.0) + max(item[1] - y, y - item[3], 0.0)
                if away <= distance:
                    best, distance = item, away
    return [best] if best else []


rows = []
errors = []
notes = []


def judge(name, key, source, shape, size, milliamps, load, x, y):
    if key not in limits:
        errors.append(f"{name}: no DC limit for {key} in {args.lef}")
        return
    allowed = limits[key] * args.derate
    rows.append({
        "net": name, "layer": key, "source": source, "shape": shape, "size": size, "worst_ma": f"{milliamps:.4f}",
        "load": f"{load:.4f}", "unit": "mA/cut" if "cuts" in size else "mA/um", "kit_limit": f"{limits[key]:g}",
        "limit": f"{allowed:g}", "use_pct": f"{100 * load / allowed:.1f}", "at": f"({x:.2f}, {y:.2f})",
        "result": "pass" if load <= allowed else "over",
    })


for name in args.nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {args.odb}")

    # wires and via arrays of the grid, and the macros' own supply pins
    wires = {}
    vias = {}
    rails = {}
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if box.isVia():
                via = box.getBlockVia()
                if via is None:
                    errors.append(f"{name}: tech via {box.getTechVia().getName()} has no cut count")
                    continue
                params = via.getViaParams()
                item = (x0, y0, x1, y1, params.getNumCutRows() * params.getNumCutCols(), via.getName(),
                        params.getCutLayer().getName())
                key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                for bucket in buckets(x0, y0, x1, y1):
                    vias.setdefault((key, *bucket), []).append(item)
                continue
            item = (x0, y0, x1, y1, min(x1 - x0, y1 - y0), "grid")
            for bucket in buckets(x0, y0, x1, y1):
                wires.setdefault((box.getTechLayer().getName(), *bucket), []).append(item)
            if box.getTechLayer().getName() == "Metal1":
                rails[(box.yMin() + box.yMax()) // 2] = y1 - y0
            elif box.getTechLayer().getName() == "TopMetal1":
                straps.append((x0 + x1) / 2)
    straps.sort()
    cells = {}
    for iterm in net.getITerms():
        macro = iterm.getInst().getMaster().isBlock()
        for pin_layer, rect in iterm.getGeometries():
            x0, y0, x1, y1 = (value / dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            owner = f"{iterm.getInst().getMaster().getName()} {iterm.getMTerm().getName()}"
            item = (x0, y0, x1, y1, min(x1 - x0, y1 - y0), owner)
            for bucket in buckets(x0, y0, x1, y1):
                (wires if macro else cells).setdefault((pin_layer.getName(), *bucket), []).append(item)

    # worst load of each layer in the solver's currents
    worst = {}
    unmatched = 0
    into_cells = 0
    with open(ir / f"{name}.current.csv") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if len(header) != 7 or header[-1] != "Current":
            fail(f"unexpected header in {name}.current.csv: {header}")
        for record in reader:
            try:
                layer0, layer1 = record[0], record[3]
                x0, y0, x1, y1, amps = map(float, record[1:3] + record[4:7])
            except (ValueError, IndexError):
                fail(f"unreadable line in {name}.current.csv: {record}")
            milliamps = abs(amps) * 1e3 * scale
            if layer0 == layer1:
                found = containing(wires, layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                if not found:
                    # the solver joins each cell's own supply pin to the rail, which is the library's concern
                    if containing(cells, layer0, x0, y0) or containing(cells, layer0, x1, y1):
                        into_cells += 1
                    else:
                        unmatched += 1
                    continue
                shape = min(found, key=lambda item: item[4])
                width = shape[4]
                if width < NARROWEST_UM:
                    errors.append(f"{name}: {width:.2f} um wide {layer0} at ({x0}, {y0}) is narrower than the "
                                  f"kit's density rule covers")
                key, load, size, where = (layer0, ""), milliamps / width, f"{width:.2f} um", shape[5]
            else:
                found = containing(vias, (layer0, layer1), x1, y1) or containing(vias, (layer0, layer1), x0, y0) \
                    or nearest(vias, (layer0, layer1), (x0 + x1) / 2, (y0 + y1) / 2)
                if not found:
                    unmatched += 1
                    continue
                shape = min(found, key=lambda item: item[4])
                key, load, size, where = (shape[6], shape[5]), milliamps / shape[4], f"{shape[4]} cuts", shape[5]
            if key not in worst or load > worst[key][0]:
                worst[key] = (load, milliamps, size, where, x1, y1)
    if unmatched:
        errors.append(f"{name}: {unmatched} segments lie on no grid shape or via")
    notes.append(f"{name}: {into_cells} segments into cells' own supply pins left out")
    for (key, _), (load, milliamps, size, where, x, y) in sorted(worst.items()):
        judge(name, key, "solver", where, size, milliamps, load, x, y)

    # bound from the cells' power: a rail between two straps carries at most what its cells draw, and a
    # stack at most what the rail draws on both sides of it
    if not rails or len(straps) < 2:
        errors.append(f"{name}: no Metal1 rails or fewer than two TopMetal1 straps")
        continue
    spans = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        power = watts.get(inst.getName().replace("\\", ""))
        if not power:
            continue
        box = inst.getBBox()
        for edge in (box.yMin(), box.yMax()):
            if edge in rails:
                span = (edge, bisect.bisect(straps, (box.xMin() + box.xMax()) / 2 / dbu))
                spans[span] = spans.get(span, 0.0) + power * 1e3 / args.supply
    if not spans:
        errors.append(f"{name}: no cell with power sits on a rail")
        continue
    (edge, index), milliamps = max(spans.items(), key=lambda item: item[1])
    width = rails[edge]
    x = straps[min(index, len(straps) - 1)]
    judge(name, "Metal1", "cells", "rail between straps", f"{width:.2f} um", milliamps, milliamps / width, x, edge / dbu)
    (edge, index), milliamps = max(((span, load + spans.get((span[0], span[1] + 1), 0.0))
                                    for span, load in spans.items() if span[1] < len(straps)),
                                   key=lambda item: item[1])
    x, y = straps[index], edge / dbu
    for pair in STACK:
        found = containing(vias, pair, x, y)
        if not found:
            errors.append(f"{name}: no {pair[0]}-{pair[1]} via in the stack at ({x:.2f}, {y:.2f})")
            continue
        cuts, via, cut_layer = found[0][4:7]
        judge(name, cut_layer, "cells", via, f"{cuts} cuts", milliamps, milliamps / cuts, x, y)

columns = ["net", "layer", "source", "shape", "size", "worst_ma", "load", "unit", "kit_limit", "limit", "use_pct", "at",
           "result"]
lines = [f"{args.odb.name}, currents at {args.supply:g} V (solver's scaled from {max(solved):g} V), "
         f"limits {args.derate:g} of the kit's", "\t".join(columns)]
lines += ["\t".join(row[column] for column in columns) for row in rows]
lines += notes
lines += [f"ERROR {error}" for error in errors]
over = [row for row in rows if row["result"] != "pass"]
verdict = "FAIL" if over or errors or not rows else "PASS"
lines.append(f"grid current {verdict}: {len(over)} over, {len(errors)} errors")
text = "\n".join(lines) + "\n"
if args.out:
    args.out.write_text(text)
print(text, end="")
sys.stdout.flush()
if verdict != "PASS":
    raise SystemExit(1)
