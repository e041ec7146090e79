r23: release run on the documents after release 1.4
====================================================

Since release 1.4 (``65a2561``) only the README, the documents and the run records have changed, at
``b98a7f3``. Those are inputs of the sign-off command too, so we ran
``signoff run signoff/gavarnie_ec.toml --release -j 8`` from that commit on r22's build folder, with
an output folder of its own. Nothing was rebuilt. The run took 18 minutes::

    signoff 1.6d: gavarnie_ec (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 768 s
            note: survivor 11 (all): rtl/ec_clock_gate.sv:9: g_lane[0].u_lane.u_pass_gate.clk inverted at pin CLK of g_lane[11].u_lane.u_sum_gate.u_cell
            note: survivor 90 (control): rtl/ec_slicer.sv:29: u_slicer.slot_edge[1] inverted as the condition of 'sample <= sample_q;', in the logic of u_slicer.sample
            note: survivor 107 (control): rtl/ec_sequencer.sv:150: u_sequencer.pass_sample_q is never reset
    PASS  lvs          11 of 11 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r22's. The mutant table differs, as it did in r21. This draw kept mutant 107
where r22's release run set it aside by rule and drew again, so it counts 29 of 30 caught over all
modules (one more proved equivalent) and 18 of 20 in control logic, and the check passed. The three
survivors are those that the verification notes explain. The documents of ``b98a7f3`` therefore
pass the release bars with the database of release 1.4, and the release stays ``65a2561``.
