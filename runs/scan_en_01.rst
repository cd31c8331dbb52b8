scan-en-01: the fall of scan_en at the ring_clk registers
=========================================================

In the last shift cycle both clocks rise at 0 ns and ``scan_en`` falls
after them. The protocol let it fall from 0 ns after the mean ``clk``
arrival, while the tester may place the ``ring_clk`` edge up to 5 ns after
the ``clk`` edge. A late ``ring_clk`` edge then meets a ``scan_en`` that has
already fallen, and chain 0's ``ring_clk`` segment loads its functional
inputs instead of the shifted bits (Design review, TR-4). Neither mode timed
this. The capture waveform has ``ring_clk`` at 30 ns, so the default hold
check at the ``ring_clk`` scan enables falls on the edge 10 ns before
``scan_en``'s launch, and shift holds ``scan_en`` high.

We timed the change on release 1.2's final database, which it does not
alter, with sign-off and with OpenSTA sessions of our own that list the
``scan_en`` paths. Those read sign-off's extraction in sign-off's order, one
corner at a time with the parasitics before the constraints.

Fix
---

The window of ``scan_en`` now opens 5 ns after the mean ``clk`` arrival and
closes at 16 ns as before. It holds for the fall after the last shift edge
and for the rise in the settle cycle. At the pin this is 7.53 to 18.53 ns
after the ``clk`` edge at the slow corner and 6.08 to 17.08 ns at the fast
one. The capture constraints set the new minimum on ``scan_en`` after the
shared port budgets, and a minimum delay of zero from ``scan_en`` to the 165
``ring_clk`` scan enables moves their hold check onto the ``clk`` edge that
``scan_en`` counts from. OpenSTA keeps the ``ring_clk`` insertion delay and
the 5 ns uncertainty between the clocks in that check (fast corner):

.. code-block:: text

      1.030    1.030   clock network delay (propagated)
      5.000    6.030 v input external delay
      ...
      0.003    6.711 v u_ring_reset.first_stage$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)
      0.000    0.000   min_delay
      0.371    0.371   clock network delay (propagated)
      5.000    5.371   inter-clock uncertainty
     -0.105    5.266   library hold time
               1.445   slack (MET)

The same check covers the rise, whose last ``ring_clk`` edge is the capture
edge, 10 ns further back. Setup is unchanged. The fall is checked against the
``clk`` capture edge and against ``ring_clk`` at 30 ns, which is 40 ns earlier
than its real capture edge. Sign-off's port entry for ``scan_*`` asks for a
minimum of at most 0 ns, so ``scan_en`` has an entry of its own in capture,
5 to 16 ns, ahead of it. ``scan_in``, ``scan_out`` and ``scan_mode`` keep 0
to 16 ns, and shift still holds ``scan_en``.

Results
-------

Worst slack of ``scan_en`` in capture, in ns, over every SCE pin of each clock
(12,807 on ``clk``, 165 on ``ring_clk``, all timed at both corners). The old
window row is the new constraints with the minimum set back to 0 ns.

.. list-table::
   :header-rows: 1

   * - Constraints
     - ``clk`` setup, slow, fast
     - ``clk`` hold, slow, fast
     - ``ring_clk`` setup, slow, fast
     - ``ring_clk`` hold, slow, fast
   * - Release 1.2
     - 17.645, 21.565
     - 1.709, 0.516
     - 2.316, 6.467
     - 8.843, 6.445 (against 30 ns)
   * - Old window, checked at the last shift
     - 17.645, 21.565
     - 1.709, 0.516
     - 2.316, 6.467
     - -1.157, -3.555
   * - New window
     - 17.645, 21.565
     - 6.709, 5.516
     - 2.316, 6.467
     - 3.843, 1.445

With the old window 157 of the 165 ``ring_clk`` scan enables miss hold at the
slow corner and all 165 at the fast one, worst at
``u_ring_reset.first_stage``. Without the 5 ns of skew these are close to
run t1 of the capture-01 record (3.79 and 1.40 ns on release 1.1's layout).
The worst ``ring_clk`` setup is at ``u_ring_node.reg_write_data[2]`` (slow)
and the worst ``clk`` hold at ``u_spectral.u_power.square_operand[3]`` (slow)
and ``u_transform.u_stage2.u_inverse_line.line[365]`` (fast). The flow's mode
timing reads the constraints before the ECO's SPEF, with both corners in one
session, and picks another register for the mean ``clk`` arrival. Its
figures differ by at most 20 ps (3.826 and 1.450 ns for the new window).

Sign-off sees the fault. With the old window it fails capture hold at every
corner:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -1.1574 ns (at least 0), scan_en to
     u_ring_reset.first_stage$_DFF_PN0_/SCE; 157 of 39659 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -3.5545 ns (at least 0), scan_en to
     u_ring_reset.first_stage$_DFF_PN0_/SCE; 165 of 39659 endpoints miss

With the new window sign-off (``--only corners,parasitics,slack,clocks,sdc,
constrained,exceptions,electrical``) passed every item in all three modes.
The worst slacks of every mode are as in release 1.2, since no ``scan_en``
path is the worst of its mode. The exceptions grow from 19 to 20 and the
excepted endpoints from 283 to 448.

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL fifer_ros (not signed off): 8 passed

Not checked
-----------

* The capture views and ``make readback`` were not rebuilt. The capture view's
  ``scan_en`` hold arc will change with the new minimum.
* The sign-off ``record`` check was not run, and its exception figures need
  renewing.
* No shift simulation with the clocks offset. The scan capture bench drops
  ``scan_en`` 10 ns after the edge, which lies in the new window at both
  corners, but its netlist runs without delays.
