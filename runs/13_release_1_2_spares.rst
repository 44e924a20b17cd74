Run 13: release 1.2, spare cells and the revision on the layout of release 1.1
===============================================================================

``make spare-final`` at commit 30e29dd at four threads: make rebuilt nothing of releases 1.0 and 1.1 (their final
DEFs are those of runs 08 and 10), synthesized the release 1.2 sources, and the spare stage and the final stages
built the spare layout. Then ``signoff run signoff/hornsea_dqc_spare.toml --record`` (39 minutes at four
threads), ``make spare-checks``, ``make spare-leakage``, ``make spare-handoff RUN=13`` and
``make spare-handoff-check``. This is the layout of release 1.2.

The verdict was ``SIGNOFF PASS hornsea_dqc_spare: 30 passed; not applicable: antenna, rebuilt, levels, record``
(13/signoff_console.txt), and ``goals`` passed both goals. The frozen check held the layout to the final DEF of
release 1.1 (ports, pins, pin order, outline, placement, clock tree, and the M8, M9, V7 and V8 shapes), with the
spare cells under its exceptions; it counts 731 cells added, 0 removed, resized or moved, and 528 nets rerouted.
``equiv`` proved the layout against the release 1.2 netlist and ``rtl`` against its RTL with ID 0x44514303. The
record check wrote this run's figures to runs/signoff.csv under ``hornsea_dqc_spare``. The bench of this run had
ten runs; the ``inverse_carry`` run joined the release 1.2 sources after it.

Spare stage
-----------

The stage (13/spare_stage.txt) planned a 6 x 12 grid of 19.85 x 20.02 um, dropped the 23 points on an SRAM or its
halo, and added 4 clusters at SRAM corners: 53 clusters of 13 cells. It placed the revision's 16 tie cells, 8 read
legs and 6-cell select beside the response registers, and checked the whole netlist against the resynthesized one
on 35,840 patterns before anything was routed (0 of 10,649 inputs differ). Legalizing with every base cell locked
moved no base cell. The 106 spare flops joined the chains of their strips, two at a time, and chain 4's strip holds
no cluster.

Three attempts came before this layout:

- The first hung every spare flop on the nearest free leaf of the ungated ``clk`` tree, at most four a leaf.
  Sign-off's ``clocks`` check failed: 14 spare clock pins over 60 ps of slew at TT (99.6 ps at
  ``spare_c47_flop0/CLK``). Only 29 of the 40 ungated leaves that clock flops clock no port register, and the
  channels between the SRAMs hold none, so the flops of the channel clusters hung on up to 167 um of wire. Its
  ``frozen`` check also failed: an except entry for the revision's cells matched no change, since the check counts
  only the new clock sinks, gates and buffers.
- A clock buffer for each far cluster, fed from the buffer of a nearer cluster, put up to five buffers in series,
  and the late clocks needed up to 17 delay cells on one scan link.
- Feeding the buffers from the level above the leaves slowed that level's other leaves, and setup at SS fell to
  -0.9 ps on the stage's own extraction.

In this layout a cluster with a free leaf within 25 um of wire hangs its flops on it (28 clusters), and the other
25 get a BUFx4f of their own, fed from the nearest free leaf, up to 148 um away in the channels. The worst clock
slew at a register is 51.1 ps at TT (``make check-clock-report``), and 79.0 ps at the input of the buffer of
``spare_c47``, which the limit does not cover. Hold on extracted wires needed 48 delay cells, on 31 scan inputs,
in one round; 11 ends stood under the 5 ps margin before the stage and were left where they kept their slack. Sign-off had also refused
the first netlists because a cell and a net had the same name; the stage now stops on that.

Before and after
----------------

