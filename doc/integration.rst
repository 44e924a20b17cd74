Integration notes
=================

Hornsea-DQC is handed to chip integration as a flat ASAP7 hard macro with its own clock tree and power grid.
These notes list what the chip must provide and what it gets. Port behaviour is in doc/interface.rst.

Views
-----

``make final`` builds every hand-off view under build/layout/ from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``final.gds`` (standard cells merged, the SRAM macros as their kit abstracts)
   * - abstract
     - ``final.lef``
   * - timing
     - ``final_slow.lib`` (SS, 0.63 V, 100 C) and ``final_fast.lib`` (FF), one corner per session, from the
       functional constraints without the port driving cells
   * - netlist
     - ``final.v`` (fill and taps removed)
   * - parasitics
     - ``final.spef``
   * - constraints
     - constraints/hornsea_dqc_func.sdc and constraints/hornsea_dqc_shift.sdc

None of these is committed. The SRAM timing is the kit's typical-only model, so every figure that depends on it
is an estimate.

Clocks and resets
-----------------

- ``clk`` at 943 ps and ``pclk`` at 10 ns are asynchronous. The block's tree starts at each clock pin; the
  insertion delay is reported with each sign-off run (runs/).
- ``rst_n`` and ``presetn`` may be asserted asynchronously. Their minimum lengths are in doc/interface.rst.
- ``test_mode`` and ``scan_en`` must be held at 0 in functional use, and ``scan_in[7:0]`` at 0 as well, since
  the functional constraints hold them by case analysis. ``scan_out`` is then 0.

Pins
----

Both input streams are on the west side, the quotient stream with its TREADY on the east side, and APB, scan,
clocks, resets and test on the south side. Pins are on M4 to M7. Each port is timed with a driver of
``BUFx4_ASAP7_75t_L`` and a load of 10 fF, with the budgets of doc/interface.rst counted from the mean clock
arrival at the block's registers.

Power
-----

The supply enters through the block's M9 straps, VDD and VSS, which are its power pins. The chip must contact
each rail at the points given in the plan (doc/plan.rst, section "Power feed"): every fourth strap, 43.2 um
apart, and every 39.6 um along it, 18 points a rail. The block's static drop of at most 3% per rail is computed
with these feed points alone. A chip that feeds the straps more sparsely must budget the difference at its own
level, since the drops of the two levels add. The SRAMs are counted at 5 mW for each 256x128 and 2 mW for each
smaller one.

Routing over the block
----------------------

Signals inside the block use M1 to M7, and M8 and M9 carry only the block's mesh. The chip may route over the
block only on layers above M9.
