# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 09b (three SRAM stacks on the south edge with the free middles of their
channels, the lane slices above stacks A and C, and the centre band above stack B). It is made by `make picture`.

**Status: signed off, release 1.0.** Run 09b took a clean checkout of commit e4eef47 through every stage to a
routed, filled GDS with `make signoff THREADS=8 SIGNOFF_FLAGS=--record`: the sign-off run ended in SIGNOFF PASS
(30 checks passed, 4 not applicable), every project check passed, and `signoff/pending` is empty.
`signoff run signoff/hfu.toml --release` passed on the same build. The release commit, tagged `v1.0`, differs from
e4eef47 only in documents, run records and the layout picture. The RTL changed four times since its freeze at
3a544bf (see the specification, section RTL freeze).

## Targets and results

Figures are from run 09b (commit e4eef47, clean checkout, `make signoff`) unless the row names another run; the
sign-off figures are also in `runs/signoff.csv`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS +0.014 ns (`u_offsets.h1_offset_q[4]`); typical +1.707 ns, fast +2.615 ns | closed |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.031 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the scan-inserted and on the final netlist (`scan-shift`, `scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner; worst at slow 0.536 ns of 0.595 (`gen_cal[1]` A_ADDR[0]) and 273.7 fF of 300 | closed |
| Clocks | built tree, clock slew at most 150 ps at typical | at most 77.7 ps at typical; port registers within 0.43 ns (function, limit 0.5) and 0.59 ns (shift, limit 1.2) of the mean arrival | closed |
| Cells | about 33,000, at most 66,000 | 36,715 logic cells, 46,277 with buffers and ties (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.63% at the floorplan in the outline frozen at 54% (run 04), 51.44% at the end | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | core 3,223.68 x 808.92 um (3.99:1), die 3,243.84 x 831.60 um (3.90:1, 2,697,587 um2) | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | none (`antenna` passes) | closed |
| IR drop | 2% per rail | 0.11% on VDD, 0.12% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | DRC passes, 862 rules of the kit's main and extra decks with no violation in 152 minutes (density not checked by the command); LVS passes; LVS passes | closed |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | pass; one control mutant survives at the default seed (specification, section Verification); seeds 4 to 7 in run 07 | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits (`slice-report`, and in `make handoff`) | closed |
| Macro clocks | within the window of the specification (Memory timing) | 1.13 to 1.20 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.47 to 0.54 ns at fast (window 1.80 to 0.35), `measure` | closed |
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
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes and the slice report in `build/handoff/`; last built by run 09b |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure`, `lef-check`, `liberty-check` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, and the Liberty models against a full timing run (10 ps tolerance) |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check has a `-bad` target that shows it failing on a damaged input. Build results go to `build/`, which you
can make a link to a scratch folder. A full `make signoff` took 4 hours 41 minutes on 8 threads
in run 09b: an hour and three quarters to the GDS (the ECO's four rounds take 57 minutes of it), two and a half hours
in the sign-off run, most of it in the kit's DRC decks, whose longest rule sets run on one core each, and 25 minutes
in the project's own checks. Every stage times the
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

Nothing keeps the block from release. What stays open or unchecked:

- The 40 um strips by which the centre band reaches over stacks A and C hold 166 slice flip-flops of lanes 1 and 2
  (design review, R22).
- The die is 3.90:1 (the core 3.99:1), since the 10 um margin is added to a 4:1 core; the outline is frozen.
- The sign-off's DRC does not check density, and the release run leaves out the kit's extra rules (the command does
  so for a release of over 10,000 cells); fill and density are the chip's (see the integration guide).
- Setup at the slow corner is met by 14 ps (`u_offsets.h1_offset_q[4]`), a small margin.
- Testbench: mutants that no run can see at the ports survive at seeds 4, 5 and 7 and at the default seed (see the
  specification's verification section); the RTL bench starts from zeros, so a reset from a random state is seen only
  in the gate-level runs.
