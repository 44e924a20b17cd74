Run 26: whole sign-off of release 1.4
=====================================

The layout of commit 4ba87ec (final DEF 6db37b158ab8..., ``make lp-final`` at four threads), whose power
recovery judges swapped drivers against 290 ps of slew, went through ``signoff run signoff/hornsea_dqc_lp.toml
--record`` with six cores, with ``make lp-checks``, ``make lp-handoff RUN=26`` and ``make lp-handoff-check``
beside it (26/signoff_items.txt, 26/own_checks.txt, 26/handoff_check.txt).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 1777 s
   OPEN  mutants      1 of 2 items passed, 2064 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 187 s
   SIGNOFF OPEN hornsea_dqc_lp (not signed off): 28 passed; open: mutants, goals

All checks but the two pending ones passed, electrical among them: the recovery gave 105 swapped drivers their
first cell back, and no pin is over a limit. The own checks passed 11 of 12; the idle check fails on its load
bound (25.49 mW against 24.5 mW) and meets its idle bound (1.79 mW against 2.60 mW). The views read back
against the routed block with 0 of 3 comparisons failed.

.. list-table:: Release 1.4 against release 1.3, over the steady window at TT
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22)
     - Release 1.4
   * - ``power_mw``
     - 79.02 mW
     - 58.53 mW
   * - SRAM clock pins, the kit's model
     - 22.87 mW
     - 4.16 mW
   * - without the SRAM clock-pin term
     - 56.15 mW
     - 54.37 mW
   * - cells, sign-off's groups (sequential, combinational, clock)
     - 27.06 mW (9.69, 13.54, 3.82)
     - 25.30 mW (8.86, 12.82, 3.62)
   * - cells, own check, under load / idle
     - 27.18 / 2.88 mW
     - 25.49 / 1.79 mW
   * - static drop, VDD / VSS
     - 17.7 / 15.6 mV
     - 12.7 / 11.1 mV
   * - setup at SS / hold at FF
     - +34.0 / +5.3 ps
     - +16.7 / +5.9 ps
   * - cells by threshold voltage
     - 2,446 SLVT, the rest LVT
     - 41,704 RVT, 20,428 LVT and 3,767 SLVT (5.72%)

``make release-digests`` in the same build, with the flow of this commit, rebuilt releases 1.0 to 1.3 and 2.0 and
found all five final DEFs equal to their records (26/final_defs.txt).

Not run: a clean-clone ``make signoff`` and ``signoff run --release``, which would fail on the pending rows.
