Run 23: the power levers of release 1.4, one class at a time
============================================================

Each lever was built into a whole layout of ``hornsea_dqc_lp`` (``make lp-final``, four threads) and judged by
the own idle check over the same steady window as sign-off (``make lp-idle``), and the kept ones also by
sign-off's power check (``signoff run signoff/hornsea_dqc_lp.toml --only power,ir``). The clock levers were
judged after the tree was built, on the routed and extracted layout, since the flow takes only a few minutes from
the tree to the final DEF. Trial layouts went to folders of their own (``LP_DIR=build/lp_tN``). The power tables
are in 23/levers_power.txt.

.. list-table:: Levers, mW over the steady window at TT
   :header-rows: 1

   * - Layout
     - Change
     - Sign-off ``power_mw``
     - Sign-off cells
     - Own, load
     - Own, idle
     - Setup / hold, flow
     - Kept
   * - release 1.3
     - (run 22)
     - 79.02
     - 27.06
     - 27.18
     - 2.88
     - +34.0 / +5.3 (sign-off)
     -
   * - A
     - SRAM clock gates (lever 1), commit 424248e
     - 60.61
     - 27.39
     - 27.57
     - 2.73
     - +38.3 / +5.0
     - yes
   * - B
     - A, with the threshold voltage recovery of the ECO stage in passes down to 35 ps
     - 59.25
     - 26.03
     - 26.21
     - 2.63
     - +10.5 / +6.0
     - yes
   * - C
     - B, with the clock tree built of RVT buffers
     -
     -
     - 26.66
     - 2.85
     - +15.0 / +6.2
     - no
   * - D
     - B, placed at a target density of 0.70, recovery down to 25 ps
     -
     -
     - 25.93
     - 2.61
     - +15.0 / +6.9
     - yes
   * - D2
     - D at a density of 0.80
     -
     -
     - 25.98
     - 2.65
     - +11.2 / +6.2
     - no
   * - E
     - D, with 586 registers behind 30 gates of their own (lever 2), commit 68830b9 without the multiplier patch
     - 58.72
     - 25.50
     - 25.68
     - 1.64
     - +12.6 / +7.2
     - yes
   * - F
     - E, with two carry-save rows in the multipliers' first stage and a recovery margin of 10 ps, commit 43cdd84
     - run 24
     - run 24
     - 25.48
     - 1.79
     - +10.0 / +5.9
     - yes

Lever 1, the SRAM clock gates, removes 18.7 mW of the kit's SRAM clock-pin charge, from 22.87 to 4.16 mW, and
the drop falls from 17.7 to 12.9 mV on VDD. The first try let each gate drive its macro's 25 fF clock pin: the
gate's output slewed at 157 ps and the prefix and row-sum banks were clocked 23 to 31 ps after the registers'
mean. With a BUFx6f after the gate and the tap chosen among the 40 nearest tree nets 5 to 120 ps ahead of the
mean, every macro lies within 7 ps of its aim of 10 ps before the mean.

Lever 3, the threshold voltage recovery, swaps about 41,000 cells to a slower twin on the routed layout. Two
other places for it failed first. With the RVT cells offered to the placement's repairs, placement took 9,888
RVT cells but fell from +47.9 to +23.6 ps with 7.0% SLVT against 4.8%; its power was not measured, since the
layout was built over before its check ran, and the flow keeps RVT from every repair since. A recovery step after
the clock tree, at margins of 15 and 30 ps, left the global routes short of time: their repairs added 500 to 1,500
buffers and the route overflowed one or two edges beside the point banks' pins, twice. On extracted wires in the
ECO stage no wire changes and the swaps are judged by the timing that sign-off sees. The router's own power recovery
(``repair_timing -recover_power 100``) changed no cell on this layout, so the swap is the flow's own script.

Layout C built the tree of RVT buffers. Its insertion delay grew from about 237 to 300 ps and the tree took more
buffers, so the clock group rose from 3.67 to 3.99 mW and idle from 2.63 to 2.85 mW. It was dropped.

Placing at 0.70 instead of 0.55 cut the routed wire from 436,100 to 403,805 um and the switching power by about
0.2 mW. At 0.80 the wire fell to 387,745 um with no further saving, so 0.70 stays.

Lever 2 moves 586 registers off the ungated ``clk`` (section Register clock gating of the plan). Idle falls by
0.97 mW to 1.64 mW, under the 2.60 mW bound, and load by 0.25 mW, since 30 new gates and their branches cost
part of what the registers save under load.

Layout F takes 31 registers out of each multiplier's first stage. The deeper compressor tree pulled that stage
onto SLVT: placement took 7.2% SLVT against 3.0%, and after recovery 7,699 SLVT cells remain against 2,086. The
load still fell by 0.20 mW, and idle rose by 0.15 mW, mostly in leakage. A tree root of BUFx12f instead of BUFx24
for every gated branch, which would let the gates drive less, overflowed one global route edge and was left out.

Lever 4, held operands, found nothing to hold: at C = 6 the five working multipliers and the operand preparation
issue in every slot of the frame (stage gates closed in 1.3 to 4.7% of cycles, run 22), and each operand register
already loads only when its product issues.

None of the trials reached the cells' targets of 24.4 mW by sign-off and 24.5 mW by the own check. Their best,
layout F, is the layout of run 24.
