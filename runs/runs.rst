Run table
=========

One row per flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and the specification's uncertainty, in the
``func`` mode, from the flow's own reports unless the row says sign-off. Area is
the placed utilization of the core (standard cells and macros over core
area).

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
