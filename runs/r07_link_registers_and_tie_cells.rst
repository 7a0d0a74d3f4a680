Run 07: the link's registers, the stack copies of the counter and the macros' tie cells
========================================================================================

Run 06k missed setup at the slow corner by 0.588 ns on 10 endpoints, every one behind ``in_valid``: the calibration
address registers of stack C, the line count and the line buffer read enable. Its slew misses were the test pins of
gen_cal[0], whose tie cells stood 580 um away above stack A, and the calibration macros' write word pins, its two
antenna nets were the same tie nets, and 11 clock pins of the stacks' staging registers were over the clock slew limit
at the typical corner. Runs 07a and 07b ran the clock tree stage alone on the placement of 06k, 07c and 07d ran the
flow in development build folders with 8 threads, and 07d is a fresh clone of its commit.

The input budget and the ungated registers
------------------------------------------

The sign-off counts the input budget from the mean clock arrival at the registers. In 06k the path from ``in_valid``
to ``cal_address_q[25]`` started at 2.171 ns (the reference register's arrival) plus the 2.9 ns budget, and the
address register's clock arrived at 1.548 ns::

                  2.9000    5.0709 ^ input external delay
     1  330.3315  2.1402    1.6685    7.4668 ^ _51973_/Y (sg13g2_a21oi_2)
     1    8.8748  0.1226    0.8151    8.2819 ^ _51974_/Y (sg13g2_nor2b_2)
                  0.0927    0.0179    8.8483 ^ u_beat_ctrl.cal_address_q[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                     -0.5878   slack (VIOLATED)

The tree builder gives each tap one subtree for its clock gates and one for its ungated registers. On the final
database of 06k the ungated registers of each tap came 0.24 to 0.57 ns before the gated ones at the slow corner, and
the beat control's registers are all ungated.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree change, on the placement of 06k
     - After the tree (ns)
     - After its repair (ns)
     - Worst paths after the repair
   * - 06k
     - none
     - -0.950
     - -0.086
     - ``u_accum.select0_q`` to ``count_low_q`` -0.249, ``in_valid`` to ``line_count_q`` -0.172
   * - 07a
     - every tap's ungated subtree delayed to the mean of its gated registers (24 buffers)
     - -0.727
     - -0.164
     - ``u_accum.select0_q`` to ``count_low_q`` -0.429 on 17 endpoints
   * - 07b
     - only the ungated registers that ``in_valid``, ``in_sol``, ``in_sof`` and ``in_eof`` reach, to the mean of all
       ``clk`` registers (72 registers on 34 leaf nets, 74 buffers)
     - -0.886
     - -0.287
     - ``in_valid`` to ``line_count_q`` -0.332

07a moved the loss to the accumulator's select registers, which launch into gated rows, so 07b delays only the
registers behind the link's control inputs. In 07b the line count still failed on 3.76 ns of logic after
``in_valid``: synthesis had put the acceptance at the head of the line count's increment, ten gates deep::

     0.284    6.819 v _65690_/Y (sg13g2_nand2_2)
     ...
     0.357    9.187 ^ _65716_/Y (sg13g2_a221oi_1)
              9.187 ^ u_beat_ctrl.line_count_q[10]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)

The RTL change
--------------

Commit 5463b7c clocks the counter, the line and the frame state through a clock gate whose enable is the acceptance
or the core reset, so ``in_valid`` reaches those registers only at the gate's enable. Each calibration stack keeps
its own copy of the counter, of its plus-one register, of the synchronization flag and of ``in_ready``, behind a gate
of its own, and finds the entry for its address registers from them and the link's inputs, so the shared counter's
entry no longer crosses the strip. The copies are kept through synthesis with the other stack copies, and a
simulation check compares each stack's entry with the shared counter's at every edge. A copy of the RTL whose stack 0
alignment term was stuck at 1 failed it in three bench runs::

   fail run/test=reset_core: %Error: hfu_beat_ctrl.sv:552: Assertion failed in hfu_tb.dut.u_beat_ctrl.unnamedblk2:
   calibration stack 0 reads entry 1, the counter gives 0 The specification's RTL freeze
table lists the change. Synthesis gave 36,714 logic cells (06k: 36,530) and 8,476 flip-flops (8,433). The function
checks of the sign-off command passed: bench 16 of 16 runs, coverage 3 of 3 items, mutants 2 of 2 items.

The same commit places the tree's remaining changes. A clock pin in a stack channel whose leaf buffer stands outside
the channel moves to a new buffer of the leaf's type inside it (15 buffers), and the link registers of 07b are clocked
at the mean arrival, now 46 registers on 33 leaf nets by 81 buffers (mean 2.145 to 2.462 ns, all registers
2.455 ns). The ECO's electrical repair keeps a margin of 20% on slew and capacitance, since in 06k its last round
repaired 15 nets on placement estimates and left 8 slew and 4 capacitance pins over once they were routed.

07c: one tie cell for each macro pin
------------------------------------

07c also moved each macro pin's tie cell to its pin after global placement. The channel strips beside the capture
rows could not hold the 1,076 tie cells, and the detailed placer pushed the test pin ties of gen_cal[0] and gen_cal[1]
to stack A's west end, up to 585 um from their pins::

   585.855 {gen_cal\[1\].u_cal.u_macro} {A_BIST_DIN[37]} 242.4 136.08 net253

Global routing then overflowed there (52, where 06k had none), with the write word and capture nets that leave the
channel at that end. After the tree and its repair 07c read +0.006 ns, and at global route -0.119 ns after repair
(06k: -0.348 ns). It was stopped in detailed routing.

07d: shared tie cells
---------------------

Commit c1538e2 ties up to 8 pins of one macro within 40 um to one tie cell, placed just outside the macro's halo at
their middle: 160 tie cells, where 1,076 had been. The farthest macro pin is now 165 um of Manhattan distance from its
tie cell (a test address pin of u_lb1, whose tie cell stands in the strip below). Global routing had no overflow, and
detailed routing (37 minutes) left no antenna net after four repair rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - after the tree and its repair
     - +0.006
     - +0.050
   * - global route, before repair
     - -1.117
     - -0.183
   * - global route, after repair
     - -0.057
     - +0.050
   * - routed, ECO's scaled extraction
     - -1.386 (TNS -8.839)
     - -0.005

The ECO stopped in its first repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_lane\[1\].u_lane.u_proj0.h4_height_q\[12\]$_DFF_P_/SCD' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_regs.tolerance_q\[14\]

The slice and capture registers had been marked untouchable to keep their size, and the electrical repair, with its
new margin, tried to buffer a net in front of one of their scan inputs. Commit 7bc62c2 bars their cells from the
repairs' choice instead, so no flip-flop changes size and their pins can still be buffered. The ECO of that commit on
the routed database of 07d, run on its own, repaired to -0.678 ns and routed its first round at -0.403 ns on one
endpoint (``lb_read_address_q[4]``), with 7 slew and no capacitance pins over. It was stopped in its second round to
free the cores.

07e and 07f: the line count's gate and the centre band
------------------------------------------------------

At global route of 07d the worst paths ran from ``in_sof`` into the line count (-0.265 ns on placement estimates) and
from ``in_sol`` into the counter's plus-one register (-0.105 ns): synthesis had again made the markers the carry input
of the increments::

   5.390 ^ in_sof (in)
   ...   ten nand2 and inverter stages
   8.852 ^ u_beat_ctrl.line_count_q[12]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)

