Run 11: channel buffers and the sign-off of release 1.1
=======================================================

Run 10c left two antenna nets and one capacitance pin on scan connections round stack A. Run 11 builds the flow with
the corrected chain order (commit c300dda) and with mend rounds that go on while an antenna net is left (7dcdc21)
from a clean checkout, and signs the result off.

11a: clean checkout
-------------------

Run 11a is a fresh clone of commit 7dcdc21, built with ``make gds THREADS=8``. The floorplan and the stack bounds
are those of run 10c. On the legalized database of the resize stage a query counted 3 scan connections between a
stack's channel and the rows above the same stack, against 100 in run 10c. The stages read:

.. code-block:: text

   after setup repair: setup slack 0.001 ns                        (clock tree)
   after hold repair: setup slack -0.143 ns, hold slack 0.051 ns    (global route, no overflow)
   antenna nets on the global routes: 417
   antenna repair rounds after routing: 3
   antenna nets: 0                                                  (detailed route, 31 minutes)

On the routed wires before the ECO the slow corner read -0.588 ns (run 10c: -0.972 ns). The worst paths were the
register file's read data and the line buffer read address, as in run 10e:

.. code-block:: text

   u_regs.rdata_q[12]$_DFF_P_/D                       -0.588 (VIOLATED)
   u_beat_ctrl.lb_read_address_q[5]$_SDFF_PP0_/D      -0.441 (VIOLATED)
   u_beat_ctrl.lb_read_address_q[2]$_SDFF_PP0_/D      -0.418 (VIOLATED)
   u_regs.rdata_q[15]$_DFF_P_/D                       -0.386 (VIOLATED)
   u_regs.rdata_q[11]$_DFF_P_/D                       -0.332 (VIOLATED)

The ECO took 74 minutes:

.. code-block:: text

   routed: setup -0.588 ns (total -2.890 ns), hold -0.027 ns, slow slew 42 and capacitance 33 pins over
   round 1 routed: setup -0.317 ns (total -0.317 ns), hold 0.051 ns, slow slew 9 and capacitance 0 pins over
   round 2 routed: setup -0.267 ns (total -0.361 ns), hold 0.051 ns, slow slew 9 and capacitance 0 pins over
   mended: 3 resized, 5 buffered, 0 registers relieved
   round 3 routed: setup 0.064 ns (total 0.000 ns), hold 0.050 ns, slow slew 4 and capacitance 0 pins over
   round 3: 16 nets rerouted, 0 routing violations, 4 antenna rounds, 2044 s
   mended: 0 resized, 2 buffered, 0 registers relieved
   round 4 routed: setup 0.064 ns (total 0.000 ns), hold 0.050 ns, slow slew 2 and capacitance 0 pins over
   round 4: 4 nets rerouted, 0 routing violations, 3 antenna rounds, 1411 s
   antenna nets: 0

Round 3 left one antenna net besides its four slew pins, and round 4 repaired it, so no antenna net is left. The new
stop condition did not decide anything in this run, because the slew pins alone kept the mend rounds going. The ECO
ended with two pins over their slew limit, ``A_ADDR[1]`` of CAL0 and CAL1 at 0.86 ns against the macro's 0.60 ns.

Cause of the slew miss
----------------------

Stack A's address registers stand above the stack, not in its channel. ``u_beat_ctrl.cal_address_q[8]`` to
``cal_address_q[12]`` are at y = 400 to 435 um, while CAL1's top edge is at 347 um and the address pins of CAL0 and
CAL1 face the channel at x = 646 to 656 um. These registers are not part of the stack copies, so the stack bound
does not hold them, and the placer draws them towards the column counter in the centre band. Each address net
therefore enters the channel round the stack's end. The mend rounds size up the driver or add a buffer beside it,
above the stack, so the last wire round the stack's end stays on the macro pin, whose slew limit is 0.60 ns::

   A_ADDR[1] of CAL0 and CAL1 after round 4:
   eco_mend_buffer_7 (sg13g2_buf_8) at (581.8, 404.5) um
     <- fanout15497 (sg13g2_buf_8) at (614.9, 400.7) um
     <- wire15357 (sg13g2_buf_16) at (446.4, 355.3) um
     <- wire12651 (sg13g2_buf_8) at (645.6, 374.2) um
     <- u_beat_ctrl.cal_address_q[9] at (628.8, 434.7) um

11b: channel buffers
--------------------

A new stage after the ECO, ``channel`` (``flow/channel.tcl``), finds each macro pin over its slew or capacitance
limit at the slow corner whose driver stands outside the pin's stack channel, and gives that net's loads in the
channel to a new ``sg13g2_buf_8`` on the nearest free site of the channel's pin strips. The long wire round the
stack's end then ends at a buffer input, whose limit is the cell's own. It legalizes the new buffers alone, routes
the changed nets, repairs their antennas and extracts the result. It took three tries on 11a's ECO database:

- b8ef2b6 found no pin in a channel, because the pins lie just inside their macro's edge. The pins are now looked up
  with the macro halo's height as a margin.
- 34a884c put the buffer at the pins, and the legalizer took it from the full pin strip to the nearest free site
  above the stack, 306 um away, at (639.84, 438.48) um. The stage's own check stopped it there.
