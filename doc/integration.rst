Integration notes
=================

Hornsea-DQC is handed to chip integration as a flat ASAP7 hard macro with its own clock trees and power grid.
These notes give what the chip must provide and what it gets. Port behaviour is in doc/interface.rst. Figures
are from the layout of release 1.0 (run 08 in runs/, layout of commit a84fb09, signed off) unless the text names
another run; releases 1.1 (run 10), 1.2 (run 13) and 1.3 (run 16) change only those that their sections below give,
and the grade of release 2.0 (run 20) and the power-recovered build of release 1.4 (run 26) are described in
their own sections. SRAM timing and power rest on
the kit's typical-only SRAM models, so every figure that depends on them is an estimate.

Release 1.4
-----------

Release 1.4 is the power-recovered build of the 1.06 GHz grade, ``hornsea_dqc_lp``, built from RTL as a full
mask set. It takes the place of release 1.3 on new chips with no change to the chip's floorplan, fabric or power
plan: the die (121.23 x 242.46 um), the signal pins, the pin order, the M9 power pins, the power grid and the feed
points are release 1.3's, and sign-off holds the layout to release 1.3's final DEF for pins and outline. The
abstract LEF has the same footprint and the same 468 signal pin shapes as release 1.3's, and each power pin keeps
its 33 shapes (``make lp-lef-compare``). Release 1.4 is not signed off: its sign-off reads SIGNOFF OPEN, with
the power goal and the mutant score pending (release notes, section Release 1.4).

What the chip changes:

- Power: 58.53 mW over the workload's steady window at TT by sign-off's power check, against 79.02 mW for
  release 1.3 on the same window. Of the saving, 18.71 mW is the kit's SRAM clock-pin charge, an estimate of
  its SRAM model that a compiled SRAM would mostly not show, and 1.76 mW is the standard cells'. The chip's
  power plan should count the cells' saving only. Idle, the cells draw 1.79 mW against 2.88 mW.
- Drop: 12.7 mV on VDD and 11.1 mV on VSS at sign-off, against 17.7 and 15.6 mV for release 1.3 on the
  same window, so the chip's own share of the 3% falls with the block's current.
- Views: GDS, LEF, netlist, SPEF, constraints and Liberty at SS and FF (``make lp-handoff``), read back against
  the routed block (``make lp-handoff-check``). The layout holds RVT cells, whose LEF and GDS the kit provides.
- Software: ID reads 0x44514306, revision 06. Every register and its behaviour are release 1.3's.

What the chip keeps: ``clk`` at 943 ps with its uncertainties, ``pclk``, the port budgets in picoseconds, the stream
protocols, the throughput of one row every max(2C, 12) cycles, and scan in eight chains at 10 ns; the tester takes
the chain lists of release 1.4's own layout.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade, ``hornsea_dqc_fast``, built from RTL as a full mask set. It takes the place of
the 1.06 GHz block in the chip's floorplan: the die (121.23 x 242.46 um), the signal pins, the pin order and the
M9 power pins are release 1.3's, and sign-off holds the grade's layout to release 1.3's final DEF for them. The
abstract LEF has the same footprint and the same 468 signal pin shapes as release 1.3's, and each power pin keeps
its 33 shapes (``make fast-lef-compare``).

What the chip changes:

- Clock: ``clk`` at 833 ps (1.20 GHz), 30 ps setup and 8 ps hold uncertainty. The grade's constraints are the
  base grade's with ``CORE_PERIOD_PS=833``, and the APB crossing and reset bounds follow the period.
- Views: the grade's GDS, LEF, netlist, SPEF, constraints and Liberty at SS and FF (``make fast-handoff``).
  Sign-off run 20 reads setup +22.9 ps at SS and hold +5.6 ps at FF, and no end of the block is under the 5 ps
  hold margin kept for flat timing.
