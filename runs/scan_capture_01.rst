scan-capture-01: capture test on release 1.1's netlist
======================================================

``make scan-capture`` loads a state into the eight chains of the final
netlist by shift, applies one capture cycle with ``scan_en`` low, unloads the
chains and compares every scan flop with the state that the RTL computes from
the loaded state. This is its first run, on release 1.1's ``6_final.v`` from
the ECO stage, which release 1.2 does not change.

How the test works
------------------

The netlist runs in Verilator with the cell models that Yosys writes from the
platform's Liberty, the clock gate model of ``tb/models`` and the kit's
behavioral SRAM models, as in the power run (``tb/scan_capture_tb.sv``). The
cycles are those of the test protocol (Integration notes, Test): 40 ns shift
cycles with both clocks rising at 0 ns, ``scan_en`` falling 10 ns after the
last shift edge, the capture cycle with ``clk`` at 0 ns and ``ring_clk`` at
30 ns, a settle cycle with ``scan_en`` rising at 10 ns, then the unload.
Resets and ``scan_mode`` stay high throughout, and the data inputs hold the
state's values. The chain order is traced in the netlist, from each
``scan_in[k]`` through buffers, delay cells and the two lockup latches to
``scan_out[k]``.

The RTL of ``design.json`` runs in Verilator with the same SRAM and clock gate
models (``tb/scan_capture_rtl_tb.sv``). Its bench writes every register by
name, applies a ``clk`` edge and a ``ring_clk`` edge 30 ns later with
``scan_mode`` high and ``scan_en`` low, and reads every register back. The
macros read and write on every shift edge as the shifted state selects, so
both benches set the SRAM arrays and their output registers by name after the
last shift edge, to the same values. Both simulations start from random
values (``+verilator+rand+reset+2``), so a flop that depended on an unloaded
value would show as a mismatch at random.

Flops and RTL registers
-----------------------

Each flop carries its register's name with a Yosys suffix, for example
``u_inbuf.held_i[0]$_DFFE_PP_``. The script reads the RTL's registers and
their other names from Yosys (``read_slang``, ``proc``, ``flatten``), and
their unpacked dimensions from Verilator's elaborated tree, so that the bench
writes a register whole or element by element. All 12,972 flops mapped to a
register bit, none twice. What synthesis did to the registers:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Case
     - Count
     - Handling
   * - Register with an asynchronous set (``$_DFF_PN1_``, ``$_DFFE_PN1P_``)
     - 66 flops
     - The reset-only scan flop holds the complement, for example
       ``u_registers.settings_censor_threshold``, so the value is inverted
       on load and on unload.
   * - Memories built from flops
     - 255 flops
     - ``slot_tag`` and ``bank_velocity`` keep one name per word.
       ``field_held`` and ``feed_source`` had their words joined into one, so
       ``u_trip2.field_held[0][k]`` is bit k mod 35 of word k div 35.
   * - Register bit without a flop, constant
     - 80 bits
     - Written into the RTL at the constant: the low bits of the Booth carry
       rows, and bits 14 and 15 of the decision unit's sine operands.
   * - Register bit without a flop, merged into another register
     - 8 bits
     - Written at its partner's value, for example
       ``u_spectral.settings_width`` at ``u_records.start_width``.
   * - Register bit without a flop, read by nothing
     - 35 bits
     - Written at random, for example the top two product bits of the
       ``u_rotator3`` multipliers.

The last three rows come from our own reduction of the RTL in Yosys (``opt
-full``, ``opt_dff -sat``, ``techmap``), not from the flow's synthesis. A bit
that it cannot place in one of them fails the test. The mid-dwell state below,
which the RTL reached by itself, agrees with all 88 constant and merged bits.

States
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Content
   * - ``random-1`` to ``random-3``
     - Every flop's cell value drawn at random (seed 1), every SRAM word and
       output register, and the data inputs (``smp_*``, ``res_ready``,
       ``ring_in_*``).
   * - ``mid-dwell``
     - The RTL after a workload at full load (one dwell of
       ``mixed.samples.hex`` every 162 cycles, a write of
       ``HALF_THRESHOLD`` and a read of ``STATUS`` on the ring), stopped with
       both clocks low at cycle 1,492: 609 samples taken, 9 dwells sent, 5
       results out, 33 samples into the tenth dwell. The SRAM contents and
       the inputs are those at the stop.

Results
-------

From the repository root, into an empty ``build/scripts/scan_capture``
(``RELEASE_1_1`` stands for the folder of the release-1.1 clone, ``BAD``
and ``FOUR_STATE_WORK`` for scratch folders outside the repository):

.. code-block:: text

   $ make scan-capture SCAN_CAPTURE_NETLIST=RELEASE_1_1/build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.v
   chains       12972 scan flops on 8 chains of 1621 to 1622, lockup latches scan_lockup_from_ring, scan_lockup_into_ring
   mapping      12972 flops on RTL register bits, 66 of them holding the complement (asynchronous set)
   RTL only     123 register bits without a flop: 80 constant, 8 merged into another register, 35 unused, 0 unresolved
   workload     stopped at cycle 1492: 609 samples taken, 9 dwells sent, 5 results out, 33 samples into a dwell
   ...
   SRAM data    240 flops take SRAM read data at D. They are compared because both simulations set the SRAM state after the load, which a tester cannot do.
   masked       none
   run time     190 s
   PASS