- 61c7edf searches the free sites of both pin strips. The buffer stands at (1006.6, 211.7) um, in the upper strip
  near the channel's east end, because the strips are full for 360 um round the address pins.

.. code-block:: text

   eco: setup 0.064 ns (total 0.000 ns), hold 0.046 ns, 2 pins over their slow slew or capacitance limit
   gen_cal[0].u_cal.u_macro/A_ADDR[1]: channel_buffer_1 takes 2 loads of eco_mend_net_7 from eco_mend_buffer_7 at (581.8, 404.5) um
   channel_buffer_1 at (1006.6, 211.7) um
   1 buffers, 0 routing violations, 0 antenna rounds
   buffered: setup 0.064 ns (total 0.000 ns), hold 0.046 ns, 0 pins over their slow slew or capacitance limit
   antenna nets: 0

The stage took 502 s. The fill and the GDS followed (``make gds``).

Sign-off of 11b
---------------

The sign-off command ran on 11b's build for every check but DRC, with ``--record`` (commit 61c7edf, 12
threads, 7 minutes). Only the two pending rows of run 10c failed, because nothing failed under them any more::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row hfu:electrical:*: remove the row
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row hfu:antenna: remove the row
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Both rows were removed and the figures committed as ``runs/signoff.csv`` (5b74c04). The wire length moved from
3.70 m in release 1.0 to 3.98 m, beyond the record's 2%, so release 1.0's figures could not serve.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 09b, release 1.0
     - Run 10c
     - Run 11b
   * - die
     - 3,243.84 x 831.60 um, 3.90:1
     - 3,281.28 x 820.26 um, 4.0003:1
     - 3,281.28 x 820.26 um, 4.0003:1
   * - setup, slow corner
     - +0.014 ns
     - +0.069 ns
     - +0.064 ns (``u_accum.select2_q[0][2]`` to ``u_accum.gen_row[5].high_q[11]``)
   * - setup, typical and fast
     - +1.707 ns, +2.615 ns
     - +1.820 ns, +2.708 ns
     - +1.769 ns, +2.633 ns
   * - setup on the routed wires before the ECO
     - -0.574 ns
     - -0.972 ns
     - -0.588 ns
   * - hold
     - +0.031 ns (fast)
     - +0.050 ns (fast)
     - +0.051 ns (fast)
   * - slew and capacitance, slow
     - met
     - 1 capacitance pin over
     - met; worst slew 0.587 ns of 0.595 (``A_DIN[20]`` of CAL1), worst capacitance 285.5 fF of 300
   * - antenna nets
     - 0
     - 2
     - 0
   * - clock slew, typical; port skew, function and shift
     - 77.7 ps; 0.43 ns, 0.59 ns
     - 68.2 ps; 0.31 ns, 0.70 ns
     - 76.4 ps; 0.29 ns, 0.70 ns
   * - IR drop, VDD and VSS
     - 0.11%, 0.12%
     - 0.11%, 0.11%
     - 0.12%, 0.10%
   * - power at the workload, typical
     - 62.96 mW
     - 63.52 mW
     - 63.54 mW
   * - wire length (sign-off)
     - 3.70 m
     - 4.01 m
     - 3.98 m

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then ran on the same build from commit 5b74c04, whose changes
after 61c7edf touch no stage input (the pending rows and the recorded figures), so no stage was built again. The
sign-off command took 12 minutes and the project's own checks 23:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   20 passed, 0 failed

The DRC of the release ran the kit's 590 main rules. The own checks were ``full-frame`` (BENCH PASS in 19 s),
``handoff``, ``lef-check``, ``liberty-check`` (1,955 arcs a corner within 10 ps, largest -3.1 ps at slow on
``apb_rdata[2]``), ``sdc-check`` (both modes at both corners), ``scan-shift`` and ``scan-shift-final`` (9 of 9
chains), ``reset-x`` and ``reset-x-gate``, ``slice-report`` (4,252 of 4,252 bits, 320 in capture rows),
``pin-order`` (tables unchanged), ``measure`` (macro clocks 1.11 to 1.46 ns ahead of their capture rows at slow and
0.49 to 0.69 ns at fast, utilization 51.79%) and the ``-bad`` forms of each, which failed on their damaged inputs as
they must. A separate pass of the own checks, started with the sign-off run, overlapped those of ``make signoff``
in the same build folder and was stopped during ``sdc-check-bad``. None of its results is used here.

``make signoff THREADS=8`` without the release bars then ran on the same build, with its report in a folder of its
own. Its DRC ran all 862 rules of the kit's main and extra decks without a marker in 2 hours 4 minutes, and the rest
repeated the release run figure for figure:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7459 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   20 passed, 0 failed

Release 1.1 is tagged on the commit that records these runs.

What stays open
---------------

Stack A's address registers are still not bound to the channel, and the channel stage repairs their pins after the
ECO instead (design review R39 to R43). Its search for a free site does not ask which end of the stack the driver's
wire comes round, and it does not leave out macro clock and output pins. Neither mattered in run 11b, whose one
buffered pin is an address input and whose net met its limits. The sign-off's DRC does not check density.
