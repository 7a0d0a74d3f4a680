HFU specification
=================

The height fusion unit (HFU) turns wrapped fringe phases from two projectors into one calibrated height per pixel.
It takes four pixels per cycle from the phase-extraction block on its north edge and hands fused heights to the
height-map packer on its south edge, exactly 12 core cycles later. It is a flat hard macro in IHP SG13G2 with six
SRAM macros, clocked at 137 MHz (7.30 ns) at the slow corner (1.08 V, 125 C).

This document is the plan of the block: function, arithmetic, pipeline, memories, region offsets, clocks and resets,
modes, floorplan and clocking. What is seen at each port and register is given in the interface description
(HFU interface). The testbench and the reference model are written from these two documents.

Sizing
------

The parameter ``LANES`` sets the pixels per beat. It is 4, which gives the required four pixels per cycle and one
1,024-pixel line every 256 cycles. The RTL also builds with ``LANES`` = 2 (half the line rate), which the statement
of work allows if the area demands it. Lane ``l`` of a port vector of field width ``W`` occupies bits
``[l*W +: W]``. A beat is ``LANES`` adjacent columns, and a line is 1,024 columns, so ``1024/LANES`` beats.

Function
--------

Data flow
~~~~~~~~~

For each pixel and projector the link carries three wrapped phases (coarse and mid 8 bits, fine 12 bits, unsigned
fractions of a period), an 8-bit modulation value and a saturation flag, plus a laser-line height (signed 16 bits,
1 um LSB) with a valid bit. For each accepted beat the HFU:

#. reads the coarse phase that the previous line stored for the same column (line buffer), and stores the new one;
#. reads the column's calibration word for each projector;
#. resolves the fringe order coarse to mid to fine, giving an 18-bit absolute phase per projector;
#. turns the phase into a height with the column's reference and gain, and adds the active region offset;
#. masks shadowed and saturated pixels and fuses the two projectors;
#. forms the laser residual of each projector and adds it to the region sums for the offset of the next frame.

Arithmetic
~~~~~~~~~~

A coarse period holds 8 mid periods and a mid period holds 8 fine periods. Order arithmetic is modulo its field, so
carries out of the top bit are dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Definition
   * - mid order
     - ``km = ((8*c - m + 128) >> 8) mod 8``, absolute mid phase ``Pm = km*256 + m`` (11 bits)
   * - fine order
     - ``kf = (((128*Pm - f + 2048) >> 12) + bias) mod 64``, absolute phase ``P = kf*4096 + f`` (18 bits)
   * - difference
     - ``d = (P - ref) mod 2^18``, read as a signed 18-bit value (-131,072 to 131,071)
   * - height
     - ``h = sat16((d*gain + (d >= 0 ? 512 : 511)) >>> 10)``; ``hsat`` is set when the saturation clips
   * - offset
     - ``h' = sat16(h + o)``, where ``o`` is the active offset of the projector and region (0 when ``OFFSET_EN`` is 0)
   * - mask
     - a projector is valid when the beat is aligned, the line buffer is valid (see Line and frame structure),
       ``sat`` is 0 and ``mod >= THRESHOLD``
   * - fusion
     - both valid: ``(h0' + h1' + 1) >>> 1`` on a 17-bit sum, conflict when ``|h0' - h1'| > TOLERANCE``;
       one valid: its ``h'``; none: 0. ``out_used`` gives the valid bits
   * - residual
     - ``r = laser - h`` (17 bits, before the offset), accumulated when ``in_laser_valid``, the projector is valid,
       ``hsat`` is 0, the beat is in an open frame of at most 4,096 lines and ``ACCUM_EN`` is 1
   * - new offset
     - ``sat16(round(sum / count))``, ties away from zero, per projector and region; a region with count 0 keeps
       its offset

The difference is taken modulo the phase field because the phase is circular. A surface one fine count below the
reference of a column (``P`` = 262,143, ``ref`` = 0) gives ``d`` = -1 and a height of about -1 um, not +32,767 um.
The usable range is therefore half a coarse period on either side of the reference.

The rounding constant of 511 for negative ``d`` makes the arithmetic shift round ties away from zero
(``d*gain`` = -512 gives -1). The gain is unsigned with 10 fraction bits, so 1024 is a gain of 1.0.

The calibration word of one column and projector is 32 bits: reference phase ``[17:0]``, gain ``[29:18]``,
order bias ``[31:30]`` (signed, in fine periods).

Line and frame structure
~~~~~~~~~~~~~~~~~~~~~~~~

``in_sol`` marks the first beat of a line, ``in_sof`` the first beat of a frame and ``in_eof`` its last beat. The
column of a beat comes from a counter of the next expected beat, which is checked against the markers:

- a beat is aligned when it carries ``in_sol`` and the counter is 0, or carries no ``in_sol`` while the counter is
  synchronized and not 0;
- a beat with ``in_sol`` synchronizes the counter and restarts it (the next expected beat is 1);
- an unaligned beat without ``in_sol`` drops the synchronization, and the counter then waits at 0 for the next
  ``in_sol``;
- after a core reset nothing is aligned until the first ``in_sol``.

An unaligned beat leaves with ``out_used`` = 0, adds no residual and sets ``STATUS.UNALIGNED``. It still writes its
coarse phases into the line buffer at the counter's entry, so it also marks the line buffer invalid.

The line buffer counts as valid after one aligned, complete line (every beat from column 0 to the last one aligned).
It becomes invalid after an unaligned beat and after every ``in_eof`` beat. The first line of every frame is
therefore masked: its coarse phases would otherwise come from an object line of the previous frame. A line whose
``in_eof`` beat is not its last beat still makes the buffer valid if it runs on, aligned, to its last beat.

A frame is open from an ``in_sof`` beat to the next ``in_eof`` beat, both included. Lines are counted at ``in_sol``
beats of an open frame. A frame that reaches line 4,097 stops accumulating from that line on, sets
``STATUS.FRAME_LONG``, and computes no new offsets. An ``in_sof`` inside an open frame restarts the frame, and an
``in_eof`` outside one is ignored; both set ``STATUS.MARKER``.

Region offset
~~~~~~~~~~~~~

The residual is summed per projector over sixteen 64-column regions. Every beat falls into one region, because a
region is a whole number of beats. The accumulator holds 32 pairs of a 36-bit signed sum and a 19-bit count. A frame
of 4,096 lines gives at most 262,144 residuals of at most 65,535 in magnitude per region, which needs 35 bits of
magnitude and 19 bits of count. The pairs are cleared when the ``in_sof`` beat reaches the accumulator.

When the ``in_eof`` beat of an open frame of at most 4,096 lines is accepted while ``ACCUM_EN`` is 1, a division becomes
pending. When that beat has passed the accumulator, 13 cycles after its acceptance, one serial restoring divider
computes the 32 new offsets, one quotient bit a cycle, into a shadow set. It starts whether or not the beat's own
residuals were added. The quotient magnitude is at most 65,536 (17 bits) after rounding, so each division takes 17 bit
steps plus its load and store. All 32 are finished within 700 cycles of the acceptance of the ``in_eof`` beat.

