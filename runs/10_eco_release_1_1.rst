Run 10: the release 1.1 ECO on the layout of release 1.0
=========================================================

``make eco-final`` at commit c77d6a3 at four threads: ``make base`` rebuilt the layout of release 1.0 and found its
final DEF equal to run 08's (SHA-256 4cd6181c8fac...), the patched sources were synthesized, and the patch stage
and the final stages built the ECO layout. Then ``signoff run signoff/hornsea_dqc_eco.toml --record`` with every
group in both modes (27 minutes at eight cores), ``make eco-checks``, ``make eco-handoff RUN=10`` and
``make eco-handoff-check``. This is the layout of release 1.1.

The verdict was ``SIGNOFF PASS hornsea_dqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record`` (10/signoff_console.txt), and ``goals`` passed both goals: 12 cycles a
row (at most 12.12) and a die of 29,393 um2 (at most 29,400). The frozen check held the layout to the final DEF
of release 1.0 (ports, pins, pin order, outline, placement, clock tree), with the 176 removed base gates and the
24 new clock sinks listed under its exceptions. The record check wrote this run's figures to runs/signoff.csv
under ``hornsea_dqc_eco``.

Patch
-----

The patch stage found 24 new registers (``u_sequencer.stall_cycles``) and 25 whose next state changed
(``u_regfile.rsp_read_data[23:0]`` and ``u_regfile.rsp_error``), and no other difference in any register's next
state or clock gating, in any output or in any SRAM input. It copied 282 gates, reused 323 base nets, removed 176
base gates that only the old response cones used, and checked the patched netlist against the new one on 35,840
other patterns before placing anything (0 of 10,649 inputs differ).

The first patch, from random values alone, failed sign-off's ``equiv``: 23 registers differed from the
synthesized netlist (``rsp_error`` and ``rsp_read_data[23:2]``). A sweep of all 1,024 word addresses on the
patched netlist showed the bits wrong for reads at 0x024 to 0x030, the Z and S limbs: a net of the new read
multiplexer had matched a base net that equals it except when a limb is read. Holding the bridge's address
registers at every word address of the register map in the search, and the comparison of the whole patched
netlist before placement, fixed it; tests/patch_check_bad.sh shows that comparison failing on a rewired bit.

Legalizing with every base cell locked moved no base cell, and 13 new cells went up to 5.3 um from their first
place where nothing nearer was free. The router rerouted 899 nets, 680 of them with changed pins and the rest
neighbours, with no violation left. ``scripts/layer_diff.py`` on the two final DEFs (10/layer_diff.txt): signal
shapes changed on M1 to M7 and V1 to V6, on 74 nets (M7) to 896 nets (M2); M8, M9, V7, V8 and every power and
ground shape are unchanged. The patch sits beside the sequencer and the register file (10/patch.png).

Before and after
----------------

Release 1.0 is sign-off run 08, release 1.1 this run (``scripts/eco_report.py``):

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

Frozen check of the ECO run: cells_added 306, cells_removed 176, cells_resized 0, cells_moved 0, nets_rerouted 899; verdict PASS

Own checks
----------

``make eco-checks`` passed 8 of its 9 checks, and the ninth, the scan shift, passed when run again with the right chain
list (10/own_checks.txt).

- Scan shift: 8 chains of 9,677 flops as listed, chain 2 with 1,390, each returns its pattern after its length.
  The first attempt failed because the ECO's own build read the base's chain list from the environment; the
  scan trace check saw chain 2 hold 1,390 flops against the list's 1,366.
- Four-state, SLVT share (3.77% of 64,939 cells), utilization (58.88% final), clock report: pass.
- Idle ratio 9.48% (2.54 mW against 26.84 mW at TT), against 9.33% for release 1.0 (run 08).
- Stall paths: freeze +244.0 ps setup at SS and +10.2 ps hold at FF, raw TREADY +102.9 ps and +16.4 ps, no
  exception, 8 scan links timed in both modes. Release 1.0 gave +244.0, +10.2, +103.7 and +16.8 ps. The freeze
  now reaches 513 register inputs, 24 more than in release 1.0, all of them the stall count's.
- Stall runs: ``backpressure`` and ``stall_sweep`` bit-exact on the synthesized and the routed netlist.
- Equivalence: the equivalence checker proves the final netlist equal to the patched RTL at every output and
  macro pin, and the base's netlist is not equal to it (tests/equivalence_bad.sh).

Views
-----

``make eco-handoff-check`` passed: the abstract equals the floorplan and the routed pins, and the views read at
most 0.3 ps better than the block. The abstract LEF is byte for byte that of release 1.0. Against the views of
run 08, 10/view_compare.tsv shows every port figure within 0.9 ps except the row stream's: ``s_axis_row_tvalid``
hold -6.9 ps and setup +5.2 ps at SS, ``s_axis_row_tready`` +5.0 ps. Four of the new registers hang on the clock
leaf of ``u_ingress.row_accepted`` (``clknet_leaf_76_clk``), whose clock now arrives later; no net near those ports
was rerouted.

Not checked
-----------

- The ECO layout was built once at four threads here; run 11 builds it again from a clean clone.
- The patch was found on the layout of this base alone; a larger change could need spare cells (doc/plan.rst,
  section Release 1.1 ECO).
