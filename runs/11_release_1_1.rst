Run 11: release 1.1
===================

Commit 8ea6ff6 is release 1.1. Three runs judged it:

- ``signoff run signoff/hornsea_dqc_eco.toml --release`` on the layout of run 10, in the main checkout, with
  the frozen check now also holding M8, M9, V7 and V8 (commit 51d3f8a);
- ``make signoff`` in a clean clone of 8ea6ff6 with an empty build folder, at four threads: the base of release
  1.0, the patched sources and their synthesis, the patch stage, the final stages, the whole sign-off run and the
  own checks;
- ``.ci/run`` in a second clean clone of 8ea6ff6 with an empty HOME.

A fourth run drew another 50 mutants (``--only mutants --seed 2``) to see whether a draw reaches the new logic.

Results
-------

- The release run gave ``SIGNOFF PASS hornsea_dqc_eco: 31 passed; not applicable: antenna, rebuilt, levels``,
  with nothing open, the lock compared and the record check passing all 20 items (11/release_console.txt). The
  frozen check passed all 11 items, the four held layers among them.
- The clean clone rebuilt the base with the final DEF of run 08 (SHA-256 4cd6181c8fac...) and the ECO layout
  with the final DEF and GDS of run 10, byte for byte (final DEF SHA-256 063dc197de53...), and the same synthesized and final netlists: this is the
  second build of the ECO stage, from an empty build folder.
- The clone's sign-off run gave ``SIGNOFF PASS hornsea_dqc_eco: 30 passed; not applicable: lock, antenna,
  rebuilt, levels``, with the figures of run 10 to the last digit (setup +37.9 ps, hold +5.8 ps, 12 cycles a
  row, 72.742 mW, die 29,393 um2), and its record check passed all 20 items against runs/signoff.csv. The clone
  has no locked limits beside it, so its lock check was not applicable; the release run compared the lock.
- The own checks in the clone: 0 of 9 failed (11/clean_clone_make_signoff.txt), with the idle ratio at 9.48%,
  the freeze at +244.0 ps and +10.2 ps, the raw TREADY at +102.9 ps and +16.4 ps, the scan shift through all
  eight chains, and the final netlist proved equal to the patched RTL. The whole ``make signoff`` took 65.9
  minutes.
- ``make eco-handoff RUN=11`` and ``make eco-handoff-check`` in the clone: the abstract agrees with the floorplan
  and the routed pins, neither timing view reads better than the block, and the read-back table equals run 10's.
  The abstract LEF (SHA-256 2539c6330e15...) is that of release 1.0 (run 08) and of run 10. The manifest
  (11/handoff_manifest.json) names commit 8ea6ff6, a clean tree and run 11.
- CI: ``.ci/run`` passed all nine steps of ``make ci`` (eco_src, function, mutants, eco_synth, synth, place,
  eq, early, floorplan_check) in 12.2 minutes at four threads (11/ci.txt).

Second draw of mutants
----------------------

With ``--seed 2`` the benches catch 24 of 30 mutants over all modules, under the bar of 26, and 18 of 20 in
control logic (11/mutants_seed2.txt). None of the 50 falls in the new logic. The eight survivors are in logic of
release 1.0, which neither release's bench reaches:

- a freeze term of a clock-gate enable in the batch inverter's chain registers (9);
- a term of the frame scheduler's busy flag (11);
- the closing-beat term of the quotient stage's open-beat count (14);
- the port reset's bypass and its synchronizer's reset (16 and 92);
- the quotient parity of the operand pre-sum (24);
- bit 19 of a carry in the inverse multiplier's estimate tree (25);
- a term of the column combiner's landing stall (102).

The sign-off draw (seed 1) passes, and the release stands on it, but these survivors show that the bench is
thinner in those places than the first draw said. Each needs a better test, and none has one yet: they are the
next work on the bench, and they are listed in the README.
