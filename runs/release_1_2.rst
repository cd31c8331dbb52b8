release-1.2: make signoff from a new clone
==========================================

release-1.2 is the release run of the test modes. A new clone of the
repository at bfd36fa, with an empty ``build/`` and the locked limits and bench
laid beside it, ran ``make signoff`` on 8 threads from 16:11 to 19:47
(3 h 36 min). ``signoff run signoff/fifer_ros.toml --release`` ran on its
results in a folder of its own from 18:03 to 18:20 (1,065 s), while ``make
signoff`` was in its own sign-off. ``runs/signoff.csv`` had been renewed
before the release commit (4e811cd), from release 1.1's results with the three
modes.

The flow reproduced release 1.1's layout. The mode timing after the tree read
exactly what it read on release 1.1's clock tree database (``func`` setup
+0.028 ns, ``capture`` +1.266 ns slow and +0.765 ns fast, 697 hold buffers),
the ECO found nothing to mend and kept the routed wires (FLW-0984), every
clock pin and port was on its wire (FLW-0987, 5,143 clock nets), and sign-off's
figures equal release 1.1's to the last digit.

Sign-off
--------

From ``signoff run signoff/fifer_ros.toml --release``, as printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        51 of 51 items passed, 348 s
   PASS  clocks       24 of 24 items passed, 488 s
   PASS  lvs          11 of 11 items passed, 956 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 30 passed; not applicable: frozen, rebuilt, levels, faults

From ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        51 of 51 items passed, 376 s
   PASS  clocks       24 of 24 items passed, 540 s
   PASS  lvs          11 of 11 items passed, 923 s
   PASS  drc          3 of 3 items passed, 4542 s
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
     - +0.175
     - +2.299
     - +3.200
     - +0.281
     - +0.159
     - +0.072
   * - ``shift``
     - +12.214
     - +13.237
     - +13.812
     - +0.281
     - +0.159
     - +0.072
   * - ``capture``
     - +0.716
     - +0.479
     - +0.344
     - +0.281
     - +0.159
     - +0.072

In ``capture`` every scan flop is a port register of ``scan_en``, and they
lie within 0.135 ns of the mean ``clk`` arrival at the slow corner (12,807
registers, limit 1.2 ns); the functional port registers lie within 0.063 ns.

Project checks
--------------

Every project check passed but the clock report, so ``make signoff`` ended
with an error, as release 1.1's did. The read-back passed in all three modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 53.5% at the placement's input, 60.0% routed
   * - Four-state reset run
     - pass
   * - Clock report, final database, slow
     - 2.798 ns insertion, 0.230 ns skew (limits 2.5 ns, 200 ps): fail, pending
   * - Scan shift
     - 8 chains of 1,621 to 1,622 flops
   * - Scan capture
     - 12,972 of 12,972 flops as the RTL computes in each of four states, 215 s
   * - Power, full load, typical and slow
     - 119.24 and 98.50 mW; quarter 35.5% and 35.3%, idle 8.7% and 8.5%
   * - Read-back
     - pass; the capture views give ``scan_en`` 3.088 ns of setup and
       0.427 ns of hold against ``clk`` at the slow corner, sign-off 3.473
       and 0.645 ns

Not checked
-----------

* The fall of ``scan_en`` after the last shift edge against ``ring_clk``
  (Design review TR-4).
* The exit from test mode was not simulated.
* No stuck-at fault coverage was measured.
