Run 08: weak drivers mended on the extracted wires
==================================================

Run 07g missed sign-off on four pins, all in nets that the ECO's repair had made or left in its second round. Setup
at the slow corner failed by 0.115 ns at ``u_beat_ctrl.lb_read_address_q[2]``, whose data input came from an
``sg13g2_o21ai_1`` above stack B over 148 fF of wire round the stack's end::

     2   11.5072    0.0489    0.1642    6.7031 v rebuffer15473/X (sg13g2_buf_2)
     1  148.0298    2.2354    1.7164    8.4195 ^ _65884_/Y (sg13g2_o21ai_1)
                    2.2367    0.0468    8.4663 ^ u_beat_ctrl.lb_read_address_q[2]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                                       -0.1154   slack (VIOLATED)

A_DIN[35] of gen_cal[0] and gen_cal[1] had 0.936 ns of slew against 0.595 ns. Their net ``net15537`` is driven by
``fanout15538``, an ``sg13g2_buf_2`` that the repair put at (719, 355) just above stack A, and carries 197 fF of wire
round the stack's end into the channel. ``u_beat_ctrl.cal_address_q[26]`` drove 301.6 fF against 300 fF.

Cause
-----

The ECO's repair judges every net that it changes on placement estimates, which draw a net straight across a macro,
so a driver above a stack looks close to pins in the channel below it. The 20% electrical margin of the repair
covers most such nets, but not these. The ECO's first two rounds read these nets on their extracted wires only after
the repair, and a further repair round is not possible, since the setup repair crashed in its third round (runs 06i
and 06l).

Fix
---

A third ECO round no longer calls the repair. It works on the extracted wires of the second round:

- each driver of a pin over its slew or capacitance limit at the slow corner is sized up to ``sg13g2_buf_8`` if it
  is a buffer or an inverter, and any other cell gets an ``sg13g2_buf_8`` beside it for all its loads;
- on each path under 0.05 ns of setup slack, the slowest output over 0.8 ns of slew is mended in the same way;
- the new and resized cells alone are legalized, their nets rerouted, antennas repaired, and the wires extracted
  again.

Run 08a applied the round alone to the ECO database of run 07g (4 threads, development build):

.. code-block:: text

   routed: setup -0.075 ns (total -0.075 ns), hold 0.031 ns, slow slew 2 and capacitance 1 pins over
   mend electrical: fanout15538 sg13g2_buf_2 to sg13g2_buf_8
   mend electrical: u_beat_ctrl.cal_address_q[26]$_DFF_P_ (sg13g2_sdfrbpq_1) buffered by sg13g2_buf_8
   mend setup: _65884_ (sg13g2_o21ai_1) buffered by sg13g2_buf_8
   mend setup: _53139_ (sg13g2_nor2_1) buffered by sg13g2_buf_8
   round 1 routed: setup 0.015 ns (total 0.000 ns), hold 0.031 ns, slow slew 0 and capacitance 0 pins over
   round 1: 8 nets rerouted, 0 routing violations, 1 antenna rounds, 1446 s

The figures are the ECO's own extraction. It read the database of 07g at -0.075 ns where the sign-off read
-0.115 ns on the same path, so the ECO's figure of a long channel net is not the sign-off's. The worst path after
the round, ``u_offsets.h1_offset_q[4]`` at +0.015 ns, is untouched by it and read +0.015 ns in the sign-off of 07g
too. The line buffer read addresses then have at least 0.15 ns.

Clean checkout
--------------

Run 08b is a fresh clone of commit 37819a0 built through detailed routing (8 threads), whose database was identical
byte for byte to that of 07g, then moved to commit b121031, whose changes reach no stage before the ECO, and built
on from the ECO with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Its ECO read:

.. code-block:: text

   round 2 routed: setup -0.020 ns (total -0.020 ns), hold 0.031 ns, slow slew 2 and capacitance 0 pins over
   mend electrical: fanout15538 sg13g2_buf_2 to sg13g2_buf_8
   mend setup: _65884_ (sg13g2_o21ai_1) buffered by sg13g2_buf_8
   mend setup: _53139_ (sg13g2_nor2_1) buffered by sg13g2_buf_8
   round 3 routed: setup 0.014 ns (total 0.000 ns), hold 0.031 ns, slow slew 0 and capacitance 1 pins over
   round 3: 6 nets rerouted, 0 routing violations, 2 antenna rounds, 1242 s

The second round no longer repairs antennas, so ``cal_address_q[26]`` was just under its limit when the last round
looked at it, and the diodes of the last round's antenna repair put it over again. The sign-off run gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 177 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_beat_ctrl.cal_address_q[26]$_DFF_P_/Q 301.5 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_beat_ctrl.cal_address_q[26]$_DFF_P_/Q 301.5 fF (at most 300)
   PASS  slack        39 of 39 items passed, 178 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 07g
     - Run 08b
   * - Setup, slow corner
     - -0.115 ns, 1 endpoint
     - +0.014 ns (``u_offsets.h1_offset_q[4]``)
   * - Slew over, slow
     - 2 pins (0.936 ns at 0.595)
     - none
   * - Capacitance over, slow
     - 1 pin (301.6 fF at 300)
     - 1 pin (301.5 fF at 300)
   * - ECO run time
     - 31 minutes, two rounds
     - 44 minutes, three rounds

By the time the session had to land, the sign-off run had passed lock, design, size, structure, equiv, crossings,
coverage, bench (16 of 16), antenna, parasitics, slack (39 of 39), corners, grid, placement, macros, exceptions,
constrained, clocks, sdc, power, routing, lvs (11 of 11), ir, gatesim (24 of 24), rtl and mutants (survivor 103 at
the default seed, as in 07g), and failed electrical on the one pin above. DRC and the items that follow it had not
finished and were stopped with the run, so its
verdict and its line in ``runs/signoff.csv`` were not written. The project's own checks ran beside it on the same
build (4 threads) and all passed: ``handoff``, ``lef-check``, ``liberty-check`` (1,955 arcs a corner within 10 ps,
largest 3.2 ps at slow), ``scan-shift`` and ``scan-shift-final`` (9 of 9 chains), ``reset-x``, ``reset-x-gate``,
``slice-report`` (4,252 of 4,252 bits), ``pin-order`` and ``measure`` (utilization 51.44%, macro clocks 1.13 to
1.18 ns ahead of their capture rows at slow), each with its ``-bad`` target failing as it should.

The remaining miss needs a mend that looks at pins within a margin of their limits, or an antenna repair ahead of the
mending, in the next run.
