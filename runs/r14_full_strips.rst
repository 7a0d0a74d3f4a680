Run 14: full pin strips at the ECO
==================================

Run 14a is the first `make signoff` of release 1.2: a clean checkout of commit 070deca, every stage built in that run,
with 8 threads. It did not reach the sign-off. The ECO ran all five of its rounds for 2 hours 11 minutes and left
stack A's address pins over their slew limit, and the channel stage, which exists for such pins, could not place a
buffer. Run 14b, the same ECO on run 13d's routed database with 6 threads, ran ahead of 14a and showed the channel
stage's failure first, so 14a was stopped in the ECO's last round. Runs 14c to 14e try the fix.

14a and 14b: the ECO does not converge
--------------------------------------

Every stage of 14a up to detailed routing gave the figures of runs 13b and 13d to the last digit, and so did the ECO's
repair rounds:

.. code-block:: text

   after hold repair: setup slack -0.023 ns, hold slack 0.045 ns            (global route)
   antenna nets: 1                                                          (detailed routing, 2,969 s)
   routed: setup -0.305 ns (total -1.454 ns), hold 0.021 ns, slow slew 65 and capacitance 55 pins over
   round 1 routed: setup -0.088 ns (total -0.215 ns), hold -0.070 ns, slow slew 30 and capacitance 0 pins over
   round 2 routed: setup 0.090 ns (total 0.000 ns), hold 0.052 ns, slow slew 33 and capacitance 0 pins over
   round 3 routed: setup 0.090 ns (total 0.000 ns), hold 0.038 ns, slow slew 6 and capacitance 0 pins over
   round 3: 32 nets rerouted, 0 routing violations, 4 antenna rounds, 3259 s
   round 4 routed: setup 0.090 ns (total 0.000 ns), hold 0.041 ns, slow slew 8 and capacitance 0 pins over
   round 4: 6 nets rerouted, 0 routing violations, 4 antenna rounds, 2071 s

Setup was met from round 2 on. The mend rounds went on for the slew of four nets and for antennas. The antenna rounds
of round 3 found 33, 14, 9 and 8 nets, and those of round 4 found 6, 5, 5 and 6. Each of them is a detailed route of
the whole design, 8 to 19 minutes. After round 5 (14b) the ECO ended with 5 antenna nets, four of them at macro pins,
and 8 pins over their slew limit:

.. code-block:: text

   gen_cal[0].u_cal.u_macro/A_ADDR[7]      0.60    1.12   -0.52 (VIOLATED)
   gen_cal[0].u_cal.u_macro/A_ADDR[6]      0.60    0.92   -0.32 (VIOLATED)
   gen_cal[0].u_cal.u_macro/A_ADDR[1]      0.60    0.72   -0.12 (VIOLATED)
   gen_cal[2].u_cal.u_macro/A_DIN[31]      0.60    0.64   -0.04 (VIOLATED)

(each on CAL1 or CAL3 too). ``A_ADDR[7]`` was at 0.73 ns after round 3. Its net, traced on 14b's database:

.. code-block:: text

   A_ADDR[7] <- eco_mend_buffer_11 (sg13g2_buf_8) at (725.3, 381.8), 3 loads, 88 diodes
     <- wire12679 (sg13g2_buf_8) at (724.8, 366.7)
     <- u_beat_ctrl.cal_address_q[15] (sg13g2_sdfrbpq_1) at (958.1, 143.6), bound in stack A's strip

The register stands in the channel and its pins are in the channel, but the repair's buffer for the wire between them
was legalized above the stack, 220 um up, and each mend round added a buffer beside it there. Every such buffer drives
the same wire round the stack's east end, and each antenna round added diodes to it. The diodes could not protect the
pins either: the long Metal3 segment at the pin needs a diode beside the pin, and the strips had no free site.
Stack A's strip rows on 14b's database:

.. code-block:: text

   row y 136.08: 782.9 of 784.5 um used     capture rows
   row y 139.86: 784.3 of 784.5 um used
   row y 143.64: 806.4 of 784.5 um used     bound registers, strip spare clusters, tie cells, clock buffers,
                                            hold buffers, diodes
   row y 147.42 to 207.90: empty            the channel's blocked middle

The channel stage, on 14b's database, then stopped:

.. code-block:: text

   Error: channel.tcl, 239 no free site for a sg13g2_buf_8 in the pin strips of the channel of gen_cal[0].u_cal.u_macro/A_ADDR[6]

