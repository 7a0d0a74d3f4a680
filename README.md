# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 04d (three SRAM stacks on the south edge, the lane slices above stacks A
and C, the centre above stack B, and the free middle of stack B's channel). It is made by `make picture`.

**Status: not signed off.** `make signoff` has run from a clean checkout through every stage to a routed, filled
GDS, the sign-off command and the project's own checks (run 04d, commit fba6f77). The sign-off command's verdict is
FAIL on a single item, a pending row for DRC under which nothing failed any more (the deck ran 862 rules with no
violation); the row is now removed, so every remaining miss is an open item. Setup at the slow corner misses by
1.702 ns on 69 endpoints, slew and capacitance are over their limits on the nets into and out of the calibration
stacks, and 33 clock pins are over the clock slew limit at the typical corner. Every miss is listed in
`signoff/pending` with its figure and cause. The RTL is frozen at commit 3a544bf.

## Targets and results

Figures are from the sign-off run of run 04d unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS -1.702 ns, 69 of 17,473 endpoints, TNS -27.28 ns; typical +1.658 ns, fast +2.533 ns | open |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.038 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the scan-inserted netlist, and on the final netlist by `scan-shift-final`, run by hand on run 04d | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | at slow 47 slew and 74 capacitance pins over (worst 1.181 ns at a calibration macro data pin, 440.6 fF at a capture register); fanout met | open |
| Clocks | built tree, clock slew at most 150 ps at typical | 33 of 8,298 clock pins at up to 258 ps | open |
| Cells | about 33,000, at most 66,000 | 35,925 logic cells, 44,133 with buffers and ties (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 53.99% at the floorplan, 50.36% of the core less the macros at the end (`measure`) | closed |
| Outline | 4:1 | core 3,223.68 x 808.92 um, die 3,243.84 x 831.60 um | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 23 after the tree; 0 router markers, no open or short | closed |
| Antennas | no violation | none | closed |
| IR drop | 2% per rail | 0.110% on VDD, 0.122% on VSS at 61.9 mW (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | LVS passes; the DRC deck ran 862 rules with no violation in 99 minutes (density not checked) | closed |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | closed |
| Gate-level simulation | every run on both netlists | 22 of 22 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits | closed |
| Macro clocks | balanced with their read registers | 0.62 to 0.76 ns ahead of their capture rows at slow (`measure`) | open |
| Reset | no control output unknown after reset | 3 of 3 release orders clean, RTL and netlist | closed |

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
can make a link to a scratch folder. A full `make signoff` takes about two and three quarter hours on 8 threads: about an
hour to the GDS, and most of the rest in the kit's DRC deck, whose two longest rule sets run on one core each.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets,
  floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: what a chip integrator needs, with the pin order of both neighbours.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- Setup at the slow corner, -1.702 ns. The worst paths run into the accumulator's first sum (`u_accum.f2_sum_q`),
  whose input registers and adder cells the placer spread over 1.5 mm and partly into the stack channels, and into
  flip-flops that stand in stack A's channel, whose routes go round the stack's end because the macros block Metal2
  to Metal4.
- Slew and capacitance on the calibration macros' data inputs and on the capture registers' read words.
- Clock slew at the typical corner on 33 clock pins, on leaf nets that reach registers in a stack's channel from
  above the stack.
- The macro clock pins arrive 0.62 to 0.76 ns ahead of their capture rows at the slow corner, not balanced with them
  as the plan asks.
