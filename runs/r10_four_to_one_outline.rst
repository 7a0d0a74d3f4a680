Run 10: the 4:1 outline
=======================

Release 1.0 (run 09b) has a die of 3,243.84 um by 831.60 um, 3.90:1, because its 4:1 core sits in a margin of about
10 um on every side. The limits now hold the goal ``die_aspect`` (die width over die height, 3.995 to 4.005), which the
1.0 layout fails at 3.9007. This run builds the same netlist in a 4:1 die and closes three findings in the same
floorplan: the slice flip-flops in the centre band's strips (design review R22), the calibration stacks' copies that
stood away from their stacks, and the setup margin of 14 ps.

Outline
-------

The die is 3,281.28 um by 820.26 um (4.0003:1, 2,691,503 um2 against at most 2,697,600 um2), and the core 3,261.12 um
by 797.58 um (211 rows, 6,794 sites). The three rows come from the band above the stacks, and the extra 37.44 um of
width from the rounding of the four lane channels, now 247.20 um each (the specification, section Floorplan, gives
the reasons). The floorplan stage reads::

   core            3261.12 x 797.58 um
   die             3281.28 x 820.26 um
   utilization       54.77 %
   lane channel 247.20 um, stack channel 98.28 um

The wide slices of lanes 1 and 2 now end at the centre band's edges (x = 1,012.18 um and 2,269.14 um), so no slice
register stands in the band, and the centre units fill 66% of its area (346,853 um2 in 1,256.96 um by 420.36 um).

10a and 10b: the stack copies at their stacks
---------------------------------------------

In run 09b the placer drew stack C's copy of the column counter to x = 1,100 to 1,234 um, its read-select register
to x = 900 to 1,142 um and its write words over 2 mm, while stack C stands at x = 2,210 to 2,995 um. Each stack's
copies, its staging and read-select registers and the logic in front of them (96 flip-flops and about 310 cells a
stack) are now grouped in a placement region around their stack: the stack's extent and 40 um beyond it, from the
south core edge to the centre band's south edge (``STACK_COPY_REACH``). Both runs were taken to global routing in
development build folders with 8 threads, one without the region (10a) and one with it (10b):

.. list-table::
   :header-rows: 1

   * - Figure
     - 10a, no region
     - 10b, region
   * - setup after the tree and its repair
     - -0.860 ns, then -0.007 ns
     - -0.621 ns, then +0.006 ns
   * - setup at global route, before and after repair
     - -2.017 ns, then -0.134 ns
     - -0.772 ns, then -0.073 ns
   * - global-route overflow
     - 0
     - 0
   * - global-route wire length
     - 4,692,139 um
     - 5,054,299 um
   * - antenna nets on the global routes
     - 335
     - 430
   * - stack C's counter copy, read-select and write word registers
     - x = 364 to 2,880 um
     - x = 2,189 to 2,612 um

The worst paths after the repair of 10b are the accumulator's row sums in the centre band
(``u_accum.gen_row[19].middle_q[10]`` -0.073 ns, ``gen_row[10].high_q[11]`` -0.051 ns), not paths to stack C. The
region adds 7.7% of wire, mostly the register file's request and the read word, which now cross the strip to
stack C, but the slack at global route is better by 61 ps and there is no overflow, so the region is kept.

The ECO's setup target
----------------------

In run 09b the ECO's mend rounds stopped at the first round with setup, hold, slew and capacitance met, which left
+0.014 ns. The ECO now repairs with a setup margin of 0.05 ns (``ECO_SETUP_MARGIN``) and goes on mending until a round
leaves at least +0.014 ns at the slow corner (``ECO_SETUP_TARGET``), so the new outline gives no margin away.

10c: clean checkout
-------------------

Run 10c is a fresh clone of commit 5b49681, built with ``make final THREADS=8`` and then ``make gds`` after a fast
forward to commit 6f8ec35, whose changes touch no stage input (the bench, the hand-off SDC, documents and the pin
tables), so no stage was built again. The stages to global routing repeat run 10b figure for figure. Detailed
routing took 50 minutes with four antenna rounds and the ECO 90 minutes.

