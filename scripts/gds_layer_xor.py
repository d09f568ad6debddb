"""Layers of two GDS files of the block that differ, by an XOR of each layer's shapes.

The cells below the top must be equal in both files and placed alike, so only the top cell's own shapes (the
routing, the grid and the pins) and its vias are compared layer by layer. Written for a metal-only change, whose
masks are the layers that differ.
"""
import argparse
import sys

import klayout.db as kdb

NAMES = {
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3",
    (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2", (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def cell_summary(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            counts[layer_name(layout.get_info(index))] = (shapes.size(), cell.bbox_per_layer(index).to_s())
    return counts


def is_via(layout, inst):
    return layout.cell(inst.cell_index).name.startswith("VIA_")


def wiring(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                              if cell.name.startswith("VIA_")])
    return kdb.Region(shapes)


def placements(layout, top):
    rows = []
    for inst in top.each_inst():
        if is_via(layout, inst):
            continue
        rows.append((layout.cell(inst.cell_index).name, inst.cplx_trans.to_s(), inst.na, inst.nb))
    return sorted(rows)


parser = argparse.ArgumentParser()
parser.add_argument("before", help="GDS of the release that the change starts from")
parser.add_argument("after", help="GDS of the changed release")
parser.add_argument("--top", default="xpc")
parser.add_argument("--out", help="reStructuredText table of the layers that differ")
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = kdb.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        sys.exit(f"GDS XOR FAIL {path} has no cell {args.top}")
    layouts.append(layout)
before, after = layouts
top_before, top_after = before.cell(args.top), after.cell(args.top)

failures = []
if before.dbu != after.dbu:
    failures.append(f"database units differ: {before.dbu} and {after.dbu}")
cells_before = {cell.name for cell in before.each_cell() if cell.name != args.top}
cells_after = {cell.name for cell in after.each_cell() if cell.name != args.top}
if cells_before != cells_after:
    failures.append(f"cells differ: {sorted(cells_before ^ cells_after)[:5]}")
for name in sorted(cells_before & cells_after):
    if cell_summary(before, before.cell(name)) != cell_summary(after, after.cell(name)):
        failures.append(f"cell {name} differs")
if placements(before, top_before) != placements(after, top_after):
    failures.append("the top cell's placements differ")

infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info
rows = []
for key in sorted(infos):
    info = infos[key]
    regions = []
    for layout, top in ((before, top_before), (after, top_after)):
        index = layout.find_layer(info)
        regions.append(wiring(layout, top, index) if index is not None else kdb.Region())
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        area = difference.area() * before.dbu * before.dbu
        rows.append((layer_name(info), f"{info.layer}/{info.datatype}", regions[0].count(), regions[1].count(),
                     difference.count(), area))

for failure in failures:
    print(f"GDS XOR FAIL {failure}")
print(f"{'layer':12} {'gds':8} {'before':>9} {'after':>9} {'xor':>6} {'xor um2':>9}")
for name, number, count_before, count_after, count_xor, area in rows:
    print(f"{name:12} {number:8} {count_before:9} {count_after:9} {count_xor:6} {area:9.2f}")
print(f"{len(rows)} layers differ" + ("" if rows else ": none"))
if args.out:
    with open(args.out, "w") as out:
        out.write(".. list-table:: Layers that differ, by an XOR of the top cell's wiring and vias\n   :header-rows: 1\n\n")
        out.write("   * - layer\n     - GDS\n     - shapes before\n     - shapes after\n     - XOR polygons\n"
                  "     - XOR area (um2)\n")
        for name, number, count_before, count_after, count_xor, area in rows:
            out.write(f"   * - {name}\n     - {number}\n     - {count_before}\n     - {count_after}\n"
                      f"     - {count_xor}\n     - {area:.2f}\n")
sys.exit(1 if failures else 0)
