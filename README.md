# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 08b (three SRAM stacks on the south edge with the free middles of their
channels, the lane slices above stacks A and C, and the centre band above stack B). It is made by `make picture`.

**Status: not signed off.** Run 08b took a clean checkout through every stage to a routed, filled GDS (commit
37819a0 to detailed routing, b121031 from the ECO on, since b121031 changes only the ECO) and started `make signoff`
on it (8 threads). Setup now passes at every corner, worst +0.014 ns at the slow corner, and slew passes. One register
output, `u_beat_ctrl.cal_address_q[26]`, is 1.5 fF over its 300 fF capacitance limit, the one item in
`signoff/pending`. Every other finished item of the sign-off run passes on 08b, LVS, routing, clocks, IR drop, power,
bench, gate-level simulation and mutants among them, and so does every own check. The run was stopped at the end of
its session before DRC had finished, so the DRC figure is still run 07g's (commit af67ea8, clean checkout), whose
layout differs from 08b's only in the ECO: 08b mends 3 drivers in a third round and repairs antennas there
instead of in the second. The RTL changed four times since its freeze at
3a544bf (see the specification, section RTL freeze).

## Targets and results

Figures are from run 07g (commit af67ea8, clean checkout) unless the row names run 08b (commit b121031, clean
checkout, sign-off not finished).

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | run 08b: WNS +0.014 ns (`u_offsets.h1_offset_q[4]`); typical +1.707 ns, fast +2.615 ns | closed |
| Hold | 50 ps uncertainty, every corner | run 08b: met in both modes at every corner, worst +0.031 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the scan-inserted and on the final netlist (`scan-shift`, `scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | run 08b: slew and fanout met; capacitance over at 1 pin at slow (`u_beat_ctrl.cal_address_q[26]`, 301.5 fF against 300) | open |
| Clocks | built tree, clock slew at most 150 ps at typical | met at every clock pin; port registers within 0.5 ns of the mean arrival at every corner | closed |
| Cells | about 33,000, at most 66,000 | 36,715 logic cells, 46,277 with buffers and ties (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.63% at the floorplan in the outline frozen at 54% (run 04), 51.44% at the end | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | core 3,223.68 x 808.92 um (3.99:1), die 3,243.84 x 831.60 um (3.90:1, 2,697,587 um2) | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | none (`antenna` passes) | closed |
| IR drop | 2% per rail | 0.11% on VDD, 0.12% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | DRC passes, 3 of 3 items with no violation in 113 minutes (density not checked by the command); LVS passes | closed |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | pass; one control mutant survives at the default seed (specification, section Verification); seeds 4 to 7 in run 07 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits (`slice-report`, and in `make handoff`) | closed |
| Macro clocks | within the window of the specification (Memory timing) | 1.13 to 1.20 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.47 to 0.54 ns at fast (window 1.80 to 0.35), `measure` | closed |
| Reset | no control output unknown after reset | 3 of 3 release orders clean, RTL and netlist | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, slice report | all built by `make handoff` (run 08b); `lef-check` passes, `liberty-check` 1,955 arcs a corner within 10 ps (largest 3.2 ps) | closed |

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
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes and the slice report in `build/handoff/`; last built by run 08b |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure`, `lef-check`, `liberty-check` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, and the Liberty models against a full timing run (10 ps tolerance) |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check has a `-bad` target that shows it failing on a damaged input. Build results go to `build/`, which you
can make a link to a scratch folder. A full `make signoff` takes about three hours on 8 threads: about an hour and a
half to the GDS (the ECO's three rounds take 45 minutes of it), and most of the rest in the kit's DRC deck, whose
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

- Capacitance at `u_beat_ctrl.cal_address_q[26]` (301.5 fF against 300 fF, run 08b). The ECO's last round mends
  drivers on the wires of the round before, and its antenna repair afterwards adds diodes to this net. The next run
  mends pins within a margin of their limits, or repairs antennas before mending.
- Run 08b's sign-off run did not finish: its DRC is unjudged (run 07g's passed), and release 1.0 waits for a run that
  passes every check.
- The 40 um strips by which the centre band reaches over stacks A and C hold 166 slice flip-flops of lanes 1 and 2
  (design review, R22).
- The die is 3.90:1 (the core 3.99:1), since the 10 um margin is added to a 4:1 core; the outline is frozen.
- Testbench: mutants that no run can see at the ports survive at seeds 4, 5 and 7 and at the default seed (see the
  specification's verification section); the RTL bench starts from zeros, so a reset from a random state is seen only
  in the gate-level runs.
