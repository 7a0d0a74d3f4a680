Run 09: mend rounds until one leaves nothing to mend
====================================================

Run 08b missed sign-off on one pin: ``u_beat_ctrl.cal_address_q[26]$_DFF_P_/Q`` drove 301.5 fF against 300 fF at
the slow corner. The ECO's single mend round looked at the extracted wires of the second round, where the net was
just under its limit, and its own antenna repair then added diodes to the net, which put it over again.

Fix
---

The ECO (commit 01e0cc6) now runs up to ``ECO_MEND_ROUNDS`` (2) mend rounds after its two repair rounds. Each mend
round mends the drivers on the extracted wires of the round before, legalizes and reroutes the changed nets, repairs
the antennas of its new wires, and extracts again. The loop ends at the first mend round whose extracted wires leave
setup, hold, slew and capacitance met at the slow corner, and the log says so. Commit e4eef47 empties
``signoff/pending``, whose one row was this capacitance pin.

Run 09a applied the new ECO to the routed database of run 08b (development build, 6 threads). Its figures were those
of 09b below, line for line.

Clean checkout
--------------

Run 09b is a fresh clone of commit e4eef47, built through every stage with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. The stages up to detailed routing took 49 minutes (37 of them in detailed routing) and
the ECO 57. Its ECO read:

.. code-block:: text

   routed: setup -0.574 ns (total -4.324 ns), hold 0.005 ns, slow slew 46 and capacitance 26 pins over
   round 1 routed: setup -0.087 ns (total -0.200 ns), hold 0.031 ns, slow slew 5 and capacitance 0 pins over
   round 2 routed: setup -0.020 ns (total -0.020 ns), hold 0.031 ns, slow slew 2 and capacitance 0 pins over
   mend electrical: fanout15538 sg13g2_buf_2 to sg13g2_buf_8
   mend setup: _65884_ (sg13g2_o21ai_1) buffered by sg13g2_buf_8
   mend setup: _53139_ (sg13g2_nor2_1) buffered by sg13g2_buf_8
   round 3 routed: setup 0.014 ns (total 0.000 ns), hold 0.031 ns, slow slew 0 and capacitance 1 pins over
   round 3: 6 nets rerouted, 0 routing violations, 2 antenna rounds, 1386 s
   mend electrical: u_beat_ctrl.cal_address_q[26]$_DFF_P_ (sg13g2_sdfrbpq_1) buffered by sg13g2_buf_8
   round 4 routed: setup 0.014 ns (total 0.000 ns), hold 0.031 ns, slow slew 0 and capacitance 0 pins over
   round 4: 2 nets rerouted, 0 routing violations, 0 antenna rounds, 620 s
   round 4 left nothing to mend
   antenna nets: 0

The first three rounds repeat run 08b's exactly. The fourth buffers the register's loads and leaves the worst setup
path, ``u_offsets.h1_offset_q[4]``, where it was.

Sign-off
--------

``signoff run signoff/hfu.toml --release -j 6`` ran beside the sign-off of ``make signoff`` on the same build, from
the GDS on, and passed in 19 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 303 s
   PASS  slack        39 of 39 items passed, 306 s
   PASS  drc          3 of 3 items passed, 817 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1103 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08b
     - Run 09b
   * - Setup, slow corner
     - +0.014 ns
     - +0.014 ns (``u_offsets.h1_offset_q[4]``); typical +1.707 ns, fast +2.615 ns
   * - Hold
     - +0.031 ns (fast)
     - +0.031 ns (fast, both modes); +0.105 ns typical, +0.214 ns slow
   * - Capacitance, slow
     - 1 pin over (301.5 fF at 300)
     - none over; worst ``u_beat_ctrl.gen_stack[0].wdata_q[21]`` 273.7 fF
   * - Slew, slow
     - none over
     - none over; worst ``gen_cal[1].u_cal.u_macro/A_ADDR[0]`` 0.536 ns at 0.595
   * - Clock slew, typical
     - met
     - 77.7 ps at most (limit 150)
   * - Power at the workload, typical
     - 62.96 mW
     - 62.96 mW
   * - IR drop
     - 0.11% VDD, 0.12% VSS
     - 0.11% VDD, 0.12% VSS
   * - ECO run time
     - 44 minutes, three rounds
     - 57 minutes, four rounds

The sign-off run of ``make signoff`` (8 threads) took 2 hours 31 minutes from the GDS, 152 minutes of it in the kit's
main and extra DRC decks, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9110 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check then passed on the same build: ``handoff``, ``lef-check``, ``liberty-check`` (1,955 arcs a
corner within 10 ps, largest 3.2 ps at slow and 1.3 ps at fast, both at ``out_height[32]``), ``scan-shift`` and
``scan-shift-final`` (9 of 9 chains), ``reset-x``, ``reset-x-gate``, ``slice-report`` (4,252 of 4,252 bits),
``pin-order`` and ``measure`` (utilization 51.44%, macro clocks 1.13 to 1.20 ns ahead of their capture rows at slow
and 0.47 to 0.54 ns at fast), each with its ``-bad`` target failing as it should: 17 passed, 0 failed. From the
clone to the last check, ``make signoff`` took 4 hours 41 minutes.

Release 1.0 is this layout. Its commit differs from e4eef47 only in documents, run records and the layout picture.
The setup margin at the slow corner is 14 ps.