In release 1.1 the strips had room for the one buffer of its channel stage. Release 1.2 added the bound registers and
the strip clusters of spare cells to the same rows, and together with the capture rows, the tie cells and the clock
buffers that the ECO moves into the channel, they fill them.

The fix
-------

The ECO and the channel stage now open the two rows of each channel's middle next to each pin strip
(``STACK_REPAIR_ROWS``) before they add cells. They legalize only their new and resized cells, so these rows take
exactly the repair's buffers, the mend buffers and the antenna diodes. The ECO's mend rounds leave every macro data or
control input whose driver stands outside the pin's channel to the channel stage, and do not count those pins when
they judge a round. The channel stage searches the opened rows as well as the strips, and it repairs the antennas that
the ECO left, not only those of its own new wires.

14c: the channel stage on 14b's ECO
-----------------------------------

The new channel stage ran on 14b's ECO database with 6 threads:

.. code-block:: text

   eco: setup 0.090 ns (total 0.000 ns), hold 0.034 ns, 8 pins over their slow slew or capacitance limit
   gen_cal[0].u_cal.u_macro/A_ADDR[7]: channel_buffer_2 takes 2 loads of eco_mend_net_11 from eco_mend_buffer_11 at (725.3, 381.8) um
   channel_buffer_1 at (631.2, 204.1) um
   channel_buffer_2 at (632.2, 151.2) um
   channel_buffer_3 at (642.7, 204.1) um
   channel_buffer_4 at (2582.4, 151.2) um
   4 buffers, 0 routing violations, 1 antenna rounds
   buffered: setup 0.090 ns (total 0.000 ns), hold 0.033 ns, 0 pins over their slow slew or capacitance limit
   antenna nets: 0

