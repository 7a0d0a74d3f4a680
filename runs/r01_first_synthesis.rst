Run 01: first synthesis and the lane count
==========================================

The full RTL at ``LANES`` = 4 and at ``LANES`` = 2 was synthesized with the flow's synthesis step (``make synth``,
ABC_AREA = 1, slow corner, flat). The lane count was then set from the cell counts.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Buffers and ties
     - Logic cells
     - Flip-flops
     - Clock gates
     - Area with macros (um2)
   * - 4
     - 43,512
     - 8,042
     - 35,470
     - 8,017
     - 218
     - 1,274,686
   * - 2
     - 26,603
     - about 1,600
     - about 25,000
     - 6,029
     - not counted
     - 1,048,175

The cell target of the statement of work is about 33,000, counted as sign-off counts a netlist's size, without
buffers and ties. ``LANES`` = 4 lies 2,470 cells from it and ``LANES`` = 2 about 8,000, so ``LANES`` stays at 4.
Only ``LANES`` = 4 also meets the throughput goal of 4.0 pixels per cycle. The total count including buffers is
nearer the target at ``LANES`` = 2 (26,603 against 43,512), which is noted here because the statement of work does
not say which count it means.

The standard-cell area at ``LANES`` = 4 is about 709,000 um2 (the 1,274,686 um2 above less 565,254 um2 of macros),
close to the plan's estimate of 0.75 mm2. The accumulator (about 6,600 cells and 2,059 flip-flops) and the offset sets
(about 4,000 cells) are the largest shared units.

Not run: a count after scan insertion at ``LANES`` = 2, and any placement at ``LANES`` = 2.
