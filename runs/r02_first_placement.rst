Run 02: first placement on the designed floorplan
=================================================

The full netlist (``LANES`` = 4) was taken through the flow's own stages to global placement: floorplan from the
scan-inserted area at 54% and 4:1, macro stacks, pins, power grid, lane slices, global placement, scan chains,
electrical repair, and the report at the slow corner with placement parasitics (``make report``, 8 threads).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after scan replacement
     - 35,389 cells, 755,471 um2, besides 9,119 buffers and ties (66,182 um2)
   * - scan flip-flops
     - 8,034, in 8 chains on ``clk`` (991 or 992 each) and 1 on ``pclk`` (88)
   * - core
     - 3,205.44 x 801.36 um (4.0:1), utilization 53.99%
   * - die
     - 3,225.60 x 824.04 um
   * - stage times
     - synthesis 31 s, floorplan to slices 7 s, placement 38 s, repair 113 s, report with global route 472 s

02a: the stack channel
----------------------

With the plan's channel of about 50 um between the two macros of a stack (49.14 um on the row grid), global routing
overflowed::

   Metal2          182957         99335           54.29%             0 /  3 / 412
   Metal3          324482        178564           55.03%             4 /  1 / 360
   Metal4          452921        106919           23.61%             1 /  2 / 1329
   Metal5          554247        170577           30.78%             4 /  0 / 135
   Total          1514607        555395           36.67%             9 /  6 / 2236

About 1,800 of the overflow sat over the macros, where the calibration read words (``rd_word_q`` of the calibration
wrappers) cross from the channel to the lanes. Each channel carries 128 read bits and the shared address, data and mask
buses in about 157 horizontal tracks a layer. Moving the XF registers to the channel ends made it worse (15,553), so
that was dropped. With the channel at 98.28 um the same netlist routed globally with no overflow. The channel is now
about 100 um (``STACK_CHANNEL`` in the flow settings), and the floorplan keeps its 54% utilization by narrowing the lane
channels. The design review lists the change as F1.

02b: setup repair in the functional mode
----------------------------------------

Before timing repair the worst slack was -4.29 ns, made of long ``sg13g2_buf_1`` fanout trees from electrical repair.
The repair stage now reads the functional constraints again after electrical repair (the scan controls are left free
for that step only, so that their nets are buffered) and runs ``repair_timing -setup``. A first repair with the scan controls still free reached only -1.42 ns,
because it worked on shift paths at the functional period. With the functional case analysis the worst slack became -0.83 ns,
and only one group of paths was beyond 5% of the period::

   u_regs.rdata_q[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.486    7.313   -0.828 (VIOLATED)
   u_regs.rdata_q[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.317    7.086   -0.769 (VIOLATED)

This is the read of an active offset: the register file's address register at the west edge selects one of 32 offsets
at the centre of the strip, and the word returns through the read mux in the same cycle. The next worst groups were the
lanes' H3/H4 and fusion registers (-0.22 ns) and the accumulator rows (-0.15 ns).

02c: offset read registered
---------------------------

The register file now spends one lookup cycle before it answers, and registers the offset word in it. Every APB access
takes one more core cycle, which the interface allows. After the change::

   worst slack -0.118 ns
   total negative slack -3.593 ns
   gen_lane[3].u_lane.u_fuse.f2_conflict_q$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.601    6.718   -0.118 (VIOLATED)
   u_accum.gen_row[11].middle_q[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.700    6.813   -0.113 (VIOLATED)

That is within 5% of the period (-0.37 ns). The repair added buffers and larger cells, and global routing now reports
an overflow of 373 (Metal2 to Metal5, 7 horizontal and 4 vertical hot spots), against none before repair. It has not
been located yet and is the first item for the routed run.

Checks on the placed database
-----------------------------

- ``make check-place`` (both modes): no unconstrained endpoint, no constraint warning, six legal macros, and every
  supply pin connected. It failed once on an earlier database of this run, on the supply pins of buffers that the repair
  stage had added without joining them to the grid. The stages now run ``global_connect`` before they save.
- ``make check-floorplan`` passed, and ``make check-floorplan-bad`` showed it failing on a rotated macro, a pin on the
  east edge, a chain mixing clocks and a TopMetal2 strap.
- ``signoff run --early`` on the repaired database: lock, constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21)
  passed.

Not run: clock tree, hold, routing, and any check after placement.
