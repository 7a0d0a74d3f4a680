# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue](doc/images/hfu_layout.png)

The picture shows the final database of run 10c, the 4:1 outline of release 1.1 (three SRAM stacks on the south
edge with the free middles of their channels, the lane slices above stacks A and C, and the centre band above
stack B). It is made by `make picture`.

**Status: release 1.0 signed off; release 1.1 not signed off yet.** Release 1.0 (run 09b) passed sign-off in a die
of 3.90:1. Release 1.1 builds the same netlist in a 4:1 die. Its clean-checkout build (run 10c, commit 5b49681 for
the flow, 6f8ec35 for the checks) reached a routed, filled GDS. The sign-off command, run on it for every check but
DRC, failed only `antenna` (two scan hops round stack A's end) and `electrical` (one pin 5.3 fF over its capacitance
limit), which stand in `signoff/pending`. A full `make signoff` of release 1.1 has not been run.

## Releases

| Release | Commit | Outline | State |
|---|---|---|---|
| 1.0 | d6b4468 (tag `v1.0`), layout built from e4eef47 | die 3,243.84 x 831.60 um, 3.90:1 | signed off, run 09b |
| 1.1 | not made | die 3,281.28 x 820.26 um, 4.0003:1 | run 10c, two sign-off items open |

## Targets and results

Figures are from run 10c (clean checkout, flow of commit 5b49681, sign-off command on every check but DRC) unless
the row names another run. Release 1.0's figures are in `runs/r09_mend_until_clean.rst` and `runs/signoff.csv`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS +0.069 ns (`gen_lane[1].u_lane.u_proj0.h3_height_q[10]`), against +0.014 ns in release 1.0; typical +1.820 ns, fast +2.708 ns | closed |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.050 ns (fast) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the final netlist (`scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met; capacitance over at 1 pin at slow in both modes, `u_beat_ctrl.gen_stack[0].wdata_q[21]` 305.3 fF of 300 | open |
| Clocks | built tree, clock slew at most 150 ps at typical | at most 68.2 ps at typical; port registers within 0.31 ns (function, limit 0.5) and 0.70 ns (shift, limit 1.2) of the mean arrival | closed |
| Cells | about 33,000, at most 66,000 | 36,715 logic cells, 46,277 with buffers and ties (synthesis) | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.77% at the floorplan, 51.81% at the end | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | die 3,281.28 x 820.26 um (4.0003:1, 2,691,503 um2), core 3,261.12 x 797.58 um (4.089:1); goals `die_aspect` and `die_area_um2` pass | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | 2 nets over the ratio (577.4 and 351.2 against 200), the scan hops from `u_beat_ctrl.gen_stack[0].read_q[0]` and `read_q[25]` | open |
| IR drop | 2% per rail | 0.11% on VDD, 0.11% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | LVS passes; DRC not judged on run 10c (release 1.0: 862 rules clean, run 09b) | open |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | pass; survivors at seeds 4, 5 and 7 and the default seed explained or caught (specification, section Verification) | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits (`slice-report`) | closed |
| Macro clocks | within the window of the specification (Memory timing) | 1.05 to 1.81 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.48 to 0.80 ns at fast (window 1.80 to 0.35), `measure` | closed |
| Reset | no control output unknown after reset | 3 of 3 release orders clean on the netlist (`reset-x-gate`) | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, slice report | all built by `make handoff`; `lef-check` passes, `liberty-check` 1,955 arcs a corner within 10 ps (largest 7.0 ps), `sdc-check` passes in both modes at both corners | closed |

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
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes with their reference pins resolved, and the slice report in `build/handoff/`; last built by run 10c |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `pin-order`, `measure`, `lef-check`, `liberty-check`, `sdc-check`, `full-frame` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, the Liberty models against a full timing run (10 ps tolerance), the hand-off SDC files in a fresh timing session with the hand-off views alone, and the bench's largest frame, which is too long for the bench's list |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check except `full-frame` has a `-bad` target that shows it failing on a damaged input; `full-frame` is a
bench run, which fails on the accumulator mutants that it exists for (specification, section Verification). Build
results go to `build/`, which you can make a link to a scratch folder. A full `make signoff` took 4 hours 41 minutes
on 8 threads in run 09b: an hour and three quarters to the GDS (the ECO's four rounds take 57 minutes of it), two and
a half hours in the sign-off run, most of it in the kit's DRC decks, whose longest rule sets run on one core each, and
25 minutes in the project's own checks. In run 10c the stages to the GDS took 2 hours 33 minutes, 50 minutes of it in
detailed routing and 90 in the ECO. Every stage times the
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

Release 1.1 is not signed off. What stays open or unchecked:

- Two antenna nets and one capacitance pin of run 10c (`signoff/pending`). All three are on the stack copies' long
  nets in stack A, where the scan chain order joined read-select registers above the stack to write word registers in
  its channel round the stack's end. Four more mend rounds did not clear them (run 10d). With the channel registers
  first in the chain order and the write word and read-select registers as the 600 fF flip-flop, run 10e
  (development build) ended its ECO at +0.064 ns with slew and capacitance met and one antenna net, again a scan
  connection round stack A. The chain order has since been corrected for flip-flops that global placement leaves
  over a macro (3 such connections left on 10e's placement, against 90); no run has been made with it, and a clean
  `make signoff` of release 1.1 has not been run.
- The ECO's mend rounds end when setup, hold, slew and capacitance are met, even if an antenna net is left (run 10e).
- DRC of the 4:1 layout has not been judged (run 10c ran every other check); release 1.0's layout passed it.
- `signoff run --release` and `--record` have not been run on release 1.1, so `runs/signoff.csv` holds release 1.0's
  figures.
- The sign-off's DRC does not check density, and the release run leaves out the kit's extra rules (the command does
  so for a release of over 10,000 cells); fill and density are the chip's (see the integration guide).
- Testbench: four mutants that no run can see at the ports survive at seeds 4, 7 and the default seed, and the two
  accumulator mutants of seed 7 are caught only by `make full-frame`, which the mutant runs leave out (see the
  specification's verification section); the RTL bench starts from zeros, so a reset from a random state is seen only
  in the gate-level runs.
