# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Routed block, release-1.1](runs/pictures/release_1_1.png)

This is release 1.2 of the block. It hands off the scan half of the block:
a third mode, `capture`, with `scan_mode` high and `scan_en` timed from its
pin, a shift mode that times the two clocks together so that the lockup
latches' hold is checked, timing views and constraint views for all three
modes, read back per mode, and a scan capture test on the final netlist. The
test protocol, with the capture cycle and the exit from test, is in the
integration notes. The RTL stays frozen at 7795278, and the layout is release
1.1's, rebuilt from the same flow. Its release run, a `make signoff` from a
new clone at bfd36fa with an empty `build/` and the locked limits
beside it (release-1.2 record), printed `SIGNOFF PASS fifer_ros: 30 passed` in all three modes,
and `signoff run signoff/fifer_ros.toml --release` on its results printed
`SIGNOFF PASS fifer_ros: 30 passed`. Every target is met but the plan's clock insertion and
skew (2.80 ns and 0.230 ns against 2.5 ns and 200 ps), which the pending list
keeps.

## Releases

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 74bebe0 flow, 730d38e ECO and checks | first sign-off: outline, ECO stage, views and read-back | `SIGNOFF PASS fifer_ros: 30 passed`, and `--release` the same; clock targets open | release-1.0, 3 h 11 min on 8 threads |
| 1.1 | 0b23193 | clock spine with sized buffers and gate feeds as the default tree, padding behind the clock gates, ECO extraction as sign-off's | `make signoff`: `SIGNOFF PASS fifer_ros: 29 passed`; `--release`: FAIL on record, then `SIGNOFF PASS fifer_ros: 30 passed` after `--record` (41500d7); clock targets open | release-1.1 |
| 1.2 | bfd36fa | capture mode, `scan_en` timed, shift timed with both clocks, views and read-back per mode, every mode timed at each stage, clock wires checked in the ECO, scan capture test | `make signoff`: `SIGNOFF PASS fifer_ros: 30 passed`; `--release`: `SIGNOFF PASS fifer_ros: 30 passed`; clock targets open | release-1.2, 3 h 36 min on 8 threads |

Release 1.0 is still built from this checkout with `CLOCK_TREE=tool` (route-08
record, tool-11).

## Targets and results

Figures come from release-1.2 unless the last column names another run.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload` |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single` |
| Latency at the radar rate | reported | 753 | bench `radar` |
| Bit-exact with the model | every beat | every beat of 12 runs, RTL and netlists (gatesim) | sign-off |
| Setup at 133 MHz, every corner | slack >= 0 | +0.175 ns (`func`) | sign-off |
| Setup in the test modes at 25 MHz, every corner | slack >= 0 | +12.214 ns `shift`, +0.344 ns `capture` | sign-off |
| Hold, all three modes, every corner | slack >= 0 | +0.072 ns | sign-off |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off |
| Register clock-pin slew at typical | 150 ps | 97 ps | sign-off |
| Port registers near the mean clock arrival | 500 ps (`func`), 1.2 ns (test modes) | 0.063 ns `func`; 0.135 ns `capture`, where every scan flop is a port register of `scan_en` | sign-off |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | 2.80 ns, 0.230 ns routed (open); 3.29 ns, 0.203 ns estimated after the tree; release 1.0: 2.93 ns, 0.63 ns routed | `make clock-report` |
| Static IR drop | 3% per rail | 0.090% VDD, 0.087% VSS (1.07 mV at 118.1 mW) | sign-off |
| DRC and LVS | no violation | pass | sign-off |
| Equivalence and RTL against the final netlist | proved | pass | sign-off |
| Cells | 32,000 planned, corrected to 75,000 | 76,079 logic cells synthesized, 94,885 placed and routed (release 1.0: 94,934) | sign-off |
| Hold buffers after the tree | below release 1.0's 1,899 | 697 | clock tree step |
| Outline | exactly 4:1, 3.33 to 3.56 mm2 | 3,698.08 x 924.52 um, 3.42 mm2 | sign-off |
| Starting utilization | 53% | 53.5% at the placement's input; 60.0% routed (limit 70%) | `make utilization` |
| Scan | 8 chains within 10% | 8 chains of 1,621 to 1,622 flops; a pattern shifts through each on the final netlist | `make scan-shift` |
| Scan capture | every flop as the RTL computes | 12,972 of 12,972 flops in each of four states, one from the middle of a dwell | `make scan-capture` |
| Stuck-at fault coverage | not specified | not measured, none claimed | none |
| Clock-gate coverage | at least 90% of flops | 97.1% | `make clock-gates` |
| Idle power, typical / slow | at most 15% of full load | 8.7% / 8.5% | `make power` |
| Quarter-load power, typical / slow | at most 40% of full load | 35.5% / 35.3% | `make power` |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off |

