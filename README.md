# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Routed block, release-1.3](runs/pictures/release_1_3.png)

This is release 1.3 of the block. It makes the layout ready for logic fixes
in metal: 95 clusters of spare cells on a grid over the core, each with a
six-input OR and AND, a mux, an inverter pair, an AOI, an OAI, an XOR, a
long-wire buffer and a register on tie cells of its own, so that every cell
lies within 200 um of one (`make spares`, integration notes, Spare cells).
The ECO stage now routes only the changed nets and holds every other wire
(eco-02 record), shown on this layout with four spare buffers put into signal
nets (eco-03 record). The capture mode times the fall of `scan_en` at every
scan flop of both clocks, with the tester's 5 ns skew (Design review, TR-4).
The RTL stays frozen at 7795278. Its release run, a `make signoff` from a new
clone at 873e034 with an empty `build/` and the locked limits beside it
(release-1.3 record), failed only the record check, because the `scan_en`
window adds an exception. After `--record` (b351363), `signoff run
signoff/fifer_ros.toml --release` on the same results printed `SIGNOFF PASS
fifer_ros: 30 passed` in all three modes. Every target is met but the plan's
clock insertion and skew (2.795 ns and 0.213 ns against 2.5 ns and 200 ps),
which the pending list keeps.

## Releases

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 74bebe0 flow, 730d38e ECO and checks | first sign-off: outline, ECO stage, views and read-back | `SIGNOFF PASS fifer_ros: 30 passed`, and `--release` the same; clock targets open | release-1.0, 3 h 11 min on 8 threads |
| 1.1 | 0b23193 | clock spine with sized buffers and gate feeds as the default tree, padding behind the clock gates, ECO extraction as sign-off's | `make signoff`: `SIGNOFF PASS fifer_ros: 29 passed`; `--release`: FAIL on record, then `SIGNOFF PASS fifer_ros: 30 passed` after `--record` (41500d7); clock targets open | release-1.1 |
| 1.2 | bfd36fa | capture mode, `scan_en` timed, shift timed with both clocks, views and read-back per mode, every mode timed at each stage, clock wires checked in the ECO, scan capture test | `make signoff`: `SIGNOFF PASS fifer_ros: 30 passed`; `--release`: `SIGNOFF PASS fifer_ros: 30 passed`; clock targets open | release-1.2, 3 h 36 min on 8 threads |
| 1.3 | 873e034 | spare cells, spare check and list, `scan_en` capture window timed at both clocks, layout digest | `make signoff`: `SIGNOFF FAIL fifer_ros: 29 passed; failed: record`; `--release` after `--record` (b351363): `SIGNOFF PASS fifer_ros: 30 passed`; clock targets open | release-1.3, 3 h 43 min on 8 threads; layout digest 6ef471f7 |

Release 1.0 is still built from this checkout with `CLOCK_TREE=tool` (route-08
record, tool-11), and release 1.2's layout with `SPARES=0`, which leaves the
spare cells out (its placed database was checked equal to release 1.2's, the
later stages were not rebuilt). Each release is also built exactly by `make
signoff` at its commit in the table.

## Targets and results

