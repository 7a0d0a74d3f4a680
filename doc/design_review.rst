HFU design review
=================

The plan was reviewed twice against the statement of work by reviewers who had no part in it, by working concrete
cases through it. Each row below is a fault that was shown by such a case, the fix now in the HFU specification, and
the test or run that covers it. No requirement was eased. Testbench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset in mid-line the source resumes at beat 104, the counter restarts at 0, and columns 416 to
       419 take the calibration, line buffer entry and region of columns 0 to 3. A short line or a missing ``in_sol``
       does the same.
     - serious
     - A beat is aligned only when ``in_sol`` matches counter 0. Unaligned beats leave with ``out_used`` = 0, add no
       residual and set UNALIGNED. The line buffer is valid only after an aligned complete line. Accumulation only in
       an open frame of at most 4,096 lines.
     - ``test=malformed`` (short, long and missing-``in_sol`` lines, ``in_eof`` without ``in_sof``),
       ``test=reset_core`` (core reset in mid-line)
   * - R2
     - ``presetn`` falls just after the core sees a calibration write and clears the held address and data, so entry
       0 is written. An asynchronous ``rst_n`` near a write edge moves the macro address in its hold window.
     - serious
     - The core copies the request on first sight. Held registers have no reset. The only asynchronous reset is the
       catcher of each reset synchronizer, and every other register, including those that drive macro pins, is
       reset synchronously.
     - ``test=reset_sweep`` (each reset in every cycle of a calibration write, all words read back)
   * - R3
     - A 4 ns ``rst_n`` pulse ends the core reset before a ``pclk`` edge, so the APB side never sees it, keeps its
       request high, and ``apb_ready`` never rises.
     - serious
     - ``rst_n`` clears a catcher in the ``pclk`` domain, followed by two flip-flops. Each reset has a stated minimum
       of 80 ns.
     - ``test=reset_sweep`` at the minimum length, ``test=reset_short`` with pulses of 0.2 to 75 ns, both with an APB
       watchdog
   * - R4
     - At ``LANES`` = 2, beats 2j and 2j+1 share a line buffer entry, so a write and a read of one entry meet in one
       cycle.
     - serious at ``LANES`` = 2
     - At ``LANES`` = 2 the even beat's coarse phases are held and the word is written after the odd beat.
     - an assertion in the line buffer wrapper that the two ports never address one entry in a cycle, active in
       every run. ``LANES`` is 4, so the ``LANES`` = 2 rule is built but not run by the testbench
   * - R5
     - At ``LANES`` = 2, macro = column mod 4 sends lane 0 to stacks A and C, 1,900 um apart.
     - moderate
     - At ``LANES`` = 2 the macro index keeps each lane's columns in one stack.
     - not exercised at ``LANES`` = 4, where lane ``l`` reads macro ``l`` only (floorplan check)
   * - R6
     - One row per stage register needs 1,159 um for RD of one projector, and the IN registers of four lanes need
       6,115 um under a 3,120 um edge.
     - serious
     - Slices are wide above the stacks for IN to H2 and narrow in the channel for H3 to OUT, with rows of a set
       width in bit order. RD registers form capture rows at the macro pins.
     - slice placement stage of the flow, and the slice report after routing (open until routing)
   * - R7
     - The band above stack B would hold 2,900 flip-flops and their logic, about 88% utilization against 54%.
     - serious
     - The centre also takes the upper parts of the lane 1 and 2 channels, and the wide stages of lanes 1 and 2 move
       above stacks A and C.
     - density per region of the placed design, in the run records
   * - R8
     - A register stage added after placement would change ``LAT`` after the phase block's grayscale delay was set.
     - moderate
     - ``LAT`` is 12 from the start, with XF as the movable stage on the long wires.
     - every run checks each beat's latency, and ``test=workload`` prints it
   * - R9
     - The memory read timing in the prose disagreed with the stage table by one cycle, which would give every pixel
       the data of the column four places east.
     - minor
     - The memory is clocked on the acceptance edge with the counter value from before it.
     - every run, with random calibration and coarse data per column
   * - R10
     - ``(x >> 12 + bias)`` parses as a shift by 12 + bias. A fixed +512 rounds ``d`` = -1, gain 512 to 0 instead of
       -1. The residual at H4 needed masks that were formed only at F1.
     - minor
     - Shift bracketed, rounding constant 512 or 511 by the sign of ``d``, masks formed at U1.
     - ``test=arithmetic`` (bias +1 and -2, ties of both signs, masks with laser pixels)
   * - R11
     - Metal5 straps across the rows would cut Metal5's horizontal tracks in the wrong direction.
     - minor
     - Metal5 straps are horizontal and over the macros only, and the rows join TopMetal1 through via stacks.
     - floorplan check of layers, and the sign-off grid and drop checks (open until routing)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With IN at edge 0 and OUT at edge 12 there were 13 register ranks, so the packer sampled a result 13 cycles
       after the input was sampled, against a limit of 12, and every height met the grayscale of the next beat.
     - serious
     - The DN stage is removed. OUT is loaded at edge 11 and sampled by the packer at edge 12. ``LAT`` is defined
       from the edge that samples the input to the edge that samples the output.
     - every run measures it from the acceptance edge to the edge that samples ``out_valid``
   * - S2
     - After a frame ends, the first line of the next frame is unwrapped with the last coarse phases of the previous
       frame, which belong to another object line, and up to 1,024 wrong heights leave as valid.
     - serious
     - The line buffer becomes invalid after every ``in_eof`` beat, so the first line of each frame is masked.
     - ``test=workload`` and ``test=offsets`` (first line of each frame)
   * - S3
     - ``rst_n`` falls just before the edge at which a calibration write loads the macro's address and enable
       registers, their inputs move asynchronously with different delays, and the word lands in the wrong column.
     - serious
     - Reset assertion is synchronized too, and the core is reset synchronously through the D inputs, so every path
       into a macro-facing register is timed.
     - ``test=reset_sweep``; the timing sign-off of the reset paths
   * - S4
     - ``rst_n`` sets the ``pclk`` flag just before a ``pclk`` edge, and ``apb_ready``, ``apb_slverr`` and the
       request state see it at different times, so a dropped write can look successful.
     - serious
     - The flag is a catcher followed by two ``pclk`` flip-flops, and the front end uses only the synchronized copy.
     - ``test=reset_sweep`` (core reset across every cycle of an APB transfer)
   * - S5
     - Phase noise of one count below zero at a reference of 0 gives ``P`` = 262,143 and a height of +32,767 um
       instead of -1 um, because the order arithmetic wraps and the subtraction did not.
     - serious
     - ``d`` is taken modulo 2^18 as a signed 18-bit value, which gives a range of half a coarse period either side
       of the reference.
     - ``test=arithmetic`` (references and phases near 0 and full scale)
   * - S6
     - With back-to-back frames the ``in_sof`` beat reached offset selection before the ``in_eof`` beat had started
       the divider, so the divider later divided sums that the new frame was building, and these offsets became
       active with no status bit.
     - serious
     - A division becomes pending when the ``in_eof`` beat is accepted. An ``in_sof`` beat that finds it pending
       cancels it, keeps the old offsets and sets OFFSET_LATE.
     - ``test=offsets`` (short blanking)

