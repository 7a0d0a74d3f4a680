Run 03: clock tree and routing
==============================

The placed design of run 02 (with the configuration copies of commit 3a544bf) was taken through the new stages:
the clock tree with its own trunk (``flow/cts.tcl``), global routing with repair and antenna diodes
(``flow/groute.tcl``), detailed routing (``flow/droute.tcl``), fill and the final database (``flow/final.tcl``), and
the GDS. All stages ran with 8 threads.

03a: the clock tree and the first global routes
-----------------------------------------------

The tree is built under the trunk described in the specification (section Floorplan). The stage reported::

   trunk: root at x 1624.8, 8 taps on y 359.1, sg13g2_buf_16
   sinks per tap, west to east: 51 68 230 295 183 57 20 15
   nets given a tree: 227, of which 218 behind clock gates
   after the tree: setup slack -0.586 ns, hold slack -0.354 ns
   after setup repair: setup slack -0.036 ns
   after hold repair: setup slack -0.036 ns, hold slack 0.050 ns

The taps stood at the top of the calibration stacks, which left three of them inside stack B's outline for the
legalizer to move. The trunk now stands above the tallest stack (y 393.1 um).

Global routing did not finish. With the tree builder's doubled width and spacing on the upper clock nets, the router
ran its congestion iterations, dropped the rule on one clock net (``GRT-0273``), and started again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_accum.gen_row\[2\].low_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_trunk_3_3_regs

The run was stopped after 25 minutes in that loop, and the tree is now built without the rule (``-apply_ndr none``).
Global routing then finished with an overflow of 2,656::

   Metal2          182360        100438           55.08%             1 /  2 / 231
   Metal3          325661        196638           60.38%             9 /  1 / 223
   Metal4          451482        123722           27.40%             1 /  6 / 1604
   Metal5          556280        207097           37.23%             7 /  1 / 598
   Total          1515783        627895           41.42%            18 / 10 / 2656

Of that, 2,550 lay in gcells of no capacity over stack B (x 1,200 to 2,000 um, y 0 to 400 um), with the
accumulator's clock gate enables and gated clocks, lane 2's coarse phases and the line buffer read words among the
nets. The stack channel between LB0 and LB1 held 476 accumulator cells and 1,178 other cells that the placer had
spread there from the crowded centre. Their nets must cross LB1 to reach the centre, and Metal2 to Metal4 are blocked
over the macro. Before the tree the estimate had shown only 38, because the gated clock trees of the accumulator rows
did not exist yet.

03b: stack B's channel kept free
--------------------------------

The macro stage now puts a placement blockage over the middle of stack B's channel and leaves a strip of 20 um along
each macro's pin edge for the capture rows and pin buffers (``STACK_B_PIN_STRIP``). The stacks of calibration macros
keep their channels, because their routes pass along the channel to the lanes.

After the change the first global route after the tree overflowed by 21 (7 on Metal3, 14 on Metal5), against 2,656::

   Metal2          182360         96080           52.69%             0 /  0 /  0
   Metal3          325661        190897           58.62%             1 /  0 /  7
   Metal4          451482        115448           25.57%             0 /  0 /  0
   Metal5          556280        200595           36.06%             2 /  0 / 14
   Total          1515783        603020           39.78%             3 /  0 / 21

After the tree, with placement parasitics, setup and hold were met (setup 0.000 ns, hold 0.050 ns, 919 hold buffers).

03c: repair after global routing
--------------------------------