Release 1.1 is sign-off run 10, release 1.2 this run (``scripts/eco_report.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - setup, func, SS (ps)
     - 37.89
     - 34.04
     - -3.85
   * - hold, func, FF (ps)
     - 5.79
     - 4.42
     - -1.38
   * - setup, shift, SS (ps)
     - 5,522
     - 5,521
     - -1.30
   * - hold, shift, FF (ps)
     - 5.79
     - 4.42
     - -1.38
   * - IR drop, worst rail (%)
     - 2.44
     - 2.45
     - +0.00
   * - power, workload, TT (mW)
     - 72.74
     - 73.08
     - +0.34
   * - leakage, TT (mW)
     - 1.13
     - 1.13
     - +0.00
   * - leakage, SS (mW, own check)
     - 1.88
     - 1.88
     - +0.01
   * - idle ratio, TT (%, own check)
     - 9.48
     - 10.59
     - +1.11
   * - placed cells
     - 64,939
     - 65,731
     - +792
   * - cell area (um2)
     - 9,695
     - 9,803
     - +107.7
   * - utilization (%)
     - 58.88
     - 59.25
     - +0.38

The setup path that fell is a launch from ``u_inverter.u_expand.select[47]`` on a leaf that took spare loads. The
worst hold is now the scan input of ``u_inverter.u_expand.operand_valid[0]`` (13/timing_hold_FF.txt), on
``clknet_leaf_69_clk``, which now also feeds the clock buffers of ``spare_c12`` and ``spare_c15``.

``scripts/layer_diff.py`` on the two final DEFs (13/layer_diff.txt): signal shapes changed on M1 to M7 and V1 to
V6, on 32 nets (M7) to 526 nets (M2); M8, M9, V7, V8 and every power and ground shape are unchanged. The fill
changed where the new cells went.

Own checks
----------

``make spare-checks`` passed 12 of 12 (13/own_checks.txt):

- Scan shift: 8 chains of 9,783 flops as listed, each returns its pattern after its length.
- Four-state, SLVT share (3.72% of 65,731 cells), utilization (59.25% final), clock report: pass.
- Idle ratio 10.59% (2.88 mW against 27.18 mW at TT), against 9.48% for release 1.1.
- Stall paths (13/stall_paths.txt): freeze +254.3 ps setup at SS and +10.2 ps hold at FF, raw TREADY +102.6 ps
  and +16.8 ps, no exception, in both modes.
- Stall runs: ``backpressure`` and ``stall_sweep`` bit-exact on the synthesized and the routed netlist.
- Equivalence: the final netlist equals the release 1.2 RTL at every output and macro pin.
- Revision: each of the eight legs reads its own tie cell, 0x03, the partner at most 0.56 um away.
- Spare coverage: the worst site is 16.6 um in a straight line (clock gate) and 23.3 um of wire (clock gate) from
  its nearest spare of a kind; 762 spare cells, 1.16% of the placed cells and 1.08% of cell area.
- Frozen except list: the configuration's list equals the one that the stage wrote.

The bad-input tests of the three new checks fail their checks on this layout: a folded bit 1 and a wrong expected
value (tests/revision_check_bad.sh), the cluster nearest the lower-left corner removed (worst site 30.5 um,
tests/spare_coverage_bad.sh), and a dropped and an extra except entry (tests/frozen_except_bad.sh).

``make correlate`` on this layout and run (13/correlation.txt) passes in both modes: the flow reads setup at SS
8.6 ps and hold at FF 1.7 ps worse than sign-off, every one of the 9,783 scan inputs has a shift path at both
corners, and the worst ends agree within 12.1 ps of setup and 1.6 ps of hold.

Views
-----

``make spare-handoff-check`` passed, and the abstract LEF is byte for byte that of release 1.1. Against the views
of release 1.1 every port figure moves by at most 2.2 ps (13/view_compare.tsv).

Not checked
-----------

- The spare layout was built once here; run 15 builds it again from a clean clone.
- Hold at FF is 4.4 ps at one scan input, under the 5 ps that the block keeps for flat timing.
