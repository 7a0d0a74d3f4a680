Run 06: sign-off corner capacitance, a converging ECO and the write word hold
=============================================================================

Run 05e missed setup at the slow corner by 0.788 ns on 102 endpoints, with 36 slew and 11 capacitance pins over at
the slow corner, 12 clock pins over the clock slew limit at the typical corner and two antenna nets. Its ECO had
repaired on the kit's nominal extraction and read -0.291 ns where the sign-off read -0.788 ns, and the trial with the
extraction scaled per corner (05f) had not converged. This run was made on a new machine, so every stage was built
again from the committed files. Runs 06a to 06h and 06j ran in development build folders with 4 to 8 threads; 06i
and 06k are ``make signoff`` in clean checkouts of their commits with 8 threads.

06a: the committed flow again
-----------------------------

The flow of commit ea94f48 rebuilt from synthesis gave the figures of run 05 to the last digit (after the tree
-0.709 ns, after repair at global route -0.054 ns, hold +0.023 ns, no overflow, 7 antenna nets after detailed
routing), so the stages repeat on a new machine at a fixed thread count.

06b to 06g: the stacks' staging registers in their channels
-----------------------------------------------------------

The staging and read-select registers of the calibration stacks stand outside the channel strips, up to 2 mm from
their macros (run 05e). Five placements tried to keep them in the channels:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells kept in the stack channels
     - Result
   * - 06b
     - a placement region per stack for its staging copy and every cell that drives its macro pins
     - the global placer diverged (``GPL-0305``); it reported the regions at -2.8% utilization
   * - 06c
     - the same cells moved into the nearer strip after global placement
     - -1.750 ns after the tree and its repair, ``in_valid`` to ``u_beat_ctrl.cal_address_q`` -2.101 ns: the address
       registers left the counter's side
   * - 06d
     - the staging copies only, with the tie cells and the logic in front of them
     - -0.370 ns after the tree; ``gen_stack[1].proj_q`` to ``read_q[30]`` through four ``sg13g2_buf_1`` fanout buffers
       of 0.8 ns each
   * - 06e
     - as 06d, without ``sg13g2_buf_1`` in the repairs
     - -0.420 ns after the tree, then 15,265 overflow at global route and -9.092 ns (capture and read-select nets
       over stack A)
   * - 06f
     - the write word registers ``wdata_q`` only
     - overflow 36, setup -2.229 ns and hold -1.551 ns at global route before repair
   * - 06g
     - none (as 06a), with the corner capacitance and without ``sg13g2_buf_1``
     - overflow 6, -1.476 ns at global route before repair and -0.835 ns after it

The channel strips hold the capture rows and the macros' tie cells, and every net of a register placed there leaves
the channel round a stack's end, so each of these placements made the channels or their ends worse. None was kept.
The fanout trees of ``sg13g2_buf_1`` that 06d showed were kept out of every repair (``REPAIR_DONT_USE``), since the
core reset's trees of them had driven up to 332 fF once routed in run 05d.

The corner capacitance
----------------------

Every stage now sets the platform's wire capacitance per corner, 1.12 times at the slow corner and 0.88 times at the
fast corner (``CORNER_CAP_SCALE``), which is how the sign-off scales the kit's nominal extraction. The ECO reads its
own nominal extraction into each corner with the same factors.

06h: the ECO with locked cells
------------------------------

The ECO of run 05 legalized its repair with every cell free to move, so about 1,400 nets lost their wires in each
round and came back longer than the repair had estimated. The ECO now locks every cell that its repair did not add,
move or resize while the detailed placer legalizes, and clones no gates. On the routed database of 06a, with the
extraction scaled per corner::

   routed: setup -1.015 ns (total -34.570 ns), hold 0.029 ns, slow slew 96 and capacitance 51 pins over
   round 1 repaired: setup -0.445 ns, hold 0.050 ns
   round 1 routed: setup -0.419 ns (total -1.415 ns), hold 0.049 ns, slow slew 29 and capacitance 5 pins over
   round 1: 312 nets rerouted, 0 routing violations, 0 antenna rounds, 648 s
   round 2 repaired: setup -0.316 ns, hold 0.051 ns
   round 2 routed: setup -0.316 ns (total -0.921 ns), hold 0.049 ns, slow slew 25 and capacitance 3 pins over
   round 2: 53 nets rerouted, 0 routing violations, 2 antenna rounds, 1740 s
   antenna nets: 0

