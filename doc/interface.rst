HFU interface
=============

This document gives what you see at the ports and registers of the HFU, in enough detail to verify the block
against it. The arithmetic and the reasons behind the rules are in the HFU specification. ``L`` is ``LANES`` (4).

Ports
-----

Lane ``l`` of a vector of field width ``W`` occupies bits ``[l*W +: W]``.

.. list-table:: North edge, ``clk`` domain
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 7.30 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - the HFU takes the beat at this edge
   * - ``in_sol``, ``in_sof``, ``in_eof``
     - in
     - 1 each
     - first beat of a line, first beat of a frame, last beat of a frame
   * - ``in_p0_coarse``, ``in_p1_coarse``
     - in
     - 8L
     - coarse wrapped phase per projector
   * - ``in_p0_mid``, ``in_p1_mid``
     - in
     - 8L
     - mid wrapped phase
   * - ``in_p0_fine``, ``in_p1_fine``
     - in
     - 12L
     - fine wrapped phase
   * - ``in_p0_mod``, ``in_p1_mod``
     - in
     - 8L
     - modulation
   * - ``in_p0_sat``, ``in_p1_sat``
     - in
     - L
     - saturation flag
   * - ``in_laser_height``
     - in
     - 16L
     - laser-line height, signed, 1 um
   * - ``in_laser_valid``
     - in
     - L
     - the pixel lies on the laser line

.. list-table:: South edge, ``clk`` domain
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``out_valid``
     - out
     - 1
     - a result beat is on the pins
   * - ``out_sol``, ``out_sof``, ``out_eof``
     - out
     - 1 each
     - the beat's markers
   * - ``out_height``
     - out
     - 16L
     - fused height, signed, 1 um
   * - ``out_used``
     - out
     - 2L
     - bit ``2l`` projector 0 contributed, bit ``2l+1`` projector 1 contributed
   * - ``out_conflict``
     - out
     - L
     - both projectors valid and apart by more than ``TOLERANCE``

