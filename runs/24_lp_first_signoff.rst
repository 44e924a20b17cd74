Run 24: first whole sign-off of release 1.4
===========================================

Layout F of run 23 (final DEF 1b67e94475dd..., commit 43cdd84, ``make lp-final`` at four threads) went through
``signoff run signoff/hornsea_dqc_lp.toml`` with six cores, and ``make lp-checks`` ran beside it
(24/signoff_items.txt, 24/own_checks.txt).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1174 s
           fail slew/func/SS: 31 pins over; worst _091011_/Y 0.4027 ns (at most 0.32), _090728_/Y 0.39 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed, 2422 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 58.524 (at most 58)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hornsea_dqc_lp (not signed off): 27 passed; failed: mutants, electrical, goals, record

Everything else passed: setup +16.7 ps at SS and hold +5.9 ps at FF, the frozen ports, pins, pin order and
outline against release 1.3's DEF, DRC and LVS with the RVT cells, the revision fault, and the drop (12.7 mV,
1.82%). The own checks passed 11 of 12; the idle check failed on its load bound (25.48 against 24.5 mW), with
1.79 mW idle against the 2.60 mW bound.

- Slew. The 31 pins were outputs of cells that the power recovery had swapped to a slower twin, most of them
  on long nets of the multipliers' partial-product trees and four hold buffers. The recovery judged setup and
  hold slack but not the slew and capacitance limits. It now gives back the swapped driver of every pin over a
  limit, in rounds, before the hold check. On this layout one round restored the 31 cells and left no pin over a
  limit by the flow's extraction, with setup and hold unchanged in the flow (+10.0 and +5.9 ps). Sign-off still
  found four pins over it (run 25).
- Mutants. The draw on the release 1.4 sources catches 25 of 30, one under the bar. Besides three of release
  1.3's four survivors, two change no port: ``presum_valid[1]`` of the operand preparation stuck at 1, which
  only makes multiplier 1's operand registers load in every cycle, and bit 15 of the pass sequencer's cleared row
  count stuck at 0, which a pass of 32,768 rows would show and no run of the locked bench has. The sources
  without eco/lp_multiplier.patch drew another set of mutants and caught 26 of 30, with the row-count survivor
  and three of release 1.3's four; the ``presum_valid`` mutant was not in that draw. Both stay listed in
  signoff/pending, since the locked bench can't show them.
- Power. 58.52 mW against the goal of 58.0, with 25.30 mW of cells by sign-off's groups against the target of
  24.4. It stays in signoff/pending with the levers of run 23.
- Record. The configuration had no row in runs/signoff.csv yet; runs 25 and 26 run with ``--record``.
