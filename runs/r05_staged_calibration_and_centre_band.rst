Run 05: staged calibration access, free stack channels and the centre band
==========================================================================

Run 04d missed setup at the slow corner by 1.702 ns. Its worst paths were the accumulator's first sum, whose
registers and adder the placer had spread over 1.5 mm and into the stack channels, the start of a calibration
access, which fanned out in one cycle from the register file on the west edge to the address and write-enable
registers of all four calibration macros, and the register file's read multiplexer, which gathered 256 capture-row
bits of four macros in one cycle. This run changes the RTL of the calibration access, fixes the outline, keeps the
stack channels free of logic, bounds the centre units to the band above stack B, and sizes the read registers for
their wires. Runs 05a to 05c ran the stages to global routing side by side on the same synthesized netlist, with 3
or 4 threads. Run 05d took the chosen settings through detailed routing and the sign-off command in the development
build folder with 8 threads, not in a clean checkout.

The staged calibration access
-----------------------------

The calibration sequencer has two more states (STAGE before the stall cycle and SELECT after the capture). Each
calibration stack has its own staging registers for the start pulse, write flag, macro, projector, entry and write
word, which drive its macros' address, write-enable, data and mask pins, and its own read-select register, so no path
of the access crosses the strip in one cycle. ``in_ready`` is still low for exactly one cycle per access, one core
cycle later than before, and a calibration access takes two more core cycles (6 or 7 ``pclk`` wait states, see the
interface description, section Access timing). The synthesis hook keeps each stack's copies, so the netlist has
8,425 flip-flops (8,298 in run 04). The bench passed 16 of 16 runs, coverage stayed at 100% of lines and branches,
and the mutants were caught 30 of 30 and 20 of 20 at the default seed and at seeds 4, 5 and 6; at seed 7, 27 of 30
and 19 of 20 (the survivors are listed in the specification's verification section).

The frozen outline
------------------

The floorplan now takes the die and core as fixed figures (die 3,243.84 x 831.60 um). With the new registers the
utilization at the floorplan is 54.44%::

   synthesis   36490 cells of  663011 um2, besides 9510 buffers and ties of 69020 um2, and macros of 565255 um2
   scan flip-flops 8425
   core            3223.68 x 808.92 um
   die             3243.84 x 831.60 um
   utilization       54.44 %

Stack channels and the centre band
----------------------------------

Every stack channel now has a placement blockage over its middle, leaving cells only in the 20 um strips along the
pin edges, as stack B had since run 03. Trial 04e had shown no overflow with this change, and its remaining miss ran
from the capture rows to the register file, which the staged read now cuts. The read registers whose planned wire
to their lane is longer than 500 um are placed as ``sg13g2_sdfrbpq_2`` (316 of the 320, longest planned wire
1,573 um from the line buffers).

The first try bounded only the accumulator and the divider to the band above stack B, by a placement group found
from their flip-flops' input cones (05a). The global placer treats the group's region as a fence, so the offsets, the
column counter and the register file's offset read were pushed out of the centre, and the detailed placer could not
legalize 236 repair buffers that stood in the region (``DPL-0036``). The region is therefore released after global
placement. With that, 05a read after the tree::

   after setup repair: setup slack -2.218 ns
   -2.218 u_regs.offset_clear_q -> u_offsets.gen_row[*].u_shadow_gate.u_cell/GATE
   -1.622 u_regs.addr_q[*] -> u_regs.offset_value_q[*]
   -1.535 in_valid -> u_beat_ctrl.cal_address_q[*]

and was stopped in global routing. Two placements then ran side by side: 05b with no band at all, and 05c with the
band over the whole centre (from stack A's east end to stack C's west end) holding the counter, the calibration
sequencer, the accumulator, the divider, the offsets, and the register file's offset read register and clear pulse,
but not the registers that drive macro pins or the stacks' staging registers (3,759 flip-flops and 13,855 cells of
logic, 69% of the band).

.. list-table::
   :header-rows: 1

   * - Figure
     - 04d
     - 05b, no band
     - 05c, centre band
   * - setup after the tree and its repair (ns)
     - -0.138
     - -0.009
     - -0.158
   * - setup after global routing, before repair (ns)
     - -1.473
     - -1.769
     - -0.782
   * - setup after repair at global route (ns)
     - -0.714
     - -1.107
     - -0.054
   * - hold after repair at global route (ns)
     - +0.051
     - -0.193
     - +0.023
   * - global-route overflow
     - 23
     - 0
     - 0
   * - global-route usage
     - not recorded
     - 36.33%
     - 32.72%

