Fifer-ROS interface
===================

Fifer-ROS takes 64-sample dwells on its sample port, returns four 64-bit result
beats per dwell on its result port, and is configured over a daisy-chained
register ring. This page gives everything that is seen at the ports and in the
registers. The arithmetic behind the result fields is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Main-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A sample is offered
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``clk``
     - In-phase and quadrature sample, two's complement
   * - ``smp_tag``
     - in
     - 16
     - ``clk``
     - Gate tag of the sample's dwell
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - The block accepts a sample in this cycle
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result beat is offered
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - The beat is the fourth of its dwell
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result beat
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The moment estimator accepts a beat in this cycle
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring word arrives from the west
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring word leaves to the east
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``
     - Eight scan chains

Every port is registered at the pins, except that ``smp_valid`` reaches the
load enable of the sample register and ``res_ready`` the hold enable of the
result register through a gate. In functional use ``scan_en`` and
``scan_mode`` are held low.

Sample port
-----------

A sample is transferred in each ``clk`` cycle in which ``smp_valid`` and
``smp_ready`` are both high. ``smp_valid`` may rise and fall in any cycle, with
or without a transfer. ``smp_ready`` comes from a register, so it may be
high while ``smp_valid`` is low, and ``smp_valid`` must not wait for it. The
front end may send one sample every cycle.

Dwell framing
~~~~~~~~~~~~~

A dwell is 64 consecutive accepted samples. The first sample of a dwell opens
it and gives it its tag (``smp_tag``). The tag of later samples of the dwell is
compared with it:

* After 64 samples the dwell is complete and waits to be processed.
* A sample whose tag differs from the open dwell's closes that dwell early. The
  short dwell is dropped and counted in ``DROPPED``, and the sample becomes
  sample 0 of a new dwell with its own tag.
* The sample after a complete dwell always opens a new dwell, whatever its tag.

Consecutive dwells must carry different tags. A source that repeats a tag loses
nothing while it keeps count, but it can no longer recover the framing after a
lost sample. Results leave in the order in which the dwells completed, and a
dropped dwell gives no result.

Flow control
~~~~~~~~~~~~

The input buffer holds 512 samples, eight whole dwells. ``smp_ready`` is high
in a cycle only if the buffer can store a sample accepted in that cycle. The
register behind it cannot see ``smp_valid`` in time, so it counts the cycle
before as an accepted sample whenever ``smp_ready`` was high in it. All 512
words can be filled, and with exactly one word free and no input ``smp_ready``
alternates between high and low. A complete
dwell's samples are released when its transform has read the last of them.
``smp_ready`` is low:

* while ``rst_n`` is asserted, and after its release until the first copy of
  the settings has reached the main domain,
* while the ``ENABLE`` bit of ``CONTROL`` is clear in the main domain's copy.
  ``ENABLE`` stops only the sample port. Complete dwells are still processed
  and returned, and an open dwell continues with the next sample accepted
  after ``ENABLE`` is set again,
* while the buffer is full.

Result port
-----------

A beat is transferred in each ``clk`` cycle in which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, the beat and
``res_last`` stay unchanged until the beat is transferred. ``res_ready`` may
fall in any cycle, including the cycle in which ``res_valid`` rises, and may be
high while ``res_valid`` is low. The four beats of a dwell may be separated by
idle cycles. ``res_last`` is high on beat 3 only.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63 to 32
     - Bits 31 to 0
   * - 0
     - flags (below)
     - bits 31 to 16: zero, bits 15 to 0: tag
   * - 1
     - trip-2 R(0)
     - trip-1 R(0)
   * - 2
     - trip-1 R(1), imaginary
     - trip-1 R(1), real
   * - 3
     - trip-2 R(1), imaginary
     - trip-2 R(1), real

The fields are two's complement 32-bit numbers, in units of the input samples
squared divided by 16 (specification, Accumulators and fields).