.. list-table:: Release 1.1's netlist, one capture per state
   :header-rows: 1

   * - State
     - Flops compared
     - Mismatches
     - Unknown
     - Changed by the capture
   * - ``random-1``
     - 12,972
     - 0
     - 0
     - 6,034
   * - ``random-2``
     - 12,972
     - 0
     - 0
     - 5,943
   * - ``random-3``
     - 12,972
     - 0
     - 0
     - 5,852
   * - ``mid-dwell``
     - 12,972
     - 0
     - 0
     - 3,079

The whole target took 190 s on 4 threads: the Verilator builds of the netlist
and of the RTL, the Yosys reduction, the workload and the eight capture
simulations. No flop was masked. The 240 flops that take SRAM read data (Design
review TR-6) are counted and compared like the others, since both benches
set the same SRAM state before the capture edge.

Verilator has no unknown values, so ``random-1`` was also run in Icarus,
with the same bench and state files. Its unload equals Verilator's bit for
bit, with no unknown captured. That run is too slow for the target (645 s for
the whole script on 4 threads, most of it the one Icarus simulation), so it is
an option of the script:

.. code-block:: text

   $ python3 scripts/scan_capture.py RELEASE_1_1/build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.v \
         --four-state --work FOUR_STATE_WORK
   random-1 (Icarus)    12972           0        0    6034
   PASS

Failing runs
------------

A copy of the netlist with the SCE pins of all 1,622 flops of chain 3 tied to
``1'b1`` shifts as before but shifts again in the capture cycle. It was written
outside the repository with the script's own netlist reader:

.. code-block:: python

   # python3 cut.py NETLIST COPY 3, run from the repository root
   import re, sys
   from pathlib import Path
   sys.path.insert(0, "scripts")
   from scan_capture import INSTANCE, Netlist, net_name

   source, target, chain = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
   cut = {flop for flop, _ in Netlist(source).chains()[0][chain][0]}

   def tie(match):
       if net_name(match.group(2)) not in cut:
           return match.group(0)
       return re.sub(r"\.SCE\(\s*(\\\S+\s|[^\s()]+)\s*\)", ".SCE(1'b1)", match.group(0))

   target.write_text(INSTANCE.sub(tie, source.read_text()))

.. code-block:: text

   $ make scan-capture SCAN_CAPTURE_NETLIST=BAD/6_final_chain3_sce_high.v
   ...
   state                flops  mismatches  unknown  changed by the capture
   random-1             12972         753        0    6051
       by chain 3: 753
       u_spectral.bank_available$_DFF_PN0_: RTL 1, netlist 0 (cell value)
   ...
   mid-dwell            12972         659        0    3256
       by chain 3: 659
   FAIL random-1: 753 of 12972 flops differ from the RTL
   FAIL random-2: 698 of 12972 flops differ from the RTL
   FAIL random-3: 740 of 12972 flops differ from the RTL
   FAIL mid-dwell: 659 of 12972 flops differ from the RTL
   make: *** [scripts/scripts.mk:73: scan-capture] Error 1

Every mismatch is on chain 3, and about half of its flops differ, those whose
scan neighbour held a value other than the captured one. This work tree has no
flow results, so ``make scan-capture`` without the variable stops at once:

.. code-block:: text

   scan_capture: missing input build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.v
   make: *** [scripts/scripts.mk:73: scan-capture] Error 1

During development the first run failed on 24 and 30 flops of
``u_inbuf.held_i``, ``held_q`` and ``held_tag`` in the two states with
``smp_valid`` high. The RTL bench still drove the sample inputs from its
sample memory in capture runs, so the RTL loaded other values than the
netlist. The bench now drives them only in the workload.

Not checked
-----------

* No stuck-at fault coverage is claimed, since no tool on this machine
  measured it. Four states with one capture each are not a pattern set.
* The simulations have no delays. Timing of the capture cycle is sign-off's
  (capture-01 record).
* The SRAM arrays and the logic that drives the macro inputs are not
  observed. The 240 flops that take read data at D compare exactly here only
  because both simulations set the SRAM state after the load. On a tester
  they capture values that a pattern generator cannot know.
* The clock gates' enables and latches and the reset paths are not observed,
  since ``scan_mode`` opens every gate and both resets stay high. The lockup
  latches are not compared, only passed through.
* Unknown values were looked for in ``random-1`` only, in Icarus. The make
  target runs two-state.
* Each state is loaded and unloaded on its own, not overlapped with the next
  load as on a tester, and ``scan_en`` moves at one time in its window.
* The classes of the 123 register bits without a flop rest on our own Yosys
  reduction of the RTL. They are checked only through the comparison and the
  agreement of the mid-dwell state.
* The exit from test (both resets asserted before ``scan_mode`` falls) is
  not simulated.
