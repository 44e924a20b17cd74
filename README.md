# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles at 1.06 GHz. The
inverses come from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch.
It is a flat ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros.

<img src="runs/layout_units.png" alt="Placed cells shaded by unit: row ingress and column combiner on the west side beside the stream pins, the batch inverter under its SRAMs, the quotient stage running to the east pins" width="360"> <img src="runs/13/spares.png" alt="The release 1.2 spare clusters over the layout: two spare flops and eleven other spare cells at each of 53 points of a grid over the rows, the channels between the SRAMs included, and the revision's tie cells beside the register file" width="360">

The pictures are the cells shaded by unit (release 1.1, run 10), and the spare cells and revision cells that
release 1.2 added to the layout of release 1.1 (run 13). runs/layout.png shows the routed layout.

## Releases

| Release | Release commit | Layout | Sign-off run | Change |
|---|---|---|---|---|
| 1.0 | cf4a2b6 | commit a84fb09 | 08 (whole run), 09 (clean clone, --release) | first hand-off |
| 1.1 | 8ea6ff6 | ECO of the 1.0 layout, commit c77d6a3 | 10 (whole run, --record), 11 (clean clone, --release) | STALL_CYCLES at 0x040, ID revision 02 |
| 1.2 | f4d88c2 | spare stage on the 1.1 layout, commit f4d88c2 | 13 (whole run, --record), 15 (clean clone, --release) | spare cells, ID revision 03 from tie cells |

Each release is named by its commit. Release 1.0 was also tagged `v1.0` where it was made, but the tag is not
part of the landed history. Releases 1.0 and 1.1 stay buildable from their commits and from any later one: the
RTL, flow scripts and constraints of release 1.0 are unchanged, `make base` rebuilds its layout and checks that
the final DEF is run 08's (SHA-256 4cd6181c8fac...), and `make eco-final` rebuilds release 1.1's, whose final DEF
is run 10's (063dc197de53...).

Release 1.1 added the STALL_CYCLES register as an ECO on the routed layout of release 1.0 (eco/stall_cycles.patch,
flow/patch.tcl; doc/plan.rst, section Release 1.1 ECO; runs/10_eco_release_1_1.rst).

Release 1.2 changes no function but the ID, which reads 0x44514303. It makes the next fixes metal-only. The spare
stage (flow/spare.tcl) adds to the routed layout of release 1.1, with every base cell locked:

- 53 spare clusters on a grid over every row, the channels between the SRAMs included, each with two scan flops,
  a clock gate, NAND2, NOR2, AOI22, OAI22, XOR2, two inverters, a buffer and its own TIELO and TIEHI. Every site
  lies within 16.6 um in a straight line and 23.3 um of wire of a spare flop and of a spare gate of each kind.
- The spare flops are live members of the scan design: on ungated `clk` leaves that clock no port register (25
  clusters that no free leaf reaches within 25 um get a clock buffer of their own), data input tied, stitched into
  the chain of their strip with their scan enable on the scan-enable tree, and 48 delay cells on shift links whose
  hold fell under the 5 ps margin.
- The revision byte: a TIEHI and a TIELO for each bit beside the register file, and each bit's read leg rebuilt
  from its own tie net. A metal-only revision moves a leg to the other tie of its pair.

The RTL change is the wrapper rtl/dqc_revision.sv in eco/revision.patch, applied after the release 1.1 patch.
The metal-only ECO stage (flow/metal.tcl) reconnects pins from an edit list and routes only the touched nets; it
raised the revision to 0x04 on the release 1.2 layout as a trial, which sign-off passed with `base_layers` held and
no cell added, removed, resized or moved (run 14), and which is not released (doc/plan.rst, section Release 1.2
spare cells and revision; runs/13_release_1_2_spares.rst, runs/14_metal_only_trial.rst).

## Targets and results

Release 1.2 figures are from runs 13 and 15 (runs/13_release_1_2_spares.rst, runs/15_release_1_2.rst): run 15 is
`make signoff` from a clean clone of the release commit f4d88c2, whose layout differs from run 13's only in 61
tie-cell nets with no load, and which gave the same figures. Release 1.1 figures are from run 10. The stall, idle-power, spare and equivalence figures are from the project's own
checks on the same layouts. SRAM timing and power rest on the kit's typical-only SRAM models, so figures that
depend on them are estimates.

