HFU integration guide
=====================

The height fusion unit (HFU) is a flat hard macro in IHP SG13G2 that turns the wrapped fringe phases of two
projectors into one calibrated height per pixel. It contains six SRAM macros in a strip four times as wide as it is
tall, and it runs at 137 MHz at the slow corner. You place it between the phase-extraction block on its north edge
and the height-map packer on its south edge. The APB port and the scan ports are on the west edge, and the east edge
has no pins.

The function, the registers and the reasons behind the rules below are given in the HFU specification and the HFU
interface.

Outline and pins
----------------

The outline follows from the cell area at 54% utilization, so the die and core sizes are taken from the final
layout. The LEF of the hand-off is the reference for every shape.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die size
     - 3,243.84 x 831.60 um (2.698 mm2), from run 04
   * - core size
     - 3,223.68 x 808.92 um, four times as wide as tall, from run 04
   * - SRAM macros
     - 6, in three stacks along the south core edge, 565,254 um2 together
   * - north edge
     - 371 signal pins on Metal2
   * - south edge
     - 80 signal pins on Metal2
   * - west edge
     - 105 signal pins on Metal3
   * - east edge
     - no pins
   * - signal routing
     - Metal1 to Metal5
   * - supply pins
     - ``VDD`` and ``VSS`` stripes on TopMetal1
   * - TopMetal2
     - not used by the block
   * - power at the workload
     - 61.9 mW at the typical corner, from the sign-off run of run 04
   * - scan chain lengths
     - chains 0 to 7 on ``clk`` with 1,026 or 1,027 flip-flops each, chain 8 on ``pclk`` with 88, from run 04

The link pins of each lane sit above that lane's slices, and ``clk``, ``rst_n``, ``in_valid``, ``in_sol``,
``in_sof``, ``in_eof`` and ``in_ready`` are placed together at the middle of the north edge. The ``clk`` tree of the
block starts there. On the south edge the results of each lane leave from its lane channel, and ``out_valid``,
``out_sol``, ``out_sof`` and ``out_eof`` follow the pins of lane 1. Place the phase-extraction block and the packer
so that their registers for each lane face these pins.

Pixel link and latency
----------------------

The north link is a valid and ready interface. A beat of four pixels is accepted at a rising ``clk`` edge at which
``in_valid`` and ``in_ready`` are both 1. ``in_ready`` is low only while the core is in reset, until the first edge
after it leaves reset, and for one cycle of each APB access to a calibration word, so the phase-extraction block
must hold its beat while ``in_ready`` is low.

The latency ``LAT`` is fixed at 12 cycles. A beat accepted at edge ``n`` is on the south pins with ``out_valid`` = 1
at edge ``n + 12``, where the packer samples it. The south link has no ready, so the packer must take a result beat
at every edge at which ``out_valid`` is 1. Beats keep their order and spacing, so a gap on the north link, such as the
stall cycle of a calibration access, reappears as a cycle with ``out_valid`` = 0 twelve cycles later. The
phase-extraction block delays its grayscale stream by the same 12 cycles, so the packer pairs each result beat with
the grayscale beat that it samples at the same edge. ``LAT`` does not change with the layout, the configuration or
the traffic.

When ``out_valid`` is 0 the markers ``out_sol``, ``out_sof`` and ``out_eof`` are 0, and the other south outputs keep
the values of the last result beat. After a core reset every south output is 0.

Throughput and blanking
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - throughput within a line
     - 4 pixels per cycle, one 1,024-pixel line in 256 cycles
   * - horizontal blanking
     - none needed, lines may follow each other with no gap
   * - vertical blanking for new offsets
     - at least 768 cycles from the acceptance of the ``in_eof`` beat to that of the next ``in_sof`` beat
   * - frame length for offset learning
     - at most 4,096 lines

With at least 768 cycles of vertical blanking the region offsets learned in one frame always apply to the next
frame. With less than 16 cycles they never do, and in between either outcome may occur. ``STATUS.OFFSET_LATE`` tells
your software which one happened (the HFU interface, section Registers). A shorter blanking costs no pixels, only
the offset update.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 137 MHz (7.30 ns)
     - 25 MHz (40 ns)
     - 0.22 ns
     - 0.05 ns
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.6 ns
     - 0.05 ns

