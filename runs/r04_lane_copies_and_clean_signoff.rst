Run 04: lane copies, repair at global route and a sign-off from a clean checkout
================================================================================

Run 03 ended 4.914 ns short of the period, with the worst path from lane 0's copy of the broadcast offsets into
lane 3. This run keeps each lane's register copies through synthesis, mends the clock tree around its clock gates and
macros, repairs timing on the global routes, and takes the result through ``make signoff`` from a clean checkout.
Runs 04a to 04d used 8 threads. Runs 04a to 04c ran in the development build folder, run 04d in a fresh clone.

04a: the lane copies kept through synthesis
-------------------------------------------

The synthesized netlist of run 03 held only lane 0's copy of ten lane registers: ``cfg_threshold_q``,
``cfg_tolerance_q``, the valid bits of the stages from XF to F2, and ``u_offsets.gen_lane[0].h3_offset_q``. Flat
synthesis merges registers with equal inputs, so one copy drove all four lanes. The synthesis hook now sets a keep
attribute on every flip-flop that drives a lane register (``flow/synth_names.tcl``). The netlist then has 8,298
flip-flops instead of 8,066, and every lane has the same registers. ``signoff run --only equiv,structure,rtl`` on
the new netlist passed equivalence (6 of 6 items) and structure (7 of 7).

The floorplan grows with the cells at 54% utilization::

   synthesis   35925 cells of  654209 um2, besides 9383 buffers and ties of 68098 um2, and macros of 565255 um2
   scan flip-flops 8298
   core            3223.68 x 808.92 um
   die             3243.84 x 831.60 um

The slice stage also keeps the outer capture flip-flops over their macro now. Centred on the first and last pins,
bits 0 and 31 of both line buffers had overhung the macro by up to 6.3 um. On the placed database the slice report
passed 4,252 of 4,252 bits.

The clock tree
--------------

The leaf buffers of run 03 stood far from their loads. In a copy of the tree stage on run 03's placed database,
349 of 2,619 clock buffers lay more than 100 um from the centre of their loads, the worst 607 um, and 1,485 register
clock pins lay more than 100 um from their leaf buffer. The worst leaf buffers drove clock gates of the offset rows:
placement had put the gates at x = 1,385 um, which chose their tap, and the tree builder moved them to their
registers at x = 853 um while it built the tree above them, so the leaf buffers stayed behind. The tree stage now
places each clock gate among its registers before it chooses the taps (218 gates).

Sixteen clock buffers at the roots of gated trees drove 16 loads, against the kit's fanout limit of 8. The tree stage
now splits every clock buffer with more than 8 loads into new buffers of its type with at most 8 loads each, taken
west to east (14 in this run).

Global routing without repair, as in run 03, read::

   after global routing: setup slack -1.966 ns, hold slack -0.488 ns
   u_beat_ctrl.cal_write_enable_q[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.957    9.924   -1.966 (VIOLATED)
        1    0.261    3.335    2.700    9.644 ^ _64098_/Y (sg13g2_nor2_1)

The ``sg13g2_nor2_1`` drives one load 172 um away (half perimeter), but its routed wire carries 261 fF: the flip-flop
stands in stack A's channel, and the route from above the stack goes round the stack's end, because the macros block
Metal2 to Metal4. Electrical repair on the global routes took 23 s and setup repair (two passes) 25 s in a trial, and
left -1.181 ns. Both had not finished in run 03c, when the design missed by 3 ns on 362 endpoints. The global-route
stage now repairs slew and capacitance, setup and then hold with the scan controls free, each followed by an
incremental global route.

04b: repair at global route
---------------------------

::

   after global routing: setup slack -1.966 ns, hold slack -0.488 ns
   after electrical repair: setup slack -1.303 ns, hold slack -0.488 ns
   after setup repair: setup slack -1.130 ns
   after hold repair: setup slack -1.187 ns, hold slack -0.067 ns

The hold misses left were at the macros' address pins, and the macro clock pins had 0.54 to 0.56 ns of slew against
their limit of 0.38 ns. The macro clock pins hung on leaf nets whose buffers stood above the stacks, 580 to 780 um
of half perimeter away, and these wires too reach the channel only round the stack. Each macro now has a clock buffer
of its own (``sg13g2_buf_8``) beside its pins, fed from that leaf net.

04c: macro clock buffers
------------------------

::

   after the tree: setup slack -0.418 ns, hold slack -0.348 ns
   after setup repair: setup slack -0.138 ns
   after hold repair: setup slack -0.138 ns, hold slack 0.049 ns
   after global routing: setup slack -1.473 ns, hold slack -0.344 ns
   after electrical repair: setup slack -0.897 ns, hold slack -0.344 ns
   after setup repair: setup slack -0.717 ns
   after hold repair: setup slack -0.714 ns, hold slack 0.051 ns
   antenna nets on the global routes: 342

The worst setup paths at global route end in the accumulator's first sum (``u_accum.f2_sum_q``). The worst starts at
``u_accum.f1_res_q[1][37]``, which the placer put in stack C's channel at x = 2,720 um, and its adder cells lie from
x = 1,100 to 2,060 um, many of them in the pin strips of stack B's channel (y = 155 to 165 um). One slew and two
capacitance pins remained over their limits. The global router's first pass overflowed by 23 (7 on Metal3, 2 on
Metal4, 14 on Metal5), against 18 in 04a and 21 in run 03, and detailed routing cleared it.