| Target | Specification | Release 1.2 (runs 13 and 15) | Release 1.1 (run 10) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen, equiv, rtl and faults among them | SIGNOFF PASS, 30 checks |
| Frozen against the release before | ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 | passes against release 1.1; 792 cells added, 0 removed, 0 resized, 0 moved, 528 nets rerouted (run 15) | passes against release 1.0; 306 added, 176 removed |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps | setup slack +34.0 ps | +37.9 ps |
| Hold, FF, 8 ps uncertainty | met | +4.4 ps | +5.8 ps |
| Scan shift mode, 100 MHz | met | setup +5.52 ns, hold +4.4 ps | +5.52 ns, +5.8 ps |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 | 12.000 |
| Stall in one cycle, no exception | met | freeze +254.3 ps setup at SS, +10.2 ps hold at FF; raw TREADY +102.6 ps and +16.8 ps | +244.0 / +10.2 ps; +102.9 / +16.4 ps |
| Idle power of standard cells | at most 15% of full load | 10.59% (2.88 mW against 27.18 mW, TT) | 9.48% (2.54 mW against 26.84 mW) |
| Static IR drop per rail | at most 3% | 2.45% (17.1 mV) | 2.44% (17.1 mV) |
| Power, workload, TT | | 73.08 mW; leakage 1.13 mW at TT, 1.88 mW at SS (SRAMs 1.03 mW of each, typical view) | 72.74 mW; 1.13 and 1.88 mW |
| SLVT share | at most 35% of cells | 3.72% | 3.77% |
| Outline | 2:1 at 54% start; die at most 29,400 um2 | 121.23 x 242.46 um (29,393 um2), 59.25% final | same, 58.88% final |
| Cells | about 50,000 | 57,689 synthesized, 65,731 placed | 58,046 and 64,939 |
| Spare cells | under 2% of cells and area, utilization under 60% | 53 clusters: 762 cells with their ties, 25 clock buffers and 48 delay cells, 1.16% of 65,731 placed cells and 1.08% of 9,803 um2; 59.25% final utilization | none |
| Spare reach | every site within 20 um straight and 25 um of wire of each kind | 16.6 um and 23.3 um at the worst site | |
| Revision | each bit from its own tie cell | 8 of 8, partner at most 0.56 um away; 0x04 reached by wiring alone (run 14) | folded into the read logic |
| Scan | eight chains | 8 chains of 1,366 to 1,404 and 87 flops, each returns its pattern | 1,366 to 1,390 and 87 |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | same |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches | 98.2% and 97.8% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Faults of the changed logic | each caught | 1 of 1 revision fault patch fails the bench | 9 of 9 |
| Final netlist against the RTL | proved | equivalence checker, every output and macro pin (`make check-equivalence`) | proved |

The locked cell ceiling is 100,000, twice the estimate, since synthesis settings alone move the count by about
half. The block stays above the estimate with the three inverter multipliers that the row rate needs (doc/plan.rst,
section Size).

Flat timing across a hierarchy does not apply, since the block is one flat level.

Sign-off's RTL comparison proves all but 15 of its 30,046 compare points of the final netlist of release 1.2
and rests those 15 on 20,000 random cycles, as in release 1.0 (15 of 29,927) and 1.1 (15 of 29,999). They are bits of
`u_inverter.u_combine.sum_rows` whose next state is the constant 0, in an array that the comparison reads as a
memory, so they find no partner register. The frozen RTL is not changed for them. Sign-off's netlist comparison
(`equiv`) proves those registers against the synthesized netlist, and the project's own check proves the final
netlist against the RTL with the equivalence checker (`make check-equivalence`).

