Run 14: the metal-only trial, revision 0x04 on the release 1.2 layout
=====================================================================

``make trial-final`` at commit f4d88c2 at four threads: the sources of release 1.2 with eco/revision_04.patch
(ID 0x44514304) were synthesized, and the metal-only stage (flow/metal.tcl) applied the three edits of
eco/revision_04.edits to the routed database of release 1.2. Then ``signoff run signoff/hornsea_dqc_rev04.toml
--record`` and the revision check with 0x04 on its layout. The trial is recorded, not released.

The stage moved ``leg0/B1`` and ``leg1/B1`` onto the nets of the TIELO cells of bits 0 and 1, and ``leg2/B1``
onto that of the TIEHI of bit 2. Each of those tie cells already drove a net with no load, and the three tie
cells that the legs left keep their nets with no load. Only the six touched nets were routed again, and the
router left no violation (14/metal_stage.txt). Every cell and every fill cell stands as in release 1.2, and the
stage checks that before it writes the database.

``scripts/layer_diff.py`` against the release 1.2 DEF (14/layer_diff.txt): shapes changed on M1, M2, M3, V1 and
V2 of 5 or 6 nets, and every other layer, every instance and every fill cell is unchanged. The two earlier
sign-off consoles are 14/signoff_console_first.txt and 14/signoff_console_second.txt.

Two earlier trials came on the layout of run 13, where the unused tie cell of each revision bit had no net and
the stage removed a net left with its driver alone:

- The first sign-off run passed 30 checks and failed ``record``, which compares a run's main figures with the
  configuration's row in runs/signoff.csv, and the trial had none (``runs/signoff.csv has no row for
  hornsea_dqc_rev04: run once with --record``).
- The second, with ``--record``, gave SIGNOFF PASS, but its frozen figures were 3 cells added and 3 removed, with
  ``base_layers`` and placement unchanged. Sign-off's netlist reads a cell with no net at all as absent, so the
  three tie cells that the edits connected counted as added and the three that they left open as removed.

The base was therefore wrong for a metal-only change, and it was fixed, not the trial: the spare stage now gives
every tie cell a net of its own (the revision's unused partners and the clusters' TIEHI cells, 61 nets with no
load and no wire), and the metal-only stage keeps a net that is left with its driver. The third run is this
record's: ``SIGNOFF PASS hornsea_dqc_rev04: 30 passed; not applicable: antenna, rebuilt, levels, record``
(14/signoff_console.txt), 40 minutes at eight threads, with its figures written to runs/signoff.csv.

- ``frozen`` held the layout to the release 1.2 DEF with ``base_layers`` (the same cells in the same places, fill
  too), ports, pins, pin order, outline, placement and clock tree: 0 cells added, 0 removed, 0 resized, 0 moved,
  6 nets rerouted.
- ``equiv`` proved it against the netlist of the 0x04 sources, and ``rtl`` against their RTL.
- ``faults``: a patch that leaves bit 1 on its TIEHI (ID 0x44514306) fails the bench.
- Timing is that of release 1.2: setup +34.0 ps at SS and hold +4.4 ps at FF.
- The revision check with 0x04 (scripts/revision_check.py, as ``make check-revision REVISION=0x04`` runs it):
  each of the eight legs reads its own tie cell, 0x04, the partner at most 0.56 um away.

So the base holds what a metal-only revision needs: both ties of every revision bit, open partners beside them,
and a stage that changes wiring alone.

Not checked
-----------

- The trial changes the ID alone. A fix that uses a spare flop or gate has not been tried; it goes through the
  same stage, and the spare flop's clock, scan and hold are already signed off in run 13.
