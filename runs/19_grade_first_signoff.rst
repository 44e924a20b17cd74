Run 19: first whole sign-off of the 1.2 GHz grade
=================================================

The grade was built from RTL to GDS by ``make fast-final`` at commit ee3a44a (four threads), with release 1.3's
pins from the pin table and release 1.3's power grid, and judged by ``signoff run
signoff/hornsea_dqc_fast.toml`` and ``make fast-checks``. The flow took about five minutes from synthesis to GDS.

Two earlier builds of the run stopped or were set aside:

- The first routed attempt stopped at global route with two horizontal edges over capacity by one track, at
  (68.4, 151.1) and (49.6, 152.8) um. Both lay in the corridor between the point pair and the macro band, next to
  spare clusters c37 and c38 of the grid row that falls into it. The clusters of that row now move 6 um clear of
  the pair's halos (commit 3e4870b), and the grade routed with no overflow.
- That routed layout had its pins where the placement put them, and the abstract comparison found 447 of 468
  signal pins moved against release 1.3. A sign-off run that was started on it was stopped, and its results are
  not used. The pins now come from a table written from release 1.3's final DEF (commit ee3a44a).

Result
------

SIGNOFF FAIL, 29 checks passed, ``ir`` and ``record`` failed (19/signoff_console.txt):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.7703 % (at most 2.38), 19.4 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.624)
           fail drop/VSS: 2.4671 % (at most 2.38), 17.3 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.24)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hornsea_dqc_fast: run once with --record, and commit it

The drop is what the plan predicted for release 1.3's grid at the grade's current (19.4 mV and 17.2 mV), with
the worst node of both rails at the upper alpha SRAM, as in every release before. ``record`` fails because the
grade has no row in runs/signoff.csv yet, which the next whole run writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 16), 943 ps
     - Grade (run 19), 833 ps
   * - Setup at SS, func
     - +34.0 ps
     - +38.3 ps
   * - Hold at FF, both modes
     - +5.3 ps
     - +5.5 ps
   * - Setup at SS, shift
     - +5.52 ns
     - +5.53 ns
   * - Freeze, setup at SS / hold at FF
     - +254.3 / +10.2 ps
     - +199.5 / +15.4 ps
   * - Raw TREADY, setup at SS / hold at FF
     - +102.2 / +16.8 ps
     - +57.8 / +20.8 ps
   * - Static drop, VDD / VSS
     - 17.1 / 15.2 mV
     - 19.4 / 17.3 mV
   * - Power, workload, TT
     - 73.08 mW
     - 83.27 mW
   * - Idle ratio, TT
     - 10.59%
     - 10.45%
   * - SLVT share
     - 3.72%
     - 18.10%
   * - Cells, synthesized / placed
     - 57,855 / 65,731
     - 59,367 / 67,400
   * - Final utilization
     - 59.25%
     - 59.82%

The stall and idle figures come from the project's own checks on the same layout (19/own_checks.txt). All 11
of them passed, and so did the abstract comparison: footprint and 468 signal pins equal release 1.3's, and both
power pins keep release 1.3's 33 shapes. The clock tree's skew is 26.2 ps and its latency 222.7 ps. The spares
are 53 clusters, 689 cells (1.02% of cells, 1.00% of area), with every site within 17.2 um straight and 23.3 um
of wire of each kind.

Fix that followed: the grid below M9 is reinforced for the grade (run 20).