- Software: ID reads 0x44514305, revision 05. Every register and its behaviour are release 1.3's.
- Power: 83.1 mW on the workload at TT by sign-off's power check, against 73.1 mW, with the SRAMs counted at
  5.7 mW per 256x128 and 2.3 mW per smaller macro for the drop. The block's static drop is 13.2 mV on VDD
  (1.89%) and 9.31 mV on VSS (1.33%) at sign-off, within its share of 16.7 mV and 14.6 mV. The chip's own share
  grows with the block's current, by about 13%, to about 4.3 mV on VDD and 6.4 mV on VSS.
- Idle: the idle ratio is 10.37% at 833 ps.

What the chip keeps:

- The feed points: each rail is still fed at the 18 points of section Power below, on the same M9 straps. The
  grade's extra straps are on M8 and M7 and are not pins.
- The port budgets in picoseconds: 425 ps on the row inputs, 380 ps on the partial-quotient inputs, 470 ps on
  the quotient outputs and every TREADY, and 4 ns on APB.
- The stream protocols, the row order and the throughput of one row every max(2C, 12) cycles, now of the faster
  clock. Scan is eight chains at 10 ns, of 1,385 or 1,386 flops on the seven ``clk`` chains and 87 on the
  ``pclk`` chain, the spare flops included; the tester takes the chain lists of the grade's own layout.

Release 1.3
-----------

Release 1.3 is a metal-only revision of the release 1.2 layout. Every cell, fill cell and power shape stays in
place, and only signal wiring on M1 to M7 and V1 to V6 changed. A chip that integrated release 1.2 keeps its
floorplan, pin connections, power feed and the abstract LEF, which is byte for byte that of releases 1.0 to 1.2.

- Masks: only M1 to M7 and V1 to V6 are reissued. Every placement and every M8, M9, V7 and V8 shape of the GDS is
  equal to release 1.2's (runs/16/layer_diff.txt).
- Views: the chip takes the new GDS, netlist, SPEF, constraints and timing views together, and reruns its flat
  timing with them. The views' port figures move by at most 0.18 ps against release 1.2's (release notes, Views).
- Software: ID reads 0x44514304, revision 04. ERROR bit 6 ALPHA_ORDER (RW1C) flags an alpha load that wrote limb 1
  (limb 3) with no limb 0 (limb 2) staged, and reads 0 before revision 04. Drivers should write limb 0 and then
  limb 1 of each alpha_j with no write of another limb 0 between them, and likewise limbs 2 and 3, clear the flag
  with the other flags after loading the alpha powers, and treat a 1 as a load to repeat. The flag does not compare
  alpha indices, so a 0 does not show that this order was kept (interface specification, Register map).
- Timing: sign-off run 16 passes with setup +34.0 ps at SS and hold +5.3 ps at FF. No end of the block is under
  the 5 ps hold margin kept for flat timing, which release 1.2 missed at three scan inputs.
- Test: the scan chains are those of release 1.2. Three scan links run through a spare buffer or inverter pair,
  which keeps their polarity, and three spare flops now hold function while staying in their chains.
- Power: 73.1 mW on the workload, static drop 2.45% (17.1 mV), idle ratio 10.59%, all as in release 1.2.

Release 1.2
-----------

Release 1.2 adds spare cells to the release 1.1 layout and reads the ID's revision from tie cells, so a chip that
integrated release 1.1 keeps its floorplan, pin connections, power feed and the abstract LEF, which is byte for
byte that of releases 1.0 and 1.1. It takes the new GDS, netlist, SPEF, constraints and timing views.

- Software: ID reads 0x44514303. Software tells the releases apart by ID bits 7:0 (01, 02 or 03).
- Test: the 106 spare flops joined the chains of their strips, two at a time: chains 0 to 6 hold 1,378, 1,391,
  1,404, 1,383, 1,366, 1,391 and 1,383 flops, and chain 7 still 87. Each chain's count of inverting flops stays
  even, as before.
- Timing: sign-off run 13 passes with setup +34.0 ps at SS and hold +4.4 ps at FF. The view port figures are given
  against release 1.1's in the release notes (Views).
- Power: sign-off reads 73.1 mW on the workload, and the static drop is 2.45% (17.1 mV). The idle ratio is 10.59% against 9.48% in release 1.1: the
  clocked spare flops and their clock buffers add 0.33 mW when the block idles.

