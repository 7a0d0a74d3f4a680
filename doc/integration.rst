HFU integration guide
=====================

The height fusion unit (HFU) is a flat hard macro in IHP SG13G2 that turns the wrapped fringe phases of two
projectors into one calibrated height per pixel. It contains six SRAM macros in a strip four times as wide as it is
tall, and it runs at 137 MHz at the slow corner. You place it between the phase-extraction block on its north edge
and the height-map packer on its south edge. The APB port and the scan ports are on the west edge, and the east edge
has no pins.

The function, the registers and the reasons behind the rules below are given in the HFU specification and the HFU
interface. Everything described here is release 1.3, the signed-off release. Figures measured on the layout come
from run 17a, its sign-off from a clean checkout of its commit, unless a row names another run.

Outline and pins
----------------

The outline of releases 1.1 to 1.3 is a 4:1 die within the die area that 54% utilization gave the netlist frozen
at run 04. The LEF of the hand-off is the reference for every shape, and the changes from earlier releases are
listed under Revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die size
     - 3,281.28 x 820.26 um (2.692 mm2), 4.0003:1
   * - core size
     - 3,261.12 x 797.58 um, inside a margin of 10.08 um at the west and east edges and 11.34 um at the north and
       south edges
   * - SRAM macros
     - 6, in three stacks along the south core edge, 565,255 um2 together
   * - north edge
     - 371 signal pins on Metal2
   * - south edge
     - 80 signal pins on Metal2
   * - west edge
     - 105 signal pins on Metal3
   * - east edge
     - no pins
   * - supply pins
     - ``VDD`` and ``VSS`` stripes on TopMetal1
   * - TopMetal2
     - not used by the block

The link pins of each lane sit above that lane's slices, and ``clk``, ``rst_n``, ``in_valid``, ``in_sol``,
``in_sof``, ``in_eof`` and ``in_ready`` are placed together at the middle of the north edge. The ``clk`` tree of the
block starts there. On the south edge the results of each lane leave from its lane channel, and ``out_valid``,
``out_sol``, ``out_sof`` and ``out_eof`` follow the pins of lane 1. Place the phase-extraction block and the packer
so that their registers for each lane face these pins.

Pin order
---------

The north and south tables below give every pin of the two neighbours' edges from west to east, with its centre.
The west edge holds, from north to south, ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
``apb_addr[0]`` to ``apb_addr[13]``, ``apb_wdata[0]`` to ``apb_wdata[31]``, ``apb_rdata[0]`` to ``apb_rdata[31]``,
``apb_ready``, ``apb_slverr``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[8]`` and ``scan_out[0]`` to
``scan_out[8]``, spread evenly over the core height.

.. csv-table:: North edge
   :file: pins/north.csv
   :header-rows: 1

.. csv-table:: South edge
   :file: pins/south.csv
   :header-rows: 1

Pixel link and latency
----------------------

The north link is a valid and ready interface. A beat of four pixels is accepted at a rising ``clk`` edge at which
``in_valid`` and ``in_ready`` are both 1. ``in_ready`` is low only while the core is in reset, until the first edge
after it leaves reset, and for one cycle of each APB access to a calibration word, so the phase-extraction block
must hold its beat while ``in_ready`` is low. How long an APB access takes is given in the HFU interface, section
APB.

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

Both clocks are constrained with a duty cycle of 50%. ``pclk`` is asynchronous to ``clk`` and may have any phase and
a different source. Every crossing between the two is made inside the block, so you need no constraint between them
at the chip level other than treating them as asynchronous. The jitter of the clocks that you deliver must fit within
the uncertainty above.

