Run 13: bound registers at the strip ends, slew bound of the repairs
===================================================================

Run 12d missed setup by 1.452 ns on the routed wires before the ECO, and the ECO did not converge. Run 13 finds the
cause and moves the bound address and control registers along their strips. Runs 13a to 13c are builds in
development folders with ``make gds``, 13a and 13c with 8 threads and 13b with 6. Run 13d is the build of commit
939004d from a clean checkout with 8 threads, and run 13e the ECO of a later flow on 13b's routed database.

13a: the registers at their pins
--------------------------------

13a is run 12d again, on the machine that replaced the one that stopped it, from commit 5823abd (12d's flow with the
tie nets renamed). Every stage gave 12d's figures to the last digit, up to the ECO's first extraction:

.. code-block:: text

   after hold repair: setup slack -0.178 ns, hold slack -0.084 ns           (global route)
   u_beat_ctrl.lb_read_address_q[7]$_SDFF_PP0_/D    8.483    9.934   -1.452 (VIOLATED)   (routed, before the ECO)

The D inputs of the bound registers are fed from far away. On the global-routed database, the gate in front of each
register and its distance were:

.. code-block:: text

   cal_address_q[11]      at (675.8, 211.7)   o21ai_1 at (636.0, 400.7)    half-perimeter 229 um
   cal_address_q[24]      at (2625.1, 143.6)  o21ai_1 at (2183.5, 355.3)   half-perimeter 654 um
   lb_read_address_q[7]   at (1605.6, 158.8)  o21ai_1 at (1560.5, 430.9)   half-perimeter 318 um
   lb_read_enable_q       at (1622.4, 158.8)  a21oi_2 at (2068.8, 359.1)   half-perimeter 646 um

The placer keeps the logic in front of each stack's registers in the region of the stack copies, which takes in the
band just above the stack, and it measures a net as its half-perimeter, straight across the macro. The route cannot
cross the macro and comes round the stack's end. For ``cal_address_q[11]`` that is about 950 um from a single
``sg13g2_o21ai_1``. A fresh global route of the same database gave that net 0.202 pF and 3.0 ns of slew, beyond the
cells' Liberty limit of 2.5 ns, and the routed extraction gave the same path -1.341 ns. The register file's read word
showed the same kind of net without a macro in the way: ``u_regs.rdata_q[28]`` at (39.4, 374.2) um was fed by an
``sg13g2_o21ai_1`` at (727.2, 396.9) um, 0.186 pF and 2.76 ns of slew, -0.454 ns routed. At global route these nets
were timed below the slew limit and with little negative slack, so no repair touched them, and a delay that is driven
at such a slew follows the extracted capacitance almost one to one.

13a's ECO was stopped after its first extraction, because its rounds are 12d's.

13b: the registers at the strip's end
-------------------------------------

The slices stage binds the same registers in the same strips and rows, but packs them from the strip's end nearer the
link's control pins (``in_valid`` at x = 1,616 um on the north edge): the east end of stack A and the west ends of
stacks B and C. The placer's measure of the net from the logic in front of them, down the lane channel, is then
the length of its route, and the net from the register to the pins runs inside the strip, where the repairs see its
length too.

.. code-block:: text

   after timing repair: worst slack 0.009 ns                                (resize; 13a: -0.054 ns)
   after global routing: setup slack -0.811 ns, hold slack -0.123 ns        (13a: -0.961 ns, -0.204 ns)
   after hold repair: setup slack -0.023 ns, hold slack 0.045 ns            (13a: -0.178 ns, -0.084 ns)

After the global-route repair the worst paths are the accumulator's count rows (``u_accum.gen_row[17].count_low_q[11]``),
as in run 11a, and no bound register is among the 20 worst. Detailed routing left one antenna net. On the extracted
wires before the ECO:

.. code-block:: text

   u_offsets.h1_offset_q[23]$_SDFF_PN0_/D           8.456    8.761   -0.305 (VIOLATED)
   u_regs.rdata_q[31]$_DFF_P_/D                     8.141    8.394   -0.254 (VIOLATED)
   u_regs.rdata_q[15]$_DFF_P_/D                     8.150    8.260   -0.110 (VIOLATED)
   u_beat_ctrl.cal_address_q[11]$_DFF_P_/D          8.437    8.478   -0.042 (VIOLATED)

That is -0.305 ns against 13a's -1.452 ns and run 11a's -0.588 ns, with 120 pins over their slew or capacitance limits
(13a: 139). The ECO's two repair rounds then left one endpoint under its +0.064 ns target:

.. code-block:: text

   round 1 routed: setup -0.042 ns (total -0.042 ns), hold -0.077 ns, slow slew 34 and capacitance 0 pins over
   round 2 routed: setup -0.009 ns (total -0.009 ns), hold 0.054 ns, slow slew 33 and capacitance 0 pins over
   round 3 mended: setup -0.072 ns, hold 0.054 ns

   gen_lane[1].u_lane.u_proj0.h3_height_q[9]$_DFF_P_/D   8.439   8.448   -0.009 (VIOLATED)   (round 2)
   gen_lane[1].u_lane.u_proj0.h3_height_q[1]$_DFF_P_/D   8.449   8.384    0.065 (MET)

In round 2 the setup repair stopped at +0.016 ns on its own estimate (``RSZ-0062 Unable to repair all setup
violations``). The path runs from ``h2_carry_q[0]`` through the final add of stage H3 to its register in the lane
channel, and its last gate drives the register over about 500 um:

