# Scratch session of the ECO route, run by flow/eco_route.tcl with openroad -python

import os
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ["ECO_ROUTE_DIR"]
threads = os.environ.get("NUM_CORES", "4")
started = time.time()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco_route_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set eco_route_message')}")
    return design.evalTclString("set eco_route_message")


def report(text):
    print(f"eco_route: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    # The scratch database is kept for a look at what blocked the route.
    if "design" in globals():
        design.evalTclString(f"write_db {work}/eco_route_failed.odb")
    with open(f"{work}/eco_route.status", "w") as status:
        status.write("FAIL\n")
    print(f"eco_route: FAIL {text}", flush=True)
    sys.exit(1)


# Design from the patched DEF
# The DEF is read rather than the ECO's database: sign-off's closing notes (ECOs) found that the detailed router
# crashed on nets made special in a database read from .odb.
tech = Tech()
for lef in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{work}/eco_route.def")
block = design.getBlock()
tcl(f"set_thread_count {threads}")

with open(f"{work}/eco_route_nets.txt") as listing:
    changed = [line.strip() for line in listing if line.strip()]
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} changed nets are not in the DEF, the first {missing[0]}")
changed_set = set(changed)
report(f"read the DEF, {len(changed)} nets to route")

# Held nets as special wires
# Every shape of the stored wire becomes a special box of the same size: segments as dbWire computes them, so
# with the rule's width and the stored extensions, vias at their origin, and the patches (RECT), which the path
# iterator leaves out. Each box is a stripe, because the router reads a box of shape type NONE as a centre line
# with half the width added at both ends. The non-default rule is taken off, since the router would read the
# wires back against its spacing. The new wires keep the kit's spacing from them, as sign-off checks it.
OPCODE_MASK = 0x1F
WOP_RECT = 14
points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
               odb.dbWireDecoder.VWIRE)


# The decoder hands out a patch's offsets only through reference arguments, which the Python binding cannot
# pass, so they are read from the raw operands, in the order in which the decoder meets the patches.
def patches(wire):
    return [tuple(wire.getData(index + offset) for offset in range(4)) for index in range(wire.length())
            if wire.getOpcode(index) & OPCODE_MASK == WOP_RECT]


def hold_net(net, shape, decoder):
    wire = net.getWire()
    net.setNonDefaultRule(None)
    net.setSpecial()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    boxes = 0
    rects = None
    has_point = False
    x = y = 0
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in path_starts:
            has_point = False
        elif opcode in points:
            x, y = decoder.getPoint()[:2]
            if has_point:
                wire.getShape(decoder.getJunctionId(), shape)
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "STRIPE")
                boxes += 1
            has_point = True
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            wire.getShape(decoder.getJunctionId(), shape)
            origin = via.getBBox()
            odb.dbSBox_create(swire, via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin(), "NONE")
            boxes += 1
        elif opcode == odb.dbWireDecoder.RECT:
            if rects is None:
                rects = patches(wire)
            dx1, dy1, dx2, dy2 = rects.pop(0)
            odb.dbSBox_create(swire, decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2, "STRIPE")
            boxes += 1
    odb.dbWire_destroy(wire)
    return boxes


shape = odb.dbShape()
decoder = odb.dbWireDecoder()
held = 0
boxes = 0
for net in block.getNets():
    if net.getName() in changed_set or net.isSpecial():
        continue
    boxes += hold_net(net, shape, decoder)
    held += 1
report(f"held {held} nets as {boxes} special boxes")

# Guides of the changed nets
# The guides come from the ECO's incremental global route, which saw the whole block. Only the changed nets'
# guides are read, since the others are special now.
guides = []
with open(f"{work}/eco_route_all.guide") as source:
    keep = False
    for line in source:
        text = line.strip()
        if not keep and text and text != "(" and " " not in text:
            keep = text in changed_set
            name_line = line
            continue
        if keep:
            if text == "(":
                guides.append(name_line)
            guides.append(line)
            if text == ")":
                keep = False
with open(f"{work}/eco_route.guide", "w") as target:
    target.writelines(guides)
tcl(f"read_guides {work}/eco_route.guide")

