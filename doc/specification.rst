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
     - a projector is valid when the beat is aligned, the line buffer holds a coarse phase from an aligned complete
       line of the same frame, ``sat`` is 0 and ``mod >= THRESHOLD``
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
therefore masked: its coarse phases would otherwise come from an object line of the previous frame.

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

When the ``in_eof`` beat of an open frame of at most 4,096 lines is accepted, a division becomes pending. Once that
beat has been accumulated, one serial restoring divider computes the 32 new offsets, one quotient bit a cycle, into a
shadow set. The quotient magnitude is at most 65,536 (17 bits) after rounding, so each division takes 17 bit steps
plus its load and store. All 32 are finished within 700 cycles of the acceptance of the ``in_eof`` beat.

The shadow set becomes active when the next ``in_sof`` beat reaches offset selection (stage U2), and that beat already
uses it. If the division is still pending then, it is cancelled, the old offsets stay active for the whole frame, and
``STATUS.OFFSET_LATE`` is set. This is why the vertical blanking has a minimum:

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
all lanes across the strip.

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

Both memories are clocked on the acceptance edge with the entry of the next expected beat, taken from the counter
before that edge. The word for a beat is at the macro output during the next cycle and is registered at the pins on
the edge after. Port B of each line buffer reads every cycle, and port A writes the beat's coarse phases one cycle
after acceptance. At ``LANES`` = 4 the write of an entry trails its read by one cycle, and the next read of that entry
is a line later, so the two ports never address one entry in the same cycle.

The calibration macros are read by the pipeline every cycle. An APB access uses the port in a cycle in which
``in_ready`` is low, with the bit mask selecting the projector half for a write. No beat is accepted at that edge, so
the pipeline loses no read.

The macros' clock-to-output is 5.15 to 5.4 ns at the slow corner, so their outputs feed registers and nothing else.
Registers that drive macro pins have no reset. Enables are cleared synchronously, so a reset can never move an address
or an enable inside a macro's hold window.

At ``LANES`` = 2 a line buffer word holds two beats, so the coarse phases of the even beat are held and the whole word
is written one cycle after the odd beat. The calibration macro is then ``2*(column mod 2) + ((column >> 1) mod 2)``, so
that each lane reads only the two macros of one stack.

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
reset. The assertion is therefore timed like any other path, and no register that drives a macro pin can see its
input move near a clock edge. The core enters reset at the second or third ``clk`` edge after ``rst_n`` falls and
leaves it at the second or third edge after ``rst_n`` rises. In scan mode (``scan_mode`` = 1) the synchronizers are
bypassed.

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
       copied is completed by the core, which drops its acknowledge when it sees the request low.

The calibration memories keep their contents through either reset. A calibration write under way when a reset
asserts is either done or not done, and no other word changes.

Each reset must be held low for at least 80 ns (four ``pclk`` periods). The figure follows from the APB reset, which
must hold the request low until the core has seen it low:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - core finishes a copied calibration access (stall cycle, macro read, data register)
     - 4 ``clk`` cycles
   * - request low seen through the core's synchronizer, acknowledge dropped
     - 3 ``clk`` cycles
   * - margin for the request synchronizer's metastable sample
     - 1 ``clk`` cycle
   * - total
     - 8 ``clk`` cycles, 58.4 ns

80 ns covers this, and it also gives the core reset at least ten ``clk`` edges, against the three that its
synchronizer needs. The catchers make a shorter pulse visible in both domains. Its outcome is not specified beyond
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
stage group of each lane, each accumulator row, the divider and the register file, with ``scan_en`` as their test
enable, so shift clocks every flip-flop. There are nine chains: eight on ``clk`` and one on ``pclk``. No chain mixes
clocks, so no lockup latch is needed.

Floorplan
---------

The outline follows from utilization. The cell area of the scan-inserted netlist plus the 565,254 um2 of the six
macros, divided by 0.54, gives the core area, and the core is four times as wide as it is tall. The plan's estimate
of 0.75 mm2 of cells gives a core of about 3,120 um by 780 um. The flow computes the outline from the netlist that it
places, and the run records give the figure.

The macros are placed R0 and MX only, in three stacks flush with the south core edge. Each stack holds two macros
whose pin edges face a shared channel of about 100 um, where the capture rows and address registers are placed. The
channel carries the 128 read bits of two calibration macros, their shared address, data and mask buses, and the
capture rows. A channel of 50 um holds about 157 horizontal tracks a layer, and the first trial placement overflowed
there (run 02), so the channel is twice as high.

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
     - LB1 (R0) over LB0 (MX), with the column counter, accumulator, divider and offsets above it
   * - lane 2 channel
     - lane 2 narrow stages, its upper part shared with the centre
   * - stack C
     - CAL3 (R0) over CAL2 (MX), with the wide stages of lanes 2 and 3 above it
   * - lane 3 channel
     - lane 3 narrow stages

Each lane's registers form two bit slices, one per projector, from its input pins on the north edge to its output
pins on the south edge. A slice is wide in the band above the stacks, where IN to H2 stand, and narrow in the lane
channel, where the 16-bit stages from H3 to OUT run down to the south pins. Within a slice each stage register fills
rows of a fixed number of bits in ascending order from west to east, and stages follow in pipeline order from north
to south. The RD registers form capture rows along each macro's pin edge in the macro's bit order.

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

The macro clock pins are taken off ``clk`` before the tree is built. Afterwards each macro gets a clock buffer of its
own beside its pins, fed from the leaf net that clocks the clock gate of its capture rows. A macro is therefore
clocked one buffer after the gate's input and one gate and one leaf buffer ahead of its capture registers. The read
from the macro gains that time, and the write into it gains it as hold margin.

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
RTL change needs a reason from a report, a review or a failing test, and its commit message gives that reason.