The shadow set becomes active when the next ``in_sof`` beat reaches offset selection (stage U2), and that beat already
uses it. If the division is still pending then, it is cancelled, the old offsets stay active for the whole frame, and
``STATUS.OFFSET_LATE`` is set. An ``in_sof`` beat decides only on the division of an ``in_eof`` beat accepted before
it. The division of its own frame's ``in_eof`` beat, even on the same beat or a few cycles later, stays pending for
the next ``in_sof`` beat. This is why the vertical blanking has a minimum:

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
   * - ``in_eof`` accepted to accumulated
     - 13
   * - 32 divisions, with the read of each pair
     - 613
   * - ``in_eof`` accepted to shadow set ready
     - 626, at most 700
   * - ``in_sof`` accepted to offset selection
     - 4
   * - minimum vertical blanking (``in_eof`` accepted to next ``in_sof`` accepted)
     - 768

With at least 768 cycles of vertical blanking the new offsets always apply to the next frame. With less than 16 they
never do. Offsets are 0 after a core reset, and ``CTRL.OFFSET_CLEAR`` sets both sets to 0.

Pipeline
--------

The latency ``LAT`` is 12 cycles, counted from the clock edge that samples a beat at the north pins to the edge at
which the packer samples its result at the south pins. It never changes, because the phase block delays its
grayscale stream by the same count. There are 12 register ranks from the input registers to the output registers.

Each stage should hold at most 5.0 ns of logic after synthesis. The period of 7.30 ns loses 0.22 ns to uncertainty,
about 0.37 ns to the 5% derate, and about 0.6 ns to the clock-to-output and setup of a scan flip-flop at the slow
corner, which leaves 6.1 ns. The rest is kept for wires along the 3 mm strip.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work
   * - 0
     - IN
     - input registers under the north pins; the memories are clocked with this beat's entry
   * - 1
     - RD
     - line buffer and calibration words registered at the macro pins; coarse phases written to the line buffer
   * - 2
     - XF
     - memory words registered again in the lane
   * - 3
     - U1
     - mid order and ``Pm``; projector masks
   * - 4
     - U2
     - fine order with bias, ``P``; region offset selected at the centre
   * - 5
     - H1
     - ``d = (P - ref) mod 2^18``
   * - 6
     - H2
     - gain multiply reduced to carry-save, rounding constant for the sign of ``d`` folded in
   * - 7
     - H3
     - final add, rounding and 16-bit saturation
   * - 8
     - H4
     - region offset added, residual formed
   * - 9
     - F1
     - sum and difference of the two projectors
   * - 10
     - F2
     - mean, conflict and selection
   * - 11
     - OUT
     - output registers at the south pins; the packer samples them at edge 12

XF is the stage that can move along the long wires from the macros to the lanes. The residual leaves H4 for the region
accumulator over two gather stages. The 36-bit sum is added in three 12-bit parts at edges 11, 12 and 13, because a
full add behind the 16-way row selection does not fit one period. The offsets selected at U2 reach the lanes over two
broadcast stages, the last of which is a register copy in each lane. ``THRESHOLD`` and ``TOLERANCE`` are also copied
into a register in each lane. Synthesis keeps these copies, and each lane's own valid bits, with a keep attribute on
every lane register, because flat synthesis would otherwise merge the four equal copies into one register that drives
all lanes across the strip. The staging registers of the two calibration stacks (see Memories) are kept the same way.

Memories
--------

All six macros sit behind wrappers (``hfu_lb_ram``, ``hfu_cal_ram``) that tie the BIST pins off and ``A_DLY`` and
``B_DLY`` to 1, and that hold the RD capture registers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Addressing
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 (LB0, LB1)
     - coarse line buffer of projector 0 and 1, 8 bits per column
     - entry = column >> 2, byte = column mod 4
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4 (CAL0 to CAL3)
     - calibration of 256 columns each, projector 0 in ``[31:0]``, projector 1 in ``[63:32]``
     - macro = column mod 4, entry = column >> 2

Both memories are clocked on the acceptance edge with the entry of the next expected beat, taken from the counter before
that edge. The word for a beat is at the macro output during the next cycle and is registered at the pins on the edge
after. Port A of each line buffer writes the beat's coarse phases one cycle after acceptance. Port B reads in every
cycle except one in which it would address the entry that port A writes, because the kit's two-port macros do not handle
that conflict. Among aligned beats this never happens at ``LANES`` = 4, since the write of an entry trails its read by
one cycle and the next read of that entry is a line later. It happens only when an unaligned beat leaves the counter on
the entry that the beat writes (a beat without ``in_sol`` at counter 0, or an ``in_sol`` beat at counter 1). That beat
has made the line buffer invalid, so the beat that would have used the skipped read is masked in any case.

Each calibration stack keeps its own copy of the counter, of its plus-one register, of the synchronization flag and of
``in_ready``, and finds the entry for its address registers from them and from ``in_valid`` and ``in_sol`` alone. A
simulation check compares each copy's entry with the shared counter's at every edge. The counter and the line and
frame state are clocked through a clock gate whose enable is the acceptance or the core reset. Each stack's copy of
the counter, its plus-one register and its flag are clocked through a gate of its own, enabled by the stack's own
acceptance (``in_valid`` and its copy of ``in_ready``) or the core reset, while the copy of ``in_ready`` is clocked
every cycle as the shared one is. The line count has a gate of its own too, enabled by the core reset or an accepted
``in_sof`` beat or line step, and loads either its restart value or its own increment. A frame that has been marked
long takes no further line step until its next ``in_sof``, so the count stops at 4,097.

The calibration macros are read by the pipeline every cycle. An APB access uses the port in a cycle in which
``in_ready`` is low, with the bit mask selecting the projector half for a write. No beat is accepted at that edge, so
the pipeline loses no read.

The register file hands a calibration access to a sequencer in ``hfu_beat_ctrl``, which steps through STAGE, ACCESS,
CAPTURE, SELECT and DONE, one core cycle each. Macros 0 and 1 form calibration stack 0 and macros 2 and 3 stack 1, and
each stack has its own staging registers. The start register of each stack takes a one-cycle pulse that the sequencer
makes as it leaves IDLE, so it is 1 only in the STAGE cycle, and reset clears it synchronously. Start is not taken from
the held request, which stays unchanged from its copy until the access is done. The other staging registers are loaded
in every cycle from that request: write for this stack, the macro within the stack, the projector, the entry
(column >> 2) and the 32-bit write word. The staged write word and projector drive the data and bit-mask pins of the
stack's two macros directly. Only at the end of the STAGE cycle do the address and write-enable registers of each macro
take the staged entry and write enable. At every other edge they take the pipeline's next read entry and a write enable
of 0, so the macro is accessed once, at the end of the ACCESS cycle, the only cycle with ``in_ready`` low. The capture
row takes the read word at the end of the CAPTURE cycle. In the SELECT cycle each stack registers the 32 bits of the
addressed macro and projector half in a read register behind its own clock gate, and the register file's read
multiplexer then chooses between the two stack registers. The acknowledge of a calibration access therefore rises six
core cycles after the register file's ACCESS cycle ends (HFU interface, Access timing).

