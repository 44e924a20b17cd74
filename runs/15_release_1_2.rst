Run 15: release 1.2 from a clean clone, and the release run
===========================================================

``make signoff`` in a clean clone of the release commit f4d88c2, with an empty build folder and HOME, at four
threads. make rebuilt the layout of release 1.0 from the RTL (its final DEF equal to run 08's, which ``make base``
checks), the release 1.1 patch and its final stages, the release 1.2 sources, the spare stage and its final
stages, in about 10 minutes. Then the whole sign-off run (39 minutes) and the twelve own checks, 78 minutes in all.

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
     - the main build of the same commit

The verdict was ``SIGNOFF PASS hornsea_dqc_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels``
(15/signoff_console.txt). ``lock`` has nothing to compare in a clone that stands outside the project's
workplace; the main build's runs compare it and pass. ``record`` compared the main figures with run 13's row and
passed: setup +34.0 ps at SS, hold +4.4 ps at FF, 73.08 mW, the same as run 13. The frozen check counts 792 cells
added and 0 removed, resized or moved, against 731 in run 13, since each tie cell now drives a net (run 14). The
own checks passed 12 of 12 (15/own_checks.txt), with the figures of run 13: idle ratio 10.59%, worst spare site
16.6 um straight and 23.3 um of wire, 762 spare cells, each revision bit on its own tie cell.

The bench here has the eleven runs of the release 1.2 sources, ``inverse_carry`` among them, and passed on the RTL
and in gate simulation. This layout differs from run 13's by 61 nets: the unused tie cell of each revision bit and each cluster's TIEHI
now drive a net with no load. Such a net has no wire, so the routing is that of run 13.

Release run
-----------

``signoff run signoff/hornsea_dqc_spare.toml --release`` on the main build of the same commit, at eight threads:
``SIGNOFF PASS hornsea_dqc_spare: 31 passed; not applicable: antenna, rebuilt, levels``, with ``lock`` and
``record`` (20 of 20 figures within 2% of run 13's) among the passed checks, and nothing open, in 27 minutes
(15/release_console.txt).

CI
--

``.ci/run`` in a clean clone of commit 97d34c9 (the release commit with one more document change), with an empty
HOME: 9 of 9 steps passed in 13.5 minutes (15/ci.txt).