.. list-table::
   :header-rows: 1

   * - Bits of beat 0
     - Flag
   * - 37 to 32
     - velocity bin kv of trip 1
   * - 40 to 38
     - clutter notch width used
   * - 41
     - half notch used (0: three-quarter notch)
   * - 42
     - trip 2 censored; the trip-2 fields are zero and bit 41 is 0
   * - 48 to 43
     - saturation of trip-1 R(0), trip-1 R(1) real, trip-1 R(1) imaginary,
       trip-2 R(0), trip-2 R(1) real, trip-2 R(1) imaginary (bit 43 first)
   * - 63 to 49
     - zero

Back-pressure
~~~~~~~~~~~~~

The result FIFO holds two dwells besides the beat on offer in the result
register. While ``res_ready`` is held low the pipeline
finishes the dwells it has started and then stops at dwell boundaries. Dwells
queue in the input buffer, and ``smp_ready`` falls once it is full. No result
is lost or repeated under any pattern of ``res_ready``.

Latency
~~~~~~~

The dwell latency runs from the cycle in which the last sample of a dwell is
accepted to the cycle in which its fourth beat is transferred, with
``res_ready`` high and no other dwell queued. It is at most 1,024 cycles. At
the radar's rate of one dwell per 162 cycles the latency stays within eight
cycles of a lone dwell's (the last sample's position against the slot), because
a new frame can start while the previous frame is pushed out of the
transform with zero samples, so a dwell never waits behind a zero push. With
queued dwells or back-pressure the latency grows by the time the dwell waits in
the input buffer.

Register ring
-------------

The ring carries 16-bit words from west to east, one per ``ring_clk`` cycle
with ``ring_in_valid`` high. The node passes every word on with one register
stage, so a word that enters in cycle n leaves in cycle n + 1, and it never
inserts or removes a word. A transaction is two words in consecutive cycles, a
header followed by a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15 to 14
     - operation: 01 write, 10 read request, 11 read reply, 00 a single word
       with no data word after it
   * - 13 to 8
     - node address; this block answers to 12
   * - 7 to 0
     - register address

A write to this node's address writes the data word to the register, and both
words pass on unchanged, so the host sees its write come back. A read request
to this node's address must carry an empty data word. The node turns the header
into a read reply and puts the register's value in place of the data word. A
header with another node address, a read reply or a no-operation header passes
on unchanged. A write header whose next cycle has ``ring_in_valid`` low is passed
on and otherwise ignored. A read request header to this node always leaves as
a read reply, because it leaves before the next cycle is seen, and the word
after it is replaced only if it is valid. A write takes effect in the cycle
after its data word enters the node, so a read right behind a write returns
the new value. Back-to-back transactions need no gap, and a read reply
never collides with a word passing to another block. The data word of a read
request is replaced whatever it holds.

The first word that the node takes is the one sampled on the third rising
edge of ``ring_clk`` after ``ring_rst_n`` is released, because the reset
passes through a two-stage synchronizer. A reset that cuts a transaction can leave its data word to be
read as a header, so the host must leave at least one cycle with
``ring_in_valid`` low after a ring reset before the next transaction.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``VERSION``
     - read
     - 0x0100
     - Design version
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0007
     - bit 0: ``ENABLE``, bits 3 to 1: clutter notch width W (0 to 7), other
       bits read as zero
   * - 0x02
     - ``CENSOR_THRESHOLD``
     - read, write
     - 0xFFFF
     - Tc, unsigned Q12.4
   * - 0x03
     - ``HALF_THRESHOLD``
     - read, write
     - 0x0040
     - Th, unsigned Q12.4
   * - 0x04
     - ``STATUS``
     - read
     - 0x0000
     - bit 0: the main domain holds a current copy of the settings and no copy
       is wanted or under way, bit 1: a write to a settings register has passed
       the node and its copy has not finished. ``STATUS`` reads 0x0001 once the
       settings have settled. Writes to read-only addresses start no copy.
   * - 0x05
     - ``DROPPED``
     - read
     - 0x0000
     - Short dwells dropped, saturating at 0xFFFF
   * - 0x06
     - ``DWELLS``
     - read
     - 0x0000
     - Dwells whose four beats were transferred, modulo 2^16
   * - 0x07
     - ``CENSORED``
     - read
     - 0x0000
     - Dwells with trip 2 censored, modulo 2^16

