Run 16: release 1.3, a metal-only fix on the release 1.2 layout
================================================================

``make metal-final`` at four threads: the sources of release 1.2 with eco/alpha_order.patch (ERROR bit 6
ALPHA_ORDER, ID 0x44514304) were synthesized, and the metal-only stage (flow/metal.tcl) applied the 64 edits of
eco/alpha_order.edits to the routed database of release 1.2. Then ``signoff run signoff/hornsea_dqc_metal.toml
--record`` (commit 9dd9c0e records it), ``make metal-checks``, ``make metal-test-checks``, ``make metal-leakage``,
``make metal-handoff`` and ``make metal-handoff-check`` on the same layout.

Stage
-----

The stage compared its edited netlist with the resynthesized one on 35,840 random patterns before routing, with
the three spare flops taking the state of the registers that they build: 10,652 register, macro and output inputs,
0 different (16/metal_stage.txt). It then routed the 61 touched nets alone, with no router or antenna violation,
and found every cell as it stood. The longest net that a spare drives is ``spare_c50_buf_Y``, 32.5 um, from the
repeater beside the flag to the read leg in c26. The longest touched net is the inverted output of address bit 2,
which now reaches clusters c30 and c33 (69.5 um). 30 spare cells were used: 23 gates and three flops for the fix
and four cells for the hold links (doc/plan.rst, section Release 1.3).

A first build from a provisional copy of the RTL change, which differed from eco/alpha_order.patch only in two
comments, gave the same synthesized netlist and the same final DEF (SHA-256 98bf77f99267...), so the layout was
not built again when the patch landed.

Sign-off
--------

``SIGNOFF PASS hornsea_dqc_metal: 30 passed; not applicable: antenna, rebuilt, levels, record`` (16/signoff_console.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 15)
     - Release 1.3 (run 16)
   * - setup at SS
     - +34.0 ps
     - +34.0 ps
   * - hold at FF, both modes
     - +4.4 ps
     - +5.3 ps
   * - shift setup at SS
     - +5.52 ns
     - +5.52 ns
   * - frozen against the release before
     - 792 added, 0 removed, resized or moved (against 1.1)
     - 0 added, removed, resized or moved, 63 nets rerouted, ``base_layers`` kept (against 1.2)
   * - IR drop
     - 2.45% (17.1 mV)
     - 2.45% (17.1 mV)
   * - power, workload at TT
     - 73.08 mW
     - 73.08 mW
   * - leakage at TT / SS
     - 1.13 / 1.88 mW
     - 1.13 / 1.88 mW
   * - idle ratio
     - 10.59%
     - 10.59%
   * - freeze setup / hold
     - +254.3 / +10.2 ps
     - +254.3 / +10.2 ps
   * - raw TREADY setup / hold
     - +102.6 / +16.8 ps
     - +102.2 / +16.8 ps
   * - synthesized cells (sign-off's count)
     - 57,689
     - 57,855
   * - mutants, sign-off draw
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines / branches
     - 98.2% / 97.8%
     - 98.3% / 97.8%

``frozen`` held the layout to the release 1.2 DEF with ``base_layers``, ports, pins, pin order, outline, placement
and clock tree. Its 63 rerouted nets are the 61 that the edits touched (27 new nets on spare outputs and 34 whose
pins changed) and two neighbours, ``_014561_`` and ``net1705``, whose wires the detailed router moved with their
pins unchanged (a comparison of the two DEFs' nets). ``equiv`` proved it against the resynthesized release 1.3 sources, ``rtl`` against their RTL, and
``faults`` saw each of the four fault patches fail the bench.

Hold ends
~~~~~~~~~

Sign-off's ends under 6 ps of hold at FF are in 16/hold_ends.txt. In release 1.2 three scan inputs read under
5 ps in both modes. Each now runs through a spare buffer or inverter pair, and none of the ends of release 1.3 is
under 5 ps:

.. list-table::
   :header-rows: 1

   * - Scan input
     - Release 1.2
     - Release 1.3
   * - ``u_inverter.u_expand.operand_valid[0]``
     - +4.42 ps
     - +18.2 ps
   * - ``spare_c08_flop1``
     - +4.78 ps
     - +17.7 ps
   * - ``u_inverter.u_expand.select_cycle[4]``
     - +4.79 ps
     - +21.5 ps

The worst end is now the scan input of ``u_inverter.u_inverse.instruction[11]`` at +5.28 ps, as in release 1.2.

New paths
~~~~~~~~~

16/new_paths.txt gives sign-off's slack at each end that the edits reconnected. The worst setup of the new logic
is +135.6 ps at SS into ``rsp_read_data[6]``, on the 943 ps crossing bound from the APB address register, and
+202.3 ps from ``clk`` registers alone, into the flag. The worst hold is +39.3 ps at FF, at the flag. The stage's
own extraction read hold at the same ends within 0.8 ps of sign-off, and setup up to 16 ps lower
(16/metal_stage.txt).

Own checks and views
--------------------

- ``make metal-checks``: 11 of 12 passed at first (16/own_checks.txt). The equivalence check ended with no answer:
  the checker found no partner for the three spare flops, since their layout names are not the registers'. Its
  copy of the final netlist now reads them under the synthesized registers' names (scripts/eq_names.py), and the
  proof passes in 37 s. tests/equivalence_bad.sh sees it fail with the two staging flops swapped.
- Revision check: the eight legs read 0x04 from their own tie cells.
- Spare coverage over the spares left free is reported, not held (16/spare_coverage.txt). Beside the release
  1.2 figures of all spares, the worst site of the NAND2, NOR2 and OAI22 kinds is now 29.7 to 30.5 um in a
  straight line and 35.8 to 36.4 um of wire away, near the register file, where the fix took three or four of
  each. 14 of the 18 bounds (two for each of nine kinds) have sites outside them.
- Frozen except list: 0 entries, as the stage's summary gives.
- ``make metal-test-checks``: 0 of 17 bad-input tests failed (16/test_checks.txt), tests/metal_check_bad.sh among them (the
  stage's check fails on a wrong polarity and on swapped registers).
- The abstract LEF is byte for byte release 1.2's. The view port figures move by at most 0.18 ps
  (16/view_compare.tsv). In the GDS, the wiring of M1 to M7 and V1 to V6 differs, and every placement, cell, M8,
  M9, V7 and V8 shape is equal (16/layer_diff.txt, scripts/gds_layer_diff.py).

Mutants
-------

On the sources of release 1.3 the sign-off draw catches 27 of 30 over all modules and 19 of 20 in control. The
second draw (``--only mutants --seed 2``) catches 26 of 30, at the bar, and 20 of 20. Its survivors are the early
chain load, the frame counter that never rests, the port reset bypass and the parity tag (16/mutants.txt).
