Integration notes
=================

.. |run| replace:: release-1.4

Fifer-ROS is delivered as one hard block, ``fifer_ros``, for the slot between
the corner-turn front end (north) and the moment estimator (south) of the
signal-processor chip. This page gives what the chip needs to place, supply,
clock, connect and test it. The ports and registers are specified in
Fifer-ROS interface, and the floorplan and clocking in Fifer-ROS
specification (Floorplan, Clocking and reset).

Every figure on this page comes from run |run| unless its row or sentence
names another. Release 1.4 lays out the RTL with the register ring mends
anew, on a die one step larger than release 1.3's, so its pins and figures
differ from release 1.3's. The two port timing tables were not renewed and
keep the run that they name. The run is named once, at the top of the page source, so a
later run replaces it in one place.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``fifer_ros.gds``
   * - Abstract
     - ``fifer_ros.lef``
   * - Timing, functional mode, slow and fast corner
     - ``fifer_ros_slow.lib``, ``fifer_ros_fast.lib``
   * - Timing, scan shift
     - ``fifer_ros_shift_slow.lib``, ``fifer_ros_shift_fast.lib``
   * - Timing, scan capture
     - ``fifer_ros_capture_slow.lib``, ``fifer_ros_capture_fast.lib``
   * - Netlist
     - ``fifer_ros.v``
   * - Parasitics, slow and fast corner
     - ``fifer_ros_slow.spef``, ``fifer_ros_fast.spef``
   * - Constraints, one for each mode
     - ``fifer_ros_func.sdc``, ``fifer_ros_shift.sdc``, ``fifer_ros_capture.sdc``
   * - Spare cells, for ECOs
     - ``fifer_ros_spares.txt``

Each timing view is written in an OpenROAD session with only its own mode and
corner loaded, because with several corners loaded the fast view takes the
slow delays and hides hold misses at the chip level. The functional library
is named ``fifer_ros`` and the test modes' libraries ``fifer_ros_shift`` and
``fifer_ros_capture``, each with one cell ``fifer_ros``, so a chip can load
all three side by side. In the shift view both test controls are constant and
have no arcs. The capture view gives ``scan_en`` its setup and hold arcs
against both clocks. There is no typical-corner timing view.

``make readback`` reads the views back as the chip would. It places the
abstract in a small test top, reads each timing view into OpenSTA in a
session of its own, and checks the pins against the plan, the supply pins,
the netlist's ports, the clocks and held ports of the three constraint views
and the GDS top cell. It then reports the port timing at the pins in every
mode and sets it beside the block's own sign-off of that mode. It fails when a view is missing, a figure cannot be
read, or a pin is off its planned edge. The figures in the sections below
come from it.

Placement and abutment
----------------------

The block is a strip of 3,728.32 x 932.08 um (exactly 4:1), placed unrotated
(R0) with its long edges north and south. The samples enter at the west end
of the north edge and the results leave at the east end of the south edge, so
both neighbours abut with short wires. The ring enters on the west edge and
leaves on the east edge, and the clocks, resets and scan ports share the
middle of the west edge.