The stall figures are the worst over all endpoints of each group, at SS for setup and FF for hold, in both modes
(`make check-stall-paths`). By kind of endpoint, the freeze reaches 513 register inputs in releases 1.1 and 1.2
(489 in release 1.0; the 24 new ones are the stall count's), 8 scan inputs, 123 clock-gate enables and 8 SRAM
enables, and the raw TREADY 13 register inputs and 2 clock-gate enables. The check now counts 8 scan inputs in both modes: in shift mode it had
lost the five scan links behind clock gates, whose test enable the timer reads as stopping the clock
(doc/design_review.rst, E1). The idle ratio uses the bench's `idle` run against the steady part of its `workload`
run at TT (`make check-idle-ratio`). In release 1.2 it includes the 106 clocked spare flops and their 25 clock
buffers.

The worst hold at FF fell from +5.8 ps in release 1.1 to +4.4 ps in release 1.2, at the scan input of
`u_inverter.u_expand.operand_valid[0]`, whose leaf gained spare loads and now clocks it later. It passes, but it is
under the 5 ps that the block keeps at its ends for flat timing in a chip (doc/integration.rst).

## Status

Closed: the specification, reference model and RTL of all five units; the top-level bench; constraints for the
functional and scan-shift modes; synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO stage
and GDS; release 1.0 with its hand-off views; the release 1.1 change and its ECO on the release 1.0 layout;
release 1.2: the revision wrapper and its fault patch, the spare stage on the release 1.1 layout, the metal-only
ECO stage and its 0x04 trial, the whole sign-off run with `--record` and the project's own checks on the release
1.2 layout, among them the revision check and the spare coverage. The pending list is empty.

Open:

- The kit has no SRAM layouts or slow and fast SRAM views, and no antenna rules or device-level LVS deck. The GDS
  holds the SRAMs as empty cells, and the SRAM figures are estimates.
- Four mutants of the first draw survive that no test can tell from the design, and a fifth, the odd take of the
  extension inverse's DONE state, is neither caught nor proved (doc/plan.rst, section Verification).
- The second draw of mutants (`--seed 2`) catches 25 of 30 over all modules with the `inverse_carry` run of release
  1.2, still one under the bar of 26, and 20 of 20 in control. Of its five survivors, one is proved invisible in
  functional use, two change behaviour that the specification allows (a frame counter that never rests, a
  partial-quotient TREADY that drops after each beat), and two get no answer from the equivalence checker and stay
  unproved. `make mutant-proofs` fails on the three unproved survivors of both draws.
- Flat timing of the block inside a chip has not been run. Hold at one scan input is 4.4 ps, under the 5 ps kept
  for it elsewhere.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The router's extraction reads hold at the SRAM inputs up to 3.6 ps better than sign-off's. The flow counts a
  3 ps offset there instead of removing the cause (doc/plan.rst, section Timing closure).
- `make correlate` passes on release 1.2 in both modes, but on release 1.1 it misses its 3 ps hold bound by
  0.06 ps at an end fed from an input port: the flow's port budgets take another reference clock pin than
  sign-off's at FF (doc/plan.rst, section Timing closure).
- The release 1.1 patch is found by simulation of both netlists, and the spare stage checks its result the same
  way before routing. Sign-off's equivalence proof, not the simulation, judges each layout.
- The spare clusters in the channels between the SRAMs hang on leaves up to 148 um away through a clock buffer of
  their own. A fix there takes the clock as it is; its latency differs from the nearby gated logic's.

`make ci` runs the bench, coverage and mutants of release 1.2 on its patched sources, and the flow through
placement of the base. It passed all nine steps from a clean clone of commit 97d34c9, with an empty HOME, in 13.5
minutes. `make signoff` from a clean clone of the release commit f4d88c2 rebuilt all three layouts, each final DEF
byte for byte that of the main build, and passed the whole sign-off run and the twelve own checks (run 15).

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation and
equivalence, which tools/README.rst names with their versions and steps.

    make ci          # the test command: lock, design, bench, mutants and coverage of release 1.2; the flow
                     # through placement; equivalence; the early sign-off run; the floorplan check
    make base        # release 1.0's layout under build/layout/, checked against run 08's final DEF
    make eco-final   # release 1.1: the patched sources, their synthesis and the ECO layout under build/eco/
    make spare-final # release 1.2: its sources, their synthesis and the spare layout under build/spare/
    make signoff     # everything from a clean checkout to the release 1.2 layout, then its whole sign-off run and
                     # the own checks; make signoff-1.1 and signoff-base do the same for releases 1.1 and 1.0
    make trial-signoff  # the metal-only trial: revision 0x04 by wiring alone on the release 1.2 layout, under
                     # build/rev04/, with its sign-off run and the revision check
    make spare-handoff  # the views of the release 1.2 layout with a manifest, under build/spare/handoff/
                     # (RUN=NN names the run); eco-handoff and handoff do the same for releases 1.1 and 1.0
    make spare-handoff-check  # the views read back against the routed block
    make correlate   # the flow's timing against the last sign-off run, in both modes, endpoint by endpoint
    make mutant-proofs  # the mutant survivors called invisible at the ports, given to the equivalence checker
    make bench       # the bench of release 1.0 in both simulators
    make unit-benches UNIT_ROOT=build/spare/src  # the register path's unit benches of release 1.2

build/ holds every result and is never committed; make rebuilds it from the committed files, and a stage runs
again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module a file |
| eco/ | the changes of releases 1.1 and 1.2 as patches of rtl/, model/, tb/ and tests/, applied in order, their fault patches, and the metal-only trial's patch and net edits |
| model/, tb/, tests/ | reference model, top-level bench, SRAM and cell models, unit benches, bad-input tests of the own checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage, the hand-off, and their make rules |
| scripts/ | the project's own sign-off checks and run-record scripts |
| signoff/ | locked limits, the shared settings, and the configurations of releases 1.0, 1.1 and 1.2 and of the metal-only trial |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes, release notes |
| runs/ | table of runs, run records, sign-off excerpts, layout pictures |
