Run 15: the sign-off of release 1.2
===================================

Run 15a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 4de77dc, with every stage
built in that run and in one build folder. Run 15b is ``signoff run signoff/hfu.toml --release -j 6`` on the same
build, with its report in a folder of its own. Release 1.2 is commit 4de77dc, and its final database is rebuilt by
``make final`` from that commit alone.

15a: the stages
---------------

Every stage gave the figures of runs 13d (placement to detailed routing) and 14e (ECO and channel stage) to the last
digit:

.. code-block:: text

   spares: largest distance from a register to its nearest cluster 257.7 um (u_accum.part1_any_q[0]$_SDFF_PP0_), bound 300 um
   after timing repair: worst slack 0.009 ns                                (resize)
   after hold repair: setup slack 0.001 ns, hold slack 0.050 ns             (clock tree)
   after global routing: setup slack -0.811 ns, hold slack -0.123 ns
   after hold repair: setup slack -0.023 ns, hold slack 0.045 ns            (global route, no overflow)
   antenna nets: 1                                                          (detailed routing)

On the extracted wires of the routed database, before the ECO, setup at the slow corner was -0.305 ns with a total of
-1.454 ns, against run 11a's -0.588 ns and -2.890 ns. The worst paths are the offset selection and the register
file's read data, as in run 13b, and the bound address registers of the calibration stacks follow:

.. code-block:: text

   u_offsets.h1_offset_q[23]$_SDFF_PN0_/D               8.456    8.761   -0.305 (VIOLATED)
   u_regs.rdata_q[31]$_DFF_P_/D                         8.141    8.394   -0.254 (VIOLATED)
   u_regs.rdata_q[15]$_DFF_P_/D                         8.150    8.260   -0.110 (VIOLATED)
   u_regs.rdata_q[8]$_DFF_P_/D                          8.145    8.245   -0.100 (VIOLATED)
   u_regs.offset_value_q[10]$_DFF_P_/D                  8.279    8.361   -0.082 (VIOLATED)
   u_beat_ctrl.cal_address_q[11]$_DFF_P_/D              8.437    8.478   -0.042 (VIOLATED)

All 20 endpoints that the report lists for ``clk`` were negative, the last at -0.009 ns. Run 11a's worst were the read
data (``u_regs.rdata_q[12]``, -0.588 ns) and the line buffer read address (``u_beat_ctrl.lb_read_address_q[5]``,
-0.441 ns).

The ECO took four rounds and 59 minutes:

.. code-block:: text

   routed: setup -0.305 ns (total -1.454 ns), hold 0.021 ns, slew 48 and capacitance 55 pins over, 25 more left to the channel stage
   round 1 routed: setup -0.116 ns (total -0.298 ns), hold -0.064 ns, slew 0 and capacitance 0 pins over, 29 more left to the channel stage
   round 2 routed: setup 0.091 ns (total 0.000 ns), hold 0.047 ns, slew 0 and capacitance 0 pins over, 25 more left to the channel stage
   round 3 routed: setup -0.033 ns (total -0.033 ns), hold 0.050 ns, slew 0 and capacitance 0 pins over, 25 more left to the channel stage
   mend setup: _65867_ (sg13g2_o21ai_1) buffered by sg13g2_buf_8
   round 4 routed: setup 0.091 ns (total 0.000 ns), hold 0.050 ns, slew 0 and capacitance 0 pins over, 25 more left to the channel stage
   round 4 left nothing to mend
   antenna nets: 0

Round 3's antenna repair found 24 nets and then 1, and its diodes slowed the D input of
``u_beat_ctrl.lb_read_address_q[5]``, which round 4 mended as in run 14d.

The channel stage took the 25 pins that the ECO left to it and gave them 11 buffers in the strips and the opened rows,
in 574 s:

.. code-block:: text

   eco: setup 0.091 ns (total 0.000 ns), hold 0.045 ns, 25 pins over their slew or capacitance limit
   gen_cal[0].u_cal.u_macro/A_ADDR[1]: channel_buffer_5 takes 2 loads of net15510 from fanout15511 at (686.9, 370.4) um
   gen_cal[2].u_cal.u_macro/A_BIST_DIN[16]: channel_buffer_10 takes 8 loads of net371 from gen_cal[2].u_cal.u_macro_372 at (2528.2, 355.3) um
   11 buffers, 0 routing violations, 0 antenna rounds
   buffered: setup 0.091 ns (total 0.000 ns), hold 0.045 ns, 0 pins over their slew or capacitance limit
   antenna nets: 0

Seven of the 11 pins are write data of CAL0 and CAL2 whose repair buffers stand above the stack (y = 355 to 370 um),
one is an address pin of stack A, one is a write data pin of CAL2 driven from the channel's end, and one is a tie net
of CAL2's test inputs whose tie cell was legalized above the stack. The drivers stand above the stacks because the
strips are full, as run record 14 shows, so design review R39 stays open.

The stage times were 14 minutes from synthesis to global routing, 58 minutes of detailed routing, 59 minutes of ECO
and 10 minutes of channel stage, fill and GDS. The sign-off command started 2 hours 21 minutes after the start.

15a: the sign-off
-----------------

