import argparse
import importlib.util
import json
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["edit", "route", "splice"])
parser.add_argument("--odb")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--wires")
parser.add_argument("--used", help="list of used spares, which must name the mapped ones")
parser.add_argument("--map", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "undefined_map.py"))
parser.add_argument("--out")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

spec = importlib.util.spec_from_file_location("undefined_map", args.map)
plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(plan)

tech = Tech()
design = Design(tech)
report = open(args.report, "w")


def fail(message):
    print(f"UNDEFINED ECO FAIL {message}")
    report.write(f"FAIL {message}\n")
    report.close()
    sys.exit(1)


def say(message):
    print(message)
    report.write(message + "\n")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def edit():
    design.readDb(args.odb)
    block = design.getBlock()
    # tapped nets, checked against release 1.3's netlist
    taps = {}
    for role, (name, inst_name, cell, function) in plan.TAPS.items():
        net = block.findNet(name)
        if net is None:
            fail(f"tap {role}: no net {name}")
        source = driver(net)
        if source is None or source.getInst().getName() != inst_name or source.getInst().getMaster().getName() != cell:
            fail(f"tap {role}: {name} is not driven by {cell} {inst_name}")
        taps[role] = net

    # loads gained and lost by each tapped net
    gained = {role: 0 for role in taps}
    for _, _, pins in plan.SPARES:
        for pin, role in pins.items():
            if role in gained:
                gained[role] += 1
    lost = {role: 0 for role in taps}
    lost["ring_out_next6"] = 1
    lost["chain_before"] = 1

    say("loads of the tapped nets on release 1.3's final database")
    say(f"{'role':18} {'net':32} {'before':>6} {'after':>6}  function")
    over = []
    for role, net in taps.items():
        before = len(loads(net))
        after = before + gained[role] - lost[role]
        say(f"{role:18} {net.getName():32} {before:6} {after:6}  {plan.TAPS[role][3]}")
        if after > plan.MAX_FANOUT:
            over.append(f"{net.getName()} ({after})")
    if over:
        fail(f"tapped nets over the fanout limit of {plan.MAX_FANOUT}: {', '.join(over)}")

    # spares: free, of the planned type, outputs open and inputs on their own cluster's ties
    spares = []
    ties = {}
    for name, cell, pins in plan.SPARES:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != cell:
            fail(f"spare {name} is not a {cell}")
        cluster = name.split("_")[1]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                if net is not None:
                    fail(f"spare {name}/{iterm.getMTerm().getName()} already drives {net.getName()}")
            elif iterm.getMTerm().getName() != "CLK":
                if net is None or not net.getName().startswith(f"spare_{cluster}_"):
                    fail(f"spare {name}/{iterm.getMTerm().getName()} is not on its cluster's tie")
                ties[net.getName()] = net
        spares.append((inst, pins))

    if args.used:
        listed = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
        mapped = {inst.getName() for inst, _ in spares}
        if listed != mapped:
            fail(f"{args.used} differs from the mapping: {sorted(listed ^ mapped)}")

    changed = {net.getName(): net for net in taps.values()}
    changed.update(ties)

    # the netlist change
    for net in ties.values():
        net.setDoNotTouch(False)
    for inst, _ in spares:
        inst.setDoNotTouch(False)

    new_nets = {}
    for role, name in plan.NETS.items():
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        new_nets[role] = odb.dbNet_create(block, name)
        changed[name] = new_nets[role]


    def net_of(role):
        return taps[role] if role in taps else new_nets[role]


    say("\npins joined")
    for inst, pins in spares:
        for pin, role in pins.items():
            iterm = inst.findITerm(pin)
            old = iterm.getNet()
            if old is not None:
                iterm.disconnect()
            iterm.connect(net_of(role))
            say(f"{inst.getName()}/{pin} -> {net_of(role).getName()}" + (f" (was {old.getName()})" if old else ""))
    for inst_name, pin, role in plan.MOVES:
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net_of(role))
        say(f"{inst_name}/{pin} -> {net_of(role).getName()} (was {old.getName()})")

    sticky = block.findInst(next(name for name, cell, _ in plan.SPARES if cell.startswith("sg13g2_sdf")))
    clock = sticky.findITerm("CLK").getNet()
    say(f"\n{sticky.getName()} is clocked by {clock.getName()}")


    for net in changed.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    with open(args.nets, "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")
    say(f"{len(changed)} changed nets written to {args.nets}")
    design.writeDb(args.out)
    odb.write_def(block, os.path.splitext(args.out)[0] + ".def")


# the wire's patches, which the path iterator leaves out, each relative to the point before it
def wire_patches(wire):
    corners = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    layer, x, y = None, 0, 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = corners.pop(0)
            dx1, dy1, dx2, dy2 = [wire.getData(index + k) for k in range(4)]
            found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))


