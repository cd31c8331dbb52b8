place-02 to place-05: placed timing
===================================

These runs took the RTL from place-01's -6.25 ns to a placement that meets
the clock. Each ran the project's flow through detailed placement with
``repair_timing`` after it, on 4 to 8 threads, and was read at the slow
corner with 5% derate, the specification's uncertainty and placement
parasitics.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placement
     - WNS (ns)
     - TNS (ns)
     - Worst paths
   * - place-02
     - 9560107
     - wirelength-driven
     - -0.43
     - -76.8
     - spectral power unit, trip-2 field rounding and R(1) sums
   * - place-03
     - 5de6e55
     - wirelength-driven
     - -0.67
     - -82.2
     - reader start to the dwell tag, bank select into the decision multipliers
   * - place-04
     - c1acd00
     - wirelength-driven
     - -1.87
     - -383
     - engine stage 1 selects, open tag to next tag, trip-1 R(0) sum
   * - place-05
     - c1acd00
     - timing-driven
     - +0.11
     - 0
     - none; the worst is +0.11 in the decision multipliers

Diagnosis
---------

Between place-02 and place-04 the RTL lost its long paths one by one (a
registered squarer operand, the half-plane test taken with the shift, the bank
select and the next dwell's tag held a cycle ahead). The worst slack still
moved between -0.4 and -1.9 ns from run to run, and place-04 failed on paths of
four or five gates, such as the open tag to the next tag register:

.. code-block:: text

   -1.866    u_inbuf.open_tag[7]$_DFFE_PP_/Q     u_inbuf.head_tag[11]$_DFF_P_/D
   -1.869    u_transform.u_stage1.select_inverse[0]$_DFF_P_/Q
             u_transform.u_stage1.u_forward_line.line[0][16]$_DFF_P_/D

Such paths fail only when their two ends are placed far apart on the 3.4 mm
strip. The wirelength-driven placer had no reason to keep them together, and
the timing repair after it cannot move cells far.

Fix
---

Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``) on the same RTL
and floorplan gave place-05, with no setup miss at placement:

.. code-block:: text

   worst setup slack 0.110 ns
   total negative setup slack 0.000 ns
   worst hold slack -0.458 ns      (ideal clocks, repaired after the tree)

The eight scan chains hold 1,620 or 1,621 flops each, and every placement
check passed (225 items). ``scripts/scan_shift.py`` on the netlist written
from the placed database shifted a pattern through every chain:

.. code-block:: text

   scan flops   12961 in the netlist, 12961 on the chains, 0 flops without scan
   balance      0.1 % largest departure from the mean of 1620.1 (limit 10 %)
   PASS Hold was not judged here, because the clocks were
still ideal. place-05 has not been taken through the clock tree and routing
yet; route-01 ran on the RTL of 98f7752 with wirelength-driven placement.