The clock enters at its pin and is distributed by the block's own tree. Its insertion delay from the pin to the
registers, as the timing models give it (run 17a), is the figure that your clock tree allows for:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, earliest to latest
     - Fast corner, earliest to latest
   * - ``clk``
     - 1.098 to 2.662 ns
     - 0.505 to 1.197 ns
   * - ``pclk``
     - 0.694 to 0.794 ns
     - 0.328 to 0.377 ns

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each one must be held low for at least 80 ns.
They may be asserted and released in any order, together or apart, and either one may be used alone. Inside the
block each reset is synchronized to its clock, so the core enters reset at the second or third ``clk`` edge after
``rst_n`` falls, and leaves it at the third or fourth edge after ``rst_n`` rises. The APB front end follows
``presetn`` in the same way on ``pclk``.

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

Every input is timed as driven by an sg13g2_buf_4, and every port with a load of 20 fF. Drive each input at least
that strongly, and keep the load on each output within 20 fF.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Mode
     - SDC
     - ``scan_en``, ``scan_mode``
     - Exceptions
   * - function
     - ``hfu_func.sdc``
     - 0, 0
     - ``rst_n`` and ``presetn`` bounded to 7.30 ns with no hold check. Paths between ``clk`` and ``pclk`` bounded to
       7.30 ns with no hold check. No hold check from the stacks' staging registers to the calibration macros' data
       and mask pins, which they keep stable at every write
   * - shift
     - ``hfu_shift.sdc``
     - 1, 1
     - paths between ``clk`` and ``pclk`` bounded to 40 ns with no hold check. No hold check from the staging
       registers to the calibration macros' data and mask pins

Both files set the clocks, uncertainties, 5% derates early and late on cells and nets, drivers, loads and the port
budgets above. Each budget counts from a reference pin (``set_input_delay -reference_pin``), the clock pin of the
block register whose clock arrives nearest the mean register arrival at both corners. A budget then starts at the
clock's arrival at that pin instead of at the clock's edge on the ``clk`` or ``pclk`` port, so your timing of the
block follows the block's own clock tree at every corner. Propagate the clocks after you read a file
(``set_propagated_clock [all_clocks]``), because on an ideal clock the reference pins have no effect.

