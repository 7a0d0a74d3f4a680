HFU design review
=================

The plan was reviewed ten times against the statement of work by working concrete cases through it. Each row below
is a fault that was shown by such a case, the fix now in the HFU specification or the HFU interface (or the reason for
none), and the test or run that covers it. No requirement was eased. The die outline of R19 stood at 3.90:1 in
release 1.0 and is 4:1 from release 1.1. Testbench runs are named by their plusargs.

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
     - A division becomes pending when the ``in_eof`` beat is accepted. An ``in_sof`` beat that finds the division
       of an ``in_eof`` beat accepted before it still pending cancels it, keeps the old offsets and sets
       OFFSET_LATE. The division of its own frame's ``in_eof`` beat stays pending for the next ``in_sof`` beat.
     - ``test=offsets`` (short blanking), ``test=offsets,short_frames`` and ``make bench-lanes2`` (``in_eof`` 0 to 4
       cycles after ``in_sof``)

Changes after the reviews
-------------------------

These changes were found by flow runs, not by a review. F1 was worked through in the third review below, and F2 and F3
have not been reviewed independently.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With a stack channel of about 50 um, the calibration read words, the shared address, data and mask buses and the
       capture rows of two macros share 117 horizontal tracks a layer (49.14 um on Metal3 and Metal5 at a 0.42 um
       pitch). Global routing after the first placement overflowed by 2,236, most of it over the macros.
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

Third review
------------