The sign-off command ran without the release bars, so its DRC ran all 862 rules of the kit's main and extra decks,
in 2 hours 15 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 342 s
   PASS  slack        39 of 39 items passed, 344 s
   PASS  lvs          11 of 11 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 889 s
           note: survivor 103 (control): rtl/hfu_beat_ctrl.sv:472: 'column_synced_q && !column_zero' stuck at 1 in ...
   PASS  drc          3 of 3 items passed, 8089 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The surviving mutant is the one that the specification (section Verification) lists for the default seed, under
another number in this draw. ``runs/signoff.csv`` is the file that this run wrote.

The project's own checks then ran in 26 minutes, and every one passed (``22 passed, 0 failed``):

.. code-block:: text

   full-frame: BENCH PASS in 18 s
   liberty-check slow: 1955 arcs within 0.0100 ns
   liberty-check fast: 1955 arcs within 0.0100 ns
   scan-shift: 9 of 9 chains flushed                                         (scan-inserted and final netlists)
   reset-x: 3 of 3 release orders clean                                      (reset-x-gate, synthesized netlist)
   slice-report: 4252 register bits, 0 failed
   spare-report: 8701 registers, largest distance to the nearest cluster 259.3 um (u_accum.f1_res_q[1][49]$_SDFF_PN0_), bound 300 um
   spare-report: PASS, 1032 spare and tie cells in 48 clusters, on the database and the netlist
   measure slow: every macro clock pin within its window
   measure slow: utilization 52.79 %

``handoff`` rebuilt the GDS, the LEF, the Liberty models and SPEF of both corners, both netlists and both SDC files
of release 1.2 in 199 s, and ``lef-check``, ``liberty-check`` and ``sdc-check`` passed on them. Each ``-bad`` target
failed its check on its damaged input, as it must (``spare-report-bad`` on the 6 damaged items and no others).

15b: the release bars
---------------------

Run 15b started when the GDS was written and ran beside 15a's sign-off, with 6 threads, in about 20 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        39 of 39 items passed, 424 s
   PASS  lvs          11 of 11 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1162 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the kit's 590 main rules. Every figure equals run 14e's, and the record check passed against release
1.1's recorded figures, the cell area 1.9% over them.

Figures of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11b (release 1.1)
     - Run 15a (release 1.2)
   * - setup at slow, typical, fast (ns)
     - +0.064, +1.769, +2.633
     - +0.091, +1.736, +2.618
   * - hold, worst corner (ns)
     - +0.051
     - +0.049
   * - power at the workload, typical (mW)
     - 63.54
     - 63.37
   * - leakage, typical (uW)
     - not recorded
     - 16.8
   * - cell area (um2)
     - 1,054,310
     - 1,074,587
   * - wire length (um)
     - 3,976,500
     - 4,023,259
   * - clock slew at typical (ps)
     - 76.4
     - 108.3 (``gen_lane[0].u_lane.h1_valid_q``)
   * - port register skew of ``clk``, function, typical and slow (ns)
     - 0.29 at typical
     - 0.304 and 0.473 (``u_regs.abandon_q``, limit 0.5)

The sign-off's power run gives the 744 spare cells and 288 tie cells 0.20 uW of the 16.8 uW of leakage at the typical
corner (summed over the ``spare_`` instances of its instance table), and no internal or switching power, since they
do not switch. The spares' share is far below the 0.17 mW by which release 1.2 is under release 1.1, which comes from the rest
of the layout, placed and routed again.

The clock slew at typical rose from 76.4 ps to 108.3 ps, at the clock pin of ``gen_lane[0].u_lane.h1_valid_q``. Its
leaf buffer ``clkbuf_4_0__f_clk_trunk_3_1_regs`` (``sg13g2_buf_16`` at 565.9, 378.0 um) drives two registers of lane
0 and the channel leaf buffer ``clkbuf_4_0__f_clk_trunk_3_1_regs_channel``, so the leaf net runs 235 um down into
stack A's channel and 64 um up to the register, 250 fF in all. That channel buffer clocks two write staging
registers of stack A (``u_beat_ctrl.gen_stack[0].wdata_q[26]`` and ``[28]``) in the upper strip at y = 211.7 um, but
the clock tree stage left it in the lower strip at y = 143.6 um, where it stands from the clock tree on. A buffer in
the other strip from its loads points to the same full strips as design review R39, and this was not traced
further. The slew is within its limit of 150 ps, and the clock tree stage was left as it is.

The port register skew of ``clk`` at the slow corner, 0.473 ns against 0.5 ns, is set by ``u_regs.abandon_q``, which
is clocked from the ungated tree at 1.643 ns while the mean arrival of the 573 port registers is 2.037 ns, most of
them behind clock gates. At typical the skew is 0.304 ns against release 1.1's 0.29 ns, and the slow figure is the
same spread at the slow corner's longer delays. Release 1.1's record gives the typical figure only, so its slow figure
is not known.

What was not run
----------------

Nothing of ``make signoff`` was skipped. ``check-floorplan`` and ``check-place``, which ``make signoff`` does not
run, were run on the same build afterwards and passed (utilization 54.77% in the frozen outline, no timing setup
problem in either mode with the 84 clock pins of the spare flip-flops counted apart). The spare cells are in place, but no change has used them
yet, so the rules for using them (design review R46, R48 and R51) are not tested. The clock slew and the port register
skew above were traced on the final database, and the clock tree stage was not changed for them.
