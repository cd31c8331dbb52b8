# Fifer-ROS

Fifer-ROS is the range-overlay separator of a 16-beam weather radar's signal
processor. It takes 64-pulse dwells coded with the SZ(8/64) switching code,
transforms each to a spectrum, notches the first trip out of it, transforms
back, and returns trip-1 and trip-2 R(0) and R(1) for every dwell. It is one
hard block, `fifer_ros`, on IHP SG13G2 with a 133 MHz main clock, a 25 MHz
register ring and six SRAM macros.

![Routed block, release-1.4](runs/pictures/release_1_4.png)

This is release 1.4 of the block. It mends three faults at the register
ring: a single word (operation 00) no longer makes the node take the next
word as a data word, `STATUS` shows a settings write pending from the ring
cycle right behind it, and the first counter refresh after a ring reset no
longer brings counts from before the reset (Interface, Register ring and
Registers). Each fault has a bench test that fails on release 1.3's RTL and
passes on the mended one (ring-01 record). The RTL change (e2acdd6) is laid
out anew. Its release run, a `make signoff` from a new clone at e2acdd6 with
an empty `build/` and the locked limits beside it (release-1.4 record),
printed `SIGNOFF PASS fifer_ros: 30 passed` in all three modes, and `signoff
run signoff/fifer_ros.toml --release` at the same commit on the same results
printed it too. Every target is met but the plan's clock insertion (2.785 ns
against 2.5 ns), which the pending list keeps and whose project check alone
made `make signoff` end with an error; the skew, 0.197 ns, now meets its
200 ps.

## Releases

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 74bebe0 flow, 730d38e ECO and checks | first sign-off: outline, ECO stage, views and read-back | `SIGNOFF PASS fifer_ros: 30 passed`, and `--release` the same; clock targets open | release-1.0, 3 h 11 min on 8 threads |
| 1.1 | 0b23193 | clock spine with sized buffers and gate feeds as the default tree, padding behind the clock gates, ECO extraction as sign-off's | `make signoff`: `SIGNOFF PASS fifer_ros: 29 passed`; `--release`: FAIL on record, then `SIGNOFF PASS fifer_ros: 30 passed` after `--record` (41500d7); clock targets open | release-1.1 |
| 1.2 | bfd36fa | capture mode, `scan_en` timed, shift timed with both clocks, views and read-back per mode, every mode timed at each stage, clock wires checked in the ECO, scan capture test | `make signoff`: `SIGNOFF PASS fifer_ros: 30 passed`; `--release`: `SIGNOFF PASS fifer_ros: 30 passed`; clock targets open | release-1.2, 3 h 36 min on 8 threads |
| 1.3 | 873e034 | spare cells, spare check and list, `scan_en` capture window timed at both clocks, layout digest | `make signoff`: `SIGNOFF FAIL fifer_ros: 29 passed; failed: record`; `--release` after `--record` (b351363): `SIGNOFF PASS fifer_ros: 30 passed`; clock targets open | release-1.3, 3 h 43 min on 8 threads; layout digest 6ef471f7 |
| 1.4 | e2acdd6 | register ring: single words, `STATUS` right behind a write, counter refresh after a ring reset; new layout | `make signoff`: `SIGNOFF PASS fifer_ros: 30 passed`; `--release`: `SIGNOFF PASS fifer_ros: 30 passed`; clock insertion open | release-1.4, 3 h 46 min on 8 threads; layout digest ef22d0c8 |

Each release is built exactly by `make signoff` at its commit in the table.
Release 1.4's RTL differs from that of releases 1.0 to 1.3 (7795278) only in
the register ring node and the settings copy. At this commit `CLOCK_TREE=tool`
builds release 1.0's clock tree (route-08 record, tool-11) and `SPARES=0`
leaves the spare cells out as releases 1.0 to 1.2 were built, both on release
1.4's RTL (with release 1.2's RTL, `SPARES=0` gave a placed database equal to
release 1.2's; the later stages were not rebuilt). `make eco-trial` and the
held-wire ECO route were tried on release 1.3's layout (eco-03, at 88735ac)
and not on release 1.4's.

## Targets and results

