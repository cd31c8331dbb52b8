# Net-by-net wire comparison of two databases, run with openroad -python

import argparse
import sys
import time

import odb

OPCODE_MASK = 0x1F
WOP_RECT = 14
PATH_STARTS = {
    odb.dbWireDecoder.PATH: "path",
    odb.dbWireDecoder.JUNCTION: "junction",
    odb.dbWireDecoder.SHORT: "short",
    odb.dbWireDecoder.VWIRE: "vwire",
}


# The wire as steps that name their layers, vias, rules and terminals
def decode(wire, decoder):
    steps = []
    rects = None
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode in PATH_STARTS:
            step = (PATH_STARTS[opcode], decoder.getLayer().getName(), str(decoder.getWireType()))
            if opcode != odb.dbWireDecoder.PATH:
                step += (decoder.getJunctionValue(),)
        elif opcode == odb.dbWireDecoder.POINT:
            step = ("point", *decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            step = ("point", *decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            step = ("via", decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            step = ("block via", decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.RULE:
            step = ("rule", decoder.getRule().getNonDefaultRule().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder hands out a patch's offsets only through reference arguments, which the Python
            # binding cannot pass, so they are read from the raw operands in the same order.
            if rects is None:
                rects = [index for index in range(wire.length())
                         if wire.getOpcode(index) & OPCODE_MASK == WOP_RECT]
            index = rects.pop(0)
            step = ("rect", *(wire.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            step = ("iterm", iterm.getInst().getName(), iterm.getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            step = ("bterm", decoder.getBTerm().getName())
        else:
            step = ("opcode", opcode)
        steps.append(step)


def special(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia()
            name = via.getName() if via else box.getTechLayer().getName()
            boxes.append((str(swire.getWireType()), name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


def wires(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"wire_compare: cannot read {path}")
    decoder = odb.dbWireDecoder()
    nets = {}
    for net in database.getChip().getBlock().getNets():
        wire = net.getWire()
        rule = net.getNonDefaultRule()
        nets[net.getName()] = (
            rule.getName() if rule else "",
            decode(wire, decoder) if wire else [],
            special(net),
        )
    return nets


def difference(first, second):
    reasons = []
    if first[0] != second[0]:
        reasons.append(f"rule {first[0] or 'none'} -> {second[0] or 'none'}")
    if first[2] != second[2]:
        reasons.append("special wire differs")
    steps_first, steps_second = first[1], second[1]
    for index, (one, other) in enumerate(zip(steps_first, steps_second)):
        if one != other:
            reasons.append(f"step {index}: {' '.join(map(str, one))} -> {' '.join(map(str, other))}")
            break
    else:
        if len(steps_first) != len(steps_second):
            reasons.append(f"{len(steps_first)} -> {len(steps_second)} steps")
    return ", ".join(reasons)


parser = argparse.ArgumentParser(description="Compares the wires of every net in two databases.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--allow", help="file with the names of nets that may differ, one a line")
parser.add_argument("--report", help="file for the list of changed nets")
arguments = parser.parse_args()

allowed = set()
if arguments.allow:
    with open(arguments.allow) as listing:
        allowed = {line.strip() for line in listing if line.strip()}

started = time.time()
first = wires(arguments.first)
second = wires(arguments.second)
lines = []
outside = 0
for name in sorted(first.keys() | second.keys()):
    if name not in second:
        reason = "only in the first database"
    elif name not in first:
        reason = "only in the second database"
    elif first[name] == second[name]:
        continue
    else:
        reason = difference(first[name], second[name])
    verdict = "allowed" if name in allowed else "CHANGED"
    outside += name not in allowed
    lines.append(f"{verdict} {name}: {reason}")

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n" if lines else "")
for line in lines[:50]:
    print(line)
if len(lines) > 50:
    print(f"... {len(lines) - 50} more")
print(f"wire_compare: {len(first)} and {len(second)} nets, {len(lines)} differ, {outside} of them not allowed"
      f" ({time.time() - started:.0f} s)")
sys.exit(1 if outside else 0)