The staging and select cycles keep every path of the access within one part of the strip. In the routed sign-off of
run 04d the start of an access fanned out from the register file at the west edge to the address and write-enable
registers of all four calibration macros in one cycle (setup missed by 1.515 ns), and the read multiplexer gathered
256 capture-row bits of four macros spread over 3 mm in one cycle (missed by 1.111 ns).

The macros' clock-to-output takes most of the period (see Memory timing), so their outputs feed registers and nothing
else. Registers that drive macro pins have no reset. Enables are cleared synchronously, so a reset can never move an
address or an enable inside a macro's hold window.

At ``LANES`` = 2 a line buffer word holds two beats, so the coarse phases of the even beat are held and the whole word
is written one cycle after the odd beat. The calibration macro is then ``2*(column mod 2) + ((column >> 1) mod 2)``, so
that each lane reads only the two macros of one stack.

Memory timing
~~~~~~~~~~~~~

The macros are clocked ahead of their capture rows. The offset ``D`` is the late arrival at the macro clock pin less the
mean late arrival at its capture rows, as the flow measures it, and the setup and hold of two paths bound it. The read
path runs from the macro clock pin through the access time to a capture register, and the write path from the address,
data, mask and enable registers to the macro pins. The bounds take these registers as clocked with the capture rows, and
leave out the wires, which are short beside the pins. Each bound uses the clock uncertainty of the constraints (0.22 ns
for setup, 0.05 ns for hold) and their 5% derate, which sign-off applies to the data path and also to the clock paths
below the point where the two clocks part. The macro's clock leaves the tree two buffer levels above the clock gate of
its capture rows, and below that point the macro's path is only its clock buffer, of nominal delay ``Lm``. The capture
rows' path there has a late delay of ``1.05*Lm - D``, and its early delay is 0.95/1.05 of that. For the write hold, for
example, the early launch clock ``0.905*(1.05*Lm - D)`` plus ``0.95*tq`` must cover the late macro clock ``1.05*Lm``,
``hm`` and 0.05 ns. A register that is clocked earlier than the capture rows, such as a lane register that drives a line
buffer's data pins, takes the difference from its hold margin, and hold repair has to make it good on the routed wires.

The figures are read from the Liberty files of the kit at a macro clock slew of 0.06 ns (slow) and 0.03 ns (fast), a
register clock slew of 0.10 and 0.05 ns, a data slew of 0.08 and 0.04 ns and a load of 5 fF, with the worst of the
rising and falling tables. The macro clock buffer is taken at an input slew of 0.10 to 0.17 ns (slow) and 0.05 to
0.10 ns (fast), driving one or two macro clock pins (4 to 8 fF):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (ns)
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -55 C (macros), -40 C (cells)
   * - access time ``ta``, clock to ``A_DOUT``/``B_DOUT`` (1P 256x64, 2P 256x32)
     - 5.08 to 5.29
     - 1.86 to 1.92
   * - macro setup ``sm``, worst pin (``A_MEN``)
     - 0.47
     - 0.21
   * - macro hold ``hm``, worst pin (``A_DIN``, ``A_BM``)
     - 1.00
     - 0.39
   * - sg13g2_sdfrbpq_1 clock to ``Q`` ``tq``
     - 0.34 to 0.35
     - 0.14
   * - sg13g2_sdfrbpq_1 setup ``sf`` and hold ``hf``
     - 0.34 and -0.23
     - 0.13 and -0.09
   * - macro clock buffer sg13g2_buf_8, rising ``A`` to ``X``, ``Lm``
     - 0.13 to 0.17
     - 0.05 to 0.07

The bounds use the larger ``Lm`` and are rounded towards the inside of the window:

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Path
     - Bound on ``D``
     - Slow
     - Fast
   * - read, setup
     - ``D <= 1.105*(7.30 - 1.05*ta - sf - 0.22 - 0.10*Lm)``
     - +1.29
     - +5.44
   * - read, hold
     - ``D >= hf + 0.05 - 0.95*ta + 0.10*Lm``
     - -4.98
     - -1.80
   * - write, setup
     - ``D >= 1.05*tq + sm + 0.22 - 7.30 + 0.10*Lm``
     - -6.22
     - -6.71
   * - write, hold
     - ``D <= 1.105*(0.95*tq - hm - 0.05 - 0.10*Lm)``
     - -0.83
     - -0.35

The macro hold sets the later end, because the kit's macros hold their address and data inputs for up to 1 ns after the
clock. A macro clock pin therefore arrives between 4.98 ns and 0.83 ns before the mean of its capture rows at the slow
corner, and between 1.80 ns and 0.35 ns before it at the fast corner. Most of the 0.10 ns and 0.04 ns by which the clock
derate moves the later end comes from the capture rows' own path below the branch point, about 1 ns long at the slow
corner. Balancing the macro clock with its capture rows would break the write hold at both corners. The routed sign-off
times every macro pin with the same derates, and the window is the flow's check that the macro clocks were built as
planned.

The staging registers of the calibration stacks, which drive the data and mask pins, hang on the ungated tree and
stand up to 2 mm from their macros. On the routed wires their hold at those pins took delay cells of 2.5 ns at the
slow corner, whose setup then failed (runs 06g and 06i). They copy the register file's held request, which stays put
from before an access until its end, so they keep their value at every edge where a macro writes. The beat control
checks this at every write in simulation, and the constraints of both modes take the hold check off those paths. The
address and enable pins keep their hold check.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk``
     - 7.30 ns
     - 40 ns
     - pipeline, memories, accumulator, divider, register file
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB front end only, asynchronous to ``clk``

An APB access crosses to the core as a four-phase request and acknowledge through two-flop synchronizers
(``hfu_sync``). Address, data and direction are held stable in registers while the request is high, and the core
copies them when it first sees the request. The core's read data and error are held while the acknowledge is high.
The held registers on both sides have no reset. The front end starts a request only when the synchronized
acknowledge is low.

Both resets are active low and asserted asynchronously at the pins. Each is caught by a flip-flop that it clears
asynchronously, followed by two plain flip-flops, and every register of the domain uses the result as a synchronous
reset. The assertion is therefore timed like any other path, and no register that drives a macro pin can see its input
move near a clock edge. The core enters reset at the second or third ``clk`` edge after ``rst_n`` falls, and its
registers are cleared at the next edge. It leaves reset at the third or fourth edge after ``rst_n`` rises, because the
catcher first has to take a 1 (at the first edge, or the second if the rise violates its recovery time). In scan mode
(``scan_mode`` = 1) the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - clears the pipeline (beats in flight are lost), the counter, line and frame state, accumulator, divider,
       offsets, configuration and status registers and the frame count. ``in_ready`` is low. A pclk-domain flag is
       set through its own catcher and two ``pclk`` flip-flops, and while it is set every APB access ends at once with
       ``apb_slverr``. After the reset the core ignores a request until it has seen the request low.
   * - ``presetn``
     - clears the APB front end only. ``apb_ready`` is low while it is in reset. An access that the core has already
       copied is completed by the core. If the core has seen the request fall by then, it raises no acknowledge,
       and otherwise it drops the acknowledge when it sees the request low.

