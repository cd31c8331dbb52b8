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
       both trips come out in input units squared over 16. Through the notch
       a narrow trip-2 echo reads 1/4 (three-quarter notch) or 1/2 (half
       notch) of the R(0) that it gives in trip 1.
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

Test mode review
----------------

Release 1.2 adds the capture mode and times ``scan_en``, so the draft capture
constraints and protocol were reviewed before the flow read them, from the
requirements, the specification's clocking and reset sections, the test
protocol of the integration notes and the timing of the drafts on release
1.1's layout (capture-01 record, runs t1 and t2). The cases worked through
were ``scan_en`` falling before the capture edge and rising after it at the
far east flops, the lockup latches in shift and capture, the clock gates'
test enable, the bypassed reset synchronizers, paths between ``clk`` and
``ring_clk`` during a capture, and the SRAMs during a capture. The crossings
during a capture were found sound: with ``ring_clk`` 30 ns after ``clk``,
every path from ``clk`` to ``ring_clk`` is captured 30 ns after its launch,
and every path back was launched a whole cycle before its capture edge (25.5
ns of setup and 28.8 ns of hold at the slow corner in t2).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - With both clocks on one edge in shift and no crossing exceptions, hold
       misses at 38 endpoints at every corner (-1.253 ns slow, t2), from
       ``u_settings_sync.status_acknowledge`` to the D pin of its
       synchronizer's first stage and from ``snapshot`` to ``staging``. The
       D hold arc of ``sg13g2_sdfrbpq_1`` has no condition on SCE, so the
       case value of ``scan_en`` leaves it in place, although no flop takes D
       while ``scan_en`` is high.
     - serious
     - In shift, hold between the clocks is not checked at the registers' D
       pins, with that reason written beside it. The scan inputs and both
       lockup latches stay timed.
     - Sign-off timing in shift at every corner, capture-01 record (t3, t4)
   * - TR-2
     - The lockup latches work only when both clocks give the same number of
       pulses with their edges close together, and nothing stated or checked
       that relation. Release 1.1's shift constraints gave the two hops a
       7.5 ns bound and no hold check, and the integration notes said that
       the chip needs no relation between the clocks. A ``ring_clk`` from a
       source of its own drifts over 1,622 shift cycles, and chain 0 drops
       or repeats a bit. The 30 ns capture edge had no tolerance either.
     - serious
     - The test protocol states one tester source with equal pulse counts
       and a tolerance of 5 ns on every edge at the pins. Shift and capture
       time it as uncertainty between the clocks, for setup and hold.
     - Sign-off timing in shift and capture (t4: shift setup 12.2 ns, capture
       setup 0.72 ns slow and 0.34 ns fast, both at the lockup hops). A
       shift simulation with the clocks offset was not run.
   * - TR-3
     - The draft had ``scan_en`` fall within 16 ns of the last shift edge,
       which allows a change right at the pin's edge. The constraints count
       from the mean clock arrival (2.53 ns slow, 1.08 ns fast), and counted
       from the pin the hold at the SCE pins would be about -0.82 ns slow and
       -0.57 ns fast, which corrupts the load. The views had no arc for
       ``scan_en``.
     - serious
     - The protocol gives the window from the mean clock arrival, as for
       every port, with its value at the pin at both corners, and the
       capture views carry ``scan_en``'s setup and hold arcs.
     - Sign-off timing in capture (hold at every SCE pin), ``make
       readback`` (capture views' ``scan_en`` figures)
   * - TR-4
     - The fall of ``scan_en`` after the last shift edge is checked against
       ``ring_clk`` in no mode: capture puts ``ring_clk``'s edge at 30 ns and
       shift holds ``scan_en`` high. Only t1, with one edge, timed it (3.79
       ns slow, 1.40 ns fast at ``u_ring_reset.first_stage``).
     - minor
     - The protocol opens ``scan_en``'s window, for the fall and the rise,
       5 ns after the mean ``clk`` arrival, which is after the latest
       ``ring_clk`` edge. Capture times the window (5 to 16 ns), and a
       minimum delay of zero from ``scan_en`` to the ``ring_clk`` scan
       enables puts their hold check on the last shift edge, with the 5 ns
       skew. Shift still holds ``scan_en``.
     - Sign-off timing in capture, scan-en-01 record (hold at the
       ``ring_clk`` scan enables 3.84 ns slow and 1.45 ns fast on release
       1.2's layout, -1.16 and -3.55 ns with the old window)
   * - TR-5
     - The test enable of all 354 clock gates is ``scan_mode``, and
       ``scan_en`` reaches none, so every gate is open through the capture
       and no pattern observes an enable or its latch (a stuck-at 0 on the
       gate of ``u_inbuf.u_capture_gate0`` passes every pattern).
     - moderate
     - The RTL is frozen. The integration notes state that the gates'
       enables are not reached by scan, and no coverage is claimed.
     - The functional testbench runs
   * - TR-6
     - The SRAMs read and write on every shift and capture edge as the
       shifted state selects, so the read-data flops capture values that a
       pattern generator cannot know, and no flop observes the logic that
       drives the macro inputs.
     - moderate
     - The integration notes state that scan reaches neither. ``make
       scan-capture`` sets the SRAM state alike in both simulations after
       the load, so its 240 read-data flops compare, and it prints their
       count with the reason that a tester cannot do the same.
     - ``make scan-capture`` (scan-capture-01 record)
   * - TR-7
     - Leaving test mode was not specified. With both resets high, the
       synchronizers' second stages keep the last bits shifted into them,
       and a domain can run from scan state, with ``smp_ready`` rising on
       settings that were never written.
     - moderate
     - The protocol ends with both resets asserted before ``scan_en`` and
       ``scan_mode`` fall, held for their minimum lengths.
     - Not simulated; no bench test of the exit was written
   * - TR-8
     - Both resets are held high in shift and capture, so no pattern
       observes a reset pin or the bypass of the reset synchronizers.
     - minor
     - The integration notes state that reset faults rest on the bench's
       reset tests.
     - The bench's reset runs
   * - TR-9
     - The draft capture constraints gave their case values labels rather
       than reasons and copied the port budgets instead of sourcing the
       shared file, so a budget change would miss the capture mode.
     - minor
     - Each case value has its reason, and the capture mode sources the
       shared port constraints after its clocks and case values.
     - Sign-off ``exceptions`` and ``sdc`` in every mode (t4)
   * - TR-10
     - The test modes sourced the resets' bounds although they hold both
       resets high, so the bounds timed nothing there, and their comment
       said that ``rst_n`` reaches only its synchronizer, which is wrong
       while ``scan_mode`` is high.
     - minor
     - The reset bounds moved to the functional mode's file with the
       crossings.
     - Sign-off ``exceptions`` and ``constrained`` in every mode

Spare cell review
-----------------

The spare clusters are new in this release, so their plan was reviewed from
the requirements, the specification's spare cell, floorplan and clock
structure sections, the insertion script and this release's placed and clock
tree databases. The cases worked through were the next change request (bit 49
of beat 0 as the OR of the six saturation flags, and ``VERSION`` reading
0x0101), a fix at the east end and beside each SRAM, a spare register clocked
at 133 MHz, the tie cells, and what repair, the tree, fill, scan, the ECO
stage and the project's figures do to a spare. The change request fits the
plan. The result register for bit 49 already exists, because bit 49 carries
data in beats 1 to 3, so the fix goes into its new-data logic and the port
stays registered. It takes ``and4``, ``and3``, ``or3``, ``oai`` and ``inv0``
of ``spare_x16_y2``, 62 to 159 um from the six flag nets and 224 um from the
register's input gate. A trial connection after the clock tree left 0.39 ns
of setup slack at that register at the slow corner (0.80 ns before,
placement parasitics). ``VERSION`` is merged into the read multiplexer, so no
tie change can set bit 0. An OR of the address-0 decode into read-data bit 0
takes gates of ``spare_x00_y2``, 37 to 116 um from the read-data logic. The
tie nets carry 8, 8, 8 and 7 loads against Liberty's limit of 8, and an
early sign-off run on the placed database passed ``constrained`` with all 90
tied registers, although ``check_setup`` itself lists their clock pins as
unclocked.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The coverage bound of 189.7 um leaves about 10 um for a moved cluster,
       but the five clusters under the input SRAMs move down 55.6 um. The
       corner west of ``u_inbuf.u_sram0`` is then left to
       ``spare_x00_y4``, and its last free site (237.2, 901.5) lies 200.8 um
       away. The placed cells reach 192.0 um, but the clock tree stage moves
       an input buffer to (237.6, 901.5), and the spare check fails at
       201.2 um on this release's clock tree database.
     - serious
     - The grid has 19 columns (95 clusters, 20,685 um2, 1.5% of the
       standard cells). Inserted on this release's global placement it gives
       184.5 um to the worst cell and 185.0 um to the worst free site. The
       specification derives the bound with the largest move. The other
       figures of this review are from the 18-column grid.
     - ``make spares`` on the clock tree and final databases
   * - SP-2
     - ``make spares`` fails on any spare that an ECO uses. With two inputs
       of ``spare_x16_y2_or3`` moved to logic nets it reports both pins as
       not on a tie of the cluster and 89 of 90 clusters complete, so the
       change request's ECO fails the project checks, and the free cells
       of a used cluster drop out of the coverage.
     - moderate
     - Open until the first ECO that uses spares. That ECO lists the spares
       it uses, the check holds every other spare to its inserted state and
       accepts a listed spare off its tie, and coverage counts the clusters
       that still hold free cells.
     - ``make spares`` on a trial ECO database, seen to pass with a used
       spare and to fail with a moved one
   * - SP-3
     - The register joins the nearest leaf with fewer than eight loads. Such
       a leaf is close (126 um at most, 2,789 of 2,817 leaf nets have room),
       but 2,729 leaf nets hang below clock gates and only 80 run free. At
       the east end ``spare_x17_y0`` would take
       ``u_trip2.multiply_clk`` at 56 um and stop whenever that unit is
       idle. The nearest free-running leaf is 608 um away, and 64 of the 90
       clusters have none within 100 um. A new sink also fails the
       ``frozen`` check of the tree.
     - moderate
     - Open. The register takes a leaf of the clock gate that clocks the
       logic it joins, or a free-running leaf where that logic runs free,
       and the ECO's sign-off names it under ``[frozen]`` ``except`` with
       its reason.
     - A trial ECO with a spare register, sign-off ``clocks``, ``slack``
       and ``frozen``
   * - SP-4
     - A held wire can short a freed input. The ECO stage keeps every
       unchanged wire, but a tie net that only loses loads has no new pin,
       and its routed wire still lands on the pins that the fix moved to a
       logic net. Disconnecting a load on a routed database leaves the
       net's wire as it was (28.4 um before and after on ``_000035_``).
     - moderate
     - The ECO stage already counts a net as changed when its pins differ
       from the routed database's, so a tie net that loses a load is routed
       again to the loads it keeps. A trial ECO must show it.
     - A trial ECO with DRC and LVS
   * - SP-5
     - The ECO cannot reconnect a spare. ``dont_touch`` on the cells and tie
       nets stops it with ODB-0369 and ODB-0370 (cell) and ODB-0372 (tie
       net, also for the free register's pins).
     - minor
     - Open until the first ECO that uses spares. It clears ``dont_touch`` on
       exactly the spares it uses and the tie nets they leave.
     - A trial ECO
   * - SP-6
     - Every constant in a cluster is low. An AND of fewer than six inputs,
       or the mux or XOR as an inverter, needs a high input, so an ``and4``
       used for two signals with C and D left on their tie is stuck at 0.
     - minor
     - The seven AND inputs of each cluster are tied high through an
       ``sg13g2_tiehi`` of its own, and the other 24 inputs low through three
       ``sg13g2_tielo``.
     - ``make spares`` (each input on a tie of its own cluster)
   * - SP-7
     - The power, clock-gate and scan scripts leave out every cell named
       ``spare_*``. After an ECO, a used spare register drops out of the
       clock-gate coverage and the used gates' switching power drops out of
       the standard-cell power.
     - minor
     - Open until the first ECO that uses spares. Only spares that the spare
       cell list marks free are then left out.
     - ``make power`` and ``make clock-gates`` on a trial ECO database