Commit c952faf clocks the line count through a gate of its own, enabled by an accepted ``in_sof`` beat or line step,
so that it only chooses between its restart value and its own increment, and each plus-one register selects after its
own increment. Bench, coverage and mutants passed; one control mutant survives, in stack 0's copy of the alignment,
which only unaligned and so masked beats can see (see the specification's verification section).

Run 07e, the clean checkout of c952faf, stopped in global placement::

   [INFO GPL-0019] Utilization:                   100.136 %
   [ERROR GPL-0301] Utilization 100.136 % exceeds 100%.

The centre units had filled their band to 100.04% of its free area in 07d already. Commit 93055ed lets the band reach
40 um over the inner ends of stacks A and C, which gives 91.3%. Run 07f continued in the same checkout from global
placement, with the ECO of 7bc62c2:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - after the tree and its repair
     - +0.017
     - +0.050
   * - global route, after repair (no overflow)
     - -0.097
     - +0.051
   * - routed, ECO's scaled extraction
     - -1.731 (TNS -10.385)
     - -0.036
   * - ECO round 1, routed
     - -1.300 (TNS -4.254)
     - +0.047
   * - ECO round 2, repaired
     - -1.074
     - +0.052

Every failing endpoint was a line buffer read address or a calibration address register. The path to
``lb_read_address_q[5]`` went from the ``in_valid`` pin at x = 1,598 um to gates at x = 1,181 and 1,041 um and back to
x = 1,629 um, where an ``sg13g2_o21ai_1`` drove the wire round stack B's end into the channel (3.4 ns of slew). The
synthesized netlist had no ``in_ready`` register: Yosys had merged it into stack 0's copy, which stands beside stack
A, so the whole beat control took its acceptance from there. The netlist of 5463b7c, which 07c and 07d used, has the
same merge. The run was stopped in its ECO. Commit af67ea8 keeps the shared registers that the stacks copy through
synthesis, and its netlist has the ``in_ready`` register again.

07g: sign-off of commit af67ea8
-------------------------------

``make gds`` ran in a clean checkout of af67ea8 with 8 threads (77 minutes to the GDS), and the sign-off command and
the project's own checks then ran side by side on its build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - after the tree and its repair (69 link buffers, 16 channel leaf buffers)
     - +0.002
     - +0.050
   * - global route, after repair (no overflow)
     - -0.091
     - +0.031
   * - routed, ECO's scaled extraction (no antenna net after three repair rounds)
     - -0.574 (TNS -4.324)
     - +0.005
   * - ECO round 1, routed
     - -0.087 (TNS -0.200)
     - +0.031
   * - ECO round 2, routed
     - -0.112 (TNS -0.112)
     - +0.031
   * - sign-off, slow corner
     - -0.115 (1 of 17,837 endpoints)
     - +0.212
   * - sign-off, fast corner
     - +2.614
     - +0.031

At global route the worst paths were the accumulator's rows (-0.091 ns), and no path from the link's inputs was
among them. The one endpoint that the sign-off still finds late is a line buffer read address register, whose data
input comes from a weak gate above stack B::

     1  148.0298    2.2354    1.7164    8.4195 ^ _65884_/Y (sg13g2_o21ai_1)
                    2.2367    0.0468    8.4663 ^ u_beat_ctrl.lb_read_address_q[2]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                                       -0.1154   slack (VIOLATED)

The sign-off figures against run 06k:

.. list-table::
   :header-rows: 1

   * - Item
     - 06k
     - 07g
   * - setup, slow
     - -0.588 ns, 10 endpoints, TNS -3.41 ns
     - -0.115 ns, 1 endpoint
   * - hold, worst corner
     - +0.052 ns
     - +0.031 ns
   * - slew over, slow / typical / fast
     - 8 / 6 / 7 pins
     - 2 / 2 / 0 pins (A_DIN[35] of gen_cal[0] and gen_cal[1])
   * - capacitance over, slow
     - 4 pins, worst 382.8 fF
     - 1 pin, 301.6 fF
   * - clock pins over 150 ps at typical
     - 11, worst 328 ps
     - none
   * - antenna nets
     - 2
     - none
   * - IR drop, VDD / VSS
     - 0.12% / 0.10%
     - 0.11% / 0.12%

The command's verdict is FAIL, because the pending list of af67ea8 still held the rows of run 06k's antenna and clock
slew misses, and the command fails a pending row under which nothing fails. The list now holds only the remaining
misses. Passed: lock, design, size, structure, equiv, crossings, coverage, bench (16 of 16), placement, grid,
parasitics, corners, routing, power (63.0 mW at the typical corner), ir, constrained, exceptions, sdc, macros,
gatesim (24 of 24), rtl, mutants, lvs and drc (3 of 3 items in 6,778 s, density not checked by the command). The
project's own checks all passed: handoff, lef-check, liberty-check (1,955 arcs a corner within 10 ps), scan-shift and
scan-shift-final (9 of 9 chains), reset-x, reset-x-gate, slice-report (4,252 of 4,252 bits), pin-order, measure
(macro clocks 1.13 to 1.20 ns ahead of their capture rows at slow, 0.47 to 0.54 ns at fast) and every -bad target.
``--record`` wrote the run's figures to runs/signoff.csv.

The two slew pins share one write word net, which the ECO gave an ``sg13g2_buf_2`` above stack A with its wire round
the stack's end to both macros, and ``cal_address_q[26]``, which stands above stack C, also drives a scan input
350 um away. Both are left to the next run, with the read address driver above.
