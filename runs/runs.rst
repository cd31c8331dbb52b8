Run table
=========

One row per flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and the specification's uncertainty, in the
``func`` mode, from the flow's own reports unless the row says sign-off. Area is
the placed utilization of the core (standard cells and macros over core
area).

RTL freeze
----------

Releases 1.0 to 1.3 are built from the RTL frozen at 7795278. Release 1.4
changes the register ring node and the settings copy at e2acdd6, for three
faults at the register ring, each shown by a bench test that fails on the
RTL of 7795278 (ring-01 record).

The synthesis of 7795278 at the slow corner gives 76,096
standard cells of 1,211,982 um2, not counting the buffers that ABC leaves and
the floorplan removes, and six SRAM macros of 300,934 um2. Up to route-05 the
die was sized from these figures (3,486.4 x 871.6 um). From route-06 on,
``flow/size_die.py`` counts the netlist as it will be placed, with scan flops,
shared ties and lockup latches, 1,411,174 um2 of standard cells, and derives a
die of 3,698.08 x 924.52 um, exactly 4:1, at a starting utilization of 52.9%
(route-06 record). A later RTL change needs a reason from a report, a review
or a failing test, and a new row here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `place-01 <place_01.rst>`_
     - b5a2109
     - placement, no timing repair
     - -6.25
     - -3,361
     - -0.37 (ideal clock)
     - not routed
     - not routed
     - 64.3% of 3,416 x 820 um
   * - `place-01 <place_01.rst>`_, one repair pass
     - b5a2109
     - placement, ``repair_timing``
     - -2.85
     - -2,160
     - not run
     - not routed
     - not routed
     - 64.3%
   * - `place-02 <place_02.rst>`_
     - 9560107
     - placement with ``repair_timing``
     - -0.43
     - -76.8
     - -0.34 (ideal clock)
     - not routed
     - not routed
     - 64%
   * - `route-01 <route_01.rst>`_, placement
     - 98f7752
     - placement with ``repair_timing``
     - -1.05
     - -12.5
     - -0.36 (ideal clock)
     - not routed
     - not routed
     - 65.2% of 3,446 x 829 um
   * - `route-01 <route_01.rst>`_, clock tree
     - 98f7752
     - clock tree, setup and hold repair
     - -1.01
     - -77.4
     - +0.029
     - not routed
     - not routed
     - 65.2%
   * - `route-01 <route_01.rst>`_, routing
     - 98f7752
     - global route; detailed route not finished
     - not read
     - not read
     - not read
     - 0
     - 37,857 after the first optimization iteration, not converged
     - 65.2%
   * - `place-03 <place_02.rst>`_
     - 5de6e55
     - placement with ``repair_timing``
     - -0.67
     - -82.2
     - -0.39 (ideal clock)
     - not routed
     - not routed
     - 65.7%
   * - `place-04 <place_02.rst>`_
     - c1acd00
     - placement with ``repair_timing``
     - -1.87
     - -383
     - -0.45 (ideal clock)
     - not routed
     - not routed
     - 65.7%
   * - `place-05 <place_02.rst>`_
     - c1acd00, timing-driven placement (73f579f)
     - placement with ``repair_timing``
     - +0.11
     - 0
     - -0.46 (ideal clock)
     - not routed
     - not routed
     - 65.7% of 3,446 x 829 um
   * - `route-02 <route_02.rst>`_
     - 4a3a462 (RTL 7e7b572)
     - routed, GDS, full sign-off
     - -0.357 (sign-off)
     - -6.8 (sign-off)
     - -0.319 slow, -0.184 fast (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 63.2% placed
   * - `route-03 <route_03.rst>`_
     - 46a604a (RTL 7795278, frozen)
     - routed, GDS, full sign-off
     - -0.239 (sign-off)
     - -0.54 (sign-off)
     - -0.137 slow, -0.107 fast (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 62.7% placed, 68.6% routed
   * - `route-04 <route_04.rst>`_
     - b9757f9 (RTL 7795278, frozen)
     - routed, GDS, full sign-off
     - +0.217 (sign-off)
     - 0 (sign-off)
     - -0.012 slow, -0.031 fast, 2 endpoints (sign-off)
     - 0
     - 0 (router); DRC and LVS pass
     - 62.7% placed, 69.0% routed
   * - `route-05 <route_05.rst>`_
     - route-04 with a hold margin of 0.1 ns
     - routed, GDS, full sign-off
     - +0.122 (sign-off)
     - 0 (sign-off)
     - +0.019 (sign-off)
     - 0
     - 0 (router); DRC and LVS pass; SIGNOFF PASS
     - 62.7% placed, 69.8% routed
   * - `route-06 <route_06.rst>`_
     - 6766bbf, new outline
     - routed, GDS, full sign-off
     - +0.111 (sign-off)
     - 0 (sign-off)
     - -0.005 fast, 1 endpoint (sign-off); clock-pin slew 190 ps at typical
     - 0
     - 0 (router); DRC and LVS pass
     - 53.5% at the placement input, 62.1% routed
   * - `route-07 <route_07.rst>`_
     - route-06 with ``CLOCK_TREE=spine``
     - routed, GDS; sign-off of slack, clocks and electrical only
     - -0.061 (sign-off)
     - -0.23 (sign-off)
     - +0.061 (sign-off)
     - 0
     - 0 (router); DRC and LVS not run
     - not measured
   * - `release-1.0 <release_1_0.rst>`_
     - 74bebe0 flow, 730d38e ECO and checks
     - new clone, ECO, views, full sign-off, ``--release``
     - +0.103 (sign-off)
     - 0 (sign-off)
     - +0.010 (sign-off)
     - 0
     - 0 (router, flow and ECO); DRC and LVS pass; SIGNOFF PASS
     - 53.5% at the placement input, 62.1% routed
   * - `route-08 <route_08.rst>`_
     - a7808d9 (first release-1.1 run), clock trials at daf99ed and later
     - clock tree trials a to h; trial g routed, ECO stopped (STA-1670); sign-off of slack, clocks and electrical after the ECO fix
     - +0.175 (sign-off)
     - 0 (sign-off)
     - +0.072 (sign-off)
     - 0
     - 0 (router)
     - not measured
   * - `route-08 <route_08.rst>`_, tool-11
     - daf99ed with ``CLOCK_TREE=tool``, 6 threads
     - release 1.0's tree rebuilt through the ECO and ``make power``
     - +0.103 (ECO session)
     - 0 (ECO session)
     - +0.031 (ECO session)
     - 0
     - 0 (router, flow and ECO)
     - not measured
   * - `release-1.1 <release_1_1.rst>`_
     - 0b23193; ``--release`` again at 41500d7
     - new clone, ECO, views, full sign-off, ``--release``
     - +0.175 (sign-off)
     - 0 (sign-off)
     - +0.072 (sign-off)
     - 0
     - 0 (router); DRC and LVS pass; SIGNOFF PASS
     - 53.5% at the placement input, 60.0% routed
   * - `capture-01 <capture_01.rst>`_
     - 8a72d66 to 900636e, on release-1.1's databases
     - sign-off timing of the three modes (t1 to t4); mode timing after the tree and after the ECO
     - +0.175 (sign-off, ``func``); ``capture`` +0.716
     - 0 (sign-off)
     - +0.072 (sign-off, every mode)
     - not run
     - not run
     - unchanged
   * - `eco-01 <eco_01.rst>`_
     - 0b23193 and its parent, on a copy of release-1.1's routed database, 4 threads
     - the ECO's idle route reproduced (STA-1670), and an ECO with 20 delay cells
     - +0.175 (ECO session)
     - 0 (ECO session)
     - +0.077 (fast, ECO session); +0.091 with the trial's rule wires put back
     - not run
     - 88 Metal2 spacing (router, idle route)
     - unchanged
   * - `scan-capture-01 <scan_capture_01.rst>`_
     - release-1.1's final netlist
     - ``make scan-capture``: four states, every flop compared; a netlist with chain 3's scan enables tied high fails
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
   * - `release-1.2 <release_1_2.rst>`_
     - bfd36fa
     - new clone, ECO, views per mode, full sign-off in three modes, ``--release``
     - +0.175 (sign-off); ``capture`` +0.344 fast
     - 0 (sign-off)
     - +0.072 (sign-off, every mode)
     - 0
     - 0 (router); DRC and LVS pass; SIGNOFF PASS
     - 53.5% at the placement input, 60.0% routed
   * - `scan-en-01 <scan_en_01.rst>`_
     - release-1.2's final database, 4 threads
     - sign-off timing of the three modes with ``scan_en``'s capture window at 5 to 16 ns and its hold at the ``ring_clk`` scan enables; the old window fails it
     - +0.175 (sign-off, ``func``); ``capture`` +0.344 fast
     - 0 (sign-off)
     - +0.072 (sign-off); ``ring_clk`` SE hold +1.445 fast
     - not run
     - not run
     - unchanged
   * - `eco-02 <eco_02.rst>`_
     - a copy of release-1.2's final database, 4 threads
     - ECO with 16 swapped nets routed in a scratch session, every other wire held
     - +0.175 (ECO session)
     - 0 (ECO session)
     - +0.077 (fast, ECO session)
     - not run
     - 0 (scratch router); sign-off routing and antenna pass
     - unchanged
   * - `spares-01 <spares_01.rst>`_
     - placed and final databases with spares
     - ``make spares``: 95 clusters complete, 185.1 um reach; fails on a removed cluster and on a spare input wired to a signal
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 53.5% at the placement input without spares
   * - `eco-03 <eco_03.rst>`_
     - 88735ac, ``make eco-trial`` on a final database equal to release-1.3's (DEF digest 6ef471f7), 8 threads
     - four spare buffers put into four signal nets, 12 nets routed in a scratch session, every other wire held; sign-off routing, antenna, DRC, LVS and equivalence
     - +0.148 (ECO session)
     - 0 (ECO session)
     - +0.074 (fast, ECO session)
     - not run
     - 0 (scratch router); DRC and LVS pass
     - unchanged
   * - `release-1.3 <release_1_3.rst>`_
     - 873e034; ``--release`` at b351363 after ``--record``
     - new clone, spare cells, ECO, views, full sign-off in three modes, ``--release``
     - +0.148 (sign-off); ``capture`` +0.304 fast
     - 0 (sign-off)
     - +0.074 (sign-off, every mode)
     - 0
     - 0 (router); DRC and LVS pass; SIGNOFF PASS
     - 53.5% at the placement input without spares, 60.6% routed with them
   * - `ring-01 <ring_01.rst>`_
     - e2acdd6, bench on the mended RTL and on copies with the faults put back
     - the three register ring tests fail on release 1.3's RTL, each fault alone fails its own test, and the mended RTL passes
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
   * - `release-1.4 <release_1_4.rst>`_
     - e2acdd6
     - new clone, register ring mends laid out anew on a die one step larger, ECO, views, full sign-off in three modes, ``--release``
     - +0.288 (sign-off); ``capture`` +0.390 fast
     - 0 (sign-off)
     - +0.084 (sign-off, every mode)
     - 0
     - 0 (router); DRC and LVS pass; SIGNOFF PASS
     - 53.1% at the placement input without spares, 60.0% routed with them
