#!/usr/bin/env python3
"""Hold the placed Fifer-ROS floorplan and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

PLAN_WIDTH = 3140.0
ASPECT = 4.0
MARGIN = 20.0
ROW = 3.78
SITE = 0.48
MAX_UTILIZATION = 0.70
CHAINS = 8
TOLERANCE = 0.001

# Macro rows: instance pattern, master, row, plan x
MACROS = [
    (r"u_inbuf.u_sram0.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "north", 220),
    (r"u_inbuf.u_sram1.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "north", 680),
    (r"u_spectral.u_bank0.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "north", 1140),
    (r"u_spectral.u_bank1.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "north", 1970),
    (r"u_spectral.u_bank2.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "south", 1140),
    (r"u_trip2.u_sram.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "south", 1970),
]
ORIENTATION = {"north": "R0", "south": "MX"}

# Pin sides, first match wins; spans are plan x ranges on the 3,140 um first cut
PIN_SIDES = [
    (r"smp_", "north", (40, 200)),
    (r"res_", "south", (2800, 2950)),
    (r"ring_in_", "west", None),
    (r"ring_out_", "east", None),
    (r"(clk|rst_n|ring_clk|ring_rst_n)$", "west", None),
    (r"scan_", "west", None),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, item, detail):
        if condition:
            self.passed += 1
            print(f"PASS {item}")
        else:
            self.failed += 1
            print(f"FAIL {item}: {detail}")


def read_config(path):
    settings = {}
    # A value continued with a backslash is joined with one space, as make joins it.
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if statements and statements[-1][1].endswith("\\"):
            statements[-1] = (statements[-1][0], statements[-1][1][:-1].rstrip() + " " + line.strip())
        else:
            statements.append((number, line))
    for number, line in statements:
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("-include ") or re.fullmatch(r"export\s+\w+", text):
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", text)
        if not match:
            sys.exit(f"check_floorplan: {path}:{number}: cannot parse: {line}")
        settings[match[1]] = match[2].strip()
    return settings


def read_report(path):
    report = {"macros": [], "halos": [], "pins": [], "supply_layers": set()}
    numbers = r"(-?[\d.]+)"
    forms = {
        "die": rf"die {numbers} {numbers} {numbers} {numbers}$",
        "core": rf"core {numbers} {numbers} {numbers} {numbers}$",
        "macro": rf"macro (\S+) (\S+) (\S+) {numbers} {numbers} {numbers} {numbers}$",
        "halo": rf"halo (\S+) {numbers} {numbers} (\d+)$",
        "supply_layer": r"supply_layer (\S+)$",
        "cells": r"cells (\d+) (\d+)$",
        "spares": r"spares (\d+) (\d+)$",
        "utilization": rf"utilization {numbers}$",
        "pin": rf"pin (\S+) (north|south|east|west|none) {numbers} {numbers}$",
        "flops": r"flops (\d+)$",
        "scan_flops": r"scan_flops (\d+)$",
        "scan_ports": r"scan_ports (\d+) (\d+)$",
        "chains": r"chains (\d+)$",
    }
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = re.match(forms.get(key, r"$^"), line)
        if not match:
            sys.exit(f"check_floorplan: {path}:{number}: cannot parse: {line}")
        values = match.groups()
        if key in ("die", "core"):
            report[key] = tuple(map(float, values))
        elif key == "macro":
            report["macros"].append((values[0], values[1], values[2], *map(float, values[3:])))
        elif key == "halo":
            report["halos"].append((values[0], float(values[1]), float(values[2]), int(values[3])))
        elif key == "pin":
            report["pins"].append((values[0], values[1], float(values[2]), float(values[3])))
        elif key == "supply_layer":
            report["supply_layers"].add(values[0])
        elif key == "utilization":
            report[key] = float(values[0])
        else:
            report[key] = tuple(map(int, values))
    for key in ("die", "core", "cells", "utilization", "flops", "scan_flops", "scan_ports", "chains"):
        if key not in report:
            sys.exit(f"check_floorplan: {path} has no '{key}' line")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="floorplan report written by flow/check_place.tcl")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--die", required=True, help="outline written by flow/size_die.py")
    args = parser.parse_args()
    for path in (args.report, args.config, args.die):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")

    config = read_config(args.config)
    report = read_report(args.report)
    checks = Checks()

    # Outline
    die_x0, die_y0, die_x1, die_y1 = report["die"]
    core_x0, core_y0, core_x1, core_y1 = report["core"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    scale = width / PLAN_WIDTH
    checks.expect(abs(width - ASPECT * height) < TOLERANCE, "die aspect", f"{width} x {height} um is not exactly 4:1")
    sized = read_config(args.die).get("DIE_AREA", "").split()
    if len(sized) != 4:
        sys.exit(f"check_floorplan: {args.die} has no DIE_AREA")
    sized = tuple(map(float, sized))
    checks.expect(all(abs(a - b) < TOLERANCE for a, b in zip(sized, report["die"])), "die outline",
                  f"{report['die']} against {sized} sized from the netlist")
    # The floorplan snaps the core to whole sites and rows, so each margin may exceed 20 um by less than one of them.
    margins = {"west": (core_x0 - die_x0, SITE), "south": (core_y0 - die_y0, ROW),
               "east": (die_x1 - core_x1, SITE), "north": (die_y1 - core_y1, ROW)}
    for side, (margin, step) in margins.items():
        checks.expect(MARGIN - TOLERANCE <= margin < MARGIN + step, f"core margin {side}", f"{margin:.3f} um")
    utilization = report["utilization"]
    print(f"     utilization {100 * utilization:.1f}% of the core ({report['cells'][0]} cells)")
    checks.expect(utilization <= MAX_UTILIZATION, "utilization", f"{100 * utilization:.1f}% exceeds {100 * MAX_UTILIZATION:.0f}%")

    # Spare cells, printed only, since a layout built with SPARES=0 has none and make spares checks them
    if "spares" in report:
        spares, spare_area = report["spares"]
        share = 100 * spare_area / ((core_x1 - core_x0) * (core_y1 - core_y0))
        print(f"     spares {spares} cells in {spare_area} um2, {share:.2f}% of the core")

    # Macros
    macros = {name: rest for name, *rest in report["macros"]}
    checks.expect(len(macros) == len(MACROS), "macro count", f"{len(macros)} macros, expected {len(MACROS)}")
    placed = {}
    for pattern, master, row, plan_x in MACROS:
        found = [name for name in macros if re.fullmatch(pattern, name.replace("\\", ""))]
        if len(found) != 1:
            checks.expect(False, f"macro {pattern}", f"{len(found)} instances match")
            continue
        name = found[0]
        placed_master, orient, x0, y0, x1, y1 = macros[name]
        checks.expect(placed_master == master, f"macro {name} master", f"{placed_master}, expected {master}")
        checks.expect(orient == ORIENTATION[row], f"macro {name} orientation", f"{orient}, expected {ORIENTATION[row]} in the {row} row")
        flush = abs(y1 - core_y1) < TOLERANCE if row == "north" else abs(y0 - core_y0) < TOLERANCE
        checks.expect(flush, f"macro {name} row", f"not flush with the {row} core edge")
        checks.expect(abs(x0 - plan_x * scale) < 0.5, f"macro {name} position", f"x {x0} um, plan {plan_x * scale:.2f} um")
        placed[name] = (row, x0)

    # Keep-outs
    halo = config.get("MACRO_PLACE_HALO", "").split()
    checks.expect(len(halo) == 2, "halo setting", "MACRO_PLACE_HALO needs an x and a y value")
    checks.expect(len(report["halos"]) == len(macros), "halo report", "not every macro has a keep-out line")
    for name, halo_x, halo_y, inside in report["halos"]:
        expected = tuple(map(float, halo)) if len(halo) == 2 else None
        checks.expect(expected == (halo_x, halo_y), f"halo {name}", f"{halo_x} x {halo_y} um, config {halo}")
        checks.expect(inside == 0, f"keep-out {name}", f"{inside} cells inside the halo")

    # Pins
    for name, side, x, y in report["pins"]:
        rule = next(((want, span) for pattern, want, span in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None:
            checks.expect(False, f"pin {name}", "no side is planned for this port")
            continue
        want, span = rule
        inside = span is None or span[0] * scale - 1 <= x <= span[1] * scale + 1
        checks.expect(side == want and inside, f"pin {name}", f"on the {side} edge at x {x}, planned {want} {span or ''}")

    # Routing layers
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    checks.expect(low in LAYERS, "lowest routing layer", f"{low} is not one of {LAYERS}")
    checks.expect(high == "Metal5", "highest routing layer", f"{high}, expected Metal5")
    supply = report["supply_layers"]
    checks.expect({"Metal5", "TopMetal1"} <= supply, "grid layers", f"supply wires on {sorted(supply)}")
    checks.expect("TopMetal2" not in supply, "TopMetal2 free", "the grid uses TopMetal2, which belongs to the chip")

    # Scan
    flops, = report["flops"]
    scan_flops, = report["scan_flops"]
    scan_in, scan_out = report["scan_ports"]
    chains, = report["chains"]
    checks.expect(flops > 0 and scan_flops == flops, "scan flops", f"{scan_flops} of {flops} flops have scan")
    checks.expect(scan_in == CHAINS and scan_out == CHAINS, "scan ports", f"{scan_in} scan inputs and {scan_out} outputs")
    if chains == 0:
        print(f"     chains not stitched yet: {scan_flops} scan flops, {scan_in} scan inputs, {scan_out} scan outputs")
    else:
        checks.expect(chains == CHAINS, "scan chains", f"{chains} chains, expected {CHAINS}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
