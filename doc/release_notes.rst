Release notes
=============

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Layout
     - Sign-off run
   * - 1.0
     - cf4a2b6
     - commit a84fb09
     - 08, and 09 from a clean clone with ``--release``
   * - 1.1
     - 8ea6ff6
     - ECO on the layout of 1.0, built by commit c77d6a3
     - 10, and 11 from a clean clone with ``--release``
   * - 1.2
     - f4d88c2
     - spare stage on the layout of 1.1, built by commit f4d88c2
     - 13, and 15 from a clean clone with ``--release``
   * - 1.3
     - 9dd9c0e
     - metal-only stage on the layout of 1.2, built by commit 9dd9c0e
     - 16, and 17 from a clean clone with ``--release``
   * - 2.0
     - 5f25613
     - the 1.2 GHz grade from RTL, built by commit 043b307
     - 20, and 21 from a clean clone with ``--release``
   * - 1.4
     - not released: SIGNOFF OPEN
     - the power-recovered 1.06 GHz build from RTL, built by commit 4ba87ec
     - 24 and 25 (failed), 26 (whole run, ``--record``)

Each release is named by its commit. Release 1.0 was tagged ``v1.0`` only where it was made, and the landed
history has no tag. Releases 1.0, 1.1 and 1.2 stay buildable from their commits and from any later one
(``make spare-final`` rebuilds release 1.2, whose final DEF is run 15's, fd9dd5af90f6...). The RTL of release
1.0 is unchanged. Its constraints and flow scripts have since gained the grade's settings (the core period as a
value, the pin table, the spare clusters at placement and the reinforced grid), each off unless the grade's build
sets it, and ``make base`` still rebuilds release 1.0's layout and checks that the final DEF is run 08's
(SHA-256 4cd6181c8fac...). ``make eco-final`` rebuilds release 1.1's, whose final DEF is run 10's
(063dc197de53...), and ``make metal-final`` release 1.3's (98bf77f99267...).

Release 1.4
-----------

Release 1.4 is the power-recovered build of the 1.06 GHz grade, ``hornsea_dqc_lp``: the release 1.3 function
built again from RTL at 943 ps as a full mask set, in release 1.3's die and with its signal pins, pin order,
power pins, power grid and feed points, so that it takes release 1.3's place on new chips. The design is in
doc/plan.rst, section Release 1.4: power recovery on the 1.06 GHz grade, and the runs in
runs/22_release_1_3_power.rst, runs/23_power_levers.rst, runs/24_lp_first_signoff.rst,
runs/25_lp_signoff_slew.rst and runs/26_lp_signoff.rst. It is not signed off: sign-off reads SIGNOFF OPEN,
with the power goal and the mutant score in signoff/pending.

Change
~~~~~~

- Each SRAM macro is clocked through its own clock gate, opened by the macro's access enable, the freeze
  included.
- 586 control registers that synthesis had left on the ungated clock sit behind 30 clock gates of their own.
- The multipliers' first stage register keeps two carry-save rows, not three.
- About 42,000 cells take a twin of lower threshold voltage where their paths have time (RVT, from LVT and SLVT),
  on the routed layout, and the cells are placed at a target density of 0.70.
- ID reads 0x44514306 (revision 06). The function is release 1.3's otherwise, bit for bit, judged by the locked
  bench.

The sources are release 1.3's with eco/lp_id.patch, eco/lp_power.patch, eco/lp_gating.patch and
eco/lp_multiplier.patch applied after the four released patches.

Power
~~~~~

Over the workload's steady window (quotients 512 to 1280 at C = 6), at TT and 943 ps, by sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22)
     - Release 1.4 (run 26)
   * - ``power_mw``, with the SRAM analysis power
     - 79.02 mW
     - 58.53 mW (goal 58.0 mW, missed)
   * - the same without the SRAM clock-pin term
     - 56.15 mW
     - 54.37 mW
   * - SRAM clock pins, the kit's model (an estimate)
     - 22.87 mW
     - 4.16 mW
   * - standard cells, sign-off's groups
     - 27.06 mW
     - 25.30 mW (target 24.4 mW, missed)
   * - standard cells under load, own check
     - 27.18 mW
     - 25.49 mW (bound 24.5 mW, missed)
   * - standard cells idle, own check
     - 2.88 mW (10.59%)
     - 1.79 mW (7.01%, bound 2.60 mW)

Most of the SRAM gates' saving is an estimate of the kit's SRAM model, which charges a deselected edge as fully
as an access, while the 28 mW of analysis power already stands for the arrays' access power. A compiled SRAM
charges far less for a deselected edge. The standard cells' saving, 1.76 mW by sign-off's groups, is the
figure that a chip's power plan can count.

Layout
~~~~~~

- Release 1.3's pins from flow/pins_release_1_3.txt, its power grid, M8 and M9 straps and feed points as they
  stand, and spares and the revision's read legs from the first placement, as in release 2.0.
- Each SRAM gate sits at its macro's clock pin with a BUFx6f after it, fed from a tree net ahead of the
  registers' mean by the gate's delay, so that the macro is clocked 10 ps before that mean.
- Placement at a target density of 0.70.
- The ECO stage's power recovery on the routed layout: 41,704 of the 65,899 cells are RVT, 20,428 LVT and 3,767 SLVT. The slower twins share outline and pins, so no
  wire changed. Swapped drivers of pins within 10% of the slew limit took their first cell back.

Sign-off holds the layout to release 1.3's final DEF with ``[frozen]`` keep ports, pins, pin order and outline,
and the own abstract comparison finds the footprint and all 468 signal pins of the LEF equal to release 1.3's,
with the same 33 shapes on each power pin.

Targets and results
~~~~~~~~~~~~~~~~~~~

