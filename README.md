# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles at 1.06 GHz. The
inverses come from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch.
It is a flat ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros.

<img src="runs/layout_units.png" alt="Placed cells shaded by unit: row ingress and column combiner on the west side beside the stream pins, the batch inverter under its SRAMs, the quotient stage running to the east pins" width="360">

The picture is the placed layout of run 08, the cells shaded by unit, with the SRAMs and pin groups
(runs/layout.png shows the routed layout).

## Release 1.0

Release 1.0 is tag `v1.0` (commit cf4a2b6). Its figures come from run 08, the layout of commit a84fb09, which
sign-off passed (SIGNOFF PASS, outline goal met). The commits after a84fb09 change none of the layout's inputs.
`make signoff` from a clean clone of the tag rebuilt the same layout byte for byte and gave the same figures, and
`signoff run --release` passed on it with nothing open (run 09). The release notes are doc/release_notes.rst, and
the hand-off is described in doc/integration.rst.

## Targets and results

Sign-off figures are from run 08 (runs/08_signoff_3.rst), the layout of commit a84fb09. The stall, idle-power and
leakage figures are from the project's own checks on the same layout. SRAM timing and power rest on the kit's
typical-only SRAM models, so figures that depend on them are estimates.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps | setup slack +37.9 ps |
| Hold, FF, 8 ps uncertainty | met | +5.3 ps |
| Scan shift mode, 100 MHz | met | setup +5.52 ns, hold +5.3 ps |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 |
| Stall in one cycle, no exception | met | freeze path +244.0 ps setup at SS, +10.2 ps hold at FF; raw TREADY +103.7 ps and +16.8 ps; both modes, no exception covers them |
| Random backpressure bit-exact | met | bench `backpressure` and `stall_sweep` on the RTL, the synthesized and the routed netlist |
| Idle power of standard cells | at most 15% of full load | 9.33% (2.50 mW against 26.79 mW, TT) |
| Static IR drop per rail | at most 3% | 2.44% (17.1 mV) |
| SLVT share | at most 35% of cells | 3.77% |
| Outline | 2:1 at 54% start; die at most 29,400 um2 | 121.23 x 242.46 um (29,393 um2), 53.76% start, 58.81% final |
| Cells | about 50,000 | 57,660 synthesized, 64,809 placed |
| Scan | eight chains | 8 chains, each returns its pattern in the shift simulation |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 |
| Flow against sign-off | within 2% of the period (setup), 3 ps (hold) | 8.0 ps and 0.5 ps (run 08) |

The locked cell ceiling is 100,000, twice the estimate, since synthesis settings alone move the count by about
half. The block stays above the estimate with the three inverter multipliers that the row rate needs (doc/plan.rst,
section Size).

Flat timing across a hierarchy does not apply, since the block is one flat level.

The stall figures are the worst over all endpoints of each group, at SS for setup and FF for hold, in both modes
(`make check-stall-paths`). By kind of endpoint, the freeze reaches 489 register inputs, 8 scan inputs, 123
clock-gate enables and 8 SRAM enables, and the raw TREADY 13 register inputs and 2 clock-gate enables. The idle
ratio uses the bench's `idle` run (2,841.3 to 6,613.3 ns, clocks running, streams empty) against the steady part
of its `workload` run (11,656.9 to 20,347.6 ns) at TT. The clock tree is 1.47 mW of the 2.50 mW at idle and 3.62
mW of the 26.79 mW under load (`make check-idle-ratio`).

## Status

Closed: the specification, reference model and RTL of all five units; the top-level bench (ten runs, bit-exact
against the model); constraints for the functional and scan-shift modes; synthesis, scan, floorplan, power grid,
placement, clock tree, routing, ECO stage and GDS; the whole sign-off run, which passes with the outline goal;
the project's own checks; timing that agrees with sign-off within the plan's bounds; the hand-off views with
their read-back; RTL freeze at commit ca01d59. The pending list is empty.

Open:

- The kit has no SRAM layouts or slow and fast SRAM views, and no antenna rules or device-level LVS deck. The GDS
  holds the SRAMs as empty cells, and the SRAM figures are estimates.
- Four mutants survive that no test can tell from the design (doc/plan.rst, section Verification).
- Flat timing of the block inside a chip has not been run. The block keeps 5 ps of hold at its ends for it.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The stall check counts 8 scan-input endpoints of the freeze in the functional mode and 3 in the shift mode;
  all are timed and met, but the cause of the difference is not found (run 08).
- The router's extraction reads hold at the SRAM inputs up to 3.6 ps better than sign-off's. The flow counts a
  3 ps offset there instead of removing the cause (doc/plan.rst, section Timing closure).

`make ci` passed all seven steps from a clean clone of commit 00bee0d, with an empty HOME, in 13.5 minutes.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation and
equivalence, which tools/README.rst names with their versions and steps.

    make ci          # the test command: lock, design, bench, mutants and coverage; the flow through placement;
                     # equivalence; the early sign-off run; the floorplan check
    make final       # synthesis to GDS and the timing views under build/layout/
    make signoff     # everything from a clean checkout, then the whole sign-off run and the own checks
    make handoff     # the views of build/layout/ with a manifest, under build/handoff/ (RUN=NN names the run)
    make handoff-check  # the views read back against the routed block
    make correlate   # the flow's timing against the last sign-off run, endpoint by endpoint
    make bench       # the bench in both simulators

build/ holds every result and is never committed; make rebuilds it from the committed files, and a stage runs
again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| model/, tb/, tests/ | reference model, top-level bench, SRAM and cell models, unit benches, bad-input tests of the own checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage, the hand-off, and their make rules |
| scripts/ | the project's own sign-off checks and run-record scripts |
| signoff/ | locked limits and sign-off configuration |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes, release notes |
| runs/ | table of runs, run records, sign-off excerpts, layout pictures |