The calibration memories keep their contents through either reset. A calibration write under way when a reset
asserts is either done or not done, and no other word changes.

Each reset must be held low for at least 80 ns (four ``pclk`` periods). The figure follows from the APB reset. It clears
the request of an access that the core may already have copied, and the front end must not take the old acknowledge as
the answer to its next request. The core raises no acknowledge for a request that it has seen fall, and drops a raised
one within three ``clk`` periods of the fall, so the old acknowledge is low 22.3 ns after the request falls (three
periods and the clock-to-output of its register). The front end raises its first request after the reset at the fourth
or fifth ``pclk`` edge after ``presetn`` rises, and only if the acknowledge that its synchronizer sampled two edges
earlier was low:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - request cleared by the front end's reset
     - fourth ``pclk`` edge after ``presetn`` falls
   * - acknowledge sampled for the first new request
     - second ``pclk`` edge after ``presetn`` rises
   * - time between the two for a pulse of four ``pclk`` periods
     - two ``pclk`` periods, 40 ns
   * - request low to acknowledge low
     - 22.3 ns

A pulse of four ``pclk`` periods leaves 17.7 ns for the wires and the synchronizer's setup time. A pulse of three
periods would leave 20 ns against the 22.3 ns, so four is the minimum. ``rst_n`` has the same minimum, which gives the
core reset at least ten ``clk`` edges.

The catchers make a shorter pulse visible in both domains. Its outcome is not specified beyond
two rules: no access hangs, and an access whose request rises after ``rst_n`` has been low for three ``clk`` cycles
never takes effect, because the core acts on a request only after it has seen the request low since its reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on both clocks

The design has full scan and clock gating. Clock gates (``hfu_clock_gate`` on sg13g2_slgcp_1) cover each pipeline
stage group of each lane, each accumulator row, the divider, the register file, the counter's beat state and each
stack's copy of it, and the line count, with ``scan_en`` as their test enable, so shift clocks every flip-flop. There
are nine chains: eight on ``clk`` and one on ``pclk``. No chain mixes clocks, so no lockup latch is needed.

The chains are stitched by location after global placement, before the timing repairs. Each clock's flip-flops are
split into bands of equal count from south to north, and each chain runs east along the upper half of its band and
back west along the lower half, so that both its ends lie near the west edge. The flip-flops in a stack's channel
count as lying below all others, so a chain joins them to each other and to the lane channels beside the stack's ends,
and few scan connections go round a stack between its channel and the rows above it. Since global placement can leave
a flip-flop over a macro, which legalizing moves to the nearer side, the channel counts up to the middle of the upper
macro. Such connections broke the antenna rule twice and a capacitance limit once in run 10c, where they numbered
100, and with this order 3 are left (run 11). No chain ends on the
first stage of a synchronizer, whose output would then also drive the ``scan_out`` port, so the chain's last other
flip-flop is moved to its end instead.

Floorplan
---------

The die is a 4:1 rectangle of 3,281.28 um by 820.26 um (2,691,503 um2, 4.0003:1), with its long edges facing the
phase-extraction block and the packer. Its area stays within the 2,697,600 um2 that the RTL freeze gave: the cell
area of the scan-inserted netlist plus the 565,254 um2 of the six macros, divided by 0.54 (run 04). The core is
3,261.12 um by 797.58 um, which is 6,794 sites of 0.48 um by 211 rows of 3.78 um. The margin between die and core is
10.08 um at the west and east edges and 11.34 um (three rows) at the north and south edges, so that the pins and
their access stay clear of the rows. Utilization at the floorplan is 54.77%, which is the cell area of the
scan-inserted netlist, buffers and ties included, plus the macros, over the core area (run 10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - die
     - 3,243.84 x 831.60 um, 3.90:1
     - 3,281.28 x 820.26 um, 4.0003:1
   * - core
     - 3,223.68 x 808.92 um, 214 rows
     - 3,261.12 x 797.58 um, 211 rows
   * - lane channel width
     - 237.60 um
     - 247.20 um
   * - stack channel height
     - 98.28 um
     - 98.28 um
   * - band above stacks A and C, and above stack B
     - 468.08 um, 431.70 um
     - 456.74 um, 420.36 um
   * - utilization at the floorplan
     - 54.63%
     - 54.77%

Release 1.0 kept a core of 3.985:1 inside the margin, which made the die 3.90:1. Release 1.1 is three rows lower and
37.44 um wider. The three rows are taken from the band above the stacks, because everything below it is set by the
macros. The stacks stand flush with the south core edge, and each is two macros high with the stack channel between
them, whose height is set by the wires that cross it (below). The band keeps room for the wide slices. Lane 0's
projector slices hold 55 register rows of 8 bits, one in every second row, so they span 109 rows (412 um) of the
456.74 um above stacks A and C. The extra width goes to the four lane channels, which hold the narrow stages. Each
channel is the free width's quarter rounded down to whole sites, 247.20 um against 237.60 um, and the sites that the
rounding leaves (0.53 um, against 1.49 um) fall to the east end of lane 3's channel. The figures are fixed in the
flow.

The macros are placed R0 and MX only, in three stacks flush with the south core edge. Each stack holds two macros whose
pin edges face a shared channel of about 100 um, where the capture rows and the registers that drive the macros'
address and control inputs stand. A calibration stack's counter copy and read-select register were planned there too, but do not fit beside
them, so they stand at the stack (below). The channel carries the 128 read bits
of two calibration macros, the address, data and mask buses driven from the staging registers, and the capture rows.
Signals cross it horizontally on Metal3 and Metal5, at a pitch of 0.42 um. A channel of 49.14 um, with 117 tracks a
layer, overflowed at the first trial placement (run 02), so the channel is twice as high. At 98.28 um on the row grid it
has 234 tracks a layer, 138 of them over its free middle. In the detailed routing of run 05 the nets that cross a
channel end on these two layers number 271 at the west end of stack A (144 of them over the middle) and 162 at its east
end, 178 and 135 at stack B, and 144 and 99 at stack C, against 468 tracks (276 over the middle). Up to the ECO, cells
are placed in a channel only in the 20 um strips along its two pin edges, which hold three full rows each beyond the
macros' 5 um halo. Its middle is kept free of cells, because the macros block Metal1 to Metal4, so any other logic
placed there has its nets leave the channel round the stack's end (run 04d).

By the ECO the strips are full, with the capture rows, the bound registers, the strip clusters of spare cells, tie
cells and the clock buffers that the tree moves in. The ECO's buffers and antenna diodes for macro pins were then
legalized above the stack, where they could not serve (run 14). The ECO and the channel stage therefore open the two
rows of the middle next to each strip to the cells that they add or resize, and they legalize only those. In a
calibration channel these rows lie from 17.42 to 24.98 um above the lower macro and below the upper one. The rest of
the middle, 13 rows (49.14 um), stays free of cells.

A read register whose planned wire to its lane is longer than 500 um is placed as the stronger flip-flop
(``sg13g2_sdfrbpq_2``, 600 fF against 300 fF), with room for it in its row.

.. list-table::
   :header-rows: 1

   * - West to east
     - Contents
   * - lane 0 channel
     - lane 0 narrow stages, APB front end and register file near the west edge
   * - stack A
     - CAL1 (R0) over CAL0 (MX), with the wide stages of lanes 0 and 1 above it
   * - lane 1 channel
     - lane 1 narrow stages, its upper part shared with the centre
   * - stack B
     - LB1 (R0) over LB0 (MX), with the column counter, calibration sequencer, accumulator, divider and offsets
       above it
   * - lane 2 channel
     - lane 2 narrow stages, its upper part shared with the centre
   * - stack C
     - CAL3 (R0) over CAL2 (MX), with the wide stages of lanes 2 and 3 above it
   * - lane 3 channel
     - lane 3 narrow stages

The column counter, the calibration sequencer, the accumulator, the divider and the offsets stand in the centre band,
which reaches above the stacks from 40 um west of stack A's east end to 40 um east of stack C's west end (1,256.96 um
by 420.36 um, run 10). In release 1.0, between the stacks' ends alone (then 1,158 um), the placer refused the units at
100.14% of the band's free area (run 07e). The placer keeps them there, with the logic that feeds their flip-flops,
the register file's offset read register and its offset clear pulse, but not the registers that drive macro pins or
the stacks' copies. Their cells take 346,853 um2, 66% of the band's area, and no slice register stands in the band, so
its area is all free (run 10). In release 1.0 the same units took 91.3% of the band's free area (run 07g). Left free,
the placer drew the accumulator's gather registers towards the lanes and spread its first sum over 1.5 mm (run 04d),
and a band for the accumulator and divider alone pushed the counter and the offsets out of the centre (run 05). The
wide slices of lanes 1 and 2 end at the band's edges, so the two 40 um strips over stacks A and C hold no slice
register. Up to the stacks' inner ends, 166 slice flip-flops of those lanes stood in the strips (run 07g). Those two
lanes' wide slices are therefore 362.3 um wide, against 392.2 um for lanes 0 and 3.

Each calibration stack's copies stand at their stack: the copy of the column counter and of ``in_ready`` that finds
the stack's read entry, the staging registers, the read-select register and the logic in front of them. The placer
keeps them within the stack's own extent and 40 um beyond it (``STACK_COPY_REACH``), from the south core edge up to
the centre band's south edge (y = 388.56 um in the die's coordinates, 41.38 um above stacks A and C). The projector
select stands in the channel's strips (below), and the rest with their logic in the strips where they have room, in
the lowest rows above the stack and in the lane channels next to the stack's ends. Left free, the placer drew stack C's counter
copy and read-select register more than 1 mm west of the stack, above lane 1's channel and stack A's east end, and
spread the write words over 2 mm (run 09b). A region of the channel alone left no free area, and the global placer
diverged (run 06b). The write word and read-select registers are placed as the stronger flip-flop
(``sg13g2_sdfrbpq_2``, 600 fF), since each write word bit drives four data pins across both macros and each
read-select bit crosses the strip to the register file, and the repairs buffer the rest of these nets. The bound adds
7% to the wire length at global route, since the register file's request and read word now cross the strip to stack C,
but the slack after the global-route repair rose from -0.134 ns to -0.073 ns (runs 10a and 10b). The worst paths at
that point are the accumulator's row sums in the centre band, not the paths to stack C, and the ECO on the routed
wires closes them (run 10).

