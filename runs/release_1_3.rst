release-1.3: make signoff from a new clone
==========================================

release-1.3 is the release run of the spare cells. A new clone of the
repository at 873e034, with an empty ``build/`` and the locked limits laid
beside it, ran ``make signoff`` on 8 threads from 22:00 to 01:43 (3 h 43 min,
13,353 s), on a machine shared with other runs. Nothing in the clone was
pulled or edited while it ran. The RTL, model, bench, test cases and
``design.json`` are those of release 1.2: ``git diff bfd36fa 873e034 --
rtl model tb tests design.json`` is empty.

The flow placed 95 spare clusters of 16 cells after global placement
(FLW-0967) and built release 1.2's flow around them. The clock tree step put
in 698 hold buffers (1.2: 697), the ECO found nothing to mend and kept the
routed wires (FLW-0984), and every pin and port of the 5,162 clock nets was on
its wire (FLW-0987). The ECO script of 873e034 still routes changed nets with
the whole-block router. The route of eco-02, which holds every other wire,
landed after the run started (a74f356), and the eco-03 trial used it on this
layout.

The digest of the final layout, the SHA-256 of ``eco/6_final.def`` (``make
layout-digest``), is::

   6ef471f75a1cd6a6ed5f1d28e08383464a4d32de261f37d09e454bf4cfa55c90

A development build of the same flow, begun from release 1.2's floorplan,
gave the same digest, so the DEF carries no time stamp or run-dependent
order.

Sign-off
--------

The sign-off inside ``make signoff`` failed on the record alone, because the
``scan_en`` window adds one exception and 165 excepted endpoints
(``runs/signoff.csv`` still held release 1.2's figures):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4797 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 448, recorded as 283 (within 0.02)
           fail exceptions: 20, recorded as 19 (within 0.02)
   SIGNOFF FAIL fifer_ros (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fifer_ros.toml --record --only
bench,size,placement,routing,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the same results renewed every recorded figure (b351363). Then
``signoff run signoff/fifer_ros.toml --release`` at b351363, on the same
results, from 00:48 to 01:04 (929 s), printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        51 of 51 items passed, 330 s
   PASS  clocks       24 of 24 items passed, 468 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  drc          3 of 3 items passed, 918 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
     - +0.148
     - +2.332
     - +3.220
     - +0.266
     - +0.150
     - +0.074
   * - ``shift``
     - +12.362
     - +13.323
     - +13.863
     - +0.266
     - +0.150
     - +0.074
   * - ``capture``
     - +0.626
     - +0.422
     - +0.304
     - +0.266
     - +0.150
     - +0.074

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, without spares
     - 94,885
     - 94,918 (96,438 with the 1,520 spares, +0.03% without)
   * - Cell area
     - 1.6307 mm2
     - 1.6520 mm2 (+1.3%, the spares take 20,684 um2)
   * - Hold buffers after the tree
     - 697
     - 698
   * - Setup, ``func``, slow
     - +0.175 ns
     - +0.148 ns (0.36% of the period lower)
   * - Setup, ``capture``, slow and fast
     - +0.716, +0.344 ns
     - +0.626, +0.304 ns (0.23% and 0.10% of the 40 ns period lower)
   * - Hold, every mode, fast
     - +0.072 ns
     - +0.074 ns
   * - Clock insertion and skew, slow (``make clock-report``)
     - 2.798 ns, 0.230 ns
     - 2.795 ns, 0.213 ns
   * - Clock arrival and skew, sign-off
     - 2.530 ns, 0.231 ns
     - 2.533 ns, 0.203 ns
   * - Power, full load, typical and slow
     - 119.24, 98.50 mW
     - 119.54, 98.75 mW (+0.3%)
   * - Power, sustained, quarter and idle, typical
     - 134.87, 42.28, 10.36 mW
     - 135.26, 42.35, 10.27 mW
   * - Quarter and idle load, typical / slow
     - 35.5% / 35.3%, 8.7% / 8.5%
     - 35.4% / 35.2%, 8.6% / 8.4%
   * - Static IR drop, worse rail
     - 0.090% (1.07 mV)
     - 0.095% (1.14 mV)
   * - Utilization at the placement input
     - 53.5%
     - 53.5% without spares, 54.2% with them
   * - Routed utilization
     - 60.0%
     - 60.0% without spares, 60.6% with them

The setup slack moves with the placement, which the spares change: the
clusters are placed before legalization, and the logic is legalized around
them. Every figure lies within 2% (slack within 2% of its period).

Project checks
--------------

Every project check passed but the clock report, so ``make signoff`` ended
with an error, as release 1.2's did. The read-back passed in all three modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spares
     - 95 of 95 clusters complete, 1,520 spares free, every cell within
       185.1 um of a complete cluster (limit 200 um)
   * - Utilization
     - 53.5% at the placement's input without spares, 60.6% routed with them
   * - Clock-gate coverage
     - 97.1% of 12,972 flops, 95 spare flops not counted
   * - Four-state reset run
     - pass
   * - Clock report, final database, slow
     - 2.795 ns insertion, 0.213 ns skew (limits 2.5 ns, 200 ps): fail,
       pending
   * - Scan shift
     - 8 chains of 1,621 to 1,622 flops, 95 spare flops left out
   * - Scan capture
     - 12,972 of 12,972 flops as the RTL computes in each of four states,
       231 s
   * - Power, full load, typical and slow
     - 119.54 and 98.75 mW; quarter 35.4% and 35.2%, idle 8.6% and 8.4%;
       spares 0.44 and 1.34 uW
   * - Read-back
     - pass; the capture views give ``scan_en`` 2.945 ns of setup and
       0.383 ns of hold against ``clk`` at the slow corner

Not checked
-----------

* Releases 1.0 and 1.2 were not rebuilt to GDS from this checkout. With
  ``SPARES=0`` the placement stage gave a database whose DEF equals release
  1.2's placed database (SHA-256 3fb80190), at 873e034 plus the later
  commits.
* The eco-02 route was not part of the release run, because the run's ECO
  changed no net. It was tried on this layout in eco-03.
* Stuck-at fault coverage was not measured, and the exit from test mode was
  not simulated.
