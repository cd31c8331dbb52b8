eco-02: routing the ECO's changed nets without touching the others
===================================================================

The ECO's detailed route read back and wrote again every wire of the block,
and it cut clock-rule wires on the way (eco-01 record). Since then an ECO that
changes nets stops at FLW-0986. This run replaces the whole-block route with a
route of the changed nets alone and tries it on a copy of release 1.2's final
database (``eco/6_final.odb``), in a checkout of b8eff5c with the new route
step.

Method
------

The route step is ``eco_route`` in ``flow/eco_route.tcl``. The ECO session
writes the patched block as a DEF, with the global router's guides and the list
of nets to route: every net that has no wire but two or more pins, which are
the nets whose wires the ECO destroyed and the new ones. A scratch OpenROAD
session (``flow/eco_route.py``) reads the LEFs and that DEF and makes every
other net special. Each shape of its wire becomes a special box of exactly the
same size: segments as the database computes them, with the clock rule's
0.4 um width and the stored extensions, vias at their origins, and the patches
that the router had added. The clock rule itself is taken off the held nets
there, so the new wires keep the kit's spacing from them, which is what
sign-off checks. Only the changed nets then have guides and signal wires, so
the detailed router routes them and nothing else, and the antenna check and
repair see only them. The scratch session writes each changed net's wire as
a list of encoder calls. The ECO session rebuilds these wires with
``dbWireEncoder`` (and adds any antenna diode), so no other net of the real
block is written. In a development run with 12 swapped nets, the rebuilt
wires equal the scratch router's, step for step.

Two details decide whether the held wires are read as the real metal. The
router reads a special box of shape type NONE as a centre line with half the
width added at both ends. Our first scratch route, with the boxes stored that
way, saw every held wire 0.1 um longer at each end and stopped on four Metal2
spacing markers that do not exist in the layout. Stored as stripes, the boxes
are read as they are. The path iterator of the database also leaves out the
patches (``RECT``), so they are read from the wire's raw operands.

After the route the ECO writes the block and compares it with a copy taken
just before the route, net by net (``scripts/wire_compare.py``). Every net's
wire is decoded into its layers, points with extensions, vias, rules,
patches and terminals, along with the net's rule and special wires. A net
outside the routed list that differs stops the ECO (FLW-0994). The clock wire
check (FLW-0986) still runs after it. With no net changed, the route is
skipped as before (FLW-0984).

.. list-table:: Messages of the route step
   :header-rows: 1

   * - Message
     - Meaning
   * - FLW-0990
     - The scratch session failed or left routing or antenna violations; its
       log is ``6_eco_route.log`` in the ECO's logs, with the nets of each
       violation, and its database is kept as ``eco_route_failed.odb``
   * - FLW-0991, FLW-0992, FLW-0995
     - A net, block via or diode of the scratch route has no place in the
       ECO's block
   * - FLW-0993
     - Nets routed, diodes added and the step's time
   * - FLW-0994
     - A net outside the routed list has a different wire after the route;
       the nets are listed in ``6_eco_route_wires.rpt``

The scratch session's files (the DEF, guides, net list and wires) stay in the
ECO's objects folder under ``eco_route``. ``ECO_ROUTE_PASSES`` sets the
router's last pass (12 by default).

The trial
---------

Release 1.2's ECO changes nothing at the default margins, so the trial swaps
the inputs of eight ``sg13g2_nand2_1`` gates spread along the strip before the
ECO's placement step. The logic is wrong afterwards, but every swap changes
two signal nets. The rest is ``flow/eco.tcl`` as ``make eco`` runs it
(``NUM_CORES=4``):

