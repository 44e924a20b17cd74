Release notes
=============

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Layout
     - Sign-off run
   * - 1.0
     - cf4a2b6
     - commit a84fb09
     - 08, and 09 from a clean clone with ``--release``
   * - 1.1
     - 8ea6ff6
     - ECO on the layout of 1.0, built by commit c77d6a3
     - 10, and 11 from a clean clone with ``--release``
   * - 1.2
     - f4d88c2
     - spare stage on the layout of 1.1, built by commit f4d88c2
     - 13, and 15 from a clean clone with ``--release``

Each release is named by its commit. Release 1.0 was tagged ``v1.0`` only where it was made, and the landed
history has no tag.

Release 1.2
-----------

Release 1.2 is release 1.1 with spare cells and a revision byte that wiring sets. Its function is that of release
1.1 except the ID. Its pins, outline, abstract, power grid and port budgets are those of release 1.1, and every
cell of release 1.1 stands where it stood.

Change
~~~~~~

- ID reads 0x44514303. Bits 7:0 are the revision, and each of its bits is read from one of a pair of tie cells, so
  that a metal-only revision changes it (doc/interface.rst, Register map).
- No port, other register or stream timing changes.
- The bench gains the ``inverse_carry`` run, which reaches a mutant of the inverse multiplier that no other run
  did.

The RTL change is the wrapper rtl/dqc_revision.sv and its use in the register file, in eco/revision.patch, which
make applies after eco/stall_cycles.patch and eco/bench_inverse_carry.patch to a copy of the sources. A fault patch
that wires revision bit 2 to the wrong tie fails the bench.

Spares
~~~~~~