Figures come from release-1.4 unless the last column names another run.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (`dwell_interval`) | 128 cycles per dwell | 128 | bench `workload` |
| Dwell latency (`dwell_latency`) | 1,024 cycles | 750 | bench `single` |
| Latency at the radar rate | reported | 753 | bench `radar` |
| Bit-exact with the model | every beat | every beat of 12 runs, RTL and netlists (gatesim) | sign-off |
| Setup at 133 MHz, every corner | slack >= 0 | +0.288 ns (`func`) | sign-off |
| Setup in the test modes at 25 MHz, every corner | slack >= 0 | +12.312 ns `shift`, +0.390 ns `capture` | sign-off |
| Hold, all three modes, every corner | slack >= 0 | +0.084 ns; `scan_en` at the `ring_clk` scan enables against the last shift edge +1.445 ns fast on release 1.2's layout (scan-en-01) | sign-off |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off |
| Register clock-pin slew at typical | 150 ps | 94 ps | sign-off |
| Port registers near the mean clock arrival | 500 ps (`func`), 1.2 ns (test modes) | 0.119 ns at most over the modes; in `capture` every scan flop is a port register of `scan_en` | sign-off |
| Clock insertion and skew at the slow corner | 2.5 ns, 200 ps | 2.785 ns (open), 0.197 ns routed; 3.27 ns, 0.184 ns estimated after the tree; release 1.3: 2.795 ns, 0.213 ns; release 1.0: 2.93 ns, 0.63 ns routed | `make clock-report` |
| Static IR drop | 3% per rail | 0.10% on the worse rail (1.24 mV at 117.3 mW) | sign-off |
| DRC and LVS | no violation | pass | sign-off |
| Equivalence and RTL against the final netlist | proved | pass | sign-off |
| Cells | 32,000 planned, corrected to 75,000 | 77,024 logic cells and flops synthesized without the buffers that the floorplan removes (release 1.3: 76,094 by the same count), 94,464 placed and routed without the 1,520 spare cells (release 1.3: 94,918) | sign-off |
| Hold buffers after the tree | below release 1.0's 1,899 | 666 | clock tree step |
| Outline | exactly 4:1, 3.33 to 3.56 mm2 | 3,728.32 x 932.08 um, 3.48 mm2 | sign-off |
| Starting utilization | 53% | 53.1% at the placement's input without spares (53.7% with them); 60.0% routed with spares (limit 70%) | `make utilization` |
| Scan | 8 chains within 10% | 8 chains of 1,621 to 1,623 flops; a pattern shifts through each on the final netlist; spare registers outside them | `make scan-shift` |
| Scan capture | every flop as the RTL computes | 12,972 of 12,972 flops in each of four states, one from the middle of a dwell | `make scan-capture` |
| Stuck-at fault coverage | not specified | not measured, none claimed | none |
| Clock-gate coverage | at least 90% of flops | 97.1% | `make clock-gates` |
| Idle power, typical / slow | at most 15% of full load | 8.5% / 8.3% | `make power` |
| Quarter-load power, typical / slow | at most 40% of full load | 35.3% / 35.1% | `make power` |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off |
| Spare cells | every cell within 200 um of a complete cluster, 1% to 2% of the logic area | 95 clusters complete, 186.0 um at most, 20,684 um2 (1.5%) | `make spares` |

Standard-cell power from the bench's activity on the final netlist with
extracted wires (`make power`, mW). SRAM figures are estimates from the fixed
access energies of their views.

| Load | Corner | Internal | Switching | Leakage | Total | Clock network | SRAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Sustained, one dwell per 128 cycles | typical | 92.89 | 41.09 | 0.02 | 134.00 | 41.05 | 11.04 |
| Full, one per 162 | typical | 82.77 | 35.48 | 0.02 | 118.27 | 37.78 | 7.39 |
| Quarter, one per 648 | typical | 29.98 | 11.74 | 0.02 | 41.74 | 16.81 | 0.77 |
| Idle | typical | 7.22 | 2.78 | 0.02 | 10.02 | 7.05 | 0.00 |
| Sustained | slow | 76.91 | 33.82 | 0.10 | 110.83 | 32.66 | 12.56 |
| Full | slow | 68.43 | 29.22 | 0.10 | 97.74 | 30.06 | 8.33 |
| Quarter | slow | 24.51 | 9.70 | 0.10 | 34.31 | 13.41 | 0.82 |
| Idle | slow | 5.68 | 2.33 | 0.10 | 8.11 | 5.66 | 0.00 |

The 1,520 spare cells are listed apart and draw 0.44 uW (typical) and
1.34 uW (slow), nearly all leakage. Release 1.3 drew 119.54 and 98.75 mW at
full load. Release 1.0 drew 136.74 mW (typical) and 112.18 mW (slow) at full load, with
56.23 and 44.46 mW in its clock tree.

## Closed and open

Closed in 1.4: the three register ring faults (ring-01 record). A single
word no longer shifts the node's framing, `STATUS` reads 0x0002 in the ring
cycle right behind a settings write, and no snapshot taken before a ring
reset reaches the ring copies of the counters. The bench's ring checker and
its traffic for other nodes follow the same framing.

Open: the plan's clock insertion of 2.5 ns, 2.785 ns routed
(`signoff/pending`, route-08 record); the skew, 0.197 ns, meets 200 ps on
this layout. The release run's ECO changed no net, so the held-wire ECO route
(eco-02) has run on release 1.3's layout only (eco-03). An ECO that adds
cells, such as hold repair, can place a cell whose pins lie under held wires,
and its route then stops (eco-02). For the first ECO that uses spares, `make
spares` must accept the spares it lists, and a spare register needs a clock
leaf chosen with the logic it joins (SP-2, SP-3, SP-5, SP-7). Repair does not
read the test modes (capture-01 record). The capture views give `scan_en`
-2.465 ns of hold against `ring_clk` at the slow corner where sign-off's port
figure is 7.740 ns; the read-back prints the difference, which was not
analysed. Scan reaches neither the clock gates' enables, the SRAMs nor the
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
| `make signoff` | From a clean checkout to GDS and the ECO, then the views, the full sign-off run, the project checks and the read-back; release-1.4 took 3 h 46 min on 8 threads |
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
