capture-01: the capture mode on release 1.1's layout
=====================================================

Release 1.2 adds a third mode, ``capture``, with ``scan_mode`` high and
``scan_en`` timed as a scan input, and times the shift mode's two clocks as
one synchronous pair. Before the flow changed, we timed the drafts with
sign-off (``signoff run --only timing``, each with its own ``--out``) on
release 1.1's final database, which is unchanged by this release.

Clock relation in the capture cycle
-----------------------------------

The first draft (t1) pulsed both clocks on one edge in the capture cycle, as
in the shift, with no exception between them. Hold then missed at 38
endpoints, every one a path from ``ring_clk`` into ``clk``:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -1.2533 ns (at least 0),
     u_settings_sync.status_acknowledge$_DFFE_PN0P_/Q to
     u_settings_sync.u_status_acknowledge_sync.first_stage$_DFF_PN0_/D;
     38 of 39659 endpoints miss, by 26.31 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.6117 ns ...

The ``ring_clk`` tree reaches its registers at 0.90 ns and the ``clk`` spine
at 2.53 ns (slow), so a short crossing launched on a shared edge arrives
before the ``clk`` registers' hold window closes. Rather than pad functional
crossings for a tester's convenience, the protocol pulses ``ring_clk`` 30 ns
after ``clk`` in the capture cycle (t2). ``scan_en`` must settle at the
``ring_clk`` registers first. Its budget ends 16 ns after the mean ``clk``
arrival, and its tree reaches them in about 4 ns, which rules out 20 ns.
Every check of the capture mode then passed.

The same draft (t2) put shift on one edge without the crossing exceptions and
met the same 38 misses there. These are D pins, which no flop takes while
``scan_en`` is high, but the scan flop's D hold arc has no condition on SCE.
Shift now leaves hold between the clocks unchecked at the D pins only, with
that reason in the file, and keeps the lockup latches' hold (t3). The tester's
5 ns of skew on each edge was added as uncertainty between the clocks in
both test modes after the review (t4, Design review TR-2).

.. list-table:: Worst slack on release 1.1's layout, ns (t4)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``func``
     - +0.175
     - +3.200
     - +0.281
     - +0.072
   * - ``shift``
     - +12.214
     - +13.812
     - +0.281
     - +0.072
   * - ``capture``
     - +0.716
     - +0.344
     - +0.281
     - +0.072

Capture's worst setup is the hop out of ``scan_lockup_from_ring`` into
``u_transform.u_stage1.u_inverse_line.line[963]``: the latch opens when
``ring_clk`` falls at 35 ns and the next ``clk`` edge comes at 40 ns, less the
5 ns of skew. In the protocol that edge is the settle cycle's, so the hop has a
whole cycle more than the constraints give it. ``scan_en`` keeps 2.32 ns of
setup at the ``ring_clk`` registers (slow) and 0.52 ns of hold at the SCE pins
(fast). It reaches every SCE pin through the buffer at the west pin and the
tree that the placement's design repair builds from it, and sign-off's
electrical check finds no slew, capacitance or fanout over Liberty's limits.

The flow reads every mode
-------------------------

OpenROAD can hold several modes in one session (``read_sdc -mode``,
``define_scene``), which would let repair see all three. We tried it on
release 1.1's clock tree and final databases and kept none of it:

* ``read_sdc -mode`` on a session whose only mode still has the default name
  renames that mode, constraints and all. The flow's constraints then ran in
  the mode ``shift``, and later SDC commands went to the mode read last.
* ``set_layer_rc -corner`` on a scene defined after the wire settings stopped
  the session in ``est::EstimateParasitics::setLayerRC`` (a vector index out
  of range).
* The sign-off helper that places port delays at the mean clock arrival
  counts a port's referenced input delays across the whole session, so the
  second mode's delays were refused as replacements.
* On the routed database with one SPEF per scene, ``repair_timing -hold``
  did repair 38 misses that only a test mode had (77 buffers in 38 s), so
  multi-mode repair works there once the modes are read in the right order.

Repair therefore stays on the flow's own constraints, which are the
functional mode's with the test controls left free. Each mode is read in a
session of its own instead (``flow/mode_timing.tcl``), all three side by
side: at placement through the constraint check, after the clock tree on the
estimate, after routing on the flow's extraction, and after the ECO on the
ECO's extraction at both corners, where a negative slack in any mode fails
the stage. On release 1.1's databases:

.. code-block:: text

   4_cts (estimate)               6_eco (extracted, as sign-off)
   func    slow setup  0.028 ns   func    slow setup  0.175 ns
   func    fast hold   0.100 ns   func    fast hold   0.077 ns
   shift   slow setup 11.659 ns   shift   slow setup 12.214 ns
   capture slow setup  1.266 ns   capture slow setup  0.716 ns
   capture fast setup  0.765 ns   capture fast setup  0.344 ns

The three sessions took 35 s after the tree and 60 s after the ECO. The check
failed on a missing fast SPEF (no report for any mode, exit 2) and on a copy
of the capture constraints with a 4 ns ``clk`` (capture setup -11.265 ns at
17,575 endpoints, ``6_bad2: capture timing failed``).

Not checked
-----------

* Repair does not read the test modes, so a miss that only a test mode has
  is found by the mode timing and stops the flow after the ECO instead of
  being mended. None exists on this layout.
* The fall of ``scan_en`` after the last shift edge against ``ring_clk``
  (Design review TR-4) was timed only in t1: 3.79 ns of hold slow and 1.40 ns
  fast at ``u_ring_reset.first_stage``.