.. code-block:: text

   [INFO FLW-0975] Removed the wires of 16 changed nets.
   eco_route: held 94089 nets as 1365179 special boxes (17 s)
   eco_route: 0 routing violations, 0 nets over the antenna ratio (98 s)
   [INFO FLW-0993] Routed 16 of 16 changed nets in a scratch session and added 0 antenna diodes in 99 s; ...
   wire_compare: 94107 and 94107 nets, 16 differ, 0 of them not allowed (27 s)
   [INFO FLW-0987] Every pin and port of the 5143 clock nets is reached by its routed wire.
   6_eco_after slow: worst setup 0.175 ns, hold 0.281 ns
   6_eco_after fast: worst setup 3.195 ns, hold 0.077 ns

The SPEF was written and read back at the slow, fast and typical corners
without a message, and the slack is unchanged. The trial ran three times, the
last with the step's final code, with the same 16 nets and the same figures.
The route step took 99 to 116 s and the whole ECO session 6 min 57 s to
7 min 58 s on a shared machine; the log lines and the table are the second
run's.
Sign-off's routing and antenna checks, run on the trial's result with a
scratch configuration whose ``[files]`` name it, passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  routing      6 of 6 items passed, 352 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The ECO's result, compared with release 1.2's final
database, differs in the same 16 nets and nowhere else, so every one of the
5,143 clock nets keeps its wire and rule exactly.

.. list-table:: ECO with changed nets, release 1.2's layout
   :header-rows: 1

   * - Item
     - Whole-block route (eco-01, 20 delay cells)
     - Scratch route (eco-02, 16 swapped nets)
   * - Nets written by the router
     - every routed net
     - 16
   * - Other nets whose wires differ afterwards
     - 2,170 (rule taken off or wire rewritten)
     - 0
   * - Clock pins or ports off their wire
     - 56, on 24 nets, ``clk`` among them
     - 0
   * - Route time
     - 7 min 19 s (detailed route alone)
     - 99 s (DEF, scratch session and splice), and 27 s for the comparison
   * - Whole ECO session
     - 18 min 21 s
     - 6 min 57 s
   * - Extracted rc segments
     - 451,059 (idle route)
     - 455,513 (455,514 before)
   * - Sign-off routing and antenna checks
     - not run
     - pass

The comparison was seen to fail twice. On release 1.1's base against the
database written straight after eco-01's whole-block route, with the 40 nets
of its delay cells allowed, 2,170 other nets differ (``clk``:
``rule clock_spine -> none``) and it exits with 1. On the trial's result with
the second point of ``clk``'s first segment moved by 0.48 um, it names
``clk`` alone and exits with 1.

A hold ECO that adds cells
--------------------------

The same step was run on the ECO's own hold repair with
``ECO_HOLD_MARGIN=0.09``, which put 20 delay cells in and gave 40 nets to
route. The scratch route ended its twelve passes with 14 violations, and
with 28 markers at the same places after the antenna round, and failed the
ECO (FLW-0990). Its antenna repair had added two diodes. Every
violation lies on a pin of a new delay cell whose Metal1 pin is covered by a
held Metal2 wire, at seven of the 20 cells. Three of the covering wires
belong to clock nets (``clock_spine_3_3_1_net``,
``clock_split_net_62_032752`` and a leaf net), and four to signal nets. The
whole-block router cleared such pins by moving the neighbours, which is what
cut and moved clock wires in eco-01. With every other wire held, a new cell
must be placed where its pins can be reached. The ECO's placement of new cells
does not look at the wires above them yet, so a hold ECO still stops, now
with the blocking nets named in the route log.

Not checked
-----------

- The splice of antenna diodes was checked only on its own (two diodes from
  the hold trial, added to a copy of the block, where check_placement
  passed and only their net's wire differed). No ECO has yet ended with a
  diode.
- The clock rule's own spacing is not held against the new wires, only the
  kit's spacing, as in the whole-block route where the rule was taken off.
- Junction, short and virtual-wire paths in the spliced wires are written by
  the step but the router produced none, so that part was not exercised.
- Sign-off's DRC and LVS, timing and the other checks were not run on the
  trial's result, and no GDS was written from it.
- The whole-block route was not rerun on release 1.2 for the table. Its
  figures are eco-01's on release 1.1, whose layout release 1.2 rebuilds.
