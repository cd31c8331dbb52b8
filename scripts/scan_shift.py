#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a fifer_ros netlist and measure the chains."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
BALANCE = 0.10
MATCH_BITS = 64


def fail(message):
    sys.exit(f"scan_shift: {message}")


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}\n" + "\n".join(tail))


def chain_length(inputs, outputs):
    """Smallest lag at which the output repeats the input, and whether it arrives inverted."""
    flipped = inputs.translate(str.maketrans("01", "10"))
    for lag in range(1, len(inputs) - MATCH_BITS + 1):
        seen = outputs[lag:]
        if seen == inputs[:len(seen)]:
            return lag, False
        if seen == flipped[:len(seen)]:
            return lag, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist of fifer_ros with stitched chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/scan_shift")
    parser.add_argument("--balance", type=float, default=100 * BALANCE,
                        help="largest departure of a chain from the mean length, percent")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    liberty = libs / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    macros = json.load(open(ROOT / "design.json"))["macros"]
    sram_models = [libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [libs / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
    bench = [ROOT / "tb/models/sg13g2_slgcp_1.sv", ROOT / "tb/scan_shift_tb.sv"]
    for path in [args.netlist, liberty] + sram_models + bench:
        if not path.exists():
            fail(f"missing input {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    text = args.netlist.read_text()
    if "sg13g2_lgcp_1 " in text:
        fail("the netlist uses sg13g2_lgcp_1, which has no simulation model here")
    scan_flops = len(re.findall(r"\bsg13g2_sdf\w+\s+\S+\s*\(", text))
    plain_names = re.findall(r"\bsg13g2_df\w+\s+(\S+)\s*\(", text)
    spare_flops = sum(1 for name in plain_names if re.match(r"\\?spare_x\d+_y\d+_", name))
    plain_flops = len(plain_names) - spare_flops
    if scan_flops == 0:
        fail(f"{args.netlist} has no scan flops, so no chain can exist")

    # Cell models from the Liberty functions. Yosys leaves the clock gates out, which come from tb/models.
    cells = args.work / "sg13g2_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        args.work / "cells.log")

    # A chain much longer than the mean fails the balance anyway, so the shift stops at one and a half means.
    cycles = int(1.5 * scan_flops / CHAINS) + 4 * MATCH_BITS
    image = args.work / "scan_shift_tb.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image), str(cells),
         str(args.netlist)] + [str(path) for path in sram_models + bench], args.work / "iverilog.log")
    log = args.work / "scan_shift.log"
    with open(log, "w") as output:
        result = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}"], stdout=output,
                                stderr=subprocess.STDOUT)
    lines = [line.split() for line in log.read_text().splitlines() if line.startswith("SHIFT ")]
    if result.returncode != 0 or not lines or lines[-1] != ["SHIFT", "DONE"]:
        fail(f"simulation did not finish, see {log}")
    samples = [line[1:] for line in lines[:-1]]
    if len(samples) != cycles or any(len(line) != 2 or len(line[0]) != CHAINS for line in samples):
        fail(f"unexpected SHIFT lines in {log}")

    # Bit k of a vector is the last character.
    lengths = {}
    failures = []
    for chain in range(CHAINS):
        outputs = "".join(line[0][CHAINS - 1 - chain] for line in samples).lower()
        inputs = "".join(line[1][CHAINS - 1 - chain] for line in samples)
        length, inverted = chain_length(inputs, outputs)
        if length is None:
            tail = outputs[-32:]
            failures.append(f"chain {chain}: the pattern never arrived at scan_out[{chain}] "
                            f"within {cycles} cycles (last bits {tail})")
            continue
        lengths[chain] = length
        print(f"chain {chain}  {length:6d} flops{'  inverted' if inverted else ''}")

    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths.values())
        print(f"scan flops   {scan_flops} in the netlist, {sum(lengths.values())} on the chains, "
              f"{plain_flops} flops without scan, {spare_flops} spare flops left out")
        print(f"balance      {100 * spread:.1f} % largest departure from the mean of {mean:.1f} "
              f"(limit {args.balance:.0f} %)")
        if len(lengths) == CHAINS and spread > args.balance / 100:
            failures.append(f"chains are balanced within {100 * spread:.1f} %, over {args.balance:.0f} %")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
