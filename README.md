# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 03 (three SRAM stacks on the south edge, the lane slices above stacks A
and C, the centre above stack B, and the free middle of stack B's channel). It is made by `make picture`.

**Status: not signed off.** The whole flow runs to a routed, filled GDS, and `make signoff` has run the sign-off
command and the project's own checks on it (run 03e, commit cd1788d). The result is a fail: setup at the slow
corner misses by 4.914 ns, and slew, capacitance, clock-buffer fanout and clock slew at the typical corner are over
their limits. Every miss is listed in `signoff/pending` with its figure and cause. The RTL is frozen at commit 3a544bf.

## Targets and results

Figures are from the sign-off run of run 03e unless the row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS -4.914 ns, 392 of 17,009 endpoints, typical and fast met | open |
| Hold | 50 ps uncertainty, every corner | met in both modes at slow, typical and fast | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed (`scan-shift`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | 216 slew and 131 capacitance pins over at slow; 16 clock buffers with 16 loads | open |
| Clocks | built tree, clock slew at most 150 ps at typical | 30 of 8,066 clock pins at up to 386.75 ps | open |
| Cells | about 33,000, at most 66,000 | 35,628 logic cells, 43,654 with buffers (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.00% at the floorplan | closed |
| Outline | 4:1 | core 3,197.76 x 805.14 um, die 3,217.92 x 827.82 um | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 21 after the tree; 0 router markers, no open or short | closed |
| Antennas | no violation | none | closed |
| IR drop | 2% per rail | 0.12% on VDD, 0.15% on VSS at 59.5 mW (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | LVS passes; DRC passed on run 03d's routed database (117 minutes, density not checked) and had not finished on 03e | open |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | passed | closed |
| Gate-level simulation | every run on both netlists | 22 of 22 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4 of 4,221 bits fail (line buffer capture bits 0 and 31) | open |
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
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners, the final netlist and the SDC in `build/handoff/` |
| `make scan-shift`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure` | the project's own checks: scan flush, four-state reset, slice report, pin tables, clock and utilization figures |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check has a `-bad` target that shows it failing on a damaged input. Build results go to `build/`, which you
can make a link to a scratch folder. A full `make signoff` takes about two and a half hours on 10 threads, most of it in
the kit's DRC deck, which runs two of its rule sets on one core each for about two hours.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets,
  floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: what a chip integrator needs, with the pin order of both neighbours.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- Setup at the slow corner: synthesis merges the per-lane copies of the broadcast offsets and of `THRESHOLD` and
  `TOLERANCE` into lane 0's registers, so one register drives all four lanes across the strip. The copies must be
  kept through synthesis, and repair must see the routed wires earlier than the ECO.
- Slew and capacitance on the same long nets, and 16 clock-tree root buffers with 16 loads.
- Clock slew at the typical corner on 30 clock pins.
- The slice report fails the outer capture bits of both line buffers, which overhang their macro by up to 6.3 um.
- The macro clock pins arrive 0.80 to 0.92 ns ahead of their capture rows at the slow corner, not balanced with them as the plan asks.
- The scan flush runs on the scan-inserted netlist before the clock tree, not on the final netlist.