``pclk`` is asynchronous to ``clk`` and may have any phase and a different source. Every crossing between the two
is made inside the block, so you need no constraint between them at the chip level other than treating them as
asynchronous. The jitter of the clocks that you deliver must fit within the uncertainty above.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each one must be held low for at least 80 ns.
They may be asserted and released in any order, together or apart, and either one may be used alone. Inside the
block each reset is synchronized to its clock, so the core enters and leaves reset two or three ``clk`` edges after
``rst_n`` changes. The APB front end follows ``presetn`` in the same way on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps or shows
   * - ``rst_n``
     - the pipeline with the beats in flight, the column counter, the line and frame state, the accumulator, the
       divider, the offsets, the configuration and status registers, and the frame count
     - keeps the calibration memories. ``in_ready`` is low, and every APB access ends at once with ``apb_slverr``
   * - ``presetn``
     - the APB front end only
     - keeps the whole core, and the pixel link runs on. ``apb_ready`` is low while the front end is in reset

The calibration memories have no reset, so your software writes every calibration word after power-up before it
relies on the heights. The behaviour of an APB access that meets a reset is given in the HFU interface, section
Where requests meet.

Port budgets
------------

Each budget is the share of the period that belongs to the logic and wires outside the block. For an input it is
the latest arrival at the pin after the clock edge, and for an output it is the time that the outside needs from the
pin to its capturing register. The clock edge is taken at the mean arrival of the clock at the block's registers,
so the skew between your registers and that mean arrival comes out of your share. The minimum of 0 ns means that
inputs must not change before that edge and that outputs do not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Maximum
     - Minimum
   * - ``in_*`` inputs, ``in_ready``
     - north
     - ``clk``
     - 2.9 ns of 7.30 ns
     - 0 ns
   * - ``out_*``
     - south
     - ``clk``
     - 2.9 ns of 7.30 ns
     - 0 ns
   * - ``apb_*``
     - west
     - ``pclk``
     - 11 ns of 20 ns
     - 0 ns
   * - ``scan_en``, ``scan_mode``, chains 0 to 7 in function mode
     - west
     - ``clk``
     - 2.9 ns of 7.30 ns
     - 0 ns
   * - chain 8 in function mode
     - west
     - ``pclk``
     - 11 ns of 20 ns
     - 0 ns
   * - every port in shift mode
     - all
     - ``pclk`` for ``apb_*``, ``presetn`` and chain 8, ``clk`` for the others
     - 10 ns of 40 ns
     - 0 ns

Every input is timed as driven by an sg13g2_buf_4, and every output with a load of 20 fF. Drive each input at least
that strongly, and keep the load on each output within 20 fF.

What the chip supplies
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Requirement
   * - ``clk``
     - 137 MHz in function mode and 25 MHz in shift mode, entering at the middle of the north edge
   * - ``pclk``
     - 50 MHz in function mode and 25 MHz in shift mode, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous, active low, each held low for at least 80 ns
   * - ``scan_en``, ``scan_mode``
     - both 0 in function mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - nine chains shifted at 25 MHz, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``
   * - power
     - ``VDD`` and ``VSS`` connected to the TopMetal1 stripes of the block
   * - TopMetal2
     - free over the whole block for the chip's supply straps and feed-through routes

``scan_mode`` = 1 bypasses the reset synchronizers and drives both resets straight from their pins, so the tester
controls ``rst_n`` and ``presetn`` directly in shift mode. No chain mixes the two clocks, so the chains need no
lockup latch.

The block's grid runs from the TopMetal1 stripes through via stacks to the Metal1 rails and through Metal5 straps
to the SRAM macros. The block is held to a static drop of at most 2% of the supply per rail, measured from
its TopMetal1 stripes at the power of the workload. Your chip grid must therefore deliver the supply to those
stripes within the drop that remains in the chip's budget. Connect each TopMetal1 stripe to your TopMetal2 straps
where they cross it.

Pin order
---------

The west edge holds, from north to south, ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
``apb_addr[0]`` to ``apb_addr[13]``, ``apb_wdata[0]`` to ``apb_wdata[31]``, ``apb_rdata[0]`` to ``apb_rdata[31]``,
``apb_ready``, ``apb_slverr``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[8]`` and ``scan_out[0]`` to
``scan_out[8]``, spread evenly over the core height. The north and south edges are listed below.

.. csv-table:: North edge
   :file: pins/north.csv
   :header-rows: 1

.. csv-table:: South edge
   :file: pins/south.csv
   :header-rows: 1

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the final run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the layout of the block
   * - LEF
     - the abstract with outline, pins and blockages, for placement and routing at the chip level
   * - Liberty
     - the timing model at the slow corner (1.08 V, 125 C) and at the fast corner
   * - netlist
     - the scan-inserted gate-level netlist, for chip-level simulation, equivalence and test patterns
   * - SPEF
     - the parasitics extracted from the final layout
   * - SDC
     - the constraints of the function and shift modes