05c was taken (``flow/place.tcl``, ``CENTRE_UNITS``).

05d: detailed routing and sign-off
----------------------------------

Detailed routing ended with no violation and 7 antenna nets after two repair rounds. The routed wires, extracted by
the ECO stage with the kit's rules, read::

   routed: setup -0.393 ns (total -3.440 ns), hold 0.026 ns, slow slew 61 and capacitance 21 pins over

against -1.603 ns in run 04d. The worst paths are the stack C read-select register into ``u_regs.rdata_q`` (-0.393),
the accumulator's gather registers (-0.369) and ``in_valid`` into the line buffer read enable (-0.356).

The ECO stage of the last commit removed every signal wire after its repair and routed the whole block again. Run by
hand on this database, it left 1,054 nets changed and routed clean, but ``signoff run`` on its final database read
setup -2.016 ns on 727 of 17,729 endpoints, from the core reset synchronizer's fanout tree (``sg13g2_buf_1``
buffers driving up to 332 fF after the new routes) into clock gates and synchronous resets across the strip, with
one antenna net over the ratio (209.78). That sign-off run was stopped in DRC.

The ECO stage now keeps the wires of every net that the repair does not change. The extraction had rewritten every
wire in its own order, which the detailed router read back as diagonal segments (``DRT-1010`` on unchanged nets in
run 03d), so the wires are copied before extraction and put back after it. The incremental global router stopped
the first repair on this database with ``GRT-0703`` (a global route that misses a pin, after the antenna diodes of
the routing stage), so each round makes fresh global routes after the repair and routes in detail only the nets
without wires. Two rounds::

   routed: setup -0.393 ns (total -3.440 ns), hold 0.026 ns, slow slew 61 and capacitance 21 pins over
   round 1 routed: setup -0.354 ns (total -0.767 ns), hold 0.049 ns, slow slew 6 and capacitance 0 pins over
   round 1: 1360 nets rerouted, 0 routing violations, 0 antenna rounds, 704 s
   round 2 routed: setup -0.291 ns (total -0.642 ns), hold 0.052 ns, slow slew 8 and capacitance 0 pins over
   round 2: 215 nets rerouted, 0 routing violations, 2 antenna rounds, 1177 s
   antenna nets: 2

This ECO ran by hand (6 threads) with the script of commit adf96db, whose comments were edited afterwards, and its
database was put into the build folder for the fill, the GDS and the sign-off run (05e).

05e: sign-off
-------------

``signoff run signoff/hfu.toml`` on the final database of 05d (development build folder, 10 threads)::

   FAIL  antenna      nets: 2 nets break an antenna rule: net13161 on Metal3 at fanout13161/A (ratio 215.08,
                      at most 200.00), gen_cal[0].u_cal.rd_word_q[36] on Metal3 at _52599_/B (ratio 355.45)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.78813 ns, u_beat_ctrl.counter_q[2]$_DFF_P_/Q to
                      u_beat_ctrl.lb_read_enable_q$_DFF_P_/D; 102 of 17729 endpoints miss, by 14.8 ns in all
   OPEN  electrical   slew/func/slow_1p08V_125C: 36 pins over; capacitance/func/slow_1p08V_125C: 11 pins over
   OPEN  clocks       slew/func/typ_1p20V_25C: 267.19 ps, u_beat_ctrl.gen_stack[0].wdata_q[23]$_DFF_P_/CLK;
                      12 of 8425 pins over

The setup misses grouped by start and end (worst slack, endpoints)::

   -0.788    1 u_beat_ctrl.counter_q[*] -> u_beat_ctrl.lb_read_enable_q
   -0.679    2 u_regs.write_q -> u_regs.rdata_q[*]
   -0.522    1 u_beat_ctrl.gen_stack[*].proj_q -> u_beat_ctrl.gen_stack[*].read_q[7]
   -0.434   20 u_beat_ctrl.u2_region_q[*] -> u_offsets.h1_offset_q[*]
   -0.417   10 u_regs.addr_q[*] -> u_regs.rdata_q[*]
   -0.328    6 in_valid -> u_beat_ctrl.cal_address_q[*]

