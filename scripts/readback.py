#!/usr/bin/env python3
"""Read the hand-off views of fifer_ros back as the chip reads them and set them beside the block's sign-off."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "fifer_ros"

# View corner and the sign-off corner of the same libraries
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Each mode's clocks (period, rise and fall in ns), the ports that it holds constant and the library name of its
# timing views. Both test modes hold scan_mode and the resets. scan_en is held through the shift and timed as a scan
# input in the capture.
MODES = {
    "func": {"clocks": {"clk": (7.5, 0.0, 3.75), "ring_clk": (40.0, 0.0, 20.0)},
             "constant": {"scan_en": "0", "scan_mode": "0"},
             "library": DESIGN},
    "shift": {"clocks": {"clk": (40.0, 0.0, 20.0), "ring_clk": (40.0, 0.0, 20.0)},
              "constant": {"scan_en": "1", "scan_mode": "1", "rst_n": "1", "ring_rst_n": "1"},
              "library": f"{DESIGN}_shift"},
    "capture": {"clocks": {"clk": (40.0, 0.0, 20.0), "ring_clk": (40.0, 30.0, 35.0)},
                "constant": {"scan_mode": "1", "rst_n": "1", "ring_rst_n": "1"},
                "library": f"{DESIGN}_capture"},
}

# Pin plan: interface, port pattern, edge
PLAN = [
    ("samples", r"smp_", "north"),
    ("results", r"res_", "south"),
    ("ring in", r"ring_in_", "west"),
    ("ring out", r"ring_out_", "east"),
    ("clocks, resets", r"(clk|ring_clk|rst_n|ring_rst_n)$", "west"),
    ("scan", r"scan_", "west"),
]
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4"}

# Besides the constant ports, the resets have no hold check in any mode.
NO_HOLD = {"rst_n", "ring_rst_n"}

# Interfaces of the timing table and the figures of each
FIGURES = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
TIMING_GROUPS = [("samples", r"smp_", FIGURES), ("results", r"res_", FIGURES), ("ring", r"ring_(in|out)_", FIGURES),
                 ("scan", r"scan_(in|out)\[", FIGURES), ("scan enable", r"scan_en$", FIGURES[:2])]

# Figures for which the larger value is the worse. For the minimum clock-to-output the smaller is.
WORSE_HIGH = {"setup", "hold", "clock_to_output_max"}


def fail(message):
    sys.exit(f"readback: {message}")


def interface(port):
    for name, pattern, edge in PLAN:
        if re.match(pattern, port):
            return name, edge
    return None, None


def timing_view(mode, corner):
    return f"{DESIGN}_{corner}.lib" if mode == "func" else f"{DESIGN}_{mode}_{corner}.lib"


def check_views(views):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [timing_view(mode, corner) for mode in MODES for corner in CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        fail(f"views missing or empty in {views}: {', '.join(missing)}")


def run_session(views, mode, corner, work, openroad):
    figures = work / f"figures_{mode}_{corner}.tsv"
    figures.unlink(missing_ok=True)
    log = work / f"readback_{mode}_{corner}.log"
    clocks = " ".join(f"{clock} {{{' '.join(map(str, shape))}}}" for clock, shape in MODES[mode]["clocks"].items())
    environment = dict(os.environ, DESIGN_NAME=DESIGN, LEF=str(views / f"{DESIGN}.lef"),
                       LIBERTY=str(views / timing_view(mode, corner)), CORNER=corner, MODE=mode, CLOCKS=clocks,
                       FIGURES=str(figures))
    with open(log, "w") as output:
        try:
            result = subprocess.run(openroad + [str(ROOT / "scripts/readback.tcl")], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"{mode} {corner} session timed out, see {log}")
    if result.returncode != 0 or not figures.exists():
        tail = log.read_text().splitlines()[-5:]
        fail(f"{mode} {corner} session failed, see {log}\n" + "\n".join(tail))
    return parse_figures(figures)


def parse_figures(path):
    pins, straps, timing, missing, size = {}, [], {}, [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "size":
                size = (float(fields[2]), float(fields[3]))
            elif fields[0] == "pin":
                pins[fields[1]] = {"edges": fields[2].split(","), "layers": fields[3].split(","),
                                   "box": tuple(float(value) for value in fields[4:8])}
            elif fields[0] == "strap":
                straps.append((fields[1], fields[2], *(float(value) for value in fields[3:7])))
            elif fields[0] == "timing":
                # A port can be checked twice against one clock (recovery and setup), and the worse is kept.
                key, value = (fields[1], fields[3], fields[2]), float(fields[4])
                if key in timing:
                    value = (min if fields[3] == "clock_to_output_min" else max)(value, timing[key])
                timing[key] = value
            elif fields[0] == "none":
                missing.append((fields[1], fields[2]))
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            fail(f"{path}:{number} cannot be read: {line}")
    if size is None or not pins:
        fail(f"{path} holds no outline or no pins")
    return {"size": size, "pins": pins, "straps": straps, "timing": timing, "missing": missing}


def check_pins(figures, size):
    errors, rows = [], {}
    for port, pin in sorted(figures["pins"].items()):
        name, edge = interface(port)
        if name is None:
            errors.append(f"{port} belongs to no interface of the pin plan")
            continue
        if pin["edges"] != [edge]:
            errors.append(f"{port} is on {'+'.join(pin['edges'])}, the plan puts it {edge}")
        if not set(pin["layers"]) <= SIGNAL_LAYERS:
            errors.append(f"{port} is on {','.join(pin['layers'])}, outside Metal2 to Metal4")
        low, high = (0, 2) if edge in ("north", "south") else (1, 3)
        along = (pin["box"][low] + pin["box"][high]) / 2
        row = rows.setdefault(name, {"edge": edge, "sides": set(), "layers": set(), "low": along, "high": along,
                                     "count": 0})
        row["sides"].update(pin["edges"])
        row["layers"].update(pin["layers"])
        row["low"], row["high"] = min(row["low"], along), max(row["high"], along)
        row["count"] += 1
    print(f"\nPins of {DESIGN}.lef in the test top, block of {size[0]:.1f} x {size[1]:.1f} um "
          "(position along the edge, um from the south-west corner)")
    print(f"{'interface':16s} {'plan':6s} {'LEF':12s} {'pins':>5s} {'layers':22s} {'from':>9s} {'to':>9s}")
    for name, _, edge in PLAN:
        if name not in rows:
            errors.append(f"no pin of {name} in the abstract")
            continue
        row = rows[name]
        print(f"{name:16s} {edge:6s} {'+'.join(sorted(row['sides'])):12s} {row['count']:5d} "
              f"{','.join(sorted(row['layers'])):22s} {row['low']:9.2f} {row['high']:9.2f}")
    return errors


def check_straps(straps, size):
    """Supply pins: TopMetal1 straps across the block, and any other shapes of the supply pins by edge."""
    errors = []
    print("\nSupply straps of the abstract")
    print(f"{'net':5s} {'layer':10s} {'straps':>6s} {'width':>7s} {'pitch':>7s} {'first x':>9s} {'last x':>9s}")
    for net in ("VDD", "VSS"):
        full = sorted({(shape[2], shape[4]) for shape in straps if shape[0] == net and shape[1] == "TopMetal1"
                       and shape[3] <= 0.0 and shape[5] >= size[1]})
        if not full:
            errors.append(f"{net} has no TopMetal1 strap across the block")
            continue
        widths = sorted({round(high - low, 3) for low, high in full})
        pitches = sorted({round(full[index + 1][0] - full[index][0], 3) for index in range(len(full) - 1)})
        print(f"{net:5s} {'TopMetal1':10s} {len(full):6d} {','.join(map(str, widths)):>7s} "
              f"{','.join(map(str, pitches)):>7s} {full[0][0]:9.2f} {full[-1][0]:9.2f}")
    others = [shape for shape in straps if shape[1] != "TopMetal1"]
    for net, layer in sorted({(shape[0], shape[1]) for shape in others}):
        shapes = [shape for shape in others if shape[0] == net and shape[1] == layer]
        west = sorted(shape[3] for shape in shapes if shape[2] <= 0.0)
        east = sorted(shape[3] for shape in shapes if shape[4] >= size[0])
        print(f"{net:5s} {layer:10s} {len(shapes):6d} pin shapes, {len(west)} on the west edge and {len(east)} "
              f"on the east edge, y from {min(shape[3] for shape in shapes):.2f} to "
              f"{max(shape[5] for shape in shapes):.2f}")
        if len(west) + len(east) != len(shapes):
            errors.append(f"{net} has {layer} pin shapes away from the west and east edges")
    return errors


def check_netlist(views, pins):
    """Ports of the netlist view against the abstract's pins."""
    header = []
    with open(views / f"{DESIGN}.v") as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|assign|\w+\s+\S+\s*\()", line) \
                    and not re.match(r"\s*(input|output)", line):
                break
            if inside:
                header.append(line)
    if not header:
        fail(f"{DESIGN}.v holds no module {DESIGN}")
    ports = set()
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", "".join(header)):
        for port in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    signals = set(pins)
    errors = [f"netlist port {port} has no pin in the abstract" for port in sorted(ports - signals - {"VDD", "VSS"})]
    errors += [f"abstract pin {port} is not a netlist port" for port in sorted(signals - ports)]
    print(f"\nNetlist view: {len(ports)} ports, {len(signals)} signal pins in the abstract")
    return errors


