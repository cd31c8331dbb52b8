ring-01: three register ring faults and their bench tests
=========================================================

Three faults at the register ring were found by driving the block's ports
as the interface page describes them (Interface, Register ring and
Registers). All three are in the RTL of releases 1.0 to 1.3. Release 1.4
mends them in the RTL and lays the block out again.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Fault
     - Failing case at the ports
     - Cause
     - Mend
   * - 1
     - A single word (operation 00) makes the node take the next word as a
       data word. A read request right behind a single word leaves as a
       request, unanswered, and a write header right behind one becomes a
       data word, so that the write's data word 0x4C01 is taken as a write
       header to ``CONTROL`` and clears ``ENABLE``.
     - ``ros_ring_node`` set ``expect_data`` after every valid header.
     - A header whose bits 15 to 14 are 00 does not set ``expect_data``.
   * - 2
     - ``STATUS`` read in the ring cycle right behind a settings write
       reads 0x0001 (settled), and reads after it 0x0002 until the copy is
       done.
     - ``ros_settings_sync`` derived both status bits from ``write_waiting``
       and ``copy_wanted``, which are set one cycle after
       ``settings_changed``, itself one cycle after ``reg_write``. The read
       samples the read multiplexer in the cycle in which only
       ``settings_changed`` is high.
     - ``settings_changed`` sets the pending bit and clears the ready bit,
       so a write counts from the cycle in which its register holds the new
       value.
   * - 3
     - After a ring reset the first counter refresh brings the counts from
       when the reset began.
     - The ring reset cleared ``status_acknowledge``, so the main side kept
       its request high and loaded no new snapshot during the reset, and
       after the release the ring side captured the frozen one.
     - ``status_acknowledge`` leaves reset set. The main side then drops a
       request that the reset cut off, and loads a new snapshot after the
       release before the next capture.

The bench's ring checker had the framing of fault 1 too: it took every valid
header, operation 00 included, as the start of a two-word transaction. It
now opens no transaction on a single word, and the ring traffic for other
nodes sends operation 00 as a single word, with pairs of single words, the
second one addressed to this node.

Tests
-----

Each fault has a test in ``tb/fifer_ros_tb.sv``, inside an existing run,
since sign-off allows the bench twelve runs:

- ``single_word_framing`` (run ``ring``): one or two single words (0x0000, a
  single word addressed to this node's ``CENSOR_THRESHOLD``, 0x3FFF, and one
  addressed to ``CONTROL``) right ahead of a read of ``CENSOR_THRESHOLD`` and
  right ahead of a write to ``HALF_THRESHOLD`` whose data word looks like a
  write header to this node, with a single word right behind it. The read
  must be answered with the register's value, ``HALF_THRESHOLD`` must read
  the written value and ``CONTROL`` must be unchanged.
- ``status_behind_write`` (run ``ring``): for each settings register, a write
  and then twelve reads of ``STATUS`` back to back. The first read must show
  0x0002, and once a read shows 0x0001 no later one may show the copy
  pending.
- ``counter_age_after_reset`` (run ``reset_ring``): ring resets of 181
  cycles, four cycles and a random length of 100 to 300 cycles while a dwell
  finishes every 162 ``clk`` cycles, one idle ring cycle after the release
  (two more may be lost to the node's reset synchronizer), and then 16 reads
  of ``DWELLS`` back to back. A read may show 0 until the first refresh, and
  from then on a count at most 14 ring cycles old: the interface's 12, one
  for the two ``clk`` cycles from a result's last beat to its count, and one
  because the checker sees a reply one cycle after its sample. The test fails
  if no dwell finished during a reset longer than two dwell periods, and if
  no read shows a refreshed count.

Runs
----

Each test was run on the mended RTL and on RTL with the faults put back
from 3934dd8 (release 1.3's sources): all three together, and each alone
with the other two mended. The fault 3 row and the mended row ran the bench
of e2acdd6; the other rows ran it before the wording of its counter age
message was settled, with the same checks. The bench was built with the flags of
``tb/bench.mk`` on each RTL copy and run as ``make bench`` runs it
(``+test=ring`` and ``+test=reset_ring +seed=1``, ``+verilator+seed+1``,
``+period_ns=7.5``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ring``
     - ``reset_ring``
   * - mended
     - pass
     - pass; counter reads at most 13 ring cycles old
   * - release 1.3 (all three faults)
     - fail: ``read request 8c02 left as 8c02, expected cc02``, ``a read of
       CENSOR_THRESHOLD behind single word 0000 returned 0000, expected
       1234``, ``a write behind a single word: register 03 reads 0000,
       expected 4c01``
     - fail: framing errors in the ring traffic, dwells on settings that
       were never written, ``DWELLS reads 4 after a ring reset of 181
       cycles, a count 154 ring cycles old (now 10)``
   * - fault 1 alone
     - fail, as above
     - fail: framing errors in the ring traffic and dwells on the wrong
       settings; counter reads at most 12 ring cycles old
   * - fault 2 alone
     - fail: ``STATUS reads 0001 right behind a write to register 01,
       expected 0002``, and the same for registers 02 and 03
     - pass; counter reads at most 13 ring cycles old
   * - fault 3 alone
     - pass
     - fail: ``DWELLS reads 3 after a ring reset of 181 cycles, a count from
       before the reset (now 10)``, and ``DWELLS reads 17 after a ring reset
       of 100 cycles, a count 108 ring cycles old (now 21)``

With the mended RTL, ``signoff run signoff/fifer_ros.toml --only
lock,design,bench,coverage,mutants`` passed (5 of 5): bench 16 of 16,
coverage, and mutants 28 of 30 and 17 of 20 caught, as before.
