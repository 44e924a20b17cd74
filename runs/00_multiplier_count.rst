Run 00: the inverter's multiplier count
=======================================

The whole top was synthesized at each accepted multiplier count N on the frozen RTL (commit ca01d59), with
``tools/synth.tcl`` and the top's parameter ``INV_MULTIPLIERS`` given to synthesis, at SS against 943 ps.

.. list-table::
   :header-rows: 1

   * - N
     - Synthesized cells
     - Registers
     - Area with macros (um2)
     - Frame, cycles a row at C = 6
   * - 2
     - 50,963
     - 9,037
     - 14,311
     - 18
   * - 3
     - 57,668
     - 9,661
     - 15,220
     - 12
   * - 4
     - 64,596
     - 10,428
     - 16,192
     - 12 (a row takes max(2C, 9))

Placement adds scan, clock-tree, hold and repair cells, about a quarter more: N = 3 placed 71,457 cells in run
04. N = 2 would come nearest 50,000 placed cells, but its 18 cycles a row at C = 6 miss the specification's
12.12, so the block keeps the planned N = 3. The unit benches pass at all three counts (tests/unit/).
