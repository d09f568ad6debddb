# run as: openroad -python scripts/handoff/compare_lef.py with XPC_ODB, XPC_LEF, XPC_TECH_LEF and XPC_CELL_LEF set
import os

import odb

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def fail(message):
    print(f"LEF FAIL {message}")


def shapes(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["XPC_TECH_LEF"])
odb.read_lef(abstract, os.environ["XPC_CELL_LEF"])
library = odb.read_lef(abstract, os.environ["XPC_LEF"])
master = library.findMaster("xpc") if library else None
if master is None:
    fail("no macro xpc")
    raise SystemExit(1)

final = odb.read_db(odb.dbDatabase.create(), os.environ["XPC_ODB"])
block = final.getChip().getBlock()
die = block.getDieArea()

# size, origin and site
if (die.xMin(), die.yMin()) != (0, 0) or (master.getWidth(), master.getHeight()) != (die.xMax(), die.yMax()):
    fail(f"size {master.getWidth()} by {master.getHeight()} against the die {die.xMax()} by {die.yMax()}")
site = block.getRows()[0].getSite().getName()
if master.getSite() is None or master.getSite().getName() != site:
    fail(f"site is not {site}")
print(f"LEF SIZE {master.getWidth() / 1000} by {master.getHeight() / 1000} um, site {site}")

# every pin, with its direction, use and shapes
pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
for name in sorted(set(ports) - set(pins)):
    fail(f"pin {name} missing")
for name in sorted(set(pins) - set(ports)):
    fail(f"pin {name} not in the database")
moved = 0
for name in sorted(set(pins) & set(ports)):
    mterm = pins[name]
    bterm = ports[name]
    if (mterm.getIoType(), mterm.getSigType()) != (bterm.getIoType(), bterm.getSigType()):
        fail(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()}, the port {bterm.getIoType()} {bterm.getSigType()}")
    drawn = shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    placed = shapes(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    if drawn != placed:
        moved += 1
        fail(f"pin {name} at {drawn[:2]} against the database's {placed[:2]}")
    if bterm.getSigType() == "SIGNAL":
        model = mterm.getDefaultAntennaModel()
        gate = sum(area for area, _layer in model.getGateArea()) if model else 0.0
        diffusion = sum(area for area, _layer in mterm.getDiffArea())
        if gate <= 0 and diffusion <= 0:
            fail(f"pin {name} has no antenna area")
    elif {shape[0] for shape in drawn} != {SUPPLY_LAYER}:
        fail(f"supply pin {name} not on {SUPPLY_LAYER} alone")
print(f"LEF PINS {len(set(pins) & set(ports))} compared, {moved} differ")

# obstruction on the signal layers only, clear of the pins
obstruction = shapes(master.getObstructions())
layers = sorted({shape[0] for shape in obstruction})
if layers != OBSTRUCTED:
    fail(f"obstruction on {layers}, not on {OBSTRUCTED}")
for name, mterm in pins.items():
    for layer, left, bottom, right, top in shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry()):
        for other, x0, y0, x1, y1 in obstruction:
            if other == layer and x0 < right and left < x1 and y0 < top and bottom < y1:
                fail(f"pin {name} lies under the obstruction on {layer}")
                break
print(f"LEF OBS {' '.join(layers)}")
