eco-03: a trial ECO on spare cells, release 1.3's layout
========================================================

The ECO route of eco-02 holds every unchanged wire. This trial tries it on
release 1.3's routed block with spare cells in use, the way a metal fix would
use them. ``make eco-trial`` runs ``flow/eco.tcl`` on the ECO's final
database as flow variant ``eco_trial``, with ``flow/eco_trial.tcl`` as its
logic edits. The edits put the buffer of four clusters spread along the strip
into four signal nets. For each cluster, the nearest flop data pin with at
least 1 ns of setup slack at the slow corner moves from its net onto the
buffer's output, and the buffer's input leaves its tie and joins that net.
The function stays the same, and each edit changes three nets: the signal
net, the new net and the tie net that the buffer leaves. The trial ran in the
development build at 8 threads, on a final database whose DEF digest
(6ef471f7) equals release-1.3's, and it is not part of the release.

.. code-block:: text

   [INFO FLW-0971] spare_x02_y2_buf now drives u_cohere.u_multiplier_i.carry_q\[13\]$_DFF_P_/D from _010105_, 9.06 um away; spare_x02_y2_tie0_net left.
   [INFO FLW-0971] spare_x07_y1_buf now drives u_transform.u_rotator3.u_imag_cosine.carry_q\[18\]$_DFF_P_/D from _012413_, 7.62 um away; spare_x07_y1_tie0_net left.
   [INFO FLW-0971] spare_x12_y3_buf now drives u_spectral.u_power.square_hold\[28\]$_DFFE_PP_/D from _111369_, 13.26 um away; spare_x12_y3_tie0_net left.
   [INFO FLW-0971] spare_x17_y2_buf now drives u_trip2.u_r0.sum\[32\]$_DFF_PN0_/D from _061237_, 13.32 um away; spare_x17_y2_tie0_net left.
   [INFO FLW-0975] Removed the wires of 8 changed nets.
   [INFO FLW-0993] Routed 12 of 12 changed nets in a scratch session and added 0 antenna diodes in 64 s; no other wire was written.
   wire_compare: 94512 and 94512 nets, 12 differ, 0 of them not allowed (21 s)
   [INFO FLW-0987] Every pin and port of the 5162 clock nets is reached by its routed wire.
   6_eco_after slow: worst setup 0.148 ns, hold 0.266 ns
   6_eco_after fast: worst setup 3.241 ns, hold 0.074 ns
   6_eco_after typ: worst setup 2.366 ns, hold 0.150 ns

The eight nets that lost their wires are the four signal nets and the four tie
nets. Each tie net loses a load, so the ECO's comparison of each net's pins
finds it changed, and its wire, which still reached the freed input, is
routed again to the loads it keeps (Design review, SP-4). The dont_touch of
each used buffer and its tie net is cleared by the edit script (SP-5). The
SPEF was written and read back at the slow, fast and typical corners without
a message, and the worst slack of each corner is the same as before the
edits.

Wires before and after
----------------------

``scripts/wire_compare.py`` compared the trial's final database with the
ECO's final database, net by net, with the twelve nets allowed:

.. code-block:: text

   wire_compare: 94508 and 94512 nets, 12 differ, 0 of them not allowed (25 s)

The four new nets are only in the trial's database, and the eight others
differ from their first changed step on. Every other net, the 5,162 clock
nets with their rule wires among them, is equal. With an empty list of
allowed nets the same comparison names the twelve nets and exits with 1.

Sign-off on the result
----------------------

Sign-off ran on the trial's database and GDS with a scratch configuration,
a copy of ``signoff/fifer_ros.toml`` whose ``[files]`` name the trial's
``6_final.odb`` and ``6_final.gds``, with ``--only
routing,antenna,drc,lvs,equiv``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  routing      6 of 6 items passed, 453 s
   PASS  lvs          11 of 11 items passed, 666 s
   PASS  drc          3 of 3 items passed, 4600 s
   SIGNOFF PARTIAL fifer_ros (not signed off): 5 passed; not run: lock, design, ...

Not checked
-----------

- ``make spares`` fails on the trial's database by design, because four
  buffers and their tie nets are in use. Accepting the spares that an ECO
  lists is open (SP-2).
- The trial used buffers only. No spare register, gate tree or tie-high input
  was connected, and no patch wire was longer than 14 um.
- Timing in the test modes and the project checks other than those above
  were not run on the trial's result.