Figures come from release-1.3 unless the last column names another run.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload` |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single` |
| Latency at the radar rate | reported | 753 | bench `radar` |
| Bit-exact with the model | every beat | every beat of 12 runs, RTL and netlists (gatesim) | sign-off |
| Setup at 133 MHz, every corner | slack >= 0 | +0.148 ns (`func`) | sign-off |
| Setup in the test modes at 25 MHz, every corner | slack >= 0 | +12.362 ns `shift`, +0.304 ns `capture` | sign-off |
| Hold, all three modes, every corner | slack >= 0 | +0.074 ns; `scan_en` at the `ring_clk` scan enables against the last shift edge +1.445 ns fast on release 1.2's layout (scan-en-01) | sign-off |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off |
| Register clock-pin slew at typical | 150 ps | 88 ps | sign-off |
| Port registers near the mean clock arrival | 500 ps (`func`), 1.2 ns (test modes) | 0.129 ns at most over the modes; in `capture` every scan flop is a port register of `scan_en` | sign-off |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | 2.795 ns, 0.213 ns routed (open); 3.27 ns, 0.200 ns estimated after the tree; release 1.2: 2.80 ns, 0.230 ns; release 1.0: 2.93 ns, 0.63 ns routed | `make clock-report` |
| Static IR drop | 3% per rail | 0.095% on the worse rail (1.14 mV at 118.3 mW) | sign-off |
| DRC and LVS | no violation | pass | sign-off |
| Equivalence and RTL against the final netlist | proved | pass | sign-off |
| Cells | 32,000 planned, corrected to 75,000 | 76,079 logic cells synthesized, 94,918 placed and routed without the 1,520 spare cells (release 1.2: 94,885) | sign-off |
| Hold buffers after the tree | below release 1.0's 1,899 | 698 | clock tree step |
| Outline | exactly 4:1, 3.33 to 3.56 mm2 | 3,698.08 x 924.52 um, 3.42 mm2 | sign-off |
| Starting utilization | 53% | 53.5% at the placement's input without spares (54.2% with them); 60.6% routed with spares (limit 70%) | `make utilization` |
| Scan | 8 chains within 10% | 8 chains of 1,621 to 1,622 flops; a pattern shifts through each on the final netlist; spare registers outside them | `make scan-shift` |
| Scan capture | every flop as the RTL computes | 12,972 of 12,972 flops in each of four states, one from the middle of a dwell | `make scan-capture` |
| Stuck-at fault coverage | not specified | not measured, none claimed | none |
| Clock-gate coverage | at least 90% of flops | 97.1% | `make clock-gates` |
| Idle power, typical / slow | at most 15% of full load | 8.6% / 8.4% | `make power` |
| Quarter-load power, typical / slow | at most 40% of full load | 35.4% / 35.2% | `make power` |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off |
| Spare cells | every cell within 200 um of a complete cluster, 1% to 2% of the logic area | 95 clusters complete, 185.1 um at most, 20,684 um2 (1.5%) | `make spares` |

Standard-cell power from the bench's activity on the final netlist with
extracted wires (`make power`, mW). SRAM figures are estimates from the fixed
access energies of their views.

| Load | Corner | Internal | Switching | Leakage | Total | Clock network | SRAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Sustained, one dwell per 128 cycles | typical | 94.22 | 41.02 | 0.02 | 135.26 | 43.15 | 11.04 |
| Full, one per 162 | typical | 84.03 | 35.50 | 0.02 | 119.54 | 39.73 | 7.39 |
| Quarter, one per 648 | typical | 30.50 | 11.84 | 0.02 | 42.35 | 17.61 | 0.77 |
| Idle | typical | 7.39 | 2.86 | 0.02 | 10.27 | 7.30 | 0.00 |
| Sustained | slow | 77.95 | 33.78 | 0.10 | 111.83 | 34.31 | 12.56 |
| Full | slow | 69.41 | 29.23 | 0.10 | 98.75 | 31.60 | 8.33 |
| Quarter | slow | 24.92 | 9.78 | 0.10 | 34.80 | 14.05 | 0.82 |
| Idle | slow | 5.81 | 2.40 | 0.10 | 8.31 | 5.87 | 0.00 |

The 1,520 spare cells are listed apart and draw 0.44 uW (typical) and
1.34 uW (slow), nearly all leakage. Release 1.2 drew 119.24 and 98.50 mW at
full load. Release 1.0 drew 136.74 mW (typical) and 112.18 mW (slow) at full load, with
56.23 and 44.46 mW in its clock tree.

## Closed and open