With global-route parasitics the slow corner read a worst setup slack of -2.985 ns (362 endpoints, TNS -97.8 ns)
and a worst hold slack of -0.411 ns::

   u_accum.f2_sum_q[0][16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.788   10.772   -2.985 (VIOLATED)
   u_accum.f1_res_q[0][65]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    7.390   10.294   -2.903 (VIOLATED)
   u_accum.f2_sum_q[0][18]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.958    9.906   -1.948 (VIOLATED)
   u_beat_ctrl.cal_write_enable_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.049    9.351   -1.302 (VIOLATED)
   u_regs.rdata_q[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.300    9.272   -0.972 (VIOLATED)

The same database routed with 3 congestion iterations instead of 20 read -0.638 ns, on the accumulator's upper
part, so most of the miss comes from nets that the router detoured to clear the last overflow.

The stage's repair (electrical repair, then setup and hold repair, with incremental global routing) took 20 minutes
for the electrical repair and had not finished the first pass of setup repair 15 minutes later. A second copy without
the electrical repair was no faster. Both were stopped, and the stage now routes, reports the worst paths and repairs
antennas only. The routed misses are left to the sign-off run and to a later ECO.

03d: detailed routing and the first sign-off run
------------------------------------------------

Detailed routing (commit 201e4c4) ended with no violation after five iterations, in 19 minutes with both antenna
rounds. The first round added 553 diodes for 306 nets and the second 47 for 27, which left 5 nets over the ratio.
The full sign-off run (``make signoff``) on that database passed lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
constrained, exceptions and sdc, and failed these::

   fail setup/func/slow_1p08V_125C: -6.1986 ns (at least 0), gen_lane[0].u_lane.h4_valid_q$_SDFF_PP0_/Q to
     u_accum.f1_res_q[0][65]$_SDFF_PN0_/D; 518 of 17009 endpoints miss, by 296.8 ns in all
   fail hold/shift/slow_1p08V_125C: -0.91837 ns (at least 0), u_apb.wdata_q[25]$_DFFE_PP_/Q to
     u_regs.wdata_q[25]$_DFF_P_/D; 46 of 17007 endpoints miss, by 33.9 ns in all
   fail slew/func/slow_1p08V_125C: 344 pins over; worst u_accum.f1_res_q[0][65]$_SDFF_PN0_/D 8.978 ns
   fail capacitance/func/slow_1p08V_125C: 162 pins over; worst fanout11956/X 1293 fF (at most 600)
   fail nets: 5 nets break an antenna rule: net13393 on Metal3 at fanout13363/A (ratio 224.12, at most 200.00)

The worst setup path ends in a ``sg13g2_nor2b_1`` that drives 692 fF of wire into the accumulator's gather row, with
an output slew of 8.8 ns. No repair had seen the routed wires, because repair after global routing was dropped in
03c. The hold misses in the shift mode are functional inputs between the clock domains, which no flip-flop captures
while ``scan_en`` is 1, and which the shift SDC timed as if the two 40 ns clocks were one. DRC was stopped unfinished
when the ECO database replaced this one.

03e: ECO on the routed database
-------------------------------

The new ``eco`` stage extracts the routed wires with the kit's rules, repairs slew, capacitance, setup and hold on
them, and routes the block again on its global routes. Routing only the changed nets stopped on wires of unchanged
nets that the router read back as non-orthogonal (``DRT-1010`` on ``out_height[0]`` and others), so all signal wires
are routed again, which takes about 10 minutes. The stage reported::

   routed: setup slack -4.977 ns, hold slack -0.168 ns
   (repair_design: 36 resized, 73 buffers in 139 nets; repair_timing: 147 resized, -1.294 ns left, 9 endpoints;
   30 hold buffers, hold +0.050 ns)
   nets changed by the repair: 1218
   antenna nets: 0

The shift SDC now bounds the paths between ``clk`` and ``pclk`` as the functional SDC does.

Sign-off of the ECO database
----------------------------

``make signoff`` on the database of 03e (10 threads). The sign-off command passed lock, design, bench (15 of 15),
coverage, mutants, gatesim (22 of 22), size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, constrained, exceptions and sdc. Hold is met in both modes at the slow,
typical and fast corners, and the shift mode meets setup at every corner. It failed::

   fail setup/func/slow_1p08V_125C: -4.9143 ns (at least 0), u_offsets.gen_lane[0].h3_offset_q[30]$_DFF_P_/Q to
     gen_lane[3].u_lane.u_proj1.h4_height_q[12]$_DFF_P_/D; 392 of 17009 endpoints miss, by 427.5 ns in all
   fail slew/func/slow_1p08V_125C: 216 pins over; worst ANTENNA_768/A 4.513 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 131 pins over; worst wire15372/X 676.2 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 16 pins over; worst clkbuf_0_gen_lane[0].u_lane.clk_f1/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 386.75 ps (at most 150), u_beat_ctrl.cal_enable_q[0]$_DFF_P_/CLK; 30 of 8066 pins over

The worst setup path starts at lane 0's copy of the broadcast offsets and ends in lane 3. The synthesized netlist has
only ``u_offsets.gen_lane[0].h3_offset_q`` and ``gen_lane[0].u_lane.cfg_threshold_q``: synthesis merged the four
equal per-lane copies of the offsets, and of ``THRESHOLD`` and ``TOLERANCE`` (design review F2), into lane 0's
registers, so one register drives all four lanes across the strip. The copies must be kept through synthesis. The
16-load clock buffers stand at the roots of trees behind clock gates, where the tree builder branches without the
cluster size. The clock-slew misses have not been read yet.

The kit's DRC deck passed on the routed database of 03d (3 of 3 items, in 7,044 s, with the note that density was
not checked); that run's figures are the ones in ``runs/signoff.csv`` (written with ``--record``). On the ECO
database the deck had not finished when the session ended: its two longest rule sets run on one core each for about
two hours, and the rule sets that had finished (front end, back end, wells and four of the six extra sets) found
nothing. The 252,116 fill cells count in the deck's run time.

.. list-table:: Run 03 before and after
   :header-rows: 1

   * - Figure
     - 03d, routed
     - 03e, after the ECO
   * - setup WNS at slow (sign-off)
     - -6.199 ns, 518 endpoints
     - -4.914 ns, 392 endpoints
   * - setup at typical and fast
     - -0.516 ns at typical, fast met
     - met
   * - hold, worst
     - -0.918 ns (shift), -0.144 ns (func, fast)
     - met everywhere
   * - slew and capacitance pins over at slow
     - 344 and 162
     - 216 and 131
   * - antenna nets
     - 5
     - 0
   * - router markers, opens, shorts
     - 0
     - 0

The project's own checks on the final database: ``scan-shift`` 9 of 9 chains flushed (on the scan-inserted netlist
before the tree), ``reset-x`` and ``reset-x-gate`` 3 of 3 release orders clean, ``pin-order`` 0 failures,
``slice-report`` 4 of 4,221 bits failed (bits 0 and 31 of both line buffers' capture rows lie up to 6.3 um beyond
their macro's edge, because the slice stage centres each capture flip-flop on its pin), and each ``-bad`` target
failed as expected. ``measure`` with the extracted parasitics of the hand-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` registers (7,978 pins): insertion min, mean, max
     - 1.341, 2.026, 2.393 ns
     - 0.680, 0.987, 1.211 ns
   * - ``clk`` register skew
     - 1.053 ns
     - 0.531 ns
   * - macro clock pins: insertion min, mean, max
     - 1.289, 1.461, 1.571 ns
     - 0.677, 0.761, 0.827 ns
   * - macro pin against the mean of its capture rows
     - -0.80 to -0.92 ns
     - -0.37 to -0.41 ns
   * - ``pclk`` registers (88): skew
     - 0.015 ns
     - 0.010 ns
   * - utilization (cells over the core less the macros)
     - 50.61%
     - 50.61%

With the macros counted, as the floorplan counts them, the cells and macros fill 61.4% of the core, against 54.0% at
the floorplan: the tree, the repair and hold buffers and the diodes added 192,000 um2. The macro clock pins are not
balanced with their capture rows: they arrive about 0.85 ns earlier, because they hang on the leaf net ahead of the
capture rows' clock gate. The register skew of about 1 ns at the slow corner comes from gated against ungated
branches, which the tree builder does not balance when it is given the nets one by one. The workload's power is
59.5 mW at the typical corner, and the static drop is 0.12% on ``VDD`` and 0.15% on ``VSS``, fed over all 85
TopMetal1 supply pin shapes.

Not run or not checked: ``make signoff`` from a clean checkout (the stages ran in the development build folder and
rerun on content changes), the scan flush on the final netlist, and a timing ECO beyond one round.