All four buffers stand in the opened rows, and one antenna round cleared the five nets that the ECO's twelve antenna
rounds had left. On this database, with the fill and the GDS made by the flow's own steps outside ``make``, the
sign-off command ran with the release bars (``signoff run signoff/hfu.toml --release -j 6``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 751 s
           fail slew/func/fast_1p32V_m40C: 2 pins over; worst gen_cal[2].u_cal.u_macro/A_DIN[25] 0.3856 ns (at most 0.38), gen_cal[3].u_cal.u_macro/A_DIN[25] 0.3849 ns (at most 0.38)
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 1.0764e+06, recorded as 1.0543e+06 (within 2.11e+04)
   SIGNOFF FAIL hfu (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, with DRC, LVS, antennas, the grid and IR drop, the bench, gate-level simulation, coverage and
mutants among them. The two pins are within the macro's 0.60 ns at the slow corner, so neither the ECO nor the channel
stage saw them, but the macro's limit at the fast corner is 0.38 ns. Both stages now judge both corners (tenth design
review, R63). The record check compares with release 1.1's figures, and the cell area has grown by the spare cells and
the ECO's buffers and diodes. Its figures, as development figures of release 1.2 beside release 1.1's sign-off (run
11b):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11b (release 1.1)
     - Run 14c
   * - setup at slow, typical, fast (ns)
     - +0.064, +1.769, +2.633
     - +0.090, +1.726, +2.614
   * - hold, worst corner (ns)
     - +0.051
     - +0.042
   * - power (mW)
     - 63.54
     - 63.48
   * - cell area (um2)
     - 1,054,310
     - 1,076,396
   * - wire length (um)
     - 3,976,500
     - 4,043,600

14d: the new ECO
----------------

14d is the ECO of the fixed flow on run 13d's routed database, which is 14a's, with 8 threads, followed by the fixed
channel stage, the fill and the GDS. Its ECO still judged the slow corner alone. In round 1 every pin left over its
limit after the repair was a macro pin for the channel stage, and with the opened rows the antenna rounds converged:

.. code-block:: text

   round 1 routed: setup -0.116 ns (total -0.298 ns), hold -0.064 ns, slow slew 0 and capacitance 0 pins over, 29 more left to the channel stage
   round 2 routed: setup 0.091 ns (total 0.000 ns), hold 0.047 ns, slow slew 0 and capacitance 0 pins over, 18 more left to the channel stage
   [INFO GRT-0012] Found 24 antenna violations.                             (round 3; 14a: 33)
   [INFO GRT-0015] Inserted 66 diodes.                                      (14a: 107)
   [INFO GRT-0012] Found 1 antenna violations.                              (14a: 14)
   round 3 routed: setup -0.033 ns (total -0.033 ns), hold 0.050 ns, slow slew 0 and capacitance 0 pins over, 21 more left to the channel stage
   mend setup: _65867_ (sg13g2_o21ai_1) buffered by sg13g2_buf_8
   round 4 routed: setup 0.091 ns (total 0.000 ns), hold 0.050 ns, slow slew 0 and capacitance 0 pins over, 21 more left to the channel stage
   round 4 left nothing to mend
   antenna nets: 0

The diodes of round 3 slowed the D input of ``u_beat_ctrl.lb_read_address_q[5]`` to -0.033 ns, and round 4 buffered
the ``sg13g2_o21ai_1`` in front of it. The ECO took 49 minutes, against 14a's 2 hours 11 minutes that did not end.

The channel stage, which judged both corners, found 25 pins over their limits at either corner (21 at the slow corner)
and gave them 11 buffers, all in the strips or the opened rows, with no antenna round needed:

.. code-block:: text

   eco: setup 0.091 ns (total 0.000 ns), hold 0.045 ns, 25 pins over their slew or capacitance limit
   gen_cal[2].u_cal.u_macro/A_DIN[25]: channel_buffer_4 takes 3 loads of net15845 from fanout15846 at (2565.6, 370.4) um
   11 buffers, 0 routing violations, 0 antenna rounds
   buffered: setup 0.091 ns (total 0.000 ns), hold 0.045 ns, 0 pins over their slew or capacitance limit
   antenna nets: 0

So the channel stage still buffers pins, and design review R39 is not closed by this run. The pins are the write data
of stack C and of CAL0, driven by the repair's buffers above the stack for the unbound write words, two of stack A's
address pins whose repair buffer was legalized above the stack, and a tie net of CAL2's test inputs. These drivers
stand above the stack because the strips are full, as above.

The sign-off command with the release bars on 14d's fill and GDS (made by the flow's steps outside ``make``, 12
threads) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  lvs          11 of 11 items passed, 624 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``spare-report`` and ``slice-report`` pass on the same database: 48 clusters with 1,032 spare and tie cells, the largest
distance from a register to its nearest cluster 259.3 um against 300 um, and 4,252 slice bits with 320 capture row
bits in place. This is a development build, not the release: its stages up to detailed routing come from run 13d's
folder, its ECO judged the slow corner alone, and the sign-off ran without the kit's extra DRC rules and without the
project's other checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11b (release 1.1)
     - Run 14d
   * - setup at slow, typical, fast (ns)
     - +0.064, +1.769, +2.633
     - +0.091, +1.736, +2.618
   * - hold, worst corner (ns)
     - +0.051
     - +0.049
   * - power (mW)
     - 63.54
     - 63.37
   * - cell area (um2)
     - 1,054,310
     - 1,074,587
   * - wire length (um)
     - 3,976,500
     - 4,023,259
   * - clock slew at typical (ps)
     - 76.4
     - 108.3 (``gen_lane[0].u_lane.h1_valid_q``)
   * - port register skew, function, typical and slow (ns)
     - 0.29 at typical
     - 0.304 and 0.473 (``u_regs.abandon_q``, limit 0.5)

Of 14d's 63.37 mW, leakage is 0.0168 mW. The spare cells and their tie cells add 0.21 uW of it at the typical corner
(from the kit's Liberty), and they do not switch.

The clock slew and the port register skew at the slow corner have less margin than in release 1.1. Their cause was not
looked into in this run.

14e: the committed flow
-----------------------

14e repeats 14d with the flow as committed (eaf79fd), whose ECO judges both corners, on the same routed database with 8
threads. Its ECO counted 25 pins for the channel stage where 14d's counted 21, and every round, the channel stage and
the sign-off with the release bars gave 14d's figures to the last digit:

.. code-block:: text

   round 4 routed: setup 0.091 ns (total 0.000 ns), hold 0.050 ns, slew 0 and capacitance 0 pins over, 25 more left to the channel stage
   round 4 left nothing to mend
   11 buffers, 0 routing violations, 0 antenna rounds
   buffered: setup 0.091 ns (total 0.000 ns), hold 0.045 ns, 0 pins over their slew or capacitance limit
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's four rounds took 50 minutes. ``spare-report`` passes on its final database and netlist.

What was not run
----------------

No build of release 1.2 has yet run ``make signoff`` from a clean checkout of one commit, so release 1.2 is not signed
off. Runs 14c to 14e are development builds on run 13d's routed database, with the fill and the GDS made outside
``make``. Neither ran the kit's extra DRC rules, the
hand-off views or the project's checks other than ``spare-report`` and ``slice-report``.

