Run 17: release 1.3 from a clean clone, and the release run
===========================================================

``make signoff`` in a clean clone of the release commit 9dd9c0e, with an empty build folder, at four threads.
make rebuilt the layout of release 1.0 from the RTL, the release 1.1 patch, the release 1.2 spare stage, the
release 1.3 sources and the metal-only stage, each with its final stages, in about 10 minutes. Then the whole
sign-off run (39 minutes) and the twelve own checks, 86 minutes in all.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256
     - Same as
   * - release 1.0
     - 4cd6181c8fac...
     - run 08 and the main build
   * - release 1.1
     - 063dc197de53...
     - run 10 and the main build
   * - release 1.2
     - fd9dd5af90f6...
     - run 15 and the main build
   * - release 1.3
     - 98bf77f99267...
     - run 16, the main build of the same commit

The verdict was ``SIGNOFF PASS hornsea_dqc_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels``
(17/signoff_console.txt). ``lock`` has nothing to compare in a clone that stands outside the project's
workplace; the main build's runs compare it and pass. ``record`` compared the main figures with run 16's row and
passed 20 of 20, and every figure of the report equals run 16's but the RTL simulation's time: setup +34.0 ps at
SS, hold +5.3 ps at FF, 73.08 mW, IR 2.45%, frozen 0 cells added, removed, resized or moved and 63 nets
rerouted, mutants 27 of 30 and 19 of 20. The own checks passed 12 of 12 (17/own_checks.txt), the equivalence of
the final netlist and the revision check with 0x04 among them.

``signoff run signoff/hornsea_dqc_metal.toml --release`` in the main build then gave ``SIGNOFF PASS
hornsea_dqc_metal: 31 passed; not applicable: antenna, rebuilt, levels``, with the lock compared and nothing open
(17/release_console.txt).

CI (``.ci/run``, which calls ``make ci``) from a clean clone of commit 8f4ff7b, with an empty HOME, passed its nine
steps in 14.8 minutes (17/ci.txt). The commits after 9dd9c0e add records and documents only.