Every register that drives the address or control inputs of one stack's macros stands in that stack's pin strips, at
the strip's end nearer the link's control pins (``in_valid`` stands at x = 1,616 um on the north edge). That is the
east end for stack A and the west end for stacks B and C. These are the address registers (``u_beat_ctrl.cal_address_q``,
``lb_write_address_q`` and ``lb_read_address_q``), the write and read enables of the line buffers, the write enables of
the calibration macros and the calibration copies' projector select (``proj_q``), which drives the bit masks: 11
registers in each calibration stack and 18 in stack B. Synthesis merges the address registers of the two macros of a
stack into one, because both are read at the same entry. The slices stage finds these registers by query before the
capture rows are placed. Each takes the strip of the macro that has more of its pins, or on a tie the strip with more
room left. The registers fill the strip's rows beyond the capture rows from the end, the one whose pins lie nearest the
end first, and each goes to the row that is least filled. A calibration strip has one such row and a line buffer strip
two. The registers stand up to 507 um from their pins' middle (run 13b), and their nets to the pins run inside the
strip.

Left free in release 1.1, the placer drew stack A's address registers and write enables to the rows above CAL1
(y = 400 to 435 um), so their nets entered the channel round the stack's end, and after the ECO the address pin
``A_ADDR[1]`` of CAL0 and CAL1 had 0.86 ns of slew against the macro's 0.60 ns (run 11a). Bound at their pins' middle,
the registers took their data from gates that the placer had set above the stack, because the placer measures a net
straight across a macro. Those nets came round the stack's end instead, up to 1 mm from a single ``sg13g2_o21ai_1``,
and setup on the routed wires before the ECO was -1.452 ns (run 13a). At the strip's end the logic in front of the
registers comes down the lane channel beside the stack.

Three kinds of register that drive macro inputs are not bound. The write words (``wdata_q``) drive only data inputs.
They are 32 in each calibration stack and stay with the stack copies, which the placer keeps at the stack. Bound as
well, they filled the strips' free rows, and the tree builder's buffers for the capture rows were legalized above the
stack, so the capture rows were clocked 1.1 ns late at the fast corner and setup read -5.3 ns at global route
(run 12a). The IN registers of the lanes, which write the coarse phases into the line buffers, stand in their slices
under the north pins, and the repairs buffer those nets. The calibration read enable (``cal_enable_q``) serves all four
calibration macros, because synthesis merges the four equal registers, so it cannot stand in one stack's channel and
is left to the placer.

A stage after the ECO (``channel``) takes every macro data or control input that ends the ECO over its slew or
capacitance limit at either corner and whose driver stands outside the pin's channel. The macros' slew limit is 0.38
ns at the fast corner against 0.60 ns at the slow one, so a pin can miss at the fast corner alone. Clock pins and
outputs are left out. The ECO's mend rounds leave these pins to the stage and do not count them when they judge a
round, because a mend buffer beside a driver above the stack drives the same wire round the stack's end. The net's
loads in the channel, but not its antenna diodes, go to a new ``sg13g2_buf_8`` on the free site nearest their middle
in the channel's strips and the rows opened beside them. The stage stops with an error if they have no free site. It
legalizes the new buffers alone and routes the changed nets again. It then repairs the antennas of the new wires and
any that the ECO left, each repair placing its diodes and being followed by a detailed route. It reports setup, hold
and the pins over their limits on its own extraction, and the sign-off judges the result.

