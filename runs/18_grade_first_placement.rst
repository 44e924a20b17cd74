Run 18: first placement of the 1.2 GHz grade
============================================

The release 1.3 sources with the grade's patch (ID 0x44514305, clock 0.833 ns) were synthesized at 833 ps and
placed on the release 1.3 floorplan with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty at SS,
on estimated wires with ideal clocks (``make fast-place`` and ``make fast-place-paths``, commit 7969bda, four
threads). The spare clusters and the revision's read legs went in after the timing-driven placement.

Synthesis gave 59,375 cells, 9,688 of them registers, and 15,390.5 um2 with the SRAMs, so 8,348.0 um2 of cells
against the grade's bound of 8,980 um2. Its own estimate missed the clock by 71 ps on the quotient stage's final
add (``u_quotient.t_read_index`` through the t-buffer select and the modular add into ``m_axis_q_tdata``), which
the placement's repair closed.

.. list-table:: Placement against release 1.3's at 943 ps
   :header-rows: 1

   * - Figure
     - Release 1.3 base, 943 ps
     - Grade, 833 ps
   * - Setup WNS at SS
     - +46.4 ps
     - +42.6 ps
   * - Failing endpoints
     - 0
     - 0
   * - Freeze path
     - +252.3 ps
     - +145.9 ps
   * - Raw TREADY to the output stage
     - +208.0 ps
     - +117.6 ps
   * - SLVT share
     - 5.2%
     - 17.4%
   * - Placed cells
     - 60,118
     - 62,620 (719 spare and revision cells among them)
   * - Utilization
     - 57.0%
     - 58.1%

The worst path of each class that the plan names (18/place_paths.txt):

.. code-block:: text

   class Karatsuba expansion from select      +87.8 ps  u_inverter.u_expand.select[38] -> g_select[1].high_a[30]
   class multiplier reduction                 +42.6 ps  u_inverter.u_expand.g_select[1].held_a[15] -> g_multiplier[1] partial held[34]
   class raw TREADY                          +117.6 ps  m_axis_q_tready -> u_quotient.m_axis_q_tlast
   class APB crossing bound                  +163.8 ps  u_apb.req_write_data[2] -> u_regfile.point_z[25]
   class freeze                              +145.9 ps  u_stall.g_copy[2].tready_q -> u_inverter.u_scheduler.rowsum_index[23]

Of the 20,747 endpoints captured by ``clk``, none is under +40 ps, 270 lie between +40 and +60 ps, and 2,392
under +100 ps (18/place_paths.txt gives the histogram in 20 ps bins). Placed timing meets the clock with 5% of
the period to spare, so none of the plan's RTL levers was needed at placement: the repair's SLVT swaps on the critical
cones (17.4% of cells against the cap of 35%) and the existing two-stage operand preparation carried the
expansion and the multiplier. No RTL change for timing was made.

An earlier attempt of the same run (commit dab78a0) reached +41.0 ps and then stopped in the tree stage, whose
gate walk found a spare clock gate with no output net. Every spare output now drives a net of its own.
