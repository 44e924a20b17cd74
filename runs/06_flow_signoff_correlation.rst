Run 06: the flow's timing against sign-off's
=============================================

On the layout of run 04 the flow read setup +29.7 ps and hold +3.1 ps after the ECO stage, where sign-off read
+123.5 ps and +10.3 ps. Every repair after placement aimed at the flow's figure. This run finds the cause, fixes
it, and measures what is left on two new layouts built with the fix (layout 06 at commit 7d95aa8 and layout 07
at commit a2639b4, both from synthesis at eight threads).

Cause
-----

We timed the routed database of run 04 in the router four ways, with each of the two extractions and with and
without the router's sign-off aim, and compared the worst slack with sign-off's:

.. list-table::
   :header-rows: 1

   * - Aim of the router's timer
     - Parasitics
     - Setup, SS
     - Hold, FF
   * - run 04 (share 1.15, coupling 2)
     - router's extraction
     - +29.7 ps
     - +3.1 ps
   * - run 04
     - sign-off's
     - +43.1 ps
     - +3.0 ps
   * - tables alone
     - router's extraction
     - +119.4 ps
     - +10.2 ps
   * - tables alone
     - sign-off's
     - +123.5 ps
     - +10.3 ps
   * - sign-off run 04
     - sign-off's
     - +123.5 ps
     - +10.3 ps

The router puts its own sign-off aim on top of the constraints' derates. For a design with clock gates it reads
late data 15% slower and adds delay from switching neighbours (coupling 2), and it hastens early data the same
way. Sign-off reads the kit's tables with the constraints' 5% derates and no crosstalk. With the aim set to
tables alone and sign-off's parasitics loaded, the router gives sign-off's figures to 0.1 ps in both modes, so
the derates, the SRAM derate, clock propagation and the choice of scene agree. Of the 94 ps gap, the aim was 80
to 90 ps and the extractions the rest: 4 ps with tables alone, and 13 ps under the old aim, whose coupling term
grows with the wires.

On one path (same_path_two_aims.txt, both with sign-off's parasitics) the data path reads 824.1 ps under the
old aim and 725.7 ps with tables alone, 1.14 times as long, and single stages 1.14 to 1.37 times. Over the
flow's worst endpoints of run 04 (correlation_run04.tsv) the flow read setup 96 to 137 ps and hold 5 to 15 ps
below sign-off.

Fix
---

- The router's hook sets the aim to tables alone: share 1, no coupling, no stacking (commit 810598b).
- The ECO stage extracts the routed database itself. It no longer reads sign-off's parasitics from the build
  folder, and the extraction rules are stamped with the route, ECO and final stages (commit 7d95aa8).
- The route, ECO and final stages print the worst slack of each scene after extraction, and ``make correlate``
  compares the flow's worst ten setup and hold endpoints with both extractions and with sign-off's reports.

Layout 06, built with the fix, showed the second difference. The flow read hold at the SRAM inputs 1.5 to 3.0 ps
better than sign-off, while register ends agreed within 0.5 ps. The difference lies on the SRAMs' long clock
wires: sign-off's extraction puts the SRAM's clock 3.5 ps later and its data 1.8 ps later than the router's
(sram_hold_path_two_extractions.txt shows the path of layout 07). The flow therefore counts 3 ps less hold at
the SRAM inputs, in its repairs and its figures (commits a2639b4 and c25635d). Sign-off run 06 was stopped after
its timing checks (setup +37.4 ps, hold +3.4 ps), since layout 07 followed.

After
-----

``make correlate`` on layout 07 against sign-off run 07 (correlation_run07.tsv):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after the final stage
     - Sign-off run 07
     - Difference
     - Bound
   * - setup, func, SS
     - +29.9 ps
     - +37.9 ps
     - 8.0 ps
     - 18.9 ps (2% of the period)
   * - setup, shift, SS
     - +5,490.8 ps
     - +5,523.1 ps
     - 32 ps
     - 200 ps (2% of 10 ns)
   * - hold, both modes, FF
     - +2.6 ps
     - +2.5 ps
     - 0.1 ps
     - 3 ps

Over the worst ten setup and hold endpoints of either reading, the flow reads setup 6.5 to 12.2 ps lower than
sign-off, and hold within 1.6 ps. Without the SRAM offset the largest hold difference was 4.1 ps, and the table
script failed on that bound, as it did on the endpoints of run 04.

Cells added after placement
---------------------------

By ``scripts/cell_census.py`` on each stage's DEF. Placement already holds scan and the first setup repair.

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 04, placement
     - Run 04, final
     - Run 07, placement
     - Run 07, final
   * - port buffers
     - 0
     - 446
     - 0
     - 446
   * - clock tree
     - 0
     - 549
     - 0
     - 556
   * - hold repair at SRAM inputs
     - 0
     - 521
     - 8
     - 347
   * - hold repair at other ends
     - 27
     - 7,399
     - 81
     - 3,819
   * - setup repair
     - 7,216
     - 6,917
     - 2,400
     - 2,484
   * - slew and load repair
     - 34
     - 36
     - 7
     - 5
   * - scan
     - 554
     - 562
     - 554
     - 562
   * - synthesized cells left
     - 55,237
     - 55,027
     - 57,068
     - 56,582
   * - placed cells
     - 63,068
     - 71,457
     - 60,118
     - 64,801
   * - taps
     - 3,733
     - 3,733
     - 3,733
     - 3,733

Repair against the old aim added 4,433 setup cells and 4,101 hold cells that sign-off does not need, and the
restructuring of setup repair replaced 1,555 synthesized cells. Most of the hold repair that remains is on scan
links (SI pins), which go straight from one flop to the next and need it in shift mode.

Setup at sign-off fell from +123.5 ps to +37.9 ps and hold from +10.3 ps to +2.5 ps. The old margins came from
the pessimistic reading, not from a target. Hold at the SRAM inputs ended 2.5 ps under the flow's 5 ps margin,
since the earlier stages repair it on estimated wires. Run 08 has the ECO stage restore that margin on
extracted wires.

Not checked: the two extractions were compared on two layouts of this block only. The cause of the SRAM clock
difference inside the extractors was not traced further than the nets that carry it.