The last stage before fill (``upsize``) extracts the routed wires again and, if setup at the slow corner is under
0.03 ns, repairs setup by sizing cells up alone, to that margin. The slice and capture registers keep their size. The
resized cells are legalized with every other cell locked, their nets are routed again and their antennas repaired,
and the stage reports the figures on its own extraction.

Each lane's registers form two bit slices, one per projector, from its input pins on the north edge to its output pins
on the south edge. A slice is wide in the band above the stacks, where IN to H2 stand, and narrow in the lane channel,
where the 16-bit stages from H3 to OUT run down to the south pins. Within a slice each stage register fills rows of a
fixed number of bits in ascending order from west to east, and stages follow in pipeline order from north to south. The
RD registers of each macro stand along its pin edge in the macro's bit order. The 32 read pins of a line buffer are
22.5 um apart, wider than a flip-flop, so its capture row is one row next to the pins. The 64 read pins of a calibration
macro are 11.24 um apart within each half of the word, closer than the width of a flip-flop (16.80 um for
``sg13g2_sdfrbpq_1``, 17.28 um for ``_2``). Its capture row is therefore two rows, the even bits next to the pins and
the odd bits behind them, each about 550 um long, and it takes two of the three rows of its strip. The third row
holds the registers that drive the macro's address and control inputs.

Signals use Metal1 to Metal5. The power grid uses Metal1 rails joined by via stacks to TopMetal1 stripes, which are
the block's supply pins, and horizontal Metal5 straps over each macro across its Metal4 supply pins. TopMetal2 belongs
to the chip. The static drop budget is 2% per rail.

The ``clk`` tree starts at a root buffer under the ``clk`` pin at the middle of the north edge. A binary trunk of
``sg13g2_buf_16`` buffers runs along the long axis just above the stacks, with two buffers at the quarter points, four
at the eighths and eight taps at the sixteenths, so every tap has the same path from the pin. Each clock gate is first
placed among the registers that it clocks. Each flip-flop, clock gate and synchronizer on ``clk`` is then moved to the
tap of its eighth of the strip, and the tree builder builds the tree under each tap and behind each clock gate. A
clock buffer that is left with more than 8 loads, the kit's fanout limit, drives two or more new buffers of its type
instead, each with at most 8 of its loads.

Every clock buffer whose loads all stand in one stack channel is then moved into that channel's strips, at its loads'
middle, and its driver follows once all of that one's loads stand in the channel too. The tree builder had put buffers
of the capture rows' trees above the stacks, so their clock went round a stack's end twice and came 1.1 ns late at the
fast corner (run 12b). The clock pins that stand in a stack channel but still hang on a leaf buffer outside it move
to a new buffer of the same type inside the channel, fed from that leaf, so that only one wire goes round the stack's
end. The registers that
``in_valid``, ``in_sol``, ``in_sof`` and ``in_eof`` reach without a clock gate on their clock are then clocked at the
mean arrival of all ``clk`` registers at the slow corner, by a chain of ``sg13g2_buf_4`` between their leaf net and
their clock pins. The input budget counts from that mean, and these ungated registers came 0.24 to 0.57 ns earlier
than the gated ones (run 06k).

The macro clock pins are taken off ``clk`` before the tree is built. Afterwards each macro gets a clock buffer of its
own beside its pins, fed from the clock tree two buffer levels above the clock gate of its capture rows. A macro is
therefore clocked ahead of its capture registers by those two levels, the gate and the leaf buffer. This offset must
lie within the window given under Memory timing, and the flow measures it on the final database at both corners.
With the macro buffer on the gate's own input net, the line buffers were only 0.62 ns ahead at the slow corner
(run 04d).

Spare cells
-----------

The base layers carry clusters of spare cells, so that a later change of function can be made in the metal layers alone,
on the final database of the release that it changes. No change has used them yet, because the change of release 1.3 was
placed and routed again from its netlist (run record 16). The spares are chosen from the logic that a change to this
design touches. A lane change adds a compare or an adder bit to a stage, or selects between two values. A control change
adds a counter or state bit and a flag register. A register file change adds a register bit and its decode. A change at
a macro fixes the drive of a pin or retimes an address or enable.

.. list-table:: Logic cluster (lanes, lane channels, centre, register file)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state or counter bit, a flag or register-file bit, as the design's own scan flip-flop with reset
   * - ``sg13g2_xor2_1``
     - 2
     - the sum of an adder bit
   * - ``sg13g2_xnor2_1``
     - 1
     - an equality compare bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a carry or a magnitude compare bit, and-or functions
   * - ``sg13g2_a22oi_1``
     - 1
     - a select between two decoded sources
   * - ``sg13g2_mux2_2``
     - 1
     - a select between two values
   * - ``sg13g2_nand3_1``
     - 1
     - a state or address decode
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - the carry of an adder bit (with the ``o21ai``), enables, any function
   * - ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 2, 1
     - polarity and drive

.. list-table:: Drive cluster (stack channels)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_buf_8``, ``sg13g2_buf_4``, ``sg13g2_inv_4``
     - 2 each
     - drive and slew repairs on the macro pins and the long channel nets
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - an address or enable retimed at the macro
   * - ``sg13g2_mux2_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_xor2_1``
     - 1 each
     - an enable or a select gated at the macro

.. list-table:: Where the clusters stand
   :header-rows: 1

   * - Where
     - Clusters
     - Kind
   * - each projector slice of a lane's band, in its lower and upper half
     - 16
     - logic
   * - each lane channel beside the stacks, in its lower and upper half
     - 8
     - logic
   * - the centre band, in four columns and two halves
     - 8
     - logic
   * - above the lane 0 channel, among the APB front end and register file, in its lower and upper half
     - 2
     - logic
   * - above the lane 3 channel, in its lower and upper half
     - 2
     - logic
   * - the lane channel beside each end of a stack channel
     - 6
     - drive
   * - the pin strips of each stack channel, one in each half of the stack
     - 6
     - drive

The 48 clusters hold 744 spare cells and 288 tie cells, 15,546 um2, or 0.60% of the core. The utilization check of
the floorplan measures the netlist's own cells, 54.77%, which is the figure that sized the outline. With the spares
the utilization at the floorplan is 55.37%, and they add 1.8% to the standard-cell area.

Each cluster is one row of cells, with its tie cells among them, and it is placed by a stage of its own (``spares``)
after the scan chains are stitched and before the repairs. The stage finds each cluster's box by query from the
placed macros, the lane regions and the centre band, and puts the cluster in the free row span nearest the box's
centre, clear of the fixed slice, capture and driving registers, the macros' halos and the channels' free middles.
Within a slice a cluster takes a row between two different registers, never a row between bits of one register or a
gap in a register's row, so the slice report is unchanged. In the band a cluster therefore displaces only the logic of
that row, which the legalizer moves. Every register of the design must stand within 300 um of the centre of its
nearest cluster, counted along x plus along y, which is about the width of a lane channel. The stage fails if a
register is further away, and the spare report measures the figure again on the final database. The registers of
stack B's channel reach only drive clusters within that distance, whose flip-flop and four gates serve a retimed or
gated address or enable.

