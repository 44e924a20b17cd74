Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 00 (00_multiplier_count.rst)
     - ca01d59
     - synthesis at N = 2, 3 and 4
     -
     -
     -
     -
     -
     - 14,311 to 16,192 with macros
   * - 01 (01_first_placement.rst)
     - ddfecaf
     - placement
     - -53.1 ps
     - 446 failing endpoints
     -
     -
     -
     -
   * - 02 (02_leakage_priced_synthesis.rst)
     - dc2d963
     - GDS, sign-off timing
     - -131 ps
     - -45.7 ns
     - +7.1 ps
     - 0
     - 0
     - 9,779
   * - 03 (03_signoff_1.rst)
     - a12d516
     - whole sign-off
     - +120.9 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 10,183
   * - 04 (04_signoff_2.rst)
     - ca01d59
     - whole sign-off, SIGNOFF PASS
     - +123.5 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 10,234
   * - 05 (05_clean_make_signoff.rst)
     - 5ae0146
     - make signoff from a clean checkout, SIGNOFF PASS
     - +123.5 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 10,234
   * - 06 (06_flow_signoff_correlation.rst)
     - 7d95aa8
     - GDS with the router aimed at sign-off, sign-off timing only
     - +37.4 ps
     - 0
     - +3.4 ps
     - 0
     - 0
     -
   * - 07 (07_signoff_aim_fixed.rst)
     - a2639b4
     - whole sign-off, SIGNOFF PASS
     - +37.9 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 9,675
   * - 08 (08_signoff_3.rst)
     - a84fb09
     - whole sign-off, SIGNOFF PASS, layout of release 1.0
     - +37.9 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 9,675
   * - 09 (09_release_1_0.rst)
     - cf4a2b6 (tag v1.0)
     - make signoff from a clean clone, and signoff run --release, both SIGNOFF PASS
     - +37.9 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 9,675
   * - 10 (10_eco_release_1_1.rst)
     - c77d6a3
     - release 1.1 ECO on the layout of run 08, whole sign-off, SIGNOFF PASS
     - +37.9 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 9,695
   * - 11 (11_release_1_1.rst)
     - 8ea6ff6
     - release 1.1: make signoff from a clean clone, and signoff run --release, both SIGNOFF PASS
     - +37.9 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 9,695
   * - 12 (12_bench_after_release.rst)
     - 1f16fe4
     - stronger bench on the layout of run 10, whole sign-off, SIGNOFF PASS
     - +37.9 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 9,695
   * - 13 (13_release_1_2_spares.rst)
     - 30e29dd
     - release 1.2: spare stage on the release 1.1 layout, whole sign-off with --record, SIGNOFF PASS
     - +34.0 ps
     - 0
     - +4.4 ps
     - 0
     - 0
     - 9,803
   * - 14 (14_metal_only_trial.rst)
     - f4d88c2
     - metal-only trial, revision 0x04 by wiring alone on the release 1.2 layout, whole sign-off, SIGNOFF PASS, 0 cells added or moved
     - +34.0 ps
     - 0
     - +4.4 ps
     - 0
     - 0
     - 9,803
   * - 15 (15_release_1_2.rst)
     - f4d88c2
     - release 1.2: make signoff from a clean clone, and signoff run --release, both SIGNOFF PASS
     - +34.0 ps
     - 0
     - +4.4 ps
     - 0
     - 0
     - 9,803
   * - 16 (16_release_1_3_metal.rst)
     - 9dd9c0e
     - release 1.3: metal-only stage on the release 1.2 layout, whole sign-off with --record, SIGNOFF PASS, 0 cells added, removed, resized or moved
     - +34.0 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 9,803
   * - 17 (17_release_1_3.rst)
     - 9dd9c0e
     - release 1.3: make signoff from a clean clone, and signoff run --release, both SIGNOFF PASS
     - +34.0 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 9,803
   * - 18 (18_grade_first_placement.rst)
     - 7969bda
     - release 2.0 grade: synthesis and placement at 833 ps
     - +42.6 ps (estimated wires)
     - 0
     -
     -
     -
     - 8,348 synthesized
   * - 19 (19_grade_first_signoff.rst)
     - ee3a44a
     - release 2.0 grade: GDS and whole sign-off, SIGNOFF FAIL on ir (19.4 / 17.3 mV against 16.7) and record
     - +38.3 ps
     - 0
     - +5.5 ps
     - 0
     - 0
     - 9,964
   * - 20 (20_grade_signoff.rst)
     - 043b307
     - release 2.0 grade with the reinforced grid: whole sign-off with --record, SIGNOFF PASS
     - +22.9 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 9,964
   * - 21 (21_release_2_0.rst)
     - 5f25613
     - releases 1.3 and 2.0: make signoff from a clean clone, both SIGNOFF PASS, and signoff run --release on the grade, SIGNOFF PASS
     - +22.9 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 9,964
   * - 22 (22_release_1_3_power.rst)
     - 883e91f
     - release 1.3's layout: sign-off's power and drop checks over the steady window of release 1.4 (79.02 mW, 27.06 mW of cells), and the power breakdown
     -
     -
     -
     -
     -
     -
   * - 23 (23_power_levers.rst)
     - 424248e to 43cdd84
     - release 1.4: trial layouts to GDS, one lever class at a time, judged by the own check and sign-off's power check (60.61 to 58.72 mW, cells 27.39 to 25.50 mW)
     - +38.3 to +10.0 ps (flow)
     - 0
     - +5.0 to +7.2 ps (flow)
     - 0, and 1 or 2 edges in three rejected trials
     - 0
     -
   * - 24 (24_lp_first_signoff.rst)
     - 43cdd84
     - release 1.4: whole sign-off, SIGNOFF FAIL on slew, mutants, the power goal and the record
     - +16.7 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 9,764
   * - 25 (25_lp_signoff_slew.rst)
     - 62f791a
     - release 1.4: whole sign-off stopped after electrical failed on four slew pins
     - +16.7 ps
     - 0
     - +5.9 ps
     - 0
     -
     - 9,764
   * - 26 (26_lp_signoff.rst)
     - 4ba87ec
     - release 1.4: whole sign-off with --record, SIGNOFF OPEN on the power goal (58.53 mW) and the mutant bar (25 of 30); make release-digests, 5 of 5 equal; CI from a clean clone of 30a98d9, 14 of 14
     - +16.7 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 9,764

WNS is setup at SS and hold at FF, from sign-off's own extraction where the run reached it. Cell area is
sign-off's, without fill, decap and taps.
