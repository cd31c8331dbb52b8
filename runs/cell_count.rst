Cell count by unit
==================

``make cell-count`` synthesizes the RTL with Yosys, keeps the module hierarchy, maps it
to the IHP SG13G2 standard cells with the slow-corner Liberty (1.08 V, 125 C) and sums
every unit below its top-level instance. The cells exclude the six SRAM macros. The area
is the Liberty area of the standard cells before scan replacement, clock tree, buffering
and repair, so the placed block will be larger.

At SHARE = 2 the block has 77,649 cells, 12,527 of them flops, in 1.31 mm2 of standard
cells, plus 6 macros in 0.30 mm2. That is 2.4 times the 32,000 cells of the
requirements, and above the sign-off ceiling of 64,000 placed cells.

At SHARE = 3 the block has 77,602 cells (-47) and 12,527 flops in 1.31 mm2. The sharing
factor changes only the schedules in this RTL, since every unit keeps the same
arithmetic at both values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (2)
     - Flops (2)
     - Area um2 (2)
     - Cells (3)
     - Flops (3)
     - Area um2 (3)
   * - Input buffer
     - 1,169
     - 394
     - 28,559
     - 1,171
     - 394
     - 28,566
   * - Cohere and window
     - 4,895
     - 336
     - 65,227
     - 4,895
     - 336
     - 65,227
   * - Transform engine
     - 28,475
     - 6,866
     - 560,861
     - 28,461
     - 6,866
     - 560,823
   * - Spectral stage
     - 25,870
     - 2,171
     - 359,224
     - 25,865
     - 2,171
     - 359,228
   * - Trip-2 path
     - 13,745
     - 1,077
     - 187,852
     - 13,715
     - 1,077
     - 187,694
   * - Dwell records
     - 1,513
     - 800
     - 48,865
     - 1,513
     - 800
     - 48,865
   * - Output
     - 1,025
     - 532
     - 31,770
     - 1,025
     - 532
     - 31,770
   * - Register ring, settings and resets
     - 956
     - 351
     - 24,916
     - 956
     - 351
     - 24,916
   * - Top level
     - 1
     - 0
     - 7
     - 1
     - 0
     - 7
   * - Total
     - 77,649
     - 12,527
     - 1,307,281
     - 77,602
     - 12,527
     - 1,307,096