.. code-block:: text

     2    0.094    0.245    0.246    6.542 v _43828_/Y (sg13g2_inv_2)
     5    0.026    0.089    0.260    6.802 v fanout10178/X (sg13g2_buf_2)
     4    0.021    0.072    0.180    6.983 v fanout10177/X (sg13g2_buf_2)
     8    0.036    0.111    0.204    7.186 v fanout10176/X (sg13g2_buf_2)
     1    0.116    1.744    1.415    8.601 ^ _43854_/Y (sg13g2_o21ai_1)
                   1.745    0.027    8.627 ^ gen_lane[1].u_lane.u_proj0.h3_height_q[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)

(on the round-2 extraction read onto the routed database before the ECO, so the slack reads -0.189 ns there). The kit
has no larger ``o21ai``, and the setup repair did not buffer the gate within its margin. The first mend round
buffered it, on placement estimates for the new nets, and its own estimate fell to -0.072 ns. On the same round-2
extraction, 114 pins were over 1.5 ns of slew and 484 over 1.2 ns. The ECO was stopped in its first mend round, to
free the cores for 13e.

13c: slew bound of the repairs
------------------------------

On top of 13b, the resize and global-route stages held every pin to 1.0 ns of slew in their repairs, so that no gate
would drive a long wire at the slew that made 13a's routed delays move. The first try stopped at legalization:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_beat_ctrl.cal_address_q\[30\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps u_beat_ctrl.cal_address_q\[25\]$_DFF_P_ (sg13g2_sdfrbpq_1)

The repair had upsized a bound register, packed against its neighbour. Placed as the stronger flip-flop from the
slices stage on, the registers sent the global placer into divergence (``GPL-0307``), so the third try gave each
register a slot as wide as the stronger flip-flop. It reached global routing:

.. code-block:: text

   after timing repair: worst slack 0.008 ns                                (resize; 13b: 0.009 ns)
   after global routing: setup slack -0.597 ns, hold slack -0.052 ns        (13b: -0.811 ns, -0.123 ns)
   after electrical repair: setup slack -0.597 ns, hold slack -1.091 ns
   after setup repair: setup slack -0.091 ns
   after hold repair: setup slack -0.775 ns, hold slack 0.001 ns            (13b: -0.023 ns, 0.045 ns)

The worst path ran from stack C's projector select through a tree of ``sg13g2_buf_2`` to CAL2's bit masks, at 2.75 ns
of slew against the macro's 0.60 ns, and 247 macro pins ended over their limits (13b: 32, all test pins on tie cells).
The run was stopped, and the slew bound and the slots were taken out again, so the flow is 13b's.

13e: slew bound in the ECO's repair
-----------------------------------

The ECO's repair rounds now hold every pin to 1.5 ns of slew (``ECO_REPAIR_SLEW``) in their electrical repair, with
the ECO's 20% margin, and lift the bound again for the setup repair, the hold repair and the figures, which keep the
Liberty limits. There the repair times the unchanged nets on their extracted wires, so the bound acts on the wires
that the router made, unlike 13c's bound at global route. 13e ran the ECO of this flow on 13b's routed database with 6
threads:

.. code-block:: text

   [INFO RSZ-0034] Found 386 slew violations.                               (round 1; 13b: 80)
   [INFO RSZ-0038] Inserted 606 buffers in 395 nets.                        (13b: 242 in 236)
   round 1 routed: setup -0.088 ns (total -0.215 ns), hold -0.070 ns, slow slew 30 and capacitance 0 pins over
   round 2 repaired: setup 0.090 ns, hold 0.052 ns                          (13b: 0.016 ns)
   round 2 routed: setup 0.090 ns (total 0.000 ns), hold 0.052 ns, slow slew 33 and capacitance 0 pins over

The H3 path of 13b is no longer among the worst; after round 2 they are ``gen_lane[2].u_lane.u_proj1.h3_height_q[12]``
and ``u_accum.gen_row[22].middle_q[11]`` at +0.090 ns.

13e's first mend round found 33 antenna nets after its routes and was still in its antenna rounds after 40 minutes,
when it was stopped, because run 13d had reached the same round with the same figures.

13d: clean checkout
-------------------

13d is ``make gds THREADS=8`` on a clean checkout of 939004d. Its stages up to detailed routing gave 13b's figures
(global route -0.811 ns, then -0.023 ns and +0.045 ns after the repairs, 399, 66 and 14 antenna nets in the routing
rounds, one left). The make was stopped before the ECO, the checkout moved to 8fb8135, whose stage inputs differ from
939004d's only in the ECO's slew bound, and the make went on from the ECO, which gave 13e's figures to the last digit:

.. code-block:: text

   round 1 routed: setup -0.088 ns (total -0.215 ns), hold -0.070 ns, slow slew 30 and capacitance 0 pins over
   round 2 routed: setup 0.090 ns (total 0.000 ns), hold 0.052 ns, slow slew 33 and capacitance 0 pins over
   round 3 mended: setup 0.090 ns, hold 0.052 ns

Its first mend round rerouted most of the design in its antenna rounds: 33 antenna nets after its routes, 107
diodes, then 9 and 8 nets with 27 and 26 diodes in the next rounds, each round a detailed route of over 10 minutes.
It had not ended when this record was written, so the channel stage, the fill, the sign-off and ``spare-report`` of this flow are not
recorded. Because 13d's build comes from two commits, it cannot be release 1.2's sign-off build in any case. That
build is ``make signoff`` on a clean checkout of the release's commit.
