eco-01: the ECO's route cuts clock wires (STA-1670)
====================================================

Release 1.1's first ECO stopped on its own SPEF after a route that had nothing
to route. The failure was reproduced from a copy of release 1.1's routed
database (``base/6_final.odb``) in a checkout of 0b23193, with the ECO script
of 0b23193^ (the route runs even when no net changed) and write_db added
before and after the route. The session was started with the ORFS ``run``
command of ``make eco`` at ``NUM_CORES=4`` and stopped after 15.5 minutes, on
the same line of the same file as the first run:

.. code-block:: text

   Viol/Layer      Metal2
   Metal Spacing       88
   [INFO DRT-0198] Complete detail routing.
   [WARNING ODB-0395] cannot order clk
   [WARNING RCX-0114] Net 158136 clk does not start from an iterm or a bterm.
   [INFO RCX-0040] Final 451059 rc segments
   [ERROR STA-1670] .../eco/6_eco_after_slow.spef line 3359586, syntax error

The extraction before the route had 455,514 rc segments. The ``clk`` entry in
the SPEF is the recorded one (``*D_NET *158136 0.00227831`` with nothing under
``*CONN``).

Cause
-----

The port net ``clk`` runs on Metal3 from the port to
``clock_input_buffer34218/A`` with the clock rule (0.4 um wires). Its port,
its pin, its guides and the port's Metal3 shape at (0, 394.28) to
(0.72, 394.48) um are the same after the route. The first segment of its wire
is not:

.. list-table:: ``clk`` wire, paths as stored (dbu, extension after ``e``)
   :header-rows: 1

   * - Before the route
     - After the route
   * - Metal3, rule, (480 394380 e0) (14400 394380 e200)
     - Metal3, (480 394380 e0), no second point
   * - Metal3, rule, (14400 394380 e200) (14400 394800 e200)
     - Metal3, (14400 394380 e200) (14400 394800 e200)
   * - Metal3, rule, (14400 394800 e200) (32640 394800 e200)
     - Metal3, (14400 394800 e200) (32640 394800 e200)
   * - Via1 and Via2 at (32640 394800)
     - Via1 and Via2 at (32640 394800)

The 13.9 um piece from the port to the jog is gone, so the nearest ``clk``
metal is 13.5 um from the port's shape, and the wire length fell from 32.75 to
19.43 um. Extraction orders each wire from its driver, which for ``clk`` is the
port. With the port off the wire it cannot order the net (ODB-0395), RCX-0114
follows, and the net is written with an empty connection section, which the
SPEF reader rejects.

The detailed router reads every wire of the block back and writes every wire
again, whether it changed the net or not. The base route stored the clock
rule's 0.2 um wire extension explicitly (``e200``). Read back, an end with
``e0`` becomes a truncated end and an end with ``e200`` a variable one, and the
rule's width is not read at all. When the router writes a segment, it writes
the far end of a variable style only if the near end is variable too (the end
branch tests the begin style, in ``io::Writer::updateDbConn`` of
``src/drt/src/io/io.cpp`` in the OpenROAD sources). A segment that starts at a
pin with ``e0``, or with the default extension, and ends with the rule's
extension keeps only its first point. The port segment of ``clk`` is exactly
such a segment. Only 125 nets of the base database store a non-zero extension,
all of them clock rule nets with 0.4 um wires, and they are the 125 nets whose
wires came back changed.

``clk`` is the only net where the driver fell off, so it is the only one the
extractor reported. The same loss cut 27 more nets of the clock rule, and
their loads went into the SPEF outside the driver's RC tree without a message:

.. list-table:: Whole block, before and after the idle route
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Paths with a single point and no shape
     - 0
     - 40, on 28 clock nets
   * - Clock pins and ports off their wire (check below)
     - 0
     - 58, on 28 nets
   * - Pins outside the driver's RC tree in the SPEF
     - 0
     - 57, on 27 nets, and ``clk`` empty
   * - Wires that carry the clock rule
     - 1,687
     - 0
   * - 0.4 um shapes on clock rule nets
     - 2,612
     - 0