These rows come from a review of the changed plan, in which concrete cases were worked through the HFU specification
and the HFU interface alone. Each case was then checked against the RTL, in a short simulation where that helped, and
the Fix column says whether the design or only the plan was at fault. F1 is the stack channel change listed above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A stack channel of 49.14 um, with 117 tracks a layer on Metal3 and Metal5, overflowed at the first placement. The
       channel must hold the capture rows and the address registers of two macros in its cells and carry their read bits
       and the shared buses to its ends.
     - serious
     - The fix holds. The channel is 98.28 um, with 234 tracks a layer, 138 of them over its free middle. The macros
       block Metal2 to Metal4 and Metal5 over them runs along the stack, so every channel net leaves at an end, where
       the 237.60 um lane channel has 495 vertical tracks on each of Metal2 and Metal4. Each 20 um strip holds three
       full rows beyond the 5 um halo, so a calibration channel has 4,707 um of rows, of which its capture rows, address
       and enable registers and tie cells take 3,070 to 3,420 um (run 05 placement). A line buffer channel has 4,217 um
       and uses about 2,500 um. The staging and read-select registers of a calibration stack, which the plan also puts
       in its channel, need about 1,430 um more (76 flip-flops, their tie cells and a clock gate) before their select
       logic, and do not fit. In the run 05 placement they stand outside the channels, and stack 1's read register lies
       more than 1 mm west of its macros. This part is open.
     - run 02 (overflow before and after), the floorplan check, and the detailed routing of run 05, in which 271 nets
       cross the busiest channel end (west end of stack A) against 468 tracks
   * - R12
     - If the staged start were loaded from the held request, it would stay 1 from edge 6 until the access ends. The
       macros would then be accessed with column ``k`` at edges 8 to 12, and the four beats accepted at edges 9 to 12
       would read column ``k``'s word, or no word at all after a write.
     - serious, plan text only
     - Not a fault of the design. The start register of each stack takes a one-cycle pulse as the sequencer leaves IDLE,
       so it is 1 only in the STAGE cycle, and the address and write-enable registers take the staged values only at
       edge 7. The specification and the Access timing table now say so. A simulation of a calibration write under
       continuous traffic showed start high only before edge 7, the write enable only between edges 7 and 8, and a beat
       accepted at every other edge.
     - ``test=calibration`` (every word rewritten and read back under traffic without gaps) and ``test=stalls``, with
       every beat after each stall checked against the reference model
   * - R13
     - The catcher of each reset synchronizer has to take a 1 before its two flip-flops pass the release, so the core
       leaves reset at the third or fourth ``clk`` edge after ``rst_n`` rises, not the second or third. ``in_ready``
       then rises at the fourth or fifth edge, and the pclk-domain flag clears at the third or fourth ``pclk`` edge.
     - moderate, plan text only
     - The synchronizers are kept, and the specification and interface now give these counts. In simulation the core
       reset ends after ``clk`` edge 3 with ``in_ready`` high from edge 4, and the flag clears after ``pclk`` edge 3,
       each one edge later when the catcher's recovery time is violated. The finding's third case does not hold. The
       flag refuses an access only at an access edge, so one whose setup edge is the fourth ``pclk`` edge after the rise
       starts at its first access edge and completes with one wait state more (in simulation, setup edge 2 was refused,
       3 took five wait states and 4 took four).
     - ``test=reset_core`` and ``test=reset_both``, which check ``in_ready`` and an access in the first ``pclk`` cycle
       after every release. The simulation never shows the late release, which needs a metastable catcher.
   * - R14
     - An 80 ns ``presetn`` pulse clears the request of an access that the core has copied. If the old acknowledge were
       still high when the front end raised its next request, that access would complete with the old answer. The plan
       derived the minimum from the length of a calibration access (6 cycles from ``E``, though it runs 8 from the
       copy), not from this.
     - moderate, plan text only
     - Not a fault of the design. In the worked case the core sees the request fall by edge 5 and raises no acknowledge
       at all. A raised acknowledge falls within three ``clk`` periods of the request, 22.3 ns with its clock-to-output.
       ``presetn`` clears the request at the fourth ``pclk`` edge after its fall at the latest, and the front end's
       first new request depends on the acknowledge sampled at the second ``pclk`` edge after the rise, 40 ns later for
       an 80 ns pulse. The specification now derives the minimum this way. A simulation that cut a calibration read at 6
       points and 30 clock phases, with 60 and 80 ns pulses, and read ``TOLERANCE`` at once found the acknowledge low at
       most 21.9 ns after the request fell and every read correct.
     - ``test=reset_apb`` cuts background accesses and reads ``STATUS`` at the first possible edge, and
       ``test=reset_sweep`` steps the pulse across calibration accesses. The worst case needs a late metastable sample
       in the APB reset synchronizer, which no simulation shows, so it is covered by the count only.
   * - R15
     - A beat without ``in_sol`` at counter 0, or an ``in_sol`` beat at counter 1, leaves the counter on its own entry,
       so the line buffer's write and read would address one entry in one cycle, which the kit's macros leave undefined.
       The plan said that the ports never meet.
     - minor, plan text only
     - Not a fault of the design. The RTL skips the read in that cycle, and the beat that would use it is masked,
       because the unaligned beat made the line buffer invalid. The specification and the interface now state this rule.
       A simulation of both cases showed the read enable low in the cycle of each such write.
     - the line buffer wrapper's assertion that the ports never address one entry in a cycle, active in every run, and
       ``test=malformed`` (a line without ``in_sol`` after a complete line, and runs of one-beat lines)
   * - R16
     - The macro clock window applied the 5% derate to the data path only, while sign-off derates the clock paths below
       the branch point too. A macro 0.75 ns ahead at the slow corner, with 0.16 ns in its buffer and 0.91 ns in its
       capture rows' path, passed the -0.73 ns bound with a write hold slack of -0.03 ns.
     - minor, plan and flow figures
     - The bounds now take ``D`` from late arrivals, as the flow measures it, with the macro's path below the branch
       point as its buffer (``Lm``, now in the Liberty table) and the capture rows' path as ``1.05*Lm - D``. The window
       is -4.98 to -0.83 ns at the slow corner and -1.80 to -0.35 ns at the fast corner (was -5.00 to -0.73 and -1.81 to
       -0.31), in the specification and in the flow's measurement. The calibration macros of run 04d (-0.735 to
       -0.757 ns slow, -0.322 to -0.332 ns fast) would now fail. Sign-off still times every macro pin.
     - the flow's macro clock measurement of run 05 at both corners, not yet run with the new window, and the sign-off
       hold and setup checks at every macro pin
   * - R17
     - A calibration macro's 64 capture flip-flops (16.80 um wide) cannot stand in one row over read pins 11.24 um
       apart, and the plan gave no row count for the 20 um strips.
     - minor, plan text only
     - Not a fault of the design. The flow already places a calibration macro's capture row as two rows, even bits next
       to the pins and odd bits behind, and a line buffer's as one row (pins 22.5 um apart). Each strip holds three full
       rows beyond the 5 um halo, not the four of the finding. The specification now gives these counts.
     - the slice placement of run 05 (two rows per calibration macro, one per line buffer)
   * - R18
     - The plan gave a 50 um channel about 157 horizontal tracks a layer, which needs a 0.32 um pitch. At the kit's
       0.42 um pitch it has 119.
     - minor, plan text only
     - Corrected in the specification, with the demand at each channel end. In the detailed routing of run 05, 271 nets
       cross the west end of stack A on Metal3 and Metal5 (144 over the free middle) against 468 tracks (276), and 99 to
       178 nets cross the other ends.
     - the detailed routing of run 05, counted on its database. The routed sign-off of run 05 is not yet done.
   * - R19
     - The statement of work asks for a 4:1 outline. The die is 3,243.84 um by 831.60 um (3.90:1), and only the core is
       close to 4:1 (3.99:1).
     - minor
     - No change in release 1.0, whose outline was fixed at the RTL freeze. Release 1.1 reopens it: the die is
       3,281.28 um by 820.26 um (4.0003:1) within the same die area limit, three rows lower and 37.44 um wider, and the
       pin order and integration notes are written for it (fifth review).
     - the sign-off's goal ``die_aspect`` (3.995 to 4.005) in the limits, and the floorplan check of the outline's
       figures, run 10c
   * - R20
     - With ``ACCUM_EN`` written from 1 to 0 at ``E`` and the ``in_eof`` beat accepted between ``E - 7`` and ``E``, the
       division becomes pending but the beat's own residuals are not added, while the plan started the divider only once
       that beat had been accumulated. The plan also let a pending division's offsets become active at the next
       ``in_sof`` beat whatever the blanking.
     - minor, plan text only
     - Not a fault of the design. The accumulator signals the ``in_eof`` beat 13 cycles after its acceptance whether or
       not its residuals were added, and the divider starts then. The specification now says so, and the ``ACCUM_EN``
       row makes the swap subject to the vertical blanking rule, under which a division that has not finished when the
       ``in_sof`` beat reaches offset selection is cancelled and sets OFFSET_LATE.
     - ``test=registers`` (``ACCUM_EN`` writes of 0 with the ``in_eof`` beat accepted at ``E``, ``E + 1`` and around
       them). A cancellation by short blanking is run by ``test=offsets`` and ``test=registers``, but never together
       with an ``ACCUM_EN`` write.