In the project the constraint files find these pins at run time with ``at_mean_arrival``, a helper of the sign-off
command. The hand-off files are generated from the final database by ``flow/handoff_sdc.tcl`` with the pins that the
helper chose written out by their full names, and a comment in each file gives the arrivals that chose them. They
load with the hand-off views alone (netlist, SPEF and the kit's cell and SRAM Liberty of one corner) and source no
other file.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin (run 17a)
     - Arrival at slow, mean and pin
     - Arrival at fast, mean and pin
   * - ``clk``
     - ``gen_lane[2].u_lane.u_proj0.h3_height_q[5]$_DFF_P_/CLK``
     - 1.9476 ns, 1.9484 ns
     - 0.8655 ns, 0.8638 ns
   * - ``pclk``
     - ``apb_rdata[10]$_SDFF_PP0_/CLK``
     - 0.9673 ns, 0.9664 ns
     - 0.4159 ns, 0.4167 ns

Scan chains
-----------

Test mode is ``scan_en`` = 1 and ``scan_mode`` = 1, with both clocks at 25 MHz. ``scan_in[i]`` shifts through chain
``i`` to ``scan_out[i]`` on the rising edge of the chain's clock. ``scan_mode`` = 1 bypasses the reset
synchronizers and drives both resets straight from their pins, so the tester controls ``rst_n`` and ``presetn``
directly. No chain mixes the two clocks, so the chains need no lockup latch. Shifting also drives the memories'
enables from the chains, so the calibration is undefined after a scan test and must be loaded again over APB.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each (run 17a)
   * - 0 to 6
     - ``clk``
     - 1,049
   * - 7
     - ``clk``
     - 1,050
   * - 8
     - ``pclk``
     - 88

``make scan-shift-final`` shifts a pattern through all nine chains of the final netlist, which is the netlist of the
hand-off.

Spare cells
-----------

The base layers carry 48 clusters of spare cells for a change that is made in the metal layers alone. The hand-off
carries them: the final netlist as cells whose inputs are all on tie cells and whose outputs are open, the GDS with
their layouts, and the LEF with the block's obstructions over them like over every other cell. A cluster is one row of cells, named ``spare_<cluster>_NN`` in row order, with its tie cells
``spare_<cluster>_tieK`` among them. A logic cluster holds two ``sg13g2_sdfrbpq_1``, two ``sg13g2_xor2_1``, an
``sg13g2_xnor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_a22oi_1``, an ``sg13g2_mux2_2``, an
``sg13g2_nand3_1``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2`` and an ``sg13g2_buf_4``. A
drive cluster holds an ``sg13g2_sdfrbpq_1``, two each of ``sg13g2_buf_8``, ``sg13g2_buf_4`` and ``sg13g2_inv_4``, and
an ``sg13g2_mux2_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_xor2_1``. Every register of the design stands
within 300 um of a cluster's centre, counted along x plus along y. The places below are in the die's coordinates, with
the origin at its south-west corner, as the spares stage placed them and as ``make spare-report`` prints them from
the final database of run 17a.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Cluster
     - Kind
     - x (um)
     - y of the row (um)
   * - ``spare_lane0_p0_low``
     - logic
     - 289.44 to 382.56
     - 461.16
   * - ``spare_lane0_p0_high``
     - logic
     - 289.44 to 382.56
     - 695.52
   * - ``spare_lane0_p1_low``
     - logic
     - 524.64 to 617.76
     - 461.16
   * - ``spare_lane0_p1_high``
     - logic
     - 524.64 to 617.76
     - 695.52
   * - ``spare_lane0_channel_low``
     - logic
     - 82.08 to 175.20
     - 98.28
   * - ``spare_lane0_channel_high``
     - logic
     - 82.08 to 175.20
     - 272.16
   * - ``spare_lane1_p0_low``
     - logic
     - 675.36 to 768.48
     - 461.16
   * - ``spare_lane1_p0_high``
     - logic
     - 675.36 to 768.48
     - 695.52
   * - ``spare_lane1_p1_low``
     - logic
     - 892.80 to 985.92
     - 461.16
   * - ``spare_lane1_p1_high``
     - logic
     - 892.80 to 985.92
     - 695.52
   * - ``spare_lane1_channel_low``
     - logic
     - 1,118.88 to 1,212.00
     - 98.28
   * - ``spare_lane1_channel_high``
     - logic
     - 1,118.88 to 1,212.00
     - 272.16
   * - ``spare_lane2_p0_low``
     - logic
     - 2,294.88 to 2,388.00
     - 461.16
   * - ``spare_lane2_p0_high``
     - logic
     - 2,294.88 to 2,388.00
     - 695.52
   * - ``spare_lane2_p1_low``
     - logic
     - 2,512.32 to 2,605.44
     - 461.16
   * - ``spare_lane2_p1_high``
     - logic
     - 2,512.32 to 2,605.44
     - 695.52
   * - ``spare_lane2_channel_low``
     - logic
     - 2,068.80 to 2,161.92
     - 98.28
   * - ``spare_lane2_channel_high``
     - logic
     - 2,068.80 to 2,161.92
     - 272.16
   * - ``spare_lane3_p0_low``
     - logic
     - 2,663.04 to 2,756.16
     - 461.16
   * - ``spare_lane3_p0_high``
     - logic
     - 2,663.04 to 2,756.16
     - 695.52
   * - ``spare_lane3_p1_low``
     - logic
     - 2,898.24 to 2,991.36
     - 461.16
   * - ``spare_lane3_p1_high``
     - logic
     - 2,898.24 to 2,991.36
     - 695.52
   * - ``spare_lane3_channel_low``
     - logic
     - 3,105.60 to 3,198.72
     - 98.28
   * - ``spare_lane3_channel_high``
     - logic
     - 3,105.60 to 3,198.72
     - 272.16
   * - ``spare_centre0_low``
     - logic
     - 1,122.72 to 1,215.84
     - 491.40
   * - ``spare_centre0_high``
     - logic
     - 1,122.72 to 1,215.84
     - 703.08
   * - ``spare_centre1_low``
     - logic
     - 1,436.64 to 1,529.76
     - 491.40
   * - ``spare_centre1_high``
     - logic
     - 1,436.64 to 1,529.76
     - 703.08
   * - ``spare_centre2_low``
     - logic
     - 1,751.04 to 1,844.16
     - 491.40
   * - ``spare_centre2_high``
     - logic
     - 1,751.04 to 1,844.16
     - 703.08
   * - ``spare_centre3_low``
     - logic
     - 2,065.44 to 2,158.56
     - 491.40
   * - ``spare_centre3_high``
     - logic
     - 2,065.44 to 2,158.56
     - 703.08
   * - ``spare_apb_regs_low``
     - logic
     - 82.08 to 175.20
     - 464.94
   * - ``spare_apb_regs_high``
     - logic
     - 82.08 to 175.20
     - 691.74
   * - ``spare_lane3_upper_low``
     - logic
     - 3,105.60 to 3,198.72
     - 464.94
   * - ``spare_lane3_upper_high``
     - logic
     - 3,105.60 to 3,198.72
     - 691.74
   * - ``spare_stackA_west``
     - drive
     - 184.32 to 247.68
     - 181.44
   * - ``spare_stackA_east``
     - drive
     - 1,052.64 to 1,116.00
     - 181.44
   * - ``spare_stackA_strip_west``
     - drive
     - 487.20 to 550.56
     - 143.64
   * - ``spare_stackA_strip_east``
     - drive
     - 748.80 to 812.16
     - 143.64
   * - ``spare_stackB_west``
     - drive
     - 1,215.84 to 1,279.20
     - 196.56
   * - ``spare_stackB_east``
     - drive
     - 2,002.56 to 2,065.92
     - 196.56
   * - ``spare_stackB_strip_west``
     - drive
     - 1,491.84 to 1,555.20
     - 226.80
   * - ``spare_stackB_strip_east``
     - drive
     - 1,726.08 to 1,789.44
     - 226.80
   * - ``spare_stackC_west``
     - drive
     - 2,165.76 to 2,229.12
     - 181.44
   * - ``spare_stackC_east``
     - drive
     - 3,034.08 to 3,097.44
     - 181.44
   * - ``spare_stackC_strip_west``
     - drive
     - 2,468.64 to 2,532.00
     - 143.64
   * - ``spare_stackC_strip_east``
     - drive
     - 2,730.24 to 2,793.60
     - 143.64

The spares are fixed and dont_touch. A spare flip-flop has its clock and reset on a tie cell and is in no scan chain,
so a change that uses one must clock it from the leaf of the clock gate that clocks its neighbours and splice it into
their chain. The specification (section Spare cells) gives the rules of such a change.

Supplies and power
------------------

``VDD`` and ``VSS`` are TopMetal1 stripes 2.2 um wide that run over the core height, 42 of ``VDD`` and 43 of
``VSS``, alternating at 37.8 um. The block's grid runs from these stripes through via stacks to the Metal1 rails
and through Metal5 straps to the SRAM macros. Connect each stripe to your TopMetal2 straps where they cross it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run 17a)
   * - power at the workload
     - 62.6 mW at the typical corner
   * - static drop, ``VDD``
     - 0.084% of the supply, fed over all its TopMetal1 stripes
   * - static drop, ``VSS``
     - 0.098% of the supply, fed over all its TopMetal1 stripes
   * - block's drop budget
     - 2% per rail

