#!/usr/bin/env python3
"""Scan capture test of a fifer_ros netlist: every scan flop after one capture cycle, against the RTL."""

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
RANDOM_STATES = 3
SHOWN = 5
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600
FOUR_STATE_TIMEOUT = 3600

# The workload offers a dwell every 162 cycles (full load) and stops 32 samples into the tenth. Its bench holds
# 3,072 samples.
WORKLOAD_INTERVAL = 162
WORKLOAD_STOP = 9 * 64 + 32
WORKLOAD_SAMPLES = 3072

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]+)?\s*\)")
FLOP_NAME = re.compile(r"^(.*)\$_(S?DFF[A-Z]*)_([NP01]+)_$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
LOGIC_OUTPUTS = {"X", "Y"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl\w+$")
SPARE_NAME = re.compile(r"spare_x\d+_y\d+_")
SRAM_MODEL = "i_SRAM_1P_behavioral_bm_bist"
INPUT_WIDTHS = (1, 16, 16, 16, 1, 1, 16)

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                      "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY"]


def fail(message):
    sys.exit(f"scan_capture: {message}")


def execute(command, log, timeout):
    """Exit code of a command, or None when it ran out of time and was killed with its children."""
    with open(log, "w") as output:
        process = subprocess.Popen([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            output.write(f"\nscan_capture: killed after {timeout} s\n")
            return None


def run(command, log, timeout=BUILD_TIMEOUT):
    code = execute(command, log, timeout)
    if code is None:
        fail(f"{Path(str(command[0])).name} ran out of its {timeout} s, see {log}")
    if code != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        fail(f"{Path(str(command[0])).name} failed (exit {code}), see {log}\n" + "\n".join(tail))


def net_name(text):
    return text.strip().lstrip("\\")


def bit_name(name, width, offset, upto, position):
    if width == 1:
        return name
    return f"{name}[{offset + (width - 1 - position if upto else position)}]"


def read_values(path, count, what):
    """Hex words of a dump, None for a word with an unknown digit."""
    values = []
    for token in path.read_text().split():
        if re.fullmatch(r"[0-9a-fA-F]+", token):
            values.append(int(token, 16))
        elif re.fullmatch(r"[0-9a-fA-FxXzZ]+", token):
            values.append(None)
        else:
            fail(f"{path} holds {token!r}, which is no hex word")
    if len(values) != count:
        fail(f"{path} holds {len(values)} {what}, not {count}")
    return values


class Netlist:
    """Cells, drivers and scan chains of a flat netlist."""

    def __init__(self, path):
        text = path.read_text()
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path} has assign statements, which this parser does not follow")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell == "module":
                continue
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                    pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
                elif net:
                    pins[pin] = net_name(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        declared = len(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s", text, re.M))
        parsed = sum(1 for cell, _ in self.cells.values() if cell.startswith(("sg13g2_", "RM_IHPSG13_")))
        if parsed != declared:
            fail(f"{declared - parsed} of {declared} cell instances in {path} could not be read")
        self.flops = sorted(name for name, (cell, _) in self.cells.items() if SCAN_FLOP.match(cell))
        # Spare registers are held in reset with no clock, outside the chains.
        self.spare_flops = sorted(name for name, (cell, _) in self.cells.items()
                                  if PLAIN_FLOP.match(cell) and SPARE_NAME.match(name))
        self.plain_flops = sorted(name for name, (cell, _) in self.cells.items()
                                  if PLAIN_FLOP.match(cell) and not SPARE_NAME.match(name))

    def source(self, net):
        """Walk back from a scan data net, through buffers, inverters and lockup latches, to a flop or scan_in."""
        inverted = 0
        latches = []
        for _ in range(64):
            match = re.fullmatch(r"scan_in\[(\d)\]", net)
            if match:
                return ("in", int(match.group(1))), inverted, latches
            name = self.driver.get(net)
            if name is None:
                return None, f"net {net} has no driver", latches
            cell, pins = self.cells[name]
            if SCAN_FLOP.match(cell):
                return ("flop", name), inverted, latches
            if BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                net = pins.get("A")
                inverted ^= 1
            elif LATCH.match(cell):
                net = pins.get("D")
                latches.append(name)
            else:
                return None, f"net {net} is driven by {cell} {name}", latches
            if net is None:
                return None, f"{cell} {name} has no input on the scan path", latches
        return None, f"the scan path through {net} is too long", latches

    def read_data_flops(self, macros):
        """Flops whose D input depends on an SRAM's read data within the cycle."""
        queue = deque(net for macro in macros for pin, net in self.cells[macro][1].items()
                      if pin.startswith("A_DOUT["))
        seen = set(queue)
        flops = set()
        while queue:
            for name, pin in self.loads[queue.popleft()]:
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell):
                    flops.add(name)
                    continue
                if not LOGIC_OUTPUTS & set(pins) or LATCH.match(cell):
                    continue
                for output in (pins[pin] for pin in LOGIC_OUTPUTS & set(pins)):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return flops

    def chains(self):
        """Each chain as (flop, inversion on the way into it) from scan_in, and the inversion on to scan_out."""
        following = {}
        problems = []
        latches = set()
        for flop in self.flops:
            start, inverted, passed = self.source(self.cells[flop][1].get("SCD", "<none>"))
            if start is None:
                problems.append(f"{flop}: {inverted}")
                continue
            if start in following:
                problems.append(f"{flop} and {following[start][0]} have the same scan source")
            following[start] = (flop, inverted)
            latches.update(passed)
        ends = {}
        for chain in range(CHAINS):
            start, inverted, passed = self.source(f"scan_out[{chain}]")
            if start is None or start[0] != "flop":
                problems.append(f"scan_out[{chain}]: {inverted if start is None else 'driven from a scan input'}")
                continue
            ends[start[1]] = (chain, inverted)
            latches.update(passed)
        if problems:
            fail("scan chains could not be traced:\n  " + "\n  ".join(problems[:10]))

        chains = []
        placed = set()
        for chain in range(CHAINS):
            order = []
            key = ("in", chain)
            while key in following:
                flop, inverted = following[key]
                if flop in placed:
                    fail(f"chain {chain} runs into a loop at {flop}")
                placed.add(flop)
                order.append((flop, inverted))
                key = ("flop", flop)
            if not order or order[-1][0] not in ends or ends[order[-1][0]][0] != chain:
                fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            chains.append((order, ends[order[-1][0]][1]))
        if len(placed) != len(self.flops):
            fail(f"{len(self.flops) - len(placed)} scan flops are on no chain from a scan input")
        return chains, sorted(latches)


def netnames(module):
    """Bit names of every public wire by bit id, and the bit id of every bit name."""
    names = defaultdict(list)
    bits = {}
    for name, wire in module["netnames"].items():
        if name.startswith("$"):
            continue
        width = len(wire["bits"])
        for position, bit in enumerate(wire["bits"]):
            full = bit_name(name, width, wire.get("offset", 0), wire.get("upto", 0), position)
            bits[full] = bit
            if not isinstance(bit, str):
                names[bit].append(full)
    return names, bits


class Declarations:
    """Unpacked dimensions of the RTL's variables, from Verilator's elaborated tree."""

    def __init__(self, tree_file):
        tree = json.load(open(tree_file))
        self.nodes = {}
        stack = [tree]
        while stack:
            node = stack.pop()
            if isinstance(node, dict):
                if "addr" in node:
                    self.nodes[node["addr"]] = node
                stack.extend(value for value in node.values() if isinstance(value, (list, dict)))
            elif isinstance(node, list):
                stack.extend(node)
        self.top = next(module for module in tree["modulesp"] if module["name"] == "fifer_ros")

    @staticmethod
    def children(node):
        for key, value in node.items():
            if key in ("modp", "dtypep", "refDTypep", "varp"):
                continue
            for child in value if isinstance(value, list) else [value]:
                if isinstance(child, dict) and "type" in child:
                    yield child

    def lookup(self, scope, name):
        queue = deque(self.children(scope))
        while queue:
            node = queue.popleft()
            if node.get("name") == name and node.get("type") in ("CELL", "GENBLOCK", "VAR"):
                return node
            if node.get("type") in ("GENBLOCK", "BEGIN"):
                queue.extend(self.children(node))
        return None

    def unpacked(self, path):
        """Ranges of a variable's unpacked dimensions, outermost first, or None if there is no such variable."""
        scope = self.top
        parts = path.split(".")
        for part in parts[:-1]:
            node = self.lookup(scope, part)
            if node is None or node["type"] == "VAR":
                return None
            scope = self.nodes[node["modp"]] if node["type"] == "CELL" else node
        node = self.lookup(scope, parts[-1])
        if node is None or node["type"] != "VAR":
            return None
        ranges = []
        dtype = self.nodes.get(node.get("dtypep"))
        while dtype is not None:
            if dtype["type"] == "REFDTYPE":
                dtype = self.nodes.get(dtype.get("refDTypep"))
                continue
            if dtype["type"] != "UNPACKARRAYDTYPE":
                break
            left, right = map(int, re.fullmatch(r"\[(-?\d+):(-?\d+)\]", dtype["declRange"]).groups())
            ranges.append((left, right))
            dtype = self.nodes.get(dtype.get("refDTypep"))
        return ranges


def stream_order(ranges):
    """Index tuples of an unpacked array in stream order, leftmost index first."""
    result = [()]
    for left, right in ranges:
        step = 1 if right >= left else -1
        result = [prefix + (index,) for prefix in result for index in range(left, right + step, step)]
    return result


class Registers:
    """The RTL's registers as elements that a testbench can write by name, and the bit names they hold."""

    def __init__(self, registers_file, declarations):
        module = json.load(open(registers_file))["modules"]["fifer_ros"]
        flop_bits = set()
        for cell in module["cells"].values():
            if cell["type"].startswith("$") and "ff" in cell["type"]:
                flop_bits.update(bit for bit in cell["connections"]["Q"] if not isinstance(bit, str))
            elif "latch" in cell["type"]:
                fail(f"the RTL has a latch ({cell['type']}), which this test does not model")
        self.elements = []
        self.bits = {}
        self.names = []
        problems = []

        # Flattened variables. Yosys puts the leftmost element of an unpacked array in the top bits.
        for name, wire in sorted(module["netnames"].items()):
            if name.startswith("$"):
                continue
            held = {position for position, bit in enumerate(wire["bits"]) if bit in flop_bits}
            if not held:
                continue
            width = len(wire["bits"])
            ranges = declarations.unpacked(name)
            if ranges is None:
                problems.append(f"{name} is not found in the elaborated RTL")
                continue
            flat = [bit_name(name, width, wire.get("offset", 0), wire.get("upto", 0), position)
                    for position in range(width)]
            if ranges:
                order = stream_order(ranges)
                size = width // len(order)
                parts = [(name + "".join(f"[{value}]" for value in index),
                          range((len(order) - 1 - rank) * size, (len(order) - rank) * size))
                         for rank, index in enumerate(order)]
            else:
                parts = [(name, range(width))]
            for expression, covered in parts:
                count = sum(1 for position in covered if position in held)
                if count == 0:
                    continue
                if count != len(covered):
                    problems.append(f"{expression} is partly a register")
                for bit, position in enumerate(covered):
                    self.bits[flat[position]] = (len(self.elements), bit)
                    self.names.append(flat[position])
                self.elements.append((expression, len(covered)))

        # Memories, one element per word
        self.memories = {}
        for cell in module["cells"].values():
            if cell["type"] != "$mem_v2":
                continue
            name = cell["parameters"]["MEMID"].lstrip("\\")
            size, width, offset = (int(cell["parameters"][key], 2) for key in ("SIZE", "WIDTH", "OFFSET"))
            self.memories[name] = (len(self.elements), size, width)
            for word in range(size):
                for bit in range(width):
                    self.bits[f"{name}[{offset + word}][{bit}]"] = (len(self.elements), bit)
                    self.names.append(f"{name}[{offset + word}][{bit}]")
                self.elements.append((f"{name}[{offset + word}]", width))
        if problems:
            fail("RTL registers that cannot be written by name:\n  " + "\n  ".join(problems))

    def memory_bit(self, name):
        """Element and bit of a flop mapped from a memory, whose words synthesis may have joined into one."""
        for memory, (first, size, width) in self.memories.items():
            match = re.fullmatch(re.escape(memory) + r"\[(\d+)\]\[(\d+)\]", name)
            if not match:
                continue
            word, bit = int(match.group(1)), int(match.group(2))
            if bit >= width and word == 0:
                word, bit = bit // width, bit % width
            if word < size and bit < width:
                return first + word, bit
        return None


def yosys_inventory(work, sources, liberties):
    """The RTL's registers, their other names, and the RTL reduced as synthesis reduces it, as JSON."""
    script = work / "rtl.ys"
    script.write_text("\n".join(
        [f"read_liberty -lib {liberty}" for liberty in liberties]
        + [f"read_slang --top fifer_ros {' '.join(map(str, sources))}",
           "hierarchy -check -top fifer_ros",
           "proc",
           "flatten",
           "memory_collect",
           f"write_json {work / 'registers.json'}",
           "setattr -set keep 1 t:$*ff* t:$mem_v2",
           "opt_clean",
           f"write_json {work / 'aliases.json'}",
           "attrmap -remove keep",
           "opt -full",
           "memory -nomap",
           "opt -full",
           "opt_dff -sat",
           "opt -full",
           "techmap",
           "opt -fast",
           "opt_dff -sat",
           "opt -fast",
           "opt_clean",
           f"write_json {work / 'reduced.json'}"]) + "\n")
    run(["yosys", "-q", "-s", script], work / "yosys.log")


def sram_tasks(macros):
    lines = open_task("load_srams", "r")
    for path, words, width in macros:
        lines += [f"  for (int address = 0; address < {words}; address++) begin",
                  "    word = next_word(file, path);",
                  f"    {path}.memory[address] <= word[{width - 1}:0];",
                  "  end",
                  "  word = next_word(file, path);",
                  f"  {path}.dr_r <= word[{width - 1}:0];"]
    lines += ["  $fclose(file);", "endtask", ""]
    lines += open_task("dump_srams", "w")
    for path, words, width in macros:
        lines += [f"  for (int address = 0; address < {words}; address++) begin",
                  f"    $fdisplay(file, \"%h\", {path}.memory[address]);",
                  "  end",
                  f"  $fdisplay(file, \"%h\", {path}.dr_r);"]
    return lines + ["  $fclose(file);", "endtask"]


def open_task(name, mode):
    return [f"task automatic {name}(input string path);",
            "  int file;",
            "  logic [ACCESS_WIDTH-1:0] word;",
            f"  file = $fopen(path, \"{mode}\");",
            "  if (file == 0) begin",
            "    $display(\"CAPTURE FAIL cannot open %s\", path);",
            "    $finish;",
            "  end"]


def access_header(width, what):
    return [f"// {what}, written by scripts/scan_capture.py",
            "",
            f"localparam int ACCESS_WIDTH = {width};",
            "",
            "function automatic logic [ACCESS_WIDTH-1:0] next_word(input int file, input string path);",
            "  logic [ACCESS_WIDTH-1:0] word;",
            "  if ($fscanf(file, \"%h\", word) != 1) begin",
            "    $display(\"CAPTURE FAIL %s ends early\", path);",
            "    $finish;",
            "  end",
            "  return word;",
            "endfunction",
            ""]


def write_rtl_access(path, registers, macros):
    # An enumerated register takes its value through a cast to its own type.
    lines = access_header(max(width for _, width in registers.elements), "Registers and SRAMs of the RTL")
    lines += open_task("load_registers", "r")
    for expression, width in registers.elements:
        lines += ["  word = next_word(file, path);",
                  f"  dut.{expression} <= type(dut.{expression})'(word[{width - 1}:0]);"]
    lines += ["  $fclose(file);", "endtask", ""]
    lines += open_task("dump_registers", "w")
    lines += [f"  $fdisplay(file, \"%h\", dut.{expression});" for expression, _ in registers.elements]
    lines += ["  $fclose(file);", "endtask", ""]
    lines += sram_tasks([(f"dut.{name}.{SRAM_MODEL}", words, width) for name, words, width in macros])
    path.write_text("\n".join(lines) + "\n")


def write_netlist_access(path, macros):
    lines = access_header(max(width for _, _, width in macros), "SRAMs of the netlist")
    lines += sram_tasks([(f"dut.\\{name} .{SRAM_MODEL}", words, width) for name, words, width in macros])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist of fifer_ros with stitched chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/scan_capture")
    parser.add_argument("--samples", type=Path, default=ROOT / "tests/cases/mixed.samples.hex")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random states")
    parser.add_argument("--jobs", type=int, default=4, help="processes at a time")
    parser.add_argument("--four-state", action="store_true",
                        help="also run the first state in Icarus, where an unknown capture shows as x")
    args = parser.parse_args()
    started = time.monotonic()

    pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    liberty = libs / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    design = json.load(open(ROOT / "design.json"))
    macro_types = design["macros"]
    sram_liberties = [libs / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in macro_types]
    sram_models = [libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sram_models += [libs / f"sg13g2_sram/verilog/{macro}.v" for macro in macro_types]
    sources = [ROOT / name for name in design["files"]]
    gate_model = ROOT / "tb/models/sg13g2_slgcp_1.sv"
    gate_bench = ROOT / "tb/scan_capture_tb.sv"
    rtl_bench = ROOT / "tb/scan_capture_rtl_tb.sv"
    for path in [args.netlist, liberty, args.samples, gate_model, gate_bench, rtl_bench] + sram_liberties \
            + sram_models + sources:
        if not path.exists():
            fail(f"missing input {path}")
    sample_words = [token for token in args.samples.read_text().split() if re.fullmatch(r"[0-9a-fA-F]+", token)]
    if len(sample_words) < WORKLOAD_SAMPLES:
        fail(f"{args.samples} holds {len(sample_words)} samples, not {WORKLOAD_SAMPLES}")
    for tool in ["yosys", "verilator"] + (["iverilog", "vvp"] if args.four_state else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    work = args.work.resolve()
    states = work / "states"
    shutil.rmtree(states, ignore_errors=True)
    states.mkdir(parents=True)
    jobs = max(2, args.jobs)

    # Chains
    netlist = Netlist(args.netlist)
    if netlist.plain_flops:
        fail(f"{len(netlist.plain_flops)} flops without scan (first {netlist.plain_flops[0]}) cannot be loaded")
    if not netlist.flops:
        fail(f"{args.netlist} has no scan flops")
    chains, latches = netlist.chains()
    lengths = [len(order) for order, _ in chains]
    depth = max(lengths)
    macros = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        if cell in macro_types:
            words, width = map(int, re.search(r"_(\d+)x(\d+)_", cell).groups())
            macros.append((name, words, width))
    read_data = netlist.read_data_flops([name for name, _, _ in macros])
    print(f"netlist      {args.netlist}")
    print(f"chains       {len(netlist.flops)} scan flops on {CHAINS} chains of {min(lengths)} to {depth}, "
          f"lockup latches {', '.join(latches) or 'none'}")
    print(f"spares       {len(netlist.spare_flops)} spare flops left out")

    # Netlist bench, beside the RTL's register list
    write_netlist_access(work / "scan_capture_srams.svh", macros)
    cells = work / "sg13g2_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        work / "cells.log")
    gate_build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_capture_tb",
                  "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique"] + VERILATOR_WARNINGS \
        + ["--build-jobs", str(jobs - 1), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", f"-I{work}",
           "--Mdir", work / "gate", "-o", "scan_capture_tb", cells, args.netlist] + sram_models \
        + [gate_model, gate_bench]
    tree_build = ["verilator", "--json-only", "--top-module", "fifer_ros", "-DFUNCTIONAL", f"-I{ROOT / 'rtl'}",
                  "--Mdir", work / "tree"] + VERILATOR_WARNINGS + sources + sram_models + [gate_model]
    with ThreadPoolExecutor(max_workers=1) as pool:
        gate = pool.submit(run, gate_build, work / "gate_build.log")
        run(tree_build, work / "tree.log")
        yosys_inventory(work, sources, [liberty] + sram_liberties)
        gate.result()
    registers = Registers(work / "registers.json", Declarations(work / "tree/Vfifer_ros.tree.json"))

    # Flops on RTL register bits, by the register's name or one of its other names
    alias_names, alias_bits = netnames(json.load(open(work / "aliases.json"))["modules"]["fifer_ros"])
    register_of = {}
    for name in registers.names:
        bit = alias_bits.get(name)
        for alias in alias_names.get(bit, [name]) if bit is not None else [name]:
            register_of.setdefault(alias, name)
    mapping = {}
    inverted = {}
    unmapped = []
    for flop in netlist.flops:
        match = FLOP_NAME.match(flop)
        target = None
        if match:
            target = registers.memory_bit(match.group(1))
            if target is None and match.group(1) in register_of:
                target = registers.bits[register_of[match.group(1)]]
        if target is None:
            unmapped.append(flop)
            continue
        mapping[flop] = target
        # Synthesis makes a flop with an asynchronous set from the reset-only scan flop and an inverter at
        # either side, so that cell holds the complement of the register.
        inverted[flop] = int(match.group(2) in ("DFF", "DFFE") and match.group(3)[2:3] == "1")
    flop_of = defaultdict(list)
    for flop, target in mapping.items():
        flop_of[target].append(flop)
    shared = [flops for flops in flop_of.values() if len(flops) > 1]
    print(f"mapping      {len(mapping)} flops on RTL register bits, {sum(inverted.values())} of them holding the "
          f"complement (asynchronous set)")

    # RTL register bits without a flop: constant, merged into another register, or read by nothing, which
    # leaves the wire undriven (or undefined) after the reduction
    reduced = json.load(open(work / "reduced.json"))["modules"]["fifer_ros"]
    reduced_names, reduced_bits = netnames(reduced)
    driven = set()
    for cell in reduced["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                driven.update(bits)
    for port in reduced["ports"].values():
        if port["direction"] == "input":
            driven.update(port["bits"])
    flop_by_name = {FLOP_NAME.match(flop).group(1): flop for flop in mapping}
    constant = {}
    merged = {}
    unused = []
    unresolved = []
    for name in registers.names:
        target = registers.bits[name]
        if target in flop_of:
            continue
        bit = reduced_bits.get(name)
        partners = [flop_by_name[alias] for alias in reduced_names.get(bit, []) if alias in flop_by_name]
        if bit in ("0", "1"):
            constant[target] = int(bit)
        elif bit == "x" or (bit is not None and bit not in driven):
            unused.append(name)
        elif bit is None or isinstance(bit, str):
            unresolved.append(name)
        elif partners:
            merged[target] = mapping[partners[0]]
        else:
            unresolved.append(name)
    element_name = {target: name for name, target in registers.bits.items()}
    with open(work / "rtl_only.txt", "w") as output:
        output.writelines(f"{element_name[target]} constant {value}\n" for target, value in sorted(constant.items()))
        output.writelines(f"{element_name[target]} merged into {element_name[partner]}\n"
                          for target, partner in sorted(merged.items()))
        output.writelines(f"{name} unused\n" for name in unused)
        output.writelines(f"{name} unresolved\n" for name in unresolved)
    print(f"RTL only     {len(constant) + len(merged) + len(unused) + len(unresolved)} register bits without a "
          f"flop: {len(constant)} constant, {len(merged)} merged into another register, {len(unused)} unused, "
          f"{len(unresolved)} unresolved")

    failures = []
    if unmapped:
        failures.append(f"{len(unmapped)} flops have no RTL register: {', '.join(unmapped[:SHOWN])}")
    if shared:
        failures.append(f"{len(shared)} RTL register bits have more than one flop: {', '.join(shared[0])}")
    if unresolved:
        failures.append(f"{len(unresolved)} RTL register bits have no flop and no known value: "
                        f"{', '.join(unresolved[:SHOWN])}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # RTL bench and the workload's mid-dwell state
    write_rtl_access(work / "scan_capture_rtl.svh", registers, macros)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_capture_rtl_tb",
         "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique"] + VERILATOR_WARNINGS
        + ["--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", f"-I{ROOT / 'rtl'}", f"-I{work}",
           "--Mdir", work / "rtl", "-o", "scan_capture_rtl_tb"] + sources + sram_models + [gate_model, rtl_bench],
        work / "rtl_build.log")
    rtl_image = work / "rtl/scan_capture_rtl_tb"
    gate_image = work / "gate/scan_capture_tb"
    seeds = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    run([rtl_image, f"+workload={states / 'mid-dwell'}", f"+samples={args.samples.resolve()}",
         f"+interval={WORKLOAD_INTERVAL}", f"+stop={WORKLOAD_STOP}"] + seeds, work / "workload.log", RUN_TIMEOUT)
    lines = [line for line in (work / "workload.log").read_text().splitlines() if line.startswith("WORKLOAD")]
    if not lines or lines[-1] != "WORKLOAD DONE":
        fail(f"the workload did not finish, see {work / 'workload.log'}")
    print(f"workload     {lines[0].removeprefix('WORKLOAD ')}")

    element_count = len(registers.elements)
    sram_words = sum(words + 1 for _, words, _ in macros)

    def rtl_bit(values, target):
        value = values[target[0]]
        return None if value is None else (value >> target[1]) & 1

    # Pseudo-random states are drawn as cell values, the mid-dwell state is as the RTL left it.
    names = [f"random-{index + 1}" for index in range(RANDOM_STATES)] + ["mid-dwell"]
    loaded = {}
    for name in names:
        prefix = states / name
        if name == "mid-dwell":
            values = read_values(prefix.with_suffix(".registers"), element_count, "register words")
            if None in values:
                fail(f"the workload left unknown register values in {prefix.with_suffix('.registers')}")
            broken = [element_name[target] for target, value in constant.items() if rtl_bit(values, target) != value]
            broken += [element_name[target] for target, partner in merged.items()
                       if rtl_bit(values, target) != rtl_bit(values, partner)]
            if broken:
                failures.append(f"mid-dwell: {len(broken)} RTL-only register bits differ from what synthesis "
                                f"assumed: {', '.join(broken[:SHOWN])}")
            cells_held = {flop: rtl_bit(values, target) ^ inverted[flop] for flop, target in mapping.items()}
        else:
            generator = random.Random(f"{args.seed}/{name}")
            cells_held = {flop: generator.getrandbits(1) for flop in netlist.flops}
            bits = {target: cells_held[flop] ^ inverted[flop] for flop, target in mapping.items()}
            bits.update(constant)
            bits.update({target: bits[partner] for target, partner in merged.items()})
            for name_unused in unused:
                bits[registers.bits[name_unused]] = generator.getrandbits(1)
            values = [0] * element_count
            for (element, bit), value in bits.items():
                values[element] |= value << bit
            prefix.with_suffix(".registers").write_text("".join(f"{value:x}\n" for value in values))
            words = [generator.getrandbits(width) for _, count, width in macros for _ in range(count + 1)]
            prefix.with_suffix(".srams").write_text("".join(f"{word:x}\n" for word in words))
            inputs = [generator.getrandbits(width) for width in INPUT_WIDTHS]
            prefix.with_suffix(".inputs").write_text(" ".join(f"{value:x}" for value in inputs) + "\n")
        read_values(prefix.with_suffix(".srams"), sram_words, "SRAM words")
        read_values(prefix.with_suffix(".inputs"), len(INPUT_WIDTHS), "input values")
        loaded[name] = cells_held

        # Scan-in vectors: a short chain takes filler first, and the last vector lands in the first flop.
        columns = []
        for order, _ in chains:
            parity = 0
            column = []
            for flop, hop in order:
                parity ^= hop
                column.append(cells_held[flop] ^ parity)
            columns.append([0] * (depth - len(column)) + column[::-1])
        prefix.with_suffix(".vectors").write_text("".join(
            "".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(depth)))

    # Expected state from the RTL, and the netlist's, several states at a time
    def gate_arguments(prefix):
        return [f"+inputs={prefix}.inputs", f"+vectors={prefix}.vectors", f"+srams={prefix}.srams",
                f"+unload={depth}"]

    def simulate(name):
        prefix = states / name
        execute([rtl_image, f"+capture={prefix}"] + seeds, prefix.with_suffix(".rtl.log"), RUN_TIMEOUT)
        execute([gate_image] + gate_arguments(prefix) + seeds, prefix.with_suffix(".gate.log"), RUN_TIMEOUT)
        return name, name, prefix.with_suffix(".gate.log")

    # Icarus keeps unknown values, but needs several minutes for a state, so it runs the first one only.
    def simulate_four_state():
        image = work / "scan_capture_tb.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{work}", "-s", "scan_capture_tb", "-o", image, cells,
             args.netlist] + sram_models + [gate_model, gate_bench], work / "iverilog.log")
        log = (states / names[0]).with_suffix(".icarus.log")
        execute(["vvp", "-n", image] + gate_arguments(states / names[0]), log, FOUR_STATE_TIMEOUT)
        return f"{names[0]} (Icarus)", names[0], log

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        four_state = pool.submit(simulate_four_state) if args.four_state else None
        runs = list(pool.map(simulate, names))
        if four_state:
            runs.append(four_state.result())

    # Every flop against the RTL
    chain_of = {flop: chain for chain, (order, _) in enumerate(chains) for flop, _ in order}
    print("state                flops  mismatches  unknown  changed by the capture")
    for label, name, gate_log in runs:
        prefix = states / name
        rtl_log = prefix.with_suffix(".rtl.log")
        if "CAPTURE DONE" not in rtl_log.read_text().splitlines():
            failures.append(f"{label}: the RTL capture did not finish, see {rtl_log}")
            continue
        lines = gate_log.read_text().splitlines()
        samples = [line.split()[-1] for line in lines if line.startswith("CAPTURE ") and line != "CAPTURE DONE"]
        if "CAPTURE DONE" not in lines or len(samples) != depth + 1 \
                or any(not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, sample) for sample in samples):
            failures.append(f"{label}: the netlist capture did not finish, see {gate_log}")
            continue
        result = read_values(prefix.with_suffix(".result"), element_count, "register words")

        # Line k of the unload shows the flop k places before the end of each chain.
        captured = {}
        for chain, (order, out_hop) in enumerate(chains):
            parity = out_hop
            for position in reversed(range(len(order))):
                flop, hop = order[position]
                seen = samples[len(order) - 1 - position][CHAINS - 1 - chain]
                captured[flop] = int(seen) ^ parity if seen in "01" else None
                parity ^= hop
        wrong = []
        for flop, target in mapping.items():
            expected = rtl_bit(result, target)
            expected = None if expected is None else expected ^ inverted[flop]
            if expected is None or captured[flop] != expected:
                wrong.append((flop, expected, captured[flop]))
        unknown = sum(1 for flop in mapping if captured[flop] is None)
        changed = sum(1 for flop in mapping if captured[flop] is not None and captured[flop] != loaded[name][flop])
        print(f"{label:20s} {len(mapping):5d}  {len(wrong):10d}  {unknown:7d}  {changed:6d}")
        if wrong:
            by_chain = defaultdict(int)
            for flop, _, _ in wrong:
                by_chain[chain_of[flop]] += 1
            print("    by chain " + ", ".join(f"{chain}: {count}" for chain, count in sorted(by_chain.items())))
            failures.append(f"{label}: {len(wrong)} of {len(mapping)} flops differ from the RTL")
        for flop, expected, seen in wrong[:SHOWN]:
            print(f"    {flop}: RTL {'x' if expected is None else expected}, "
                  f"netlist {'x' if seen is None else seen} (cell value)")

    print(f"SRAM data    {len(read_data)} flops take SRAM read data at D. They are compared because both "
          f"simulations set the SRAM state after the load, which a tester cannot do.")
    print("masked       none")
    print(f"run time     {time.monotonic() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
