# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Placed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_placed.png)

The picture shows the placed design of run 02c (three SRAM stacks on the south edge, the lane slices above stacks A
and C, the centre above stack B). It is made by `make picture`.

**Status: not signed off.** The design is placed, not routed. The sign-off command has judged the function checks
(lock, design, bench, coverage, mutants) and the constraints on the placed database. Routing, the timing sign-off,
layout and deck checks have not run yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS -0.118 ns, TNS -3.59 ns after placement and repair (placement parasitics, ideal clocks) | run 02 |
| Cells | about 33,000, at most 66,000 | 35,470 logic cells, 43,512 with buffers (synthesis) | run 01 |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | testbench `test=workload` |
| Latency | at most 12 cycles, fixed | 12 for every beat | testbench, every run |
| Utilization | 54% at the start | 53.99% at the floorplan | run 02 |
| Outline | 4:1 | core 3,205.44 x 801.36 um, die 3,225.60 x 824.04 um | run 02 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off `mutants` |
| Routing congestion | no overflow before detailed routing | 373 at global route after repair | run 02 |
| IR drop | 2% per rail | not measured yet | |
| Slice report | every lane register in its slice and in order | not run yet (after routing) | |

## Using it

The tools are those installed on the development machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (IHP SG13G2 platform), Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs for every check that it does not make itself. The PDK is IHP SG13G2 under
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `macros`, `pins`, `power`, `slices`, `place`, `scan`, `resize` | one flow stage each, rerun when the content of its inputs changes |
| `make report` | slow-corner setup and routing congestion after placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make picture` | the layout picture above |

Build results go to `build/`, which you can make a link to a scratch folder.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets and
  floorplan.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

- Clock tree, routing, GDS and the full sign-off run have not been done.
- The scan shift simulation through every chain, the four-state reset simulation, the slice report after routing
  and the hand-off views do not exist yet.
- Global routing after placement still overflows by 373, which must be cleared before detailed routing.
- Setup misses by up to 0.118 ns at placement, on the lanes' fusion registers and the accumulator rows.
- The crossing entries of the sign-off configuration, gate-level simulation, equivalence and the structure check
  have not been run.
