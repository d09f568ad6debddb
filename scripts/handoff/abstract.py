# run as: openroad -python scripts/handoff/abstract.py with XPC_ODB and XPC_LEF set
import os
import tempfile

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["XPC_ODB"])
block = design.getBlock()

scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

with tempfile.TemporaryDirectory() as folder:
    stock = os.path.join(folder, "stock.lef")
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {stock}")
    lines = open(stock).read().splitlines()


def area_sum(pairs):
    return sum(area for area, _layer in pairs)


# write_abstract_lef gives no antenna areas, so each signal pin gets the gate and diffusion area that
# its net reaches inside the block (diodes included)
antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += area_sum(model.getGateArea())
        diffusion += area_sum(mterm.getDiffArea())
    antenna[bterm.getName()] = (gate, diffusion)

# The stock obstruction covers the whole layer, pins too, and the top's router then finds no access to
# them. Each pin is cut out of it, widened by one track.
holes = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            pitch = layer.getPitch()
            holes.setdefault(layer.getName(), []).append(
                (max(box.xMin() - pitch, 0), max(box.yMin() - pitch, 0),
                 min(box.xMax() + pitch, die.xMax()), min(box.yMax() + pitch, die.yMax())))


def cover(cutouts):
    """The die without the cutouts, as rectangles, by vertical slabs between their edges."""
    edges = sorted({0, die.xMax()} | {x for cutout in cutouts for x in (cutout[0], cutout[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((cutout[1], cutout[3]) for cutout in cutouts if cutout[0] <= left and cutout[2] >= right)
        free = []
        bottom = 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < die.yMax():
            free.append((bottom, die.yMax()))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def um(value):
    return f"{value / scale:g}"


# the supply pins' layer carries no other shape, so it gets no obstruction
supply_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())

site = block.getRows()[0].getSite().getName()
output = []
pin = None
obstructed = []
in_obstruction = False
for line in lines:
    words = line.split()
    if in_obstruction:
        if words[:1] == ["LAYER"]:
            obstructed.append(words[1])
        if words[:1] == ["END"]:
            in_obstruction = False
            output.append("  OBS")
            for layer in obstructed:
                if layer in supply_layers:
                    continue
                output.append(f"    LAYER {layer} ;")
                for left, bottom, right, top in cover(holes.get(layer, [])):
                    output.append(f"      RECT {um(left)} {um(bottom)} {um(right)} {um(top)} ;")
            output.append("  END")
        continue
    if words[:1] == ["OBS"]:
        in_obstruction = True
        continue
    if words[:1] == ["SIZE"]:
        output.append("  ORIGIN 0 0 ;")
        output.append(line)
        output.append(f"  SITE {site} ;")
        continue
    if words[:1] == ["PIN"]:
        pin = words[1]
    output.append(line)
    if words == ["USE", "SIGNAL", ";"] and pin in antenna:
        gate, diffusion = antenna[pin]
        if gate > 0:
            output.append("    ANTENNAMODEL OXIDE1 ;")
            output.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")

if not obstructed or not any(line.startswith("  SITE") for line in output):
    raise SystemExit("write_abstract_lef gave no SIZE or no OBS")
open(os.environ["XPC_LEF"], "w").write("\n".join(output) + "\n")
