# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles. The inverses come
from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch. It is a flat
ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros, in two grades of one outline and one set of
pins: 1.06 GHz (release 1.3, level `hornsea_dqc`) and 1.2 GHz (release 2.0, level `hornsea_dqc_fast`).

<img src="runs/layout_fast.png" alt="The release 2.0 layout: standard cells in grey with the M7 wiring and straps over them, the eight SRAMs dark" width="300">

The picture is the layout of release 2.0, the 1.2 GHz grade, with its M7 wiring over the cells.

## Targets and results

Release 1.3 figures are from runs 16 and 17 (layout of release commit 9dd9c0e), and release 2.0 figures from runs
20 and 21 (layout of commit 043b307, rebuilt by release commit 5f25613). The stall, idle-power, spare,
equivalence and VSS-drop figures come from the project's own checks on the same layouts. SRAM timing and power
rest on the kit's typical-only SRAM models, so figures that depend on them are estimates.

| Target | Specification | Release 1.3, 1.06 GHz (runs 16/17) | Release 2.0, 1.2 GHz (runs 20/21) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Frozen against release 1.3's DEF | the grade: die, pins, pin order | (against 1.2: every cell and fill kept, 63 nets rerouted) | ports, pins, pin order and outline unchanged |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps / 833 ps | setup +34.0 ps | setup +22.9 ps |
| Hold, FF, 8 ps uncertainty | met | +5.3 ps, no end under 5 ps | +5.6 ps, no end under 5 ps |
| Scan shift mode, 100 MHz | met | setup +5.52 ns | setup +5.53 ns |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 | 12.000 (about 100 million rows a second) |
| Stall in one cycle, no exception (setup at SS / hold at FF) | met | freeze +254.3 / +10.2 ps, raw TREADY +102.2 / +16.8 ps | freeze +207.2 / +15.2 ps, raw TREADY +63.6 / +20.5 ps |
| Port budgets | 425, 380, 470 ps, 4 ns | met | met, in ps as for 1.3 |
| Idle power of standard cells, TT | at most 15% of full load | 10.59% | 10.37% at 833 ps (3.27 against 31.55 mW) |
| Static IR drop per rail, sign-off | 3% / 2.38% (16.7 mV) for the grade | 2.45% (17.1 mV) | VDD 1.89% (13.2 mV), VSS 1.33% (9.31 mV) |
| VSS drop, own grid analysis | 14.6 mV for the grade | 15.39 mV | 9.49 mV |
| Power, workload, TT | | 73.08 mW | 83.14 mW, leakage 1.21 mW |
| SLVT share | at most 35% of cells | 3.72% | 14.4% |
| Synthesized cell area | at most 8,980 um2 for the grade | 8,340.6 um2 (RTL freeze) | 8,510.8 um2, 54.36% start |
| Outline | die at most 29,400 um2 | 121.23 x 242.46 um (29,393 um2), 59.25% final | the same die, 59.82% final |
| Cells | about 50,000 | 57,855 synthesized, 65,731 placed | 59,367 synthesized, 67,784 placed |
| Spare cells | under 2% of cells and area, utilization under 60% | 1.16% of cells, 1.08% of area; 30 used by the fix | 1.02% of cells, 1.00% of area, placed from the first placement |
| Spare reach | every site within 20 um straight and 25 um of wire of each kind | reported, not held, after the fix: 30.5 and 36.4 um | held: 17.25 and 23.33 um |
| Revision | each bit from its own tie cell | 0x04, 8 of 8 | 0x05, 8 of 8 |
| Scan | eight chains | each returns its pattern | 7 chains of 1,385 or 1,386 and one of 87 flops, each returns its pattern |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| Coverage | 90% lines and branches | 98.3% lines, 97.8% branches | 98.3% lines, 97.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; second draw 26 of 30, 20 of 20 | 27 of 30, 19 of 20; second draw 26 of 30, 20 of 20 |
| Faults | each caught | 4 of 4 | 1 of 1 (revision bit 0) |
| Final netlist against the RTL | proved | proved at every output and macro pin | proved at every output and macro pin |

