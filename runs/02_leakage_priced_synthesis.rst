Run 02: first pass to GDS, with leakage priced in synthesis
===========================================================

Synthesis was given a higher price on leakage to bring SLVT under 35% (commit dc2d963, on the RTL of ddfecaf).
The block was taken through the tree, routing and the ECO stage to GDS, and sign-off's timing, layout and deck
checks were run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - placement
     - -271.5 ps
     - -227.0 ns
     -
     - 0 (probe)
     -
     - 64,018
   * - sign-off timing of the final layout
     - -131 ps
     - -45.7 ns
     - +7.1 ps
     - 0
     - 0
     - 74,519

Synthesis reported the clock missed by 530 ps and relaxed the whole clock (its note FLOW-042), so the
multipliers came out as long carry chains. The old operand path of run 01 was the trigger. Routing, DRC, LVS,
clocks and port buffers passed sign-off. Parasitics failed on 546 nets, because the scan-enable buffers and
their nets shared names.

Fix: the pipelining of run 01 removed the trigger, after which the same leakage price gave a met estimate; the
scan-enable nets were renamed (commit 8882ebe).