A later metal-only revision of the block (a fix made by rewiring spare cells, as release 1.3 is) keeps every
cell and fill in place and changes wiring on M1 to M7 only. For the chip that means:

- the abstract LEF and the pins are unchanged, so the floorplan and the top's routing stand;
- the GDS, netlist, SPEF, timing views and constraints are new and must be taken together, and the chip's flat
  timing and the block's views are rechecked, since rewired nets move arrivals;
- the ID's revision byte changes (0x04 and on), and the mask change is limited to the metal and via layers.

Release 1.1
-----------

Release 1.1 is an ECO of the release 1.0 layout, so a chip that integrated release 1.0 keeps its floorplan, its
pin connections, its power feed and the abstract LEF, which is byte for byte the same. It takes the new GDS,
netlist, SPEF, constraints and timing views.

- Software: STALL_CYCLES at 0x040 (read-only, bits 23:0) counts the frozen cycles of each pass, and ID reads
  0x44514302. Software tells the releases apart by ID bits 7:0 (01 or 02). On release 1.0 an access to 0x040 is
  refused with ``pslverr``.
- Test: scan chain 2 has 1,390 flops (1,366 in release 1.0), since the 24 stall count registers joined it. The
  other chains are unchanged.
- Timing: the port figures of the views move by at most 0.9 ps, except those of the row stream, which move by up
  to 7 ps at SS (release notes, Views). Sign-off run 10 passes with setup +37.9 ps at SS and hold +5.8 ps at
  FF.
- Power: sign-off reads 72.7 mW on the workload, and the static drop is 2.44% (17.1 mV). The idle ratio is 9.48%.

Hand-off views
--------------

``make final`` builds the layout from a clean checkout, and ``make handoff RUN=NN`` collects its views into
build/handoff/ under the block's own names, with MANIFEST.json. The target rebuilds nothing, and it stops with a
list of the missing files when a view is absent.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hornsea_dqc.gds``
     - layout, standard cells merged, the SRAM macros as empty cells (the kit has no SRAM layout)
   * - ``hornsea_dqc.lef``
     - abstract of macro ``hornsea_dqc``, class BLOCK, 121.23 x 242.46 um
   * - ``hornsea_dqc_ss.lib``, ``hornsea_dqc_ff.lib``
     - timing views at SS (0.63 V, 100 C) and FF, each written in a session that holds its corner alone
   * - ``hornsea_dqc.v``
     - routed netlist without fill and taps
   * - ``hornsea_dqc_ss.spef``, ``hornsea_dqc_ff.spef``
     - parasitics of each corner that sign-off times. The kit has one set of extraction rules, so the two files
       hold the same extraction.
   * - ``hornsea_dqc_func.sdc``, ``hornsea_dqc_shift.sdc``
     - the constraints of each mode as the timer holds them on the final layout, with every budget resolved to
       a number
   * - ``MANIFEST.json``
     - size and SHA-256 of every file, the run that built the layout (``unnamed`` unless ``RUN`` is given), the
       commit of the checkout that collected them, and whether its tree had changes

Reading the views:

- The abstract needs the kit's technology LEF read first. Signal pins lie on the die edge on M4 to M7, and
  ``VDD`` and ``VSS`` are the block's M9 straps. The obstructions cover the whole outline on M1 to M9.
- Times are in ps and capacitances in fF. The arcs of the timing views hold the tables' delays without the
  block's derates. The chip's on-chip-variation derate applies to the block's cell as to any other. The block's
  own constraints use 5% on cells and nets.
- The views were written without a driving cell at the ports, so the chip's drivers set the input slews. The
  clock pins carry the insertion delay of the block's trees.
- The resolved constraints count each port budget from a register's clock pin inside the block (its
  ``-reference_pin``), since the budgets follow the mean clock arrival at the registers.

