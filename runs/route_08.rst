route-08: clock spine sized, with gate feeds
============================================

route-08 is the development run of release 1.1's clock structure. Synthesis,
floorplan and placement are release-1.0's (unchanged inputs, 8 threads). The
clock tree step was run eight times on the same placement, each judged on
the clock tree database before routing. Trial c was routed, extracted and
taken through the ECO stage and sign-off's slack, clocks and electrical
checks; trial g is the one released in release 1.1.

Clock tree trials
-----------------

Route-07's spine had ``sg13g2_buf_16`` at every level down to the leaves,
because the tree builder, left to itself, takes the cell with the most drive
(its sink buffer is chosen at 1% of each cell's capacitance limit). Trial a
named the cells: ``sg13g2_buf_8`` at the inner levels and ``sg13g2_buf_2``
leaves, from the sizing table of the specification. That made the latest
branch later, not earlier. The clock gates hung on the taps' trees at leaf
depth, three levels below the tap, with their own trees of up to three levels
below them, so every free-running register was padded by about 1.1 ns (10 to
12 buffers each), and only 1 of 38 setup misses was repaired after the tree,
since repair then worked on 5% of the failing endpoints.

.. code-block:: text

   trial a   [INFO FLW-0981] Clock balance round 3: target 3.747 ns, 226 delay buffers added.
             [INFO RSZ-0099] Repairing 1 out of 38 (5.00%) violating endpoints...
             [INFO RSZ-0032] Inserted 903 hold buffers.

The fixes that followed, one trial each:

- b: clock gates hang on gate feeds beside the taps (24 feeds, a second one
  for gates that drive gates), and no delay is put ahead of a clock gate
  (review row CR-1). The target fell by 0.39 ns, but padding each gate's
  branch behind the gate took 1,742 ``sg13g2_buf_8``.
- c: delays are built from the kit's delay cells first, and repair after the
  tree works on every failing endpoint. 1,296 cells, setup met after the
  tree.
- e: the clock nets that drive no register priced at Metal4 and Metal5, with
  the global router's clock layer range set to those layers. The guides kept
  the spine on Metal3 (review row CR-3), so both were taken out again.
- g: the double-width rule on every signal layer, and the padding reads the
  wires scaled as the repair after it does.
- h: no step in hand in front of tree buffers. The target rose over the
  rounds (3.528, 3.533, 3.589 ns), so g's rule stayed.

Trials d and f were stopped before their results, when the next change was
already known.

.. list-table:: Clock tree database, estimated wires, slow corner
   :header-rows: 1

   * - Trial
     - Insertion, mean, skew (ns)
     - Balance cells
     - Hold buffers
     - Setup after repair (ns)
   * - route-07
     - 3.334, not recorded, 0.180
     - 954
     - 647
     - not recorded
   * - a
     - 3.550, 3.451, 0.168
     - 1,314
     - 913
     - -0.092
   * - b
     - 3.201, 3.107, 0.155
     - 1,742
     - 685
     - 0.00
   * - c
     - 3.227, 3.105, 0.199
     - 1,296
     - 665
     - +0.03
   * - e
     - 2.755, 2.649, 0.184 (other wire pricing)
     - 1,296 (padding still read the platform's wires)
     - 587
     - +0.02
   * - g
     - 3.237, 3.115, 0.190
     - 1,395
     - 697
     - +0.03
   * - h
     - not recorded
     - 1,338
     - not recorded
     - not recorded

Trial g's balance cells are 1,395: 560 in the first round, 327 in the second
and 508 in the third, against route-07's 954. Every one of them sits on a
free-running branch below a tap, or behind a clock gate, so none runs ahead of
a stopped unit. The count is higher than route-07's because a gate's branch
is padded behind the gate, one chain for each of the 354 gates after cloning,
where route-07 put one chain ahead of several gates.

Trial e was meant to answer review row CR-3. The global router kept the
spine's guides on Metal3 with ``set_routing_layers -clock Metal4-Metal5``:

.. code-block:: text

   clock_spine_1_0_1_net
   936000 460800 1389600 468000 Metal3

The spine nets now take the double-width rule on Metal2 and Metal3 too.

The six setup misses
--------------------

Route-07's six misses ended in ``u_spectral.u_decision.u_second``, all from
``u_spectral.decision_pointer[1]``. The same path on trial g's clock tree
database, at the slow corner with the flow's wires:

.. code-block:: text

   launch  clock_gate_feed_3_north_1 -> split (sg13g2_buf_4) -> u_unit_gate clone 2
           -> pad sg13g2_buf_8 0.126 -> pad sg13g2_dlygate4sd2_1 0.318 -> two tree levels   3.232 ns
   capture clock_nested_feed_3_north_1 -> u_unit_gate clone 23 -> u_multiply_gate clone 4
           -> pads 0.120 + 0.091 -> three tree levels                                          2.937 ns
   data    decision_pointer[1]/Q 0.447, place29006 (sg13g2_buf_2, 6 loads) 0.430,
           place29001 (sg13g2_buf_1, 8 loads, 0.316 ns slew) 0.540, ...
           place25435 and place25434 (sg13g2_buf_1, 7 loads each) 0.451 and 0.369       6.760 ns
   slack   +0.059 ns

The launch register sits one gate deep and the capture register two deep, in
another clone of the same unit gate. Both branches meet at ``clock_spine_3_3_1``
(1.92 ns), and the 5% derate on the 1.3 ns of clock below that point costs
about 0.13 ns. The data path is 6.76 ns of weak buffers that timing-driven
placement left on the pointer's fanout (``sg13g2_buf_1`` driving seven and
eight loads). In route-07 and in trial a, repair after the tree worked on 5%
of the failing endpoints, one of 38 in trial a, and left these paths as they
were. From trial c on it works on every failing endpoint, and the paths are
met after the tree (+0.059 ns here) and after routing (ECO session, release
run).

A second cause of confusion was our own reading. A new session with the kit's
Liberty (``libs.ref``, revision 0.1.4) read this path at -0.263 ns, where the
flow and sign-off, which read the flow platform's copy (revision 0.1.3), read
+0.059 ns. The later revision gives many input pins a capacitance range in
place of a single value. Which of its differences makes the path slower was
not looked into. ``scripts/clock_report.tcl`` and
``scripts/hold_gap.tcl`` read the kit's copy until 9c4801e and now read the
platform's, like the flow and sign-off. This may also be the cause of the
in-session hold difference of the clock tree step noted in the route-06
record, which was not checked again.

Routed: the first release-1.1 run
---------------------------------

Trial g was routed in the first release-1.1 run (a7808d9, new clone, empty
``build/``, 8 threads). Global routing had no overflow, and detailed routing
ended with no violation. The ECO session, now extracting as sign-off does
(cut resistance from the LEF, capacitance scaled per corner) and with the spine
nets named apart from their buffers (no STA-1652), read what sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO session
     - Sign-off
   * - Setup, slow
     - +0.175 ns
     - +0.1748 ns
   * - Hold, fast
     - +0.077 ns
     - +0.0722 ns
   * - Hold, slow
     - +0.281 ns
     - +0.2808 ns

It found nothing to mend, but its detailed route still ran, found 88
spacing faults on the spine's wide wires with their rule taken off, and
rerouted them. The extraction after it then wrote the ``clk`` port net with
an empty connection section, and the session stopped:

.. code-block:: text

   [ERROR STA-1670] .../eco/6_eco_after_slow.spef line 3359586, syntax error

   *D_NET *158136 0.00227831      (*158136 is clk)
   *CONN
   *CAP

The ECO now keeps the routed wires when no net changed (0b23193), and the
second release run was started from that commit. The same ECO on the first
run's database then ran through (``FLW-0984``, no net changed), and sign-off's
slack, clocks and electrical checks passed on it. Which part of the reroute
disconnected ``clk`` was not found, so an ECO that does change nets can still
meet it.

Release 1.0's tree rebuilt (tool-11)
------------------------------------

To show that release 1.0 still builds from this checkout, and to measure its
clock network by level, ``make eco CLOCK_TREE=tool NUM_CORES=6`` and ``make
power CLOCK_TREE=tool`` were run at daf99ed on the same placement. The ECO
read hold at -0.010 ns at the fast corner before its repair, where release
1.0's route-06 had -0.005 ns at sign-off, so its reading now has the sign of
sign-off's. It changed 9 nets, routed them clean (3 violations, then 0), and
ended at +0.103 ns of setup and +0.031 ns of hold. Its full-load power is
136.75 mW at the typical corner, against release 1.0's 136.74 mW.

Clock network power by level, full load, from ``make power`` (mW, cells in
parentheses). The spine's figures are those of the first release-1.1 run's
database after its ECO, which the second run rebuilt:

.. list-table::
   :header-rows: 1

   * - Level
     - Tool's tree, typical
     - Spine, typical
     - Tool's tree, slow
     - Spine, slow
   * - Trunk and spine
     - 0.04 (1, the pin buffer)
     - 0.84 (20)
     - 0.04 (1)
     - 0.66 (20)
   * - Taps, feeds, tree and leaves
     - 47.22 (4,457)
     - 28.99 (4,412)
     - 36.78 (4,457)
     - 22.68 (4,412)
   * - Balance
     - 6.68 (257)
     - 7.59 (1,398)
     - 5.25 (257)
     - 5.93 (1,398)
   * - Gates
     - 2.30 (354)
     - 2.05 (354)
     - 1.76 (354)
     - 1.57 (354)
   * - Clock network
     - 56.24
     - 39.47
     - 43.82
     - 30.84
   * - Same, idle
     - 15.32
     - 7.38
     - 12.02
     - 5.78

The tool's 257 delay buffers sit at the root of the register branch and run
at every load (6.68 mW at idle as at full load). The spine's 1,398 balance
cells run only while their unit's gate is open, except those below the taps
(1.17 mW at idle).

Clock targets, routed
---------------------

``make clock-report`` on release-1.1's final database, with sign-off's slow
parasitics (the same figures on the first run's database):

.. code-block:: text

   parasitics   extracted (.../build/signoff/fifer_ros/parasitics/slow_1p08V_125C.spef)
   insertion    max 2.798 ns, mean 2.657 ns, min 2.568 ns (limit 2.50 ns)
   skew         0.230 ns (limit 0.200 ns)
   latest       2.798 ns  u_transform.u_stage2.u_inverse_line.line[152]$_DFF_P_/CLK
   earliest     2.568 ns  u_transform.u_stage1.u_forward_line.line[508]$_DFF_P_/CLK

Both targets are missed, where route-07's spine met them. The
latest register's branch, without derate, reaches the column at 1.30 ns, its
gate at 1.80 ns, and then passes three balance cells (0.126, 0.303 and
0.152 ns) and two tree buffers:

.. code-block:: text

   clock_spine_3_1_1/X (sg13g2_buf_16)                    1.297
   clock_gate_feed_1_south_1/X (sg13g2_buf_16)            1.449
   clock_split_25_1432655/X (sg13g2_buf_8)                1.604
   u_transform.u_stage2.u_inverse_gate.u_cell_clone_4/GCLK 1.799
   clock_pad_130234124/X (sg13g2_buf_8)                   1.925
   clock_pad_46333285/X (sg13g2_dlygate4sd2_1)            2.228
   clkbuf_0_u_transform.u_stage2.inverse_clock_clone_4/X  2.405
   clock_pad_84433666/X (sg13g2_buf_8)                    2.557
   clkbuf_3_7__f_u_transform.u_stage2.inverse_clock_clone_4/X 2.664

The padding was set on the placement estimate, where other branches, whose
delay lies more in wire than in cells, came out later than they do routed.
Routed, the padded branches are the latest. A balance that is checked
against extracted wires (an ECO on the routed block that trims balance cells
on the latest branches) is the next step. It was not tried in this release.

Hold margin
-----------

``make hold-gap`` on release-1.1, reading the platform's Liberty as sign-off
does:

.. code-block:: text

   register endpoints under 0.2 ns of hold at sign-off: 16074
     gap at  99.0%: 0.023 ns
     gap at  99.9%: 0.041 ns
     0.193   0.322 ->  0.129  u_spectral.u_decision.cosine_operand[11]$_SDFFE_PP0P_/SCD
   SRAM endpoints under 0.2 ns of hold at sign-off: 23
     gap at  99.9%: 0.185 ns

The flow's hold margin stays at 0.1 ns. Between the estimate after the tree and
sign-off, 99.9% of the register endpoints lose at most 0.041 ns and the
largest loss (0.193 ns) falls on an endpoint that still holds by 0.129 ns, so
0.1 ns leaves sign-off's worst hold at +0.072 ns with 697 hold buffers. The
SRAM inputs lose up to 0.185 ns and keep their own 0.15 ns on top
(``SRAM_HOLD_MARGIN``). A margin of 0.05 ns would still cover the 99.9% figure
and need fewer buffers; it was not run.