.. list-table:: West edge
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_addr``
     - in
     - 14
     - byte address; bits ``[1:0]`` are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB select, enable and direction
   * - ``apb_wdata``
     - in
     - 32
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - end of access, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable, test mode (both 0 in function mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

The east edge has no pins. Every output is driven by a register, apart from ``apb_rdata`` and ``scan_out`` in
function mode, which are constant or gated by a register.

Pixel link
----------

A beat is accepted at a rising ``clk`` edge at which ``in_valid`` and ``in_ready`` are both 1. The HFU never stalls
the link for its own reasons. ``in_ready`` is low only:

- while the core is in reset, and until the first edge after the core leaves reset;
- for exactly one cycle for each APB access to a calibration word (read or write).

Every accepted beat leaves on the south edge exactly 12 cycles later. If a beat is accepted at edge ``n``, the
packer sees ``out_valid`` = 1 with the beat's results at edge ``n + 12``. ``out_sol``, ``out_sof`` and ``out_eof``
repeat the beat's markers. The south link has no ready. Beats keep their order and spacing, so gaps on the north
link reappear unchanged on the south link.

When ``out_valid`` is 0, ``out_sol``, ``out_sof`` and ``out_eof`` are 0, and ``out_height``, ``out_used`` and
``out_conflict`` keep the values of the last result beat. After a core reset every south output is 0.

A pixel's result:

.. list-table::
   :header-rows: 1

   * - Projectors valid
     - ``out_height``
     - ``out_used`` (lane)
     - ``out_conflict``
   * - both
     - ``(h0' + h1' + 1) >>> 1``
     - ``11``
     - ``|h0' - h1'| > TOLERANCE``
   * - projector 0 only
     - ``h0'``
     - ``01``
     - 0
   * - projector 1 only
     - ``h1'``
     - ``10``
     - 0
   * - none, or an unaligned beat
     - 0
     - ``00``
     - 0

The throughput is ``LANES`` pixels per cycle within a line. Lines may follow each other with no gap. Frames need a
vertical blanking of at least 768 cycles, from the acceptance of the ``in_eof`` beat to that of the next ``in_sof``
beat, for the new region offsets to apply to the next frame.

APB
---

The APB port follows the APB protocol without ``PSTRB`` and ``PPROT``. An access has a setup cycle
(``apb_sel`` = 1, ``apb_enable`` = 0) and one or more access cycles (``apb_enable`` = 1). ``apb_ready`` is high only
in the last cycle of an access, and low at every other time. ``apb_slverr`` is high only in that cycle, for an access
that fails. ``apb_rdata`` holds the read data in that cycle of a read and is 0 in every other cycle.

Access timing
~~~~~~~~~~~~~

Every access crosses to the core clock and back through two-flop synchronizers, a request into ``clk`` and an
acknowledge back into ``pclk``. The front end raises the request at the first edge of the access, setup or access
phase, at which it sees the acknowledge of the previous access low and the core-reset flag clear. Core edges are
counted from edge 1, the first ``clk`` edge that samples the raised request:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``clk`` edge
     - Register file (``hfu_regs``) and calibration sequencer (``hfu_beat_ctrl``)
   * - 1, 2
     - request synchronized
   * - 3
     - request copied (state IDLE to LOOKUP)
   * - 4
     - address decoded (LOOKUP to ACCESS)
   * - 5 (``E``)
     - end of the ACCESS cycle. A register is written, or a register read word and the error are held, and the
       acknowledge rises. A calibration access passes to the sequencer instead (ACCESS to CALIBRATION). An
       ``OFFSET`` read word is the active offset as after edge ``E - 2``, and shows the swap of an ``in_sof`` beat
       accepted at ``E - 7`` or earlier.
   * - 6
     - sequencer IDLE to STAGE, start pulse and held request in the staging registers of both calibration stacks
   * - 7
     - STAGE to ACCESS, start back to 0, staged address and write enable at the macro pins (the only edge at which
       they are taken), ``in_ready`` low until edge 8
   * - 8
     - macro clocked for the access, no beat accepted (ACCESS to CAPTURE)
   * - 9
     - read word in the capture row (CAPTURE to SELECT)
   * - 10
     - read word in the stack's read register (SELECT to DONE)
   * - 11
     - calibration read word held and acknowledge raised (CALIBRATION to RESPOND)

The first ``pclk`` edge after the acknowledge rises samples it, the next one completes its synchronization,
``apb_ready`` rises at the edge after that, and the access completes at the fourth ``pclk`` edge counted from the
sampling edge. The wait states are the access-phase cycles with ``apb_ready`` low, at a ``clk`` period of 7.30 ns and
a ``pclk`` period of 20 ns:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Access
     - Request to acknowledge
     - Wait states
   * - register read or write
     - 4 ``clk`` cycles
     - 4
   * - unmapped address, or write to a read-only register
     - 4 ``clk`` cycles
     - 4, ending with ``apb_slverr``
   * - calibration read or write
     - 10 ``clk`` cycles
     - 6 or 7, by ``t1`` as below
   * - any access while the core-reset flag is set
     - none
     - 1, ending with ``apb_slverr``

``t1`` is the time from the ``pclk`` edge that raises the request to core edge 1. It lies between 0 and 7.30 ns, or a
little beyond when the request changes in the sampling window of the synchronizer. The acknowledge of a register
access rises 29.2 ns + ``t1`` after the raising edge, well clear of the second ``pclk`` edge at 40 ns, so its count is
the same at every phase. That of a calibration access rises at 73.0 ns + ``t1``, next to the fourth edge at 80 ns,
so its count is 6 for ``t1`` < 7.0 ns and 7 otherwise in a simulation without delays. In the layout the boundary moves
earlier by the acknowledge register's clock-to-output and the synchronizer's setup time, and near it either count may
occur.

The figures hold when the request is raised at the setup edge, which is the case after two idle ``pclk`` cycles. The
front end raises no new request until its synchronizer shows the previous acknowledge low, and the core drops that
acknowledge two ``clk`` cycles after the first edge that samples the fallen request. If ``C`` is the edge at which an
access completes, the next request can be raised from edge ``C + 2`` if that acknowledge fell before ``C``, and from
edge ``C + 3`` otherwise. Each edge by which this delays the request past the setup edge adds one wait state:

.. list-table::
   :header-rows: 1

   * - Setup edge of the next access
     - Register access
     - Calibration access
   * - ``C + 1`` (no idle cycle)
     - 5 or 6
     - 7 to 9
   * - ``C + 2`` (one idle cycle)
     - 4 or 5
     - 6 to 8
   * - ``C + 3`` or later
     - 4
     - 6 or 7

Either clock may stop while low, ``pclk`` between accesses. The other domain runs on, and an access waits while
``clk`` is stopped.

The core-reset flag refuses an access in one wait state when it is set at the setup edge and at the first access
edge. An access whose setup edge sees the flag set and whose first access edge sees it clear raises its request at
that access edge and takes one wait state more than the tables give. When the flag rises during an access whose
request is already raised, the access ends with ``apb_slverr`` one ``pclk`` cycle after the first edge that sees the
flag.

A calibration access also takes one stall cycle of the pixel link, in which ``in_ready`` is low (edge 7 to edge 8).

Registers
---------

The window is 16 KB of 32-bit words. Reserved bits read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000 to 0x1FFC
     - ``CAL``
     - RW
     - kept
     - calibration word of projector ``p``, column ``k`` at ``(p*1024 + k)*4``: reference ``[17:0]``, gain
       ``[29:18]``, bias ``[31:30]``
   * - 0x2000
     - ``CTRL``
     - RW
     - 0x3
     - ``[0]`` OFFSET_EN, ``[1]`` ACCUM_EN, ``[2]`` OFFSET_CLEAR (acts when written 1, reads 0)
   * - 0x2004
     - ``THRESHOLD``
     - RW
     - 0
     - modulation threshold, ``[7:0]`` projector 0, ``[15:8]`` projector 1
   * - 0x2008
     - ``TOLERANCE``
     - RW
     - 0x40
     - conflict tolerance ``[15:0]``, unsigned, 1 um
   * - 0x200C
     - ``STATUS``
     - RW1C
     - 0
     - ``[0]`` UNALIGNED, ``[1]`` FRAME_LONG, ``[2]`` OFFSET_LATE, ``[3]`` MARKER
   * - 0x2010
     - ``FRAMES``
     - RO
     - 0
     - ``[15:0]`` frames closed since reset, wrapping, counted at the edge after the ``in_eof`` beat is accepted
   * - 0x2100 + 4*(16p + g)
     - ``OFFSET``
     - RO
     - 0
     - active offset of projector ``p``, region ``g``, sign-extended to 32 bits

A write to a read-only register, and any access to another address, ends with ``apb_slverr`` and has no effect. Such a
read returns 0.

``THRESHOLD`` and ``TOLERANCE`` are copied into each lane, so a write reaches the pipeline one core cycle after the
register file takes it. Which beat first sees a new value while pixels are flowing is therefore not specified. Change
them between frames if every beat of a frame must use one value.

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Set by
   * - UNALIGNED
     - an accepted beat that is not aligned
   * - FRAME_LONG
     - the ``in_sol`` beat of line 4,097 of an open frame
   * - OFFSET_LATE
     - an ``in_sof`` beat that reaches offset selection while a division for an ``in_eof`` beat accepted before it is
       pending
   * - MARKER
     - an ``in_sof`` beat inside an open frame, or an ``in_eof`` beat outside one

A status bit is cleared by writing 1 to it. If an event sets a bit in the cycle in which a write clears it, the bit
stays set.

``CTRL.OFFSET_CLEAR`` sets the active offsets to 0, discards a ready shadow set and stops a pending division without
result. ``CTRL.ACCUM_EN`` = 0 stops accumulation and new divisions, so the active offsets stay as they are once a
division that is already pending has ended. ``CTRL.OFFSET_EN`` = 0 applies offset 0 to every height, while residuals
are still formed from the height before the offset.

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect at edge ``E``, the end of its ACCESS cycle (see Access timing). A ``CTRL`` write always
writes OFFSET_EN and ACCUM_EN, and OFFSET_CLEAR acts in the cycle after ``E``. A beat accepted at edge ``n`` meets
the write as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write
     - Effect on beats and frames
   * - ACCUM_EN
     - A beat accepted at ``E - 7`` or later adds its residuals under the new value, one accepted at ``E - 8`` or
       earlier under the old value. An ``in_eof`` beat accepted at ``E + 1`` or later makes a division pending only if
       the new value is 1, one accepted at ``E`` or earlier follows the old value. The division starts 13 cycles after
       the ``in_eof`` beat is accepted, even when that beat's own residuals were not added (a write of 0 that meets
       the beat between ``E - 7`` and ``E``). A pending division runs on whatever the new value. As for any frame,
       its offsets become active at the next ``in_sof`` beat only if it has finished when that beat reaches offset
       selection (see the vertical blanking under Pixel link). Otherwise it is cancelled, the old offsets stay and
       OFFSET_LATE is set.
   * - OFFSET_EN
     - A beat accepted at ``E - 4`` or later takes the new value, one accepted at ``E - 5`` or earlier the old value.
   * - OFFSET_CLEAR
     - Beats accepted at ``E - 3`` or later get offset 0 in every region until the next swap. Beats accepted at
       ``E - 4`` or earlier keep the offsets that they would have had without the clear, including a swap made by an
       ``in_sof`` beat accepted at ``E - 4``. A ready shadow set, and a division pending for an ``in_eof`` beat
       accepted at ``E - 1`` or earlier, are discarded, so the next ``in_sof`` beat makes no swap and sets no
       OFFSET_LATE. A division for an ``in_eof`` beat accepted at ``E`` or later runs normally. The region sums of
       the frame in progress are kept.
   * - ``STATUS`` write of 1
     - The bit is cleared at ``E`` unless its event is registered in the ACCESS cycle. The bit therefore stays set
       for UNALIGNED, FRAME_LONG or MARKER caused by a beat accepted at ``E - 1`` or later, and for OFFSET_LATE caused
       by an ``in_sof`` beat accepted at ``E - 6`` or later. Events of earlier beats are cleared. The write has no
       effect on beats, frames, offsets or ``FRAMES``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB calibration write and the pipeline read of the same column
     - The access takes the macro in the stall cycle (``in_ready`` low). Beats accepted before that cycle use the old
       word, and beats accepted after it use the new word.
   * - APB calibration read during traffic
     - returns the word as it is after every write that completed before the read started
   * - line buffer read and write of one entry
     - never in the same cycle. The read is skipped when it would meet the write of the same entry, which happens
       only after an unaligned beat (a beat without ``in_sol`` at counter 0, or an ``in_sol`` beat at counter 1). The
       beat that would have used that read is masked, because the unaligned beat made the line buffer invalid.
       Otherwise a beat uses the coarse phase that the previous write of its entry stored, which is the previous
       line's beat of the same column.
   * - division against the next frame
     - new offsets apply from the next ``in_sof`` beat if the vertical blanking is at least 768 cycles. With less
       than 16 cycles the division is cancelled, the old offsets stay for the whole frame and OFFSET_LATE is set. In
       between, either outcome may occur, and OFFSET_LATE tells which.
   * - ``THRESHOLD`` or ``TOLERANCE`` write in mid-line
     - each beat uses either the old or the new value of each field. Beats accepted after the access ends use the new
       value, and beats whose results left before the access started used the old one.
   * - status write and a status event in one cycle
     - the event wins, and the bit stays set
   * - ``OFFSET_CLEAR`` and a swap or division end in one cycle
     - the clear wins, as given under Register writes during traffic
   * - APB access during a core reset
     - ends at once with ``apb_slverr`` and no effect. This holds from at most three ``pclk`` edges after ``rst_n``
       falls until at most four ``pclk`` edges after it rises. An access that started just before is either done
       or ends with ``apb_slverr``.
   * - APB access in the first cycle after ``rst_n`` rises
     - ends with ``apb_slverr`` and no effect, or completes normally, if its first access edge is at most the fourth
       ``pclk`` edge after the rise. An access whose setup edge is the fourth edge or later completes normally.
   * - APB access during and just after ``presetn``
     - the front end enters reset at the second or third ``pclk`` edge after ``presetn`` falls, so an access can
       still complete in that time. From then on ``apb_ready`` stays low while the front end is in reset, and an
       access started then waits and completes normally after the reset ends. An access that ``presetn`` cuts off
       may or may not take effect in the core.
   * - pixel beats around ``rst_n``
     - beats accepted at the first three or four edges after ``rst_n`` falls are lost with the pipeline, and no
       result appears for them. ``in_ready`` is low after the third or fourth edge, and rises at the fourth or fifth
       edge after ``rst_n`` rises. A beat accepted at the first edge with ``in_ready`` high is handled normally.
   * - calibration write under way at a reset
     - the word is either old or new, and no other word changes

Resets
------

Each reset must be held low for at least 80 ns. The reset of one domain alone leaves the other domain running:

- ``rst_n`` alone clears the core (pipeline, counters, frame state, accumulator, divider, offsets, configuration,
  status and frame count), keeps the calibration memories, and makes APB accesses end with ``apb_slverr`` while it
  lasts.
- ``presetn`` alone clears the APB front end and nothing in the core. The pixel link runs on.

Scan
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) each ``scan_in[i]`` shifts through chain ``i`` to
``scan_out[i]``, on the rising edge of ``clk`` for chains 0 to 7 and of ``pclk`` for chain 8. The chain lengths are
given by the flow's scan report. ``scan_mode`` = 1 also drives both resets straight from their pins.
