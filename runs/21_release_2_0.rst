Run 21: release 2.0 from a clean clone
======================================

``make signoff SIGNOFF_CORES=8`` ran in a clean clone of release commit 5f25613 with an empty build folder, at
four flow threads. It built releases 1.0 to 1.3 and the grade from the committed files, ran the whole sign-off
and the own checks of release 1.3 and then of release 2.0, and passed in 150 minutes. Then ``signoff run
signoff/hornsea_dqc_fast.toml --release`` ran in the same clone (21/release_console.txt).

All five final DEFs equal the ones recorded (21/final_defs.txt): release 1.0's 4cd6181c8fac..., release 1.1's
063dc197de53..., release 1.2's fd9dd5af90f6..., release 1.3's 98bf77f99267... and the grade's d132d4669aff...,
which run 20 built. The constraints with the core period as a value, the pin table, the spares at placement and
the grade's grid therefore change nothing in releases 1.0 to 1.3.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 2.0
   * - Sign-off
     - SIGNOFF PASS, 31 passed, record 20 of 20
     - SIGNOFF PASS, 31 passed, record 20 of 20 against run 20
   * - Setup at SS / hold at FF
     - +34.0 / +5.3 ps
     - +22.9 / +5.6 ps
   * - Static drop, sign-off
     - 17.1 mV
     - 13.2 mV on VDD, 9.31 mV on VSS
   * - Own checks
     - 0 of 12 failed
     - 0 of 12 failed, and the abstract comparison passed
   * - Revision
     - 0x04
     - 0x05
   * - Spare reach
     - reported: 30.5 and 36.4 um over the free spares
     - held: 17.25 and 23.33 um

The grade's own checks read the figures of run 20: idle ratio 10.37%, SLVT 14.42%, freeze +207.2 / +15.2 ps and
raw TREADY +63.6 / +20.5 ps (setup at SS / hold at FF), and the drop check 13.36 mV on VDD and 9.49 mV on VSS
against 16.7 mV and 14.6 mV (21/own_checks.txt).

CI from a clean clone of c198ae4 with an empty HOME passed 16 of 16 steps in about 35 minutes, with a sign-off
run beside it on the machine (21/ci.txt). An earlier CI run, of 470b6b2, failed its last step: the floorplan check
counted the grade's 53 spare clock gates, whose test enables are tied, among the gates that scan_en must reach.
The check now leaves out a clock gate that clocks nothing.

``signoff run --release`` on the grade then gave SIGNOFF PASS, 31 checks passed, record 20 of 20, in 31 minutes.
A first release run had stopped after its bench check, whose build found no space left on the disk (build caches
of earlier sessions had filled it). Those caches were removed and the release run was started again; only the
second run counts.

The commits after 5f25613 change documents, records, the floorplan check, CI's make rule and the spare scripts,
whose shared part moved into flow/spare_cells.tcl. Rebuilt with that, releases 1.2, 1.3 and 2.0 gave the same
final DEFs as before.
