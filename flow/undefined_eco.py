import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import undefined_map as plan

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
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

sticky = block.findInst(plan.SPARES[7][0])
clock = sticky.findITerm("CLK").getNet()
say(f"\n{sticky.getName()} is clocked by {clock.getName()}")

# Every unchanged net is held: its wire is set aside and its shapes stand as special wiring while the
# changed nets are routed, because the router otherwise moves neighbours and clock trunks.
for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()

held = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed or net.isSpecial():
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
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
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    # the router reads every stored guide and stops at one of a net that it does not route
    net.clearGuides()
    net.setSpecial()
    wire.detach()
    held.append((net, wire))
say(f"\n{len(held)} nets held, {len(changed)} nets routed")

design.evalTclString(f"set_thread_count {args.threads}")
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString("global_route -verbose")
drc = os.path.splitext(args.report)[0] + "_drc.rpt"
design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1")

# the held wiring back as it was
for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)

unrouted = [name for name, net in changed.items() if net.getWire() is None and len(net.getITerms()) > 1]
if unrouted:
    fail(f"changed nets left without wiring: {', '.join(sorted(unrouted))}")
violations = sum(1 for line in open(drc) if line.startswith("violation type")) if os.path.exists(drc) else 0
say(f"routing violations: {violations}")
if violations:
    fail(f"{violations} routing violations, listed in {drc}")

with open(args.nets, "w") as out:
    for name in sorted(changed):
        out.write(name + "\n")
say(f"{len(changed)} changed nets written to {args.nets}")
design.writeDb(args.out)
report.close()
