# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 05e (three SRAM stacks on the south edge with the free middles of their
channels, the lane slices above stacks A and C, and the centre band above stack B). It is made by `make picture`.

**Status: not signed off.** Run 05 took the staged calibration access (commit 00567af) through every stage to a
routed, filled GDS, the sign-off command and the project's own checks, in the development build folder (run 05e,
flow of commit adf96db), not from a clean checkout. The sign-off command had reported FAIL on two antenna nets that
the ECO left when this was written, with its DRC deck still running; every other miss is open in `signoff/pending`. Setup at the slow corner misses by 0.788 ns on 102
endpoints (run 04d: 1.702 ns), 36 slew and 11 capacitance pins are over their limits at the slow corner only, and 12
clock pins are over the clock slew limit at the typical corner. The RTL changed once since its freeze at 3a544bf, for
the staged calibration access (commit 00567af, reason in the commit and in `runs/`).

## Targets and results

Figures are from the sign-off run of run 05e unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS -0.788 ns, 102 of 17,729 endpoints, TNS -14.8 ns; typical +1.382 ns, fast +2.441 ns | open |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.049 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the scan-inserted and on the final netlist (`scan-shift`, `scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | at slow 36 slew and 11 capacitance pins over (worst 2.764 ns at u_regs.rdata_q[4], 330.6 fF at a fanout buffer); typical and fast met; fanout met | open |
| Clocks | built tree, clock slew at most 150 ps at typical | 12 of 8,425 clock pins at up to 267 ps, all on the stacks' staging registers | open |
| Cells | about 33,000, at most 66,000 | 36,490 logic cells, 46,000 with buffers and ties (synthesis, run 05) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.44% at the floorplan of run 05 in the outline frozen at 54% (run 04) | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | core 3,223.68 x 808.92 um (3.99:1), die 3,243.84 x 831.60 um (3.90:1, 2,697,587 um2) | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | 2 nets over the ratio (355.45 and 215.08, at most 200) | open |
| IR drop | 2% per rail | 0.09% on VDD, 0.10% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | LVS passes; the DRC deck of run 05e finished eight of its nine rule sets with no violation, and its longest set (extra0, one core) had not finished after 105 minutes when this table was written, so DRC is not judged for run 05 (run 04d: 862 rules, no violation) | open |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control (also at seeds 4, 5 and 6; 27 and 19 at seed 7) | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits | closed |
| Macro clocks | within the window of the specification (Memory timing) | 1.01 to 1.13 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.45 to 0.52 ns at fast (window 1.80 to 0.35), `measure` | closed |
| Reset | no control output unknown after reset | 3 of 3 release orders clean, RTL and netlist | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, slice report | all built by `make handoff`; `lef-check` passes, `liberty-check` 1,955 arcs a corner within 10 ps (largest 3.2 ps) | closed |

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
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes and the slice report in `build/handoff/` |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure`, `lef-check`, `liberty-check` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, and the Liberty models against a full timing run (10 ps tolerance) |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check has a `-bad` target that shows it failing on a damaged input. Build results go to `build/`, which you
can make a link to a scratch folder. A full `make signoff` takes about three hours on 8 threads: about an hour and a
quarter to the GDS (the ECO's two rounds take half an hour of it), and most of the rest in the kit's DRC deck, whose
two longest rule sets run on one core each. The project's own checks take about 25 minutes.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets,
  floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: what a chip integrator needs, with the pin order of both neighbours.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- Setup at the slow corner, -0.788 ns. The worst paths run from the column counter into the line buffer read enable,
  from the register file's held request into its read data (the stacks' read-select registers stand outside their
  full channel strips), and from the beat's region into the offset selection. The ECO repairs on the kit's nominal
  extraction, while the sign-off's slow corner has 12% more capacitance, so its -0.291 ns reads -0.788 ns there.
- Slew and capacitance at the slow corner (36 and 11 pins), for the same reason.
- Clock slew at the typical corner on 12 clock pins of the stacks' staging registers, which the placer spread over
  up to 2 mm because the channel strips have no room for them.
- Two antenna nets that the ECO's last round left.
- The die is 3.90:1 (the core 3.99:1), since the 10 um margin is added to a 4:1 core; the outline is frozen.
- Testbench: two mutants at seed 7 in the divider's fetch flag and two in bit 6 of the accumulator's high count
  survive (see the specification's verification section); the RTL bench starts from zeros, so a reset from a random
  state is seen only in the gate-level runs.
- The sign-off of run 05 ran in the development build folder, not from a clean checkout of the commit.
