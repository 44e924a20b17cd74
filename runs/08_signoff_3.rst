Run 08: whole sign-off with the ECO stage at work
=================================================

The flow of commit a84fb09 from synthesis to GDS at four threads, then ``signoff run --record`` with every group
in both modes (23 minutes at eight cores), ``make correlate``, ``make checks``, ``make handoff`` and ``make
handoff-check``. This is the layout of release 1.0.

The verdict was ``SIGNOFF PASS hornsea_dqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (08/signoff_console.txt), and ``goals`` passed both goals: 12 cycles a row (at most 12.12) and a die of
29,393 um2 (at most 29,400). The record check wrote this run's figures to runs/signoff.csv.

ECO stage
---------

The route stage left the SRAM inputs at +2.6 ps of hold on the flow's reading, with their 3 ps offset, under the
5 ps margin. The ECO stage put one delay cell (HB1xp67) in front of each of eight SRAM write-data pins, legalised
them with every other cell locked, rerouted the 10 nets that changed, and routed clean. The first version of the
stage called the router's hold repair with the same margin, which inserted 1,249 buffers for four failing ends,
since it pads every end that meets the margin narrowly. Commit a84fb09 replaced it before this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Placed cells
   * - route, extracted
     - +29.9 ps
     - +2.6 ps
     - 64,801
   * - ECO and final, extracted
     - +29.9 ps
     - +5.8 ps
     - 64,809
   * - sign-off
     - +37.9 ps
     - +5.3 ps
     - 64,809

``make correlate`` read the flow's worst ten setup and hold endpoints 6.5 to 12.2 ps below sign-off for setup and
within 1.6 ps for hold (bounds 18.9 ps and 3 ps).

Two builds
----------

The layout was built twice from the same commit. The first build ran its stages as the commits came, the ECO and
final stages last at a84fb09. The second started from an empty layout folder after sign-off runs 06 and 07, with run 07's
parasitics copied into build/signoff/hornsea_dqc/parasitics/, the folder that the ECO stage used to read. Both final DEFs have SHA-256
4cd6181c8fac... and are equal byte for byte, as are their placement, route and ECO DEFs. Run 09 built it a third
time from a clean clone.

Excerpts
--------

- 08/timing_setup_SS.txt and 08/timing_hold_FF.txt: the worst path of each group in full clock-expanded form.
- 08/endpoints.txt: the worst five endpoints of each path group in both modes, setup at SS and hold at FF.
- 08/clock_tree.txt: insertion, skew at the registers and at the port registers, clock-pin slew, and buffer
  and clock-gate counts, for each clock, mode and corner.
- 08/ir_drop.txt: the drop per rail and its place.
- 08/summary.txt and 08/signoff_console.txt: the checks and the verdict.
- 08/view_readback.tsv: the timing views read back against the block.

Own checks
----------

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
     - 3.77% (limit 35%)
   * - utilization
     - 53.76% at start, 58.81% final
   * - clock report
     - passes in both modes at SS, TT and FF, 541 buffers and 136 clock gates on ``clk``
   * - idle ratio
     - 9.33% (2.50 mW idle against 26.79 mW under load at TT; limit 15%)
   * - stall paths
     - freeze: setup +244.0 ps at SS, hold +10.2 ps at FF; raw TREADY: +103.7 ps and +16.8 ps; no exception
   * - stall runs
     - ``backpressure`` and ``stall_sweep`` bit-exact on the RTL and both netlists
   * - hand-off read-back
     - views at most 0.3 ps better than the block; abstract agrees with the floorplan

The stall check counts 8 scan-input endpoints of the freeze in the functional mode and 3 in the shift mode, with
the same start points. The cause of the difference was not found; every endpoint of both counts is timed and met
(08/stall_paths.txt).

Not checked: SRAM timing and power rest on the kit's typical-only models, so those figures are estimates. The kit
has no antenna rules and no device-level LVS deck.
