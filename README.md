# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Routed block, release-1.1](runs/pictures/release_1_1.png)

This is release 1.1 of the block. It replaces release 1.0's clock tree with a
clock spine whose buffers are sized for their loads, and keeps the RTL frozen
at 7795278. RELEASE_VERDICT

## Releases

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 74bebe0 flow, 730d38e ECO and checks | first sign-off: outline, ECO stage, views and read-back | `SIGNOFF PASS fifer_ros: 30 passed`, and `--release` the same; clock targets open | release-1.0, 3 h 11 min on 8 threads |
| 1.1 | 0b23193 | clock spine with sized buffers and gate feeds as the default tree, padding behind the clock gates, ECO extraction as sign-off's | RELEASE_ROW | release-1.1 |

Release 1.0 is still built from this checkout with `CLOCK_TREE=tool` (route-08
record, tool-11).

## Targets and results

Figures come from release-1.1 unless the last column names another run.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload` |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single` |
| Latency at the radar rate | reported | 753 | bench `radar` |
| Bit-exact with the model | every beat | every beat of 12 runs, RTL and netlists (gatesim) | sign-off |
| Setup at 133 MHz, both modes, every corner | slack >= 0 | SETUP | sign-off |
| Hold, both modes, every corner | slack >= 0 | HOLD | sign-off |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off |
| Register clock-pin slew at typical | 150 ps | SLEW | sign-off |
| Port registers near the mean clock arrival | 500 ps | PORTSKEW | sign-off |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | INSERTION | `make clock-report` |
| Static IR drop | 3% per rail | IRDROP | sign-off |
| DRC and LVS | no violation | DRCLVS | sign-off |
| Equivalence and RTL against the final netlist | proved | EQUIV | sign-off |
| Cells | 32,000 planned, corrected to 75,000 | CELLS | sign-off |
| Hold buffers after the tree | below release 1.0's 1,899 | 697 | clock tree step |
| Outline | exactly 4:1, 3.33 to 3.56 mm2 | 3,698.08 x 924.52 um, 3.42 mm2 | sign-off |
| Starting utilization | 53% | UTILSTART | `make utilization` |
| Scan | 8 chains within 10% | SCAN | `make scan-shift` |
| Clock-gate coverage | at least 90% of flops | GATES | `make clock-gates` |
| Idle power, typical / slow | at most 15% of full load | IDLE | `make power` |
| Quarter-load power, typical / slow | at most 40% of full load | QUARTER | `make power` |
| Coverage | 90% of lines and branches | COVERAGE | sign-off |
| Mutants | 26 of 30 and 14 of 20 | MUTANTS | sign-off |

POWERTABLE

## Closed and open

CLOSEDOPEN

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
| `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow`; a stage is kept while the content of its inputs is unchanged; `CLOCK_TREE=tool` builds release 1.0's clock tree in place of the spine |
| `make eco` | ECO on the routed block, extracted as sign-off extracts it: hold, setup, slew and capacitance, and register clock pins over sign-off's slew limit; routes only the changed nets |
| `make views` | Hand-off views of the ECO's result (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/views` |
| `make readback` | Reads the views back in a test top and sets the port timing beside sign-off's |
| `make signoff` | From a clean checkout to GDS and the ECO, then the views, the full sign-off run, the project checks and the read-back; release-1.1 took WALLTIME on 8 threads |
| `make hold-gap` | Hold slack estimated after the tree against sign-off's, endpoint by endpoint |
| `make clock-report` | `clk` insertion and skew at the slow corner on the final database with sign-off's slow parasitics, beside the estimate after the tree |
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
