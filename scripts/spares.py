# Spare cell clusters of a placed or routed database against the list written when they were inserted
# Usage: openroad -python -exit -no_splash scripts/spares.py DATABASE --inserted 3_spares.txt --list SPARES.txt
#        [--limit 200]
import argparse
import os
import re
import sys
from collections import Counter

import numpy as np
import odb

FIXED = ("FIRM", "LOCKED", "COVER")
SPARE_NAME = re.compile(r"spare_x\d+_y\d+_")


def fail(message):
    print(f"spares: {message}")
    sys.exit(1)


def read_inserted(path, none):
    """Spares in insertion order as (cluster, instance, master, x, y, orient), positions in um."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    spares = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[1].startswith(fields[0] + "_"):
            fail(f"{path}:{number}: cannot parse: {line.rstrip()}")
        try:
            x, y = float(fields[3]), float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line.rstrip()}")
        spares.append((fields[0], fields[1], fields[2], x, y, fields[5]))
    if not spares and not none:
        fail(f"{path} lists no spare cells")
    if spares and none:
        fail(f"{path} lists {len(spares)} spare cells in a layout built without them")
    names = Counter(spare[1] for spare in spares)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        fail(f"{path} lists {repeated[0]} more than once")
    return spares


def read_block(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    # read_db aborts the whole process on a file that is not a database, so the header is checked first
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            fail(f"{path}: not an OpenDB database")
    database = odb.dbDatabase.create()
    try:
        loaded = odb.read_db(database, path)
    except Exception as error:
        fail(f"{path}: not readable as a database ({error})")
    if loaded is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path}: no block")
    return database.getChip().getBlock()


def is_tie(master):
    return not any(mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")
                   for mterm in master.getMTerms())


def other_pins(net, iterm):
    """Every pin on a net besides one, as text, ports included."""
    pins = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
            if other.getInst().getName() != iterm.getInst().getName()
            or other.getMTerm().getName() != iterm.getMTerm().getName()]
    return pins + [f"port {bterm.getName()}" for bterm in net.getBTerms()]


def check_pins(inst, cluster, members, ties):
    """Problems of one spare's connections, and whether any of them reaches outside its cluster."""
    problems = []
    used = False
    name = inst.getName()
    tie = is_tie(inst.getMaster())
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        pin = f"{name}/{mterm.getName()}"
        net = iterm.getNet()
        kind = mterm.getSigType()

        # Supplies
        if kind in ("POWER", "GROUND"):
            if net is None or net.getSigType() != kind:
                problems.append(f"{pin} is not on a {kind.lower()} net")
            continue

        # Inputs, each on a tie of its own cluster
        if mterm.getIoType() == "INPUT":
            if net is None:
                problems.append(f"{pin} is open")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            strangers = [text for text in other_pins(net, iterm)
                         if text.startswith("port ") or text.split("/")[0] not in members]
            if len(drivers) != 1 or net.getBTerms() or drivers[0].getInst().getName() not in ties:
                problems.append(f"{pin} is on {net.getName()}, driven by "
                                f"{', '.join(d.getInst().getName() for d in drivers) or 'nothing'}"
                                f"{' and a port' if net.getBTerms() else ''}, not by a tie of {cluster}")
                used = used or bool(strangers)
            elif strangers:
                problems.append(f"{pin} is on {net.getName()}, which also reaches {', '.join(strangers[:3])}")
                used = True
            continue

        # Outputs, open except a tie's own net
        if net is None:
            continue
        others = other_pins(net, iterm)
        if tie:
            strangers = [text for text in others if text.startswith("port ") or text.split("/")[0] not in members]
            if strangers:
                problems.append(f"tie output {pin} on {net.getName()} reaches {', '.join(strangers[:3])}")
                used = True
        elif others:
            problems.append(f"output {pin} on {net.getName()} reaches {', '.join(others[:3])}")
            used = True
    return problems, used


