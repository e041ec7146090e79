Runs
====

Each run that decided something, with its record. Slack is at the slow corner (1.08 V, 125 C) with
5% derate and 0.215 ns setup uncertainty; hold is the worst over the slow and fast corners. Overflow is
the placer's routing estimate until a global route exists. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``46ef341`` (16 lanes)
     - synthesis
     -
     -
     -
     -
     -
     - 749,860
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - ``dd86c86``
     - detailed placement
     - -3.29
     - -7,041
     - not timed
     - 9.85% of tiles (estimate)
     -
     - 715,256 at floorplan
     - `r02 <r02_first_placement.rst>`_
   * - r03
     - ``dd86c86``
     - clock tree with repair
     - -0.76
     - -131
     - met
     - not routed
     -
     - about 722,000
     - `r03 <r03_clock_tree_trial.rst>`_
   * - r04
     - ``dd86c86``
     - route, GDS, sign-off trial
     - -0.85
     - -154
     - -0.038 (fast)
     - 0 (global route)
     - 0 router markers, 1 short
     - about 722,000
     - `r04 <r04_signoff_trial.rst>`_
   * - r05
     - ``60366db`` RTL, ``472115e`` flow
     - GDS and sign-off
     - -0.40
     - -1.72
     - -0.005 (fast)
     - 0 (global route)
     - 0 router markers, 1 short
     - 870,781
     - `r05 <r05_first_full_pass.rst>`_
   * - r06
     - ``ae7d1d2``
     - global route (detailed routing not finished)
     - +0.001 (flow estimate)
     - 0
     - met with 60 ps (flow estimate)
     - 0
     - not routed
     - about 870,000
     - `r06 <r06_rerun_with_fixes.rst>`_
   * - r07
     - ``4feace1``
     - GDS and sign-off, from a clean checkout
     - +0.031
     - 0
     - -0.014 (fast)
     - 0 (global route)
     - 0 router markers, 1 short, 844 TV1.a
     - 890,036
     - `r07 <r07_first_pass_verdict.rst>`_
   * - r08
     - ``29f3406`` flow, ``46e359f`` ECO
     - ECO and sign-off without DRC and LVS
     - +0.262 (ECO)
     - 0
     - +0.006 (ECO)
     - 0 (global route)
     - 1 short, 9,646 Min_Area
     - 840,733
     - `r08 <r08_timing_eco.rst>`_
   * - r09
     - ``11a9913``, ECO ``e7dd942``
     - GDS and sign-off, from a clean checkout
     - +0.198 (ECO)
     - 0
     - met (sign-off)
     - 0 (global route)
     - DRC, routing and LVS clean, 2 antenna nets
     - 842,341
     - `r09 <r09_strap_pitch.rst>`_
   * - r10
     - ``9ddbd72`` ECO, release 1.0 ``af04cc4``
     - ECO on r09, sign-off and release run
     - +0.212
     - 0
     - +0.092 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 847,572
     - `r10 <r10_release.rst>`_
   * - r11
     - ``f7fb1c0`` ECO
     - ECO on r09, partial sign-off
     - +0.186 (ECO)
     - 0
     - +0.085 (ECO)
     - 0 (global route)
     - antennas clean, 1 slew pin
     -
     - `r11 <r11_slew_margin.rst>`_
   * - r12
     - ``d633323``
     - every stage from synthesis, ``make signoff`` from a clean checkout
     - +0.198
     - 0
     - +0.066 (ECO)
     - 0 (global route)
     - DRC, LVS, routing and antennas clean; stale pending row
     - 847,085
     - `r12 <r12_memory_input_buffers.rst>`_
   * - r13
     - ``c201480``, release 1.1 ``4248c60``
     - ``make signoff`` on r12's database and release run
     - +0.198
     - 0
     - +0.066 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 847,085
     - `r13 <r13_release.rst>`_
   * - r14
     - ``f67a5b0``
     - ``make signoff`` on r12's database, record compared
     - +0.198
     - 0
     - +0.066 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 847,085
     - `r14 <r13_release.rst>`_
   * - r15
     - ``f67a5b0`` with no setup margin (not committed)
     - global route, from r12's placement
     - +0.003 (estimate)
     - 0
     - +0.031 (estimate)
     - 0 (global route)
     -
     - 1,132,267 design area with macros
     - `r15 <r15_setup_margin_trial.rst>`_
   * - r16
     - ``58c5154`` with an ECO that keeps the clock wires (not committed)
     - ECO detailed route, stopped
     - +0.228 (ECO, before repair)
     - 0
     - +0.050 (ECO repair)
     - 0 (global route)
     - 20,262 router markers after 3 iterations
     -
     - `r16 <r16_eco_clock_wires_trial.rst>`_
   * - r17
     - ``58c5154`` with the ECO patch in its record (not committed)
     - ECO, GDS and the sign-off command (PASS), not ``make signoff``
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r17 <r17_eco_clock_wires_kept.rst>`_
   * - r18
     - ``0b63101``
     - ``make signoff`` (PASS), ECO keeping the clock wires in the flow
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r18 <r18_eco_in_flow.rst>`_
   * - r19
     - ``2b395f4`` (release 1.2)
     - ``make signoff`` and the release run (both PASS), on r18's database
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r19 <r19_release.rst>`_
   * - r20
     - ``2b395f4`` (release 1.2), empty build folder
     - GDS, from synthesis; database identical to r18's
     - +0.203 (ECO)
     - 0
     - +0.044 (ECO)
     - 0 (global route)
     - not checked (same database as r19)
     - 842,780
     - `r20 <r20_rebuild.rst>`_
   * - r21
     - ``bb25cfb`` (release 1.3), empty build folder
     - ``make signoff`` from synthesis and the release run (both PASS); database identical to r18's
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r21 <r21_release.rst>`_
   * - r22
     - ``65a2561`` (release 1.4), empty build folder
     - ``make signoff`` from synthesis and the release run (both PASS); database identical to r18's
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r22 <r22_release.rst>`_
   * - r23
     - ``b98a7f3`` (documents after release 1.4), r22's build folder
     - release run only (PASS)
     - +0.203
     - 0
     - +0.044 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 842,780
     - `r23 <r23_release_check.rst>`_
   * - r24
     - ``65a2561`` (release 1.4), r22's build folder
     - power breakdown at the workload (100.34 mW)
     -
     -
     -
     -
     -
     - 842,780
     - `r24 <r24_power_breakdown.rst>`_
   * - r25
     - ``bf5e4fa`` (release 1.5, tap banks), empty build folder
     - ``make signoff`` from synthesis and the release run (both PASS); 72.96 mW, clock skew 0.412 ns
     - +0.292
     - 0
     - +0.021 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 868,782
     - `r25 <r25_tap_banks.rst>`_
   * - r26
     - ``65a2561`` with clock tree attempts A1 to A7
     - clock tree, seven times from r22's placement; skew 0.552 to 0.301 ns (estimate)
     - +0.103 (estimate)
     -
     - +0.019 (fast, estimate)
     -
     -
     -
     - `r26 <r26_clock_tree_study.rst>`_
   * - r27
     - ``fd4186e`` (designed tree), empty build folder
     - detailed routing, stopped; skew 0.336 ns at the clock tree (estimate)
     - +0.100 (estimate)
     -
     - +0.030 (fast, estimate)
     -
     -
     -
     - `r27 <r27_clock_tree_banks.rst>`_
   * - r28
     - ``dbd258a`` (release 1.6, revised trim), empty build folder
     - ``make signoff`` from synthesis and the release run (both PASS); 69.85 mW, clock skew 0.230 ns
     - +0.253
     - 0
     - +0.045 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 855,419
     - `r28 <r28_clock_trim.rst>`_
   * - r29
     - ``59a4654`` (release 1.7, reset repairs), empty build folder
     - ``make signoff`` from synthesis and the release run (both PASS); 68.16 mW, clock skew 0.263 ns
     - +0.087
     - 0
     - +0.048 (fast)
     - 0 (global route)
     - DRC, routing, LVS and antennas clean
     - 853,105
     - `r29 <r29_reset_repairs.rst>`_
