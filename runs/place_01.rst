place-01: first placement of the full RTL
=========================================

The whole RTL was synthesized and placed with the project's floorplan, macro,
pin, grid and scan-swap hooks at commit b5a2109, on 8 threads (synthesis
1.5 minutes, placement 4 minutes). It is the first figure for the outline and
for timing.

Size
----

Synthesis gave 75,500 standard cells (1.19 mm2) after the ABC buffers were
removed, with 12,200 flip-flops. That is more than twice the plan's 32,000
cells. The multipliers cost more than planned (a 24 x 16 Booth multiplier
with its pipeline is about 3,000 cells, against 1,450 in the plan's count), and
the back end has nine of them where the plan counted on far fewer. The die
sizing script turned this into a die of 3,456.16 x 864.04 um at exactly 4:1,
and placement ended at 64.3% of the core after scan flops (63.5 um2 each) and
the electrical repair were added. The specification's planned size is
corrected from this run.

Timing
------

Worst setup slack was -6.25 ns before any timing repair, -2.85 ns after one
``repair_timing`` pass on a copy of the database:

.. code-block:: text

   worst slack max -6.93      (placement parasitics, before repair)
   [INFO RSZ-0094] Found 2076 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -2.85
   tns max -2159.64

The failing paths fall into three kinds. The velocity search of the spectral
stage normalizes the 56-bit R(1) with a barrel shift and feeds the result to a
multiplier in the same cycle (-2.85 ns, about 50 logic levels). Control
registers that fan out to the operand muxes of whole multipliers, or to the
shift enables of a transform stage's delay lines, each grow a buffer tree of
five to eight levels (-2.7 ns in the trip-2 path, -2.4 ns in the engine).
Rounding and saturation of a 56-bit sum into a 32-bit field share a cycle with
the sum (-2.0 ns).

Next run
--------

The RTL is changed unit by unit: normalization over two cycles, operand
selection and coefficient lookup registered, enables replicated or turned into
clock gates computed a cycle ahead, and field rounding in a cycle of its own.
The flow gains a ``repair_timing`` step after detailed placement. Hold was not
judged, because the clocks were still ideal.