The accumulator's first sum and the calibration write no longer miss. The ECO read -0.291 ns where the sign-off
reads -0.788 ns: the ECO extracts with the kit's nominal rules, while the sign-off's slow corner takes 1.12 times
their capacitance (its note on corners), so the ECO repairs against a faster design than the one judged. The
hand-off views already extract each corner with that factor.

05f, a trial not in the flow, ran the same ECO (4 threads) on the routed database of 05d with the extraction scaled
per corner (1.12 and 0.88 times the capacitance, read with ``read_spef -corner``). It read the routed wires close to
the sign-off, but its reroute did not converge::

   routed: setup -1.015 ns (total -34.570 ns), hold 0.030 ns, slow slew 96 and capacitance 51 pins over
   round 1 repaired: setup -0.534 ns, hold 0.051 ns
   round 1 routed: setup -2.112 ns (total -393.625 ns), hold 0.041 ns, slow slew 99 and capacitance 114 pins over
   round 2 repaired: setup -0.759 ns, hold 0.051 ns
   round 2 routed: setup -1.331 ns (total -94.823 ns), hold 0.039 ns, slow slew 34 and capacitance 73 pins over
   round 2: 2619 nets rerouted, 0 routing violations, 2 antenna rounds, 2036 s

The repair on the scaled wires touched more nets (1,496 and 2,619 against 1,360 and 215), and their new routes came
out far longer than the placement estimate that the repair had judged them by. The cause is not found yet; it needs
the rerouted paths read before the scaling can join the flow.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 04d
     - 05e
   * - setup, slow corner (ns)
     - -1.702, 69 endpoints, TNS -27.28
     - -0.788, 102 endpoints, TNS -14.8
   * - slew and capacitance pins over, slow
     - 47 and 74
     - 36 and 11
   * - slew and capacitance pins over, typical and fast
     - 10 and 19, 2 and 7
     - none
   * - clock pins over 150 ps at typical
     - 33, worst 258 ps
     - 12, worst 267 ps
   * - antenna nets over the ratio
     - none
     - 2
   * - hold, gate-level runs, mutants, LVS, IR drop
     - met, 22 of 22, pass, pass, pass
     - met, 24 of 24, pass, pass, pass

Every other check passed, among them hold in both modes at every corner (worst +0.049 ns, fast), the bench (16 of
16), gate-level simulation (24 of 24), mutants, LVS and static IR drop (0.09% on VDD, 0.10% on VSS). The DRC deck
finished eight of its nine rule sets (front, back, wells and extra1 to extra5) with no violation; the last one
(extra0, on one core) had not finished after 105 minutes when this record was written, and the session ended the
run, so DRC is not judged for run 05.

Not done in this run: the sign-off ran in the development build folder, not from a clean checkout, and without
``--record``. The stacks' staging and read-select registers are not placed by script: the channel strips are full
with the capture rows and address registers (about 3,070 to 3,420 um of 4,707 um of rows in a calibration channel),
so the placer put stack 1's read register more than 1 mm from its macros and spread the write-word copies from
x = 183 to 2,270 um, which sets the remaining clock slew misses and part of the read path.

The project's own checks on the final database of 05d passed 16 of 16: the hand-off views, ``lef-check`` and
``liberty-check`` (1,955 arcs a corner, largest difference 3.2 ps at slow and 1.3 ps at fast, against 10 ps) with
their ``-bad`` targets, ``scan-shift`` and ``scan-shift-final`` (9 of 9 chains), ``reset-x`` and ``reset-x-gate``
(3 of 3 release orders), the slice report (4,252 of 4,252 bits, 320 in capture rows), the pin tables (unchanged),
and ``measure`` with ``measure-bad``. The macro clock pins now stand 1.01 to 1.13 ns ahead of their capture rows at
the slow corner and 0.45 to 0.52 ns at the fast corner, inside the specification's window (4.98 to 0.83 ns and 1.80
to 0.35 ns), since each macro clock buffer is fed two tree levels above its capture gate. The utilization at the end
is 50.37% of the core less the macros, and the register clock skew 1.136 ns at slow and 0.536 ns at fast.
