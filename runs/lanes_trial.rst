Trial synthesis of the slice at 12 and 6 lanes
==============================================

The slice was synthesized at the slow corner (SS, RVT cells, 889 ps clock, the slice's func constraints) once with LANES = 12 and once with LANES = 6, from the RTL of commit 0002ed9, with four threads. Only 6 and 12 divide the 12-value word, so these are the only two lane counts the lockstep beat structure allows.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Clock gates
     - Area (um2, macros 8,256 included)
     - Worst register-to-register slack, estimate (ps)
     - Combine latency (cycles)
   * - 12
     - 7,188
     - 1,750
     - 15
     - 9,254
     - +1.0
     - 7
   * - 6
     - 5,392
     - 1,520
     - 17
     - 9,021
     - +5.6
     - 8

Both counts lie well below the estimate of about 24,000 cells a slice, and 12 lanes is the nearer, so LANES stays at 12. At 6 lanes a combine pass would also take 1,536 cycles, which still meets combine_cycles x lanes at most 9,216 but halves the decoder's throughput for a saving of 1,800 cells (about 180 um2). The slack figures come from the synthesis tool's layout estimate, before placement, and the macro timing rests on the macro's typical-only view, so they are estimates. Hold buffers on macro inputs were not counted in either run.

The first trial of 12 lanes missed the weighted-read stage (E1 to E2) by 4 ps against an 809 ps budget with a plain multiplier. The multiply was rebuilt as a selection among 0, W, 2W, 3W and 4W for two digits of the LLR and one 9-bit add (commit 0002ed9), which closed it. Every one of the 6,144 weight and LLR pairs was checked against the plain product.