Your chip grid must deliver the supply to the stripes within the drop that remains in the chip's budget.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - Metal1 to Metal5
     - signal routing, Metal1 rails, Metal5 straps over the macros, signal pins on Metal2 and Metal3
   * - TopMetal1
     - supply stripes and pins
   * - TopVia2, TopMetal2
     - free over the whole block for the chip's supply straps and feed-through routes

The LEF abstract covers each layer from Metal1 to TopMetal1 with one obstruction from x = 0 to 3,271.20 um over the
full height, so the chip routes across the block on TopMetal2 alone. The east 10.08 um of the die hold no shapes.

What the chip must do
---------------------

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
   * - power
     - ``VDD`` and ``VSS`` joined to the TopMetal1 stripes from TopMetal2
   * - fill and density
     - metal and active fill over the block and its surroundings, and the density rules checked at the chip level.
       The block's DRC runs (run 17a with 590 rules and run 16j with 862 on the same layout, no violation) did not
       check density
   * - antennas
     - a diode (sg13g2_antennanp) on each net across the block's edge, beside the block's input pin and beside each
       gate that a block output drives. The LEF carries no antenna figures, so the chip's antenna repair cannot see
       the gates behind the block's pins
   * - timing models
     - your own drivers, loads, derates and clock uncertainty on the HFU instance, since the models carry none

