release-1.4: make signoff from a new clone
==========================================

release-1.4 is the release run of the register ring mends (ring-01 record).
A new clone of the repository at e2acdd6, with an empty ``build/`` and the
locked limits laid beside it, ran ``make signoff`` on 8 threads from 09:12
to 12:58 (3 h 46 min, 13,544 s). Nothing in the clone was pulled or edited
while it ran. Against release 1.3 (873e034) the run changes
``rtl/ros_ring_node.sv``, ``rtl/ros_settings_sync.sv`` and
``tb/fifer_ros_tb.sv``, and carries the ECO stage's held-wire route and
trial (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_route.py``,
``flow/eco_trial.tcl``, ``scripts/wire_compare.py``) and the stamp fix of
``flow/flow.mk``, all landed after release 1.3's run. The model, the test
cases, ``design.json`` and the constraints are those of release 1.3. The
ECO changed no net, so the held-wire route did not run.

The RTL change is small, but the block was laid out again: a metal change on
release 1.3's layout would have needed the mend of fault 3, a register that
now leaves reset set, built from spares and inverters on the register's
input and every load, and release 1.3's database was not on this machine.

Synthesis and die
-----------------

Synthesis maps the flat netlist as a whole, and the three edits changed its
result across the block, not only in the two modules: 64,052 logic cells of
590,526 um2 without the buffers that the floorplan removes, against 63,122
cells of 576,485 um2 for release 1.3's RTL. The same synthesis of release
1.3's sources (3934dd8) on this machine gave 63,122 cells of 576,485 um2
again, equal to the route-06 figures, so the tools did not change. With the
12,972 scan flops, ties and lockup latches, ``flow/size_die.py`` sized the
die one step larger, 3,728.32 x 932.08 um (3.475 mm2, exactly 4:1) against
3,698.08 x 924.52 um, at a starting utilization of 52.5%.

Flow
----

Global routing had no overflow. The clock tree step put in 666 hold buffers
(1.3: 698). Detailed routing took 3,520 s. The ECO found nothing to mend and
kept the routed wires (FLW-0984), and every pin and port of the 4,827 clock
nets was on its wire (FLW-0987).

The digest of the final layout, the SHA-256 of ``eco/6_final.def`` (``make
layout-digest``), is::

   ef22d0c8886e8c8b2a4a2390d36fb757a78eee2da051af947e9624a94b13ab13

Sign-off
--------

The sign-off inside ``make signoff`` passed every check, the record
included, since every recorded figure lies within its tolerance:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  lvs          11 of 11 items passed, 950 s
   PASS  drc          3 of 3 items passed, 5057 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fifer_ros.toml --release`` in the same clone at
e2acdd6, on the same results, from 13:01 to 13:16 (848 s), printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        51 of 51 items passed, 318 s
   PASS  clocks       24 of 24 items passed, 436 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 838 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``rtl`` check, here and in ``make signoff``, notes that 19 of 40,540
compare points rest on 20,000 random cycles rather than a proof
(``u_output.g_slot[0].trip1[31]``, ``u_output.g_slot[1].trip1[31]``,
``u_records.g_entry[0].fields[31]`` and 16 more).

.. list-table:: Worst slack of each mode, ns (sign-off)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.288
     - +2.394
     - +3.240
     - +0.295
     - +0.166
     - +0.085
   * - ``shift``
     - +12.312
     - +13.294
     - +13.846
     - +0.295
     - +0.166
     - +0.084
   * - ``capture``
     - +0.813
     - +0.546
     - +0.390
     - +0.295
     - +0.166
     - +0.084

The worst ``func`` setup path ends at
``u_spectral.u_decision.u_first.carry_q[29]``, and ``capture``'s at
``u_settings_sync.counter_snapshot[29]``.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die
     - 3,698.08 x 924.52 um
     - 3,728.32 x 932.08 um (+1.6% area)
   * - Placed cells, without spares
     - 94,918
     - 94,464 (95,984 with the 1,520 spares)
   * - Cell area (sign-off)
     - 1.6520 mm2
     - 1.6642 mm2 (+0.7%)
   * - Hold buffers after the tree
     - 698
     - 666
   * - Setup, ``func``, slow
     - +0.148 ns
     - +0.288 ns
   * - Setup, ``capture``, slow and fast
     - +0.626, +0.304 ns
     - +0.813, +0.390 ns
   * - Hold, every mode, fast
     - +0.074 ns
     - +0.084 ns
   * - Clock insertion and skew, slow (``make clock-report``)
     - 2.795 ns, 0.213 ns
     - 2.785 ns, 0.197 ns
   * - Power, full load, typical and slow
     - 119.54, 98.75 mW
     - 118.27, 97.74 mW (-1.1%, -1.0%)
   * - Power, sustained, quarter and idle, typical
     - 135.26, 42.35, 10.27 mW
     - 134.00, 41.74, 10.02 mW
   * - Quarter and idle load, typical / slow
     - 35.4% / 35.2%, 8.6% / 8.4%
     - 35.3% / 35.1%, 8.5% / 8.3%
   * - Static IR drop, worse rail
     - 0.095% (1.14 mV)
     - 0.10% (1.24 mV)
   * - Utilization at the placement input
     - 53.5% without spares, 54.2% with them
     - 53.1% without spares, 53.7% with them
   * - Routed utilization
     - 60.0% without spares, 60.6% with them
     - 59.4% without spares, 60.0% with them
   * - Wire length (sign-off)
     - 4.3186 m
     - 4.3551 m

The larger die and the new placement account for the differences. The
record check compared the recorded figures with release 1.3's and found each
within its tolerance.

Project checks
--------------

Every project check passed but the clock report, so ``make signoff`` ended
with an error, as releases 1.2 and 1.3 did. The read-back passed in all
three modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spares
     - 95 of 95 clusters complete, 1,520 spares free, every cell within
       186.0 um of a complete cluster (limit 200 um)
   * - Utilization
     - 53.1% at the placement's input without spares, 60.0% routed with them
   * - Clock-gate coverage
     - 97.1% (12,591 of 12,972 flops behind 338 gates), 95 spare flops not
       counted
   * - Four-state reset run
     - pass
   * - Clock report, final database, slow
     - 2.785 ns insertion, 0.197 ns skew (limits 2.5 ns, 200 ps): the
       insertion fails and stays pending; the skew meets its limit
   * - Scan shift
     - 8 chains of 1,621 to 1,623 flops, 95 spare flops left out
   * - Scan capture
     - 12,972 of 12,972 flops as the RTL computes in each of four states,
       67 of them holding the complement of an asynchronously set register,
       186 s
   * - Power, full load, typical and slow
     - 118.27 and 97.74 mW; quarter 35.3% and 35.1%, idle 8.5% and 8.3%;
       spares 0.44 and 1.34 uW
   * - Read-back
     - pass; the capture views give ``scan_en`` 3.202 ns of setup and
       0.633 ns of hold against ``clk`` at the slow corner, and -2.465 ns
       of hold against ``ring_clk``, where sign-off's port figure is
       7.740 ns

Not checked
-----------

* Release 1.3 was not rebuilt to GDS on this machine; only its synthesis was
  repeated (above). Releases 1.0 to 1.3 are built by ``make signoff`` at
  their commits.
* The difference between the capture views' ``scan_en`` hold against
  ``ring_clk`` and sign-off's port figure, printed by the read-back, was not
  analysed, as in release 1.3.
* ``make eco-trial`` was not run on this layout; eco-03 ran it on release
  1.3's layout at 88735ac.
* Stuck-at fault coverage was not measured, and the exit from test mode was
  not simulated.
