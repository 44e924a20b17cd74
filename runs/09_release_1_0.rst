Run 09: release 1.0
===================

Tag ``v1.0`` (commit cf4a2b6) was cloned into an empty folder, with an empty build folder and an empty HOME,
and ``make signoff`` ran there at four threads: synthesis, the whole layout, the whole sign-off run and the own
checks, in 67 minutes. ``make handoff RUN=09`` and ``make handoff-check`` followed in the clone. Then
``signoff run --release`` judged the same layout from the main checkout of the tag.

Results
-------

- The clean clone rebuilt the layout of run 08 exactly: its synthesized netlist, final DEF (SHA-256
  4cd6181c8fac...) and GDS are equal byte for byte to those of run 08, the third build of this layout.
- Its sign-off run gave ``SIGNOFF PASS hornsea_dqc: 28 passed``, with the figures of run 08 to the last digit
  (setup +37.9 ps, hold +5.3 ps, 12 cycles a row, 72.857 mW, die 29,393 um2), and its record check passed all
  20 items against runs/signoff.csv (09/clean_clone_make_signoff.txt). The clone has no locked limits beside
  it, so its lock check was not applicable. The main checkout compared the lock.
- The own checks in the clone: 0 of 8 failed.
- The release run gave ``SIGNOFF PASS hornsea_dqc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``, with the lock compared and nothing open (09/release_console.txt).
- ``make handoff-check`` on the clone's views: the abstract agrees with the floorplan, and neither timing view
  reads better than the block. The manifest of the hand-off (09/handoff_manifest.json, written by
  scripts/handoff_manifest.py) names commit cf4a2b6, a clean tree and run 09.

Nothing differed from the README's figures. ``make ci`` passed all seven steps from a clean clone of commit
02829f4 in 11.9 minutes; the commits after it change documents and one make rule outside the CI steps.
