Runs
====

Each row is one run that decided something. Slack is at the slow corner
with the constraints' derates and uncertainty, on core_clk unless noted;
hold is at the fast corner. Cell area excludes the SRAM macros. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s1
     - fha_port
     - synthesis, HYPOTHESES = 16
     - -162 (ideal clocks, before repair)
     - -53,026
     - \-
     - \-
     - \-
     - 6,394
     - ``s1_synthesis_sizing.rst``
   * - s1
     - fha_top
     - synthesis
     - -118 (ideal clocks, before repair)
     - -29,772
     - \-
     - \-
     - \-
     - 9,535 (with SRAMs)
     - ``s1_synthesis_sizing.rst``
   * - p1
     - fha_port
     - placement, global route trial
     - -2.7
     - -2.7
     - \-
     - 53 tracks on 47 edges
     - \-
     - 7,480
     - ``p1_first_placement.rst``
   * - p1
     - fha_top
     - placement, global route trial
     - -246.9
     - -9,332
     - \-
     - 186 tracks on 179 edges
     - \-
     - 3,681
     - ``p1_first_placement.rst``
   * - b1
     - fha_top
     - RTL bench, twelve runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``b1_first_bench.rst``
   * - s2
     - fha_corr, fha_top
     - synthesis of units after the timing fixes
     - -67.9 (fha_corr), -34.0 (fha_top), ideal clocks
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``s2_unit_timing.rst``
   * - r1
     - fha_port
     - GDS, whole sign-off
     - +25.8
     - 0
     - +8.1 (shift, fast)
     - 0
     - 0 (router and deck)
     - 6,961
     - ``r1_first_route.rst``
   * - r1
     - fha_top
     - GDS
     - -10.6
     - -48.9
     - -143.6 (shift, slow)
     - 1 edge at global route, 0 after detailed routing
     - 0 (router)
     - \-
     - ``r1_first_route.rst``
   * - r2
     - fha_port
     - GDS, whole sign-off
     - +25.0
     - 0
     - +11.4
     - 0
     - 0 (router and deck)
     - 7,018
     - ``r2_final_route.rst``
   * - r2
     - fha_top
     - GDS after ECO, whole sign-off
     - +9.1
     - 0
     - +2.9 (shift, fast)
     - 1 edge at global route, 0 after detailed routing
     - 0 (router and deck)
     - \-
     - ``r2_final_route.rst``
   * - c1
     - fha_top
     - GDS after ECO, sign-off checks equiv, rtl, logic, macros and slack
     - -11.4
     - -11.4
     - -22.4 (shift, slow)
     - 1 edge at global route, 0 after detailed routing
     - 0 (router)
     - \-
     - ``c1_scan_ports.rst``
   * - f1
     - fha_port
     - GDS, sign-off slack and electrical
     - +22.0
     - 0
     - +12.5
     - \-
     - 0 (router)
     - \-
     - ``f1_flat_timing.rst``
   * - f1
     - fha_top
     - GDS after ECO, sign-off slack and electrical
     - +6.7
     - 0
     - -6.6 (shift, slow)
     - \-
     - 0 (router)
     - \-
     - ``f1_flat_timing.rst``
   * - g1
     - both
     - gate simulation of the layouts of r2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``g1_gate_simulation.rst``
   * - r3
     - fha_port
     - GDS, whole sign-off (SIGNOFF PASS)
     - +21.7
     - 0
     - +9.3 (shift, fast)
     - \-
     - 0 (router and deck)
     - 6,993
     - ``r3_closure.rst``
   * - r3
     - fha_top
     - GDS after ECO, whole sign-off (27 pass, clocks fails)
     - +0.9
     - 0
     - +3.8 (worst mode and corner)
     - \-
     - 0 (router and deck)
     - 5,657
     - ``r3_closure.rst``
   * - r4
     - fha_port
     - rebuilt unchanged from r3, release run (SIGNOFF PASS)
     - +21.7
     - 0
     - +9.3 (shift, fast)
     - \-
     - 0 (router and deck)
     - 6,993
     - ``r4_closure.rst``
   * - r4
     - fha_top
     - GDS after ECO, whole sign-off (SIGNOFF PASS)
     - +2.8
     - 0
     - +2.1 (shift, fast)
     - \-
     - 0 (router and deck)
     - 5,207
     - ``r4_closure.rst``
   * - r5
     - fha_top
     - release run on the layout of r4 (SIGNOFF PASS)
     - +2.8
     - 0
     - +2.1 (shift, fast)
     - \-
     - 0 (router and deck)
     - 5,207
     - ``r5_closure.rst``
   * - r5
     - fha_top
     - GDS after ECO with the window repair, release run (SIGNOFF PASS)
     - +9.5
     - 0
     - +1.8 (shift, fast)
     - \-
     - 0 (router and deck)
     - 5,207
     - ``r5_closure.rst``
   * - r6
     - fha_port
     - GDS with the peak fix and the outline of RTL freeze (sign-off slack
       fails shift output hold on ``scan_out[0]``)
     - +20.4
     - 0
     - -4.9 (shift, fast, output)
     - \-
     - \-
     - 7,042
     - ``r6_closure.rst``
   * - r6
     - fha_port
     - GDS with delay cells ahead of ``scan_out``, release run (SIGNOFF PASS)
     - +23.6
     - 0
     - +13.1 (func, fast)
     - \-
     - 0 (router and deck)
     - 7,044
     - ``r6_closure.rst``
   * - r6
     - fha_top
     - GDS after ECO, attempts r6a to r6i (see the record)
     - -12.1 to +10.5
     - \-
     - +1.9 to +3.9 (shift, fast)
     - \-
     - \-
     - \-
     - ``r6_closure.rst``
   * - r6
     - fha_top
     - GDS after ECO with own scan_clk feeds and the second repeater pass
       (r6l), release run
     - +7.1
     - 0
     - +7.0 (func and shift, fast)
     - \-
     - 0 (router and deck)
     - 4,928
     - ``r6_closure.rst``
   * - r7
     - fha_port
     - GDS with the memory clocks padded to the registers' mean, release
       run (SIGNOFF PASS)
     - +24.6
     - 0
     - +12.5 (shift, fast)
     - \-
     - 0 (router and deck)
     - 7,045
     - ``r7_closure.rst``
   * - r7
     - fha_top
     - GDS after ECO on the new partition views, release run (SIGNOFF PASS)
     - +15.4
     - 0
     - +5.7 (shift, slow)
     - \-
     - 0 (router and deck)
     - 4,794
     - ``r7_closure.rst``
   * - r7
     - fha_top
     - attempts r7x, r7y, r7v, r7w and r7w2 on the flat hold of the layout
       tool's sessions (see the record); none released
     - +14.3 (r7w)
     - \-
     - +7.4 (r7w)
     - \-
     - \-
     - 4,833 (r7w)
     - ``r7_closure.rst``
   * - r8
     - fha_port
     - the layout of r7, GDS written without dates, release run (SIGNOFF
       PASS)
     - +24.6
     - 0
     - +12.5 (shift, fast)
     - \-
     - 0 (router and deck)
     - 7,045
     - ``r8_closure.rst``
   * - r8
     - fha_top
     - GDS after ECO with the verdict outputs held to 70 ps and BUFx2 on the
       window strobe's branches, release run (SIGNOFF PASS)
     - +10.3
     - 0
     - +6.6 (func, fast)
     - \-
     - 0 (router and deck)
     - 4,802
     - ``r8_closure.rst``
   * - c2
     - both
     - placed layouts of 85298a8, floorplan and scan check, sign-off
       coverage and crossings
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``c2_ci_checks.rst``
   * - r9
     - fha_port
     - GDS from the repaired RTL of 6bfb0fb, release run (SIGNOFF PASS)
     - +46.6
     - 0
     - +11.2 (shift, fast)
     - \-
     - 0 (router and deck)
     - 7,121
     - ``r9_closure.rst``
   * - r9
     - fha_top
     - GDS after ECO from the repaired RTL of 6bfb0fb, release run (SIGNOFF
       PASS)
     - +3.6
     - 0
     - +2.7 (shift, fast)
     - \-
     - 0 (router and deck)
     - 4,937
     - ``r9_closure.rst``
   * - c3
     - both
     - layouts of r9: hand-off reports with the own sessions' loading order
       mended, bench steps for a cut frame's last beat and numPrbu = 0,
       sign-off's function checks
     - +8.4 (fha_top, own session)
     - 0
     - +1.0 (fha_top, shift, fast, own session)
     - \-
     - \-
     - \-
     - ``c3_reports_tests.rst``
   * - r10
     - fha_port
     - GDS from the repaired parser of 89d8118, release run (SIGNOFF PASS)
     - +21.5
     - 0
     - +13.1 (func, fast)
     - \-
     - 0 (router and deck)
     - 7,043
     - ``r10_abort_records.rst``
   * - r10
     - fha_top
     - GDS after ECO with its passes repeated (4209883), release run
       (SIGNOFF PASS)
     - +11.8
     - 0
     - +5.0 (shift, fast)
     - \-
     - 0 (router and deck)
     - 4,742
     - ``r10_abort_records.rst``
