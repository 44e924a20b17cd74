Run 05: make signoff from a clean checkout
==========================================

``make signoff`` ran from a fresh clone of commit 5ae0146 with an empty build folder, at the Makefile's default
of four threads: synthesis, floorplan to GDS, the whole sign-off run and the seven own checks, in 54 minutes.

- The verdict line was ``SIGNOFF PASS hornsea_dqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults``. lock was not applicable because the clone had no locked folder beside it; it passed in run
  04 and in CI.
- The record check passed 20 of 20 figures against runs/signoff.csv. Every figure equals run 04's (setup
  +123.5 ps, hold +10.3 ps, 57,660 synthesized cells, 73.9 mW), although run 04 laid out at eight threads.
- The own checks ended ``checks: 0 of 7 failed``, with the same figures as run 04 (idle ratio 8.82%, freeze path
  +258.9 ps and raw TREADY +144.4 ps at SS).

CI (``bash .ci/run`` with an empty HOME) passed its seven steps from a clean clone of commit e9e0b31 in
10.7 minutes.
