HFU runs
========

One row per run that decided something. Up to run 02 the slack is setup at the slow corner with placement parasitics
and ideal clocks, and the overflow is the global router's total after placement. From run 03 the overflow is the
global router's total after the clock tree, and the slack, hold and DRC figures of the routed runs come from the
sign-off command (``make signoff``, slow corner for setup, worst corner for hold, the router's own markers for DRC).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 6e74d21
     - synthesis, ``LANES`` 4 and 2
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 709,431 (``LANES`` = 4)
     - r01_first_synthesis.rst
   * - 02a
     - f3f3c14 with a 50 um stack channel
     - global placement, electrical repair
     - -4.290
     - -2,376
     - not timed
     - 2,236
     - none
     - 755,400 after scan
     - r02_first_placement.rst
   * - 02b
     - f3f3c14
     - global placement, electrical and setup repair
     - -0.830
     - -12.7
     - not timed
     - not recorded
     - none
     - 755,471 after scan
     - r02_first_placement.rst
   * - 02c
     - 592d266
     - global placement, electrical and setup repair
     - -0.118
     - -3.59
     - not timed
     - 373
     - none
     - 755,471 after scan
     - r02_first_placement.rst
   * - 03a
     - e53610e
     - clock tree, global routing
     - -0.036 after the tree (placement parasitics)
     - not recorded
     - +0.050 (placement parasitics)
     - 2,656
     - none
     - not recorded
     - r03_clock_tree_and_routing.rst
   * - 03b
     - e53610e
     - clock tree, global routing with stack B's channel kept free
     - 0.000 after the tree, -2.985 at global route
     - -97.8 at global route
     - +0.050 after the tree, -0.411 at global route
     - 21
     - none
     - not recorded
     - r03_clock_tree_and_routing.rst
   * - 03d
     - 201e4c4
     - detailed routing, sign-off
     - -6.199
     - -296.8
     - -0.918 (shift), -0.144 (func)
     - 21
     - 0 router markers, deck passed
     - not recorded
     - r03_clock_tree_and_routing.rst
   * - 03e
     - cd1788d
     - ECO, detailed routing, sign-off
     - -4.914
     - -427.5
     - met in both modes at every corner
     - 21
     - 0 router markers, deck not finished
     - 1,016,886 of cells, 565,255 of macros
     - r03_clock_tree_and_routing.rst
   * - 04a
     - f21c686 with the clock gate placement and buffer split of 90cc362
     - clock tree, global routing, lane copies kept
     - -0.138 after the tree, -1.966 at global route
     - not recorded
     - +0.049 after the tree, -0.488 at global route
     - 18
     - none
     - not recorded
     - r04_lane_copies_and_clean_signoff.rst
   * - 04b
     - 90cc362 without the macro clock buffers
     - global routing with repair
     - -1.187 at global route
     - not recorded
     - -0.067 at global route
     - 18
     - none
     - not recorded
     - r04_lane_copies_and_clean_signoff.rst
   * - 04c
     - 90cc362
     - global routing with repair, macro clock buffers
     - -0.714 at global route
     - not recorded
     - +0.051 at global route
     - 23
     - none
     - not recorded
     - r04_lane_copies_and_clean_signoff.rst
   * - 04d
     - fba6f77, clean checkout
     - ECO, detailed routing, sign-off
     - -1.702
     - -27.28
     - met in both modes at every corner
     - 23
     - 0 router markers, deck passed (862 rules)
     - 1,028,531 of cells, 565,255 of macros
     - r04_lane_copies_and_clean_signoff.rst
   * - 04e
     - fba6f77 with every stack channel kept free, not in the flow
     - ECO, detailed routing, sign-off of slack, electrical and clocks only
     - -2.049
     - -35.81
     - met in both modes at every corner
     - 0
     - not run
     - not recorded
     - r04_lane_copies_and_clean_signoff.rst
   * - 05a
     - 00567af with a band for the accumulator and divider alone
     - clock tree, stopped in global routing
     - -2.218 after the tree
     - not recorded
     - +0.050 after the tree
     - not reached
     - not run
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 05b
     - 00567af without the centre band
     - global routing with repair
     - -1.107 at global route
     - not recorded
     - -0.193 at global route
     - 0
     - not run
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 05c
     - 00567af
     - global routing with repair
     - -0.054 at global route
     - not recorded
     - +0.023 at global route
     - 0
     - not run
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 05d
     - 00567af, ECO of the previous commit (full reroute)
     - ECO, sign-off stopped in DRC
     - -2.016
     - -576.8
     - met
     - 0
     - 0 router markers, deck not finished
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 05e
     - adf96db (ECO by hand), development build
     - ECO in two rounds, sign-off
     - -0.788
     - -14.8
     - met in both modes at every corner
     - 0
     - 0 router markers, 8 of 9 deck rule sets clean, extra0 unfinished
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 05f
     - adf96db with the ECO's extraction scaled per corner, not in the flow
     - ECO in two rounds, own extraction only
     - -1.331 on the ECO's scaled extraction
     - -94.82
     - +0.039
     - 0
     - 0 router markers
     - not recorded
     - r05_staged_calibration_and_centre_band.rst
   * - 06a
     - ea94f48, development build
     - detailed routing
     - -0.054 at global route
     - not recorded
     - +0.023 at global route
     - 0
     - 7 antenna nets after two rounds
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06b
     - ea94f48 with a placement region per stack, not kept
     - global placement failed (GPL-0305)
     - none
     - none
     - none
     - none
     - none
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06c
     - the same cells moved into the strips, not kept
     - tree and its repair
     - -1.750
     - not recorded
     - +0.043
     - not run
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06d
     - the staging copies moved into the strips, not kept
     - tree and its repair
     - -0.370
     - not recorded
     - +0.047
     - not run
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06e
     - 06d without sg13g2_buf_1, not kept
     - global route
     - -9.092 before repair
     - not recorded
     - -5.767 before repair
     - 15,265
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06f
     - the write word registers moved into the strips, not kept
     - global route
     - -2.229 before repair
     - not recorded
     - -1.551 before repair
     - 36
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06g
     - corner capacitance, no sg13g2_buf_1, development build
     - global route
     - -0.835
     - not recorded
     - +0.023
     - 6
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06h
     - ECO of bbe313f on the routed database of 06a
     - ECO in two rounds, own scaled extraction
     - -0.316
     - -0.921
     - +0.049
     - 0
     - 0 router markers, 0 antenna nets
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06i
     - bbe313f, clean checkout
     - ECO crashed in its third round
     - -0.573 after the second round, own scaled extraction
     - -4.019
     - +0.018
     - 0 after the tree (global route -1.274 after hold repair)
     - 0 router markers
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06j
     - 06i with the fast corner at nominal capacitance, development build
     - global route
     - -0.111
     - not recorded
     - -0.039
     - not recorded
     - not run
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06l
     - ECO of d372dae on the routed database of 06a
     - ECO crashed in its third round
     - -0.342 after the second round, own scaled extraction
     - -0.951
     - +0.051
     - 0
     - 0 router markers
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06k
     - 66d51e2, clean checkout
     - sign-off
     - -0.588
     - -3.41
     - met in both modes at every corner, worst +0.052 (fast)
     - 0
     - 0 router markers, DRC 3 of 3 clean, LVS clean
     - 1,043,720 (sign-off)
     - r06_corner_capacitance_and_converging_eco.rst
   * - 06m
     - ECO of the head commit on the routed database of 06k
     - ECO in two rounds, own scaled extraction, slice report
     - -0.592
     - -3.273
     - +0.041
     - 0
     - 0 router markers, 4 antenna nets
     - not recorded
     - r06_corner_capacitance_and_converging_eco.rst
   * - 07a
     - clock tree of the development script on the placement of 06k (every ungated subtree delayed)
     - clock tree and its repair
     - -0.164
     - not recorded
     - +0.051
     - not run
     - not run
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07b
     - clock tree of the development script on the placement of 06k (link registers delayed)
     - clock tree and its repair
     - -0.287
     - not recorded
     - +0.051
     - not run
     - not run
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07c
     - 5463b7c, development build
     - global route, stopped in detailed routing
     - -0.119 at global route
     - not recorded
     - +0.042 at global route
     - 52
     - not run
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07d
     - c1538e2, fresh clone
     - ECO, stopped in its first repair (RSZ-3006); ECO of 7bc62c2 on its routed database: one round
     - -0.403 after the ECO round, own scaled extraction
     - -0.403
     - +0.051
     - 0
     - 0 router markers, 0 antenna nets after detailed routing
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07e
     - c952faf, clean checkout
     - global placement (GPL-0301)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07f
     - 93055ed and 7bc62c2, the same checkout
     - ECO, stopped in its second round
     - -1.300 after the first ECO round, own scaled extraction
     - -4.254
     - +0.047
     - 0
     - 0 router markers, 0 antenna nets after detailed routing
     - not recorded
     - r07_link_registers_and_tie_cells.rst
   * - 07g
     - af67ea8, clean checkout
     - sign-off
     - -0.115
     - -0.115
     - met in both modes at every corner, worst +0.031 (fast)
     - 0
     - 0 router markers, DRC 3 of 3 clean, LVS clean, no antenna net
     - 1,050,563 (sign-off)
     - r07_link_registers_and_tie_cells.rst
   * - 08a
     - b121031, development build
     - ECO's last round alone, on the ECO database of 07g
     - +0.015 (ECO's own extraction)
     - 0.000
     - +0.031 (ECO)
     - not run
     - 0 router markers
     - not recorded
     - r08_mended_drivers.rst
   * - 08b
     - 37819a0 to detailed routing, b121031 from the ECO on, clean checkout
     - sign-off, stopped after its timing, electrical and placement checks (see the record)
     - +0.014
     - 0.000
     - met in both modes at every corner, worst +0.031 (fast)
     - 0
     - 0 router markers, LVS clean, no antenna net; DRC not finished
     - not recorded
     - r08_mended_drivers.rst
   * - 09a
     - 01e0cc6, development build
     - ECO with two mend rounds, on the routed database of 08b (6 threads)
     - +0.014 (ECO's own extraction)
     - 0.000
     - +0.031 (ECO)
     - not run
     - 0 router markers
     - not recorded
     - r09_mend_until_clean.rst
   * - 09b
     - e4eef47, clean checkout
     - sign-off and release run, SIGNOFF PASS
     - +0.014
     - 0.000
     - met in both modes at every corner, worst +0.031 (fast)
     - 0
     - 0 router markers, DRC 3 of 3 clean (862 rules), LVS clean, no antenna net
     - 1,050,659 (sign-off)
     - r09_mend_until_clean.rst
   * - 10a
     - 5b49681 without the stack bound (``STACK_COPY_REACH`` = 0), development build
     - global routing with repair, 4:1 outline
     - -0.134 at global route
     - not recorded
     - +0.050 at global route
     - 0
     - not run
     - not recorded
     - r10_four_to_one_outline.rst
   * - 10b
     - 5b49681, development build
     - global routing with repair, 4:1 outline with the stack bound
     - -0.073 at global route
     - not recorded
     - +0.050 at global route
     - 0
     - not run
     - not recorded
     - r10_four_to_one_outline.rst
   * - 10c
     - 5b49681 (flow), 6f8ec35 (checks), clean checkout
     - routed, filled GDS; sign-off command on every check but DRC, SIGNOFF FAIL (antenna, electrical)
     - +0.069
     - 0.000
     - met in both modes at every corner, worst +0.050 (fast)
     - 0
     - 0 router markers, LVS clean, DRC not judged, 2 antenna nets
     - 1,054,600 (sign-off)
     - r10_four_to_one_outline.rst
   * - 10d
     - 5b49681 with four mend rounds, development build
     - ECO on the routed database of 10c
     - +0.072 (ECO's own extraction)
     - 0.000
     - +0.050 (ECO)
     - not run
     - 0 router markers, 2 antenna nets, 1 capacitance pin
     - not recorded
     - r10_four_to_one_outline.rst
   * - 10e
     - 0d72b9e, development build
     - ECO, chain order and stronger copy flip-flops
     - +0.064 (ECO's own extraction)
     - 0.000
     - +0.053 (ECO)
     - 0
     - 0 router markers, 1 antenna net
     - not recorded
     - r10_four_to_one_outline.rst
   * - 11a
     - 7dcdc21, clean checkout
     - routed, ECO with the corrected chain order
     - +0.064 (ECO's own extraction)
     - 0.000
     - +0.050 (ECO)
     - 0
     - 0 router markers, no antenna net, 2 slew pins (``A_ADDR[1]`` of CAL0 and CAL1)
     - not recorded
     - r11_channel_buffers_and_release.rst
   * - 11b
     - 61c7edf (channel stage) on 11a's ECO database
     - channel buffers, filled GDS, sign-off and release run, SIGNOFF PASS
     - +0.064
     - 0.000
     - met in both modes at every corner, worst +0.051 (fast)
     - 0
     - 0 router markers, DRC clean (862 rules), LVS clean, no antenna net
     - 1,054,312 (sign-off)
     - r11_channel_buffers_and_release.rst
   * - 12a
     - working tree after fa8f688, development build
     - global route, every macro driver bound, 45 spare clusters
     - -4.154 (global route)
     - not recorded
     - -0.917 (global route)
     - 0
     - not routed
     - not recorded
     - r12_spares_and_bound_registers.rst
   * - 12b
     - working tree, development build
     - global route, address and control registers bound, 48 spare clusters
     - -2.294 (global route)
     - not recorded
     - -0.816 (global route)
     - 0
     - not routed
     - not recorded
     - r12_spares_and_bound_registers.rst
   * - 12c
     - working tree with the channel clock buffers, on 12b's placement
     - global route
     - -0.259 (global route)
     - not recorded
     - +0.050 (global route)
     - 0
     - not routed
     - not recorded
     - r12_spares_and_bound_registers.rst
   * - 12d
     - d7dc49c, clean checkout
     - ECO round 2, stopped by a machine restart
     - -1.452 (routed, before the ECO); -1.205 after two ECO rounds
     - -16.6 (routed, before the ECO)
     - -0.446 (routed, before the ECO)
     - 0
     - 9 antenna nets after routing
     - not recorded
     - r12_spares_and_bound_registers.rst
   * - 13a
     - 5823abd, development build
     - routed, ECO stopped after its first extraction
     - -1.452 (routed, before the ECO)
     - not recorded
     - not recorded
     - 0
     - 9 antenna nets after routing
     - not recorded
     - r13_strip_ends_and_slew_bound.rst
   * - 13b
     - working tree with the flow of 939004d, development build, 6 threads
     - routed, bound registers at the strip ends
     - -0.305 (routed, before the ECO)
     - not recorded
     - not recorded
     - 0
     - 1 antenna net after routing
     - not recorded
     - r13_strip_ends_and_slew_bound.rst
   * - 13c
     - e28ef0a, development build
     - global route, repairs with a 1.0 ns slew bound
     - -0.775 (global route)
     - not recorded
     - +0.001 (global route)
     - 0
     - not routed
     - not recorded
     - r13_strip_ends_and_slew_bound.rst
   * - 13d
     - 939004d from a clean checkout to detailed routing, ECO and later stages at 8fb8135 (same stage inputs but the
       ECO settings)
     - ECO repair rounds, 8 threads; the mend rounds had not ended when this row was written
     - +0.090 (routed, ECO round 2)
     - 0.000
     - +0.052
     - 0
     - 0 routing violations in the repair rounds
     - not recorded
     - r13_strip_ends_and_slew_bound.rst
   * - 13e
     - working tree with the flow of 645786e, on 13b's routed database, 6 threads
     - ECO round 2, stopped in the first mend round
     - +0.090 (routed, ECO round 2)
     - 0.000
     - +0.052
     - 0
     - 0 routing violations in the repair rounds
     - not recorded
     - r13_strip_ends_and_slew_bound.rst
   * - 14a
     - 070deca from a clean checkout, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - ECO, stopped in its fifth round; equal to 14b through round 4
     - +0.090 (routed, ECO round 4)
     - 0.000
     - +0.041
     - 0
     - 0 routing violations; 8 slew pins and 5 antenna nets left for the channel stage (14b)
     - not recorded
     - r14_full_strips.rst
   * - 14b
     - 070deca's ECO and channel stage on 13d's routed database, 6 threads
     - channel stage, stopped with no free site in stack A's strips
     - +0.090 (routed, ECO round 5)
     - 0.000
     - +0.034 (ECO)
     - 0
     - 0 routing violations, 5 antenna nets
     - not recorded
     - r14_full_strips.rst
   * - 14c
     - channel stage of eaf79fd's flow (slow corner only) on 14b's ECO, fill and GDS, 6 threads
     - sign-off with the release bars: electrical (2 macro pins at the fast corner) and record fail
     - +0.090
     - 0.000
     - +0.042
     - 0
     - DRC clean with the release bars, no antenna
     - 1,076,396
     - r14_full_strips.rst
   * - 14d
     - ECO of eaf79fd's flow (slow corner only) on 13d's routed database, then the channel stage of eaf79fd, fill and
       GDS, 8 threads
     - sign-off with the release bars: SIGNOFF PASS, 30 passed
     - +0.091
     - 0.000
     - +0.049
     - 0
     - DRC clean with the release bars, no antenna
     - 1,074,587
     - r14_full_strips.rst
   * - 14e
     - ECO and channel stage of eaf79fd on 13d's routed database, fill and GDS, 8 threads
     - sign-off with the release bars: SIGNOFF PASS, 30 passed; equal to 14d
     - +0.091
     - 0.000
     - +0.049
     - 0
     - DRC clean with the release bars, no antenna
     - 1,074,587
     - r14_full_strips.rst
   * - 15a
     - 4de77dc from a clean checkout, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, release 1.2
     - sign-off: SIGNOFF PASS, every project check passing
     - +0.091
     - 0.000
     - +0.049
     - 0
     - DRC clean on the kit's main and extra rules, no antenna
     - 1,074,587
     - r15_release_1_2.rst
   * - 15b
     - 15a's build, ``signoff run signoff/hfu.toml --release -j 6``
     - sign-off with the release bars: SIGNOFF PASS, 30 passed
     - +0.091
     - 0.000
     - +0.049
     - 0
     - DRC clean on the kit's main rules, no antenna
     - 1,074,587
     - r15_release_1_2.rst
   * - 16a
     - e1a8f46 from a clean checkout, ``make gds THREADS=8``
     - global placement: divergence (``GPL-0307``) in the stack A region
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16b
     - e1a8f46, placement stage alone with ``-max_phi_coef 1.04``
     - placement, overflow 0.0987
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16c
     - 889e42c in the clone of 16a
     - stopped in detailed routing; 21 rebuffers in series on the worst path
     - -0.187 (global route)
     - not recorded
     - +0.050 (global route)
     - 0
     - not routed
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16d
     - 756e4ea, clock tree and global routing stages on 16c's placed database, 6 threads
     - global route
     - -0.072 (global route)
     - not recorded
     - +0.047 (global route)
     - 0
     - not routed
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16e
     - 756e4ea in the clone of 16a, from the clock tree on
     - ECO and channel stage; the ECO ended at -0.002 ns on ``u_accum.gen_row[27].count_low_q[10]``
     - -0.002 (ECO, routed)
     - -0.002 (ECO, routed)
     - +0.034 (ECO, routed)
     - 0
     - 0 router markers, no antenna after the ECO
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16f
     - the ``upsize`` stage of 8e7ae8f without its incremental global route, on 16e's detailed-routing database
     - crashed at the first resize (signal 11 in the global router's net callback)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16g
     - 8e7ae8f, ``upsize`` stage on 16e's detailed-routing database, 6 threads
     - stopped in its first antenna round after 13 cells upsized and their nets routed
     - +0.029 (estimate)
     - not recorded
     - +0.028 (estimate)
     - 0
     - 0 router markers before the antenna round
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16h
     - 8e7ae8f in the clone of 16a, ``upsize`` stage on 16e's channel database
     - upsize: one buffer sized up
     - +0.028 (upsize, routed)
     - 0.000
     - +0.034 (upsize, routed)
     - 0
     - 0 router markers, no antenna
     - not recorded
     - r16_short_frames_release_1_3.rst
   * - 16i
     - 77597b5 in the clone of 16a, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, no stage rebuilt
     - sign-off with the release bars: SIGNOFF PASS, 30 passed; not a clean build of one commit
     - +0.028
     - 0.000
     - +0.034
     - 0
     - DRC clean on the kit's main rules, no antenna
     - 1,079,483
     - r16_short_frames_release_1_3.rst
   * - 16j
     - 77597b5 in the clone of 16a, ``signoff run --only drc`` without the release bars and the own checks that 16i
       had not ended, on 16i's build
     - DRC on the kit's main and extra rules: 862 rules, no violation; every own check passed
     - +0.028
     - 0.000
     - +0.034
     - 0
     - DRC clean on the kit's main and extra rules
     - 1,079,483
     - r16_short_frames_release_1_3.rst
   * - 17a
     - 84ef5e3 from a clean checkout, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, release 1.3
     - sign-off with the release bars: SIGNOFF PASS, 30 passed, every project check passing
     - +0.028
     - 0.000
     - +0.034
     - 0
     - DRC clean on the kit's main rules, no antenna
     - 1,079,483
     - r17_release_1_3.rst
   * - 17b
     - 17a's build, ``signoff run signoff/hfu.toml --record -j 6`` over the checks that give the recorded figures
     - sign-off: SIGNOFF PARTIAL over 9 checks, all passed, ``runs/signoff.csv`` written
     - +0.028
     - 0.000
     - +0.034
     - 0
     - DRC clean on the kit's main rules, no antenna
     - 1,079,483
     - r17_release_1_3.rst
