Integration notes
=================

Fifer-ROS is delivered as one hard block, ``fifer_ros``, for the slot between
the corner-turn front end (north) and the moment estimator (south) of the
signal-processor chip. This page lists what the chip needs to place, supply,
clock and connect it. The ports and registers are specified in the interface
specification.

Views
-----

``make views`` builds the hand-off views from a routed database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``fifer_ros.gds``
   * - Abstract
     - ``fifer_ros.lef``
   * - Timing, slow and fast corner
     - ``fifer_ros_slow.lib``, ``fifer_ros_fast.lib``
   * - Netlist
     - ``fifer_ros.v``
   * - Parasitics
     - ``fifer_ros_slow.spef``, ``fifer_ros_fast.spef``
   * - Constraints
     - ``fifer_ros_func.sdc``, ``fifer_ros_shift.sdc``

Each timing view is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip level.

Placement and abutment
----------------------

The outline is a 4:1 strip with its long edges north and south. The sample
pins sit at the west end of the north edge and the result pins at the east end
of the south edge, so both neighbours abut with short wires. The ring enters
on the west edge and leaves on the east edge. Clock, reset and scan pins are on
the west edge. All signal pins are on Metal2 to Metal4, and the block uses
Metal1 to Metal5 for signals.

Supply
------

The supply pins are TopMetal1 straps running north to south, one set for VDD
and one for VSS. TopMetal2 is free for the chip's own grid, which should drop
its vias onto every strap. The block's share of the static IR drop is 3% of
the supply per rail, so the chip grid must hold its own share of the drop at
the block's straps within the chip's total budget.

Clocks
------

``clk`` (133 MHz) and ``ring_clk`` (25 MHz) enter on the west edge. Inside the
block ``clk`` runs unbranched to a root at mid-strip, so the chip should time
the block's ports against the clock arrival that the Liberty view gives. The
two clocks are asynchronous, and every path between them inside the block is a
synchronized crossing.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_*`` inputs, ``res_ready``
     - ``clk``
     - 2.6 ns input delay
   * - ``smp_ready``, ``res_*`` outputs
     - ``clk``
     - 3.0 ns output delay
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 ns
   * - ``scan_*`` in scan shift
     - ``clk`` at 40 ns
     - 16 ns

Test
----

``scan_mode`` opens every clock gate and bypasses both reset synchronizers.
``scan_en`` selects shift. The eight chains run from ``scan_in[k]`` to
``scan_out[k]``, both clocks at 25 MHz during shift. A chain that crosses from
one clock to the other passes through a lockup latch.

Reset
-----

Each domain has its own reset, and the chip may reset either alone. The
minimum lengths and the effects are in the interface specification. After
``rst_n`` the block holds ``smp_ready`` low until the settings have been copied
from the ring domain, which takes about 1 us with both clocks running.