From run 26 (layout of commit 4ba87ec). The stall, idle-power, drop-on-VSS, spare and equivalence figures are
from the project's own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.4 (run 26)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 checks passed, the power goal and the mutant bar pending
   * - Power over the steady window, TT
     - at most 58.0 mW
     - 58.53 mW, missed (release 1.3: 79.02 mW)
   * - Standard cells, sign-off's groups / own check, under load
     - at most 24.4 / 24.5 mW
     - 25.30 / 25.49 mW, missed (release 1.3: 27.06 / 27.18 mW)
   * - Standard cells idle, own check
     - at most 2.60 mW and 15% of load
     - 1.79 mW, 7.01%
   * - Core clock, setup at SS
     - 943 ps
     - +16.7 ps
   * - Hold at FF, both modes
     - met, no end under 5 ps
     - +5.9 ps
   * - Scan shift, setup at SS
     - met
     - +5.39 ns
   * - Stall: freeze, setup at SS / hold at FF
     - one cycle, no exception
     - +71.3 / +20.1 ps, and the freeze reaches all eight SRAM gate enables
   * - Stall: raw TREADY, setup at SS / hold at FF
     - 470 ps budget
     - +49.9 / +26.1 ps
   * - Throughput at C = 6
     - at most 12.12 cycles a row
     - 12.000
   * - Static drop, VDD / VSS (sign-off)
     - at most 3%, within the block's share
     - 1.82% (12.7 mV) / 1.58% (11.1 mV)
   * - Static drop, own grid analysis, VDD / VSS
     - 16.7 / 14.6 mV
     - 12.43 / 10.93 mV
   * - SLVT share
     - at most 35%
     - 5.72%
   * - Cells, synthesized / placed
     -
     - 58,160 / 65,899
   * - Final utilization
     - under 60%
     - 59.12%
   * - Spares
     - under 2% of cells and area, every site within 20 um straight and 25 um of wire
     - 1.05% / 1.02%, 17.15 and 23.98 um
   * - Revision
     - each bit from its own tie cell
     - 0x06, 8 of 8
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 25 of 30, 18 of 20 (the first figure pending)
   * - Coverage
     - 90% lines and branches
     - 98.3% lines, 91.8% branches
   * - Faults
     - each caught
     - 1 of 1 (revision bit 1)
   * - Final netlist against the RTL
     - proved
     - proved at every output and macro pin
   * - Views read back against the routed block
     - every port within the comparison's bounds
     - 0 of 3 comparisons failed

Known limits
~~~~~~~~~~~~

Those of release 1.3 stand. Also:

- The power goal and the cells' targets are missed (doc/plan.rst, section Results and what limits them). Both
  stay in signoff/pending and the own idle check's load bound fails, so release 1.4 is not signed off.
- The mutant draw on the release 1.4 sources catches 25 of 30. The two survivors beyond release 1.3's change no
  port that the locked bench can see: ``presum_valid[1]`` stuck at 1, which only changes which cycles multiplier
  1's operand registers load, and bit 15 of the cleared row count stuck at 0, which takes a pass of 32,768 rows.
  The clock-gate enables of eco/lp_gating.patch can also be forced to 1 with no port changing, since each
  register keeps its own next-state logic; only power shows them.
- Most of the SRAM gates' 18.7 mW is the kit's model of a deselected edge, an estimate that a compiled SRAM would
  mostly not show.
- A clean-clone ``make signoff`` has not been run for release 1.4. ``make release-digests`` rebuilt releases 1.0
  to 1.3 and 2.0 in the working build with the final flow, and all five final DEFs equal their records
  (runs/26/final_defs.txt).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block, ``hornsea_dqc_fast``: the release 1.3 function built again from
RTL at 833 ps as a full mask set, in release 1.3's die and with its signal pins, pin order and power pins. It
takes the place of the 1.06 GHz block on the chip, which stays at release 1.3. The design is in doc/plan.rst,
section Release 2.0: a 1.2 GHz grade, and the runs in runs/18_grade_first_placement.rst,
runs/19_grade_first_signoff.rst, runs/20_grade_signoff.rst and runs/21_release_2_0.rst.

Change
~~~~~~

- ``clk`` at 833 ps (1.20 GHz) at SS, 0.63 V, 100 C with 5% OCV, hold at FF. ``pclk``, scan shift and every port
  budget in picoseconds are unchanged.
- ID reads 0x44514305 (revision 05). The function is release 1.3's otherwise, bit for bit.
- The throughput stays at 12 cycles a row at C = 6, about 100 million rows a second.

The sources are release 1.3's with eco/fast_grade.patch applied after the four released patches. It sets the
design's clock to 0.833 ns and moves bit 0 of the revision to its tie-high cell, and changes nothing else, so the
bench that judged release 1.3 judges the grade. No RTL change for timing was needed: the first placement met
833 ps with 42.6 ps to spare (run 18). The constraints are the base grade's, with the core period as a value,
and the APB crossing and reset bounds follow it.

Layout
~~~~~~

- Pins from a table written from release 1.3's final DEF (flow/pins_release_1_3.txt), since the placement-driven
  pin placement of a new netlist moves them.
- The power grid of release 1.3 with a 0.8 um M8 strap of each rail between every M8 pair, one more M7 pair over
  the alpha SRAMs, and M5 stripes at half the pitch over the alpha pair. No M9 strap is added, and every strap and
  feed point of release 1.3 stays.
- Spare clusters and the revision's tie cells and read legs from the first placement: 53 clusters of 13 cells,
  with the clusters of the corridor above the point pair moved 6 um clear of it after they overflowed its global
  route by one track (run 19).
- SLVT on the critical cones from the flow's repairs, 14.4% of the cells.

Sign-off holds the layout to release 1.3's final DEF with ``[frozen]`` keep ports, pins, pin order and outline,
and the own abstract comparison finds the footprint and all 468 signal pins of the LEF equal to release 1.3's,
with the same 33 shapes on each power pin.

Targets and results
~~~~~~~~~~~~~~~~~~~