``make handoff-check`` reads the collected views back. It checks the abstract against the floorplan (outline, pin
sides and layers, corner keep-out, pin order, power pins on M9, obstructions on M1 to M9) and against the pins of
the routed DEF, shape by shape. It then times each Liberty view in a wrapper that brings every port of one
instance out, and times the routed block from its DEF and SPEF at the same corner, both with the functional
constraints without their driving cells, and counts the budgets from the clock pins on both sides, as a wrapper
must. A view that reads better than the block by more than 5 ps in any figure fails the check.
tests/view_readback_bad.sh and tests/lef_check_bad.sh show the check failing on a doctored view and abstract.

Read-back of run 08 (``make handoff-check`` on its layout): the largest difference between view and block in each
port group, view minus block. Both sides are clock-pin readings. The wrapper has no registers, so the view and the
block alike count every port budget from the edge at the ``clk`` or ``pclk`` pin, without the insertion delay of
the block's tree. A negative difference in slack, or a positive one in a clock-to-output time, means that the view
is the more pessimistic.

.. list-table::
   :header-rows: 1

   * - Port group
     - Largest difference, SS
     - Largest difference, FF
   * - ``m_axis_q_tdata``
     - -0.23 ps (hold slack)
     - -0.26 ps (setup slack)
   * - ``m_axis_q_tlast``
     - -0.43 ps (hold slack)
     - -0.29 ps (setup slack)
   * - ``m_axis_q_tready``
     - -0.13 ps (setup slack)
     - -0.05 ps (hold slack)
   * - ``m_axis_q_tvalid``
     - -0.02 ps (setup slack)
     - -0.09 ps (setup slack)
   * - ``paddr``
     - -0.47 ps (hold slack)
     - -0.05 ps (hold slack)
   * - ``penable``
     - -5.90 ps (hold slack)
     - -2.62 ps (hold slack)
   * - ``prdata``
     - -0.29 ps (setup slack)
     - -0.10 ps (setup slack)
   * - ``pready``
     - +0.28 ps (setup slack)
     - -0.09 ps (hold slack)
   * - ``psel``
     - -5.92 ps (hold slack)
     - -2.61 ps (hold slack)
   * - ``pslverr``
     - +0.30 ps (setup slack)
     - -0.11 ps (hold slack)
   * - ``pstrb``
     - -0.83 ps (hold slack)
     - -0.04 ps (setup slack)
   * - ``pwdata``
     - -0.36 ps (hold slack)
     - -0.04 ps (hold slack)
   * - ``pwrite``
     - -0.45 ps (hold slack)
     - -0.10 ps (hold slack)
   * - ``s_axis_pq_tdata``
     - -3.06 ps (setup slack)
     - -1.64 ps (setup slack)
   * - ``s_axis_pq_tlast``
     - -0.06 ps (setup slack)
     - -0.06 ps (setup slack)
   * - ``s_axis_pq_tready``
     - -0.23 ps (hold slack)
     - -0.12 ps (hold slack)
   * - ``s_axis_pq_tvalid``
     - -11.14 ps (setup slack)
     - -6.44 ps (setup slack)
   * - ``s_axis_row_tdata``
     - +0.07 ps (hold slack)
     - -0.02 ps (setup slack)
   * - ``s_axis_row_tlast``
     - +0.08 ps (hold slack)
     - -0.01 ps (setup slack)
   * - ``s_axis_row_tready``
     - -0.22 ps (hold slack)
     - -0.15 ps (setup slack)
   * - ``s_axis_row_tuser``
     - -0.10 ps (setup slack)
     - -0.02 ps (setup slack)
   * - ``s_axis_row_tvalid``
     - +0.08 ps (hold slack)
     - -0.05 ps (hold slack)

The views read at most 0.3 ps better than the block, and up to 11.1 ps worse at the partial-quotient inputs and the
APB enables. The whole table is runs/08/view_readback.tsv. ``rst_n`` and ``presetn`` are timed in the block only by
their path to the reset synchronizers (852 and 915 ps of slack at SS), and the scan ports are held by case analysis
in the functional mode, so neither is compared. The shift mode is not read back.