The spare stage (flow/spare.tcl) reads the final database of release 1.1, which make rebuilds from the committed
files, and adds with every base cell locked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spare clusters
     - 53, on a grid of 19.85 x 20.02 um over the rows, 4 of them at SRAM corners
   * - a cluster
     - 2 SDFHx1, ICGx2, NAND2, NOR2, AOI22, OAI22, XOR2, 2 INV, BUF, TIELO, TIEHI (13 cells, LVT)
   * - spare cells
     - 762 with their ties, 25 clock buffers and 48 delay cells: 1.16% of the placed cells and 1.08% of cell
       area; 59.25% final utilization
   * - worst site to each kind of spare
     - 16.6 um in a straight line, 23.3 um of wire (bounds 20 and 25)
   * - spare flop clocks
     - 56 flops on ungated ``clk`` leaves that clock no port register, and 50 behind 25 cluster clock buffers fed
       from such leaves; 23 leaves in all, at most four new loads each
   * - scan
     - both flops of a cluster in the chain of its strip; chains of 1,378, 1,391, 1,404, 1,383, 1,366, 1,391 and
       1,383 flops in ``clk`` and 87 in ``pclk``
   * - hold repair
     - 48 delay cells on scan links, in one round
   * - revision
     - 16 tie cells, 8 AO22 read legs and a 6-cell select beside the response registers
   * - nets rerouted (sign-off's frozen check)
     - 528
   * - layers with changed shapes
     - M1 to M7 and V1 to V6 (signal wiring only)
   * - layers unchanged
     - M8, M9, V7, V8, and every power and ground shape on every layer
   * - base cells moved, resized or removed
     - 0

Release 1.1 is sign-off run 10, release 1.2 run 13 (``scripts/eco_report.py``). Leakage at SS is the project's
own figure (``make spare-leakage``): 1.88 mW in both releases, 1.03 mW of it the SRAMs' typical view. The idle
ratio (``make check-idle-ratio``) is 10.59% against 9.48%, since the spare flops and their clock buffers are
clocked in every cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - setup, func, SS (ps)
     - 37.89
     - 34.04
     - -3.85
   * - hold, func, FF (ps)
     - 5.79
     - 4.42
     - -1.38
   * - setup, shift, SS (ps)
     - 5,522
     - 5,521
     - -1.30
   * - hold, shift, FF (ps)
     - 5.79
     - 4.42
     - -1.38
   * - IR drop, worst rail (%)
     - 2.44
     - 2.45
     - +0.00
   * - IR drop, worst rail (mV)
     - 17.10
     - 17.13
     - +0.03
   * - power, workload (mW)
     - 72.74
     - 73.08
     - +0.34
   * - leakage, TT (mW)
     - 1.13
     - 1.13
     - +0.00
   * - placed cells
     - 64,939
     - 65,731
     - +792
   * - cell area (um2)
     - 9,695
     - 9,803
     - +107.72
   * - utilization (%)
     - 58.88
     - 59.25
     - +0.38
   * - wire length (um)
     - 429,739
     - 432,644
     - +2,905
   * - vias
     - 640,494
     - 644,955
     - +4,461
   * - registers
     - 9,685
     - 9,685
     - +0
   * - cycles a row
     - 12
     - 12
     - +0
   * - die area (um2)
     - 29,393
     - 29,393
     - +0

Frozen check of run 13: cells_added 731, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 528; verdict PASS.
The released layout (commit f4d88c2, run 15) gives each tie cell a net, which the frozen check then counts: 792
cells added, 0 removed, resized or moved, 528 nets rerouted, and the same timing, drop and power as run 13.

Metal-only trial
~~~~~~~~~~~~~~~~

The metal-only stage (flow/metal.tcl) takes the net edits of eco/revision_04.edits, three reconnected read legs,
and routes only the three nets that they touch. Sign-off holds the result to the release 1.2 DEF with
``base_layers`` and proves it against the RTL with ID 0x44514304 (run 14). The trial is recorded and not
released: the next fix uses the same stage.

Views
~~~~~

The abstract LEF is byte for byte that of releases 1.0 and 1.1, so its pins and obstructions are unchanged.
``make spare-handoff-check`` passes (the abstract against the routed pins, and each view no better than the block),
and against the views of release 1.1 (run 10) every port figure moves by at most 2.2 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port group
     - Figure
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - FF
     - ``pwdata``
     - setup
     - 5,984.9
     - 5,982.8
   * - SS
     - ``prdata``
     - clock to output
     - 447.4
     - 447.9
   * - SS
     - ``s_axis_pq_tvalid``
     - setup
     - 268.8
     - 268.3
   * - SS
     - ``m_axis_q_tvalid``
     - clock to output
     - 472.8
     - 473.2
   * - SS
     - ``s_axis_row_tready``
     - clock to output
     - 426.1
     - 426.5

The whole table is runs/13/view_compare.tsv.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the routed layout of release 1.0. Its
pins, outline, abstract and power grid are those of release 1.0, and every cell of release 1.0 stands where it
stood.

Change
~~~~~~

- STALL_CYCLES at 0x040, read-only: bits 23:0 count the ``clk`` cycles of the current pass in which the pipeline
  is frozen by the quotient stream's backpressure, saturating at 2^24 - 1. START and ``rst_n`` clear it, and it
  holds after DONE until the next START (doc/interface.rst, Register map).
- ID reads 0x44514302. Bits 7:0 are the revision, and revision 01 (release 1.0) refuses an access to 0x040.
- No port, other register or stream timing changes.

The change is the patch eco/stall_cycles.patch of the RTL, model, bench and unit benches of release 1.0, which
make applies to a copy. rtl/ still holds release 1.0.

ECO
~~~

The patch stage (flow/patch.tcl) reads the final database of release 1.0, which ``make base`` rebuilds and holds
to run 08's final DEF, and the netlist of the patched RTL from the flow's own synthesis. It copies in the fan-in
cones of the 24 new registers and of the 25 response registers whose next state changed, down to nets that the
base already has, places the new cells in free sites with every base cell locked, puts the new registers into
scan chain 2 and onto the nearest leaves of the clock tree, and routes only the touched nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 306 (24 registers, 282 gates)
   * - base cells removed
     - 176 gates that only the old response cones used
   * - base cells resized or moved
     - 0 and 0
   * - nets rerouted (sign-off's frozen check)
     - 899
   * - layers with changed shapes
     - M1 to M7 and V1 to V6 (signal wiring only)
   * - layers unchanged
     - M8, M9, V7, V8, and every power and ground shape on every layer
   * - chain 2
     - 1,390 flops (1,366 in release 1.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - setup, func, SS (ps)
     - 37.91
     - 37.89
     - -0.02
   * - hold, func, FF (ps)
     - 5.29
     - 5.79
     - +0.50
   * - setup, shift, SS (ps)
     - 5,523
     - 5,522
     - -1.14
   * - hold, shift, FF (ps)
     - 5.29
     - 5.79
     - +0.50
   * - IR drop, worst rail (%)
     - 2.44
     - 2.44
     - -0.00
   * - IR drop, worst rail (mV)
     - 17.10
     - 17.10
     - -0.00
   * - power, workload (mW)
     - 72.86
     - 72.74
     - -0.11
   * - leakage, TT (mW)
     - 1.13
     - 1.13
     - +0.00
   * - placed cells
     - 64,809
     - 64,939
     - +130
   * - cell area (um2)
     - 9,675
     - 9,695
     - +19.62
   * - utilization (%)
     - 58.81
     - 58.88
     - +0.07
   * - wire length (um)
     - 427,470
     - 429,739
     - +2,268
   * - vias
     - 637,095
     - 640,494
     - +3,399
   * - registers
     - 9,661
     - 9,685
     - +24
   * - cycles a row
     - 12
     - 12
     - +0
   * - die area (um2)
     - 29,393
     - 29,393
     - +0

Sign-off run 10 against run 08. Frozen check of run 10: cells_added 306, cells_removed 176, cells_resized 0, cells_moved 0, nets_rerouted 899; verdict PASS

Views
~~~~~

The hand-off of the ECO layout (``make eco-handoff RUN=10``) has the same files as release 1.0. The abstract LEF
is byte for byte that of release 1.0: same pins, pin shapes and obstructions. ``make eco-handoff-check`` passes:
the views read within 0.3 ps of the block on the optimistic side. Against the views of release 1.0, the port
figures move by at most 0.9 ps, except the row stream's, which move by up to 7 ps at SS because four new registers
joined the clock leaf of ``u_ingress.row_accepted``:

.. list-table::
   :header-rows: 1

   * - Port group and figure
     - Release 1.0
     - Release 1.1
   * - ``s_axis_row_tvalid`` hold, SS
     - -121.1 ps
     - -128.0 ps
   * - ``s_axis_row_tvalid`` setup, SS
     - +379.1 ps
     - +384.3 ps
   * - ``s_axis_row_tready`` hold, SS
     - +327.2 ps
     - +332.2 ps
   * - ``s_axis_row_tvalid`` hold, FF
     - -88.8 ps
     - -91.7 ps
   * - ``s_axis_row_tready`` hold, FF
     - +184.2 ps
     - +186.5 ps
   * - every other port figure
     - 
     - within 0.9 ps

These are clock-pin readings (doc/integration.rst, Hand-off views), and the whole comparison is
runs/10/view_compare.tsv. A chip that integrated release 1.0 keeps its abstract, and takes the new timing views
and netlist.

Required results
~~~~~~~~~~~~~~~~

- Stall: the freeze closes at +244.0 ps of setup at SS and +10.2 ps of hold at FF, as in release 1.0, and the raw
  TREADY at +102.9 ps and +16.4 ps (+103.7 ps and +16.8 ps in release 1.0), in both modes with no exception. The
  freeze now reaches 513 register inputs, the 24 new ones being the stall count's.
- Idle power: 9.48% of full load (2.54 mW against 26.84 mW at TT), against 9.33% in release 1.0 and the limit of
  15%.

Known limits
~~~~~~~~~~~~

Those of release 1.0 below stand. Also:

- Sign-off's RTL comparison rests 15 of its 29,999 points on random cycles, the constant bits of
  ``u_inverter.u_combine.sum_rows``, as it did in release 1.0 (15 of 29,927). ``make check-equivalence`` proves
  the final netlist against the RTL at every output and macro pin.
- The draw of mutants has none in the new logic, and a fifth survivor whose set-aside analysis did not finish.
  The nine fault patches in eco/faults/ cover the new logic.
- The new registers add up to 7 ps of clock latency at the SS corner on the row stream's port registers.
- A second draw of mutants (``--seed 2``) catches 24 of 30 over all modules, under the bar of 26. Its eight
  survivors are in logic of release 1.0. The bench of commit 1f16fe4, after the release, catches two of them;
  of the other six, five are invisible at the ports and one has no test yet (doc/plan.rst, section
  Verification).

Release 1.0
-----------

Release 1.0 (commit cf4a2b6) is the first hand-off of Hornsea-DQC, the DEEP quotient batch combiner, as a flat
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
- Sign-off's RTL comparison proved 29,912 of the 29,927 compare points of the final netlist and rested 15 bits of
  ``u_inverter.u_combine.sum_rows`` on 20,000 random cycles (run 08's note). These notes said nothing of it until
  release 1.1. The bits are constant 0, and the final netlist of release 1.0 proves equal to its RTL with the
  equivalence checker, a proof made for release 1.1 (doc/design_review.rst, E3).
