Run 16: the offsets repair, toward release 1.3
==============================================

An ``in_sof`` beat cancelled the division of its own frame when that frame's ``in_eof`` beat was accepted up to three
cycles after it. The request set the pending flag one edge after the ``in_eof`` beat's acceptance, while the
``in_sof`` beat decides at offset selection (U2), four edges after its own, so it could not tell a division of an
earlier ``in_eof`` beat from one of a later one. Commit e1a8f46 carries each request with its beat to U2 and marks the
division pending there, and ``CTRL.OFFSET_CLEAR`` discards the requests still under way, so the clear keeps its edges.
The bench run ``offsets,short_frames`` and ``make bench-lanes2`` fail on the RTL before the repair (k = 0 to 3 of 0 to
4 at both ``LANES`` values) and pass on it.

Release 1.2's layout does not carry the change. A change in the metal layers alone would have started from release
1.2's final database rebuilt by ``make final`` (about 2 hours 20 minutes), then needed the new flip-flops and gates
mapped onto spare cells and their nets routed. A new run from the changed RTL builds every stage in about the same
time and ends in the full sign-off, so release 1.3 is a new run of the flow, with the placement and repair fixes
below. Run 16 reached the sign-off command in 16i, and release 1.3 was signed off from a clean checkout in run 17
(run record 17).

Every run is in one clean clone, built with 8 threads. 16a is commit e1a8f46. 16c and 16e go on in the same clone
after ``git pull``, with every stage whose inputs did not change kept by content.

16a: global placement diverged
------------------------------

The new netlist has 44,922 cells with buffers and ties (release 1.2: 44,811). The global placer stopped:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The placer calls it divergence when a region's overflow is under 0.3 and 0.02 above its lowest value while the wire
length is 20% above the one at that lowest value. The stack A region, 409 cells in a region that the macros mostly
fill, reached its lowest overflow, 0.171, at iteration 1,290, where routability mode went back to its snapshot for the
fourth time. By iteration 1,530 its overflow was 0.217 and the wire length had grown from 1.757e6 to 2.129e6 um, as
the other regions spread out (their overflow was still 0.59 and 0.84).

Run 16b placed the same database with ``-max_phi_coef 1.04`` instead of the placer's 1.05, so that the density
penalty grows more slowly, as the message advises. It reached an overflow of 0.0987 at iteration 1,909. Commit 889e42c
makes this the flow's setting (``GPL_MAX_PHI_COEF``).

16c: a chain of 21 rebuffers
----------------------------

Run 16c went on from placement with commit 889e42c:

.. code-block:: text

   after timing repair: worst slack 0.004 ns                                (resize; 15a: 0.009 ns)
   after hold repair: setup slack -0.033 ns, hold slack 0.051 ns            (clock tree; 15a: 0.001 ns)
   after hold repair: setup slack -0.187 ns, hold slack 0.050 ns            (global route; 15a: -0.023 ns)

The worst path at global routing ran from ``u_accum.select0_q[0][6]`` to the count registers of six accumulator rows
through 21 ``sg13g2_buf_2`` in series, 2.4 ns in all, each the only load of the one before:

.. code-block:: text

   5.277 v _49147_/X (sg13g2_xor2_1)
   5.486 v rebuffer14617/X (sg13g2_buf_2)
   ...    19 more rebuffers of one load each
   7.884 v rebuffer14596/X (sg13g2_buf_2)
   8.061 v _49346_/X (sg13g2_xor2_1)
   8.751 ^ u_accum.gen_row[27].count_low_q[1]$_DFF_P_/D        -0.187 (VIOLATED)

The clock tree stage's setup repair had strung them (51 rebuffers in that stage's database, one chain). Commit
756e4ea removes every chain of three or more such rebuffers after the setup repairs of the clock tree and global
routing stages (``flow/rebuffer.tcl``). Run 16c was stopped in detailed routing.

Run 16d tried it on 16c's placed database with 6 threads: one chain of 21 cells removed at the clock tree, setup
+0.002 ns after the tree's repairs, no chain at global routing, and -0.072 ns after global routing's repairs
(hold +0.047 ns, no overflow).