Timing models
-------------

The models are written by OpenROAD's ``write_timing_model`` from the function mode's SDC, one corner in each session,
with the extracted parasitics of that corner. Before they are written, the SDC loses its ``set_driving_cell``,
``set_load`` and ``set_timing_derate`` lines. The tool counts a port's driving cell and load into its arcs (the 20 fF
on each output came out twice in a first trial, 31 ps at the slow corner), and it derates only the last cell of a
clock-to-output arc. A session holds one corner alone, because with several corners loaded the fast model gets the
slow clock-to-output and hides hold misses at the chip level.

.. list-table::
   :header-rows: 1

   * - Model
     - Cell libraries
     - SRAM libraries
   * - ``hfu_slow``
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - ``hfu_fast``
     - fast_1p32V_m40C
     - fast_1p32V_m55C

Every input has a setup and a hold arc against its clock (``in_*`` and ``scan_in[0]`` to ``scan_in[7]`` against
``clk``, ``apb_*`` and ``scan_in[8]`` against ``pclk``), and every output a clock-to-output table over loads from
1 fF to 1.2 pF. ``rst_n`` has setup arcs against ``clk`` and ``pclk`` and ``presetn`` against ``pclk``, from their
bound of 7.30 ns, and neither has a hold arc. ``scan_en`` and ``scan_mode``, held at 0, and ``apb_addr[1:0]``, which
are ignored, have no arcs. The models describe the function mode, and the shift mode is met through the budgets of
the shift SDC.

The block's 5% derates are left out of the models. Clock-to-output and insertion arcs are cell delays and take your
``set_timing_derate -cell_delay``. Setup and hold arcs are checks, which that derate leaves alone. The block's
derates would raise them as follows (run 17a, ``make liberty-check``), and the block's sign-off covers this share as
long as each port is
kept within its budget:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - setup
     - up to 0.238 ns (``in_valid``)
     - up to 0.094 ns (``in_sol``)
   * - hold
     - up to 0.159 ns (``in_valid``)
     - up to 0.070 ns (``in_valid``)
   * - clock-to-output
     - up to 0.176 ns (``scan_out[5]``)
     - up to 0.073 ns (``scan_out[5]``)
   * - ``clk`` insertion
     - up to 0.133 ns
     - up to 0.060 ns

``make liberty-check`` compares every arc of each model with a full timing run of the block at its corner, with the
same SDC and SPEF and a load of 20 fF on each output. For an input the full run gives the data delay from the pin to
each register, less the register's clock latency, plus its setup or hold time. For an output it gives the latest
arrival at the pin, and for a clock the earliest and latest arrival at the registers. The check fails on any
difference above 10 ps and on any arc that one side has and the other lacks.

Setup, hold and insertion figures agree to the models' five decimals. Clock-to-output differs because the model
puts the table of each output's last buffer behind a fixed delay, at the input slew that the buffer had in the full
run, so the wire between buffer and pin is only approximated. The largest difference is -3.0 ps at the slow corner
(``out_height[50]``) and -1.5 ps at the fast corner (``out_height[19]``) (run 17a). The earliest clock-to-output lies
within 0.7 ps of the latest, so one table serves both setup and hold. The tolerance of 10 ps leaves room for that lookup error
and is a fifth of the 50 ps hold uncertainty, which the chip's hold checks on these ports carry.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the final routed database, each one only when its
inputs have changed. None of them is committed. The build times are those of run 17a on 8 threads, 181 s for the
whole set.