Fourth review
-------------

These rows come from a review of the plan as changed in run 07 (the centre band over the inner ends of stacks A and C,
the stacks' copies of the counter, the gates of the beat state and the line count, and the link registers clocked at
the mean arrival), in which concrete cases were worked through the HFU specification alone. Each case was then checked
against the RTL and the placement.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The plan gives no enable for the stacks' clock gates. If each stack's copy of ``in_ready`` stood behind its own
       gate, enabled by the copy's acceptance or the core reset, the gate would stay shut after reset, and a beat
       offered during a calibration access would be counted by the copy alone.
     - minor, plan text only
     - Not a fault of the design. The copy of ``in_ready`` is clocked every cycle, and the gate of the other copies
       is enabled by the stack's acceptance or the core reset. The specification now states both.
     - every testbench run, with the simulation check of each copy against the shared counter, which fails on a copy
       whose alignment term is stuck at 1 (run 07)
   * - R22
     - The band's 40 um strips over stacks A and C lie on the wide slices of lanes 1 and 2, so less area is gained
       than the change assumes.
     - moderate
     - Confirmed: 166 slice flip-flops of lanes 1 and 2 (8,321 um2) stood in the strips in release 1.0, and the placer
       took the units at 91.3% of the band's free area. From release 1.1 the wide slices of lanes 1 and 2 end at the
       band's edges, so no slice register stands in the band and the units fill 66% of it.
     - the placement of run 07g and its slice report; for release 1.1 the placement and slice report of run 10c
   * - R23
     - The plan's enable of the line count's gate has no core reset, so the count would not be cleared by ``rst_n``
       and would stay unknown after power-up in a four-state simulation.
     - minor, plan text only
     - Not a fault of the design. The gate's enable includes the core reset, and the specification now says so.
     - ``make reset-x`` (no control output unknown after reset) and every testbench run
   * - R24
     - The link registers that drive macro address and read enable pins are moved to the mean clock arrival, while
       the macro clock window is measured against the capture rows only, so the address pins' hold could fall short
       within a passing window.
     - minor
     - No change. Clocking the address registers later moves their data further from the macro's earlier edge, which
       adds to the address pins' hold margin. The sign-off times hold at every macro pin at every corner.
     - the sign-off's hold check of run 07g at all corners
   * - R25
     - The specification's memory timing said that the staging registers stand up to 2 mm from their macros, while
       its floorplan put them in the stack channels, and the floorplan table left the calibration sequencer out.
     - minor, plan text only
     - The floorplan now says that the staging and read-select registers stand outside the channels, and the table
       names the sequencer.
     - no test or run