A trial on 4 threads, not kept in the flow, balanced each macro clock pin with its capture rows at the tree stage by
a chain of ``sg13g2_buf_2`` ahead of the macro's clock buffer: 6 to 8 buffers a macro brought the pins within 0.044
ns of their capture rows with placement parasitics, and the tree's hold repair needed 764 buffers instead of 645. At
global route hold read -0.864 ns before repair, at ``gen_cal[3].u_cal.u_macro/A_DIN[21]``, and hold repair left
-0.124 ns (setup -0.580 ns). The delay chains were sized on placed wires, while the feed of each macro buffer
reaches the channel round the stack's end, so balancing has to be judged on the routed wires.

04d: ``make signoff`` from a clean checkout
-------------------------------------------

A fresh clone of commit 90cc362, with its build folder empty, ran ``make signoff THREADS=8``. Every stage up to
detailed routing matched the development build figure for figure (global route -0.714 ns, hold +0.051 ns). Detailed
routing ended with no violation in 21 minutes, with 3 antenna nets left after its two rounds.

The ECO stage then stopped twice. First its final placement check failed, because its repair had upsized
``u_lb0.rd_word_q[0]`` and ``[6]`` in their abutting FIRM capture row::

   u_lb0.rd_word_q\[1\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps u_lb0.rd_word_q\[0\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Holding the FIRM registers as don't-touch (commit 95c1e69) stopped the repair on their nets::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lb1.rd_word_q\[30\]

Since commit fba6f77 the ECO legalizes with the slice and capture registers free to move and fixes them again
afterwards. The clone was brought to that commit and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` went on in
the same build folder. The stages before the ECO did not rerun, because their inputs were unchanged by content.

The ECO then reported::

   routed: setup slack -1.603 ns, hold slack -0.238 ns
   slice and capture registers legalized with the rest: 4049
   nets changed by the repair: 405
   antenna nets: 0

Its electrical repair resized 1 instance and added 25 buffers on 42 nets, setup repair resized 32 instances and left
-1.060 ns on 5 endpoints, and hold repair added 41 buffers for +0.051 ns, all on the extracted routes before the
signal nets were routed again.

The sign-off command passed lock, design, size, structure, equiv, bench (15 of 15), coverage (100% of lines and
branches), crossings (162), antenna, placement, parasitics, corners, routing, grid, power (61.9 mW at the typical
corner on the workload), macros, rtl, constrained, exceptions, gatesim (22 of 22), sdc, mutants (30 of 30, 20 of 20
in control), ir (0.110% on ``VDD``, 0.122% on ``VSS``), lvs and goals. The kit's DRC deck ran 862 rules with no
violation in 5,942 s (density not checked). The verdict was FAIL on one item alone::

   fail pending/*: nothing fails under the pending row hfu:drc: remove the row

The row is removed. The open checks were::

   fail setup/func/slow_1p08V_125C: -1.7023 ns (at least 0), u_accum.f1_res_q[0][8]$_SDFF_PN0_/Q to
     u_accum.f2_sum_q[0][17]$_DFF_P_/D; 69 of 17473 endpoints miss, by 27.28 ns in all
   fail slew/func/slow_1p08V_125C: 47 pins over; worst gen_cal[3].u_cal.u_macro/A_DIN[55] 1.181 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 74 pins over; worst u_lb1.rd_word_q[15]$_DFF_P_/Q 440.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 258 ps (at most 150), u_offsets.h2_offset_q[30]$_DFF_P_/CLK; 33 of 8298 pins over

Slew and capacitance also miss at the typical corner (10 and 19 pins) and at the fast corner (2 and 7), in both
modes. Hold is met in both modes at every corner (worst +0.038 ns, fast), setup at the typical (+1.658 ns) and fast
(+2.533 ns) corners, and the shift mode meets setup everywhere. With ``--record`` the run wrote its figures to
``runs/signoff.csv``.

The worst setup paths by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ns)
     - Endpoints
   * - ``u_accum.f1_res_q``
     - ``u_accum.f2_sum_q``
     - -1.702
     - 7
   * - ``u_regs.cal_req_q``
     - ``u_beat_ctrl.cal_write_enable_q``
     - -1.515
     - 4
   * - ``u_regs.addr_q``
     - ``u_regs.rdata_q``
     - -1.111
     - 18
   * - ``u_regs.addr_q``
     - ``u_regs.offset_value_q``
     - -0.561
     - 4
   * - ``u_beat_ctrl.u2_region_q``
     - ``u_offsets.h1_offset_q``
     - -0.518
     - 8

The lane paths of run 03 no longer miss. All 33 clock pins over the slew limit belong to registers in the channels
of stacks A and C (y = 143 to 212 um), whose leaf buffers stand above the stacks (y = 355 to 363 um, one at 582 um):
the leaf wires reach them only round the stacks' ends.

The own checks ran after the sign-off command, in a sub-make. The platform appends its list of cells not to use to
the inherited one, so the sub-make saw other settings for the tree stage and the stages after it and built them a
second time, which took about an hour; their reports matched the first build figure for figure. Commit f41ae7b keeps
the list from growing. Results of the own checks on the final database:

``make signoff`` ended with ``10 passed, 1 failed``, the failure being the sign-off command's verdict. The hand-off
views were written at the slow and fast corners. ``scan-shift`` flushed 9 of 9 chains of the scan-inserted netlist,
and ``scan-shift-bad`` failed on chain 3 alone, as it should. ``reset-x`` and ``reset-x-gate`` found 3 of 3 release
orders clean, and ``reset-x-bad`` failed on ``out_valid`` in all three. ``slice-report`` passed 4,252 of 4,252 bits
(320 of them in capture rows), and ``slice-report-bad`` failed on its 10 damaged bits and no others. ``pin-order``
found no failure and rewrote the pin tables for the new outline. ``scan-shift-final``, added after this run, was run
by hand on its final netlist and flushed 9 of 9 chains in 94 s.

With the hand-off's extracted parasitics and no derate, the slow corner reads setup -1.073 ns and the fast corner
hold +0.035 ns. ``measure``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` registers (8,210 pins): insertion min, mean, max
     - 1.447, 2.058, 2.696 ns
     - 0.715, 1.011, 1.400 ns
   * - ``clk`` register skew
     - 1.248 ns
     - 0.685 ns
   * - macro clock pins: insertion min, mean, max
     - 1.579, 1.855, 1.960 ns
     - 0.853, 1.000, 1.060 ns
   * - macro pin against the mean of its capture rows
     - -0.62 to -0.76 ns
     - -0.27 to -0.33 ns
   * - ``pclk`` registers (88): skew
     - 0.014 ns
     - 0.008 ns
   * - utilization (cells over the core less the macros)
     - 50.36%
     - 50.36%

.. list-table:: Run 03e against run 04d
   :header-rows: 1

   * - Figure
     - 03e
     - 04d
   * - setup WNS at slow (sign-off)
     - -4.914 ns, 392 endpoints
     - -1.702 ns, 69 endpoints
   * - slew and capacitance pins over at slow
     - 216 and 131
     - 47 and 74
   * - clock buffers over the fanout limit
     - 16
     - 0
   * - clock pins over 150 ps at typical
     - 30, up to 386.75 ps
     - 33, up to 258 ps
   * - slice report
     - 4 of 4,221 bits failed
     - 0 of 4,252
   * - DRC deck
     - not finished
     - 862 rules, no violation
   * - power at the workload (typical)
     - 59.5 mW
     - 61.9 mW

04e: a trial with every stack channel kept free
-----------------------------------------------

While the sign-off of 04d ran, in the development build folder with 4 to 6 threads, a copy of the macro stage put
the placement blockage of stack B's channel over the channels of stacks A and C as well, with the same 20 um pin
strips. This change is not in the flow. After the tree setup read +0.003 ns with placement parasitics, and global
routing ended with no overflow::

   after global routing: setup slack -0.652 ns, hold slack -0.195 ns
   after setup repair: setup slack -0.041 ns
   after hold repair: setup slack -0.100 ns, hold slack -0.149 ns

The ECO started from -0.939 ns on the extracted routes, against -1.603 ns in 04d. ``signoff run --only
slack,electrical,clocks`` on its final database read setup -2.049 ns at the slow corner (108 of 17,473 endpoints,
from ``gen_cal[2].u_cal.rd_word_q[28]`` to ``u_regs.rdata_q[28]``), 11 slew and 68 capacitance pins over at the slow
corner, and 13 clock pins over the clock slew limit at the typical corner. The trial moves the misses rather than
removing them: the calibration read words now reach the register file on the west edge over a longer way. It needs
the routed paths read before it can join the flow.
