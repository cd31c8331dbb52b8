#!/usr/bin/env python3
"""Clock buffer figures for the specification's clock sizing table, read from the kit's Liberty."""
import argparse
import os
import re
import sys

BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
SINKS = [("sg13g2_sdfrbpq_1", "CLK"), ("sg13g2_slgcp_1", "CLK")]


def cell_text(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        sys.exit("clock_buffers: no cell %s" % name)
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_capacitance(cell, pin):
    start = cell.find("pin (%s)" % pin)
    match = re.search(r"\bcapacitance : ([\d.eE+-]+)", cell[start:])
    if start < 0 or not match:
        sys.exit("clock_buffers: no capacitance on pin %s" % pin)
    return float(match.group(1))


def table(cell, kind):
    match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                      cell, re.S)
    if not match:
        sys.exit("clock_buffers: no %s table" % kind)
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def lookup(data, slew, load):
    slews, loads, rows = data

    def segment(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    row = segment(slews, slew)
    column = segment(loads, load)
    weight_slew = (slew - slews[row]) / (slews[row + 1] - slews[row])
    weight_load = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (rows[row][column] * (1 - weight_slew) * (1 - weight_load)
            + rows[row][column + 1] * (1 - weight_slew) * weight_load
            + rows[row + 1][column] * weight_slew * (1 - weight_load)
            + rows[row + 1][column + 1] * weight_slew * weight_load)


def largest_load(cell, limit, input_slew):
    rise = table(cell, "rise_transition")
    fall = table(cell, "fall_transition")
    load = 0.001
    while max(lookup(rise, input_slew, load), lookup(fall, input_slew, load)) < limit and load < 5.0:
        load += 0.001
    return load - 0.001


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lib"))
    parser.add_argument("--input-slew", type=float, default=0.1, help="ns")
    arguments = parser.parse_args()

    typical = open(os.path.join(arguments.lib_dir, "sg13g2_stdcell_typ_1p20V_25C.lib")).read()
    slow = open(os.path.join(arguments.lib_dir, "sg13g2_stdcell_slow_1p08V_125C.lib")).read()

    print("Sink clock pins, typical (fF)")
    for name, pin in SINKS:
        print("  %-18s %5.1f" % (name, 1e3 * pin_capacitance(cell_text(typical, name), pin)))
    print()
    print("Buffers: input pin (fF), largest load (fF) within 150 and 120 ps of output slew at typical,")
    print("delay (ns) at the slow corner into 40, 100 and 300 fF, input slew %.2f ns" % arguments.input_slew)
    for name in BUFFERS:
        cell = cell_text(typical, name)
        slow_rise = table(cell_text(slow, name), "cell_rise")
        delays = " ".join("%6.3f" % lookup(slow_rise, arguments.input_slew, load) for load in (0.04, 0.1, 0.3))
        print("  %-14s %5.1f %6.0f %6.0f   %s" % (
            name, 1e3 * pin_capacitance(cell, "A"), 1e3 * largest_load(cell, 0.15, arguments.input_slew),
            1e3 * largest_load(cell, 0.12, arguments.input_slew), delays))


if __name__ == "__main__":
    main()