Writes to read-only or unused addresses are ignored, and reads of unused
addresses return zero. The counters are cleared by ``rst_n``, and their ring
copies are refreshed continuously, so a read shows a value at most 12
``ring_clk`` cycles old. ``ring_rst_n`` clears the ring copies until the next
refresh. ``CENSORED`` counts a dwell when its fourth beat is transferred.

Settings copy
~~~~~~~~~~~~~

The settings (``ENABLE``, W, Tc, Th) live in the ring domain. Each write to
``CONTROL``, ``CENSOR_THRESHOLD`` or ``HALF_THRESHOLD`` starts a copy of all
settings into the main domain, which takes at most about 24 ``ring_clk``
cycles. Writes during a copy are gathered into the next copy. Each dwell takes
its own copy of the main domain's settings when the transform starts reading
it and keeps it to the end. A write therefore applies to the first dwell whose
reading starts after the copy has arrived, and never to part of a dwell.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock. Both clocks must run during a reset. Outside a reset either clock may
stop while the other runs. The running domain works on the last copy that it
received, and the copies resume when the clock returns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the input buffer and every dwell held or in flight, the result FIFO and
       the result register, the main domain's copy of the settings, and the
       counters
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the registers (to their reset values), the ring node and any word in it
   * - both together
     - the longer of the two
     - everything

The minimum lengths cover the two-stage reset synchronizers and one more edge
of each clock. The handshakes between the domains recover from a reset of
either side of any length, because each side answers the other's present
level.

After ``rst_n`` is released the main domain asks for a copy of the settings.
``smp_ready`` stays low until the copy has arrived, so the first dwell runs on
the programmed settings, not on reset values. ``res_valid`` is low from the
assertion of ``rst_n``. A beat that was offered is withdrawn, and a result
packet may end without its fourth beat; the next beat after the reset is beat 0
of a new dwell, which ``res_last`` lets the moment estimator find. Samples of a
dwell that was open at the reset are lost, and the next tag change drops the
rest of that dwell as short.

After ``ring_rst_n`` is released the ring domain starts a copy of its reset
values into the main domain. Until it arrives, dwells use the settings copied
before the reset. A copy is discarded if ``ring_rst_n`` is asserted before the
main domain commits it, about five ``ring_clk`` cycles after the write's data
word and before ``STATUS`` shows the copy finished. A committed copy stays in
use until the reset values arrive. The main domain never holds a mixture of
two sets. During a ring reset ``ring_out_valid`` is low and words on the ring are
lost, and the node neither answers nor forwards them.

No port accepts a transfer while the logic behind it is in reset:
``smp_ready`` and ``res_valid`` are low while the main domain is in reset, and
``ring_out_valid`` is low while the ring domain is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A sample write and a read for the transform on one input SRAM
     - The write wins. Writes alternate between the two SRAMs, so the read gets
       its SRAM in the next cycle, which the read schedule allows for. Each
       dwell records which SRAM holds its sample 0.
   * - A forward frame's writes and the inverse feed's reads on one bank
     - Cannot meet: a bank is reserved for a forward frame only once its
       previous dwell has started its feed, and the first write comes after
       the feed has ended.
   * - Inverse writes and time-order reads on the trip-2 SRAM
     - Fixed phases, writes on one slot phase and reads on the other.
   * - A ring write and the copy into the main domain
     - The copy carries the settings as they were when it started. A write
       during a copy starts another copy when the first ends.
   * - A tag change inside a dwell
     - The dwell is dropped as short and the sample opens a new dwell.
   * - Result back-pressure and finished dwells
     - Finished dwells wait in the result FIFO, later dwells wait at their
       boundaries, and nothing is lost.
   * - A read request and a passing word in the next cycle
     - The reply replaces the request's own data word, so both pass.