Every input of a spare, the clock and the asynchronous reset of the flip-flops included, is on a ``sg13g2_tielo`` of
its cluster, with at most 8 inputs on a tie cell, the kit's fanout limit. The cells are grouped in row order, so a
logic cluster has 7 tie cells and a drive cluster 3. Every output is left unconnected. With the clock low and the
reset active, a spare flip-flop holds 0, and no spare switches. Every spare, tie cell and tie net is marked dont_touch
and every spare is fixed, so no repair, legalization or ECO moves, sizes or removes them, and the filler leaves their
sites. The spare flip-flops are not clock sinks, so the tree neither balances nor loads them, and they burn no clock
power. Timing sees them as unclocked registers with constant inputs. No exception names them, and the placement gate
counts their clock pins apart.

The spares stand outside the scan chains, which are stitched before they are placed, so the chains and their lengths
stay as in release 1.1. The floorplan check counts the spare flip-flops apart from the chains. A change that uses
spares must keep these rules:

- A spare flip-flop that takes a function is clocked from a leaf of the clock gate that clocks the registers it joins,
  or from an ungated leaf for an ungated register, never from the nearest leaf alone. Where that leaf already drives 8
  loads, a spare buffer of the cluster takes part of them. The change's own sign-off times the new skew.
- It joins the scan chain of its neighbours, with its scan input from the chain, its scan enable on the scan enable
  net, and the scan flush run again with the new chain length, so that the design keeps full scan.
- A bit added to a lane stage from a spare stands in its slice's cluster, not in its stage's rows. The slice report
  of the change lists such bits by their spare names with their distance to their stage's rows, and the change's plan
  gives that distance as its bound.

``make spare-report`` checks the final database and the final netlist: every planned spare present with its cell,
fixed in its cluster's box and row, every input on a net that a tie cell drives, and no output connected. It prints
each cluster's place and cells and the largest distance from a register to its nearest cluster. The integration guide
lists the clusters.

Verification
------------

The testbench (``hfu_tb``) checks every result beat, register read and APB response against the reference model,
which follows every outcome that these rules leave open. Its runs are chosen with ``+test=NAME``. The reset tests
that the statement of work asks for are covered as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Reset test
     - Run
     - How
   * - ``rst_n`` alone, in mid-traffic
     - ``reset_core``
     - six 80 ns pulses under pixel traffic, every second one with background APB accesses left running, and
       non-default configuration written before each
   * - ``presetn`` alone, in mid-traffic
     - ``reset_apb``
     - six 80 ns pulses under the same traffic, and an access held through a longer pulse
   * - APB access in the first cycle after each reset ends
     - ``reset_core``, ``reset_apb``, ``reset_both``
     - each pulse ends just before a ``pclk`` fall, and a ``STATUS`` read is driven at that fall, so that its setup
       cycle is the first ``pclk`` cycle after the reset
   * - pixel beat in the first cycle after ``rst_n`` ends
     - ``reset_core``, ``reset_both``
     - a beat that the link holds through the reset is taken at the first edge with ``in_ready`` high
   * - both resets at the minimum length, together
     - ``reset_both``
     - eight 80 ns pulses, every second one with the two resets up to 50 ns apart, then one pulse of each kind
       with ``scan_mode`` set
   * - each reset at the minimum length in each cycle of a transfer between the clocks
     - ``reset_sweep``
     - the start of an 80 ns ``rst_n``, ``presetn`` and joint pulse is stepped by 2.93 ns from the setup cycle to
       20 ns past the end of a calibration write, a calibration read and a ``CTRL`` write
   * - resets shorter than the minimum
     - ``reset_short``
     - 40 pulses of 0.2 to 75 ns under traffic, checked for hangs and for writes that must not take effect

The run ``registers`` writes ``CTRL`` (``ACCUM_EN``, ``OFFSET_EN`` and ``OFFSET_CLEAR``) and ``STATUS`` on exact edges
in mid-traffic and in mid-frame, on both sides of every boundary that the interface description gives for them, and
the model applies each write at the stated edge. Every APB access is held to the wait states of the interface
description's Access timing section, exactly where it gives an exact count and within its range otherwise.

The first reset of ``reset_core``, ``reset_apb`` and ``reset_both`` is of the minimum length, alone in each order or
together, and a pixel beat is held on the link through every ``rst_n`` pulse, so that it is taken at the first edge
with ``in_ready`` high. Two cases remain partly covered. The RTL simulation starts from zeros, so a reset from a
random start state is seen only in the gate-level runs of the sign-off command, which start each run from random
states and from all ones. The worst case of the minimum APB reset, in which the front end clears the request at the
fourth edge and samples the acknowledge at the second, needs the APB reset synchronizer to resolve a metastable sample
late, which the simulation does not model, so the 80 ns figure rests on the count under Clocks and resets.

The model takes the end of a division from the figures under Region offset as exact. The shadow set is ready 626
cycles after the ``in_eof`` beat is accepted, and an ``in_sof`` beat reaches offset selection 4 cycles after its own
acceptance, so an ``in_sof`` beat accepted 622 cycles or more after the ``in_eof`` beat takes the new offsets, and one
accepted earlier keeps the old ones and sets ``STATUS.OFFSET_LATE``. Between 16 and 768 cycles the interface
description leaves either outcome open, so the model is stricter there. The run ``offsets`` starts one frame 621
cycles and the next one 622 cycles after the ``in_eof`` beat before it.

The run ``short_frames`` writes every calibration word as 0, so that every height is 0 and an unmasked pixel leaves
with its offset. It accepts the ``in_eof`` beat of a frame 0 to 4 cycles after the frame's ``in_sof`` beat. Such a
frame's own division must become active at the next ``in_sof`` beat, and the frame's own ``in_sof`` beat must make
the finished division of the frame before it active. ``STATUS.OFFSET_LATE`` stays clear in both cases. Besides the
model's comparison, the run checks the heights of the frame that should use the new offsets, the ``OFFSET`` reads and
``STATUS``. The sign-off command takes at most twelve runs, so ``short_frames`` shares the run of ``offsets`` as
``+test=offsets,short_frames``. The bench runs the tests of such a list in turn, with both resets between them, and
seeds its random numbers from the first name, so ``offsets`` runs as it does alone.

The sign-off command builds the bench only at ``LANES`` = 4. ``make bench-lanes2`` builds it with the macro
``HFU_LANES`` set to 2 and runs every test on it.

A region's count reaches its largest value, 262,144 residuals of one projector, only in a frame of 4,096 lines in
which every line is complete and unmasked. The first line of a frame is unmasked only when a complete line outside
any frame comes just before the ``in_sof`` beat, because the line buffer stays valid from that line. With the plusarg
``+full_frame``, the run ``offsets`` ends with such a frame after ``CTRL.OFFSET_CLEAR``, with a residual from every
pixel of both projectors, and the heights of the next frame and the ``OFFSET`` reads then show the new offsets. The
frame is 1,048,832 beats and takes 19 to 23 s in Verilator. With it the twelve runs of the bench, which take 18 to
22 s, would need 37 to 45 s against the bench's budget of 40 s, and the gate-level runs of the sign-off command would
repeat it eight times, so it is left out of the bench's list. Run it from the project's root with the bench that the
sign-off command has built, and check that it ends with ``BENCH PASS``:

