# Hornsea-DQC

Hornsea-DQC is the DEEP quotient batch combiner of a STARK prover accelerator. For every row of a trace it
combines up to 128 BabyBear columns with the alpha powers, subtracts S, multiplies by (x - z)^-1 in the quartic
extension F_p[X]/(X^4 - 11) and adds the partial quotient, one row every max(2C, 12) cycles at 1.06 GHz. The
inverses come from Montgomery's batch inversion over batches of 256 rows, with one extension inversion per batch.
It is a flat ASAP7 hard macro, top module `hornsea_dqc`, with eight SRAM macros.

<img src="runs/layout.png" alt="Routed layout: the four 256x128 SRAMs across the top, the point and alpha SRAMs below them, M7 wires" width="160">

The picture is the routed layout of run 04 (macro outlines and M7 wires).

## Targets and results

All figures are from run 04 (runs/04_signoff_2.rst), the layout of commit ca01d59 (RTL freeze), unless the
row says otherwise. SRAM timing and power rest on the kit's typical-only abstract models, so figures that
depend on them are estimates.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable |
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 943 ps | setup slack +123.5 ps |
| Hold, FF, 8 ps uncertainty | met | +10.3 ps |
| Scan shift mode, 100 MHz | met | setup +5.54 ns, hold +10.3 ps |
| Throughput at C = 6 (bench workload) | at most 12.12 cycles a row | 12.000 |
| Stall in one cycle, no exception | met | freeze path +258.9 ps at SS, raw TREADY path +144.4 ps; no exception covers them |
| Random backpressure bit-exact | met | bench `backpressure`, `stall_sweep`, RTL and both netlists |
| Idle power of standard cells | at most 15% of full load | 8.82% (2.48 mW against 28.14 mW, TT) |
| Static IR drop per rail | at most 3% | 2.46% (17.2 mV) |
| SLVT share | at most 35% of cells | 20.17% |
| Outline | 2:1 at 54% start | 121.23 x 242.46 um, 53.76% start, 60.76% final |
| Cells | about 50,000 (ceiling 100,000) | 57,660 synthesized, 71,457 placed |
| Scan | eight chains | 8 chains, each returns its pattern in the shift simulation |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 |

Flat timing across a hierarchy does not apply, since the block is one flat level.

## Status

Closed: the specification, reference model and RTL of all five units; the top-level bench (ten runs, bit-exact
against the model); constraints for the functional and scan-shift modes; synthesis, scan, floorplan, power grid,
placement, clock tree, routing, ECO stage and GDS; the whole sign-off run, which passes; the project's own checks;
RTL freeze at commit ca01d59.

Open:

- The ECO stage exists and runs clean, but no ECO has been needed, so it has only been run with nothing to fix.
- The kit has no SRAM layouts or slow and fast SRAM views, and no antenna rules. The GDS holds the SRAMs as
  abstracts, and the SRAM figures are estimates.
- Four mutants survive that no test can tell from the design (doc/plan.rst, section Verification).

signoff/pending holds one project row: the locked cell count is twice the planned size (see the row).

`make ci` passed all seven steps from a clean clone of commit e9e0b31 in 10.7 minutes. `make signoff` from a
clean clone of commit 5ae0146 repeated run 04 with the same figures and all own checks passing (run 05).

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout and four installed tools for synthesis, place and route, simulation and
equivalence, which tools/README.rst names with their versions and steps.

    make ci          # the test command: lock, design, bench, mutants and coverage; the flow through placement;
                     # equivalence; the early sign-off run; the floorplan check
    make final       # synthesis to GDS and the hand-off views under build/layout/
    make signoff     # everything from a clean checkout, then the whole sign-off run and the own checks
    make bench       # the bench in both simulators

build/ holds every result and is never committed; make rebuilds it from the committed files, and a stage runs
again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| model/, tb/, tests/ | reference model, top-level bench, SRAM and cell models, unit benches, own check benches |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout scripts by stage and their make rules |
| scripts/ | the project's own sign-off checks |
| signoff/ | locked limits, sign-off configuration, pending list |
| tools/ | everything that names the four installed tools |
| doc/ | plan (specification), interface, design review, integration notes |
| runs/ | table of runs, run records, sign-off excerpts, layout picture |