Fifth review
------------

These rows come from a review of the floorplan of release 1.1 (the 4:1 die, the wide slices of lanes 1 and 2 ending at
the centre band's edges, and each calibration stack's copies bounded to their stack), in which concrete cases were
worked through the statement of work and the changed floorplan section of the HFU specification alone, by reading
and arithmetic. Each case was then checked against the placement of run 10. The review found no fault in the die and
core figures, their grids, the margins, the stack heights and channel tracks, the fit of the wide and narrowed slices,
the capture rows, the room inside the stack bounds and the pin counts against the edges.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Four lane channels that each grow by 9.60 um add 38.40 um, more than the 37.44 um by which the core grows, so
       the stacks would have to shrink.
     - moderate, plan text only
     - Not a fault of the layout. Each channel is the free width's quarter rounded down to whole sites (247.20 um,
       against 237.60 um), and the rounding's remainder falls to the east end of lane 3's channel (0.53 um, against
       1.49 um). The specification now says so.
     - the macro placement of run 10c (``macros`` stage report)
   * - R27
     - The 54.77% utilization at the floorplan does not say over what area it is taken, and the die area limit was
       derived from 54% at the core with a margin added, so the two figures seem to disagree.
     - minor, plan text only
     - The specification now gives the basis: cell area of the scan-inserted netlist with buffers and ties, plus the
       macros, over the core area. The floorplan check holds the same figure at 54% or more, less a tolerance of 0.5.
     - ``make check-floorplan`` in CI, run 10c
   * - R28
     - The centre band's span between the stacks' ends was given as 1,158 um, the release 1.0 figure, and its fill of
       66% of the band's area was not comparable with the 100.14% of the free area at which run 07e failed.
     - moderate, plan text only
     - The specification now gives the band of release 1.1 (1,256.96 um by 420.36 um) and says that no slice register
       stands in it, so its area is all free and the units fill 66% of it.
     - the placement of run 10c
   * - R29
     - The bound of the stack copies is justified by a global-route slack that is still negative (-0.073 ns), and the
       longer path from the register file to stack C is not named.
     - moderate
     - The worst paths after the global-route repair are the accumulator's row sums in the centre band, not the paths
       to stack C (run 10b). The ECO on the routed wires must leave at least +0.014 ns at the slow corner, which it
       checks before it ends (``ECO_SETUP_TARGET``).
     - the routed timing, the ECO and the sign-off of run 10c
   * - R30
     - The top of the stack-copy bound was not given, and the text said that the staging registers do not fit beside
       the capture rows but are bounded to the channel's strips.
     - minor, plan text only
     - The bound ends at 388.56 um, the centre band's south edge, 41.38 um above stacks A and C. The specification now
       says that only a few copies fit in the strips and most stand above the stack and beside its ends.
     - the placement report of run 10c
   * - R31
     - The core of release 1.0 was called 4:1, but 3,223.68 um by 808.92 um is 3.985:1.
     - minor, plan text only
     - Corrected in the specification.
     - no test or run
   * - R32
     - The statement of work says that the macros block Metal1 to Metal4, the plan said Metal2 to Metal4.
     - minor, plan text only
     - The macros' views obstruct Metal1 to Metal4. The specification now says so. Signals are routed from Metal2, so
       the channel crossing rules do not change.
     - no test or run
   * - R33
     - "109 rows at 8 bits a row in every second row" reads as 109 register rows, which would span 217 rows.
     - minor, plan text only
     - Reworded: 55 register rows of 8 bits, one in every second row, spanning 109 rows.
     - no test or run

