# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles at 1.06 GHz. The
inverses come from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch.
It is a flat ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros.

<img src="runs/layout_units.png" alt="Placed cells shaded by unit: row ingress and column combiner on the west side beside the stream pins, the batch inverter under its SRAMs, the quotient stage running to the east pins" width="360"> <img src="runs/10/patch.png" alt="The release 1.1 patch over the layout: 24 new stall count registers and 282 copied gates beside the sequencer and register file, and the 25 rewired response registers below them" width="360">

The pictures are the layout of release 1.1 (run 10): the cells shaded by unit, with the SRAMs and pin groups, and
the cells that the release 1.1 ECO added to the layout of release 1.0 (runs/layout.png shows the routed layout).

## Releases

| Release | Release commit | Layout | Sign-off run | Change |
|---|---|---|---|---|
| 1.0 | cf4a2b6 | commit a84fb09 | 08 (whole run), 09 (clean clone, --release) | first hand-off |
| 1.1 | 8ea6ff6 | ECO of the 1.0 layout, commit c77d6a3 | 10 (whole run, --record), 11 (clean clone, --release) | STALL_CYCLES at 0x040, ID revision 02 |

Release 1.0 was also tagged `v1.0` where it was made, but the tag is not part of the landed history, so each
release is named by its commit. Release 1.0 stays buildable from its commit, and from any later one: its RTL,
scripts and constraints are unchanged, and `make base` rebuilds its layout and checks that the final DEF is run
08's (SHA-256 4cd6181c8fac...).

Release 1.1 adds one functional change as an ECO on the routed layout of release 1.0: the STALL_CYCLES register,
which counts the cycles of a pass in which the quotient stream's backpressure freezes the pipeline, and ID
revision 02 (doc/interface.rst, Register map). The RTL, model and bench changes are the patch eco/stall_cycles.patch,
which make applies to a copy of the sources. The patched RTL is synthesized, and the patch stage copies into the
released layout only what that netlist adds: 306 cells in, 176 dead base cells out, no base cell moved or resized,
899 nets rerouted on M1 to M7, and the power grid, M8 and M9 unchanged. The abstract is byte for byte that of
release 1.0. Sign-off's frozen check holds the layout to the release 1.0 DEF, and its equivalence checks prove it
against the patched RTL (doc/plan.rst, section Release 1.1 ECO; runs/10_eco_release_1_1.rst).

## Targets and results

Release 1.1 figures are from run 10 (runs/10_eco_release_1_1.rst), the ECO layout of commit c77d6a3, and release
1.0 figures from run 08. The stall, idle-power and equivalence figures are from the project's own checks on the
same layouts. SRAM timing and power rest on the kit's typical-only SRAM models, so figures that depend on them are
estimates.

| Target | Specification | Release 1.1 (run 10) | Release 1.0 (run 08) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen, equiv, rtl and faults among them | SIGNOFF PASS, 28 checks |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | passes; 306 cells added, 176 removed, 0 resized, 0 moved, 899 nets rerouted | |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps | setup slack +37.9 ps | +37.9 ps |
| Hold, FF, 8 ps uncertainty | met | +5.8 ps | +5.3 ps |
| Scan shift mode, 100 MHz | met | setup +5.52 ns | +5.52 ns |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 | 12.000 |
| Stall in one cycle, no exception | met | freeze +244.0 ps setup at SS, +10.2 ps hold at FF; raw TREADY +102.9 ps and +16.4 ps | +244.0 / +10.2 ps; +103.7 / +16.8 ps |
| Random backpressure bit-exact | met | `backpressure` and `stall_sweep` on the RTL and both netlists, STALL_CYCLES checked | same, without STALL_CYCLES |
| Idle power of standard cells | at most 15% of full load | 9.48% (2.54 mW against 26.84 mW, TT) | 9.33% (2.50 / 26.79 mW) |
| Static IR drop per rail | at most 3% | 2.44% (17.1 mV) | 2.44% (17.1 mV) |
| SLVT share | at most 35% of cells | 3.77% | 3.77% |
| Outline | 2:1 at 54% start; die at most 29,400 um2 | 121.23 x 242.46 um (29,393 um2), 58.88% final | same, 58.81% final |
| Cells | about 50,000 | 58,046 synthesized, 64,939 placed | 57,660 and 64,809 |
| Scan | eight chains | 8 chains of 1,366 to 1,390 and 87 flops, each returns its pattern | 1,366 to 1,367 and 87 |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | same |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches | 98.2% and 97.8% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 |
| Faults of the new logic | each caught | 9 of 9 fault patches fail the bench or a unit bench | |
| Final netlist against the RTL | proved | equivalence checker, every output and macro pin (`make check-equivalence`) | not run in run 08 |

The locked cell ceiling is 100,000, twice the estimate, since synthesis settings alone move the count by about
half. The block stays above the estimate with the three inverter multipliers that the row rate needs (doc/plan.rst,
section Size).

Flat timing across a hierarchy does not apply, since the block is one flat level.

Sign-off's RTL comparison proves all but 15 of its 29,999 compare points of the final netlist and rests those 15
on 20,000 random cycles, in release 1.0 (15 of 29,927) as in 1.1. They are bits of
`u_inverter.u_combine.sum_rows` whose next state is the constant 0, in an array that the comparison reads as a
memory, so they find no partner register. The frozen RTL is not changed for them. Sign-off's netlist comparison
(`equiv`) proves those registers against the synthesized netlist, and the project's own check proves the final
netlist against the RTL with the equivalence checker (`make check-equivalence`).

