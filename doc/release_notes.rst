Release notes
=============

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) is the first hand-off of Hornsea-DQC, the DEEP quotient batch combiner, as a flat
ASAP7 hard macro of 121.23 x 242.46 um at 1.06 GHz. Its layout is that of commit a84fb09, which sign-off run 08
passed with every check and the outline goal. Later commits change none of the layout's inputs.

Views
~~~~~

``make final`` builds them and ``make handoff RUN=NN`` collects them with a manifest (doc/integration.rst):

- GDS with the standard cells merged and the SRAMs as empty cells;
- LEF abstract, pins on M4 to M7, power on M9, obstructions on M1 to M9;
- Liberty timing views at SS and FF, read back against the block within 0.3 ps on the optimistic side;
- routed netlist, and SPEF for SS and FF;
- the constraints of the functional and the scan shift mode, resolved on the final layout.

Required results
~~~~~~~~~~~~~~~~

- The freeze and the raw TREADY close in one cycle with no timing exception, in both modes: setup +244.0 ps and
  +103.7 ps at SS, hold +10.2 ps and +16.8 ps at FF. The random-backpressure runs ``backpressure`` and
  ``stall_sweep`` are bit-exact on the RTL and on the synthesized and the routed netlist.
- The standard cells draw 9.33% of their full-load power at idle (2.50 mW against 26.79 mW at TT), against the
  limit of 15%.

Sign-off figures: setup +37.9 ps at SS, hold +5.3 ps at FF, 12.000 cycles a row at C = 6, static drop 2.44%,
57,660 synthesized and 64,809 placed cells, 98.2% of lines and 97.8% of branches covered, 27 of 30 and 19 of 20
mutants caught.

Known limits
~~~~~~~~~~~~

- The kit's SRAMs have typical-only timing and power views and no layout. Every figure that depends on them is
  an estimate, and the GDS holds them as empty cells.
- The kit has no antenna rules and no device-level LVS deck. Sign-off traced metal and vias to the cells' pins.
- The chip must feed each rail at the plan's 18 points. At twice that pitch the block alone drops 4.4% (VDD) and
  6.5% (VSS).
- Flat timing of the block inside a chip has not been run. Hold keeps 5 ps at every end for it, and sign-off
  reads +5.3 ps.
- Four mutants survive that no test can tell from the design (doc/plan.rst, section Verification).
- No ATPG was run, so the scan chains' fault coverage is not known.