The full table shows -29.6 ps of setup at ``m_axis_q_tvalid`` and -16.1 ps at ``m_axis_q_tlast`` at SS, and
negative hold at every input, in the view and the block alike. These are not faults and not what the chip sees. A
chip that balances its clock to the block's registers, as the Clocks section asks, clocks its own port registers at
the block registers' mean clock arrival. Every port figure then moves by the mean insertion of the block's tree,
which outputs gain in setup and lose in hold, and inputs the reverse. From the pin with the read-back's ideal edge,
that insertion is 175.1 ps (``clk``) and 205.8 ps (``pclk``) at SS, and 109.3 ps and 119.4 ps at FF, as the block
step of ``make handoff-check`` reports it for run 08. The 200 ps and 120 ps of the Clocks section are sign-off's,
which counts from the input of the ``BUFx4_ASAP7_75t_L`` driver that it places at the clock pin. That driver also
delays the data, so those figures must not be added to a clock-pin reading.

Output groups of ``clk`` on the layout of run 08, setup / hold slack of the view, all from ``make handoff-check``.
The clock-pin columns are the read-back's. For the balanced-tree columns, the view step times the view once more
with the port budgets on a virtual clock of the same period, whose source latency is the mean insertion that the
block step measured at the same corner. These figures are written to view_balanced.tsv beside the read-back table
and are not compared. A balanced tree moves the view and the block by the same insertion, so the two differ here as
in the read-back table, by at most 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, clock pin
     - SS, balanced tree
     - FF, clock pin
     - FF, balanced tree
   * - ``m_axis_q_tdata``
     - +40.0 / +263.0 ps
     - +215.1 / +87.9 ps
     - +221.1 / +150.2 ps
     - +330.5 / +40.8 ps
   * - ``m_axis_q_tlast``
     - -16.1 / +387.4 ps
     - +159.0 / +212.3 ps
     - +193.9 / +208.3 ps
     - +303.3 / +98.9 ps
   * - ``m_axis_q_tvalid``
     - -29.6 / +354.4 ps
     - +145.5 / +179.3 ps
     - +176.6 / +198.4 ps
     - +285.9 / +89.1 ps
   * - ``s_axis_pq_tready``
     - +6.6 / +321.2 ps
     - +181.7 / +146.1 ps
     - +198.5 / +180.0 ps
     - +307.8 / +70.6 ps
   * - ``s_axis_row_tready``
     - +17.1 / +327.2 ps
     - +192.2 / +152.1 ps
     - +203.4 / +184.2 ps
     - +312.7 / +74.9 ps

Timed the same way, the APB outputs keep more than 5.7 ns of setup and 64 ps of hold, and the inputs keep at least
30.9 ps of hold at SS (``pstrb``) and 13.4 ps at FF (``s_axis_pq_tdata``). Sign-off counts the budgets from one
register near the mean, with its late clock arrival for setup and its early one for hold. It therefore reads 14.5 ps
(SS) and 8.3 ps (FF) more than the balanced tree on every output figure of ``clk``, and as much less at the inputs,
with 14.1 ps and 7.9 ps on ``pclk``. We timed the block of run 08 with the functional constraints as sign-off reads
them, driver included, and it gives 5.9 ps of hold at ``s_axis_pq_tdata`` and 7.1 ps at ``pstrb`` at FF, against
5.3 ps and 6.8 ps in sign-off run 08.

For release 1.1 we ran ``make handoff-check`` on the layout of run 10 with the views of ``make eco-handoff RUN=10``.
Its block step measures a mean insertion of 175.2 ps (``clk``) and 205.8 ps (``pclk``) at SS, and 109.4 ps and
119.4 ps at FF. The balanced-tree figures of the same output groups are below.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, balanced tree
     - FF, balanced tree
   * - ``m_axis_q_tdata``
     - +215.2 / +87.8 ps
     - +330.5 / +40.8 ps
   * - ``m_axis_q_tlast``
     - +159.1 / +212.2 ps
     - +303.3 / +98.9 ps
   * - ``m_axis_q_tvalid``
     - +145.3 / +179.2 ps
     - +285.9 / +89.0 ps
   * - ``s_axis_pq_tready``
     - +181.5 / +146.9 ps
     - +307.8 / +71.0 ps
   * - ``s_axis_row_tready``
     - +192.1 / +157.0 ps
     - +312.7 / +77.1 ps

