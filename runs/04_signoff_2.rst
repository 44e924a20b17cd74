Run 04: whole sign-off run at RTL freeze
========================================

The frozen RTL and flow of commit ca01d59, with the reset bypass of run 03 built from kit cells, from synthesis
to GDS in 4 min 54 s at eight threads, then ``signoff run --record`` with every group in both modes (36 minutes),
and ``make checks``.

The verdict was ``SIGNOFF PASS hornsea_dqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (signoff_04_summary.txt). The record check wrote its first runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - placement (SS)
     - +44.8 ps
     - 0
     -
     -
     -
     - 63,068
   * - after the ECO stage (router's extraction)
     - +29.7 ps
     - 0
     - +2.4 ps
     - 0
     - 0
     -
   * - sign-off
     - +123.5 ps (SS)
     - 0
     - +10.3 ps (FF)
     - 0
     - 0
     - 71,457 placed

Sign-off figures: IR drop 2.46% (17.2 mV; limit 3%), power 73.9 mW at TT of which 51.9 mW is the SRAMs' stated
power, clock insertion 195 ps, skew 36.3 ps, port skew 10.5 ps, clock-pin slew 23.3 ps, utilization 60.8%,
lines 98.2% and branches 97.8% covered, mutants 27 of 30 and 19 of 20 caught, 12.0 cycles a row.

The project's own checks on the same layout (build/checks):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation, RTL and final netlist
     - no control output unknown after reset
   * - scan shift
     - 8 chains (1,366 or 1,367 flops in chains 0 to 6 on ``clk``, 87 in chain 7 on ``pclk``), each returns
       its pattern
   * - SLVT share
     - 20.17% of 71,457 cells (limit 35%)
   * - utilization
     - 53.76% at start, 60.76% final
   * - clock report
     - passes in both modes at SS, TT and FF
   * - idle ratio
     - idle 2.48 mW against 28.14 mW at full load, 8.82% (limit 15%)
   * - stall paths
     - freeze: setup +258.9 ps at SS, hold +41.5 ps at FF, over 620 endpoints (123 clock-gate enables, 8 SRAM
       pins); raw TREADY: setup +144.4 ps at SS, hold +25.3 ps at FF; no exception covers either

The first run of the checks failed two of them. The scan trace stopped at the new AND gate at each chain's end,
and the shift-mode clock report lost 8,914 sinks behind clock gates whose test enable the constraints hold at 1.
Both scripts were corrected (commit 5d4cff5) and passed on the same layout.

Not checked: SRAM timing and power rest on the kit's typical-only abstract models, so those figures are
estimates. The kit has no antenna rules and no LVS deck with devices; sign-off traced metal and vias to pins.
