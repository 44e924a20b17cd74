Run 03: first whole sign-off run
================================

The pipelined RTL (commit 0c72605) with the flow of commit a12d516, from synthesis to GDS in about four minutes
at eight threads, then ``signoff run`` with every group in both modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - placement (SS)
     - +52.9 ps
     - 0
     -
     -
     -
     - 63,124
   * - after the ECO stage (router's extraction)
     - +2.7 ps
     - 0
     - +4.1 ps
     - 0
     - 0
     -
   * - sign-off
     - +120.9 ps (SS)
     - 0
     - +9.5 ps (FF)
     - 0
     - 0
     - 71,475 placed

27 checks passed. Two failed::

    FAIL  crossings    6 of 7 items passed, 120 s
          fail reset/rst_n: presetn to u_apb.pready_reg: stage 1 of 2 (u_apb.pready_reg) must feed one
          flip-flop of its own clock and nothing else ...
    ERROR record       0 of 1 items passed, 0 s

Synthesis had merged the ``test_mode`` bypass of ``u_apb_reset`` into the reset logic of five bridge registers,
as an OA222 with a consensus term. Case analysis on ``test_mode`` then no longer separated the raw ``presetn`` from
those registers. The record check had no runs/signoff.csv yet.

Other figures: IR drop 2.47% (limit 3%), power 73.7 mW at TT of which 51.9 mW is the SRAMs' stated power, clock
skew 35.7 ps, port skew 5.7 ps, clock-pin slew 28.0 ps, utilization 60.6%.

Fix (commit ca01d59): the bypass is an instantiated INVx1 and AO22x1 in ``dqc_reset_sync``; the figures are
recorded with ``--record`` on the next run.