.. list-table::
   :header-rows: 1
   :widths: 18 22 46 14

   * - View
     - File
     - Contents
     - Build time
   * - GDS
     - ``hfu.gds``
     - the layout of the block, with the SRAMs
     - under 1 s
   * - LEF
     - ``hfu.lef``
     - the abstract with size, pins and obstructions
     - 7 s
   * - netlist
     - ``hfu.v``, ``hfu_power.v``
     - the scan-inserted final netlist, without and with supply connections
     - 3 s
   * - Liberty and SPEF, slow
     - ``hfu_slow.lib``, ``hfu_slow.spef``
     - timing model and parasitics at the slow corner, with maximum RC
     - 38 s
   * - Liberty and SPEF, fast
     - ``hfu_fast.lib``, ``hfu_fast.spef``
     - timing model and parasitics at the fast corner, with minimum RC
     - 37 s
   * - SDC
     - ``hfu_func.sdc``, ``hfu_shift.sdc``
     - the constraints of the function and shift modes, with the reference pins resolved on the final layout
     - 40 s and 48 s
   * - slice report
     - ``slices.rpt``
     - every lane register in its slice and in order, and the capture rows along their macros
     - 8 s

The SPEF files hold the parasitics of one extraction from the final layout with the kit's RC rules, the
capacitance raised by 12% at the slow corner and lowered by 12% at the fast corner. These are the maximum and
minimum RC of the block's sign-off timing, and the files equal its parasitics net for net.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Check
     - What it shows (run 17a)
     - Run time (run 04d, 3 threads)
   * - ``make lef-check``
     - the LEF has the die's size, every signal pin on its edge, layer and place in the pin order, ``VDD`` and
       ``VSS`` with the database's TopMetal1 shapes, obstructions over the block's shapes on Metal1 to Metal5 and
       nothing on TopVia2 or TopMetal2. All six pass
     - 18 s
   * - ``make lef-check-bad``
     - the check fails all six on a copy that is smaller, has ``apb_sel`` on Metal4, ``in_valid`` and ``in_sol``
       swapped, ``VSS`` on Metal5, no Metal3 obstruction and an obstruction on TopMetal2
     - 16 s
   * - ``make liberty-check``
     - 1,955 arcs of each model within 10 ps of the full run
     - 123 s slow, 133 s fast
   * - ``make liberty-check-bad``
     - the comparison fails on a copy of the slow model whose rising clock-to-output table of ``out_height[0]`` is
       scaled by 1.02 (54 ps), and on that arc alone
     - 123 s
   * - ``make sdc-check``
     - each SDC file loads in a fresh OpenSTA session with the hand-off netlist, SPEF and Liberty of one corner,
       with no warning, no ``source`` command and no path under ``/opt``. Its worst setup and hold slacks, over all
       paths and over the port paths, stay within 1 ps of those of the project's own file in a second session, beyond
       the distance between the two files' reference registers, which must stay within 5 ps. That distance is
       at most 1.5 ps at the slow corner and 1.6 ps at the fast corner, because a session of one corner picks the register
       nearest its own mean. All four modes and corners pass
     - 30 s for each mode and corner (4 threads)
   * - ``make sdc-check-bad``
     - the check fails on copies of the function mode's file whose reference pins name no pin, which source the
       helper again, and which have no reference pins (hold slack 1.86 ns off), each for its own reason
     - 30 s for each copy (4 threads)
   * - ``make slice-report``
     - 4,252 of 4,252 register bits pass, 320 of them in capture rows
     - 3 s

Revisions
---------

