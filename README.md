# Antigua HFU

The height fusion unit (HFU) of the Antigua inline 3D inspection chip turns wrapped fringe phases from two projectors
into one calibrated, fused height per pixel. It takes four pixels per cycle from the phase-extraction block on its
north edge and delivers fused heights, exactly 12 cycles later, to the height-map packer on its south edge. It is a
flat hard macro in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner) with six SRAM macros in a 4:1 strip.

![Routed HFU: SRAM macros in yellow, flip-flops in red, other cells in blue, spare cells in green](doc/images/hfu_layout.png)

The picture shows the final database of release 1.3 (run 17a): three SRAM stacks on the south edge with the free
middles of their channels, the lane slices above stacks A and C, the centre band above stack B, and the spare cell
clusters in green. It is made by `make picture`.

**Status: release 1.3 signed off (run 17a, commit 84ef5e3).** Release 1.3 carries the region offsets repair of
commit e1a8f46: a frame whose `in_eof` beat comes within three cycles of its `in_sof` beat keeps its division for the
next frame, as the specification (section Region offset) requires. It was placed and routed again from its netlist
(run record 16) and builds from one clean checkout of commit 84ef5e3: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS with 30 checks passed and every project check passing (run 17a), and
`runs/signoff.csv` is recorded from the same build (run 17b). The kit's extra DRC rules, which the release bars leave
out, ran clean on the same layout (run 16j). Release 1.2 was signed off in run 15a, release 1.1 in run 11b and
release 1.0 (run 09b) in its die of 3.90:1.

## Releases

| Release | Commit | Outline | State |
|---|---|---|---|
| 1.0 | d6b4468, layout built from e4eef47 | die 3,243.84 x 831.60 um, 3.90:1 | signed off, run 09b |
| 1.1 | ae4d9ac, layout built from 7dcdc21 and 61c7edf | die 3,281.28 x 820.26 um, 4.0003:1 | signed off, run 11b |
| 1.2 | 4de77dc | as release 1.1, with 48 spare cell clusters | signed off, run 15a |
| 1.3 | 84ef5e3 | as release 1.2 | signed off, run 17a |

## Targets and results

Figures are from run 17a (clean checkout of commit 84ef5e3, `make signoff`), release 1.3, unless the row names another
run. Release 1.2's figures are in `runs/r15_release_1_2.rst`, release 1.1's in
`runs/r11_channel_buffers_and_release.rst` and release 1.0's in `runs/r09_mend_until_clean.rst`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 7.30 ns at slow, 5% OCV, 0.22 ns uncertainty | WNS +0.028 ns (`u_accum.gen_row[27].count_low_q[10]`), against +0.091 ns in release 1.2; typical +1.894 ns, fast +2.754 ns | closed |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.034 ns (fast, `u_offsets.gen_row[30].active_q[9]`) | closed |
| Scan shift | 25 MHz, hold in shift mode | setup and hold met at every corner; 9 of 9 chains flushed on the final netlist (`scan-shift-final`) | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner; worst slew 0.573 ns of 0.595 at slow and 0.360 ns of 0.38 at fast (`A_DIN[30]` of CAL2); the check's worst capacitance is 8.6 fF of 64 (`B_DOUT[30]` of LB1) | closed |
| Clocks | built tree, clock slew at most 150 ps at typical | at most 94.9 ps at typical (release 1.2: 108.3 ps); port registers of `clk` within 0.287 ns at typical and 0.453 ns at slow (function, limit 0.5) and 0.685 ns (shift, limit 1.2) of the mean arrival | closed |
| Cells | about 33,000, at most 66,000 | 36,798 logic cells and 44,916 with buffers and ties in the synthesized netlist, without the spares | closed |
| Spare cells | a cluster within 300 um of every register, inputs tied, outputs open | 48 clusters, 744 spare cells and 288 tie cells, 15,546 um2 (0.60% of the core); largest distance from a register to its nearest cluster 259.1 um at the spares stage and 259.3 um on the final database; `spare-report` passes on the final database and netlist | closed |
| Throughput | 4.0 pixels per cycle within a line | 4.00 | closed |
| Latency | at most 12 cycles, fixed | 12 for every beat | closed |
| Utilization | 54% at the start | 54.84% at the floorplan without the spares and 55.44% with them, 53.03% at the end | closed |
| Outline | 4:1, die area at most 2,697,600 um2 | die 3,281.28 x 820.26 um (4.0003:1, 2,691,503 um2), core 3,261.12 x 797.58 um (4.089:1); goals `die_aspect` and `die_area_um2` pass | closed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; `routing` and the floorplan check pass | closed |
| Routing | no overflow, no open or short | global-route overflow 0; 0 router markers, no open or short | closed |
| Antennas | no violation | none | closed |
| IR drop | 2% per rail | 0.084% on VDD, 0.098% on VSS (workload, typical), fed over all TopMetal1 pins | closed |
| DRC and LVS | the kit's decks, no waiver | LVS 11 of 11; DRC clean on the 590 main rules with the release bars (run 17a) and on all 862 rules of the main and extra decks (run 16j, on the same layout) | closed |
| Coverage | 90% lines and branches | 100% lines, 100% branches | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control; survivors at seeds 4, 5 and 7 and the default seed explained or caught (specification, section Verification) | closed |
| Gate-level simulation | every run on both netlists | 24 of 24 | closed |
| Equivalence, crossings, structure | proved, every crossing listed | pass | closed |
| Slice report | every lane register in its slice and in order | 4,252 of 4,252 bits pass, with 320 capture row bits (`slice-report`) | closed |
| Macro clocks | within the window of the specification (Memory timing) | 1.20 to 1.34 ns ahead of their capture rows at slow (window 4.98 to 0.83), 0.54 to 0.62 ns at fast (window 1.80 to 0.35), `measure` | closed |
| Reset | no control output unknown after reset | 3 of 3 release orders clean on the netlist (`reset-x-gate`) | closed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, slice report | all built by `make handoff`; `lef-check` passes, `liberty-check` 1,955 arcs a corner within 10 ps (largest 3.0 ps), `sdc-check` passes in both modes at both corners | closed |