def main():
    parser = argparse.ArgumentParser(prog="spares.py")
    parser.add_argument("database", help="placed or routed OpenDB database")
    parser.add_argument("--inserted", required=True, help="list written by the spare insertion (3_spares.txt)")
    parser.add_argument("--list", required=True, help="spare cell list to write")
    parser.add_argument("--limit", type=float, default=200.0, help="largest coverage distance, um")
    parser.add_argument("--none", action="store_true", help="the layout was built without spare cells")
    arguments = parser.parse_args()

    spares = read_inserted(arguments.inserted, arguments.none)
    block = read_block(arguments.database)
    micron = block.getDbUnitsPerMicron()

    # A layout built without spares must hold none, and its list for the chip says so.
    if arguments.none:
        found = [inst.getName() for inst in block.getInsts() if SPARE_NAME.match(inst.getName())]
        with open(arguments.list, "w") as output:
            output.write(f"# Spare cells of {block.getName()}: none, the layout was built without them\n")
        print(f"database     {arguments.database}")
        print(f"spares       none inserted, {len(found)} found")
        if found:
            print(f"FAIL {len(found)} spare cells in a layout built without them, first {found[0]}")
            sys.exit(1)
        print("PASS")
        sys.exit(0)

    clusters = {}
    for spare in spares:
        clusters.setdefault(spare[0], []).append(spare)

    # Every spare against its inserted state
    failures = []
    state = {}
    broken = set()
    for cluster, members_listed in clusters.items():
        members = {spare[1] for spare in members_listed}
        ties = set()
        for spare in members_listed:
            inst = block.findInst(spare[1])
            if inst is not None and is_tie(inst.getMaster()):
                ties.add(spare[1])
        for _, name, master, x, y, orient in members_listed:
            inst = block.findInst(name)
            if inst is None:
                failures.append(f"{name} is missing")
                state[name] = "missing"
                broken.add(cluster)
                continue
            problems = []
            if inst.getMaster().getName() != master:
                problems.append(f"{name} is a {inst.getMaster().getName()}, inserted as {master}")
            location = inst.getLocation()
            if (location[0], location[1]) != (round(x * micron), round(y * micron)) or inst.getOrient() != orient:
                problems.append(f"{name} is at {location[0] / micron:.3f} {location[1] / micron:.3f} "
                                f"{inst.getOrient()}, inserted at {x:.3f} {y:.3f} {orient}")
            if inst.getPlacementStatus() not in FIXED:
                problems.append(f"{name} is {inst.getPlacementStatus()}, no longer fixed")
            pin_problems, used = check_pins(inst, cluster, members, ties)
            problems += pin_problems
            state[name] = "used" if used else "free"
            if problems:
                failures += problems
                broken.add(cluster)
        if not ties and any(block.findInst(spare[1]) for spare in members_listed):
            failures.append(f"{cluster} has no tie cell")
            broken.add(cluster)

    # Spares that the list does not know
    listed = set(state)
    unknown = [inst.getName() for inst in block.getInsts()
               if SPARE_NAME.match(inst.getName()) and inst.getName() not in listed]
    for name in unknown:
        failures.append(f"{name} is not in the inserted list")

    complete = [cluster for cluster in clusters if cluster not in broken]
    if len(complete) != len(clusters):
        failures.append(f"{len(complete)} of {len(clusters)} clusters are complete")

    # Coverage: cell centre to the centre of the nearest complete cluster's bounding box, Manhattan
    # Fill, decap and antenna diodes are left out, because no logic change ever needs a gate beside them.
    centres = []
    for cluster in complete:
        boxes = [block.findInst(spare[1]).getBBox() for spare in clusters[cluster]]
        centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                        (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2))
    cells = []
    names = []
    left_out = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            continue
        if inst.getName() in listed:
            left_out["spares"] += 1
        elif kind == "CORE_SPACER" or re.search(r"_(fill|decap)_", master.getName()):
            left_out["fill and decap"] += 1
        elif kind in ("CORE_ANTENNACELL", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            left_out["diodes, taps, end caps"] += 1
        elif not kind.startswith("CORE"):
            failures.append(f"{inst.getName()} has master type {kind}")
        else:
            box = inst.getBBox()
            cells.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            names.append(inst.getName())
    if not cells:
        fail(f"{arguments.database} holds no standard cells")
    distance = None
    if centres:
        points = np.array(cells) / micron
        targets = np.array(centres) / micron
        nearest = np.empty(len(points))
        which = np.empty(len(points), dtype=int)
        for start in range(0, len(points), 8192):
            chunk = points[start:start + 8192]
            table = np.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2)
            which[start:start + 8192] = table.argmin(axis=1)
            nearest[start:start + 8192] = table.min(axis=1)
        worst = int(nearest.argmax())
        distance = nearest[worst]
        if distance > arguments.limit:
            failures.append(f"{names[worst]} is {distance:.1f} um from the nearest complete cluster, "
                            f"over {arguments.limit:.0f} um")
    else:
        failures.append("no complete cluster, so no coverage")

    # Spare cell list
    with open(arguments.list, "w") as output:
        output.write(f"# Spare cells of {block.getName()}, {len(clusters)} clusters of {len(spares)} cells\n")
        output.write("# Positions are the lower-left corners of the placed cells in um. A spare is free, used or missing.\n")
        output.write(f"# {'instance':<22} {'cell':<17} {'x':>9} {'y':>8} orient {'cluster':<13} state\n")
        for cluster, name, master, *_ in spares:
            inst = block.findInst(name)
            if inst is None:
                output.write(f"{name:<24} {master:<17} {'-':>9} {'-':>8} {'-':<6} {cluster:<13} missing\n")
                continue
            x, y = inst.getLocation()
            output.write(f"{name:<24} {inst.getMaster().getName():<17} {x / micron:9.3f} {y / micron:8.3f} "
                         f"{inst.getOrient():<6} {cluster:<13} {state[name]}\n")

    # Summary
    states = Counter(state.values())
    print(f"database     {arguments.database}")
    print(f"inserted     {arguments.inserted}: {len(clusters)} clusters, {len(spares)} cells")
    print(f"clusters     {len(complete)} of {len(clusters)} complete")
    print(f"spares       {states['free']} free, {states['used']} used, {states['missing']} missing, "
          f"{len(unknown)} not listed")
    print(f"cells        {len(cells)} covered; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if distance is not None:
        cell_x, cell_y = points[worst]
        print(f"coverage     {distance:.1f} um (limit {arguments.limit:.0f} um), Manhattan from the centre of "
              f"{names[worst]} ({cell_x:.1f}, {cell_y:.1f}) to the centre of {complete[which[worst]]}")
    print(f"list         {arguments.list}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


main()
