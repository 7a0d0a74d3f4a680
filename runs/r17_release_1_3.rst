Run 17: the sign-off of release 1.3
===================================

Run 17a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 84ef5e3, with every stage
built in that run and in one build folder. Run 17b is ``signoff run signoff/hfu.toml --record -j 6`` on the same
build, with its report in a folder of its own, run over the checks that give the recorded figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``), and it wrote ``runs/signoff.csv``. The
command takes ``--record`` only without ``--release`` ("CI and releases compare figures with the record; write it in a
run of your own"), and a whole run without the release bars would have added the kit's extra DRC rules, about 2 hours
15 minutes, which run 16j had already run on the same layout. Release 1.3 is commit 84ef5e3, and its final
database is rebuilt by ``make final`` from that commit alone. Run 16 had built the same flow and RTL in a clone that
took later commits on the way (run record 16).

17a: the stages
---------------

Every stage database from synthesis to the final one is equal byte for byte to the database of the same stage in run
16's build, and the GDS files differ only in their time stamps (``strmcmp`` finds no difference). The stages therefore
printed run 16's figures:

.. code-block:: text

   spares: largest distance from a register to its nearest cluster 259.1 um (u_divider.divisor_q[8]$_DFFE_PP_), bound 300 um
   after timing repair: worst slack 0.004 ns                                (resize)
   rebuffer chains removed: 1, 21 cells                                     (clock tree)
   after hold repair: setup slack 0.003 ns, hold slack 0.051 ns             (clock tree)
   after global routing: setup slack -0.762 ns, hold slack -0.261 ns
   after hold repair: setup slack -0.072 ns, hold slack 0.047 ns            (global route, overflow 0)
   antenna nets: 6                                                          (detailed routing)
   routed: setup -0.509 ns (total -2.942 ns), hold 0.028 ns, slew 46 and capacitance 32 pins over, 21 more left to the channel stage
   round 5 routed: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, slew 0 and capacitance 0 pins over, 27 more left to the channel stage
   14 buffers, 0 routing violations, 1 antenna rounds                       (channel)
   buffered: setup -0.002 ns (total -0.002 ns), hold 0.034 ns, 0 pins over their slew or capacitance limit
   upsized: fanout12900 sg13g2_buf_2 to sg13g2_buf_4                        (upsize)
   upsized: setup 0.028 ns (total 0.000 ns), hold 0.034 ns, 0 pins over their slew or capacitance limit

The stage times were 18 minutes from synthesis to global routing, 91 minutes of detailed routing, 94 minutes of ECO,
19 minutes of channel stage and 13 minutes of upsize stage, fill and GDS. The GDS was written 3 hours 55 minutes
after the start. Detailed routing took 24% longer than in run 16e (73 minutes), while run 16j's DRC ran beside it,
and the ECO 9% less (103 minutes).

17a: the sign-off
-----------------

The sign-off command ran with the release bars, so its DRC ran the 590 rules of the kit's main deck:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 165 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 722 s
   PASS  lvs          11 of 11 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 832 s
           note: survivor 103 (control): rtl/hfu_beat_ctrl.sv:472: 'column_synced_q && !column_zero' stuck at 1 in ...
   PASS  drc          3 of 3 items passed, 907 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup at slow is +0.028 ns (``u_accum.select0_q[0][6]`` to ``u_accum.gen_row[27].count_low_q[10]``), typical
+1.894 ns, fast +2.754 ns, hold +0.034 ns (fast, ``u_regs.offset_value_q[4]`` to
``u_offsets.gen_row[30].active_q[9]``). The worst slew is 0.573 ns of 0.595 at slow on ``A_DIN[30]`` of CAL2, the
clock slew at typical 94.9 ps, the ``clk`` port registers lie within 0.453 ns of the mean arrival at slow (limit 0.5,
``in_ready``), and the IR drop is 0.084% on VDD and 0.098% on VSS. The surviving mutant is the one that the
specification (section Verification) lists for the default seed.

The record check compared the figures with release 1.2's ``runs/signoff.csv``. The project's own checks then ran in
24 minutes (``22 passed, 0 failed``):

.. code-block:: text

   full-frame: BENCH PASS in 18 s
   liberty-check slow: 1955 arcs within 0.0100 ns
   liberty-check fast: 1955 arcs within 0.0100 ns
   sdc-check func slow: pass, every slack within 0.0025 ns (0.0010 ns and the registers' distance) after 22 s
   scan-shift: 9 of 9 chains flushed                                         (scan-inserted and final netlists)
   reset-x: 3 of 3 release orders clean                                      (reset-x and reset-x-gate)
   slice-report: 4252 register bits, 0 failed
   spare-report: 8705 registers, largest distance to the nearest cluster 259.3 um (u_divider.divisor_q[8]$_DFFE_PP_), bound 300 um
   spare-report: PASS, 1032 spare and tie cells in 48 clusters, on the database and the netlist
   pin-order: 0 failures
   measure slow: every macro clock pin within its window
   measure fast: every macro clock pin within its window
   measure slow: utilization 53.03 %

``handoff`` rebuilt the GDS, the LEF, the Liberty models and SPEF of both corners, both netlists and both SDC files
of release 1.3 in 181 s, and ``lef-check``, ``liberty-check`` and ``sdc-check`` passed on them. Each ``-bad``
target failed its check on its damaged input, as it must.

17b: the record
---------------

Run 17b started when 17a's sign-off command had ended and ran beside its own checks, in 6 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 256 s
   PASS  bench        16 of 16 items passed, 257 s
   PASS  power        4 of 4 items passed, 264 s
   PASS  constrained  19 of 19 items passed, 373 s
   PASS  exceptions   3 of 3 items passed, 373 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL hfu (not signed off): 9 passed; not applicable: record; not run: lock, design, coverage, ...

Its figures equal 17a's: setup +0.028164 ns, hold +0.034494 ns, power 62.562 mW, cell area 1.0795e+06 um2, wire
length 4.013e+06 um, 44,916 cells in the synthesized netlist and 35,942 timed endpoints. ``runs/signoff.csv`` is the
file that it wrote, and a release run from now on compares with release 1.3's figures.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 15a)
     - Release 1.3 (run 17a)
   * - setup at slow
     - +0.091 ns
     - +0.028 ns
   * - setup at typical, fast
     - +1.736 ns, +2.618 ns
     - +1.894 ns, +2.754 ns
   * - hold
     - +0.049 ns
     - +0.034 ns
   * - clock slew at typical
     - 108.3 ps
     - 94.9 ps
   * - ``clk`` port register skew at slow
     - 0.473 ns
     - 0.453 ns
   * - cells in the synthesized netlist
     - 44,811
     - 44,916
   * - cell area
     - 1,074,587 um2
     - 1,079,483 um2
   * - wire length
     - 4,023,259 um
     - 4,013,042 um
   * - power at the workload
     - 63.37 mW
     - 62.56 mW
   * - IR drop, VDD and VSS
     - 0.093%, 0.089%
     - 0.084%, 0.098%
   * - channel stage buffers
     - 11
     - 14
   * - spare-report, largest distance
     - 259.3 um
     - 259.3 um

Not run
-------

The kit's extra DRC rules did not run on run 17a's GDS. They ran on run 16's, whose content is the same (run 16j,
862 rules, no violation). ``make bench-lanes2``, ``check-floorplan`` and ``check-place`` are not part of ``make
signoff`` and did not run on this build; ``make ci`` runs all three on every landing, the last two on a build of
its own through global placement.

Design review R39 stays open (14 channel buffers, against 11 in release 1.2), and the two weaknesses of the ECO that
run record 16 names are unchanged. The port register skew of ``clk`` at slow (0.453 ns of 0.5, ``in_ready``) was not
traced for this release. The spare cells are still unused, so design review R46, R48 and R51 stay untested.