The grade needed no RTL change for timing: its first placement met 833 ps with 42.6 ps to spare (run 18). It
keeps release 1.3's pins from a table, and its grid adds M8 straps and a denser grid over the alpha SRAMs, with
every M8 and M9 strap and feed point of release 1.3 kept (run 20). The frame counter that never rests, a mutant
that is free at the ports, reads an idle ratio of 11.71% on the grade against the design's 10.37%.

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
| 2.0 | 5f25613 | the 1.2 GHz grade from RTL, commit 043b307 | 20 (whole run, --record), 21 (clean clone, --release) | 833 ps, ID revision 05, same die and pins as 1.3 |

Each release is named by its commit. doc/release_notes.rst gives the change, layout, figures and known limits of
each release, and doc/integration.rst what a chip takes from it.

## Open

Releases 1.3 and 2.0 are signed off and the pending list is empty. Still open:

- The kit has no SRAM layouts, no slow or fast SRAM views, no antenna rules and no device-level LVS deck.
- Four first-draw mutants survive that no test can tell from the design, and a fifth is neither caught nor proved.
- `make mutant-proofs` fails on three survivors that the equivalence checker leaves unproved.
- The frame counter that never rests (second draw) is free at the ports; it costs 0.44 mW of idle power on the
  grade (11.71% against 10.37%).
- ALPHA_ORDER does not compare alpha indices, so a descending load over limbs left staged sets no flag.
- Flat timing in a chip has not been run for either grade.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The flow offsets hold at the SRAM inputs by 3 ps, since its extraction reads up to 3.6 ps better than sign-off's.
- `make correlate` misses its 3 ps hold bound on release 1.1 by 0.06 ps: the flow's port budgets take another
  reference clock pin than sign-off's at FF, in the flow that built the released layouts.
- The patch, spare and metal-only stages check their netlists by simulation; only sign-off's proofs judge a layout.
- The spare clusters of release 1.2 between the SRAMs are clocked from leaves up to 148 um away through their
  own buffer; the grade's spares are clocked by its own tree.
- Spare reach is reported, not held, on the release 1.3 layout, whose fix used spares near the register file.
- The grade's VSS bound of 14.6 mV is held by the own grid analysis, which reads 0.2 to 0.3 mV above sign-off.

doc/release_notes.rst, sections Release 2.0, Release 1.3 and Release 1.2, Known limits, gives each of these in
full.

## Use

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation
and equivalence. tools/README.rst names those four with their versions and the steps that each runs.

    make ci          # the test command: lock, design, bench, mutants and coverage of releases 1.3 and 2.0; the
                     # flow through placement of release 1.0's RTL and of the grade; equivalence of both placed
                     # netlists; both early sign-off runs; both floorplan checks
    make signoff     # everything from a clean checkout to the release 1.3 and 2.0 layouts, then each one's whole
                     # sign-off run and own checks (SIGNOFF_CORES=N gives the sign-off command more cores)
    make signoff-2.0 # release 2.0 alone; make signoff-1.2, -1.1 and -base judge releases 1.2, 1.1 and 1.0
    make fast-final  # release 2.0: its sources, their synthesis at 833 ps and the layout under build/fast/
    make fast-checks # the own checks of the grade at 833 ps, and its abstract against release 1.3's
    make fast-handoff   # the views of the release 2.0 layout with a manifest, under build/fast/handoff/
    make fast-handoff-check  # the views read back against the routed block
    make fast-test-checks    # the own checks' bad-input tests on the grade
    make fast-rest-idle      # the grade with the frame counter that never rests, and its idle check
    make base        # release 1.0's layout under build/layout/, checked against run 08's final DEF
    make eco-final   # release 1.1: the patched sources, their synthesis and the ECO layout under build/eco/
    make spare-final # release 1.2: its sources, their synthesis and the spare layout under build/spare/
    make metal-final # release 1.3: its sources, their synthesis and the metal-only layout under build/metal/
    make metal-handoff  # the views of the release 1.3 layout (RUN=NN names the run); spare-, eco- and plain
                     # handoff do the same for 1.2, 1.1 and 1.0, and metal-handoff-check reads them back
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
| signoff/ | locked limits of each grade, the shared settings and modes, and the configuration of each release and stage |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes, release notes |
| runs/ | table of runs, run records, sign-off excerpts, layout pictures |
