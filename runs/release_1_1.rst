release-1.1: make signoff from a new clone
==========================================

release-1.1 is the release run of the clock spine. It was made in one step:
a new clone of the repository at 0b23193 with an empty ``build/``, then
``make signoff`` on 8 threads, from 04:47 to 08:14 (3 h 27 min). The flow
stages reproduced trial g of route-08 exactly, to the balance counts and the
clock tree figures. ``signoff run signoff/fifer_ros.toml --release`` ran on
its results in a folder of its own while ``make signoff`` was still in its
DRC.

An earlier release run at a7808d9 stopped in its ECO stage (route-08 record),
and 0b23193 changes only the ECO stage after it.

Sign-off
--------

From ``make signoff``, as printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 363 s
   PASS  clocks       16 of 16 items passed, 571 s
   PASS  lvs          11 of 11 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 4791 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The first ``signoff run signoff/fifer_ros.toml --release`` on these results
(0b23193) failed only its ``record`` check, because
``runs/signoff.csv`` still held release 1.0's figures, and the spine moved two
of them by more than 2%, both downwards. We had not renewed the file from the
first release run before this one started, as the record check asks after a
change that moves the figures. As printed (1,033 s):

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 1.6307e+06, recorded as 1.6987e+06 (within 3.4e+04)
           fail power_mw: 118.06, recorded as 134.59 (within 2.69)
   SIGNOFF FAIL fifer_ros (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fifer_ros.toml --only
bench,size,placement,routing,power,ir,slack,exceptions,goals,record --record``
then renewed ``runs/signoff.csv`` from the same results, committed as 41500d7,
and ``--release`` was run again on the same results, with the clone pulled to
41500d7 (875 s). Between the two commits no input of the flow changed, only
``runs/signoff.csv``, the pending list's own row, the records, the documents
and three project scripts (``clock_report.tcl`` and ``hold_gap.tcl`` read the
platform's Liberty, ``power.tcl`` names the gate feeds):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 394 s
   PASS  lvs          11 of 11 items passed, 797 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fifer_ros: 30 passed; not applicable: frozen, rebuilt, levels, faults

The locked limits and bench were not laid beside the new clone when ``make
signoff`` started, so its ``lock`` check read N/A. They were laid there before
the ``--release`` runs, which compared them (``lock`` passed).

Its own sign-off read ``runs/signoff.csv`` for its record check at the end of
the run, after the clone had been pulled to 41500d7, so it compared the renewed
figures. Its project checks ran with 41500d7's scripts for the same reason.
They passed but the clock report (2.798 ns and 0.230 ns against 2.5 ns and
200 ps, route-08 record), so ``make signoff`` ended with exit code 2. The
read-back passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Setup, worst over modes and corners
     - +0.103 ns
     - +0.175 ns
   * - Hold, worst over modes and corners
     - +0.010 ns
     - +0.072 ns
   * - Register clock-pin slew at typical
     - 123 ps
     - 97 ps
   * - Port registers from the mean arrival, slow
     - 0.25 ns
     - 0.063 ns
   * - Clock insertion and skew, routed, slow
     - 2.93 ns, 0.63 ns
     - 2.80 ns, 0.230 ns
   * - Hold buffers after the tree
     - 1,899
     - 697
   * - Placed cells
     - 94,934
     - 94,885
   * - Static IR drop
     - 0.106% VDD, 0.110% VSS at 134.6 mW
     - 0.090% VDD, 0.087% VSS at 118.1 mW
   * - Full-load power, typical and slow
     - 136.74, 112.18 mW
     - 119.24, 98.50 mW
   * - Quarter and idle load, typical
     - 38.8%, 13.4%
     - 35.5%, 8.7%