16e: the ECO ends 2 ps short
----------------------------

Run 16e is the flow of 756e4ea in the clone of 16a, from the clock tree on. Its clock tree and global routing gave
16d's figures to the last digit. Detailed routing took 73 minutes, four antenna rounds and left 6 antenna nets to the
ECO (15a: 58 minutes, one antenna net). On the extracted wires, before the ECO, the register file's read data was the
worst, as in run 11a:

.. code-block:: text

   u_regs.rdata_q[29]$_DFF_P_/D                         8.024    8.533   -0.509 (VIOLATED)
   u_regs.rdata_q[20]$_DFF_P_/D                         8.021    8.510   -0.489 (VIOLATED)
   u_regs.rdata_q[21]$_DFF_P_/D                         8.132    8.501   -0.368 (VIOLATED)
   gen_lane[1].u_lane.u_proj0.h3_height_q[6]$_DFF_P_/D  8.300    8.495   -0.195 (VIOLATED)

The ECO's two repair rounds left one endpoint short, and its mend rounds found nothing to mend on it:

.. code-block:: text

   routed: setup -0.509 ns (total -2.942 ns), hold 0.028 ns, slew 46 and capacitance 32 pins over, 21 more left to the channel stage
   round 1 routed: setup -0.103 ns (total -0.103 ns), hold 0.034 ns, slew 9 and capacitance 0 pins over, 31 more left to the channel stage
   round 2 routed: setup -0.004 ns (total -0.004 ns), hold 0.034 ns, slew 9 and capacitance 0 pins over, 27 more left to the channel stage
   round 3 routed: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, slew 0 and capacitance 0 pins over, 27 more left to the channel stage
   round 4: 0 nets rerouted, 0 routing violations, 0 antenna rounds, 861 s

The endpoint is ``u_accum.gen_row[27].count_low_q[10]``. A mend round mends only the slowest output over 0.8 ns of
slew on a failing path, and every output of this one is faster, so rounds 4 and 5 changed nothing and still took a
detailed routing pass of 14 minutes each. The ECO ran its full five rounds.

Commit 8e7ae8f adds a stage after the channel stage, ``upsize``, which runs when setup at slow is under
``UPSIZE_MARGIN`` (0.03 ns) on the extracted wires. It repairs setup by sizing cells up alone, which keeps every net,
so the repair sees the routed wires of every net but those of the resized cells, then legalizes the resized cells,
routes their nets again, repairs antennas and reports the extracted figures. Its first try (run 16f) crashed at the
first resize, in the global router's net callback (signal 11 in ``GRouteDbCbk::instItermsDirty``); the repair runs
inside an incremental global route since.

