#!/usr/bin/env python3
"""Size the Fifer-ROS die from the synthesized netlist."""
import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 4.0
MARGIN = 20.0

# The die height steps by two 3.78 um rows, which keeps the core height a whole number of rows and the core width
# (four heights less two margins) a whole number of 0.48 um sites.
HEIGHT_STEP = 7.56

# Spectral banks 0 and 1 start 830 um apart on the 3,140 um first cut and must keep a 40 um channel once scaled,
# so a small netlist still gets a die on which the SRAM rows fit.
PLAN_WIDTH = 3140.0
BANK_PITCH = 830.0
BANK_WIDTH = 784.48
CHANNEL = 40.0

# The core holds the synthesized standard cells and the SRAMs at the starting utilization, and the die is exactly
# four times as wide as it is tall with the margin on every side. Buffers that ABC leaves are removed at the
# floorplan (REMOVE_ABC_BUFFERS), so they are not counted.
ABC_BUFFER = re.compile(r"sg13g2_buf_\d+$")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            if match := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                cell = match[1]
            elif cell and (match := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
                areas.setdefault(cell, float(match[1]))
                cell = None
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(path):
    counts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        if match[1] not in ("module", "input", "output", "wire", "assign"):
            counts[match[1]] = counts.get(match[1], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas, sizes = liberty_areas(args.liberty), lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)
    if not counts:
        sys.exit(f"size_die: no cells in {args.netlist}")

    cell_area = macro_area = buffer_area = 0.0
    cells = macros = 0
    for master, count in counts.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
            macros += count
        elif master in areas:
            if ABC_BUFFER.match(master):
                buffer_area += count * areas[master]
                continue
            cell_area += count * areas[master]
            cells += count
        else:
            sys.exit(f"size_die: {master} has neither Liberty area nor LEF size")

    # Core area A = (cells + macros) / utilization, and (4H - 2m)(H - 2m) = A gives the die height H.
    core_area = (cell_area + macro_area) / UTILIZATION
    a, b, c = ASPECT, -2 * MARGIN * (ASPECT + 1), 4 * MARGIN**2 - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    fit_height = PLAN_WIDTH * (BANK_WIDTH + CHANNEL) / BANK_PITCH / ASPECT
    chosen = max(height, fit_height)
    die_height = 2 * MARGIN + math.ceil((chosen - 2 * MARGIN) / HEIGHT_STEP) * HEIGHT_STEP
    die_width = ASPECT * die_height
    core = (die_width - 2 * MARGIN) * (die_height - 2 * MARGIN)

    print(f"standard cells  {cells:8d} {cell_area:12.1f} um2 (ABC buffers left out: {buffer_area:.1f} um2)")
    print(f"macros          {macros:8d} {macro_area:12.1f} um2")
    print(f"die from area   {ASPECT * height:.2f} x {height:.2f} um")
    print(f"die for SRAMs   {ASPECT * fit_height:.2f} x {fit_height:.2f} um")
    print(f"die             {die_width:.2f} x {die_height:.2f} um")
    print(f"utilization     {100 * (cell_area + macro_area) / core:.1f}%")

    Path(args.output).write_text(
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
        f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {die_width - MARGIN:.2f} {die_height - MARGIN:.2f}\n"
    )


if __name__ == "__main__":
    main()
