Design review
=============

The plan was reviewed before the RTL by working concrete cases through it. Each row below is a fault that a case
showed, the fix that the plan took, and the test or run that covers it. Test names are runs of the top-level bench
(``+test=NAME``) unless another file is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR a write into the old word. Batch 0 stores x = 5 at point address 253, batch 2
       stores x = 2 there (row 2, mirrored), and the model returns 7. ``fakeram7_128x64`` has no model at all.
     - high
     - Own models of all three macros in tb/sram/, overwriting on a write and returning unknown data after an
       edge with the enable low. Sign-off's RTL and netlist simulations use them.
     - ``backpressure`` (three batches and a second pass), on RTL and in gate simulation of both netlists
   * - R2
     - A freeze drops the SRAM enable while a read is in flight. The capture register holds, and on release it
       loads the undefined macro output.
     - high
     - Every SRAM read lands in a capture register that loads on the cycle after the read, frozen or not. The
       enables still drop during the freeze.
     - ``stall_sweep`` (one-cycle drop at every cycle of a frame and of a row), ``backpressure``
   * - R3
     - C = 2 and TREADY low for one cycle: the input TREADY was already 1, the upstream hands over a beat, and a
       frozen ingress register never takes it. Every later row is one beat off.
     - high
     - The input skids and their TREADY registers run outside the freeze. The second entry takes the beat in
       flight.
     - ``backpressure`` with both inputs full, ``stall_sweep``
   * - R4
     - An output stage that pops on the registered TREADY loses a beat when TREADY falls, or sends one twice
       when it rises.
     - high
     - The output stage pops on the raw ``m_axis_q_tready``. Its path has its own budget (943 - 470 - 30 ps, less
       OCV) and the output stage sits at the east edge.
     - ``backpressure`` with single-cycle TREADY pulses and beat counting; the raw-TREADY path in sign-off timing
       and in scripts/stall_paths.tcl
   * - R5
     - A receiver that waits for TVALID before raising TREADY: a freeze on TREADY alone stops every unit, no
       quotient is made, and the block hangs.
     - high
     - The freeze is the registered TREADY low while a quotient waits in the output stage.
     - ``backpressure`` (receiver that raises TREADY only after TVALID)
   * - R6
     - Point and row-sum writes were not interlocked. With the partial quotients late, batch 2 overwrites slots
       of bank 0 that batch 0 has not read. At C = 128 a fast inversion lets QUOT read row 255's row sum before
       the combiner writes it.
     - high
     - One comparison, global row g < released + 512, holds the point, prefix and row-sum writes alike. A
       backward pass starts only after its batch's last row-sum write.
     - ``pq_starve``, ``c128`` (long gap before row 255's last beat)
   * - R7
     - An APB reset clears the request and hold registers while the core's synchronizer is sampling them, and
       the core writes a cleared address and data.
     - medium
     - The hold registers have no reset and load only as the request rises. The core side takes a request only
       after it has seen the request low since its own reset.
     - ``resets`` (``presetn`` in each pclk cycle of an access, then an access in the first cycle after), the
       crossing entries of the sign-off configuration
   * - R8
     - The block alone has no bumps, and feeding every M9 strap along its length shows almost no drop.
     - medium
     - The M9 straps are the block's power pins, fed only at points of a stated pitch that the integration notes
       give as a requirement on the chip. The block holds the full 3%.
     - sign-off's ir check with those sources
   * - S1
     - The freeze held every clock gate, the APB core side and the register file included. With a quotient
       waiting and TREADY low, a status read never completes, so software can't drain the receiver.
     - high
     - The APB handshake, register file and sequencer stay outside the freeze.
     - ``apb`` (status reads during a long output stall)
   * - S2
     - After a core reset the input skids, with TREADY high and no pass running, take two stale beats of an
       aborted pass, which become rows 0 and 1 of the next pass.
     - high
     - Both input TREADYs are 1 only while a pass is busy and rows or partial quotients remain. Sources must be
       restarted before START.
     - ``resets`` (stale source holding TVALID through a core reset)
   * - S3
     - A core reset clears the read data and error while the APB side samples them through its synchronized
       acknowledge, giving a mixed or metastable value with PSLVERR low.
     - medium
     - Read data and error sit in core-side response registers without reset, loaded only as the acknowledge
       rises. A reset can't enable their load.
     - ``resets`` (core reset during a read), tests/unit/apb_regfile_tb.sv
   * - P1
     - The output stage receives one quotient a cycle after the partial quotients were late. With two entries
       held and the registered TREADY still 1, a third would arrive the cycle TREADY falls.
     - high
     - The output stage accepts a new quotient only while it holds fewer than two.
     - ``backpressure``, ``pq_starve``
   * - P2
     - The last two forward products of a batch (P_254, P_255) would be overwritten by rows 0 and 1 of the next
       batch while ``dqc_ext_inverse`` still holds the previous inverse.
     - high
     - Rows 0 and 1 of a batch wait until the inverse unit has taken the previous batch's pair.
     - ``pq_starve``, ``backpressure``

Release 1.0 and the release 1.1 change
--------------------------------------

The handed-off layout of release 1.0 and the plan of the release 1.1 ECO were worked through the same way. Rows
E1 to E4 are findings on release 1.0 and its records, and E5 to E7 on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The stall check counts 8 scan-input endpoints of the freeze in the functional mode and 3 in the shift
       mode. With ``scan_en`` held at 1, the timer passes no rising edge through a kit clock gate, so the flops
       behind the gates have no clock in shift mode, and five live scan links from the freeze registers were
       never timed there (the worst of them is +10.2 ps of hold at FF, against the +14.7 ps reported).
     - medium
     - The check leaves ``scan_en`` free in shift mode, as the clock report does, reads each scan link of the
       freeze registers from the database, and fails on a link that the search drops. The flow's own shift
       scenes keep the blind spot, and sign-off, which times the gated flops, judges shift mode.
     - ``make check-stall-paths``, tests/stall_paths_bad.sh (a shift constraint set that hides the links)
   * - E2
     - The read-back table shows -29.6 ps of setup at ``m_axis_q_tvalid`` and -16.1 ps at ``m_axis_q_tlast``
       at SS with no word on why, and an integrator stops there.
     - low
     - The integration notes say that both columns count the budgets from the clock pin without the tree's
       insertion, and give the slacks with the chip's tree balanced (all positive).
     - doc/integration.rst, section Hand-off views; ``make handoff-check``
   * - E3
     - Sign-off's RTL comparison proves 29,912 of 29,927 points of the final netlist and rests 15 bits of
       ``u_inverter.u_combine.sum_rows`` on random cycles, and no document says so. They are bits whose next
       state is the constant 0, in an array that the comparison reads as a memory, so they find no partner.
     - medium
     - Written down in the README and the release notes. The equivalence checker now proves the final netlist
       against the RTL at every output and macro pin as an own check, and sign-off's netlist comparison proves
       those registers against the synthesized netlist. The frozen RTL is not changed for it.
     - ``make check-equivalence``, tests/equivalence_bad.sh (the base's netlist against the release 1.1 RTL)
   * - E4
     - Release 1.0 is named by a tag that exists only where it was made, so the landed history has no v1.0.
     - low
     - Each release is named by its commit, with a table of releases in the README and the release notes.
     - README, doc/release_notes.rst
   * - E5
     - A read of STALL_CYCLES while BUSY returns bits of two counts if the count crosses to ``pclk`` bit by
       bit while it changes.
     - medium
     - The count is read like every other register: the core loads it into the response register in one
       ``clk`` cycle while the request is held, and the bridge samples that register only after the
       acknowledge.
     - ``backpressure`` (reads while BUSY, each between the bench's counts at the request and the response)
   * - E6
     - The count taps the freeze. A fifth copy of the freeze registers would load the raw ``m_axis_q_tready``
       port, whose 470 ps budget closes in one cycle, and a new branch at the root of a copy would slow that
       copy's whole tree.
     - medium
     - The count uses the quotient stage's copy (``freeze[3]``) as it is. The patch joins that copy's freeze
       net with one gate input, and the stall check times the new branch with the rest of the tree.
     - ``make check-stall-paths`` on the ECO layout, sign-off's slack check
   * - E7
     - The patch finds base nets by simulation. A net of the new netlist that equals a base net on the random
       values but not on a rare address (a register limb read at 0x024) makes the patch wrong: the first patch
       had 22 response bits that differed for the Z and S limbs.
     - high
     - Values held at every word address of the register map in the search, a second comparison of the whole
       patched netlist against the new one on other values before placement, and sign-off's equivalence
       proof of the final layout.
     - tests/patch_check_bad.sh, sign-off ``equiv`` and ``rtl``, ``make check-equivalence``

Release 1.2 spare cells and revision
------------------------------------

The plan of release 1.2 was worked through at its limits and against its budgets. Rows S1 to S4 are its
findings. Rows V1 to V4 are findings on release 1.1 and its records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Raising the ID from 02 to 03 through the release 1.1 patch stage changes ``rsp_read_data[0]`` alone. Bits
       7:1 keep the read multiplexer with the constants folded in, bit 0's leg can match a base net, and the
       unused tie partner is never placed. ``equiv`` and ``rtl`` pass, and the 0x04 trial then finds no tie net
       on bits 1 and 2.
     - high
     - The spare stage places the 16 tie cells itself and rebuilds all eight read legs from their own tie nets,
       with no matching. The 0x04 metal-only trial runs before the release.
     - ``make check-revision`` (each bit's own tie cell, partner beside it), tests/revision_check_bad.sh (a
       folded bit 1 fails), the trial's sign-off with ``base_layers`` (run 14)
   * - S2
     - About 106 spare flops with their clocks on a TIELO net. The timer reports each as an unclocked register
       in both modes and sign-off's ``constrained`` fails. A later fix would also have to hang the flop on a
       leaf with no chance of a hold buffer, and four new sinks on a port register's leaf moved a port's hold
       by 6.9 ps in run 10.
     - high
     - Each spare flop hangs on the nearest ungated ``clk`` leaf that clocks no port register, at most four a
       leaf, with its data input tied, and hold is repaired in the spare stage. The new sinks are listed under
       ``[frozen]`` except.
     - Sign-off of the 1.2 layout (``constrained``, hold at FF in both modes, ``frozen``), idle ratio against
       release 1.1's (``make check-idle-ratio``)
   * - S3
     - Spare scan flops outside the chains: the scan trace finds 9,783 scan flops against 9,677 in the chains,
       and a fix that later stitches one in must move its scan enable and change the chain list with no hold
       repair on the new link.
     - high
     - The spare flops join the chain of their strip in the spare stage, with their scan enable on the
       scan-enable tree and the shift links repaired for hold; the chain list is rewritten.
     - ``make check-scan-shift`` with the new chain lengths, sign-off's hold at FF in shift mode
   * - S4
     - On a 20 um grid the centre of a square is 20 um of wire from all four points, before a cluster's spread
       and legalization. Beside the alpha SRAMs' halo a site is 22.2 um of wire from the nearest points.
     - medium
     - The bound is 20 um in a straight line and 25 um of wire, the grid is planned 3 um inside it, and one
       cluster is added at each SRAM corner that the grid leaves outside.
     - ``make check-spare-coverage`` on the final layout, tests/spare_coverage_bad.sh (one cluster removed)
   * - V1
     - A surviving mutant of the second draw, bit 19 of a carry in the inverse multiplier's estimate tree, gives
       a wrong product only where the quotient estimate was already exact, a product 4kp - j with one small
       operand, and no bench run reaches one.
     - medium
     - The ``inverse_carry`` run steers the last two points of each batch so that the inverse unit multiplies
       4 by p - 1 and 7 by 1150437669.
     - ``inverse_carry`` fails on the mutant and passes on the design; the second draw catches 25 of 30 (bar 26)
       and 20 of 20 in control
   * - V2
     - Five survivors of the second draw and the odd-limb select survivor of the first were called invisible at
       the ports by reasoning alone.
     - medium
     - Each is given to the equivalence checker, the mutated RTL against the design's netlist at every output
       and SRAM input. One is proved equal in functional use, two are not equivalent but allowed by the
       specification, and three get no answer and stay listed as unproved survivors.
     - ``make mutant-proofs`` (fails on the three unproved), doc/plan.rst, section Verification
   * - V3
     - The flow's shift scenes hold ``scan_en`` at 1, so the flops behind the 136 clock gates were said to have
       no clock there, and the flow to neither repair nor report their scan links.
     - medium
     - Measured: the router's timer passes the clock through a gate with its test enable at 1, and every scan
       input has a shift path at both corners (9,677 of 9,677 in release 1.1). The premise held only for the
       open timer of the own checks. The spare and metal-only stages leave ``scan_en`` free so that its own
       paths are repaired too, and ``make correlate`` compares the flow with sign-off in shift mode.
     - ``make correlate`` (scan links counted, shift figures against sign-off's), tests/correlation_bad.sh
   * - V4
     - The ``[frozen]`` except list of release 1.1 types out 176 gate names that the patch stage also writes, so
       the two can drift apart.
     - low
     - ``make check-frozen-except`` compares each configuration's list with its stage's summary: release 1.1's
       with patch.json, release 1.2's with spare.json, which flow/spare.tcl generates.
     - tests/frozen_except_bad.sh (a dropped and an extra entry fail), in ``make eco-checks`` and
       ``make spare-checks``
   * - T1
     - Sign-off of release 1.2 reads three scan inputs at FF under the 5 ps hold margin in both modes:
       ``u_inverter.u_expand.operand_valid[0]`` at +4.4 ps, ``spare_c08_flop1`` and
       ``u_inverter.u_expand.select_cycle[4]`` at +4.8 ps. Lifting the first alone leaves the block at +4.8 ps,
       and the stage's own extraction read ``spare_c08_flop1/SI`` 0.7 ps better than sign-off.
     - medium
     - The metal-only stage routes each of the three links through a spare buffer or inverter pair beside it
       (``spare_c14_buf``, ``spare_c08_buf``, ``spare_c14_inv0`` and ``inv1``), and the result is judged on
       sign-off's figures in both modes: +18.2, +17.7 and +21.5 ps.
     - sign-off's hold at FF in both modes on the release 1.3 layout (no end under 5 ps, the worst +5.3 ps),
       and the list of ends before and after in runs/16
   * - T2
     - In release 1.2 the AO22 ``u_regfile.u_revision.leg6`` drives D of ``rsp_read_data[6]``. A gate between
       them would make a spare drive D, and the revision check would report bit 6 as not driven by its leg.
     - medium
     - The new read leg enters on the AO22's A1 input, the base side, through an AOI22 and an inverter in
       cluster c26, so D stays driven by the leg and an ID read still takes the tie.
     - ``make check-revision`` with 0x04 on the release 1.3 layout (in ``make metal-checks``)
   * - T3
     - Bit 6 of the ERROR word reads 0 in release 1.2, so its base cone has no ERROR term and no mask. A leg of
       the bare flag would load 1 on the write of 0x40 that clears it, return bit 6 on a refused read with
       PSLVERR, and change the register in cycles with no take.
     - medium
     - The leg carries the take and the read (the revision select's ``select_high``), address bits 11:2 at
       0x003 (a base decode) and bits 1:0 at 0, which also makes the read a mapped one that is never refused.
       The fix takes 23 gates and three flops from clusters c30, c33, c50 and c26, with the spare buffer of
       c50 driving the long net to c26.
     - ``equiv`` and ``rtl`` on the release 1.3 layout; the stage's own simulation check before routing
       (tests/metal_check_bad.sh); ``alpha_order`` reads ERROR with the flag set after a refused read, after a
       write of 0x40 and after a partial-strobe write
   * - W1
     - Two survivors of the second draw were said to change behaviour that the specification allows: a frame
       counter that never rests and a partial-quotient TREADY that drops after each beat. Idle power is a
       contract item, and the ready rule of an input stream is what an integrator relies on.
     - medium
     - The interface specification now states when ``s_axis_pq_tready`` is 1, and the bench holds every cycle
       of every run to that rule. The frame counter changes no port but the latency, which the specification
       does not bound, and doc/plan.rst (Verification) says so; its idle power stays unmeasured and listed.
     - every bench run fails on the TREADY mutant and passes on the design; the second draw on the release 1.3
       sources catches 26 of 30 and 20 of 20 (run 16)
   * - W2
     - ``make correlate`` misses its hold bound on release 1.1 by 0.06 ps, because the flow's port budgets take
       another reference clock pin than sign-off's at FF.
     - low
     - Kept and listed: the cause is in the flow that built the released layouts, and changing it would change
       their DEFs. The metal-only stage adds no port budget.
     - README (Open) and doc/release_notes.rst (Release 1.3, Known limits)
   * - W3
     - The README had grown long and showed two pictures.
     - low
     - One small picture (the release 1.3 layout with the used spares marked), the targets of releases 1.2 and
       1.3 side by side, the releases table, a short open list and the use section. The detail of earlier
       releases moved to doc/release_notes.rst.
     - README

Release 2.0: a 1.2 GHz grade
----------------------------

The plan of release 2.0 was worked through by a review pass that was given the requirements, the plan, the draft
limits of the grade and release 1.3 as landed. It checked the port, drop, area and power budgets and the
inverter's frame schedule, and rows G1 to G5 are its findings. The plan and the grade's limits were fixed for
each before they were locked. Row X1 is a finding on release 1.3 and its records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft limits scaled the port budgets with the period: 376 ps for the row inputs, 336 ps for the
       partial-quotient inputs and 416 ps for the outputs and TREADYs. The chip's fabric does not change, so its
       TREADY still arrives 470 ps after the edge. The raw ``m_axis_q_tready`` path reads +102.2 ps at 943 ps,
       about -8 ps at 833 ps on the chip, while sign-off against 416 ps would pass it at about +46 ps.
     - high
     - The grade keeps every port budget in picoseconds: 425, 380 and 470 ps, and 4 ns on APB. The raw TREADY
       cone is closed against 470 ps by its placement beside the east pins and by SLVT.
     - sign-off's port timing of the grade at SS and FF (runs 19 and 20); the raw TREADY slack of ``make
       check-stall-paths`` in ``make fast-checks``, +117.6 ps at the first placement (run 18) and +63.6 ps at
       SS, +20.5 ps of hold at FF on the final layout (run 20)
   * - G2
     - The integration notes give the chip 3.8 mV on VDD and 5.6 mV on VSS of the 21 mV. At 833 ps the block
       draws about 13.4% more current, the chip's drop grows to about 4.3 mV and 6.4 mV, and the block's with the
       grid of release 1.3 to about 19.4 mV and 17.2 mV. The sum is about 3.3% on each rail, while a block limit
       of 3% would pass the block at 2.8%.
     - high
     - The locked limits hold the block's drop to 2.38% (16.7 mV) on each rail, and VSS is held to 2.09%
       (14.6 mV) on the project's grid analysis. Every M8 and M9 strap and feed point of release 1.3 stays, and
       the grid needs about 15% less resistance from the feed points to the cells.
     - sign-off's IR check of the grade against 2.38%: 19.4 and 17.3 mV with release 1.3's grid (run 19, failed),
       13.2 and 9.31 mV with the reinforced grid (run 20); ``make check-ir-pitch`` in ``make fast-checks``, which
       fails above 14.6 mV on VSS: 9.49 mV (run 20)
   * - G3
     - N = 4 adds about 972 um2 of synthesized area (run 00). In the frozen core of 28,612.5 um2 the starting
       utilization becomes 57.2%, against the specification's 54% and the floorplan check's 56%, and about 63%
       after placement. An outline drawn again at 54% is about 31,120 um2, over the 29,400 um2 goal, and no
       longer drops into the chip.
     - medium
     - The sizing parameter stays at 3. The grade's synthesized cell area is bounded at 8,980 um2, which is 56%
       of the frozen core with the SRAMs.
     - the floorplan check's utilization and area figures on the grade: 8,348 um2 of cells and 53.79% at the
       first placement (run 18), and ``make check-utilization`` in ``make fast-checks``: 8,510.8 um2 of
       synthesized cells by the kit's cell sizes, 54.36% starting and 59.82% final utilization (run 20)
   * - G4
     - The plan charged 1.13 mW of leakage to the idle ratio, but 1.03 mW of it is SRAM leakage, which the cell
       idle ratio leaves out. The cells leak about 0.10 mW at TT, so even at the 35% SLVT cap the idle ratio
       stays near 11%, and holding SLVT to a fifth of the cells had no reason. The idle script also assumes
       943 ps unless it is given a period.
     - low
     - The SLVT share is bounded by the 35% cap and by hold at FF. make gives the idle check the design's
       clock, 833 ps for the grade.
     - ``make check-idle-ratio`` and ``make check-slvt-share`` in ``make fast-checks``: 17.4% SLVT at the first
       placement (run 18), 14.4% SLVT and an idle ratio of 10.37% at 833 ps on the final layout (run 20)
   * - G5
     - N = 4 was offered as a way to gain loop margin. A 9-cycle frame uses all 36 product slots, and the
       cross-frame margins of the plan (section Frames) fall from 10, 10, 13 and 6 cycles at N = 3 to 4, 5, 7
       and 2. The multiplier has five stages, not four, and the tightest dependencies span one frame.
     - low
     - The plan states the margins at N = 3, and a register stage added on a result path costs one cycle of
       every margin that the path feeds, so the added stages stay within the smallest of them. The grade adds
       none (runs 18 to 20).
     - the bench's ``workload`` run at C = 6 (12 cycles a row) and the ``c1`` and ``c128`` runs on the grade's
       RTL and netlist in sign-off (runs 19 and 20), 12.000 cycles a row at C = 6
   * - X1
     - The frame counter that never rests, a survivor of the second mutant draw, changes no port but the
       latency, which the interface specification does not bound. Over the 4,000 idle cycles of the ``idle``
       run it changes 281,898 bits where the design changes none apart from the clock, and idle power is a
       contract item. The idle ratio was measured only on the design's layout, so its cost had no figure.
     - low
     - The idle check is run once on the grade with the mutant applied, and its figure is recorded beside the
       design's. The mutant stays a listed survivor.
     - ``make check-idle-ratio`` on a build of the grade with tests/cases/mutants/frame_counter_rest.patch,
       ``make fast-rest-idle``: 11.71% against the design's 10.37% (run 20)
   * - P1
     - A draft of release 1.4 read the own idle check's 27.18 mW against sign-off's 21.15 mW of standard cells as
       6 mW of glitches. Neither simulation has cell delays. The own check takes the workload's steady window
       (quotients 512 to 1280 at C = 6), while sign-off, with no window, averaged the whole run with its setup,
       fill and drain. Over the steady window sign-off reads 27.06 mW for release 1.3's cells.
     - high
     - The locked limits of ``hornsea_dqc_lp`` take sign-off's power from ``load_start_ns`` to ``load_end_ns``,
       the targets are stated on that window, and no lever aims at glitches, which neither figure counts.
     - sign-off's power check on the release 1.3 layout over the window, 79.02 mW with 27.06 mW of cells, against
       the own check's 27.18 mW (run 22), and both figures on every release 1.4 layout (runs 23 and 24)
   * - P2
     - The draft goal of 57.0 mW on the whole run was met by the SRAM clock gates alone, since the kit's SRAM
       model charges 1.345 pJ on every clock edge whatever the enable, while the 28 mW of analysis power already
       stands for the arrays' access power. On silicon most of that saving is not there.
     - high
     - The goal is 58.0 mW over the steady window, which the SRAM gates alone reach only to about 60.4 mW, and
       the standard cells must also fall by 10%. The release notes give power with and without the SRAM
       clock-pin term and count only the cells' saving as a silicon figure.
     - the locked ``power_mw`` goal and the release notes' table (release 1.4): the SRAM gates alone give
       60.61 mW (run 23)
   * - P3
     - With the forward pass two batches ahead, the point bank is read in cycle 1 of a frame and written in
       cycle 9, and the snapshot takes x in cycle 10. A capture that relied on a gated macro holding its output
       would take batch k+2's point.
     - high
     - Every capture register still loads on the cycle after its read, frozen or not, and no read data is taken
       from a macro after another access to the same bank. The SRAM clock gates open on exactly the macro's
       access enable, the freeze included.
     - ``stall_sweep``, ``backpressure`` and ``c1``, bit-exact on the release 1.4 RTL and both netlists in
       sign-off (run 24)
   * - P4
     - The locked bench compares the ID with the model's ``ID_VALUE``, 0x44514304 after the four locked patches,
       so a release 1.4 with ID 0x44514306 and no patch of its own fails the bench.
     - medium
     - eco/lp_id.patch, after the four locked patches, sets the ID to 0x44514306 in the model, the unit bench
       and the revision's tie cells, and nothing else. eco/faults/revision_06_bit1_low.patch leaves bit 1 of the
       revision on its tie-low cell and must fail the bench.
     - the bench on the release 1.4 sources, and sign-off's ``faults`` check (run 24)
   * - P5
     - The draft had ``make signoff`` judge only releases 1.4 and 2.0. Both hold their pins to release 1.3's DEF,
       and the chain of releases 1.0 to 1.3 was rebuilt but no longer compared.
     - medium
     - ``make signoff`` runs ``make release-digests``, which compares the rebuilt final DEFs of releases 1.0 to
       1.3 and 2.0 with their recorded digests, and then judges 1.4 and 2.0. ``make signoff-1.3`` and the
       earlier targets still judge those releases.
     - tests/release_digests_bad.sh, and the table of final DEF digests of the release run