The stall figures are the worst over all endpoints of each group, at SS for setup and FF for hold, in both modes
(`make check-stall-paths`). By kind of endpoint, the freeze reaches 513 register inputs (489 in release 1.0; the 24
new ones are the stall count's), 8 scan inputs, 123 clock-gate enables and 8 SRAM enables, and the raw TREADY 13
register inputs and 2 clock-gate enables. The check now counts 8 scan inputs in both modes: in shift mode it had
lost the five scan links behind clock gates, whose test enable the timer reads as stopping the clock
(doc/design_review.rst, E1). The idle ratio uses the bench's `idle` run against the steady part of its `workload`
run at TT (`make check-idle-ratio`).

## Status

Closed: the specification, reference model and RTL of all five units; the top-level bench; constraints for the
functional and scan-shift modes; synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO stage
and GDS; release 1.0 with its hand-off views; the release 1.1 change (specification, model, RTL, bench, unit
benches, fault patches) and its ECO on the release 1.0 layout, with the whole sign-off run and the project's own
checks on it. The pending list is empty.

Open:

- The kit has no SRAM layouts or slow and fast SRAM views, and no antenna rules or device-level LVS deck. The GDS
  holds the SRAMs as empty cells, and the SRAM figures are estimates.
- Four mutants survive that no test can tell from the design (doc/plan.rst, section Verification). In the draw of
  release 1.1 a fifth, in the extension inverse's odd-limb select, survives because sign-off's analysis that set it
  aside in run 08 did not finish; no mutant was drawn in the new logic, which the nine fault patches cover.
- A second draw of mutants (`--seed 2`) caught 24 of 30 over all modules, under the bar of 26, and 18 of 20 in
  control (run 11). After the release the bench measures the row rate and checks the stream handshakes at every
  core reset, which catches two of its eight survivors (20 of 20 in control, run 12). Of the six left, five change
  nothing that the specification lets a user see, and one, a carry bit of the inverse multiplier's estimate tree,
  is visible only on rare operands and has no test yet (doc/plan.rst, section Verification). The all-modules bar
  of that draw is still missed (24 of 30).
- Flat timing of the block inside a chip has not been run. The block keeps 5 ps of hold at its ends for it.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The router's extraction reads hold at the SRAM inputs up to 3.6 ps better than sign-off's. The flow counts a
  3 ps offset there instead of removing the cause (doc/plan.rst, section Timing closure).
- The flow's own shift-mode timing leaves the flops behind clock gates unclocked, as the stall check did (E1).
  Sign-off times them and passes shift mode, so the flow's shift figures are not sign-off's.
- The ECO patch is found by simulation of both netlists on random and directed values, so an unusual change could
  need more directed values. Sign-off's equivalence proof, not the simulation, is what judges the result.

`make ci` runs the bench, coverage and mutants of release 1.1 on the patched sources, and the flow through
placement of the base. It passed all nine steps from a clean clone of the release commit 8ea6ff6, with an empty
HOME, in 12.2 minutes, and `make signoff` there rebuilt both layouts byte for byte and passed the whole sign-off
run and all nine own checks in 66 minutes (run 11). After the release, commit 1f16fe4 added two bench checks
(row rate, stream handshakes at reset) to the release 1.1 patch; the whole sign-off passed again on the same
layout (run 12), and `make ci` passed all nine steps from a clean clone of 1f16fe4 in 11.6 minutes. The later
commits add records and documents only.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation and
equivalence, which tools/README.rst names with their versions and steps.

    make ci          # the test command: lock, design, bench, mutants and coverage; the flow through placement;
                     # equivalence; the early sign-off run; the floorplan check
    make base        # release 1.0's layout under build/layout/, checked against run 08's final DEF
    make eco-final   # release 1.1: the patched sources, their synthesis and the ECO layout under build/eco/
    make signoff     # everything from a clean checkout to the ECO layout, then its whole sign-off run and the
                     # own checks; make signoff-base does the same for release 1.0
    make eco-handoff # the views of the ECO layout with a manifest, under build/eco/handoff/ (RUN=NN names the run)
    make eco-handoff-check  # the views read back against the routed block (handoff-check for build/layout/)
    make correlate   # the flow's timing against the last sign-off run, endpoint by endpoint
    make bench       # the bench of release 1.0 in both simulators
    make unit-benches UNIT_ROOT=build/eco/src  # the register path's unit benches of release 1.1

build/ holds every result and is never committed; make rebuilds it from the committed files, and a stage runs
again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module a file |
| eco/ | the release 1.1 change as a patch of rtl/, model/, tb/ and tests/, and its fault patches |
| model/, tb/, tests/ | reference model, top-level bench, SRAM and cell models, unit benches, bad-input tests of the own checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage, the hand-off, and their make rules |
| scripts/ | the project's own sign-off checks and run-record scripts |
| signoff/ | locked limits, the shared settings, and the configurations of release 1.0 and the 1.1 ECO |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes, release notes |
| runs/ | table of runs, run records, sign-off excerpts, layout pictures |
