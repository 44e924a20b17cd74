Run 01: first placement of the full RTL
=======================================

The first netlist of the complete RTL (commit ddfecaf) was placed with scan flops, clock gates, 5% OCV and 30 ps
of uncertainty at SS.

- WNS -53.1 ps, 446 failing endpoints, SLVT 43% of the cells.
- The worst path ran from the inverter's frame counter (``u_inverter.u_scheduler.frame_phase``) to the operand
  registers of ``dqc_karatsuba_expand``, 36 cells deep: the one-hot decode of the next slot, a four-way source
  select, and the four-limb modular sum of the Karatsuba expansion, all in one cycle. 126 endpoints shared it.
- The next groups, within -44 ps, were the multiplier's quotient-to-remainder stage.

Fix (commit 0c72605): the slot decode is registered from the frame counter, the operand preparation takes two
register stages (select and pair sums, then one modular add), and the multiplier keeps its five stages in
carry-save form. The SLVT share was above the specification's 35%, which the next runs watched.