Closed in 1.3: spare cell clusters in the base layout, inserted after global
placement, held in place and outside the scan chains and the clock tree, with
a check on the final database (`make spares`, spares-01 record) and a spare
cell list among the views; the review of the spare plan (`doc/design_review.rst`,
SP-1 to SP-7); an ECO route that routes only the changed nets and keeps every
other wire, the clock rule wires included, with a net-by-net comparison that
stops the ECO on any other change (eco-02), tried on this layout with four
spare buffers and passing sign-off's routing, antenna, DRC, LVS and
equivalence checks on the result (eco-03); the fall of `scan_en` timed at
every scan flop of both clocks with the tester's skew (TR-4, scan-en-01);
and a layout digest in the release record.

Open: the plan's clock targets of 2.5 ns insertion and 200 ps skew, 2.795 ns
and 0.213 ns routed (`signoff/pending`, route-08 record). The release run's
ECO changed no net, so it ran the ECO script of 873e034, which would still
route changed nets with the whole-block router; the held-wire route landed
after it (a74f356). An ECO that adds cells, such as hold repair, can place a
cell whose pins lie under held wires, and its route then stops (eco-02). For
the first ECO that uses spares, `make spares` must accept the spares it
lists, and a spare register needs a clock leaf chosen with the logic it joins
(SP-2, SP-3, SP-5, SP-7). Repair does not read the test modes (capture-01
record). Scan reaches neither the clock gates' enables, the SRAMs nor the
reset paths, and no stuck-at fault coverage has been measured.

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
| `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow`; a stage is kept while the content of its inputs is unchanged; placement inserts the spare clusters after global placement; the placement check, the clock tree step and the final stage time each of the three modes in a session of its own; `CLOCK_TREE=tool` builds release 1.0's clock tree in place of the spine, and `SPARES=0` leaves the spare cells out, as releases 1.0 to 1.2 were built |
| `make eco` | ECO on the routed block, extracted as sign-off extracts it: hold, setup, slew and capacitance, and register clock pins over sign-off's slew limit; `ECO_EDITS` adds a script of logic edits; routes only the changed nets in a scratch session that holds every other wire, compares every net's wire before and after, and stops if another net changed or a clock wire no longer reaches a pin; then times every mode and fails on a negative slack |
| `make eco-trial` | Puts four spare buffers into signal nets of the final block and routes them as the ECO does, as flow variant `eco_trial` (eco-03 record) |
| `make spares` | Every spare cluster complete and in place on the final database, every cell within 200 um of one; writes the spare cell list |
| `make layout-digest` | SHA-256 of the final layout's DEF, which holds no time stamp |
| `make views` | Hand-off views of the ECO's result into `build/views`: GDS, LEF, netlist, SPEF per corner, Liberty per mode and corner, SDC per mode, spare cell list |
| `make readback` | Reads the views back in a test top and sets each mode's port timing beside sign-off's |
| `make signoff` | From a clean checkout to GDS and the ECO, then the views, the full sign-off run, the project checks and the read-back; release-1.3 took 3 h 43 min on 8 threads |
| `make hold-gap` | Hold slack estimated after the tree against sign-off's, endpoint by endpoint |
| `make clock-report` | `clk` insertion and skew at the slow corner on the final database with sign-off's slow parasitics, beside the estimate after the tree |
| `make pictures`, `make spare-picture` | Placed and routed layout pictures and the congestion map; the spare clusters over the core |
| `make bench` | The twelve bench runs outside sign-off |
| `make cases` | Regenerates the test vectors from the model |
| `make scan-capture` | Loads four states into the chains of the final netlist, applies one capture cycle and compares every flop with the RTL |
| `make project-checks` | Clock-gate coverage, utilization, four-state reset run, clock report, scan shift, scan capture, power, spares |

## Documents

- `doc/specification.rst`: data path, arithmetic, schedule, floorplan, clocking
- `doc/interface.rst`: ports, registers, resets and where requests meet
- `doc/microarchitecture.rst`: module boundaries and signals between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what the chip needs from and for the block
- `runs/runs.rst`: the run table, with a record for each run that decided something
