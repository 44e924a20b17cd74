# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles. The inverses come
from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch. It is a flat
ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros, in one outline and one set of pins: the
1.06 GHz grade (release 1.3, level `hornsea_dqc`, and its power-recovered build, release 1.4, level
`hornsea_dqc_lp`) and the 1.2 GHz grade (release 2.0, level `hornsea_dqc_fast`).

<img src="runs/layout_lp.png" alt="The release 1.4 layout: standard cells in grey with the M7 wiring and straps over them, the eight SRAMs dark" width="300">

The picture is the layout of release 1.4 with its M7 wiring over the cells.

Release 1.4 is not signed off. Its sign-off reads SIGNOFF OPEN (run 26): the power goal of 58.0 mW is missed at
58.53 mW, and the mutant draw catches 25 of 30 against the bar of 26. Both stand in signoff/pending, with
their reasons. Releases 1.3 and 2.0 stay signed off.

## Targets and results

Release 1.4 figures are from run 26 (layout of commit 4ba87ec), release 1.3 figures from runs 16 and 17
(layout of release commit 9dd9c0e), with its power over the steady window from run 22, and release 2.0 figures
from runs 20 and 21 (layout of commit 043b307, rebuilt by release commit 5f25613). The stall, idle-power, spare,
equivalence and VSS-drop figures come from the project's own checks on the same layouts. SRAM timing and power
rest on the kit's typical-only SRAM models, so figures that depend on them are estimates.

| Target | Specification | Release 1.4, 1.06 GHz (run 26) | Release 1.3, 1.06 GHz (runs 16/17) | Release 2.0, 1.2 GHz (runs 20/21) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; power goal and mutant bar pending | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| Frozen against release 1.3's DEF | the grade: die, pins, pin order | ports, pins, pin order and outline unchanged | (against 1.2: every cell and fill kept, 63 nets rerouted) | ports, pins, pin order and outline unchanged |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps / 833 ps | 943 ps, setup +16.7 ps | setup +34.0 ps | setup +22.9 ps |
| Hold, FF, 8 ps uncertainty | met | +5.9 ps, no end under 5 ps | +5.3 ps, no end under 5 ps | +5.6 ps, no end under 5 ps |
| Scan shift mode, 100 MHz | met | setup +5.39 ns | setup +5.52 ns | setup +5.53 ns |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 | 12.000 | 12.000 (about 100 million rows a second) |
| Stall in one cycle, no exception (setup at SS / hold at FF) | met | freeze +71.3 / +20.1 ps, raw TREADY +49.9 / +26.1 ps, SRAM gate enables reached, all 8 | freeze +254.3 / +10.2 ps, raw TREADY +102.2 / +16.8 ps | freeze +207.2 / +15.2 ps, raw TREADY +63.6 / +20.5 ps |
| Port budgets | 425, 380, 470 ps, 4 ns | met | met | met, in ps as for 1.3 |
| Idle power of standard cells, TT | at most 15% of full load | 7.01% (1.79 against 25.49 mW), under the 2.60 mW bound | 10.59% | 10.37% at 833 ps (3.27 against 31.55 mW) |
| Static IR drop per rail, sign-off | 3% / 2.38% (16.7 mV) for the grade | VDD 1.82% (12.7 mV), VSS 1.58% (11.1 mV) | 2.45% (17.1 mV) | VDD 1.89% (13.2 mV), VSS 1.33% (9.31 mV) |
| VSS drop, own grid analysis | 14.6 mV for the grade | 10.93 mV (bound 14.6 mV) | 15.39 mV | 9.49 mV |
| Power, workload, TT |  | over the steady window, below | 73.08 mW | 83.14 mW, leakage 1.21 mW |
| Power over the steady window, TT | at most 58.0 mW for release 1.4 | 58.53 mW, missed | 79.02 mW (run 22) | |
| Standard-cell power over the window, sign-off / own check | at most 24.4 / 24.5 mW for release 1.4 | 25.30 / 25.49 mW, missed | 27.06 / 27.18 mW (run 22) | |
| SLVT share | at most 35% of cells | 5.72% | 3.72% | 14.4% |
| Synthesized cell area | at most 8,980 um2 for the grade | 8,360.0 um2, 53.83% start | 8,340.6 um2 (RTL freeze) | 8,510.8 um2, 54.36% start |
| Outline | die at most 29,400 um2 | the same die, 59.12% final | 121.23 x 242.46 um (29,393 um2), 59.25% final | the same die, 59.82% final |
| Cells | about 50,000 | 58,160 synthesized, 65,899 placed | 57,855 synthesized, 65,731 placed | 59,367 synthesized, 67,784 placed |
| Spare cells | under 2% of cells and area, utilization under 60% | 1.05% of cells, 1.02% of area, placed from the first placement | 1.16% of cells, 1.08% of area; 30 used by the fix | 1.02% of cells, 1.00% of area, placed from the first placement |
| Spare reach | every site within 20 um straight and 25 um of wire of each kind | held: 17.15 and 23.98 um | reported, not held, after the fix: 30.5 and 36.4 um | held: 17.25 and 23.33 um |
| Revision | each bit from its own tie cell | 0x06, 8 of 8 | 0x04, 8 of 8 | 0x05, 8 of 8 |
| Scan | eight chains | 7 chains of 1,359 or 1,360 and one of 87 flops, each returns its pattern | each returns its pattern | 7 chains of 1,385 or 1,386 and one of 87 flops, each returns its pattern |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| Coverage | 90% lines and branches | 98.3% lines, 91.8% branches | 98.3% lines, 97.8% branches | 98.3% lines, 97.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (pending), 18 of 20 | 27 of 30, 19 of 20; second draw 26 of 30, 20 of 20 | 27 of 30, 19 of 20; second draw 26 of 30, 20 of 20 |
| Faults | each caught | 1 of 1 (revision bit 1) | 4 of 4 | 1 of 1 (revision bit 0) |
| Final netlist against the RTL | proved | proved at every output and macro pin | proved at every output and macro pin | proved at every output and macro pin |

