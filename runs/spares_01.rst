spares-01: spare cell check and the project checks with spares
==============================================================

The flow places spare clusters after global placement, one on each point of a
regular grid over the core, moved to the nearest free rows where a macro or
its halo covers the point (Specification, Spare cells). Each cluster
``spare_xNN_yM`` holds 16 cells, a register, a buffer, ten gates and four
ties, with every input on a tie of its own cluster and every output open. The
insertion writes every spare with its place to ``3_spares.txt``. ``make
spares`` holds the final block to that list, and the other project checks now
count the spares apart.

The routed block with spares did not exist yet, so the check ran on the
placement of the current flow (19 x 5 grid, 95 clusters, ``3_place.odb``) and
on release 1.2's final database with the clusters of the first grid (18 x 5,
90 clusters, four tie-low cells) added on a copy by ``flow/spare_cells.tcl``.
In the second one the spares overlap routed cells, which does not matter to
the checks. Each script was run directly with the arguments that its target
passes. ``WORK`` stands for a scratch folder outside the repository.

The check
---------

A spare is intact when it is present with its inserted master, location and
orientation, still FIRM (or LOCKED, or COVER), with its supply pins on VDD and
VSS, every input on a net driven only by a tie cell of its own cluster (low or
high) and loading only that cluster, and every output without a net or on a
net with no other pin. A cluster is complete when all 16 of its cells are
intact. Every cluster of the list must be complete.

The coverage distance is the largest Manhattan distance from the centre of a
standard cell to the centre of the bounding box of the nearest complete
cluster, and it must be at most 200 um. Fill cells, decap cells and antenna
diodes are left out, because no logic change ever needs a gate beside them,
and so are the spares themselves. Every other standard cell counts, including
ties, port buffers and clock buffers.

The check writes the spare cell list for the chip, which ``make views`` puts
beside the other views as ``fifer_ros_spares.txt``:

.. code-block:: text

   # Spare cells of fifer_ros, 95 clusters of 1520 cells
   # Positions are the lower-left corners of the placed cells in um. A spare is free, used or missing.
   # instance               cell                      x        y orient cluster       state
   spare_x00_y0_reg         sg13g2_dfrbpq_1     100.320  105.840 R0     spare_x00_y0  free
   spare_x00_y0_buf         sg13g2_buf_8        113.280  105.840 R0     spare_x00_y0  free

A spare is used when one of its pins reaches a cell outside its cluster. A
used spare also fails the check, since it is no longer intact.

A layout built with ``SPARES=0``, as releases 1.0 to 1.2 were, has an empty
insertion list. The target then passes ``--none``, and the check passes only
if the database holds no spare cell. The list for the chip then says that
there are none. On release 1.2's final database it passes, and on the same
database with the clusters added it fails with ``FAIL 1440 spare cells in a
layout built without them, first spare_x00_y0_reg``.

Results
-------

On the placement of the current flow:

.. code-block:: text

   $ openroad -python -no_splash -exit scripts/spares.py build/flow/results/ihp-sg13g2/fifer_ros/base/3_place.odb \
         --inserted build/flow/results/ihp-sg13g2/fifer_ros/base/3_spares.txt --list WORK/spares_place.txt --limit 200
   inserted     3_spares.txt: 95 clusters, 1520 cells
   clusters     95 of 95 complete
   spares       1520 free, 0 used, 0 missing, 0 not listed
   cells        87786 covered; left out: 1520 spares
   coverage     185.1 um (limit 200 um), Manhattan from the centre of place27497 (2907.6, 550.0) to the centre of spare_x14_y2
   PASS

With the first grid of 18 columns the coverage failed on release 1.2's final
database:

.. code-block:: text

   inserted     3_spares.txt: 90 clusters, 1440 cells
   clusters     90 of 90 complete
   cells        94747 covered; left out: 138 diodes, taps, end caps, 132242 fill and decap, 1440 spares
   coverage     201.2 um (limit 200 um), Manhattan from the centre of input12985 (237.6, 901.5) to the centre of spare_x00_y4
   FAIL input12985 is 201.2 um from the nearest complete cluster, over 200 um

The port buffer ``input12985`` sits in the top row between the west core edge
and the halo of ``u_inbuf.u_sram0`` (x 238.7 um), where the ``smp_`` ports
come in. ``spare_x01_y4`` had been pushed down to y 756 um under that macro,
so only ``spare_x00_y4`` at (121.4, 816.5) um served the corner. The placement
with 18 columns passed at 192.0 um, with a placement buffer at (235.9, 894.0)
um as its worst cell in the same corner. The routed port buffer lies 9 um
farther from ``spare_x00_y4``. With 19 columns ``spare_x01_y4`` fits beside the macro in the top
row, and the same release 1.2 database passes at 185.1 um.

.. list-table:: Coverage
   :header-rows: 1

   * - Database
     - 18 x 5 grid
     - 19 x 5 grid
   * - Placement of the flow (``3_place.odb``)
     - 192.0 um, PASS
     - 185.1 um, PASS
   * - Release 1.2's final database with the clusters added
     - 201.2 um, FAIL
     - 185.1 um, PASS

.. image:: pictures/spares.png
   :alt: The 95 spare clusters (red) over the placement of the current flow, macros in dark grey

Failing runs
------------

Two bad copies of the placement were written outside the repository. The
spares carry dont_touch, so it is cleared first, as an ECO would.

