Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from the plan and the requirements alone. Each row below is a
fault that was shown with a concrete failing case. The plan and the
specification were corrected, and every row names the bench run (``+test=``
of ``tb/fifer_ros_tb.sv``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reader that starts at the first sample of a dwell overtakes the
       writer when the front end pauses inside the dwell or sends at the radar
       rate, and the transform cannot wait inside a frame.
     - serious
     - A dwell is read only once all 64 samples are written. The input read
       step of the latency becomes 63 x ``SHARE`` + 2.
     - ``random_valid`` (gaps at every position of a dwell), ``radar``
   * - DR-2
     - With framing by count alone, a main reset after 31 samples leaves every
       later dwell straddling two tags, and nothing marks beat 0 after a reset
       between beats.
     - serious
     - A sample with another tag closes the open dwell, which is dropped and
       counted. ``res_last`` marks the fourth beat.
     - ``reset_main`` (reset in mid-dwell and mid-packet, ``DROPPED`` reads
       one), ``tags``
   * - DR-3
     - A registered ready computed from the words held alone accepts a 513th
       word under a stalled reader and overwrites the oldest dwell.
     - serious
     - ``smp_ready`` counts the held words and the one accepted in the cycle
       before.
     - ``random_ready`` (buffer filled by a streaming source under result
       back-pressure)
   * - DR-4
     - A registered ``res_ready`` cannot hold a beat, so a one-cycle drop
       loses or repeats it.
     - serious
     - ``res_ready`` drives the hold enable of the output flops directly.
     - ``random_ready`` (single-cycle drops at every beat position)
   * - DR-5
     - After a main reset alone a dwell runs on reset defaults, and a copy
       applied at a stage boundary mixes old and new settings in one dwell.
     - serious
     - Each dwell's record takes a copy of the settings when its reading
       starts. ``smp_ready`` stays low after a main reset until the first copy
       has arrived.
     - ``ring`` (writes in every phase of a dwell), ``reset_main``
   * - DR-6
     - The latency table left out the wait to restore time order (sample 7
       lands in slot 56), and ``SHARE`` = 3 misses the 1,024-cycle limit.
     - serious
     - The table is corrected and ``SHARE`` = 2 is the design value.
     - ``single`` (figure ``dwell_latency``), cell counts at both values in
       the run table
   * - DR-7
     - With a bank taken only once free, dwells run at one per 171 cycles,
       and with trip-2 halves held from the inverse frame's start at one per
       192.
     - serious
     - A forward frame may take a bank once its previous dwell has started its
       inverse feed, and an inverse frame a half once its previous dwell has
       started its time-order read.
     - ``workload`` (figure ``dwell_interval``), overwrite assertions in the
       spectral stage and trip-2 path
   * - DR-8
     - Dwells back to back leave four dwells' trip-1 results live before a
       dwell finishes trip 2.
     - serious
     - A six-entry dwell record FIFO holds the tag, settings, decision, flags
       and trip-1 fields.
     - ``workload`` (every beat compared with the model)
   * - DR-9
     - Delay lines that clock on every engine step draw nearly full power at
       quarter load, which then exceeds 40% of full load.
     - serious
     - Per-channel delay lines that stop clocking once drained, and
       unit-level clock gates.
     - power at full, quarter and idle load on the routed design, clock-gate
       coverage (``make power``, ``make clock-gates``)
   * - DR-10
     - A clock trunk fed from the west pin clocks the east end about 2.8 ns
       late, against 500 ps allowed at port registers.
     - serious
     - Unbranched run to a mid-strip root and a balanced tree from there.
     - sign-off port skew check, and the insertion and skew report after the
       clock tree
   * - DR-11
     - The first cell estimate covered half the arithmetic and the strip was
       3.85:1.
     - moderate
     - One general twiddle multiplier (radix-2^3), a count by unit, a core of
       about 2.3 mm2 and a die of exactly 4:1.
     - cell count by unit at the first synthesis, the floorplan check in CI
   * - DR-12
     - At the radar rate a dwell could wait up to 64 x ``SHARE`` cycles
       behind a zero push.
     - moderate
     - Frames carry a start mark, so a new frame starts while the previous
       one is still pushed out, and the wait no longer occurs. The interface
       specification states the latency at the radar rate.
     - ``radar`` (figure ``radar_latency``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - At the radar rate a single result stall shifts the inverse feeds, the
       zero pushes then delay later frames, and the pipeline locks into three
       dwells per 512 cycles, slower than the radar.
     - serious
     - The frame-start mark travels with the data, and each transform stage
       counts from it, so a frame may start in any slot of its channel.
     - ``radar`` (a result stall, after which the interval returns to 162
       cycles)
   * - SR-2
     - A short dwell with an odd number of samples, written in a burst, makes
       two writes in a row to one input SRAM and delays a read of an older
       dwell by two cycles.
     - serious
     - Every write goes to the SRAM not written last, and each dwell records
       the SRAM of its sample 0.
     - ``tags`` (odd short dwells in bursts while older dwells are read)
   * - SR-3
     - Result fields had no defined scale, and rounding to the upper 32 bits
       turns a weak trip-2 echo into zero.
     - moderate
     - The specification fixes the binary points and each field's shift, so
       both trips come out in input units squared over 16 with a scale
       factor of 1.
     - ``weak`` vectors in the ``workload`` run, and the model's own tests
   * - SR-4
     - A ring reset alone leaves the main domain with stale settings, and a
       copy cut by the reset can store bits of two sets.
     - serious
     - The end of a ring reset starts a full copy, and the main side commits a
       copy only after the request has stayed high for three more cycles.
     - ``reset_ring`` (reset swept over every cycle of a copy)
   * - SR-5
     - A read reply inserted after a forwarded request collides with a word
       passing to another block.
     - serious
     - A read request carries an empty data word, which the node replaces.
       The node never inserts a word.
     - ``ring`` (back-to-back transactions to this and other nodes)

Clock spine review
------------------

The clock spine replaced the tool's tree in release 1.1, so it was reviewed
in the same way, from the requirements, the specification's floorplan,
clocking and clock structure sections, and the spine's scripts. The cases
worked through were the port registers and SRAM clock pins against the mean
arrival, the lockup latches between ``clk`` and ``ring_clk``, scan shift at
25 MHz, the clock-gate enables at the taps, the balance buffers' power and a
column with few sinks. These were found sound, each with a figure: the SRAM
clock pins lie 262 to 329 um from their taps, the lockup latches keep at
least 17 ns of margin at 25 MHz, a shift hop across the root keeps 0.036 ns
of hold before repair at the fast corner, and the gating checks have about
5.8 ns of setup budget.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Route-07's 954 balance buffers take about 11.5 uW each, 11 mW in all.
       Most of them sit ahead of the clock gates and keep running at idle,
       against about 2.7 mW of idle headroom to the 15% limit.
     - serious
     - Clock gates hang on feeds of their own beside the taps, and a chain
       is never placed ahead of a clock gate. Chains are built from the
       kit's delay cells first, so a branch takes one to three cells.
     - ``make power`` (idle and quarter load, clock network by level) and
       the balance count, route-08 record
   * - CR-2
     - The padding assumed 0.12 ns a buffer where a ``sg13g2_buf_8`` chain
       gives about 0.10 ns, and the last round rounded down, so branches
       were left up to 0.14 ns early.
     - moderate
     - Each cell's step is its slow-corner delay from Liberty, and each
       round measures what the chains gave.
     - ``make clock-report`` on the final database
   * - CR-3
     - Nothing keeps the spine nets on Metal4 and Metal5. One 457 um segment
       on Metal3 would add 34 ps to eight taps.
     - moderate
     - The trunk and spine nets take the double-width rule on every signal
       layer, Metal2 to Metal5, so a segment on Metal3 is wide too. The
       global router's clock layer range (``set_routing_layers -clock
       Metal4-Metal5``) was tried and left the spine's global routes on
       Metal3 as before.
     - ``make clock-report`` on the extracted final database
   * - CR-4
     - A chain for an early SRAM was placed at the macro's origin, up to
       451 um from its clock pin.
     - minor
     - Chains for early sinks are placed at the centre of their pins.
     - The clock tree step (``flow/clock_spine_balance.tcl``)
   * - CR-5
     - The sizing table counted the ribs in the taps' load and left out that
       the root and level-1 repeaters drive two 457 um arms. A clock gate
       carries only 27 fF within 120 ps.
     - minor
     - The table is corrected. Each of the 354 gates after cloning drives
       exactly one load, its tree's root buffer or, for a gate that drives
       gates, the inner gate.
     - Sign-off ``clocks`` (clock-pin slew at typical)