The last two rows come from the rule swap. The rule is taken off the nets for
the route, so the router writes the spine back at 0.2 um. This does not open
any net, but the spine loses its double width in the database and in every
view written from it.

An ECO that changes nets
------------------------

0b23193 avoids the route only when no net changed. With
``ECO_HOLD_MARGIN=0.09`` on the same copy, the ECO of 0b23193 put 20 delay
cells in front of hold endpoints (FLW-0974), so the route ran. The database
written straight after its route (in the trial run described under the
fix, before any wire was put back) has 56 clock pins or ports off their wires on 24
nets, the ``clk`` port among them. The next release's ECO will meet STA-1670
again as soon as it changes a net.

Check
-----

``flow/clock_connectivity.tcl`` defines ``check_clock_wires``. It takes the clock
network from ``sta::find_all_clk_nets`` (5,143 nets, the ``clk`` and
``ring_clk`` port nets and every net driven by the tree's buffers, delay cells
and clock gates), joins the touching shapes of each wire on a layer and its
vias, and looks for every port and pin shape on the wire. Each port or pin that
the wire does not reach, or reaches on a piece apart from the driver, is
listed (FLW-0985), and the session stops (FLW-0986). It takes 2.3 s. Run on the
stored databases with ``check_database.tcl``:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - Reproduced, after the idle route
     - FLW-0986, 58 pins or ports on 28 nets, ``port clk is not reached``
   * - Release 1.1, ``eco/6_final.odb``
     - FLW-0987, all reached
   * - Release 1.1, ``base/6_final.odb``
     - FLW-0987, all reached
   * - 20 changed nets, after the route
     - FLW-0986, 56 pins or ports on 24 nets
   * - 20 changed nets, clock rule wires put back
     - FLW-0987, all reached

The nets and the counts per net on the reproduced database are the same as
those found outside the driver's RC tree in its SPEF.

Fix
---

The check runs in the ECO after the route and before extraction
(``flow/clock_connectivity.tcl``, one of the ECO's inputs). With the route as
it is, an ECO that changes nets now stops at FLW-0986 with the cut nets named,
instead of at STA-1670 or with loads silently left out of the SPEF. An ECO
that changes no net keeps the routed wires, as since 0b23193, and the check
passes on them.

The route itself still has to leave the clock rule nets alone. As a trial,
each clock rule net's wire was copied before the route and put back after it
if the net's pins had not changed. With the 20 changed nets, the 2,164 rule
nets were put back, every clock pin was reached, the SPEF was read at all
three corners (hold +0.091 ns at the fast corner, setup +0.175 ns), and the
1,687 rule wires came back at double width (2,612 shapes of 0.4 um, as in the
base). The trial did not land. The router had moved
``clock_split_net_62_032752`` off its Metal2 track and routed
``eco_hold_net_13`` there, so the wire put back overlaps the new one at
(213.02, 308.60) to (213.22, 308.80) um. Two rerouted wires sit 0.12 and
0.18 um from clock rule wires that the router had seen at 0.2 um width, below
the 0.21 um spacing of Metal2 and Metal3.

The next step is to keep the clock rule on the nets during the route and to
give the router the unchanged nets' wires as FIXED, so that it neither moves
nor writes them, and to set them back to ROUTED after it. This needs the ECO to
encode the wires again and was not tried.

Not checked
-----------

- The source of the installed OpenROAD was not read. The writer's behaviour is
  taken from the public sources. It explains the lost port segment of ``clk``,
  and the other 39 lost segments were counted but not traced one by one.
- Sign-off's DRC was not run on the trial's result.
- The timing effect of the 57 loads left outside their RC trees was not
  measured.
- Whether the first run's database matched the reproduced one was not
  compared directly. The violation count, the rc segment count and the SPEF
  line are the same.
- A route with the clock rule kept on the nets, and FIXED wires, were not
  tried.
