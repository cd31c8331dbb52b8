# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Placed block, registers coloured by unit (place-05)](runs/pictures/fifer_ros.png)

The design is **not signed off**: no routed database has come out of the
flow yet. The RTL meets the specification's rate and latency in the bench and
the clock at placement; the open items are listed below and in
`signoff/pending`.

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload`, c1acd00 |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single`, c1acd00 |
| Latency at the radar rate | reported | 753 | bench `radar`, c1acd00 |
| Bit-exact with the model | every beat | every beat of 12 runs | bench, c1acd00 |
| Main clock at the slow corner | 7.5 ns, setup slack >= 0 | +0.11 ns at placement; -1.01 ns after the clock tree (older RTL) | place-05; route-01 |
| Placed timing (trial netlist) | WNS no worse than -0.375 ns | +0.11 ns, TNS 0 | place-05 (c1acd00, 73f579f) |
| Hold at the fast corner | >= 0 | +0.029 ns after the clock tree, before routing | route-01 (98f7752) |
| Cells | 32,000 planned, corrected to 75,000 | 77,649 at synthesis, 98,502 placed | `runs/cell_count.rst`, place-05 |
| Outline | exactly 4:1 | 3,486.4 x 871.6 um | place-05 |
| Starting utilization | 53% | 53% from synthesis; 65.7% placed with scan flops, ties and repair | place-05 |
| Scan | 8 chains within 10% | 8 chains of 1,620 to 1,621 flops (0.1%); a pattern shifts through each (`make scan-shift` on the placed netlist) | place-05 |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | 4.40 ns, 752 ps (tool's own tree) | route-01 |
| Clock-gate coverage | at least 90% of flops | 97.2% | `make clock-gates` on the synthesized netlist |
| Idle power | at most 15% of full load | 9.3% (estimate) | `make power`, stock tree, placement parasitics |
| Quarter-load power | at most 40% of full load | 48.3% (estimate) | same |
| Static IR drop | 3% per rail | not measured (no routed database) | |
| Coverage | 90% of lines and branches | 99.7% and 95.6% | `signoff --only coverage`, a8b1fe7 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | `signoff --only mutants`, 466d493 |

## Closed and open

Closed: the specification, interface and review table; the bit-exact model
and its vectors; the full RTL at full size; the self-checking bench with a
run for every review finding; constraints for `func` and `shift`; the flow
through placement with its checks, with placed timing met (place-05); scan
chains; the project's own check scripts.

Open (see `signoff/pending` and `runs/`): the clock tree of the plan
(mid-strip root, balanced tree), detailed routing and everything after it
(GDS, parasitics, the full sign-off run in both modes, IR drop, decks), the
quarter-load power ratio, and the RTL freeze that follows the first routed
run. The figures of the last routing pass are in `runs/route_01.rst`.

## Using the repository

Tools that must be installed: the machine's sign-off command `signoff`
(required; only its `SIGNOFF PASS` signs the block off), OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2
kit in `PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/fifer_ros.toml --only
lock,design,bench,mutants`, the flow through placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supply pins,
floorplan and scan settings), and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow` |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/views` |
| `make signoff` | From a clean checkout to GDS, then the full sign-off run and the project checks |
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
