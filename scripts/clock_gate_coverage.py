#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate, from a flat netlist or DEF."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

GATE_CELLS = {"sg13g2_slgcp_1": "GCLK", "sg13g2_lgcp_1": "GCLK"}
SPARE_NAME = re.compile(r"spare_x\d+_y\d+_")
DEFAULT_LIMIT = 90.0


def fail(message):
    sys.exit(f"clock_gate_coverage: {message}")


def read_liberty(path):
    """Pin directions, flop clock pin and buffer or inverter flag of every cell."""
    cells = {}
    name = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": set(), "outputs": set(), "clock": None, "functions": []}
            continue
        if name is None:
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            (cells[name]["inputs"] if match.group(1) == "input" else cells[name]["outputs"]).add(pin)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match:
            cells[name]["functions"].append(match.group(1).replace(" ", ""))
            continue
        match = re.match(r"\s*clocked_on\s*:\s*\"(\w+)\"", line)
        if match:
            cells[name]["clock"] = match.group(1)
    if not cells:
        fail(f"{path}: no cells read")
    for cell in cells.values():
        inputs = sorted(cell["inputs"])
        cell["repeater"] = (len(inputs) == 1 and len(cell["outputs"]) == 1
                            and cell["clock"] is None
                            and cell["functions"] in ([inputs[0]], [f"!{inputs[0]}"], [f"(!{inputs[0]})"]))
    return cells


def read_verilog(path):
    """Instances as (name, master, {pin: net}) and net aliases from assigns, flat netlists only."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    net = rf"(?:{identifier}\s*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
    instances = []
    for match in re.finditer(rf"^\s*({identifier})\s+({identifier})\s*\((\s*\..*?)\);", text, flags=re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for pin_match in re.finditer(rf"\.(\w+)\s*\(\s*({net})?\s*\)", body):
            if pin_match.group(2):
                pins[pin_match.group(1)] = normalize(pin_match.group(2))
        if body.count(".") and not pins and "(" in body:
            fail(f"{path}: cannot read the connections of {name}")
        instances.append((normalize(name), master, pins))
    aliases = []
    for match in re.finditer(rf"^\s*assign\s+({net})\s*=\s*({net})\s*;", text, flags=re.M):
        aliases.append((normalize(match.group(1)), normalize(match.group(2))))
    unparsed = len(re.findall(r"^\s*assign\b", text, flags=re.M)) - len(aliases)
    if unparsed:
        fail(f"{path}: {unparsed} assign statements not read (concatenations are not handled)")
    if not instances:
        fail(f"{path}: no instances read")
    return instances, aliases


def read_def(path):
    instances = {}
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not components or not nets:
        fail(f"{path}: missing COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), flags=re.M):
        instances[match.group(1).replace("\\", "")] = (match.group(2), {})
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, flags=re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            if instance not in instances:
                fail(f"{path}: net {name} names unknown instance {instance}")
            instances[instance][1][pin] = name
    return [(name, master, pins) for name, (master, pins) in instances.items()], []


def normalize(net):
    return re.sub(r"\s+", "", net).lstrip("\\")


def coverage(instances, aliases, cells):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    drivers = {}
    for name, master, pins in instances:
        if master in cells:
            for pin in cells[master]["outputs"]:
                if pin in pins:
                    drivers[root(pins[pin])] = (name, master, pins)

    # Spare registers have their clock tied low and are no part of the design's logic.
    flops = [(name, master, pins) for name, master, pins in instances
             if master in cells and cells[master]["clock"] and not SPARE_NAME.match(name)]
    if not flops:
        fail("no flip-flops found")

    gated = []
    ungated = []
    for name, master, pins in flops:
        clock_pin = cells[master]["clock"]
        if clock_pin not in pins:
            fail(f"flop {name} has no connection on {clock_pin}")
        net = root(pins[clock_pin])
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                ungated.append(name)
                break
            _, driver_master, driver_pins = driver
            if driver_master in GATE_CELLS:
                gated.append(name)
                break
            if not cells[driver_master]["repeater"]:
                ungated.append(name)
                break
            (input_pin,) = cells[driver_master]["inputs"]
            net = root(driver_pins[input_pin])
        else:
            fail(f"clock of {name} runs through more than 64 buffers")
    return gated, ungated


def prefix(name, depth):
    """Register name without bit index or mapping suffix, cut to a number of hierarchy levels."""
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return ".".join(re.split(r"[./]", base)[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--liberty", type=Path)
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT, help="lowest passing share, percent")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels in the ungated list")
    args = parser.parse_args()

    liberty = args.liberty
    if liberty is None:
        pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set and no --liberty given")
        liberty = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    for path in (args.netlist, liberty):
        if not path.exists():
            fail(f"missing input {path}")

    cells = read_liberty(liberty)
    for gate, output in GATE_CELLS.items():
        if gate not in cells or output not in cells[gate]["outputs"]:
            fail(f"{liberty} has no clock gate {gate} with output {output}")
    if args.netlist.suffix == ".def":
        instances, aliases = read_def(args.netlist)
    else:
        instances, aliases = read_verilog(args.netlist)

    gated, ungated = coverage(instances, aliases, cells)
    total = len(gated) + len(ungated)
    share = 100.0 * len(gated) / total
    gate_count = sum(1 for _, master, _ in instances if master in GATE_CELLS)
    spares = [name for name, master, _ in instances
              if SPARE_NAME.match(name) and master in cells and cells[master]["clock"]]

    print(f"netlist      {args.netlist}")
    print(f"flops        {total}")
    print(f"spare flops  {len(spares)} (not counted)")
    print(f"clock gates  {gate_count}")
    print(f"gated flops  {len(gated)}")
    print(f"coverage     {share:.1f} %  (limit {args.limit:.0f} %)")
    if ungated:
        print("ungated flops by instance prefix")
        for name, number in Counter(prefix(name, args.depth) for name in ungated).most_common():
            print(f"  {number:7d}  {name}")
    if share < args.limit:
        print(f"FAIL clock-gate coverage {share:.1f} % is below {args.limit:.0f} %")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