Release 1.3 has the same outline, pins, pin order and timing budgets as release 1.2, and the same spare cell clusters.
Its RTL follows the HFU specification, section Region offset, for frames whose ``in_eof`` beat comes within three
cycles of their ``in_sof`` beat. The cells inside the block were placed and routed again from the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Change from release 1.2
   * - chip floorplan
     - None. The LEF has the same size, pins and obstructions.
   * - your software
     - A frame whose ``in_eof`` beat is accepted within three cycles of its ``in_sof`` beat no longer sets
       ``STATUS.OFFSET_LATE`` for its own division, and its offsets apply to the next frame. The ``in_sof`` beat of such a frame makes
       the finished offsets of the frame before it active.
   * - chip netlist and timing
     - The Liberty models, the SPEF, the clock insertion figures and the reference pins of the hand-off SDC files are
       those of the new layout. The spare cells keep their names and clusters.
   * - a later change in the metal layers
     - Start from the final database that ``make final`` builds from release 1.3's commit, and take the cells of
       the section Spare cells by their names.

Release 1.2 has the same outline, pins, pin order, function and timing budgets as release 1.1, and the same netlist
apart from the spare cells and their ties. The cells inside the block were placed and routed again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Change from release 1.1
   * - chip floorplan
     - None. The LEF has the same size, pins and obstructions.
   * - chip netlist and timing
     - The final netlist carries 744 spare cells and 288 tie cells (section Spare cells), which timing sees as
       unclocked registers and gates with constant inputs. The Liberty models, the SPEF, the clock insertion
       figures and the reference pins of the hand-off SDC files are those of the new layout.
   * - a later change in the metal layers
     - Start from the final database that ``make final`` builds from release 1.2's commit, and take the cells of
       the section Spare cells by their names.

Release 1.1 has the same netlist, ports, function, timing budgets and pin order as release 1.0. Only the outline and
the placement inside it changed, and the hand-off SDC files no longer need the sign-off command's helper.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Change from release 1.0
   * - chip floorplan
     - The die is 3,281.28 um by 820.26 um instead of 3,243.84 um by 831.60 um, so the block is 37.44 um wider and
       11.34 um lower. Take the size from the new LEF. The ``VDD`` and ``VSS`` stripes on TopMetal1 keep their pitch
       and their offset from the core's west edge. There are 44 ``VDD`` shapes instead of 43 (run 11b), and the LEF
       gives their new lengths. The obstruction on Metal1 to TopMetal1 ends at x = 3,271.20 um instead of
       3,233.76 um.
   * - phase-extraction block (north edge)
     - The north edge is at y = 820.26 um instead of 831.60 um. Every pin keeps its order and layer. The link pins
       of lane 0 move east by 9.60 um and those of lane 3 by 28.80 um. Lanes 1 and 2 have their pins over slices that
       are 30 um narrower, so lane 1's move by -20.16 to +9.60 um and lane 2's by +28.80 to +58.56 um. ``clk``,
       ``rst_n``, ``in_valid``, ``in_sol``, ``in_sof``, ``in_eof`` and ``in_ready`` move east by 18.72 um with the
       middle of the edge. The north table under Pin order gives every new position.
   * - height-map packer (south edge)
     - The south edge stays at y = 0. Every pin keeps its order and layer and moves east with its lane channel:
       lane 0's by 0 to 9.12 um, lane 1's by 9.60 to 17.28 um, lane 2's by 19.68 to 28.80 um and lane 3's by 28.80
       to 37.44 um. ``out_valid``, ``out_sol``, ``out_sof`` and ``out_eof`` move by 17.76 to 19.20 um. The south
       table under Pin order gives every new position.
   * - APB and test controller (west edge)
     - The pins keep their order on Metal3 and are spread over the lower core, so each moves down by 0 to 11.34 um:
       ``pclk`` most, ``scan_out[8]`` least.
   * - chip timing
     - The SDC files of the hand-off name their reference pins instead of sourcing the sign-off command's helper, and
       load with the hand-off views alone (see Constraints by mode). The Liberty models, the SPEF and the clock
       insertion figures are those of the new layout.