From runs 20 and 21. The stall, idle-power, drop-on-VSS, spare and equivalence figures are from the project's own
checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3 (runs 16 and 17)
     - Release 2.0 (runs 20 and 21)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, frozen against release 1.3's pins and outline, fault 1 of 1
   * - Core clock, setup at SS
     - 943 ps / 833 ps
     - +34.0 ps
     - +22.9 ps
   * - Hold at FF, both modes
     - met
     - +5.3 ps
     - +5.6 ps, no end under 5 ps
   * - Scan shift, setup at SS
     - met
     - +5.52 ns
     - +5.53 ns
   * - Stall: freeze, setup at SS / hold at FF
     - one cycle, no exception
     - +254.3 / +10.2 ps
     - +207.2 / +15.2 ps
   * - Stall: raw TREADY, setup at SS / hold at FF
     - 470 ps budget
     - +102.2 / +16.8 ps
     - +63.6 / +20.5 ps
   * - Throughput at C = 6
     - at most 12.12 cycles a row
     - 12.000
     - 12.000
   * - Static drop, VDD / VSS (sign-off)
     - 2.38% (16.7 mV) per rail for the grade
     - 17.1 / 15.2 mV
     - 13.2 / 9.31 mV
   * - Static drop, VSS (own grid analysis)
     - 2.09% (14.6 mV) for the grade
     - 15.39 mV
     - 9.49 mV (VDD 13.36 mV)
   * - Idle ratio, TT
     - at most 15%
     - 10.59%
     - 10.37% at 833 ps
   * - Power, workload, TT
     -
     - 73.08 mW
     - 83.14 mW, leakage 1.21 mW
   * - SLVT share
     - at most 35%
     - 3.72%
     - 14.4%
   * - Synthesized cell area
     - at most 8,980 um2 for the grade
     - 8,340.6 um2 (RTL freeze)
     - 8,510.8 um2, 54.36% starting utilization
   * - Cells, synthesized / placed
     -
     - 57,855 / 65,731
     - 59,367 / 67,784
   * - Final utilization
     - under 60%
     - 59.25%
     - 59.82%
   * - Spares
     - under 2% of cells and area, every site within 20 um straight and 25 um of wire
     - 1.16% / 1.08%, 16.6 and 23.3 um
     - 1.02% / 1.00%, 17.3 and 23.3 um
   * - Revision
     - each bit from its own tie cell
     - 0x04, 8 of 8
     - 0x05, 8 of 8
   * - Mutants, sign-off draw / second draw
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 19 of 20 / 26 of 30, 20 of 20
     - 27 of 30, 19 of 20 / 26 of 30, 20 of 20, the same four survivors as release 1.3's second draw
   * - Final netlist against the RTL
     - proved
     - proved
     - proved at every output and macro pin
   * - Views read back against the routed block
     - every port within the comparison's bounds
     - passed
     - passed, ``make fast-handoff-check`` (runs/20/handoff_check.txt)

The idle check ran once more on a build of the grade with the mutant of the frame counter that never rests
(tests/cases/mutants/frame_counter_rest.patch, ``make fast-rest-idle``): 11.71% against the design's 10.37%.
Its cells draw 3.71 mW idle against 3.27 mW, with the load the same within 1%. The mutant stays free at the
ports and within the idle limit, and the figure is now on record.

Known limits
~~~~~~~~~~~~

Those of release 1.3 stand, except the unmeasured idle power of the frame-counter mutant. Also:

- The grade's pins come from a table written from release 1.3's final DEF. If release 1.3's pins ever changed,
  the table would have to be written again (``make fast-pin-table``), and sign-off's frozen check would fail
  until it was.
- The own drop check reads 0.2 to 0.3 mV above sign-off on both grids. The VSS bound of 14.6 mV rests on it.
- SRAM timing and power rest on the kit's typical-only SRAM models, so every figure that depends on them is an
  estimate, as in every release.
- Flat timing in a chip has not been run for the grade either.

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional fix, made by wiring alone on the routed layout of release 1.2.
Every cell, fill cell and power shape of release 1.2 stays, and so do the M8, M9, V7 and V8 shapes. Its pins,
outline, abstract, power grid and port budgets are those of release 1.2. The design is in doc/plan.rst, section
Release 1.3: a metal-only functional fix, and the runs in runs/16_release_1_3_metal.rst and
runs/17_release_1_3.rst.

Change
~~~~~~

- ERROR bit 6 ALPHA_ORDER (RW1C) flags an alpha load that writes limb 1 (limb 3) with no limb 0 (limb 2) staged
  since the last limb 1 (limb 3) or ``rst_n`` (doc/interface.rst, Register map). The word is still stored, and a
  pass still runs.
- ID reads 0x44514304 (revision 04).
- The specification now states when ``s_axis_pq_tready`` is 1, and the bench holds every cycle to it.
- No other port, register or stream timing changes.

The RTL, model and bench change is eco/alpha_order.patch, applied after the three patches of release 1.2. It
adds the ``alpha_order`` bench run, and three fault patches each fail it: the flag ignoring the limb 2 and 3
pair, a write of 1 not clearing it, and the storing write not clearing the staging bit. The 0x04 trial of release
1.2 (run 14) was retired, so revision 04 belongs to release 1.3 alone.

Layout
~~~~~~

The metal-only stage (flow/metal.tcl) applies the 64 edits of eco/alpha_order.edits and routes the 61 nets that
they touch. It builds the flag from 23 spare gates and three spare flops in clusters c30, c33, c50 and c26, joins
the read leg on the A1 side of ``u_regfile.u_revision.leg6``, moves three revision legs to the other tie cell of
their pairs, and routes the scan links of the three hold ends of release 1.2 through spare buffers or inverter
pairs. Sign-off counts 0 cells added, removed, resized or moved, and 63 nets rerouted. Signal shapes changed on
M1 to M7 and V1 to V6 only, and every placement and every M8, M9, V7 and V8 shape of the GDS is equal to release
1.2's (runs/16/layer_diff.txt). Two builds, the main one and a clean clone, gave the same final DEF (SHA-256
98bf77f99267...).

