Run 07: whole sign-off with the flow aimed at sign-off
=======================================================

The flow of commit a2639b4 (the router aimed at the tables alone, and the SRAM inputs' hold offset in hold
repair) from synthesis to GDS in 13 minutes at eight threads, then ``signoff run --record`` with every group in
both modes (20 minutes at eight cores).

The verdict was ``SIGNOFF PASS hornsea_dqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and ``goals`` passed both goals: 12 cycles a row (at most 12.12) and a die of 29,393 um2 (at most
29,400).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after the final stage
     - Sign-off
   * - setup, SS
     - +29.9 ps
     - +37.9 ps
   * - hold, FF
     - +2.6 ps, with the SRAM offset (+5.6 ps without)
     - +2.5 ps
   * - placed cells
     - 64,801
     - 64,801

Power 72.9 mW at TT, static drop 2.44% (17.1 mV), utilization 58.8%, clock skew 34.5 ps, port skew 7.0 ps.

This run's correlation with the flow is in run 06. Hold at the SRAM inputs ended at +2.5 ps, under the 5 ps
margin that the earlier stages repaired to on estimated wires, which led to the ECO stage of run 08. Of the own
checks, four-state simulation, scan shift, SLVT share (3.77%), utilization and the clock report ran on this
layout and passed. The others ran only after a later commit's ECO stage had rebuilt this run's build folder,
which is the layout of run 08, so they count there.