def clock_shapes(text, pattern):
    """Clocks of an SDC text as {name: (period, rise, fall)}, with the default waveform where none is given."""
    shapes = {}
    for name, period, waveform in re.findall(pattern, text):
        edges = [float(edge) for edge in waveform.split()] if waveform else [0.0, float(period) / 2]
        shapes[name] = (float(period), *edges)
    return shapes


def same_clocks(found, expected):
    return found.keys() == expected.keys() and all(
        math.isclose(value, other, abs_tol=0.001)
        for name in expected for value, other in zip(found[name], expected[name]))


def check_constraints(views):
    errors = []
    for mode, settings in MODES.items():
        name = f"{DESIGN}_{mode}.sdc"
        text = (views / name).read_text()
        found = clock_shapes(text, r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{([\d. ]+)\})?")
        if not same_clocks(found, settings["clocks"]):
            errors.append(f"{name} clocks {found}, the {mode} mode has {settings['clocks']}")
        held = dict((port, value) for value, port in
                    re.findall(r"set_case_analysis (\S+) \[get_ports \{?([\w\[\]]+)\}?\]", text))
        if held != settings["constant"]:
            errors.append(f"{name} holds {held}, the {mode} mode holds {settings['constant']}")
    for corner in CORNERS:
        with open(views / f"{DESIGN}_{corner}.spef") as spef:
            head = "".join(spef.readline() for _ in range(20))
        if not re.search(rf'\*DESIGN\s+"?{DESIGN}"?', head):
            errors.append(f"{DESIGN}_{corner}.spef does not name design {DESIGN}")
    print(f"Constraint views: clocks and constant ports of {', '.join(MODES)} as the modes set them; parasitic "
          f"views name {DESIGN}")
    return errors