Each round's routed figure now lands within 30 ps of what its repair estimated, where 05f had gone from -0.534 to
-2.112 ns. The remaining slew misses were on the scan enable's fanout trees, which the repair skipped under case
analysis, so the repairs at global route and in the ECO now run with the scan controls free. The ECO runs three rounds
and up to four antenna rounds in the last.

The column counter
------------------

With the corner capacitance, the worst paths after the tree ran from ``in_valid`` into the line buffer read enable
(-0.425 ns) and the calibration address registers (-0.318 ns, run 06e). Synthesis had folded the counter's increment
into an adder whose carry input is the accept signal, so ``in_valid`` rippled through it. Commit 370a984 keeps the
counter plus one in a register of its own and compares the counter with 1 or 0 for the read skip, as the
specification's memory section states the rule. The bench passed 16 of 16 runs, coverage stayed at 100% of lines and
branches, and the mutants passed. After the tree of 06i these paths no longer lead, and the tree's repair ended at
-0.086 ns (06g, before the change: -0.418 ns).

The write word hold
-------------------

At global route of 06g and 06i, hold repair took setup from -0.412 to -0.835 ns and from -0.244 to -1.274 ns. It had
put 2.5 ns delay cells on the staging registers' wires to the calibration macros' data pins, where the macro's hold
(0.39 ns at the fast corner) and its clock, which runs ahead of the capture rows, meet registers on the ungated tree.
The worst setup path of 06g::

   2    0.492    3.073    2.059    3.546 ^ u_beat_ctrl.gen_stack[0].wdata_q[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2    0.080    0.519    2.571    6.117 ^ hold15441/X (sg13g2_dlygate4sd3_1)
   2    0.569    0.144    0.370    6.487 ^ load_slew12648/X (sg13g2_buf_8)
                 2.801    1.107    7.594 ^ gen_cal[0].u_cal.u_macro/A_DIN[17] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  -0.835   slack (VIOLATED)

Run 06j repeated 06i from the tree on with the fast corner at the nominal capacitance. Its hold repair kept setup
(-0.110 to -0.111 ns) but stopped short of the data pins' hold::

   gen_cal[0].u_cal.u_macro/A_DIN[28] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.090    1.051   -0.039 (VIOLATED)

The staging registers copy the register file's held request, which stays put from before an access until its end,
so they keep their value at every edge where a macro writes. Commit 9d4ffb5 adds a check of that to the beat control,
which runs in every bench run, and takes the hold check off the paths from ``wdata_q`` and ``proj_q`` to the macros'
``A_DIN`` and ``A_BM`` pins in both modes. The bench passed 16 of 16 runs with the check. A copy whose write word flips
at the write edge failed it::

   fail run/test=reset_short: %Error: hfu_beat_ctrl.sv:472: Assertion failed in hfu_tb.dut.u_beat_ctrl.unnamedblk2:
   calibration macro 0 write word changes at its write edge

The check first stood outside ``ifndef SYNTHESIS``, and Yosys's SystemVerilog frontend refused its ``$error``, so
commits 9d4ffb5 and b2be9c8 do not synthesize; c9aec8f puts it under the guard, as the line buffer's port check is.

06i: the first clean checkout
-----------------------------

``make signoff`` at bbe313f (the counter change, the corner capacitance, no ``sg13g2_buf_1`` and the locked ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - after the tree and its repair
     - -0.086
     - +0.051
   * - global route, after setup repair
     - -0.244
     - not reported
   * - global route, after hold repair
     - -1.274
     - +0.051
   * - routed, ECO's scaled extraction
     - -1.225 (TNS -7.561)
     - +0.013
   * - ECO round 1, routed
     - -0.833 (TNS -2.215)
     - +0.018
   * - ECO round 2, routed
     - -0.573 (TNS -4.019)
     - +0.018

Global routing had no overflow and detailed routing left one antenna net. The third ECO round's setup repair
crashed (signal 11 in ``rsz::Resizer::stitchTrees``, called from the buffer removal move), which stopped the run, so
this commit has no sign-off result. The same crash stopped the third round of 06l (below), and the ECO now runs its
setup repair without buffer removal (commit a1f5147). The worst endpoints of the second round were
``u_beat_ctrl.line_count_q[10]`` (-0.573 ns), ``cal_address_q[25]`` (-0.545 ns) and ``lb_read_enable_q``
(-0.473 ns), all behind ``in_valid``.

06l: the clock buffers in the channels
--------------------------------------

The typical-corner clock slew misses of run 05e are leaf nets whose buffer the tree builder put above a stack while
all its registers stand in the stack's channel. On the final database of 06h, measured with the nominal extraction
at the typical corner, 16 clock pins were over 150 ps, the worst seven on ``clkbuf_3_0_0_clk_trunk_3_1_regs`` at
y = 355 um, whose registers stand in stack A's channel at y = 144 to 212 um::

   0.269516 {u_beat_ctrl.gen_stack[0].wdata_q[23]$_DFF_P_/CLK}
   0.269019 {u_beat_ctrl.cal_address_q[10]$_DFF_P_/CLK}
   0.267088 {u_beat_ctrl.gen_stack[0].wdata_q[24]$_DFF_P_/CLK}

The ECO's first round now moves such a buffer into the channel strip that holds most of its registers (commit
d372dae). On the routed database of 06a it moved that one buffer, and its rounds read -0.419 and -0.342 ns (TNS
-0.951 ns), close to 06h. Its third round crashed as 06i's did.

06k: sign-off of commit 66d51e2
-------------------------------

``make signoff`` from a clean checkout of c9aec8f (the counter change and the write word hold exception) ran every
stage to detailed routing. Its ECO stage ran three times on the same routed database while the ECO changed, each time
in the same checkout after a ``git pull`` of the newer commit, so the stages before the ECO are those of the newer
commit too, whose inputs they share by content:

.. list-table::
   :header-rows: 1

   * - ECO of commit
     - Result
   * - d372dae, three rounds
     - round 1 routed -0.760 ns (TNS -2.202 ns), round 2 repaired -0.606 ns; stopped by hand once the third round had
       crashed in 06i and 06l
   * - a1f5147, three rounds without buffer removal
     - round 1 repaired -0.957 ns, round 2 routed -0.958 ns (TNS -4.369 ns); stopped
   * - 66d51e2, two rounds with buffer removal
     - the result below

The write word exception kept the hold repair at global route from costing setup (-0.348 ns before and after it,
against -0.244 and -1.274 ns in 06i):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - after the tree and its repair
     - -0.086
     - +0.051
   * - global route, before repair
     - -2.002
     - -0.118
   * - global route, after setup and hold repair
     - -0.348
     - +0.050
   * - routed, ECO's scaled extraction (3 antenna nets after routing)
     - -1.177 (TNS -10.566)
     - -0.006
   * - ECO round 1, routed (297 nets rerouted)
     - -0.760 (TNS -2.202)
     - +0.049
   * - ECO round 2, routed (56 nets, 4 antenna rounds, 2 antenna nets left)
     - -0.586 (TNS -3.385)
     - +0.052

Global routing had no overflow, the utilization was 54.48% at the floorplan and 51.10% at the end, and the ECO moved
one clock buffer into stack A's channel. The command ``signoff run signoff/hfu.toml --record`` and the project's own
checks then ran side by side on the build, each with 8 and 4 threads, instead of one after the other as ``make
signoff`` runs them::

   OPEN  antenna      fail nets: 2 nets break an antenna rule: net37 on Metal3 at
                      gen_cal[0].u_cal.u_macro/A_BIST_BM[28] (ratio 350.12, at most 200.00), net103 on Metal3 at
                      gen_cal[0].u_cal.u_macro/A_BIST_DIN[29] (ratio 459.02, at most 200.00)
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.58779 ns (at least 0), in_valid to
                      u_beat_ctrl.cal_address_q[25]$_DFF_P_/D; 10 of 17746 endpoints miss, by 3.405 ns in all
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 328.26 ps (at most 150),
                      u_beat_ctrl.gen_stack[1].wdata_q[20]$_DFF_P_/CLK; 11 of 8433 pins over

The worst path at the slow corner::

                            2.900    5.071 ^ input external delay
     1    0.040    0.085    0.055    5.125 ^ in_valid (in)
     1    0.011    0.028    0.130    5.255 ^ input9933/X (sg13g2_buf_16)
     1    0.023    0.234    0.131    5.386 v _51895_/Y (sg13g2_nand2_2)
     2    0.073    0.074    0.241    5.627 v fanout11955/X (sg13g2_buf_8)
     2    0.201    0.081    0.172    5.798 v rebuffer14621/X (sg13g2_buf_16)
     1    0.330    2.140    1.669    7.467 ^ _51973_/Y (sg13g2_a21oi_2)
     1    0.009    0.123    0.815    8.282 ^ _51974_/Y (sg13g2_nor2b_2)
     2    0.083    0.086    0.192    8.474 ^ rebuffer14620/X (sg13g2_buf_8)
     2    0.034    0.041    0.078    8.552 v _52790_/Y (sg13g2_inv_8)
     1    0.037    0.323    0.251    8.803 ^ _52805_/Y (sg13g2_a21oi_2)
                   0.323    0.005    8.808 ^ u_beat_ctrl.cal_address_q[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -0.588   slack (VIOLATED)

All ten failing endpoints start at ``in_valid``: the calibration address registers of stacks A and C, the line
counter and the line buffer read enable. The pin's 2.9 ns input budget leaves about 3.4 ns to reach registers up to
1.5 mm away, and the select logic stands in the centre. The next fix is a copy of the column counter and its select
at each stack, so that only ``in_valid`` itself crosses the strip.

The slew and antenna misses come from the tie cells of gen_cal[0]'s test pins, which the placer put above stack A at
y = 355 um, 580 um of wire from the pins; the antenna repair placed its diodes beside the tie cells, where they do not
help. The slice report failed two bits, ``gen_lane[3].u_lane.u_proj0.h4_res_q[15]`` and ``[16]``: the ECO resized
them, and with their neighbours locked the legalizer moved them past those neighbours. The ECO now keeps slice and
capture registers at their size (06m).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 05e
     - 06k
   * - setup, slow corner (ns)
     - -0.788, 102 endpoints, TNS -14.8
     - -0.588, 10 endpoints, TNS -3.41
   * - setup, typical and fast (ns)
     - +1.382, +2.441
     - +1.265, +2.279
   * - hold, worst (ns)
     - +0.049
     - +0.052
   * - DRC
     - 8 of 9 rule sets clean, extra0 unfinished
     - 3 of 3 items clean
   * - slew pins over, slow, typical, fast
     - 36, 0, 0
     - 8, 6, 7
   * - capacitance pins over, slow, typical, fast
     - 11, 0, 0
     - 4, 2, 1
   * - clock pins over 150 ps at typical
     - 12, worst 267 ps
     - 11, worst 328 ps
   * - antenna nets over the ratio
     - 2
     - 2
   * - IR drop, VDD and VSS
     - 0.09% and 0.10%
     - 0.12% and 0.10%
   * - bench, gate-level runs, mutants
     - 16, 24, 30 and 20
     - 16, 24, 30 and 20
   * - slice report
     - 4,252 of 4,252
     - 4,250 of 4,252

The kit's DRC deck passed its three items with no violation in 5,676 s (density is not checked by the command). The
sign-off read 61.4 mW at the workload and wrote its figures to ``runs/signoff.csv``. Every other check of the command
passed (lock, design, size, structure, equivalence, bench, coverage, placement,
crossings, grid, parasitics, corners, constraints, exceptions, SDC, routing, power, IR drop, macros, LVS, gate-level
simulation, RTL, mutants). Of the project's own checks 14 of 16 passed; ``handoff`` failed at its slice report and
``slice-report`` failed as above. The macro clocks stood 1.02 to 1.25 ns ahead of their capture rows at the slow
corner and 0.44 to 0.59 ns at the fast corner, inside the specification's window.

06m: the ECO without resized slice registers
--------------------------------------------

The ECO now marks every slice and capture register untouchable during its electrical and setup repair, and frees
them again before hold repair, which cannot buffer a net whose loads are all untouchable (``RSZ-3009`` on
``u_beat_ctrl.cal_enable_q[0]`` in the first try). Run on the routed database of 06k (development build, 8 threads)::

   routed: setup -1.177 ns (total -10.566 ns), hold -0.006 ns, slow slew 36 and capacitance 49 pins over
   round 1 repaired: setup -0.787 ns, hold 0.050 ns
   round 1 routed: setup -0.764 ns (total -2.184 ns), hold 0.050 ns, slow slew 15 and capacitance 7 pins over
   round 1: 293 nets rerouted, 0 routing violations, 0 antenna rounds, 448 s
   round 2 repaired: setup -0.606 ns, hold 0.050 ns
   round 2 routed: setup -0.592 ns (total -3.273 ns), hold 0.041 ns, slow slew 11 and capacitance 5 pins over
   round 2: 54 nets rerouted, 0 routing violations, 4 antenna rounds, 1913 s
   antenna nets: 4

The slice report on its database passed every bit (``slice-report: 4252 register bits, 0 failed``), against 2
failed in 06k, and setup stayed within 6 ps of 06k's. It left four antenna nets where 06k's ECO left two. Fill, the
GDS and the sign-off command were not run on it, so its figures are the ECO's own.