Every other port group of release 1.1 reads within 1 ps of release 1.0 in the balanced tree, except
``s_axis_row_tvalid``, which keeps 47.2 ps of hold at SS and 17.7 ps at FF (6.8 ps and 2.9 ps less). The inputs
keep at least 30.9 ps of hold at SS (``pstrb``) and 13.4 ps at FF (``s_axis_pq_tdata``), as in release 1.0.

Clocks
------

``clk`` (943 ps) and ``pclk`` (10 ns) are asynchronous to each other, and each has its own tree from its pin.
The chip balances its clock to the block's registers with the insertion delays below, from sign-off run 08 (mean
arrival at the registers) and the project's clock report on the same layout (earliest and latest register).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin load, SS / FF
     - Insertion at SS: earliest / mean / latest
     - Insertion at FF: earliest / mean / latest
   * - ``clk``
     - 10.9 / 11.4 fF
     - 202 / 200 (sign-off) / 240 ps
     - 115 / 120 (sign-off) / 139 ps
   * - ``pclk``
     - 1.24 / 1.39 fF
     - 221 / 211 (sign-off) / 223 ps
     - 126 / 123 (sign-off) / 128 ps

The clock report and sign-off extract separately and do not give the same mean (210.6 ps at SS in the report),
so the earliest and latest registers are the report's and the mean is sign-off's. Skew at the ``clk`` registers
is 34.5 ps and at the port registers 7.0 ps (sign-off run 08).

Ports
-----

Each port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. The budgets of doc/interface.rst count
from the mean clock arrival at the block's registers. The streams take 425 ps (row inputs), 380 ps
(partial-quotient inputs) and 470 ps (``m_axis_q_tready`` and every output) of the 943 ps period outside the
block, and APB takes 4 ns of the 10 ns ``pclk`` period each way. Each port has a buffer in the block. A chip
that drives a port harder or loads an output less only gains.

Resets
------

- ``rst_n`` clears the core: the register file returns to its reset values, the status and error flags clear,
  the three stream handshakes go low and a quotient not yet taken is lost. SRAM contents become undefined, so
  the alpha powers must be written again. It must stay low for at least 40 ns with both clocks running.
- ``presetn`` clears only the APB front end. It must stay low for at least 30 ns with ``pclk`` running.
- Both are asserted asynchronously and released through a two-stage synchronizer in each clock domain they
  clear.
- After a core reset, the row and partial-quotient sources must be restarted from the first row of a pass, and
  only then is START written. No stream port takes a beat between the reset and the next START, so a source that
  holds TVALID through the reset loses nothing. The quotient sink may stay ready throughout.

Test
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Input and output
     - Clock
     - Flops
   * - 0 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 1,366 or 1,367 each in release 1.0; chain 2 has 1,390 from release 1.1; 1,366 to 1,404 in release 1.2
       (section Release 1.2)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 87

The chains hold every flop except the eight of the reset synchronizers. Shift runs at up to 100 MHz on both
clocks, with ``test_mode`` and ``scan_en`` at 1. The tester takes 4 ns of the 10 ns shift period at every port,
each way. SDFH flops have only an inverted output, so each chain inverts at every flop. In functional use
``test_mode``, ``scan_en`` and ``scan_in[7:0]`` must be held at 0, and ``scan_out[7:0]`` are then 0, since each
passes through an AND gate with ``scan_en``. The project's scan-shift check simulates all eight chains on the
routed netlist and each returns its pattern. The kit and the flow give no ATPG, so fault coverage is not known.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard cells
     - SRAMs (estimate)
     - Block
   * - load at TT, bench ``workload`` (C = 6, one row every 12 cycles)
     - 26.8 mW
     - 23.9 mW
     - 50.7 mW
   * - idle at TT, bench ``idle`` (clocks running, streams empty)
     - 2.50 mW
     - 23.9 mW
     - 26.4 mW
   * - leakage at SS (0.63 V, 100 C)
     - 0.84 mW
     - 1.03 mW
     - 1.88 mW
   * - leakage at FF (0.77 V, 0 C)
     - 0.055 mW
     - 1.03 mW
     - 1.09 mW

