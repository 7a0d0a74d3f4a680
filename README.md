# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 06k (three SRAM stacks on the south edge with the free middles of their
channels, the lane slices above stacks A and C, and the centre band above stack B). It is made by `make picture`.

**Status: not signed off.** Run 06k took commit 66d51e2 from a clean checkout through every stage to a routed, filled
GDS, the sign-off command and the project's own checks (the command and the checks ran side by side on that build,
8 threads). The sign-off command reports OPEN (DRC and LVS pass): every miss is listed in `signoff/pending`. Setup at the slow corner
misses by 0.588 ns on 10 endpoints, all behind `in_valid` (run 05e: 0.788 ns on 102), a few slew and capacitance pins
are over at every corner, 11 clock pins are over the clock slew limit at the typical corner, and two tie nets of a
calibration macro's test pins break the antenna rule. Of the project's own checks, the slice report finds two bits out
of order, which the ECO's legalization moved, so `make handoff` stops at the slice report. The RTL changed twice since
its freeze at 3a544bf (see the specification, section RTL freeze). The flow at the head commit keeps the slice
registers' size in the ECO, which run 06m checked through the ECO and the slice report but not through the sign-off.

## Targets and results

Figures are from run 06k (commit 66d51e2, clean checkout) unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS -0.588 ns, 10 of 17,746 endpoints, TNS -3.41 ns, all from `in_valid`; typical +1.265 ns, fast +2.279 ns | open |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.052 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the scan-inserted and on the final netlist (`scan-shift`, `scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | slew over at 8, 6 and 7 pins (slow, typical, fast), worst 1.399 ns at a test pin of gen_cal[0] that a tie cell 580 um away drives, and the write word pins of the calibration macros; capacitance over at 4, 2 and 1 pins, worst 382.8 fF at u_regs.wdata_q[24]; fanout met | open |
| Clocks | built tree, clock slew at most 150 ps at typical | 11 of 8,433 clock pins at up to 328 ps, all on the stacks' staging registers | open |
| Cells | about 33,000, at most 66,000 | 36,530 logic cells, 46,048 with buffers and ties (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.48% at the floorplan in the outline frozen at 54% (run 04), 51.10% at the end | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | core 3,223.68 x 808.92 um (3.99:1), die 3,243.84 x 831.60 um (3.90:1, 2,697,587 um2) | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | 2 tie nets of gen_cal[0]'s test pins over the ratio (350.12 and 459.02, at most 200) | open |
| IR drop | 2% per rail | 0.12% on VDD, 0.10% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | DRC passes, 3 of 3 items with no violation in 95 minutes (density not checked by the command); LVS passes | closed |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control (one an equivalent mutant); seeds 4 to 7 in run 05 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,250 of 4,252 bits pass, with 320 capture row bits; gen_lane[3].u_lane.u_proj0.h4_res_q[15] and [16] out of order | open |
| Macro clocks | within the window of the specification (Memory timing) | 1.02 to 1.25 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.44 to 0.59 ns at fast (window 1.80 to 0.35), `measure` | closed |
| Reset | no control output unknown after reset | 3 of 3 release orders clean, RTL and netlist | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, slice report | GDS, LEF, Liberty, SPEF, netlists and SDC built; `make handoff` then stops at the slice report; `lef-check` passes, `liberty-check` 1,955 arcs a corner within 10 ps (largest 7.9 ps) | open |

The design is flat, so there is no separate flat timing across a hierarchy: the sign-off timing is the flat timing.

## Using it

The tools are those installed on the development machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (IHP SG13G2 platform), Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs for every check that it does not make itself. The PDK is IHP SG13G2 under
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `macros`, `pins`, `power`, `slices`, `place`, `scan`, `resize` | one flow stage each up to placement, rerun when the content of its inputs changes |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | clock tree, global and detailed routing, the ECO on the routed database, fill, and the GDS |
| `make signoff` | every stage to the GDS, then `signoff run signoff/hfu.toml`, the hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes and the slice report in `build/handoff/`; last built by run 06k, which built every view but the slice report, whose two failed bits stopped it |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure`, `lef-check`, `liberty-check` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, and the Liberty models against a full timing run (10 ps tolerance) |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check has a `-bad` target that shows it failing on a damaged input. Build results go to `build/`, which you
can make a link to a scratch folder. A full `make signoff` takes about three hours on 8 threads: about an hour and a
quarter to the GDS (the ECO's two rounds take half an hour of it), and most of the rest in the kit's DRC deck, whose
two longest rule sets run on one core each. The project's own checks take about 25 minutes. Every stage times the
slow and fast corners with 1.12 and 0.88 times the platform's wire capacitance, as the sign-off scales the kit's
nominal extraction.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets,
  floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: what a chip integrator needs, with the pin order of both neighbours.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- Setup at the slow corner, -0.588 ns on 10 endpoints (run 06k). Every failing path starts at `in_valid`, whose
  2.9 ns input budget leaves about 3.4 ns to reach the line counter, the line buffer read enable and the calibration
  address registers of stack C, 1.5 mm away (the worst gate, `_51973_`, drives 330 fF). A copy of the column counter
  and its select at each stack is the next fix.
- Slew and capacitance: the tie cells of gen_cal[0]'s test pins were placed above stack A, 580 um of wire from their
  pins, which also gives the two antenna nets (the repair's diodes stand beside the tie cells); the write word pins
  of the calibration macros, whose staging registers stand up to 2 mm away; four drivers of long wires up to
  382.8 fF.
- Clock slew at the typical corner on 11 clock pins of the stacks' staging registers, up to 328 ps. The ECO moves a
  leaf buffer into a stack's channel only where all its registers stand there, which held for one buffer.
- Slice report: two bits of gen_lane[3].u_lane.u_proj0.h4_res_q, which the ECO resized and its locked legalization
  moved past their neighbours. The head commit keeps slice and capture registers at their size in the ECO (run 06m,
  not yet signed off).
- The die is 3.90:1 (the core 3.99:1), since the 10 um margin is added to a 4:1 core; the outline is frozen.
- Testbench: two mutants at seed 7 in the divider's fetch flag and two in bit 6 of the accumulator's high count
  survive (see the specification's verification section); the RTL bench starts from zeros, so a reset from a random
  state is seen only in the gate-level runs.
- Run 06k's sign-off command and own checks ran side by side on the clean checkout's build instead of one after the
  other inside `make signoff`, to save time.