# Detailed route of the changed nets
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
# The changed nets are few, so a route that has not converged within a dozen passes will not, and its stubborn
# passes each take minutes on a block of this size.
passes = os.environ.get("ECO_ROUTE_PASSES", "12")
route_args = f"-output_drc {work}/eco_route_drc.rpt -verbose 1 -droute_end_iter {passes}"
if os.environ.get("OR_SEED"):
    route_args += f" -or_seed {os.environ['OR_SEED']}"
tcl(f"detailed_route {route_args}")
report("detailed route done")


def violations():
    if not os.path.exists(f"{work}/eco_route_drc.rpt"):
        fail("the router wrote no violation report")
    with open(f"{work}/eco_route_drc.rpt") as drc:
        return sum(1 for line in drc if line.startswith("violation type"))


# Antennas of the changed nets
# Only the changed nets carry a signal wire here, so the checker and the repair see nothing else. A diode that
# the repair places is written out with the wires and created in the ECO's database.
original_insts = {inst.getName() for inst in block.getInsts()}
for attempt in range(2):
    if int(tcl(f"check_antennas -report_file {work}/eco_route_antenna_{attempt}.rpt") or 0) == 0:
        break
    tcl("repair_antennas")
    tcl(f"detailed_route {route_args}")
antenna_nets = int(tcl(f"check_antennas -report_file {work}/eco_route_antenna.rpt") or 0)
drc_count = violations()
report(f"{drc_count} routing violations, {antenna_nets} nets over the antenna ratio")

# Wires of the changed nets
# One line per encoder call, so that the ECO session can rebuild each wire with dbWireEncoder. Points and vias
# carry their junction id in this session's wire, which is what a junction, short or virtual wire refers to.
unrouted = []
with open(f"{work}/eco_route_wires.txt", "w") as out:
    for inst in block.getInsts():
        if inst.getName() in original_insts:
            continue
        x, y = inst.getLocation()
        out.write(f"inst {inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}"
                  f" {inst.getPlacementStatus()}\n")
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                out.write(f"connect {inst.getName()} {iterm.getMTerm().getName()} {iterm.getNet().getName()}\n")
    for name in changed:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(name)
            continue
        out.write(f"net {name}\n")
        rects = None
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in path_starts:
                wire_type = decoder.getWireType()
                layer = decoder.getLayer().getName()
                if opcode == odb.dbWireDecoder.PATH:
                    start = f"path {layer} {wire_type}"
                else:
                    kind = {odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
                            odb.dbWireDecoder.VWIRE: "vwire"}[opcode]
                    start = f"{kind} {decoder.getJunctionValue()} {layer} {wire_type}"
                if decoder.peek() == odb.dbWireDecoder.RULE:
                    decoder.next()
                    start += f" {decoder.getRule().getNonDefaultRule().getName()}"
                out.write(start + "\n")
            elif opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                out.write(f"point {decoder.getJunctionId()} {x} {y}\n")
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                out.write(f"point {decoder.getJunctionId()} {x} {y} {ext}\n")
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                out.write(f"techvia {decoder.getJunctionId()} {decoder.getTechVia().getName()}\n")
            elif opcode == odb.dbWireDecoder.VIA:
                out.write(f"via {decoder.getJunctionId()} {decoder.getVia().getName()}\n")
            elif opcode == odb.dbWireDecoder.RECT:
                if rects is None:
                    rects = patches(wire)
                out.write("rect " + " ".join(map(str, rects.pop(0))) + "\n")
            elif opcode == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                out.write(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")
            elif opcode == odb.dbWireDecoder.BTERM:
                out.write(f"bterm {decoder.getBTerm().getName()}\n")
            elif opcode == odb.dbWireDecoder.RULE:
                fail(f"net {name}: a rule in the middle of a path")
        out.write("end\n")

if unrouted:
    fail(f"{len(unrouted)} changed nets have no wire, the first {unrouted[0]}")
if drc_count > 0 or antenna_nets > 0:
    with open(f"{work}/eco_route_drc.rpt") as drc:
        pairs = sorted({line.split(":", 1)[1].strip() for line in drc if line.strip().startswith("srcs:")})
    for pair in pairs[:10]:
        print(f"eco_route: violation between {pair}", flush=True)
    fail(f"{drc_count} routing violations and {antenna_nets} antenna nets remain")
with open(f"{work}/eco_route.status", "w") as status:
    status.write("PASS\n")
report("wrote the changed nets' wires")