def check_library(views, mode, corner):
    """Library and cell name of a timing view."""
    name = timing_view(mode, corner)
    text = (views / name).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    errors = []
    if library is None or library.group(1) != MODES[mode]["library"]:
        errors.append(f"{name} is library {library and library.group(1)}, expected {MODES[mode]['library']}")
    if cells != [DESIGN]:
        errors.append(f"{name} holds cells {cells}, expected {DESIGN} alone")
    return errors


def check_layout(views, size):
    try:
        import klayout.db as layout_db
    except ImportError:
        fail("the KLayout Python module is needed to read the GDS view")
    layout = layout_db.Layout()
    layout.read(str(views / f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [f"GDS top cells are {tops}, expected {DESIGN} alone"]
    box = layout.top_cell().dbbox()
    print(f"GDS view: top cell {DESIGN}, extent {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um")
    if box.left < -0.005 or box.bottom < -0.005 or box.right > size[0] + 0.005 or box.top > size[1] + 0.005:
        return [f"GDS extends beyond the abstract's outline of {size[0]} x {size[1]} um"]
    return []


def insertion(views, mode, corner):
    """Clock insertion of a timing view, from its clock tree path arcs."""
    name = timing_view(mode, corner)
    text = (views / name).read_text()
    result = {}
    for clock in ("clk", "ring_clk"):
        block = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not block:
            fail(f"{name} has no pin {clock}")
        values = {}
        for kind, body in re.findall(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", block.group(1), re.S):
            values[kind] = [float(value) for value in re.findall(r'values\("([-\d.]+)"\)', body)]
        if set(values) != {"min", "max"}:
            fail(f"{name} has no clock tree path of {clock}")
        result[clock] = (min(values["min"]), max(values["max"]))
    return result


def relations(clocks, launch, capture):
    """Setup and hold relations between the rising edges of two clocks, the tightest over their common period."""
    picoseconds = {name: tuple(round(value * 1000) for value in shape) for name, shape in clocks.items()}
    launch_period, launch_rise, _ = picoseconds[launch]
    capture_period, capture_rise, _ = picoseconds[capture]
    common = math.lcm(launch_period, capture_period)
    setup, hold = [], []
    for edge in range(launch_rise, launch_rise + common, launch_period):
        captured = capture_rise + ((edge - capture_rise) // capture_period + 1) * capture_period
        setup.append(captured - edge)
        hold.append(max(captured - capture_period - edge, captured - edge - launch_period))
    return min(setup) / 1000, max(hold) / 1000


def signoff_figures(folder, mode, corner):
    """Pin figures of the block's own sign-off in one mode at one corner, derived from its port slacks.

    The sign-off counts port budgets from the clock arrival at a reference register. That arrival is derated
    like any clock path (late on setup, early on hold). With S and H the setup and hold relations between the
    launching and the capturing clock edge (the period and zero within one clock), the pin figures follow as

        setup = S - setup uncertainty - late reference - input delay - slack
        hold = early reference + input delay - H - hold uncertainty - slack
        clock-to-output max = S + late reference - setup uncertainty - output delay - slack
        clock-to-output min = H + early reference + hold uncertainty - output delay + slack

    An input's figure is taken against the clock of the register that checks it, an output's against the clock
    of the register that launches it, as in the timing views. Both are found from the clock sinks of the report.
    """
    path = folder / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    clocks, uncertainty, reference, delays, derate, sinks, slacks = {}, {}, {}, {}, {}, {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "sdc" and fields[1] == "create_clock":
                name, period = fields[fields.index("-name") + 1], float(fields[fields.index("-period") + 1])
                edges = [0.0, period / 2]
                if "-waveform" in fields:
                    edges = [float(edge) for edge in fields[fields.index("-waveform") + 1].split()]
                clocks[name] = (period, *edges)
            elif fields[0] == "reference":
                reference[fields[1]] = float(fields[3])
            elif fields[0] == "sink":
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
                options = fields[2:]
                if any(option.startswith("-") and option not in ("-setup", "-hold", "-from", "-to")
                       for option in options):
                    raise ValueError(options)
                value = float(next(option for option in options if re.fullmatch(r"[\d.]+", option)))
                sides = [side for side in ("setup", "hold") if f"-{side}" in options] or ["setup", "hold"]
                if "-from" in options or "-to" in options:
                    source = options[options.index("-from") + 1].removeprefix("clocks:")
                    target = options[options.index("-to") + 1].removeprefix("clocks:")
                else:
                    source, target = None, options[-1]
                for side in sides:
                    uncertainty[(source, target, side)] = value
            elif fields[0] == "sdc" and fields[1] == "set_timing_derate":
                side = "late" if "-late" in fields else "early"
                derate[side] = float(next(field for field in fields[2:] if re.fullmatch(r"[\d.]+", field)))
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[4].split(":", 1)[1]
                side = fields[5].lstrip("-")
                for port in re.findall(r"ports:(\S+)", fields[-1]):
                    delays[(port, side)] = (clock, float(fields[2]))
            elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        except (IndexError, ValueError, StopIteration):
            fail(f"{path}:{number} cannot be read")
    for name, found in (("create_clock", clocks), ("reference", reference), ("clock uncertainty", uncertainty),
                        ("timing derate", derate), ("port delay", delays), ("clock sink", sinks), ("slack", slacks)):
        if not found:
            fail(f"{path} has no {name} lines")
    if not same_clocks(clocks, MODES[mode]["clocks"]):
        fail(f"{path} has clocks {clocks}, the {mode} mode has {MODES[mode]['clocks']}")

    # An uncertainty set between two clocks replaces the capturing clock's own.
    def uncertainty_of(launch, capture, side):
        for key in ((launch, capture, side), (None, capture, side)):
            if key in uncertainty:
                return uncertainty[key]
        fail(f"{path} gives no {side} uncertainty for {capture}")

    worst = {}
    for side, kind, slack, endpoint, startpoint in slacks:
        output = kind.startswith("output")
        port, register = (endpoint, startpoint) if output else (startpoint, endpoint)
        budget = delays.get((port, side))
        if budget is None:
            continue
        clock, delay = budget
        register_clock = sinks.get(register.rsplit("/", 1)[0], clock)
        launch, capture = (register_clock, clock) if output else (clock, register_clock)
        setup_relation, hold_relation = relations(clocks, launch, capture)
        late = derate["late"] * reference[clock]
        early = derate["early"] * reference[clock]
        if not output and side == "max":
            figure = "setup"
            value = setup_relation - uncertainty_of(launch, capture, "setup") - late - delay - slack
        elif not output:
            figure = "hold"
            value = early + delay - hold_relation - uncertainty_of(launch, capture, "hold") - slack
        elif side == "max":
            figure = "clock_to_output_max"
            value = setup_relation + late - uncertainty_of(launch, capture, "setup") - delay - slack
        else:
            figure = "clock_to_output_min"
            value = hold_relation + early + uncertainty_of(launch, capture, "hold") - delay + slack
        key = (port, figure, register_clock)
        if key not in worst or (value > worst[key] if figure in WORSE_HIGH else value < worst[key]):
            worst[key] = value
    return worst, reference


def pick(figures, pattern, figure, clock):
    values = {port: value for (port, kind, against), value in figures.items()
              if kind == figure and against == clock and re.match(pattern, port)}
    if not values:
        return None, None
    port = (max if figure in WORSE_HIGH else min)(values, key=values.get)
    return port, values[port]


def clocks_of(figures, pattern, figure):
    return {clock for port, kind, clock in figures if kind == figure and re.match(pattern, port)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the same run")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/readback")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 2")
    args = parser.parse_args()

    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    check_views(args.views)
    args.work.mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    signoff = {session: signoff_figures(args.signoff, *session) for session in sessions}

    # Each mode and corner in a session of its own, because with several corners loaded the fast view would be
    # timed with the slow delays.
    results = {session: run_session(args.views, *session, args.work, args.openroad.split()) for session in sessions}
    errors = []
    first = results[sessions[0]]
    for (mode, corner), figures in results.items():
        if figures["pins"] != first["pins"] or figures["size"] != first["size"]:
            errors.append(f"the {mode} {corner} session read other pins from the same abstract")
    size = first["size"]
    errors += check_pins(first, size)
    errors += check_straps(first["straps"], size)
    errors += check_netlist(args.views, first["pins"])
    errors += check_constraints(args.views)
    errors += check_layout(args.views, size)

    # Every timed port must carry its figures, a port that the mode holds constant must carry none, and every
    # figure that the sign-off gives must be in the view.
    for (mode, corner), figures in results.items():
        name = timing_view(mode, corner)
        constant = MODES[mode]["constant"]
        errors += check_library(args.views, mode, corner)
        for port, figure in figures["missing"]:
            if port not in constant and not (figure == "hold" and port in NO_HOLD):
                errors.append(f"{name} gives no {figure} for {port}")
        for port in sorted({key[0] for key in figures["timing"] if key[0] in constant}):
            errors.append(f"{name} times {port}, which the {mode} mode holds at {constant[port]}")
        for port, figure, clock in sorted(signoff[(mode, corner)][0].keys() - figures["timing"].keys()):
            errors.append(f"{name} gives no {figure} for {port} against {clock}, which the {mode} sign-off has")

    print("\nClock insertion of the timing views and the sign-off's reference arrival, ns")
    print(f"{'mode':8s} {'clock':9s} {'corner':6s} {'min':>7s} {'max':>7s} {'reference':>10s}")
    for mode, corner in sessions:
        for clock, (low, high) in insertion(args.views, mode, corner).items():
            print(f"{mode:8s} {clock:9s} {corner:6s} {low:7.3f} {high:7.3f} {signoff[(mode, corner)][1][clock]:10.3f}")

    for mode in MODES:
        print(f"\nPort timing at the block's pins in the {mode} mode, ns. Worst port of each interface in the view and")
        print("in the figures derived from the sign-off's port slacks of the mode, their difference, and the range of")
        print("the differences of every port that both give. Inputs are against the clock that checks them, outputs")
        print("against the clock that launches them.")
        print(f"{'interface':12s} {'clock':9s} {'corner':6s} {'figure':20s} {'view':>8s} {'port':16s} {'sign-off':>8s} "
              f"{'port':16s} {'worst':>7s} {'ports':>5s} {'per port':>16s}")
        constant = MODES[mode]["constant"]
        for name, pattern, figures in TIMING_GROUPS:
            if all(port in constant for port in first["pins"] if re.match(pattern, port)):
                continue
            for corner in CORNERS:
                view = results[(mode, corner)]["timing"]
                derived = signoff[(mode, corner)][0]
                for figure in figures:
                    clocks = clocks_of(view, pattern, figure) | clocks_of(derived, pattern, figure)
                    if not clocks:
                        errors.append(f"no {figure} of {name} in the {mode} {corner} view")
                    for clock in sorted(clocks):
                        view_port, view_value = pick(view, pattern, figure, clock)
                        signoff_port, signoff_value = pick(derived, pattern, figure, clock)
                        line = f"{name:12s} {clock:9s} {corner:6s} {figure:20s} "
                        if view_value is None:
                            print(line + f"{'-':>8s} {'-':16s} {signoff_value:8.3f} {signoff_port:16s}")
                            continue
                        line += f"{view_value:8.3f} {view_port:16s} "
                        shared = [view[key] - derived[key] for key in derived
                                  if key in view and key[1] == figure and key[2] == clock and re.match(pattern, key[0])]
                        if signoff_value is None:
                            line += f"{'-':>8s} {'-':16s} {'-':>7s} {0:5d} {'-':>16s}"
                        else:
                            line += (f"{signoff_value:8.3f} {signoff_port:16s} {view_value - signoff_value:+7.3f} "
                                     f"{len(shared):5d} {min(shared):+7.3f} {max(shared):+8.3f}")
                        print(line)

    print("\nOutputs with ideal clocks: the view's clock-to-output less the same figure with propagated clocks, ns")
    for mode, corner in sessions:
        view = results[(mode, corner)]["timing"]
        offsets = [view[(port, "clock_to_output_ideal", clock)] - value for (port, figure, clock), value in view.items()
                   if figure == "clock_to_output_max" and (port, "clock_to_output_ideal", clock) in view]
        if not offsets:
            errors.append(f"no ideal-clock figure in the {mode} {corner} view")
            continue
        print(f"{mode:8s} {corner:6s} {min(offsets):+7.3f} to {max(offsets):+7.3f} over {len(offsets)} outputs")

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        sys.exit(1)
    print("\nPASS")


if __name__ == "__main__":
    main()