Changes after the reviews
-------------------------

These changes were found by flow runs, not by a review, and have not been reviewed independently.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With a stack channel of about 50 um, the calibration read words, the shared address, data and mask buses and
       the capture rows of two macros share about 157 horizontal tracks a layer. Global routing after the first
       placement overflowed by 2,236, most of it over the macros.
     - serious
     - The stack channel is about 100 um. The core keeps its 54% utilization, so the lane channels become narrower.
     - run 02 (overflow before and after), and the floorplan check
   * - F2
     - The register file on the west edge drives ``TOLERANCE`` and ``THRESHOLD`` into the compare and mask logic of
       every lane, up to 3 mm away. After placement the worst setup path (-0.118 ns) ran from the tolerance register
       into lane 3's conflict flip-flop with the long route inside the logic.
     - moderate
     - Each lane registers both words beside itself. A write reaches the lanes one cycle later, which the interface
       states. Synthesis merged the four equal copies into lane 0's registers (run 03), so every lane register now
       carries a keep attribute in synthesis, and the netlist holds 8,298 flip-flops instead of 8,066 (run 04).
     - every testbench run; run 04 (synthesized netlist and setup)
   * - F3
     - The placer spread 1,654 accumulator and other centre cells into the channel between LB0 and LB1. Their nets
       cross LB1, where Metal2 to Metal4 are blocked, and global routing after the clock tree overflowed by 2,656.
     - serious
     - A placement blockage keeps the middle of stack B's channel free and leaves a 20 um strip along each pin edge for
       the capture rows and pin buffers.
     - run 03 (overflow before and after)