The power at the workload is 62.56 mW at the typical corner (release 1.2: 63.37 mW), with 16.9 uW of leakage, of
which the spare and tie cells take 0.20 uW. The design is flat, so there is no separate flat timing across a
hierarchy: the sign-off timing is the flat timing.

## Using it

The tools are those installed on the development machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (IHP SG13G2 platform), Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs for every check that it does not make itself. The PDK is IHP SG13G2 under
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), the bench at `LANES` = 2, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `macros`, `pins`, `power`, `slices`, `place`, `scan`, `spares`, `resize` | one flow stage each up to placement, rerun when the content of its inputs changes; `spares` places the spare cell clusters |
| `make cts`, `groute`, `droute`, `eco`, `channel`, `upsize`, `final`, `gds` | clock tree, global and detailed routing, the ECO on the routed database, buffers in the stack channels for macro pins that the ECO left over their limits, cells sized up on the extracted wires when setup is still short, fill, and the GDS |
| `make signoff` | every stage to the GDS, then `signoff run signoff/hfu.toml`, the hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at the slow and fast corners (maximum and minimum RC), the final netlist with and without supplies, the SDC of both modes with their reference pins resolved, and the slice report in `build/handoff/`; last built by run 17a |
| `make scan-shift`, `scan-shift-final`, `reset-x`, `reset-x-gate`, `slice-report`, `spare-report`, `pin-order`, `measure`, `lef-check`, `liberty-check`, `sdc-check`, `full-frame`, `bench-lanes2` | the project's own checks: scan flush on the scan-inserted and the final netlist, four-state reset, slice report, spare cells on the final database and netlist, pin tables, clock, macro clock window and utilization figures, the LEF abstract against the block, the Liberty models against a full timing run (10 ps tolerance), the hand-off SDC files in a fresh timing session with the hand-off views alone, the bench's largest frame, which is too long for the bench's list, and every bench test at `LANES` = 2 |
| `make report`, `check-floorplan`, `picture` | setup and congestion after placement, the floorplan and scan check, the layout picture |

Each own check except `full-frame` and `bench-lanes2` has a `-bad` target that shows it failing on a damaged input.
Those two are bench runs, and `full-frame` fails on the accumulator mutants that it exists for (specification, section
Verification). Build results go to `build/`, which you can make a link to a scratch folder. A full `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` took 4 hours 34 minutes in run 17a: 3 hours 55 minutes to the GDS (91 minutes of
detailed routing, 94 minutes of ECO, 19 minutes of channel stage and 13 minutes of upsize stage), 15 minutes in the
sign-off run and 24 minutes in the project's own checks. Without the release bars the sign-off run also runs the kit's
extra DRC rules, whose longest rule sets run on one core each, and takes 2 hours 15 minutes to 2 hours 46 minutes in
all (runs 15a and 16j). Every stage times the slow and fast corners with 1.12 and 0.88 times the platform's wire
capacitance, as the sign-off scales the kit's nominal extraction.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic, pipeline, memories, clocking, resets,
  floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/integration.rst`: what a chip integrator needs, with the pin order of both neighbours.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

Release 1.3 is signed off. What stays open or unchecked:

- The ECO's mend rounds still run a detailed routing pass when they change nothing, and mend nothing on a failing
  path whose outputs are all under their slew bound (run record 16).
- Setup at the slow corner has 0.028 ns of margin. The ECO ended 2 ps short and the `upsize` stage sized one buffer
  up on the extracted wires (run record 16).
- Design review R39 stays open: the channel stage still buffers 14 macro inputs in run 17a (11 in release 1.2,
  where run record 15 traces the cause to drivers that the repairs legalized above the stacks while the pin strips
  were full). The buffers stand in the strips or the rows opened beside them, and every pin meets its limits at
  every corner.
- The port register skew of `clk` at the slow corner (0.453 ns of 0.5, `in_ready`) has little margin. It was traced
  in release 1.2 (run record 15), where `u_regs.abandon_q` on the ungated tree was the worst, and not for release
  1.3.
- The sign-off's DRC does not check density, so fill and density are the chip's (see the integration guide). The
  release bars leave out the kit's extra DRC rules for a design of over 10,000 cells; run 16j ran them on release
  1.3's layout and found no violation in its 862 rules.
- Testbench: four mutants that no run can see at the ports survive at seeds 4, 7 and the default seed, and the two
  accumulator mutants of seed 7 are caught only by `make full-frame`, which the mutant runs leave out (see the
  specification's verification section); the RTL bench starts from zeros, so a reset from a random state is seen only
  in the gate-level runs.
- The spare cells are in the base layers but no change has used them yet, so the rules for using them (design review
  R46, R48 and R51) are not yet tested.