Release 1.4 clocks each SRAM only when it is accessed, puts 586 control registers behind clock gates of their
own, keeps two carry-save rows in each multiplier's first stage, places at a density of 0.70 and gives about
42,000 cells with time to spare their RVT twin on the routed layout (runs 23 to 26). The SRAM gates' 18.7 mW is
mostly the kit's SRAM model, an estimate; the cells' 1.76 mW is the saving that a chip can count.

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
| 1.4 | not released | the power-recovered 1.06 GHz build from RTL, commit 4ba87ec | 24 and 25 (failed), 26 (whole run, --record): SIGNOFF OPEN | SRAM and register clock gates, threshold voltage recovery, ID revision 06, same die and pins as 1.3 |

Each release is named by its commit. doc/release_notes.rst gives the change, layout, figures and known limits of
each release, and doc/integration.rst what a chip takes from it.

## Open

Releases 1.3 and 2.0 are signed off. Release 1.4 is not: its sign-off reads SIGNOFF OPEN (run 26), with two rows
in signoff/pending. Still open:

- Release 1.4's power goal: 58.53 mW over the steady window against 58.0 mW, and its cells' targets:
  25.30 mW by sign-off's groups against 24.4 mW and 25.49 mW by the own idle check against 24.5 mW, which
  fails that check. Five levers were kept and four rejected (run 23); at C = 6 the multipliers and the operand
  preparation work in every slot, and what stays is their own clock and switching. Idle, 1.79 mW, meets its
  2.60 mW bound.
- Release 1.4's mutant draw catches 25 of 30 against the bar of 26. Its two survivors beyond release 1.3's change
  no port that the locked bench can see (release notes, section Release 1.4, Known limits), and the enables of
  the new register clock gates can be forced open with no port changing.
- Most of release 1.4's 18.7 mW of SRAM clock-pin saving is the kit's model of a deselected edge, an estimate.
- A clean-clone `make signoff` has not been run for release 1.4; `make release-digests` in the working build
  found all five earlier final DEFs equal to their records.
- The kit has no SRAM layouts, no slow or fast SRAM views, no antenna rules and no device-level LVS deck.
- Four first-draw mutants survive that no test can tell from the design, and a fifth is neither caught nor proved.
- `make mutant-proofs` fails on three survivors that the equivalence checker leaves unproved.
- The frame counter that never rests (second draw) is free at the ports; it costs 0.44 mW of idle power on the
  grade (11.71% against 10.37%).
- ALPHA_ORDER does not compare alpha indices, so a descending load over limbs left staged sets no flag.
- Flat timing in a chip has not been run for any release.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The flow offsets hold at the SRAM inputs by 3 ps, since its extraction reads up to 3.6 ps better than sign-off's.
- `make correlate` misses its 3 ps hold bound on release 1.1 by 0.06 ps: the flow's port budgets take another
  reference clock pin than sign-off's at FF, in the flow that built the released layouts.
- The patch, spare and metal-only stages check their netlists by simulation; only sign-off's proofs judge a layout.
- The spare clusters of release 1.2 between the SRAMs are clocked from leaves up to 148 um away through their
  own buffer; the spares of releases 2.0 and 1.4 are clocked by their own trees.
- Spare reach is reported, not held, on the release 1.3 layout, whose fix used spares near the register file.
- The VSS bounds of 14.6 mV of releases 2.0 and 1.4 are held by the own grid analysis, which reads 0.2 to 0.3 mV
  above sign-off.

doc/release_notes.rst, sections Release 1.4, Release 2.0, Release 1.3 and Release 1.2, Known limits, gives each
of these in full.

## Use

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation
and equivalence. tools/README.rst names those four with their versions and the steps that each runs.

    make ci          # the test command: lock, design, bench, mutants and coverage of releases 1.4 and 2.0, the
                     # flow through placement of each, equivalence of both placed netlists, both early sign-off
                     # runs and both floorplan checks
    make signoff     # everything from a clean checkout: releases 1.0 to 1.3 and 2.0 rebuilt and their final DEFs
                     # compared (make release-digests), then the whole sign-off run and own checks of releases
                     # 1.4 and 2.0 (SIGNOFF_CORES=N gives the sign-off command more cores)
    make signoff-1.4 # release 1.4 alone; make signoff-2.0, -1.3, -1.2, -1.1 and -base judge the others
    make lp-final    # release 1.4: its sources, their synthesis and the layout under build/lp/
    make lp-checks   # the own checks of release 1.4, and its abstract against release 1.3's
    make lp-power-breakdown  # release 1.4's power by class and unit, from its last sign-off run and idle check
    make lp-handoff  # the views of the release 1.4 layout with a manifest (RUN=NN); lp-handoff-check reads them back
    make metal-power-reference  # release 1.3's power and drop over release 1.4's window; metal-power-breakdown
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
    make unit-benches UNIT_ROOT=build/lp/src  # the register path's unit benches of release 1.4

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
