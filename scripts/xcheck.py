#!/usr/bin/env python3
"""Four-state reset simulation of fifer_ros in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"xcheck: {message}")


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/xcheck")
    parser.add_argument("--samples", type=Path, default=ROOT / "tests/cases/mixed.samples.hex")
    parser.add_argument("--netlist", type=Path,
                        help="Verilog of fifer_ros to simulate in place of the converted RTL")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    design = json.load(open(ROOT / "design.json"))
    sram_models = [libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [libs / f"sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    sources = [ROOT / name for name in design["files"]]
    bench = [ROOT / "tb/models/sg13g2_slgcp_1.sv", ROOT / "tb/xcheck_tb.sv"]
    for path in sources + sram_models + bench + [args.samples]:
        if not path.exists():
            fail(f"missing input {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    # Icarus 13 rejects the unpacked array parameters of ros_tables_pkg, so the RTL goes through
    # Yosys unchanged in structure and is written back as plain Verilog. Its if and case
    # statements become ternaries, which propagate X at least as far as the original does.
    netlist = args.netlist
    if netlist is None:
        netlist = args.work / "fifer_ros_rtl.v"
        liberties = [libs / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
        liberties += [libs / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
        script = args.work / "rtl.ys"
        script.write_text("\n".join(
            [f"read_liberty -lib {liberty}" for liberty in liberties]
            + [f"read_slang --keep-hierarchy --top fifer_ros {' '.join(map(str, sources))}",
               "hierarchy -check -top fifer_ros",
               "bwmuxmap",
               f"write_verilog -noattr {netlist}"]) + "\n")
        run(["yosys", "-q", "-s", str(script)], args.work / "yosys.log")
    elif not netlist.exists():
        fail(f"missing input {netlist}")

    # Build and run
    image = args.work / "xcheck_tb.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image), str(netlist)]
        + [str(path) for path in sram_models + bench], args.work / "iverilog.log")
    log = args.work / "xcheck.log"
    result = subprocess.run(["vvp", "-n", str(image), f"+samples={args.samples}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if "XCHECK" in line]
    print("\n".join(lines) or f"no XCHECK lines, see {log}")
    if result.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        fail(f"FAIL, see {log}")


if __name__ == "__main__":
    main()
