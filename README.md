# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles at 1.06 GHz. The
inverses come from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch.
It is a flat ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros.

<img src="runs/layout_spares.png" alt="The release 1.3 layout with the spare cells that its fix used marked" width="360">

The picture is the layout of release 1.3 with the spare cells that its fix used marked.

## Targets and results

Release 1.2 figures are from runs 13 and 15 (commit f4d88c2), and release 1.3 figures from runs 16 and 17 (layout
of release commit 9dd9c0e). The stall, idle-power, spare and equivalence figures come from the project's own checks
on the same layouts. SRAM timing and power rest on the
kit's typical-only SRAM models, so figures that depend on them are estimates.

| Target | Specification | Release 1.2 (runs 13/15) | Release 1.3 (runs 16/17) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Frozen against the release before | ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 | passes against 1.1, 792 cells added, 0 removed, resized or moved | passes against 1.2 with every cell and fill kept (`base_layers`): 0 added, removed, resized or moved, 63 nets rerouted |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps | setup slack +34.0 ps | setup slack +34.0 ps; new paths +135.6 ps at the worst |
| Hold, FF, 8 ps uncertainty | met | +4.4 ps | +5.3 ps, no end under 5 ps in either mode; new paths +39.3 ps |
| Scan shift mode, 100 MHz | met | setup +5.52 ns, hold +4.4 ps | setup +5.52 ns, hold +5.3 ps |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 | 12.000 |
| Stall in one cycle, no exception (setup at SS / hold at FF) | met | freeze +254.3 / +10.2 ps, raw TREADY +102.6 / +16.8 ps | freeze +254.3 / +10.2 ps, raw TREADY +102.2 / +16.8 ps |
| Idle power of standard cells, TT | at most 15% of full load | 10.59% (2.88 mW against 27.18 mW) | 10.59% |
| Static IR drop per rail | at most 3% | 2.45% (17.1 mV) | 2.45% (17.1 mV) |
| Power, workload, TT | | 73.08 mW, leakage 1.13 mW (1.88 mW at SS) | 73.08 mW, leakage 1.13 mW (1.88 mW at SS) |
| SLVT share | at most 35% of cells | 3.72% | 3.72% |
| Outline | 2:1 at 54% start; die at most 29,400 um2 | 121.23 x 242.46 um (29,393 um2), 59.25% final | unchanged |
| Cells | about 50,000 | 57,689 synthesized, 65,731 placed | 57,855 synthesized, 65,731 placed |
| Spare cells | under 2% of cells and area, utilization under 60% | 1.16% of cells, 1.08% of area | the same cells; 30 now used (23 gates and 3 flops for the fix, 4 in hold links) |
| Spare reach | every site within 20 um straight and 25 um of wire of each kind | 16.6 um and 23.3 um at the worst site | reported, not held: 30.5 um and 36.4 um over the free spares, near the register file |
| Revision | each bit from its own tie cell | 8 of 8, partner at most 0.56 um away | 0x04, 8 of 8 |
| Scan | eight chains | 8 chains of 1,366 to 1,404 and 87 flops, each returns its pattern | the same chains, each returns its pattern |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches | 98.3% lines, 97.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20; second draw 26 of 30, 20 of 20 |
| Faults of the changed logic | each caught | 1 of 1 | 4 of 4 |
| Final netlist against the RTL | proved | proved at every output and macro pin | proved at every output and macro pin |

The locked cell ceiling is 100,000 (doc/plan.rst, section Size). Flat timing across a hierarchy does not apply,
since the block is one flat level. Sign-off's RTL comparison rests 15 constant bits of
`u_inverter.u_combine.sum_rows` on random cycles, and the project's own check proves the final netlist against
the RTL (`make check-equivalence`).

## Releases