Standard-cell power from the bench's activity on the final netlist with
extracted wires (`make power`, mW). SRAM figures are estimates from the fixed
access energies of their views.

| Load | Corner | Internal | Switching | Leakage | Total | Clock network | SRAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Sustained, one dwell per 128 cycles | typical | 93.96 | 40.89 | 0.02 | 134.87 | 42.81 | 11.04 |
| Full, one per 162 | typical | 83.83 | 35.39 | 0.02 | 119.24 | 39.47 | 7.39 |
| Quarter, one per 648 | typical | 30.47 | 11.79 | 0.02 | 42.28 | 17.55 | 0.77 |
| Idle | typical | 7.48 | 2.86 | 0.02 | 10.36 | 7.38 | 0.00 |
| Sustained | slow | 77.75 | 33.67 | 0.10 | 111.51 | 34.05 | 12.56 |
| Full | slow | 69.25 | 29.14 | 0.10 | 98.50 | 31.39 | 8.33 |
| Quarter | slow | 24.89 | 9.75 | 0.10 | 34.74 | 14.00 | 0.82 |
| Idle | slow | 5.88 | 2.40 | 0.10 | 8.37 | 5.93 | 0.00 |

Release 1.0 drew 136.74 mW (typical) and 112.18 mW (slow) at full load, with
56.23 and 44.46 mW in its clock tree.

## Closed and open

Closed in 1.2: the `capture` mode (`constraints/capture.sdc`), with
`ring_clk` pulsed 30 ns after `clk` in the capture cycle so that every crossing
settles without padding, `scan_en` timed from its pin in the scan ports'
budget, and a tester skew of 5 ns between the clocks in both test modes; the
shift mode timed with both clocks on one edge, so that the lockup latches'
hold is checked; the test protocol with its capture cycle and exit
(integration notes, Test); timing views and constraint views for each mode,
read back per mode; the three modes timed after the clock tree, after routing
and after the ECO, where a miss fails the flow; a check in the ECO that every
clock pin and port is still on its routed wire, after the cause of release
1.1's disconnected `clk` was found (eco-01 record); the scan capture test
(scan-capture-01 record); and the review of the test modes
(`doc/design_review.rst`, TR-1 to TR-10).

Open: the plan's clock targets of 2.5 ns insertion and 200 ps skew, 2.80 ns
and 0.230 ns routed (`signoff/pending`, route-08 record). Repair works on the
flow's own constraints, which leave the test controls free, and does not read
the test modes, because OpenROAD's sessions with several modes misplaced
constraints and stopped the estimator (capture-01 record). An ECO that changes
nets still reroutes the clock-rule nets, and the new check then stops it
(eco-01 record). The fall of `scan_en` against the last `ring_clk` shift edge
is timed in no mode (TR-4). Scan reaches neither the clock gates' enables,
the SRAMs nor the reset paths, and no stuck-at fault coverage has been
measured.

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
| `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow`; a stage is kept while the content of its inputs is unchanged; the placement check, the clock tree step and the final stage time each of the three modes in a session of its own; `CLOCK_TREE=tool` builds release 1.0's clock tree in place of the spine |
| `make eco` | ECO on the routed block, extracted as sign-off extracts it: hold, setup, slew and capacitance, and register clock pins over sign-off's slew limit; routes only the changed nets and stops if a clock wire no longer reaches a pin; then times every mode and fails on a negative slack |
| `make views` | Hand-off views of the ECO's result into `build/views`: GDS, LEF, netlist, SPEF per corner, Liberty per mode and corner, SDC per mode |
| `make readback` | Reads the views back in a test top and sets each mode's port timing beside sign-off's |
| `make signoff` | From a clean checkout to GDS and the ECO, then the views, the full sign-off run, the project checks and the read-back; release-1.2 took 3 h 36 min on 8 threads |
| `make hold-gap` | Hold slack estimated after the tree against sign-off's, endpoint by endpoint |
| `make clock-report` | `clk` insertion and skew at the slow corner on the final database with sign-off's slow parasitics, beside the estimate after the tree |
| `make pictures` | Placed and routed layout pictures and the congestion map |
| `make bench` | The twelve bench runs outside sign-off |
| `make cases` | Regenerates the test vectors from the model |
| `make scan-capture` | Loads four states into the chains of the final netlist, applies one capture cycle and compares every flop with the RTL |
| `make project-checks` | Clock-gate coverage, utilization, four-state reset run, clock report, scan shift, scan capture, power |

## Documents

- `doc/specification.rst`: data path, arithmetic, schedule, floorplan, clocking
- `doc/interface.rst`: ports, registers, resets and where requests meet
- `doc/microarchitecture.rst`: module boundaries and signals between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what the chip needs from and for the block
- `runs/runs.rst`: the run table, with a record for each run that decided something