.. list-table:: Signal pins of the abstract, positions along the edge from the block's south-west corner
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - Samples
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``, ``smp_ready`` (50)
     - north
     - Metal2
     - x 189.6 to 236.6
   * - Results
     - ``res_valid``, ``res_last``, ``res_ready``, ``res_data`` (67)
     - south
     - Metal2
     - x 3,325.0 to 3,388.3
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` (4)
     - west
     - Metal3
     - y 400.3 to 402.8
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (18)
     - west
     - Metal3
     - y 403.6 to 417.9
   * - Ring in
     - ``ring_in_valid``, ``ring_in_data`` (17)
     - west
     - Metal3
     - y 418.7 to 432.2
   * - Ring out
     - ``ring_out_valid``, ``ring_out_data`` (17)
     - east
     - Metal3
     - y 472.5 to 485.9

Each pin is 0.2 um wide and reaches 0.72 um into the block, at a pitch of
0.96 um along the north and south edges and 0.84 um along the west and east
edges. The ports follow the order of the table's second column and bus bits
run in index order, so for example ``res_valid``, ``res_last`` and
``res_ready`` are the three westmost result pins and ``res_data[63]`` is the
eastmost, at x 3,388.3. The abstract blocks Metal1 to Metal5 and
TopMetal1 over the whole outline, so the chip routes over the block only on
TopMetal2 and reaches the pins from outside the outline.

Note that the supply pins also hold short Metal5 shapes on the west and east
edges, where the block's east-to-west Metal5 straps end at the outline (VDD
at 11 and VSS at 12 heights on each edge, y 61.1 to 894.0). A neighbour that
abuts the west or east edge must keep its own Metal5 clear of these points or
join them to the same net.

Supply
------

The supply pins are TopMetal1 straps that run north to south across the full
height, 2.2 um wide. VDD and VSS have 49 straps each, each net at a pitch of
75.6 um, with the two nets alternating 37.8 um apart (the first VSS strap is
centred at x 33.8 and the first VDD strap at x 71.6). Inside the block,
Metal5 straps run east to west over the logic and a Metal5 grid at a 10 um
pitch crosses the SRAMs' Metal4 supply pins. TopMetal2 is left free for the
chip's grid, which should run east to west and drop vias onto every strap of
both nets.

The block's share of the chip's static IR-drop budget is 3% of the supply per
rail (36 mV at 1.2 V). Sign-off of |run| measured a worst static drop of
0.10% (1.24 mV) on the worse rail at 117.3 mW, with every
TopMetal1 strap held at the ideal supply. The chip grid must therefore
deliver the supply to the straps within its own share of the budget, and the
block leaves it almost all of the 3%.

Clocks
------

``clk`` (133 MHz) and ``ring_clk`` (25 MHz) enter on the west edge, 1.7 um
apart. The two clocks are asynchronous, and every path between them inside
the block is a synchronized crossing, so in functional use the chip needs no
relation between them. In test both come from the tester (Test). Inside the block ``clk`` runs on a trunk to a root at mid-strip and
spreads from there on a spine to sixteen taps and gate feeds (Fifer-ROS
specification, Clock structure). The timing views give the insertion delay
from the pin to the registers as their clock tree path:

.. list-table:: Insertion delay at the pins (ns)
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
     - Sign-off mean arrival, slow and fast
   * - ``clk``
     - 2.41 to 2.69
     - 1.05 to 1.17
     - 2.53, 1.09
   * - ``ring_clk``
     - 0.77 to 0.98
     - 0.31 to 0.40
     - 0.88, 0.36

The plan's target of 2.5 ns of insertion at the slow corner is not met, and
its 200 ps of skew is. ``make clock-report`` on the final database with
sign-off's slow parasitics gives 2.785 ns and 0.197 ns (the estimate after the
tree gives 3.27 ns and 0.184 ns), against 2.795 ns and 0.213 ns for release
1.3 and 2.93 ns and 0.63 ns for release 1.0's tree. The early and late registers differ by the balance cells, whose
amounts were set on the placement estimate (route-08 record).

Time the block with propagated clocks. The output arcs of the views include
the insertion delay. With ideal clocks OpenSTA takes the clock tree path off
the output arcs (0.98 to 2.65 ns at the slow corner) but leaves the input
checks as they are, which makes the outputs look early by the insertion
delay.

Port timing
-----------

The block's own constraints give each port a budget outside the block,
counted from the mean clock arrival at the block's registers (the last column
of the insertion table):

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
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period, 3.0 ns in ``func`` and 16 ns in ``shift`` and ``capture``
   * - ``scan_en``
     - ``clk``
     - 5 to 16 ns in ``capture``, held in the other modes
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - 7.5 ns to the synchronizer, no hold check

The two port tables below are release-1.0's read-back of the functional
views and were not renewed from later releases, which passed their
read-backs in every mode. The capture views give ``scan_en`` 3.202 ns of
setup and 0.633 ns of hold against ``clk`` at the slow corner, and 1.041 and
0.416 ns at the fast one. Against ``ring_clk`` they give 4.168 ns of setup
and -2.465 ns of hold at the slow corner (1.385 and -0.745 ns fast). The
read-back sets the ``ring_clk`` hold beside sign-off's figure from its port
slack, 7.740 ns, which counts from the capture edge at 30 ns rather than from
the last shift edge. That difference is printed and not judged, and the
views' arcs were not compared with the capture constraints' minimum delay. The read-back gives the
timing that the chip sees at the pins. The setup and
hold are the check arcs of each input against the clock at the block's clock
pin, and the clock-to-output is taken at a load of 10 fF. Each cell holds the
worst port of the interface:

.. list-table:: Port timing of the views at the pins (ns)
   :header-rows: 1

   * - Interface
     - Setup, slow, fast
     - Hold, slow, fast
     - Clock-to-output max, slow, fast
     - Clock-to-output min, slow, fast
   * - Samples
     - 0.28, 0.00
     - 1.32, 0.67
     - 3.17, 1.39
     - 3.12, 1.38
   * - Results
     - 1.39, 0.32
     - 0.65, 0.45
     - 3.58, 1.50
     - 2.96, 1.29
   * - Ring
     - 2.01, 0.71
     - 0.34, 0.17
     - 4.34, 1.62
     - 3.16, 1.22
   * - Scan
     - -0.28, -0.24
     - 1.71, 0.82
     - 4.20, 1.82
     - 3.22, 1.41

The resets have setup arcs only (``rst_n`` -2.00 ns slow and -0.93 ns fast,
``ring_rst_n`` -0.41 ns and -0.20 ns). ``scan_en`` and ``scan_mode`` have no
arcs, because both are constant in both modes.

Note that the views hold nominal delays. Sign-off derates every cell and net
delay by 0.95 early and 1.05 late, and the views do not carry that derate, so
the chip must apply its own on-chip variation to the block's arcs as it does
to its own cells.

We set the view figures beside the same figures derived from the sign-off's
port slacks in the functional mode. The table gives the view's worst port
less the sign-off's worst port:

.. list-table:: View less sign-off (ns), slow and fast
   :header-rows: 1

   * - Interface
     - Setup
     - Hold
     - Clock-to-output max
     - Clock-to-output min
   * - Samples
     - -0.23, -0.10
     - -0.05, -0.07
     - -0.11, -0.05
     - +0.20, +0.09
   * - Results
     - -0.28, -0.11
     - no sign-off figure
     - -0.13, -0.06
     - +0.18, +0.08
   * - Ring
     - -0.17, -0.07
     - -0.06, -0.02
     - -0.21, -0.08
     - +0.16, +0.06
   * - Scan
     - -0.19, -0.08
     - -0.17, -0.07
     - -0.18, -0.08
     - +0.18, +0.08

Every difference has the sign of the missing derate. The view's setup, hold
and maximum clock-to-output are smaller and its minimum clock-to-output is
larger, by about 5% of the delays behind each figure, so the differences are
largest at the slow corner and on the long paths of ``res_ready``. For
example, the sign-off path of ``ring_in_valid`` at the slow corner has
2.5817 ns of data path, 0.8588 ns of capture clock and a 0.4535 ns register
setup, which gives a setup of 2.1764 ns at the pin. Without the derate that is
2.4588 + 0.4535 - 0.9040 = 2.0083 ns, the same as in the view. The ring's data
outputs agree with the view times 1.05 (or 0.95) to within 0.01 ns at both
corners.

Two smaller effects remain. The ``clk`` outputs and ``ring_out_valid`` are up
to 0.05 ns later in the view at the slow corner than the derate explains, and
up to 0.02 ns at the fast corner. The views and sign-off scale the wires
alike, the capacitance by 1.12 (0.88 at the fast corner) with the resistance
as extracted, so the scaling does not explain this. The two extract with
different rule files (the flow platform's for the views and the kit's for
sign-off), and we have not checked whether that accounts for it. The sign-off
report keeps only the worst path of each endpoint, so ``res_ready`` has no
hold figure there, and the ring's address bits (``ring_in_data[8]`` to
``[13]`` and ``[15]``) have sign-off figures from their short paths alone, up
to 1.17 ns below the view's. The view's figures cover every path of those
ports.

Register ring
-------------

The ring runs from west to east through the blocks on ``ring_clk``. Connect
``ring_in_valid`` and ``ring_in_data`` to the ring output of the block to the
west, and ``ring_out_valid`` and ``ring_out_data`` to the ring input of the
block to the east. Both ends are registered, and the node passes every word
on one ``ring_clk`` cycle later. The node answers to address 12. With the
view's figures, a neighbour like this block leaves more than 30 ns of the
40 ns period for the wire between the two (4.34 ns of clock-to-output and
2.01 ns of setup at the slow corner).

Reset
-----

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer on its own clock. Both clocks must
run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the data path, the result port and the main domain's settings
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the registers and the ring node

The chip may reset either domain alone, in any order. At power-up we
recommend that both resets are asserted with both clocks running and that
``ring_rst_n`` is released first. The node's first word after the release
is as the interface page, Register ring, gives it, and the host leaves at
least one cycle with ``ring_in_valid`` low before its first transaction. If the registers
are written before ``rst_n`` is released, the first dwell runs on the
programmed settings. Otherwise it runs on the reset values (``ENABLE`` set,
notch width 3). After ``rst_n`` is released ``smp_ready`` stays low until the
settings have been copied into the main domain, which takes at most about 24
``ring_clk`` cycles (about 1 us).

Test
----

The block holds eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, of
1,621 to 1,623 flops each (``make scan-shift``, |run|). All 18 scan pins are
on the west edge. Chain 0 passes through the ``ring_clk`` registers, with a
lockup latch where it enters them and another where it leaves. A stuck-at
pattern is loaded by shift, captured in one cycle and unloaded by the next
shift, which loads the next pattern. Both clocks come from the tester in test,
from one source with the same number of pulses, and each edge may lie up to
5 ns from its place below at the block's pins.

``scan_en`` falls after the last shift edge and rises after the capture,
each time 5 to 16 ns after the mean ``clk`` arrival at the registers. The mean
arrival is 2.53 ns after the ``clk`` edge at the pin at the slow corner and
1.09 ns at the fast one, so the window at the pin is 7.53 to 18.53 ns slow and
6.09 to 17.09 ns fast. In the settle cycle it counts from where the ``clk``
edge would be. The window opens late because the ``ring_clk`` edge may come
5 ns after the ``clk`` edge. A fall that reaches the ``ring_clk`` registers
before their last shift edge makes chain 0 load their functional inputs
instead of the shifted bits. The other scan inputs keep 0 to 16 ns.
``scan_mode`` and both resets are static from the first shift to the last
unload.

.. list-table:: Test cycles, 40 ns each
   :header-rows: 1

   * - Cycle
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - Shift
     - rises at 0 ns, falls at 20 ns
     - rises at 0 ns, falls at 20 ns
     - high
   * - Last shift
     - rises at 0 ns
     - rises at 0 ns
     - falls 5 to 16 ns after the mean ``clk`` arrival
   * - Capture
     - rises at 0 ns, falls at 20 ns
     - rises at 30 ns, falls at 35 ns
     - low
   * - Settle
     - no pulse
     - no pulse
     - rises 5 to 16 ns after the mean ``clk`` arrival
   * - Unload
     - as in shift
     - as in shift
     - high

The capture cycle pulses ``clk`` first and ``ring_clk`` 30 ns later, so the
``ring_clk`` registers capture after ``scan_en`` has settled at them and after
the ``clk`` registers' new values have crossed, and no crossing needs a hold
check against a shared edge. To enter test, hold ``rst_n`` and ``ring_rst_n``
high and set ``scan_mode`` high before the first shift edge. ``scan_mode``
opens every clock gate and bypasses both reset synchronizers. To leave it,
assert both resets with both clocks running, lower ``scan_en`` and
``scan_mode`` while they are low, and hold them for their minimum lengths
(Fifer-ROS interface, Resets). Otherwise the synchronizers' second stages keep
the last bits shifted into them, and a domain can start from scan state.

The three modes of the views and of sign-off are ``func`` (both test
controls low), ``shift`` (both high) and ``capture`` (``scan_mode`` high,
``scan_en`` timed). In ``shift`` the two clocks are timed as one synchronous
pair, which checks the lockup latches, and the hold of a functional input
between the clocks is not checked because no flop takes it while ``scan_en``
is high. In ``capture`` the two clocks are timed with the 30 ns offset above.
Both test modes carry the 5 ns tester skew as uncertainty between the clocks.
The capture waveform has no ``ring_clk`` edge at the last shift, so a minimum
delay of zero from ``scan_en`` to the ``ring_clk`` scan enables checks their
hold against the ``clk`` edge that ``scan_en`` counts from, where both clocks
rise in the last shift. Every register-to-register path, the SRAM pins and the
clock gates' enables are timed in all three modes.

``make scan-capture`` loads several states into the chains of the final
netlist, applies one capture cycle and compares every flop that it unloads
with the state that the RTL computes from the loaded state.

Scan does not reach everything, and no stuck-at fault coverage is claimed,
since no tool on this machine measured it. These parts are not observed by
capture patterns:

* The clock gates' enables and latches. Their test enable is ``scan_mode``,
  not ``scan_en``, so every gate is open through the capture.
* The SRAMs and the logic that drives their inputs. The macros read and write
  on every shift and capture edge, as the shifted state selects, so the
  read-data flops capture values that a pattern generator cannot know.
* The reset paths. Both resets are held high in test, so no pattern observes
  a reset pin or the synchronizers' bypass.

These rest on the functional testbench runs.

Spare cells
-----------

The block holds 95 clusters of spare cells for logic fixes in metal, one at
each point of a 19 x 5 grid over the core (Fifer-ROS specification, Spare
cells). Every cluster has a six-input OR and AND (``or4`` into ``or3``,
``and4`` into ``and3``), a 2:1 mux, two inverters, an AOI, an OAI, an XOR, an
``sg13g2_buf_8`` for long wires and an ``sg13g2_dfrbpq_1`` register. Its AND
inputs are tied high through an ``sg13g2_tiehi`` of its own and every other
input is tied low through three ``sg13g2_tielo``, and every output is open. Every standard cell lies within 200 um (Manhattan) of a complete
cluster. ``fifer_ros_spares.txt`` lists each spare with its cell, its place
and orientation, its cluster, and whether an ECO has used it.

A fix connects the spares that it needs to the nets of the logic and moves
their inputs off the ties. A tie cell whose loads are all taken can stay, since
an open tie output is legal. The register's clock pin joins a leaf clock net
near it that drives fewer than eight registers, which is Liberty's fanout
limit, and its reset pin joins the reset net of the logic it serves. The ECO
stage routes only the changed nets and keeps every other wire of the block,
so the clock tree's wires, and every layer that the fix does not need, stay as
delivered.

Power
-----

Standard-cell power comes from the bench's activity on the final netlist
(``make power``), with extracted parasitics, over a whole number of dwell
intervals near 2,592 cycles. The typical corner (1.2 V, 25 C) uses the
flow's extraction and the slow corner (1.08 V, 125 C) the slow view's
parasitics. The specification limits idle power to 15% and quarter-load
power to 40% of full load. All figures are in mW.

.. list-table:: Standard-cell power, full load, both corners
   :header-rows: 1

   * - Load
     - Total, typical
     - Clock network, typical
     - Total, slow
     - Clock network, slow
   * - Sustained (128 cycles)
     - 134.00 (113.3%)
     - 41.05
     - 110.83 (113.4%)
     - 32.66
   * - Full (162 cycles)
     - 118.27 (100%)
     - 37.78
     - 97.74 (100%)
     - 30.06
   * - Quarter (648 cycles)
     - 41.74 (35.3%)
     - 16.81
     - 34.31 (35.1%)
     - 13.41
   * - Idle
     - 10.02 (8.5%)
     - 7.05
     - 8.11 (8.3%)
     - 5.66

Release 1.0's tree drew 136.74 mW at full load at the typical corner, 56.23 mW
of it in the clock tree. The route-08 record splits both clock networks by
level (trunk and spine, taps and feeds, tree and leaves, balance, gates).

The clock tree is the buffers, inverters and clock gates of both trees with
their nets. The flops' own clock pins count with the flops. The quarter load
is 4.7 points under its limit at the typical corner and 4.9 at the slow one. The 1,520 spare cells are
listed apart and draw 0.44 uW at the typical corner and 1.34 uW at the slow
one, nearly all of it leakage.

.. list-table:: SRAM power, estimates
   :header-rows: 1

   * - Load
     - Typical
     - Slow
   * - Sustained
     - 11.04
     - 12.56
   * - Full
     - 7.39
     - 8.33
   * - Quarter
     - 0.77
     - 0.82
   * - Idle
     - 0.00
     - 0.00

The SRAM figures are estimates. Their Liberty views give one fixed energy per
access and pin state at each corner, with no slew or load dependence, and the
SRAMs' read-data nets carry no switching power in either table, because
OpenSTA takes no activity for a macro's output pins. SRAM leakage is below
4 uW at both corners.

Sign-off computes its own power figure from the bench's workload run, 118.1
mW for the standard cells and SRAMs together at the typical corner, and that
figure feeds its IR-drop analysis.

What was not checked
--------------------

* No chip-level timing. The read-back times the views at the block's pins
  with the clocks arriving at zero, without the chip's wires, drivers or
  derate.
* Scan reaches neither the clock gates' enables, the SRAMs and their input
  logic, nor the reset paths (Test), and no stuck-at fault coverage has been
  measured.
* The typical corner has no timing view and the fast corner no power figure.
* The GDS view is read only for its top cell and extent. Abutment with the
  neighbours, the Metal5 supply shapes on the west and east edges included,
  has not been checked for DRC or LVS at the chip level.
* IR drop is static only, with ideal supply at the TopMetal1 straps. Dynamic
  drop and electromigration in the chip grid are for the chip team.
* The power of the SRAMs is an estimate, and their read-data nets are left out
  of it.
* Reset sequences and the scan protocol have been simulated only in the
  block's own benches, not with the chip's reset controller or tester.
