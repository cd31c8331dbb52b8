route-01: first pass through the clock tree and routing
=======================================================

route-01 took the RTL of 98f7752 through the whole flow: synthesis,
floorplan, placement with timing repair and scan chains, the clock tree with
repair after it, global routing with antenna repair and detailed routing. It
ran on 6 threads with the flow hooks of 73f579f in their state of that time.

Placement and clock tree
------------------------

The die was 3,486.4 x 871.6 um at exactly 4:1, with 97,164 placed cells at
65.2% of the core. Placement ended at -1.05 ns (TNS -12.5 ns). After the tree
and its repair, setup was -1.01 ns (TNS -77.4 ns) and hold +0.029 ns at the
slow and fast corners, with 1,172 hold buffers.

The tree came from the tool's own builder and misses both of the plan's
clock targets:

.. code-block:: text

   clock     corner registers insertion      mean  earliest    skew
   clk       slow       12696     4.400     3.976     3.648   0.752
   clk       fast       12696     2.434     2.079     1.816   0.618
   ring_clk  slow         166     1.115     1.021     0.922   0.193

Routing
-------

Global routing finished with no overflow. Metal2 was the fullest layer:

.. code-block:: text

   Metal2          243509        157035           64.49%             0 /  0 /  0
   Metal3          426365        262309           61.52%             0 /  0 /  0
   Total          1965088        750702           38.20%             0 /  0 /  0
   [INFO ANT-0002] Found 10 net violations.

Antenna repair took the violations from 154 to 10 nets in ten rounds. The
first pass of detailed routing left 87,852 violations and the first
optimization iteration 37,857, about 25 minutes each on 6 threads. The run had
not converged when its results were recorded, so no routed database, GDS,
parasitics or full sign-off run came out of it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 87852.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 37857.
   [INFO DRT-0195] Start 2nd optimization iteration.

A second pass on the RTL of 21:43 with 8 threads, stopped by hand, showed the
same picture: 88,826, 39,532 and 38,012 violations in its first three passes,
about 33,000 of them Metal2 spacing in every pass. A count that stalls on one
rule and one layer points at fixed shapes rather than congestion. The likely
source is the grid's via stacks from Metal1 to TopMetal1, whose Metal2 pads
lie off the 0.48 um routing grid. No violation report was written before the
stop, so this is a diagnosis still to be confirmed. That pass also ended
global routing at 70.1% utilization, over the project's 70% limit, after the
tree, hold buffers and repair added 6 points to placement's 64.4%.

Next run
--------

The next pass starts from place-05, whose placement meets the clock. It needs
the mid-strip clock root and balanced tree of the plan (DR-10) in place of the
tool's tree. Reaching the targets needs the unit-level gates cloned to the
tree's taps, because one gate now drives about 3,000 delay-line flops. It also
needs grid vias whose Metal2 pads sit on the routing grid, or that the router
repairs, and a lower Metal2 load before detailed routing.