Run 16g tried the stage on 16e's detailed-routing database (-0.509 ns), with 6 threads. It upsized 13 cells (for
example ``fanout12194`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and ``_53337_`` from ``sg13g2_nor4_1`` to
``sg13g2_nor4_2``), to an estimated +0.029 ns with the resized cells' nets on placement estimates, and its detailed
routing of their nets ended with no violation. It was stopped in its first antenna round, so its routed figures are
not recorded.

16e to 16h: channel and upsize stages
-------------------------------------

The channel stage of run 16e took the 27 pins that the ECO left to it, in 1,491 s:

.. code-block:: text

   eco: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, 27 pins over their slew or capacitance limit
   14 buffers, 0 routing violations, 1 antenna rounds
   buffered: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, 0 pins over their slew or capacitance limit
   antenna nets: 0

Design review R39 therefore stays open (run 15a: 11 buffers). The clone then took commit 8e7ae8f, and its ``upsize``
stage ran on the channel stage's database:

.. code-block:: text

   channel: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, 0 pins over their slew or capacitance limit
   after upsizing: setup slack 0.045 ns, hold slack 0.034 ns
   upsized: fanout12900 sg13g2_buf_2 to sg13g2_buf_4
   1 cells upsized, 0 routing violations, 0 antenna rounds
   upsized: setup 0.028 ns (total 0.000 ns), hold 0.034 ns, 0 pins over their slew or capacitance limit
   antenna nets: 0

16i: the sign-off of this build
-------------------------------

Fill and the GDS followed, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on the same clone at 77597b5 rebuilt
no stage and ran the sign-off command with the release bars in 19 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 944 s
           note: survivor 103 (control): rtl/hfu_beat_ctrl.sv:472: 'column_synced_q && !column_zero' stuck at 1 in ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with release 1.2's ``runs/signoff.csv``. Setup at slow is +0.028 ns
(``u_accum.select0_q[0][6]`` to ``u_accum.gen_row[27].count_low_q[10]``), typical +1.894 ns, fast +2.754 ns, hold
+0.034 ns (fast, ``u_regs.offset_value_q[4]`` to ``u_offsets.gen_row[30].active_q[9]``), clock slew 94.9 ps, power
62.56 mW, cell area 1,079,483 um2 (release 1.2: 1,074,587), wire length 4,013,042 um, IR drop 0.0975%, DRC on the
kit's main rules clean, 0 router markers.

Of the project's own checks, ``full-frame``, ``handoff``, ``lef-check``, ``liberty-check`` (1,955 arcs a corner
within 10 ps, largest 3.0 ps at slow and 1.5 ps at fast), ``sdc-check``, their ``-bad`` forms and ``scan-shift``
passed. ``scan-shift-final``, ``scan-shift-bad``, the ``reset-x`` checks, ``slice-report``, ``spare-report``,
``pin-order`` and ``measure`` had not ended when ``make signoff`` was stopped, and run 16j ran them. Run 16 is no
clean build of one commit, because its clone took three later commits on the way, so it does not sign off release
1.3. Run 17 does.

16j: the kit's extra DRC rules and the remaining own checks
------------------------------------------------------------

On the same build, at 77597b5, ``signoff run signoff/hfu.toml --only drc -j 6`` ran the DRC check without the release
bars, so with the kit's main and extra rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9950 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL hfu (not signed off): 1 passed; not run: lock, design, bench, ...

The deck item reads "ran 862 KLayout rules", with 0 violations. The run took 2 hours 46 minutes (run 15a: 2 hours
15 minutes), while detailed routing and the ECO of run 17a ran beside it. Run 17a's GDS equals this one (run record
17), so the result holds for release 1.3.

Beside it, ``make -k THREADS=2`` ran the own checks that had not ended in 16i, and every one passed:

.. code-block:: text

   scan-shift: 9 of 9 chains flushed                                         (scan-shift-final, final netlist)
   scan-shift-bad: the flush failed on chain 3 as expected
   reset-x: 3 of 3 release orders clean                                      (reset-x and reset-x-gate)
   reset-x-bad: the check failed as expected
   slice-report: 4252 register bits, 0 failed
   slice-report-bad: the report failed on the 10 damaged bits and no others
   spare-report: 8705 registers, largest distance to the nearest cluster 259.3 um (u_divider.divisor_q[8]$_DFFE_PP_), bound 300 um
   spare-report: PASS, 1032 spare and tie cells in 48 clusters, on the database and the netlist
   spare-report-bad: the report failed on the 6 damaged items and no others
   pin-order: 0 failures
   measure slow: every macro clock pin within its window
   measure fast: every macro clock pin within its window
   measure slow: utilization 53.03 %
   measure-bad: the measurement failed on gen_cal[3].u_cal.u_macro/A_CLK as expected

Other findings and checks
-------------------------

Two weaknesses of the ECO were seen and not changed, because a change of ``flow/eco.tcl`` reruns the ECO: a mend round
that changes nothing still runs a detailed routing pass (14 minutes in rounds 4 and 5), and a mend round does nothing
for a failing path whose outputs are all under ``ECO_MEND_SLEW``.

The function checks ran on the RTL of e1a8f46 with the bench of 9c7b9b1: ``make function THREADS=4`` passed (bench 16
of 16, coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20 in control), ``make bench-lanes2`` passed
13 of 13, and the mutant runs at seeds 4, 5, 6 and 7 passed with the survivors that the specification lists.
``.ci/run`` passed on clean clones of af8bf05 and 8e7ae8f with an empty HOME (6 passed, 0 failed).