.. code-block:: sh

   build/signoff/hfu/bench/obj/bench +test=offsets +full_frame +period_ns=7.3

With ``+full_frame`` the watchdog allows 12 ms of simulated time instead of 1.5 ms.

The mutant runs of the sign-off command on the RTL of commit e1a8f46 catch every mutant at seed 6 and leave the
survivors below at the other seeds. The numbers are those of each run's mutant list.

.. list-table::
   :header-rows: 1
   :widths: 10 10 52 28

   * - Seed
     - Mutant
     - Change
     - Verdict
   * - default
     - 103
     - alignment term of stack 0's copy of the column counter stuck at 1 (``hfu_beat_ctrl.sv`` line 472)
     - survives, not visible at the ports
   * - 4
     - 106
     - the read skip's compare of the counter with 1 stuck at 0 (``hfu_beat_ctrl.sv`` line 600)
     - survives, not visible at the ports
   * - 5
     - 107
     - the divider's fetch flag inverted whenever no reset, cancel or start sets it (``hfu_divider.sv`` line 81)
     - caught by ``offsets,short_frames``
   * - 7
     - 2
     - the fetch flag set instead of cleared at a reset or a cancel (``hfu_divider.sv`` line 64)
     - survives, not visible at the ports
   * - 7
     - 93
     - the fetch flag inverted whenever no reset or cancel clears it (``hfu_divider.sv`` line 70)
     - survives, not visible at the ports
   * - 7
     - 24, 28
     - bit 6 of the accumulator's high count stuck at 0, in its adder and in the register of projector 0, region 4
       (``hfu_accum.sv`` lines 192 and 280)
     - survive the bench, caught by ``offsets`` with ``+full_frame``

Mutant 107 makes the fetch flag toggle in every divider cycle after the start. The first fetch then comes a cycle
late, every later step follows it, and the shadow set is ready 627 cycles after the ``in_eof`` beat. The frame of
``offsets`` that starts 622 cycles after its ``in_eof`` beat then keeps the old offsets, and its heights differ from
the model's (the mutant run at seed 5).

Mutant 93 clears the fetch flag at the start and then toggles it. The first fetch still comes in the same cycle,
because the settle cycle after the start holds it back in any case, and every later row is fetched well before its
division begins. After row 31 the flag fetches row 0 once more, but row 31's result stops the divider's clock before
that extra division ends. The results and their cycles are unchanged, and both frames of ``offsets`` at the
division's end pass (the mutant run at seed 7).

Mutant 2 sets the fetch flag at a reset or a cancel. A cancel clears the busy flag at the same edge, so the divider's
clock gate, which only busy, start or reset opens, stays closed until the next start, and the start sets the flag in
any case. During a reset the clock runs and the flag lets the divider fetch, but only into the index and fetch
registers, which the start and its first fetch load again before any use. No output changes (the mutant run at
seed 7).

Bit 6 of the high count is 1 only at a count of 262,144, so mutants 24 and 28 need the frame of ``+full_frame``. There
the region's count reads 0, the region keeps its offset of 0, and the heights of the next frame differ from the
model's. Run with ``+test=offsets +full_frame`` on the bench that the mutant run at seed 7 built, both end with
``BENCH FAIL``, and the same bench without a mutant passes.

Mutant 106 lets the line buffer read go ahead where an ``in_sol`` beat finds the counter at 1. That beat is unaligned
and makes the line buffer invalid, so the beat that uses the read leaves masked. The kit's two-port model still writes
the entry and returns the old word to the read, and the next aligned complete line writes the entry again before any
unmasked beat reads it (the mutant run at seed 4).

Mutant 103 lets stack 0's copy of the counter move on at a beat without ``in_sol`` that the shared counter finds
unaligned. Until the next ``in_sol`` beat, and for that beat itself, lanes 0 and 1 then read the calibration words of
other entries. The shared counter waits at 0 in that time, so each of these beats is unaligned or follows the
unaligned beat with no aligned complete line between, and leaves masked with no residual. The ``in_sol`` beat
synchronizes the copy again (the mutant run at the default seed). The simulation check of the copies against the
shared counter fails on a copy damaged in this way (run 07), but the mutant runs leave such checks out.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - cells
     - about 33,000, at most 66,000
   * - latency
     - 12 cycles, fixed
   * - throughput
     - ``LANES`` pixels per cycle within a line
   * - I/O
     - north inputs and all ``clk`` outputs 2.9 ns of 7.30, APB 11 ns of 20 in and out
   * - IR drop
     - 2% per rail

RTL freeze
----------

The RTL is frozen at commit 3a544bf, from which the pin order and the integration notes are written. From then on an
RTL change needs a reason from a report, a review or a failing test, and its commit message gives that reason. These
changes have been made since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Seen at the ports
   * - 00567af
     - each calibration stack stages its own copy of the access, and selects its read word in a register of its own
     - setup from the register file to all four calibration macros in one cycle, and from the four macros' words
       into the read data register (run 04d)
     - two more core cycles for each calibration access (see the interface description, section Access timing)
   * - 370a984
     - the column counter plus one is kept in a register of its own, and the line buffer read skip compares the
       counter with 1 or 0 (the rule of the section Memories) instead of with the next column
     - in_valid reached the macro address registers through the counter's increment (-0.788 ns at sign-off in
       run 05e, -0.425 ns after the tree in run 06e)
     - nothing
   * - 9d4ffb5
     - a simulation check that each stack's write word and projector keep their value at every write (see Memory
       timing), with no logic
     - the hold exception on the calibration macros' data and mask pins (runs 06g and 06i)
     - nothing
   * - 5463b7c
     - the counter, line and frame state are clocked through a clock gate enabled by the acceptance, and each
       calibration stack finds its read entry from its own copy of the counter and of ``in_ready``, with a simulation
       check against the shared counter
     - every failing setup path at sign-off started at in_valid: through the line count's increment, into which
       synthesis folded the acceptance, and from the shared counter to stack C's address registers through a gate
       driving 330 fF (-0.588 ns, run 06k)
     - nothing
   * - c952faf
     - the line count is clocked through a gate of its own and chooses between its restart value and its increment,
       and each plus-one register selects after its own increment
     - at global route of run 07d, in_sof reached the line count through its 13-bit increment's carry chain
       (-0.265 ns) and in_sol the counter's plus-one register through its increment (-0.105 ns)
     - nothing
   * - e1a8f46
     - a division request travels with its ``in_eof`` beat and marks the division pending when the beat reaches
       offset selection, and ``CTRL.OFFSET_CLEAR`` discards the requests still travelling
     - a frame whose ``in_eof`` beat was accepted 0 to 3 cycles after its ``in_sof`` beat lost its own offsets, and its
       ``in_sof`` beat set ``STATUS.OFFSET_LATE`` and left the previous frame's finished offsets unused
       (``short_frames``)
     - the rule of Region offset, which such frames broke