These come from the project's checks on the layout of run 08 with the bench's activity over each run's window
(``make check-idle-ratio check-leakage``). Sign-off's power check reads 72.9 mW at TT over the whole workload
run, of which 51.9 mW is the SRAMs at the specification's stated power. The kit's FF library is characterised at
0 C, so leakage at FF is below TT's. The SRAM views are typical only, so their leakage is the same at every
corner.

The supply enters through the block's M9 straps, ``VDD`` and ``VSS``, which are its power pins. The chip must
contact each rail at the 18 points of the plan (doc/plan.rst, section Power feed): every fourth strap, 43.2 um
apart, and every 39.6 um along it. With these points alone, sign-off run 08 reads a static drop of 17.1 mV
(2.44%) at TT with the workload's activity, within the 3% limit. The project's own grid analysis reads 17.2 mV
on VDD and 15.4 mV on VSS there, and with every other point in each direction (VDD at x = 16.68 and 103.08 um, VSS
at x = 13.88 and 100.28 um, both at y = 19.8, 99.0 and 178.2 um) 30.8 mV (4.40%) on VDD and 45.6 mV (6.51%) on
VSS. The block alone then breaks the 3% limit, so the chip must feed it at the plan's pitch, and its own share of
the 3% is about 3.8 mV on VDD and 5.6 mV on VSS. The drops of the two levels add.

Stall and idle results
----------------------

The chip's fabric may drop ``m_axis_q_tready`` in any cycle. The block registers it and freezes its pipeline on
the next cycle. The freeze and the raw TREADY are single-cycle paths, and no exception covers them. The
``m_axis_q_tready`` budget of 470 ps is part of that path, so the chip must keep to it. On the layout of run 08
(commit a84fb09), ``make check-stall-paths`` gives, worst over both modes:

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - Setup at SS
     - Hold at FF
   * - freeze, from the eight registered TREADY and TVALID copies
     - 489 register inputs, 8 scan inputs, 123 clock-gate enables, 8 SRAM enables
     - +244.0 ps
     - +10.2 ps
   * - raw TREADY, from ``m_axis_q_tready``
     - 13 register inputs, 2 clock-gate enables
     - +103.7 ps
     - +16.8 ps

The bench's ``backpressure`` and ``stall_sweep`` runs, which drop TREADY at random and in every frame phase, are
bit-exact on the RTL, the synthesized netlist and the routed netlist (``make check-stall-runs``, and sign-off
run 08's gate-level runs).

An idle block (clocks running, streams empty, bench run ``idle`` from 2,841.3 to 6,613.3 ns) draws 2.50 mW in its
standard cells at TT, 9.33% of the 26.79 mW under load (bench run ``workload`` from 11,656.9 to 20,347.6 ns), against
the limit of 15%. Switching, internal and leakage power are 0.81, 1.59 and 0.10 mW at idle and 12.11, 14.59 and
0.10 mW under load. The clock tree's group is 1.47 mW at idle and 3.62 mW under load (``make check-idle-ratio`` on
the layout of run 08).

Routing over the block
----------------------

Signals inside the block use M1 to M7, and M8 and M9 carry the block's power mesh. The abstract obstructs M1 to
M9 over the whole outline, so the chip routes over the block only above M9 and reaches each pin from outside the
edge.

Not checked
-----------

- The SRAMs have typical-only timing and power views and no layout. Their timing and power figures are
  estimates, and the GDS holds them as empty cells.
- The kit has no antenna rules and no device-level LVS deck. Sign-off traced metal and vias to the cells' pins.
- Flat timing of the block inside a chip was not run. The flow keeps 5 ps of hold at every register end for it.
- The scan shift mode was not read back through the timing views.