On the routed wires before the ECO the slow corner read -0.972 ns, against -0.574 ns in run 09b. The worst path runs
from the column counter to the line buffer read address, through gates that the placement estimate had left small
for the routed wires::

   u_beat_ctrl.counter_q[7]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.056 pF   0.299 ns slew
   _65086_/Y (sg13g2_inv_1)                                   0.217 pF   1.360 ns slew
   _65090_/Y (sg13g2_nor4_2)                                  0.166 pF   2.178 ns slew
   _65890_/Y (sg13g2_o21ai_1)                                 0.176 pF   1.734 ns slew
   u_beat_ctrl.lb_read_address_q[1]$_SDFF_PP0_/D   slack -0.972 ns

The next paths were the line buffer read address bits 5, 4 and 7 (-0.640 to -0.378 ns), the register file's read
data from its address (``u_regs.rdata_q[8]``, -0.303 ns, an ``sg13g2_o21ai_1`` driving 197 fF), lane 0's H4 height
from the offset copy (-0.134 ns, the copy's flip-flop driving 411 fF) and the accumulator's row sums (-0.088 ns). The
ECO read:

.. code-block:: text

   routed: setup -0.972 ns (total -4.604 ns), hold 0.019 ns, slow slew 54 and capacitance 62 pins over
   round 1 routed: setup -0.208 ns (total -0.382 ns), hold 0.022 ns, slow slew 15 and capacitance 14 pins over
   round 2 repaired: setup 0.062 ns, hold 0.050 ns
   round 2 routed: setup 0.060 ns (total 0.000 ns), hold 0.050 ns, slow slew 8 and capacitance 15 pins over
   mended: 0 resized, 19 buffered, 0 registers relieved
   round 3 routed: setup -0.045 ns (total -0.045 ns), hold 0.050 ns, slow slew 0 and capacitance 6 pins over
   round 3: 38 nets rerouted, 0 routing violations, 4 antenna rounds, 2075 s
   mended: 0 resized, 8 buffered, 0 registers relieved
   round 4 routed: setup 0.069 ns (total 0.000 ns), hold 0.050 ns, slow slew 0 and capacitance 1 pins over
   round 4: 16 nets rerouted, 0 routing violations, 4 antenna rounds, 1965 s
   antenna nets: 2

The setup target is met (+0.069 ns at the slow corner on the ECO's extraction), but the ECO ran out of mend rounds
with one pin over its capacitance limit (``u_beat_ctrl.gen_stack[0].wdata_q[21]``, 0.31 pF against 0.30) and two
antenna nets (``u_beat_ctrl.gen_stack[0].read_q[0]`` and ``read_q[25]``, cumulative ratios of 2,605 and 1,587
against 200 on Metal3 and above). 21 of the 27 drivers that the two mend rounds buffered were write word and
read-select registers of the stack copies: each write word bit drives four data pins across both macros of its stack,
and each read-select bit crosses to the register file, and the antenna diodes of every mend round load these long
nets again.

The sign-off command ran on the final database of 10c for every check but DRC (``signoff run --only``, 6 threads,
15 minutes), and its DRC alone in a run of its own:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 247 s
           fail nets: 2 nets break an antenna rule: u_beat_ctrl.gen_stack[0].read_q[0] on Metal3 at
           u_beat_ctrl.gen_stack[0].wdata_q[28]$_DFF_P_/SCD (ratio 577.40, at most 200.00),
           u_beat_ctrl.gen_stack[0].read_q[25] on Metal3 at u_beat_ctrl.gen_stack[0].wdata_q[16]$_DFF_P_/SCD
           (ratio 351.18, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 389 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_beat_ctrl.gen_stack[0].wdata_q[21]$_DFF_P_/Q
           305.3 fF (at most 300)
   PASS  slack        39 of 39 items passed, 391 s
   PASS  lvs          11 of 11 items passed, 720 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL hfu (not signed off): 26 passed; failed: antenna, electrical; not run: frozen, drc, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 09b, release 1.0
     - Run 10c
   * - die
     - 3,243.84 x 831.60 um, 3.90:1
     - 3,281.28 x 820.26 um, 4.0003:1
   * - setup, slow corner
     - +0.014 ns (``u_offsets.h1_offset_q[4]``)
     - +0.069 ns (``gen_lane[1].u_lane.u_proj0.h3_height_q[10]``); typical +1.820 ns, fast +2.708 ns
   * - setup on the routed wires before the ECO
     - -0.574 ns
     - -0.972 ns
   * - hold
     - +0.031 ns (fast)
     - +0.050 ns (fast)
   * - capacitance and slew, slow
     - met
     - 1 pin over (305.3 fF at 300); slew met, worst 0.553 ns at 0.595
   * - antenna nets
     - 0
     - 2
   * - clock slew, typical; port skew, function and shift
     - 77.7 ps; 0.43 ns, 0.59 ns
     - 68.2 ps; 0.31 ns, 0.70 ns
   * - IR drop, VDD and VSS
     - 0.11%, 0.12%
     - 0.11%, 0.11%
   * - power at the workload, typical
     - 62.96 mW
     - 63.52 mW
   * - utilization at the end
     - 51.44%
     - 51.81%
   * - wire length (sign-off)
     - 3.70 m
     - 4.01 m

In the final database of 10c every register of the stack copies stands inside its bound: stack A's at x = 370 to
1,053 um (stack A from 257.70 to 1,042.18 um), stack C's at x = 2,189 to 2,612 um (stack C from 2,239.14 to
3,023.62 um), the write words in the channels and the read-select registers in the rows just above the stacks.

The project's own checks ran on the same build: ``handoff``, ``lef-check``, ``liberty-check`` (1,955 arcs a corner
within 10 ps, largest 7.0 ps at slow on ``in_ready``), ``sdc-check`` (both modes at both corners), ``slice-report``
(4,252 of 4,252 bits, 320 in capture rows), ``pin-order`` (the committed pin tables unchanged), ``measure`` (macro
clocks 1.05 to 1.81 ns ahead of their capture rows at slow and 0.48 to 0.80 ns at fast, utilization 51.81%),
``scan-shift-final`` (9 of 9 chains) and ``reset-x-gate``, all passed. The other own checks of ``make signoff`` were not
run on 10c.

Cause of the two misses
-----------------------

All three pins are on the stack copies' nets in stack A. ``read_q[0]`` stands above the stack at (677, 382) um and
its scan output goes to ``wdata_q[28]`` in the stack's channel at (657, 212) um, directly below across CAL1. The chain
order takes the flip-flops of a band by height and then by x, so a band that holds the channel's upper strip and the
rows above the stack alternates between them, and each such hop is routed round the stack's end. The two antenna nets
and the capacitance pin (``wdata_q[21]``, whose scan output goes up to ``read_q[29]``) are such hops, and the antenna
diodes of each mend round load them further.

10d: more mend rounds
---------------------

Run 10d repeats the ECO of 10c on 10c's routed database with four mend rounds instead of two
(``ECO_MEND_ROUNDS=4`` on the command line, 8 threads, development build). Its first four rounds repeat those of 10c
figure for figure, and the two more rounds only move the miss between the same nets:

.. code-block:: text

   round 5 routed: setup 0.072 ns (total 0.000 ns), hold 0.050 ns, slow slew 2 and capacitance 0 pins over
   round 5: 2 nets rerouted, 0 routing violations, 4 antenna rounds, 1684 s
   round 6 routed: setup 0.072 ns (total 0.000 ns), hold 0.050 ns, slow slew 0 and capacitance 1 pins over
   round 6: 2 nets rerouted, 0 routing violations, 4 antenna rounds, 1685 s
   antenna nets: 2

Round 5 buffered ``wdata_q[21]``, and the diodes of its antenna rounds put the address pin ``A_ADDR[2]`` of CAL0 and
CAL1 0.01 to 0.02 ns over its slew limit. Round 6 mended that, and left ``read_q[25]`` at its capacitance limit
(0.30 pF) and the same two antenna nets, ``read_q[0]`` and ``read_q[25]``. More mend rounds therefore do not cure
the misses of 10c, whose cause is the scan connections round the stack, and ``ECO_MEND_ROUNDS`` stays at 2.

10e: chain order and stronger copy flip-flops
---------------------------------------------

Run 10e is the flow of commit 0d72b9e in a development build with 8 threads. The chains take the flip-flops of the
stacks' channels first, and the write word and read-select registers of the stack copies are ``sg13g2_sdfrbpq_2``::

   stack A copies u_beat_ctrl.gen_stack[0].: 96 flip-flops (64 on sg13g2_sdfrbpq_2) and 314 cells of logic
   stack C copies u_beat_ctrl.gen_stack[1].: 96 flip-flops (64 on sg13g2_sdfrbpq_2) and 310 cells of logic
   chain 0 on clk   1048 flip-flops, ends on gen_lane[0].u_lane.u_fuse.f1_used_q[0]$_DFF_P_

A query counted the scan connections between a stack's channel and the rows above the same stack. On the scan
stage's database it found 4 in run 10c and none in 10e, but global placement leaves flip-flops over the macros,
which legalizing moves into the channel or above the stack, and on the legalized database of the resize stage it
found 100 in 10c and 90 in 10e. The chain order now counts every flip-flop up to the middle of the upper macro as in
the channel. On 10e's placement with that order the legalized database has 3 such connections; no run has been
made with it. After the tree and its repair setup was +0.006 ns; at global route -0.814 ns
before the repair and -0.110 ns after it (the accumulator's row sums again), with no overflow and 414 antenna nets on
the global routes.
Detailed routing took 41 minutes with four antenna rounds and left two antenna nets, both capture-row bits
(``gen_cal[1].u_cal.rd_word_q[49]`` and ``gen_cal[3].u_cal.rd_word_q[57]``), which the ECO's mend rounds repair. On
the routed wires before the ECO:

.. code-block:: text

   routed: setup -0.659 ns (total -2.221 ns), hold 0.030 ns, slow slew 49 and capacitance 33 pins over
   u_beat_ctrl.lb_read_address_q[5]$_SDFF_PP0_/D   -0.659 (VIOLATED)
   u_regs.rdata_q[11]$_DFF_P_/D                    -0.505 (VIOLATED)
   u_beat_ctrl.lb_read_address_q[7]$_SDFF_PP0_/D   -0.332 (VIOLATED)
   u_regs.rdata_q[12]$_DFF_P_/D                    -0.175 (VIOLATED)
   u_regs.offset_value_q[10]$_DFF_P_/D             -0.146 (VIOLATED)

against -0.972 ns with 54 slew and 62 capacitance pins over in 10c.

The ECO of 10e ran its two repair rounds and ended after its first mend round:

.. code-block:: text

   round 1 routed: setup -0.325 ns (total -0.694 ns), hold 0.021 ns, slow slew 9 and capacitance 3 pins over
   round 2 routed: setup -0.115 ns (total -0.209 ns), hold 0.053 ns, slow slew 4 and capacitance 3 pins over
   mended: 0 resized, 6 buffered, 0 registers relieved
   round 3 routed: setup 0.064 ns (total 0.000 ns), hold 0.053 ns, slow slew 0 and capacitance 0 pins over
   round 3: 12 nets rerouted, 0 routing violations, 4 antenna rounds, 2246 s
   round 3 left nothing to mend
   antenna nets: 1

The one antenna net, ``u_beat_ctrl.gen_stack[0].column_plus_q[7]`` (ratio 946 against 200 on the ECO's own check),
is again a scan connection round stack A: the register stands above the stack at (541, 367) um and its scan output
goes to ``wdata_q[2]`` in the channel at (509, 212) um. At global placement the write word register stood over the
upper macro, outside the channel's edges that the chain order used, and legalizing moved it into the channel. The
chain order now counts the channel up to the middle of the upper macro. The mend rounds also end on met setup, hold,
slew and capacitance whatever the antenna count, which let this net through; that stop condition is left for the
next run. The sign-off command was not run on 10e.

What stays open
---------------

Release 1.1 is not signed off. ``signoff/pending`` lists the two misses of run 10c. The next run is ``make signoff``
from a clean checkout of the flow with the corrected chain order, and, if an antenna net is left again, a stop
condition of the mend rounds that includes the antenna count. DRC of the 4:1 layout has not been judged: the DRC of
run 10c, started in a run of its own, had not ended when the work was recorded.