Views
~~~~~

The abstract LEF is byte for byte release 1.2's. ``make metal-handoff-check`` passes, and against the views of
release 1.2 the largest port changes are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port group
     - Figure
     - Release 1.2 (ps)
     - Release 1.3 (ps)
   * - FF
     - ``pwdata``
     - setup
     - 5,982.78
     - 5,982.96
   * - SS
     - ``s_axis_row_tvalid``
     - setup
     - 384.39
     - 384.56
   * - SS
     - ``m_axis_q_tvalid``
     - clock to output
     - 473.17
     - 473.23
   * - SS
     - ``prdata``
     - clock to output (min)
     - 343.08
     - 343.14

Every other figure moves by less than 0.1 ps (runs/16/view_compare.tsv).

Targets and results
~~~~~~~~~~~~~~~~~~~

From runs 16 and 17. The stall, idle-power, spare and equivalence figures are from the project's own checks on
the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 (runs 13 and 15)
     - Release 1.3 (runs 16 and 17)
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, frozen with ``base_layers``, equiv, rtl and faults (4 of 4) among them
   * - Frozen against the release before
     - 792 added, 0 removed, resized or moved
     - 0 added, removed, resized or moved, 63 nets rerouted
   * - Setup at SS / hold at FF
     - +34.0 / +4.4 ps
     - +34.0 / +5.3 ps, no end under 5 ps in either mode
   * - New paths (setup at SS / hold at FF)
     - none
     - +135.6 / +39.3 ps at the worst
   * - Scan shift mode
     - setup +5.52 ns
     - setup +5.52 ns
   * - Stall: freeze, raw TREADY (setup / hold)
     - +254.3 / +10.2 ps, +102.6 / +16.8 ps
     - +254.3 / +10.2 ps, +102.2 / +16.8 ps
   * - Idle ratio, TT
     - 10.59%
     - 10.59%
   * - IR drop
     - 2.45% (17.1 mV)
     - 2.45% (17.1 mV)
   * - Power, workload, TT
     - 73.08 mW, leakage 1.13 mW (1.88 mW at SS)
     - 73.08 mW, leakage 1.13 mW (1.88 mW at SS)
   * - Cells
     - 57,689 synthesized, 65,731 placed
     - 57,855 synthesized, 65,731 placed
   * - Spare reach (worst site)
     - 16.6 um straight, 23.3 um of wire, held
     - 30.5 um straight, 36.4 um of wire over the free spares, reported and not held
   * - Revision
     - 0x03, 8 of 8 bits from their own tie cells
     - 0x04, 8 of 8 bits from their own tie cells
   * - Mutants, sign-off draw / second draw
     - 27 of 30 and 18 of 20 / 25 of 30 and 20 of 20
     - 27 of 30 and 19 of 20 / 26 of 30 and 20 of 20
   * - Coverage, lines / branches
     - 98.2% / 97.8%
     - 98.3% / 97.8%

The spare coverage bound of 20 um and 25 um belongs to the base revision. On the release 1.3 layout the check
reports the worst site and the sites outside the bound over the spares left free, and holds only the spare share
(runs/16/spare_coverage.txt). Near the register file, where the fix took three or four of each, the NAND2, NOR2
and OAI22 kinds are now up to 36.4 um of wire away.

Known limits
~~~~~~~~~~~~

Those of release 1.2 stand, except the hold end under 5 ps and the second draw under its bar. Also:

- ALPHA_ORDER does not compare the alpha index of the staged limb with that of the storing write. A load in
  descending address order after limbs were left staged by an earlier load stores stale limbs in every word and
  never sets the flag (doc/interface.rst).
- A set and a clear of ALPHA_ORDER in one cycle cannot occur, since both come from APB writes, so the rule that
  the set wins is untested for this flag.
- The frame counter that never rests (second draw) is free at the ports. Its idle power is not measured, since the
  idle ratio is computed on the design's layout only (doc/plan.rst, section Verification).
- The bench's TREADY rule leaves open the cycle in which a pass opens and the cycles of hidden adds.
- ``make correlate`` still misses its 3 ps hold bound on release 1.1 by 0.06 ps, since the flow's port budgets
  take another reference clock pin than sign-off's at FF. The cause is in the flow that built the released
  layouts, so it is kept, not changed.
- The metal-only stage finds its base nets by simulation and checks its netlist the same way before routing;
  sign-off's proofs judge the layout.

Release 1.2
-----------

Release 1.2 is release 1.1 with spare cells and a revision byte that wiring sets. Its function is that of release
1.1 except the ID. Its pins, outline, abstract, power grid and port budgets are those of release 1.1, and every
cell of release 1.1 stands where it stood. It makes the next fixes metal-only. The design is in doc/plan.rst,
section Release 1.2 spare cells and revision, and the runs in runs/13_release_1_2_spares.rst,
runs/14_metal_only_trial.rst and runs/15_release_1_2.rst.

Change
~~~~~~

- ID reads 0x44514303. Bits 7:0 are the revision, and each of its bits is read from one of a pair of tie cells, so
  that a metal-only revision changes it (doc/interface.rst, Register map).
- No port, other register or stream timing changes.
- The bench gains the ``inverse_carry`` run, which reaches a mutant of the inverse multiplier that no other run
  did.

The RTL change is the wrapper rtl/dqc_revision.sv and its use in the register file, in eco/revision.patch, which
make applies after eco/stall_cycles.patch and eco/bench_inverse_carry.patch to a copy of the sources. A fault patch
that wires revision bit 2 to the wrong tie fails the bench.

Spares
~~~~~~