.. code-block:: python

   # openroad -python -no_splash -exit make_bad.py 3_place.odb bad_removed.odb bad_rewired.odb
   import sys, odb
   source, removed, rewired = sys.argv[1:4]

   db = odb.dbDatabase.create()
   odb.read_db(db, source)
   block = db.getChip().getBlock()
   insts = [i for i in block.getInsts() if i.getName().startswith("spare_x07_y2_")]
   nets = [n for n in block.getNets() if n.getName().startswith("spare_x07_y2_")]
   for item in insts + nets:
       item.setDoNotTouch(False)
   for inst in insts:
       odb.dbInst.destroy(inst)
   for net in nets:
       odb.dbNet.destroy(net)
   odb.write_db(db, removed)

   db = odb.dbDatabase.create()
   odb.read_db(db, source)
   block = db.getChip().getBlock()
   spare = block.findInst("spare_x03_y1_and3")
   x, y = spare.getLocation()
   flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf") and i.findITerm("Q").getNet()]
   flop = min(flops, key=lambda i: abs(i.getLocation()[0] - x) + abs(i.getLocation()[1] - y))
   iterm = spare.findITerm("B")
   spare.setDoNotTouch(False)
   iterm.getNet().setDoNotTouch(False)
   iterm.disconnect()
   iterm.connect(flop.findITerm("Q").getNet())
   odb.write_db(db, rewired)

.. code-block:: text

   $ openroad -python -no_splash -exit scripts/spares.py WORK/bad_removed.odb --inserted .../3_spares.txt --list WORK/bad_removed_list.txt
   clusters     94 of 95 complete
   spares       1504 free, 0 used, 16 missing, 0 not listed
   coverage     185.1 um (limit 200 um), Manhattan from the centre of place27497 (2907.6, 550.0) to the centre of spare_x14_y2
   FAIL spare_x07_y2_reg is missing
   ...
   FAIL spare_x07_y2_tie3 is missing
   FAIL 94 of 95 clusters are complete
   (exit 1)

   $ openroad -python -no_splash -exit scripts/spares.py WORK/bad_rewired.odb --inserted .../3_spares.txt --list WORK/bad_rewired_list.txt
   clusters     94 of 95 complete
   spares       1519 free, 1 used, 0 missing, 0 not listed
   FAIL spare_x03_y1_and3/B is on u_transform.u_stage2.u_inverse_line.line\[56\], driven by u_transform.u_stage2.u_inverse_line.line\[56\]$_DFF_P_, not by a tie of spare_x03_y1
   FAIL 94 of 95 clusters are complete
   (exit 1)

The removed cluster leaves the coverage at 185.1 um, because the grid rows
are 176 um apart and the clusters above and below cover its area, so only the
count catches it. A missing input database or list stops the check with exit
1.

The other checks with spares
----------------------------

The register of each cluster is a ``sg13g2_dfrbpq_1`` held in reset with its
clock tied low. The scan and clock-gate scripts leave it out by its name and
print how many they left out. These runs used release 1.2's final database
with the 90 clusters of the first grid, and its netlist written with
``write_verilog``. They were repeated with the 95 clusters of the current
grid, tie-high cells included, with the same results and 95 spare flops left
out. The power runs read release 1.2's SDC and SPEF, which have no spare
nets. The utilization at the placement's input and the floorplan report come
from the placement of the current flow.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Before, on the netlist or database with spares
     - After
   * - Clock-gate coverage
     - 13,062 flops, 96.4%, the 90 spare registers counted as ungated
     - 12,972 flops, 97.1%, 90 spare flops printed apart
   * - Scan shift
     - counts the 90 spare registers among the flops without scan (not run)
     - PASS, 8 chains of 1,621 to 1,622, 0 flops without scan, 90 spare flops
       left out
   * - Scan capture
     - FAIL at once: 90 flops without scan cannot be loaded
     - PASS, 12,972 of 12,972 flops in each of four states, 90 spare flops
       left out, 242 s on 3 jobs
   * - Starting utilization (``3_3_place_gp.odb``)
     - 54.2% with the 1,520 spares of 20,684 um2, over the 54% band
     - 53.5% without spares, judged, and 54.2% with them printed
   * - Routed utilization
     - 60.6% with spares
     - 60.0% without and 60.6% with spares, judged with them
   * - Power, typical corner
     - spares inside the standard-cell figures (not run)
     - 119.235 mW at full load and 10.357 mW idle (8.7%) without spares, as
       in release 1.2. The 1,440 spares of the first grid draw 0.255 uW of
       leakage and nothing else, the 1,520 of the current one 0.434 uW, of
       which 0.295 uW is leakage. Every pin is annotated
   * - Floorplan check
     - stops with ``cannot parse`` on the configuration
     - ``spares 1520 20684`` in the placement report, printed as 0.64% of the
       core, 227 passed

The 0.139 uW of internal and switching power of the current spares is the
SAIF's doing. Verilator counts the rise of every tie-high net at time zero as
one transition, and the design's own tie-high nets carry the same one.

The floorplan check prints the spare line and does not judge it, because a
layout built with ``SPARES=0`` has none while the configuration still sets
the grid. It reads the configuration's ``SPARE_CELLS`` value, which
continues over two lines with a backslash, so continued lines are now joined
as make joins them. Before that, it stopped with ``cannot parse`` on the
second line.

Not checked
-----------

* The routed block with spares (``eco/6_final.odb``) has not been checked.
  The clock tree, repair and the ECO add and move cells, so its coverage can
  be worse than the placement's, as in the north-west corner of the first
  grid (192.0 um on the placement, 201.2 um on release 1.2's routed layout).
* The power at the slow corner with spares was not run, and neither was the
  clock report.
* ``make spares`` and ``make spare-picture`` were run only from a scratch
  tree holding ``scripts/scripts.mk``, with the databases set on the command
  line (PASS on the placement, exit 2 on the rewired copy). ``make views`` with
  the spare list and ``make project-checks`` were not run.
* The check does not look at dont_touch on the spares or their tie nets.
