# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Routed block, release-1.0](runs/pictures/release_1_0.png)

This is release 1.0 of the block, and it is **signed off**. The release run,
a `make signoff` from a new clone with an empty `build/` (release-1.0 record),
printed `SIGNOFF PASS fifer_ros: 30 passed` in both modes, `func` and
`shift`, and `signoff run signoff/fifer_ros.toml --release` printed the same
verdict on its result. The project checks passed but one: the plan's clock
insertion and skew targets, which the released clock tree misses and which a
spine clock (route-07) meets once routed. The RTL is frozen at 7795278.

## Targets and results

Figures come from release-1.0 unless the last column names another run. The
flow stages of release-1.0 ran at 74bebe0 and its ECO stage, sign-off and
project checks at 730d38e; later commits change no input of the released
flow.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload` |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single` |
| Latency at the radar rate | reported | 753 | bench `radar` |
| Bit-exact with the model | every beat | every beat of 12 runs, RTL and netlists (gatesim) | sign-off |
| Setup at 133 MHz, both modes, every corner | slack >= 0 | +0.103 ns | sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.010 ns | sign-off |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off |
| Register clock-pin slew at typical | 150 ps | 123 ps | sign-off |
| Port registers near the mean clock arrival | 500 ps | 0.25 ns | sign-off |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | 3.43 ns, 0.79 ns at the clock tree (open); 2.93 ns, 0.63 ns routed | `make clock-report`; routed figure route-06 |
| Same, with the clock spine | 2.5 ns, 200 ps | 2.45 ns, 0.195 ns routed; setup -0.061 ns before an ECO | route-07 |
| Static IR drop | 3% per rail | 0.106% VDD, 0.110% VSS (1.31 mV at 134.6 mW) | sign-off |
| DRC and LVS | no violation | pass | sign-off |
| Equivalence and RTL against the final netlist | proved | pass | sign-off |
| Cells | 32,000 planned, corrected to 75,000 | 76,079 logic cells synthesized, 94,934 placed and routed | sign-off |
| Outline | exactly 4:1, 3.33 to 3.56 mm2 | 3,698.08 x 924.52 um, 3.42 mm2 | sign-off |
| Starting utilization | 53% | 53.5% at the placement's input; 62.1% routed (limit 70%) | `make utilization` |
| Scan | 8 chains within 10% | 8 chains of 1,621 to 1,622 flops; a pattern shifts through each on the final netlist | `make scan-shift` |
| Clock-gate coverage | at least 90% of flops | 97.1% | `make clock-gates` |
| Idle power, typical / slow | at most 15% of full load | 13.4% / 13.1% | `make power` |
| Quarter-load power, typical / slow | at most 40% of full load | 38.8% / 38.6% | `make power` |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off |

Standard-cell power from the bench's activity on the final netlist with
extracted wires (`make power`, mW). SRAM figures are estimates from the fixed
access energies of their views.

| Load | Corner | Internal | Switching | Leakage | Total | Clock tree | SRAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Sustained, one dwell per 128 cycles | typical | 108.99 | 44.47 | 0.02 | 153.48 | 60.57 | 11.04 |
| Full, one per 162 | typical | 97.92 | 38.80 | 0.02 | 136.74 | 56.23 | 7.39 |
| Quarter, one per 648 | typical | 38.77 | 14.25 | 0.02 | 53.04 | 28.11 | 0.77 |
| Idle | typical | 13.37 | 4.91 | 0.02 | 18.31 | 15.32 | 0.00 |
| Sustained | slow | 89.41 | 36.52 | 0.11 | 126.04 | 47.87 | 12.56 |
| Full | slow | 80.20 | 31.88 | 0.11 | 112.18 | 44.46 | 8.33 |
| Quarter | slow | 31.39 | 11.75 | 0.11 | 43.25 | 22.33 | 0.82 |
| Idle | slow | 10.53 | 4.10 | 0.11 | 14.73 | 12.27 | 0.00 |

## Closed and open

Closed: the specification, interface and review table; the bit-exact model;
the full RTL, frozen; the self-checking bench; constraints for `func` and
`shift`; the flow from RTL to GDS with its own outline, floorplan, grid, pins,
scan, clock-gate cloning, repair after the tree, routing, an ECO stage that
routes only the changed nets, and hand-off views read back in a test top;
every sign-off check in both modes; the outline and the starting utilization;
power at three loads and two corners, scan, coverage and four-state checks.

Open: the plan's clock targets of 2.5 ns insertion and 200 ps skew for the
released tree, 3.43 ns and 0.79 ns at the clock tree stage. Four approaches
were tried. The fourth, a spine with matched drivers (route-07), meets both
targets once routed (2.45 ns, 0.195 ns) and needs a third of the hold
buffers, but it missed setup by 0.061 ns on six paths, and its ECO stage did
not see those paths (route-07 record). It is selected with `CLOCK_TREE=spine` and
is not in release 1.0. `signoff/pending` lists the open check with its figure.

## Using the repository

Tools that must be installed: the machine's sign-off command `signoff`
(required; only its `SIGNOFF PASS` signs the block off), OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2
kit in `PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/fifer_ros.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supply pins,
floorplan and scan settings), and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow`; a stage is kept while the content of its inputs is unchanged; `CLOCK_TREE=spine` selects the clock spine |
| `make eco` | ECO on the routed block: hold, setup, slew and capacitance, and register clock pins over sign-off's slew limit; routes only the changed nets |
| `make views` | Hand-off views of the ECO's result (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/views` |
| `make readback` | Reads the views back in a test top and sets the port timing beside sign-off's |
| `make signoff` | From a clean checkout to GDS and the ECO, then the views, the full sign-off run, the project checks and the read-back; the release run took 3 h 11 min on 8 threads |
| `make hold-gap` | Hold slack estimated after the tree against sign-off's, endpoint by endpoint |
| `make pictures` | Placed and routed layout pictures and the congestion map |
| `make bench` | The twelve bench runs outside sign-off |
| `make cases` | Regenerates the test vectors from the model |
| `make project-checks` | Clock-gate coverage, utilization, four-state reset run, clock report, scan shift, power |

## Documents

- `doc/specification.rst`: data path, arithmetic, schedule, floorplan, clocking
- `doc/interface.rst`: ports, registers, resets and where requests meet
- `doc/microarchitecture.rst`: module boundaries and signals between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what the chip needs from and for the block
- `runs/runs.rst`: the run table, with a record for each run that decided something