The spare stage (flow/spare.tcl) reads the final database of release 1.1, which make rebuilds from the committed
files, and adds with every base cell locked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spare clusters
     - 53, on a grid of 19.85 x 20.02 um over the rows, 4 of them at SRAM corners
   * - a cluster
     - 2 SDFHx1, ICGx2, NAND2, NOR2, AOI22, OAI22, XOR2, 2 INV, BUF, TIELO, TIEHI (13 cells, LVT)
   * - spare cells
     - 762 with their ties, 25 clock buffers and 48 delay cells: 1.16% of the placed cells and 1.08% of cell
       area; 59.25% final utilization
   * - worst site to each kind of spare
     - 16.6 um in a straight line, 23.3 um of wire (bounds 20 and 25)
   * - spare flop clocks
     - 56 flops on ungated ``clk`` leaves that clock no port register, and 50 behind 25 cluster clock buffers fed
       from such leaves; 23 leaves in all, at most four new loads each
   * - scan
     - both flops of a cluster in the chain of its strip; chains of 1,378, 1,391, 1,404, 1,383, 1,366, 1,391 and
       1,383 flops in ``clk`` and 87 in ``pclk``
   * - hold repair
     - 48 delay cells on scan links, in one round
   * - revision
     - 16 tie cells, 8 AO22 read legs and a 6-cell select beside the response registers
   * - nets rerouted (sign-off's frozen check)
     - 528
   * - layers with changed shapes
     - M1 to M7 and V1 to V6 (signal wiring only)
   * - layers unchanged
     - M8, M9, V7, V8, and every power and ground shape on every layer
   * - base cells moved, resized or removed
     - 0

The spare flops are live members of the scan design. They hang on ungated ``clk`` leaves that clock no port
register, and the 25 clusters that no free leaf reaches within 25 um get a clock buffer of their own. Their data
input is tied, and they are stitched into the chain of their strip with their scan enable on the scan-enable tree.
The 48 delay cells sit on shift links whose hold fell under the 5 ps margin. Each revision bit has a TIEHI and a
TIELO beside the register file, and its read leg is rebuilt from its own tie net. A metal-only revision moves a leg
to the other tie of its pair.

runs/13/spares.png draws the spare cells and revision cells that release 1.2 added to the layout of release 1.1
(run 13): two spare flops and eleven other spare cells at each of 53 points of a grid over the rows, the channels
between the SRAMs included, and the revision's tie cells beside the register file.

Release 1.1 is sign-off run 10, release 1.2 run 13 (``scripts/eco_report.py``). Leakage at SS is the project's
own figure (``make spare-leakage``): 1.88 mW in both releases, 1.03 mW of it the SRAMs' typical view. The idle
ratio (``make check-idle-ratio``) is 10.59% against 9.48%, since the spare flops and their clock buffers are
clocked in every cycle.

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
   * - IR drop, worst rail (mV)
     - 17.10
     - 17.13
     - +0.03
   * - power, workload (mW)
     - 72.74
     - 73.08
     - +0.34
   * - leakage, TT (mW)
     - 1.13
     - 1.13
     - +0.00
   * - placed cells
     - 64,939
     - 65,731
     - +792
   * - cell area (um2)
     - 9,695
     - 9,803
     - +107.72
   * - utilization (%)
     - 58.88
     - 59.25
     - +0.38
   * - wire length (um)
     - 429,739
     - 432,644
     - +2,905
   * - vias
     - 640,494
     - 644,955
     - +4,461
   * - registers
     - 9,685
     - 9,685
     - +0
   * - cycles a row
     - 12
     - 12
     - +0
   * - die area (um2)
     - 29,393
     - 29,393
     - +0

Frozen check of run 13: cells_added 731, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 528; verdict PASS.
The released layout (commit f4d88c2, run 15) gives each tie cell a net, which the frozen check then counts: 792
cells added, 0 removed, resized or moved, 528 nets rerouted, and the same timing, drop and power as run 13. These
are 61 tie-cell nets with no load and no wire, so the routing is that of run 13.

Metal-only trial
~~~~~~~~~~~~~~~~

The metal-only stage (flow/metal.tcl) takes the net edits of eco/revision_04.edits, three reconnected read legs,
and routes only the three nets that they touch. Sign-off holds the result to the release 1.2 DEF with
``base_layers`` and proves it against the RTL with ID 0x44514304 (run 14), with no cell added, removed, resized
or moved. The trial is recorded and not released, and the next fix uses the same stage. At the release commit,
``make trial-signoff`` builds it under build/rev04/ and runs its sign-off and the revision check. Release 1.3
retired the trial's edit list, patch and configuration and took revision 04, so no later commit builds it.

Views
~~~~~

The abstract LEF is byte for byte that of releases 1.0 and 1.1, so its pins and obstructions are unchanged.
``make spare-handoff-check`` passes (the abstract against the routed pins, and each view no better than the block),
and against the views of release 1.1 (run 10) every port figure moves by at most 2.2 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port group
     - Figure
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - FF
     - ``pwdata``
     - setup
     - 5,984.9
     - 5,982.8
   * - SS
     - ``prdata``
     - clock to output
     - 447.4
     - 447.9
   * - SS
     - ``s_axis_pq_tvalid``
     - setup
     - 268.8
     - 268.3
   * - SS
     - ``m_axis_q_tvalid``
     - clock to output
     - 472.8
     - 473.2
   * - SS
     - ``s_axis_row_tready``
     - clock to output
     - 426.1
     - 426.5

The whole table is runs/13/view_compare.tsv.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.2 figures are from runs 13 and 15. Run 15 is ``make signoff`` from a clean clone of the release
commit f4d88c2, whose layout differs from run 13's only in 61 tie-cell nets with no load, and it gave the same
figures. The release 1.1 figures are from run 10. The stall, idle-power, spare and equivalence figures are from
the project's own checks on the same layouts. SRAM timing and power rest on the kit's typical-only SRAM models, so
figures that depend on them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2 (runs 13 and 15)
     - Release 1.1 (run 10)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, frozen, equiv, rtl and faults among them
     - SIGNOFF PASS, 30 checks
   * - Frozen against the release before
     - ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8
     - passes against release 1.1; 792 cells added, 0 removed, 0 resized, 0 moved, 528 nets rerouted (run 15)
     - passes against release 1.0; 306 added, 176 removed
   * - Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps
     - 943 ps
     - setup slack +34.0 ps
     - +37.9 ps
   * - Hold, FF, 8 ps uncertainty
     - met
     - +4.4 ps
     - +5.8 ps
   * - Scan shift mode, 100 MHz
     - met
     - setup +5.52 ns, hold +4.4 ps
     - +5.52 ns, +5.8 ps
   * - Throughput at C = 6 (bench workload)
     - at most 12.12 cycles a row
     - 12.000
     - 12.000
   * - Stall in one cycle, no exception
     - met
     - freeze +254.3 ps setup at SS, +10.2 ps hold at FF; raw TREADY +102.6 ps and +16.8 ps
     - +244.0 / +10.2 ps; +102.9 / +16.4 ps
   * - Idle power of standard cells
     - at most 15% of full load
     - 10.59% (2.88 mW against 27.18 mW, TT)
     - 9.48% (2.54 mW against 26.84 mW)
   * - Static IR drop per rail
     - at most 3%
     - 2.45% (17.1 mV)
     - 2.44% (17.1 mV)
   * - Power, workload, TT
     -
     - 73.08 mW; leakage 1.13 mW at TT, 1.88 mW at SS (SRAMs 1.03 mW of each, typical view)
     - 72.74 mW; 1.13 and 1.88 mW
   * - SLVT share
     - at most 35% of cells
     - 3.72%
     - 3.77%
   * - Outline
     - 2:1 at 54% start; die at most 29,400 um2
     - 121.23 x 242.46 um (29,393 um2), 59.25% final
     - same, 58.88% final
   * - Cells
     - about 50,000
     - 57,689 synthesized, 65,731 placed
     - 58,046 and 64,939
   * - Spare cells
     - under 2% of cells and area, utilization under 60%
     - 53 clusters: 762 cells with their ties, 25 clock buffers and 48 delay cells, 1.16% of 65,731 placed cells
       and 1.08% of 9,803 um2; 59.25% final utilization
     - none
   * - Spare reach
     - every site within 20 um straight and 25 um of wire of each kind
     - 16.6 um and 23.3 um at the worst site
     -
   * - Revision
     - each bit from its own tie cell
     - 8 of 8, partner at most 0.56 um away; 0x04 reached by wiring alone (run 14)
     - folded into the read logic
   * - Scan
     - eight chains
     - 8 chains of 1,366 to 1,404 and 87 flops, each returns its pattern
     - 1,366 to 1,390 and 87
   * - DRC, LVS, routing
     - clean
     - 0 router markers, DRC and LVS pass
     - same
   * - Coverage
     - 90% lines and branches
     - 98.2% lines, 97.8% branches
     - 98.2% and 97.8%
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Faults of the changed logic
     - each caught
     - 1 of 1 revision fault patch fails the bench
     - 9 of 9
   * - Final netlist against the RTL
     - proved
     - equivalence checker, every output and macro pin (``make check-equivalence``)
     - proved

The locked cell ceiling is 100,000, twice the estimate, since synthesis settings alone move the count by about
half. The block stays above the estimate with the three inverter multipliers that the row rate needs
(doc/plan.rst, section Size). Flat timing across a hierarchy does not apply, since the block is one flat level.

Required results
~~~~~~~~~~~~~~~~

- Stall: the freeze closes at +254.3 ps of setup at SS and +10.2 ps of hold at FF, and the raw TREADY at
  +102.6 ps and +16.8 ps, in both modes with no exception. These are the worst over all endpoints of each group,
  at SS for setup and FF for hold (``make check-stall-paths``). By kind of endpoint, the freeze reaches 513
  register inputs in releases 1.1 and 1.2 (489 in release 1.0, the 24 new ones being the stall count's), 8 scan
  inputs, 123 clock-gate enables and 8 SRAM enables, and the raw TREADY 13 register inputs and 2 clock-gate
  enables. The check now counts 8 scan inputs in both modes. In shift mode it had lost the five scan links behind
  clock gates, whose test enable the timer reads as stopping the clock (doc/design_review.rst, E1).
- Idle power: 10.59% of full load (2.88 mW against 27.18 mW at TT), against 9.48% in release 1.1 and the limit of
  15%. The ratio uses the bench's ``idle`` run against the steady part of its ``workload`` run at TT
  (``make check-idle-ratio``), and in release 1.2 it includes the 106 clocked spare flops and their 25 clock
  buffers.

Sign-off
~~~~~~~~

``make signoff`` from a clean clone of the release commit f4d88c2 rebuilt all three layouts, each final DEF byte
for byte that of the main build, and passed the whole sign-off run and the twelve own checks (run 15).
``make ci`` runs the bench, coverage and mutants of release 1.2 on its patched sources, and the flow through
placement of the base. It passed all nine steps from a clean clone of commit 97d34c9, with an empty HOME, in 13.5
minutes. ``make correlate`` passes on release 1.2 in both modes.

Closed with release 1.2 are the revision wrapper and its fault patch, the spare stage on the release 1.1 layout,
the metal-only ECO stage and its 0x04 trial, and the whole sign-off run with ``--record`` and the project's own
checks on the release 1.2 layout, among them the revision check and the spare coverage. The pending list is empty.

Known limits
~~~~~~~~~~~~

Those of releases 1.0 and 1.1 stand, with the mutant figures updated below. Also:

- Sign-off's RTL comparison proves all but 15 of its 30,046 compare points of the final netlist of release 1.2
  and rests those 15 on 20,000 random cycles, as in release 1.0 (15 of 29,927) and 1.1 (15 of 29,999). They are
  bits of ``u_inverter.u_combine.sum_rows`` whose next state is the constant 0, in an array that the comparison
  reads as a memory, so they find no partner register. The frozen RTL is not changed for them. Sign-off's netlist
  comparison (``equiv``) proves those registers against the synthesized netlist, and the project's own check
  proves the final netlist against the RTL with the equivalence checker (``make check-equivalence``).
- The worst hold at FF fell from +5.8 ps in release 1.1 to +4.4 ps in release 1.2, at the scan input of
  ``u_inverter.u_expand.operand_valid[0]``, whose leaf gained spare loads and now clocks it later. It passes, but
  it is under the 5 ps that the block keeps at its ends for flat timing in a chip (doc/integration.rst). Flat
  timing of the block inside a chip has not been run.
- Four mutants of the first draw survive that no test can tell from the design, and a fifth, the odd take of the
  extension inverse's DONE state, is neither caught nor proved (doc/plan.rst, section Verification).
- The second draw of mutants (``--seed 2``) catches 25 of 30 over all modules with the ``inverse_carry`` run of
  release 1.2, still one under the bar of 26, and 20 of 20 in control. Of its five survivors, one is proved
  invisible in functional use, two change behaviour that the specification allows (a frame counter that never
  rests, a partial-quotient TREADY that drops after each beat), and two get no answer from the equivalence
  checker and stay unproved. ``make mutant-proofs`` fails on the three unproved survivors of both draws.
- The bench's stall sweep reaches all frame phases only in its paced part, by a port-level estimate.
- The router's extraction reads hold at the SRAM inputs up to 3.6 ps better than sign-off's. The flow counts a
  3 ps offset there instead of removing the cause (doc/plan.rst, section Timing closure).
- ``make correlate`` misses its 3 ps hold bound on release 1.1 by 0.06 ps at an end fed from an input port, since
  the flow's port budgets take another reference clock pin than sign-off's at FF (doc/plan.rst, section Timing
  closure).
- The release 1.1 patch is found by simulation of both netlists, and the spare stage checks its result the same
  way before routing. Sign-off's equivalence proof, not the simulation, judges each layout.
- The spare clusters in the channels between the SRAMs hang on leaves up to 148 um away through a clock buffer of
  their own. A fix there takes the clock as it is, and its latency differs from the nearby gated logic's.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the routed layout of release 1.0. Its
pins, outline, abstract and power grid are those of release 1.0, and every cell of release 1.0 stands where it
stood. The ECO is described in doc/plan.rst, section Release 1.1 ECO, and its run in runs/10_eco_release_1_1.rst.

Change
~~~~~~

- STALL_CYCLES at 0x040, read-only: bits 23:0 count the ``clk`` cycles of the current pass in which the pipeline
  is frozen by the quotient stream's backpressure, saturating at 2^24 - 1. START and ``rst_n`` clear it, and it
  holds after DONE until the next START (doc/interface.rst, Register map).
- ID reads 0x44514302. Bits 7:0 are the revision, and revision 01 (release 1.0) refuses an access to 0x040.
- No port, other register or stream timing changes.

The change is the patch eco/stall_cycles.patch of the RTL, model, bench and unit benches of release 1.0, which
make applies to a copy. rtl/ still holds release 1.0.

ECO
~~~

The patch stage (flow/patch.tcl) reads the final database of release 1.0, which ``make base`` rebuilds and holds
to run 08's final DEF, and the netlist of the patched RTL from the flow's own synthesis. It copies in the fan-in
cones of the 24 new registers and of the 25 response registers whose next state changed, down to nets that the
base already has, places the new cells in free sites with every base cell locked, puts the new registers into
scan chain 2 and onto the nearest leaves of the clock tree, and routes only the touched nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 306 (24 registers, 282 gates)
   * - base cells removed
     - 176 gates that only the old response cones used
   * - base cells resized or moved
     - 0 and 0
   * - nets rerouted (sign-off's frozen check)
     - 899
   * - layers with changed shapes
     - M1 to M7 and V1 to V6 (signal wiring only)
   * - layers unchanged
     - M8, M9, V7, V8, and every power and ground shape on every layer
   * - chain 2
     - 1,390 flops (1,366 in release 1.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - setup, func, SS (ps)
     - 37.91
     - 37.89
     - -0.02
   * - hold, func, FF (ps)
     - 5.29
     - 5.79
     - +0.50
   * - setup, shift, SS (ps)
     - 5,523
     - 5,522
     - -1.14
   * - hold, shift, FF (ps)
     - 5.29
     - 5.79
     - +0.50
   * - IR drop, worst rail (%)
     - 2.44
     - 2.44
     - -0.00
   * - IR drop, worst rail (mV)
     - 17.10
     - 17.10
     - -0.00
   * - power, workload (mW)
     - 72.86
     - 72.74
     - -0.11
   * - leakage, TT (mW)
     - 1.13
     - 1.13
     - +0.00
   * - placed cells
     - 64,809
     - 64,939
     - +130
   * - cell area (um2)
     - 9,675
     - 9,695
     - +19.62
   * - utilization (%)
     - 58.81
     - 58.88
     - +0.07
   * - wire length (um)
     - 427,470
     - 429,739
     - +2,268
   * - vias
     - 637,095
     - 640,494
     - +3,399
   * - registers
     - 9,661
     - 9,685
     - +24
   * - cycles a row
     - 12
     - 12
     - +0
   * - die area (um2)
     - 29,393
     - 29,393
     - +0

Sign-off run 10 against run 08. Frozen check of run 10: cells_added 306, cells_removed 176, cells_resized 0, cells_moved 0, nets_rerouted 899; verdict PASS

The full sign-off figures of release 1.1 stand beside those of release 1.2 in its section, Targets and results.
runs/layout.png shows the routed layout of run 10, and runs/layout_units.png its placed cells shaded by unit: row
ingress and column combiner on the west side beside the stream pins, the batch inverter under its SRAMs, and the
quotient stage running to the east pins.

Views
~~~~~

The hand-off of the ECO layout (``make eco-handoff RUN=10``) has the same files as release 1.0. The abstract LEF
is byte for byte that of release 1.0: same pins, pin shapes and obstructions. ``make eco-handoff-check`` passes:
the views read within 0.3 ps of the block on the optimistic side. Against the views of release 1.0, the port
figures move by at most 0.9 ps, except the row stream's, which move by up to 7 ps at SS because four new registers
joined the clock leaf of ``u_ingress.row_accepted``:

.. list-table::
   :header-rows: 1

   * - Port group and figure
     - Release 1.0
     - Release 1.1
   * - ``s_axis_row_tvalid`` hold, SS
     - -121.1 ps
     - -128.0 ps
   * - ``s_axis_row_tvalid`` setup, SS
     - +379.1 ps
     - +384.3 ps
   * - ``s_axis_row_tready`` hold, SS
     - +327.2 ps
     - +332.2 ps
   * - ``s_axis_row_tvalid`` hold, FF
     - -88.8 ps
     - -91.7 ps
   * - ``s_axis_row_tready`` hold, FF
     - +184.2 ps
     - +186.5 ps
   * - every other port figure
     - 
     - within 0.9 ps

These are clock-pin readings (doc/integration.rst, Hand-off views), and the whole comparison is
runs/10/view_compare.tsv. A chip that integrated release 1.0 keeps its abstract, and takes the new timing views
and netlist.

Required results
~~~~~~~~~~~~~~~~

- Stall: the freeze closes at +244.0 ps of setup at SS and +10.2 ps of hold at FF, as in release 1.0, and the raw
  TREADY at +102.9 ps and +16.4 ps (+103.7 ps and +16.8 ps in release 1.0), in both modes with no exception. The
  freeze now reaches 513 register inputs, the 24 new ones being the stall count's.
- Idle power: 9.48% of full load (2.54 mW against 26.84 mW at TT), against 9.33% in release 1.0 and the limit of
  15%.

Known limits
~~~~~~~~~~~~

Those of release 1.0 below stand. Also:

- Sign-off's RTL comparison rests 15 of its 29,999 points on random cycles, the constant bits of
  ``u_inverter.u_combine.sum_rows``, as it did in release 1.0 (15 of 29,927). ``make check-equivalence`` proves
  the final netlist against the RTL at every output and macro pin.
- The draw of mutants has none in the new logic, and a fifth survivor whose set-aside analysis did not finish.
  The nine fault patches in eco/faults/ cover the new logic.
- The new registers add up to 7 ps of clock latency at the SS corner on the row stream's port registers.
- A second draw of mutants (``--seed 2``) catches 24 of 30 over all modules, under the bar of 26. Its eight
  survivors are in logic of release 1.0. The bench of commit 1f16fe4, after the release, catches two of them;
  of the other six, five are invisible at the ports and one has no test yet (doc/plan.rst, section
  Verification).

Release 1.0
-----------

Release 1.0 (commit cf4a2b6) is the first hand-off of Hornsea-DQC, the DEEP quotient batch combiner, as a flat
ASAP7 hard macro of 121.23 x 242.46 um at 1.06 GHz. Its layout is that of commit a84fb09, which sign-off run 08
passed with every check and the outline goal. Later commits change none of the layout's inputs.

Views
~~~~~

``make final`` builds them and ``make handoff RUN=NN`` collects them with a manifest (doc/integration.rst):

- GDS with the standard cells merged and the SRAMs as empty cells;
- LEF abstract, pins on M4 to M7, power on M9, obstructions on M1 to M9;
- Liberty timing views at SS and FF, read back against the block within 0.3 ps on the optimistic side;
- routed netlist, and SPEF for SS and FF;
- the constraints of the functional and the scan shift mode, resolved on the final layout.

Required results
~~~~~~~~~~~~~~~~

- The freeze and the raw TREADY close in one cycle with no timing exception, in both modes: setup +244.0 ps and
  +103.7 ps at SS, hold +10.2 ps and +16.8 ps at FF. The random-backpressure runs ``backpressure`` and
  ``stall_sweep`` are bit-exact on the RTL and on the synthesized and the routed netlist.
- The standard cells draw 9.33% of their full-load power at idle (2.50 mW against 26.79 mW at TT), against the
  limit of 15%.

Sign-off figures: setup +37.9 ps at SS, hold +5.3 ps at FF, 12.000 cycles a row at C = 6, static drop 2.44%,
57,660 synthesized and 64,809 placed cells, 98.2% of lines and 97.8% of branches covered, 27 of 30 and 19 of 20
mutants caught.

Known limits
~~~~~~~~~~~~

- The kit's SRAMs have typical-only timing and power views and no layout. Every figure that depends on them is
  an estimate, and the GDS holds them as empty cells.
- The kit has no antenna rules and no device-level LVS deck. Sign-off traced metal and vias to the cells' pins.
- The chip must feed each rail at the plan's 18 points. At twice that pitch the block alone drops 4.4% (VDD) and
  6.5% (VSS).
- Flat timing of the block inside a chip has not been run. Hold keeps 5 ps at every end for it, and sign-off
  reads +5.3 ps.
- Four mutants survive that no test can tell from the design (doc/plan.rst, section Verification).
- No ATPG was run, so the scan chains' fault coverage is not known.
- Sign-off's RTL comparison proved 29,912 of the 29,927 compare points of the final netlist and rested 15 bits of
  ``u_inverter.u_combine.sum_rows`` on 20,000 random cycles (run 08's note). These notes said nothing of it until
  release 1.1. The bits are constant 0, and the final netlist of release 1.0 proves equal to its RTL with the
  equivalence checker, a proof made for release 1.1 (doc/design_review.rst, E3).
