#!/usr/bin/env python3
"""Cell, flop and area count of the RTL by unit, at each sharing factor."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = {
    "u_inbuf": "Input buffer",
    "u_cohere": "Cohere and window",
    "u_transform": "Transform engine",
    "u_spectral": "Spectral stage",
    "u_trip2": "Trip-2 path",
    "u_records": "Dwell records",
    "u_output": "Output",
}
RING_UNITS = ["u_ring_node", "u_registers", "u_settings_sync", "u_main_reset", "u_ring_reset"]
PLAN_CELLS = 32000


def fail(message):
    sys.exit(f"count_cells: {message}")


def liberty_cells(path):
    """Area and flop flag of every cell in a Liberty file."""
    cells = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"area": None, "flop": False}
            continue
        if name is None:
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cells[name]["area"] is None:
            cells[name]["area"] = float(match.group(1))
        if re.match(r"\s*ff\s*\(", line):
            cells[name]["flop"] = True
    missing = [cell for cell, data in cells.items() if data["area"] is None]
    if not cells or missing:
        fail(f"{path}: no area for {missing[:3] or 'any cell'}")
    return cells


def synthesize(share, sources, stdcell_lib, sram_libs, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    stat_file = work / f"stat_share{share}.json"
    log_file = work / f"yosys_share{share}.log"
    stat_file.unlink(missing_ok=True)
    read_libs = "\n".join(f"read_liberty -lib {lib}" for lib in [stdcell_lib] + sram_libs)

    # Slang elaborates at read time, so the parameter is set there and chparam has nothing left to change.
    script = f"""
{read_libs}
read_slang --keep-hierarchy --top fifer_ros -G SHARE={share} {' '.join(str(source) for source in sources)}
hierarchy -check -top fifer_ros
synth -top fifer_ros -noabc
dfflibmap -liberty {stdcell_lib}
abc -liberty {stdcell_lib}
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -q -o {stat_file} stat -json
select fifer_ros
write_json -selected {work / f"top_share{share}.json"}
"""
    script_file = work / f"synth_share{share}.ys"
    script_file.write_text(script)
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(threads))
    result = subprocess.run(["yosys", "-q", "-l", str(log_file), "-s", str(script_file)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, env=environment)
    if result.returncode != 0 or not stat_file.exists():
        fail(f"yosys failed at SHARE={share}, see {log_file}\n{result.stderr[-2000:]}")
    return json.loads(stat_file.read_text())


def count_unit(modules, module, library, memo):
    """Standard cells, flops, area and macro area below one module."""
    if module in memo:
        return memo[module]
    total = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    for cell_type, number in modules[module]["num_cells_by_type"].items():
        if cell_type in modules:
            below = count_unit(modules, cell_type, library, memo)
            for key in total:
                total[key] += number * below[key]
        elif cell_type in library:
            cell = library[cell_type]
            if cell_type.startswith("RM_IHPSG13"):
                total["macros"] += number
                total["macro_area"] += number * cell["area"]
            else:
                total["cells"] += number
                total["flops"] += number * cell["flop"]
                total["area"] += number * cell["area"]
        else:
            fail(f"cell type {cell_type} in {module} is neither a module nor a library cell")
    memo[module] = total
    return total


def unit_table(stat, hierarchy, library):
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
    for data in modules.values():
        data["num_cells_by_type"] = {cell.lstrip("\\"): number
                                     for cell, number in data["num_cells_by_type"].items()}
    if "fifer_ros" not in modules:
        fail("no module fifer_ros in the statistics")
    memo = {}
    rows = {}
    ring = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    for instance, module in hierarchy.items():
        if module not in modules:
            fail(f"instance {instance} of {module} has no statistics")
        counted = count_unit(modules, module, library, memo)
        if instance in UNITS:
            rows[instance] = counted
        elif instance in RING_UNITS:
            for key in ring:
                ring[key] += counted[key]
        else:
            fail(f"top-level instance {instance} belongs to no unit")
    missing = [name for name in list(UNITS) + RING_UNITS if name not in rows and name not in hierarchy]
    if missing:
        fail(f"units missing from the netlist: {', '.join(missing)}")
    rows["ring"] = ring

    # Glue at the top level itself
    glue = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    for cell_type, number in modules["fifer_ros"]["num_cells_by_type"].items():
        if cell_type in library:
            glue["cells"] += number
            glue["flops"] += number * library[cell_type]["flop"]
            glue["area"] += number * library[cell_type]["area"]
    rows["top"] = glue

    total = {key: sum(row[key] for row in rows.values()) for key in glue}
    direct = count_unit(modules, "fifer_ros", library, memo)
    if direct["cells"] != total["cells"]:
        fail(f"unit cells add to {total['cells']}, the top holds {direct['cells']}")
    rows["total"] = total
    return rows


def top_instances(work, share):
    """Top-level instance names and their modules, from a JSON netlist of the top only."""
    netlist = work / f"top_share{share}.json"
    if not netlist.exists():
        fail(f"missing {netlist}")
    data = json.loads(netlist.read_text())
    top = data["modules"].get("fifer_ros")
    if top is None:
        fail(f"{netlist} has no module fifer_ros")
    return {name.lstrip("\\"): cell["type"].lstrip("\\") for name, cell in top["cells"].items()
            if not cell["type"].startswith("$") and not cell["type"].startswith("sg13g2_")}


LABELS = dict(UNITS, ring="Register ring, settings and resets", top="Top level", total="Total")


def paragraph(text):
    return textwrap.wrap(text, width=88) + [""]


def write_record(path, command, counts):
    limits = tomllib.loads((ROOT / "signoff/fifer_ros.limits.toml").read_text())
    ceiling = limits.get("cells")
    order = list(UNITS) + ["ring", "top", "total"]
    shares = sorted(counts)
    first = counts[shares[0]]["total"]
    lines = ["Cell count by unit", "==================", ""]
    lines += paragraph(
        f"``{command}`` synthesizes the RTL with Yosys, keeps the module hierarchy, maps it to the "
        "IHP SG13G2 standard cells with the slow-corner Liberty (1.08 V, 125 C) and sums every unit "
        "below its top-level instance. The cells exclude the six SRAM macros. The area is the Liberty "
        "area of the standard cells before scan replacement, clock tree, buffering and repair, so the "
        "placed block will be larger.")
    lines += paragraph(
        f"At SHARE = {shares[0]} the block has {first['cells']:,} cells, {first['flops']:,} of them "
        f"flops, in {first['area'] / 1e6:.2f} mm2 of standard cells, plus {first['macros']} macros "
        f"in {first['macro_area'] / 1e6:.2f} mm2. That is {first['cells'] / PLAN_CELLS:.1f} times "
        f"the 32,000 cells of the requirements"
        + (f", and above the sign-off ceiling of {ceiling:,} placed cells." if ceiling and first["cells"] > ceiling
           else "."))
    for share in shares[1:]:
        total = counts[share]["total"]
        change = total["cells"] - first["cells"]
        text = (f"At SHARE = {share} the block has {total['cells']:,} cells ({change:+,}) and "
                f"{total['flops']:,} flops in {total['area'] / 1e6:.2f} mm2.")
        if abs(change) < 0.01 * first["cells"]:
            text += (" The sharing factor changes only the schedules in this RTL, since every unit "
                     "keeps the same arithmetic at both values.")
        lines += paragraph(text)
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Unit"]
    for share in shares:
        lines += [f"     - Cells ({share})", f"     - Flops ({share})", f"     - Area um2 ({share})"]
    for name in order:
        lines.append(f"   * - {LABELS[name]}")
        for share in shares:
            row = counts[share][name]
            lines += [f"     - {row['cells']:,}", f"     - {row['flops']:,}", f"     - {row['area']:,.0f}"]
    path.write_text("\n".join(lines) + "\n")


def print_table(counts):
    shares = sorted(counts)
    header = f"{'unit':<36}" + "".join(f"{'cells':>9}{'flops':>8}{'area um2':>12}" for _ in shares)
    print(f"{'':<36}" + "".join(f"{'SHARE=' + str(share):>29}" for share in shares))
    print(header)
    for name in list(UNITS) + ["ring", "top", "total"]:
        print(f"{LABELS[name]:<36}" + "".join(
            f"{counts[share][name]['cells']:>9,}{counts[share][name]['flops']:>8,}{counts[share][name]['area']:>12,.0f}"
            for share in shares))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--share", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/cell_count")
    parser.add_argument("--record", type=Path, default=ROOT / "runs/cell_count.rst")
    parser.add_argument("--command", default="make cell-count")
    parser.add_argument("--jobs", type=int, default=2, help="synthesis runs at once")
    parser.add_argument("--threads", type=int, default=4, help="threads for all runs together")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    stdcell_lib = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    sram_libs = [Path(pdk) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib"
                 for macro in json.load(open(ROOT / "design.json"))["macros"]]
    sources = [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]
    for path in [stdcell_lib] + sram_libs + sources:
        if not path.exists():
            fail(f"missing input {path}")

    library = {}
    for lib in [stdcell_lib] + sram_libs:
        library.update(liberty_cells(lib))

    # ABC runs modules in parallel threads of its own, so the thread budget is split between the runs.
    jobs = min(args.jobs, len(args.share))
    threads = max(1, args.threads // jobs)

    def run(share):
        return share, synthesize(share, sources, stdcell_lib, sram_libs, args.work, threads)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        stats = dict(pool.map(run, args.share))

    counts = {}
    for share, stat in stats.items():
        counts[share] = unit_table(stat, top_instances(args.work, share), library)

    print_table(counts)
    write_record(args.record, args.command, counts)
    print(f"written {args.record}")


if __name__ == "__main__":
    main()