| Release | Release commit | Layout | Sign-off run | Change |
|---|---|---|---|---|
| 1.0 | cf4a2b6 | commit a84fb09 | 08 (whole run), 09 (clean clone, --release) | first hand-off |
| 1.1 | 8ea6ff6 | ECO of the 1.0 layout, commit c77d6a3 | 10 (whole run, --record), 11 (clean clone, --release) | STALL_CYCLES at 0x040, ID revision 02 |
| 1.2 | f4d88c2 | spare stage on the 1.1 layout, commit f4d88c2 | 13 (whole run, --record), 15 (clean clone, --release) | spare cells, ID revision 03 from tie cells |
| 1.3 | 9dd9c0e | metal-only stage on the 1.2 layout, commit 9dd9c0e | 16 (whole run, --record), 17 (clean clone, --release) | ERROR bit 6 ALPHA_ORDER, ID revision 04, by wiring alone |

Each release is named by its commit. doc/release_notes.rst gives the change, layout, figures and known limits of
each release, and doc/integration.rst what a chip takes from it.

## Open

Release 1.3 is signed off and the pending list is empty. Still open:

- The kit has no SRAM layouts, no slow or fast SRAM views, no antenna rules and no device-level LVS deck.
- Four first-draw mutants survive that no test can tell from the design, and a fifth is neither caught nor proved.
- `make mutant-proofs` fails on three survivors that the equivalence checker leaves unproved.
- The frame counter that never rests (second draw) is free at the ports; its idle power is not measured.
- ALPHA_ORDER does not compare alpha indices, so a descending load over limbs left staged sets no flag.
- Flat timing in a chip has not been run.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The flow offsets hold at the SRAM inputs by 3 ps, since its extraction reads up to 3.6 ps better than sign-off's.
- `make correlate` misses its 3 ps hold bound on release 1.1 by 0.06 ps: the flow's port budgets take another
  reference clock pin than sign-off's at FF, in the flow that built the released layouts.
- The patch, spare and metal-only stages check their netlists by simulation; only sign-off's proofs judge a layout.
- The spare clusters between the SRAMs are clocked from leaves up to 148 um away through their own buffer.
- Spare reach is reported, not held, on the release 1.3 layout, whose fix used spares near the register file.

doc/release_notes.rst, sections Release 1.3 and Release 1.2, Known limits, gives each of these in full.

## Use

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation
and equivalence. tools/README.rst names those four with their versions and the steps that each runs.

    make ci          # the test command: lock, design, bench, mutants and coverage of release 1.3; the flow
                     # through placement; equivalence; the early sign-off run; the floorplan check
    make signoff     # everything from a clean checkout to the release 1.3 layout, then its whole sign-off run
                     # and the own checks
    make signoff-1.2 # the same for release 1.2, make signoff-1.1 for 1.1 and make signoff-base for 1.0
    make base        # release 1.0's layout under build/layout/, checked against run 08's final DEF
    make eco-final   # release 1.1: the patched sources, their synthesis and the ECO layout under build/eco/
    make spare-final # release 1.2: its sources, their synthesis and the spare layout under build/spare/
    make metal-final # release 1.3: its sources, their synthesis and the metal-only layout under build/metal/
    make metal-handoff  # the views of the release 1.3 layout with a manifest, under build/metal/handoff/
                     # (RUN=NN names the run); spare-, eco- and plain handoff do the same for 1.2, 1.1 and 1.0
    make metal-handoff-check  # the views read back against the routed block
    make metal-test-checks    # the own checks' bad-input tests on the release 1.3 layout
    make correlate   # the flow's timing against the last sign-off run, in both modes, endpoint by endpoint
    make mutant-proofs  # the mutant survivors called invisible at the ports, given to the equivalence checker
    make bench       # the bench of release 1.0 in both simulators
    make unit-benches UNIT_ROOT=build/metal/src  # the register path's unit benches of release 1.3

build/ holds every result and is never committed; make rebuilds it from the committed files, and a stage runs
again when the content of its inputs changes.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module a file |
| eco/ | the changes of later releases as patches of rtl/, model/, tb/ and tests/, applied in order, their fault patches, and the net edits of the metal-only stage |
| model/, tb/, tests/ | reference model, top-level bench, SRAM and cell models, unit benches, bad-input tests of the own checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage, the hand-off, and their make rules |
| scripts/ | the project's own sign-off checks and run-record scripts |
| signoff/ | locked limits, the shared settings, and the configuration of each release and stage |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes, release notes |
| runs/ | table of runs, run records, sign-off excerpts, layout pictures |