Sixth review
------------

These rows come from a review of two changes made after run 10c (the scan chains take the flip-flops of the stacks'
channels first, and the stack copies' write word and read-select registers are the 600 fF flip-flop), worked through
the statement of work and the sections Modes and Floorplan of the HFU specification alone. The review found no fault
in the chain balance, the chain ends near the west edge, the clock purity of the chains, the channel tracks and the
room for the wider flip-flops. A query of the legalized database after the resize stage counted the scan connections
between a channel and the rows above its stack: 100 in run 10c and 90 in run 10e, because global placement leaves
flip-flops over the macros, which legalizing then moves into the channel or above the stack. Counting every
flip-flop up to the middle of the upper macro as in the channel left 3 (the placement of run 10e with the chain
order of the last commit).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - With the channel flip-flops in the lower half of the southmost band, its upper half takes the lowest flip-flops
       of the four lane channels, and the chain hops from one lane channel to the next along a whole stack, 680 to
       800 um.
     - moderate
     - No change now. Such hops along the stack channels between lane channels were made in releases 1.0 and 10c as
       well, and none broke a limit at sign-off (runs 09b and 10c). Taking the north strips of the channels in one
       half and the south strips in the other would pass every stack through its channel in both directions, and is
       the next step if a sign-off shows a miss on such a hop. The sign-off of run 11b found none.
     - the antenna and electrical checks of run 11b's sign-off
   * - R35
     - Both strips of a channel fall in the same half, which is ordered by x, so the chain crosses the channel's free
       middle about every second hop (70 to 85 um each).
     - minor
     - No change. The free middle is kept free of cells, not of wires, and such hops were made in every earlier run.
     - the routing and electrical checks of run 11b's sign-off
   * - R36
     - Stack C's read-select registers are at least 1.9 mm from the register file, more than the stronger flip-flop's
       600 fF can drive.
     - moderate, plan text only
     - Not a fault of the layout. The repairs buffer every net over its limit, and the stronger flip-flop only keeps
       the register's own first segment within it. The specification says so now in the section Floorplan.
     - the electrical check of run 11b's sign-off
   * - R37
     - Stack A's read-select registers can stand within 250 um of the register file, so the reason given for the
       stronger flip-flop does not hold for them, and a blanket rule differs from the 500 um rule of the capture rows.
     - minor
     - No change. One rule for the 64 registers of each stack costs 30 um2 a stack, and the write word registers of
       stack A do have the long wires.
     - no test or run
   * - R38
     - The top of the stack copies' bound, 388.56 um, was given as if from the south core edge, while it is a die
       coordinate (377.22 um from the core edge). The text also left out when the chains are stitched and the rule
       that no chain ends on a synchronizer's first stage.
     - minor, plan text only
     - The specification now gives the bound in the die's coordinates, and says that the chains are stitched after
       global placement and that no chain ends on a synchronizer's first stage.
     - the floorplan check in CI (chains, clock purity) and the sign-off's crossing check

Seventh review
--------------

These rows come from a review of the channel stage added after run 11a (a buffer in the stack channel's pin strips
for a macro pin that ends the ECO over its limit with its driver outside the channel), worked through the statement
of work and the section Floorplan of the HFU specification alone. The review found no fault in setup and hold on the
address path, the rule that nothing moves an address inside a macro's hold window, scan, equivalence and the channel's
tracks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - The free site search starts from the loads' middle and does not ask which end of the stack the driver's wire
       comes round. In run 11b the buffer stands 360 um east of the address pins, so a driver above the stack's west
       half reaches it round the east end and the buffer drives 360 um back, more wire than before plus a buffer delay.
     - moderate
     - No change in release 1.1. The net met its limits and setup did not move (+0.064 ns before and after the stage,
       run 11b). Searching first between the pins and the stack end nearer the driver is the next step.
     - the electrical and slack checks of run 11b's sign-off. Open: the stage still buffers 11 pins in release 1.2
       (run 15a), whose drivers the repairs legalized above the stacks while the strips were full (run record 15),
       and 14 in release 1.3 (run 17a)
   * - R40
     - The antenna diodes of the old net stay on the driver's side. If they stood beside the macro pins, the driver's
       net would still have to reach them as well as the buffer.
     - minor
     - No change. In run 11b all 36 diodes of that net stand above the stack, beside the mend buffers (y = 363 to
       423 um), and the antenna check after the stage found no violation.
     - the antenna check of run 11b's sign-off
   * - R41
     - Nothing after the stage repairs the driver's longer net, and the stage judges only macro pins at the slow
       corner.
     - moderate, plan text only
     - The stage reports setup, hold and every pin's slew and capacitance at the slow corner on its own extraction,
       and the sign-off judges every pin and path at every corner on the final database. The specification now says
       so, and that the stage stops with an error when the strips have no free site.
     - the stage's report and run 11b's sign-off (slew, capacitance, setup and hold met)
   * - R42
     - The address registers are said to belong in the channel, but nothing binds them there, and in run 11 stack A's
       stand 53 to 88 um above CAL1.
     - moderate
     - Left open in release 1.1. Release 1.2 binds every register that drives a stack's address or control pins to
       its pin strips before the capture rows are placed, at the strip's end nearer the link's control pins (eighth
       and ninth reviews).
     - the slices stage of runs 13b and 13d, and the sign-off of release 1.2 (run 15a)
   * - R43
     - The stage does not leave out macro clock pins and macro outputs. A buffer on a macro clock pin would move the
       macro's clock against its capture row, and one after an output would stand between the macro and its capture
       register.
     - minor
     - No change in release 1.1, whose one buffered pin is an address input. Release 1.2 limits the stage to macro
       data and control inputs.
     - the channel stage of run 15a, release 1.2, whose 11 buffers drive address, write data and test inputs only
   * - R44
     - The plan text leaves out the buffer cell, the search, the legalizing, the rerouting and the figures after the
       stage.
     - plan text only
     - The specification now names the cell and the steps, and run record 11 gives the figures before and after.
     - run 11b
   * - R45
     - The text speaks of each macro's address register, while one net drives ``A_ADDR[1]`` of both CAL0 and CAL1.
     - plan text only
     - Synthesis merges the two address registers of a stack, since both macros are read at the same entry. The
       specification now says so.
     - the equivalence check of the sign-off

Eighth review
-------------

These rows come from a review of release 1.2's floorplan changes (the registers bound to the stack channels' pin strips,
the channel stage limited to data and control inputs, and the new spare cell clusters), worked through the statement
of work and the sections Floorplan and Spare cells of the HFU specification alone. The review found the die, core and
channel arithmetic, the strip room for the bound registers, the cluster totals and area, the tie-off polarity, the
channels' free middles and the narrower channel stage sound, and it built each named kind of change (an adder bit, a
compare bit, a select, a counter or state bit, a flag, a register-file bit and a drive fix) from one cluster. Its claim
that stack B is narrower than the span of its 32 read pins (697.5 um) is not a fault, because the line buffer macro is
702.8 um wide. The rows are covered by the stages of runs 12d and 13 and by the sign-off of release 1.2 from a
clean checkout (run 15a).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R46
     - A change that widens a lane stage by a bit takes a spare flip-flop from its slice's cluster, which stands in a
       row between two other registers up to 200 um from the stage's rows, so the slice report of the change fails.
     - serious
     - The specification now gives the rule for the change: a bit added from a spare keeps its spare name and stands
       in its slice's cluster, and the change's slice report lists such bits with their distance to their stage's
       rows, against a bound that the change's plan gives. No flip-flop is reserved in the stage rows.
     - no test or run (the next change)
   * - R47
     - No cluster stood above lane 3's channel, and one served the whole area above lane 0's, so the 300 um bound held
       only because no register stood in those corners.
     - moderate
     - Two logic clusters now stand above each outer lane channel, 48 clusters in all. A separate bound to the nearest
       logic cluster was not added, because the registers of stack B's channel reach drive clusters, whose flip-flop
       and four gates serve the changes made there.
     - the spares stage of runs 12d and 13 (largest distance 256.7 um and 257.7 um against 300 um), and
       ``spare-report`` of run 15a (259.3 um)
   * - R48
     - A used spare flip-flop clocked from the nearest leaf can sit behind an unrelated clock gate, or make that leaf's
       ninth load against the kit's limit of 8.
     - moderate
     - The specification now says that it is clocked from a leaf of the gate that clocks the registers it joins, or
       from an ungated leaf, and that a spare buffer takes part of a leaf's loads where it has 8.
     - no test or run (the next change's sign-off)
   * - R49
     - ``cal_enable_q`` drives the enables of all four calibration macros from outside both channels, the case that
       gave ``A_ADDR[1]`` its slew miss in run 11a.
     - moderate
     - No change. Synthesis merges the four equal registers, and one register a stack needs an RTL or synthesis change,
       which the freeze rule and this release's scope leave out. The channel stage buffers its pins if the ECO leaves
       them over a limit.
     - the electrical check of run 15a (passed)
   * - R50
     - The plan did not say whether utilization counts the spares, and the spares serve no function of this release.
     - moderate
     - The floorplan check measures the netlist's own cells, 54.77%, which sized the outline, and the specification
       gives 55.37% with the spares. The spares serve the metal-only change that follows this release, and the README
       counts them on a row of their own.
     - ``check-floorplan`` and ``measure`` of run 15a
   * - R51
     - A used spare flip-flop may stay off the scan chains, which breaks full scan.
     - minor
     - The specification now requires it to join the chain of its neighbours, with the scan flush run again.
     - no test or run (the next change)
   * - R52
     - The stated reason for leaving the spare flip-flops without dont_touch did not apply, since their clock is on a
       tie net, and timing sees them as unclocked.
     - minor
     - Every spare is dont_touch now. The clock tree stage gave the same figures with the spare flip-flops dont_touch
       on run 12a's placed database. The specification says that timing sees them as unclocked registers with constant
       inputs, that no exception names them and that the placement gate counts their clock pins apart.
     - ``check-place`` and the sign-off's ``constrained`` check of run 15a
   * - R53
     - The cell list of a logic cluster named 16 cells for the 17 counted, and the tie count did not follow from 8
       inputs a tie.
     - plan text only
     - The specification lists each cluster's cells in a table, and gives the tie cells as grouped in row order, 7 in a
       logic cluster and 3 in a drive cluster.
     - ``spare-report`` of run 15a
   * - R54
     - The binding paragraph said that every register driving macro inputs stands in the strips, and then named
       exceptions.
     - plan text only
     - The paragraph now names the bound registers, and a second paragraph the three kinds that are not bound, with
       their reasons.
     - the slices stage of runs 12d and 13


Ninth review
------------

These rows come from a review of one more floorplan change of release 1.2, worked through the statement of work and
the specification's section Floorplan alone: the registers that drive the macros' address and control pins now stand
at the end of their pin strips nearer the link's control pins, no longer at their pins' middle (run 13). The review
found the choice of end for stacks A and C, the room in the strips, the nets that cross the channel ends, the spare
cell distances, the scan bands and the registers left unbound sound. The run that covers the rows is run 13.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R55
     - A bound register now drives up to 507 um of strip to its pins, and its net runs on to the other macro of the
       stack. If an address pin ended the ECO over its 0.60 ns slew limit, as ``A_ADDR[1]`` did at 0.86 ns in run 11a,
       the channel stage would not take it, because the driver stands inside the channel.
     - moderate
     - No change to the plan. The ECO's mend rounds take every pin over its slew or capacitance limit wherever its
       driver stands, and the sign-off judges every pin at every corner. The run record gives the address pins'
       slew after the ECO.
     - the electrical check of run 15a, release 1.2 (passed, after the channel stage took an address pin of stack A,
       whose repair buffer stood above the stack)
   * - R56
     - Stack B's end is chosen on a 49 um difference in the distance to ``in_valid``, so a register whose pins lie
       east of the stack's middle stands at the end farther from them.
     - minor
     - No change. Stack B's bound registers stand at most 325 um from their pins' middle (run 13b), and the 507 um
       register is in stack C, whose west end is 794 um nearer ``in_valid`` than its east end.
     - the slices stage of run 13
   * - R57
     - The moved registers are clocked from the tap of their own eighth of the strip, while their stack's capture
       gate hangs on the next eighth's tap (stacks A and C) or the clocks part at the root (stack B). With 5% derate
       on the clock paths that are no longer shared, the hold margin at the address and enable pins shrinks by about
       0.1 ns for each nanosecond of such path.
     - minor
     - No change. The macros are clocked ahead of these registers (section Memory timing), so their address and
       enable pins have hold margin to spare, and hold is judged at every corner on the routed database.
     - the slack check of run 15a at the fast corner (hold +0.049 ns)
   * - R58
     - ``cal_enable_q``, one register for all four calibration macros, drives pins about 1,970 um apart, so one branch
       of its net comes round a stack's end as in R42, and its hold parts at the root.
     - minor
     - No change under the RTL freeze: a register for each stack would change the netlist, which release 1.2 keeps.
       The repairs buffer the net, and the sign-off judges its slew and hold.
     - the electrical and slack checks of run 15a (passed)

Tenth review
------------

These rows come from a review of the change that run 14 made to the stack channels, worked through the statement of
work and the specification's section Floorplan alone: from the ECO on, the two rows of a channel's middle next to each
pin strip take the ECO's and the channel stage's new cells, the ECO's mend rounds leave to the channel stage the macro
inputs whose drivers stand outside the channel, and the channel stage also repairs the antennas that the ECO left. The
review found the routing room over the channel sound: the nets that cross a channel's end (at most 271 at the west end
of stack A) stay within the tracks left over the free middle, and the stage's nets already came round the stack's end.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R59
     - The channel buffer stands at its loads, so the long wire round the stack's end stays on the driver, and the
       buffer's input sees the slew that the macro pin saw (0.86 ns in run 11a).
     - moderate
     - No change. The buffer's input has the cell library's limit of 2.5 ns, not the macro's 0.60 ns, and the stage
       reports every pin over its limit on its own extraction before the sign-off judges them.
     - the channel stage of run 14c
   * - R60
     - ``cal_enable_q`` drives pins in the channels of stacks A and C, 1,177 um apart, so a channel buffer in either
       leaves the other branch on the driver.
     - moderate
     - No change under the RTL freeze, as in R58. The net is buffered by the repairs, and the sign-off judges it.
     - as R58
   * - R61
     - The text said that the stage routes the changed nets and then repairs antennas, with no placing or routing of
       the diodes after the repair.
     - plan text only
     - The specification now says that each antenna repair places its diodes and is followed by a detailed route, as
       the stage does.
     - the channel stage of run 14c
   * - R62
     - The opened rows were given as a width rather than on the row grid, and the free middle's figure did not follow
       from the rows.
     - plan text only
     - The specification now gives the rows (17.42 to 24.98 um from the macro's edge) and the 13 rows left free.
     - the ECO of run 14d
   * - R63
     - The stages take only pins over their limits at the slow corner, so a pin over its limit only at the fast corner
       would be left.
     - moderate
     - The ECO and the channel stage now judge both corners. The case occurred: the macros' slew limit is 0.38 ns at
       the fast corner against 0.60 ns at the slow one, and run 14c's sign-off found ``A_DIN[25]`` of CAL2 and CAL3 at
       0.3856 and 0.3849 ns at the fast corner.
     - the sign-off's electrical check of run 14c (failed), then of runs 14d and 15a (passed)
   * - R64
     - The pins left to the channel stage are chosen afresh in each round, so a mend buffer legalized outside the
       channel would turn a pin into one left to the stage.
     - plan text only
     - No change. Such a pin is then buffered by the channel stage, and the ECO moves only the cells that it adds or
       resizes.
     - the ECO of run 14d