# The route runs on a database read from the DEF, because the router's update of the pin access points
# crashes on one read from the final database. Every unchanged net is held: its shapes stand as special
# wiring while the changed nets are routed, since the router otherwise moves neighbours and clock trunks.
def route():
    for lef in args.lef:
        design.evalTclString(f"read_lef {lef}")
    design.evalTclString(f"read_def {args.def_file}")
    block = design.getBlock()
    changed = {name.strip() for name in open(args.nets) if name.strip()}
    held = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in changed or net.isSpecial():
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        x, y = shape.getViaXY()
                        via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                    else:
                        box = shape.getBox()
                        odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                          "NONE")
            for layer, x1, y1, x2, y2 in wire_patches(wire):
                odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
            odb.dbWire_destroy(wire)
        # The router takes the pins of a special net for free metal, so they are held as its wiring too.
        for iterm in net.getITerms():
            for layer, box in iterm.getGeometries():
                odb.dbSBox_create(swire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        net.setSpecial()
        held += 1
    say(f"{held} nets held, {len(changed)} nets routed")

    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
    design.evalTclString("global_route -verbose")
    drc = os.path.splitext(args.report)[0] + "_drc.rpt"
    design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1")

    violations = sum(1 for line in open(drc) if line.startswith("violation type")) if os.path.exists(drc) else 0
    say(f"routing violations: {violations}")
    if violations:
        fail(f"{violations} routing violations, listed in {drc}")

    # each changed net's wiring as the decoder reads it
    wires = {}
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        steps = []
        wire = net.getWire()
        # the decoder returns no patch corners here, so they are read from the raw wire: each patch is an
        # opcode 14 and three operands
        patches = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                steps.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
            elif op == odb.dbWireDecoder.JUNCTION:
                steps.append(["junction", decoder.getJunctionValue(), decoder.getWireType()])
            elif op == odb.dbWireDecoder.POINT:
                steps.append(["point", decoder.getJunctionId(), *decoder.getPoint()])
            elif op == odb.dbWireDecoder.POINT_EXT:
                steps.append(["point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()])
            elif op == odb.dbWireDecoder.TECH_VIA:
                steps.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()])
            elif op == odb.dbWireDecoder.VIA:
                steps.append(["via", decoder.getJunctionId(), decoder.getVia().getName()])
            elif op == odb.dbWireDecoder.RECT:
                index = patches.pop(0)
                steps.append(["rect", *[wire.getData(index + k) for k in range(4)]])
            elif op == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
            elif op == odb.dbWireDecoder.BTERM:
                steps.append(["bterm", decoder.getBTerm().getName()])
            elif op == odb.dbWireDecoder.RULE:
                fail(f"{name}: a non-default rule in the new wiring")
            else:
                fail(f"{name}: wire opcode {op} not handled")
        wires[name] = steps
    json.dump(wires, open(args.wires, "w"), indent=0)
    say(f"wiring of {len(wires)} nets written to {args.wires}")


# the new wiring into the edited final database, where every held net keeps its own wire object
def splice():
    design.readDb(args.odb)
    block = design.getBlock()
    db_tech = block.getTech() if hasattr(block, "getTech") else design.getDb().getTech()
    wires = json.load(open(args.wires))
    changed = [name.strip() for name in open(args.nets) if name.strip()]
    for name in changed:
        net = block.findNet(name)
        if net is None:
            fail(f"no changed net {name} in the edited database")
        if net.getWire() is not None:
            fail(f"{name} still has wiring in the edited database")
        if name not in wires:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"{name} was not routed")
            continue
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}
        for step in wires[name]:
            kind = step[0]
            if kind == "path":
                encoder.newPath(db_tech.findLayer(step[1]), step[2])
            elif kind == "junction":
                encoder.newPath(junctions[step[1]], step[2])
            elif kind == "point":
                junctions[step[1]] = encoder.addPoint(step[2], step[3])
            elif kind == "point_ext":
                junctions[step[1]] = encoder.addPoint(step[2], step[3], step[4])
            elif kind == "tech_via":
                junctions[step[1]] = encoder.addTechVia(db_tech.findVia(step[2]))
            elif kind == "via":
                via = block.findVia(step[2])
                if via is None:
                    fail(f"{name}: block via {step[2]} is not in the edited database")
                junctions[step[1]] = encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*step[1:])
            elif kind == "iterm":
                encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
            elif kind == "bterm":
                encoder.addBTerm(block.findBTerm(step[1]))
        encoder.end()
    say(f"wiring of {len(wires)} changed nets spliced in")
    design.writeDb(args.out)


{"edit": edit, "route": route, "splice": splice}[args.step]()
report.close()
