Run 20: the grade with the reinforced grid, SIGNOFF PASS
=======================================================

Run 19 left the grade 2.7 mV over the drop limit on VDD and 0.6 mV on VSS, with the worst node of both rails at
the upper alpha SRAM. The grade was built again with the reinforced grid (commit 23a3dc8, passed by the grade's
build from commit 043b307) and judged by ``signoff run signoff/hornsea_dqc_fast.toml --record`` and ``make
fast-checks``.

Cause and fix
-------------

The own grid analysis was run on run 19's final layout with one layer's resistance set to zero at a time. On VSS
the worst node's 17.0 mV fell by 9.9 mV with M9 ideal, 9.3 mV with M7, 6.1 mV with M6, 5.0 mV with M8 and 2.9 mV
each with M4 and M5. M9 and the feed points belong to the chip and stay, so the resistance was taken out below
them:

- a 0.8 um M8 strap of each rail in every 6.4 um gap between release 1.3's M8 pairs, which halves the M7 runs down
  to M6 everywhere and takes no routing track;
- one more M7 pair over the middle of the alpha pair, whose column carried only 206 um of M7 signal wire;
- M5 stripes at half the pitch (1.35 um) over the two alpha SRAMs, whose region carried 277 um of M5 signal wire.

No M9 strap was added, and every strap and feed point of release 1.3 stays. The M8 straps alone would have left
VDD at about 16.0 mV against 16.7 mV.

Result
------

SIGNOFF PASS, 30 checks (20/signoff_console.txt, 20/signoff_items.txt):

.. code-block:: text

   PASS  ir           2 of 2 items passed
   ir drop/VDD pass 1.8857 % (at most 2.38), 13.2 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.624)
   ir drop/VSS pass 1.3301 % (at most 2.38), 9.31 mV at u_combiner.u_alpha_high.u_macro (9.44, 120.24)
   slack setup/func/SS pass 0.022915 ns (at least 0), u_inverter.u_expand.g_select[2].held_b[6] to
         u_inverter.g_multiplier[2].u_multiplier.g_partial[0].held[27]
   slack hold/func/FF pass 0.005579 ns (at least 0), u_ingress.g_point[1].value[13] to u_ingress.g_point[3].value[13]/SI
   SIGNOFF PASS hornsea_dqc_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, release 1.3's grid
     - Run 20, reinforced grid
   * - Static drop VDD / VSS, sign-off
     - 19.4 / 17.3 mV
     - 13.2 / 9.31 mV
   * - Static drop VDD / VSS, own grid analysis
     - 19.68 / 17.50 mV
     - 13.36 / 9.49 mV
   * - Setup at SS, func
     - +38.3 ps
     - +22.9 ps
   * - Hold at FF, both modes
     - +5.5 ps
     - +5.6 ps
   * - Freeze, setup at SS / hold at FF
     - +199.5 / +15.4 ps
     - +207.2 / +15.2 ps
   * - Raw TREADY, setup at SS / hold at FF
     - +57.8 / +20.8 ps
     - +63.6 / +20.5 ps
   * - Power, workload, TT
     - 83.27 mW
     - 83.14 mW
   * - Idle ratio, TT
     - 10.45%
     - 10.37%
   * - SLVT share
     - 18.10%
     - 14.42%
   * - Placed cells
     - 67,400
     - 67,784
   * - Clock skew / latency
     - 26.2 / 222.7 ps
     - 27.9 / 224.7 ps

The setup slack fell by 15 ps from run 19 to run 20: the worst path is now a multiplier operand to the first
partial-product register, which the placement put differently once the grid had changed, and the repair used
fewer SLVT swaps (14.4% of cells against 18.1%). It still meets with 2.7% of the period to spare. Mutants caught
27 of 30 and 19 of 20 in control, coverage reached 98.3% of lines and 97.8% of branches, and the fault patch of
revision bit 0 failed the bench.

The own checks passed 12 of 12, with the drop check now holding VDD to 16.7 mV and VSS to 14.6 mV, and the
abstract comparison passed: footprint and 468 signal pins equal release 1.3's, 33 shapes on each power pin,
since the added straps are on M8 and M7 (20/own_checks.txt, 20/stall_paths.txt). The spares are 1.02% of cells
and 1.00% of area, every site within 17.25 um straight and 23.33 um of wire of each kind, and the revision
reads 0x05 from its own tie cells.

The idle check was run once more on a build of the grade with the frame counter that never rests
(``make fast-rest-idle``, same grid and pins): 11.71%, against the design's 10.37%. Its cells draw 3.71 mW idle,
0.44 mW more than the design's 3.27 mW, with the load within 1% (31.70 against 31.55 mW).

Unchecked here: the run record's figures are from one build; the clean-clone rebuild is run 21.
