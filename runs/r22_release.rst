r22: release 1.4
================

Release 1.4 is commit ``65a2561``. It holds the design, flow and constraints of release 1.3
unchanged. Since then the documents were edited, CI installs Tcl, and ``signoff/pending`` gained one
row: the sign-off limits plan 66,000 synthesized cells for a block of about 33,000. The pending list
is an input of the sign-off command, and no full run had read it with that row. We ran
``make signoff NUM_CORES=12`` from a clean checkout of ``65a2561`` into an empty build folder, and
then ``signoff run signoff/gavarnie_ec.toml --release`` on its results.

Each of the 20 stage databases from ``1_synth.odb`` to ``6_final.odb`` is byte for byte the one
kept in r19's build folder, which r21 also rebuilt (``6_final.odb`` md5
``af58820442e3184de07430ecffc5ffe3``). From the ECO's log::

    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    ECO after: setup 0.203 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)

The flow took 118 minutes to GDS (detailed routing 46, the ECO 39), and the whole ``make signoff``
176 minutes, against 102 and 152 in r21 on the same database. ``make pictures`` drew the layout
picture identically to r17's, and the placement picture by unit differs from r21's only in the
database path of its title, so neither is committed again.

``make signoff``
----------------

From ``build/make-signoff``::

    PASS  size         2 of 2 items passed, 21 s
            note: the design has 31939 of the 66000 cells planned
    PASS  slack        42 of 42 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 318 s
            note: survivor 11 (all): rtl/ec_clock_gate.sv:9: g_lane[0].u_lane.u_pass_gate.clk inverted at pin CLK of g_lane[11].u_lane.u_sum_gate.u_cell
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 90 (control): rtl/ec_slicer.sv:29: u_slicer.slot_edge[1] inverted as the condition of 'sample <= sample_q;', in the logic of u_slicer.sample
    PASS  routing      6 of 6 items passed, 720 s
    PASS  lvs          11 of 11 items passed, 1006 s
    PASS  drc          3 of 3 items passed, 3468 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log

All 30 checks that apply passed, DRC with the kit's extra rules, and the pending row did not change
the outcome. Our own checks gave::

    FLOORPLAN CHECK PASS
    worst ratio over 100 um: 1.19 (lane 15 bit 8 to u_tree/_2819_/A)
    LANE NETS PASS
    scan     clk      14        14    2050    2187    2286    236       2147       139    300     ok
    PORT CLOCKS PASS
    chain 7: 77 flops, 64 bits out after 77 shifts
    SCAN SHIFT PASS
    XCHECK PASS: 32 results and 9 register reads known
    VIEWS CHECK PASS

``build/views/views_check.txt`` is r21's line for line, apart from the folder named on its first
line. The views read slow-corner setup at +0.2174 ns and fast-corner hold at +0.0067 ns
(``hwdata[13]``), and the Liberty models are within 4.1 ps of the flat block.

Release run
-----------

From ``signoff run signoff/gavarnie_ec.toml --release`` (DRC without the kit's extra rules), 18
minutes::

    signoff 1.6d: gavarnie_ec (block, ihp-sg13g2)
    PASS  size         2 of 2 items passed, 21 s
            note: the design has 31939 of the 66000 cells planned
    PASS  mutants      2 of 2 items passed, 320 s
            note: survivor 11 (all): rtl/ec_clock_gate.sv:9: g_lane[0].u_lane.u_pass_gate.clk inverted at pin CLK of g_lane[11].u_lane.u_sum_gate.u_cell
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 90 (control): rtl/ec_slicer.sv:29: u_slicer.slot_edge[1] inverted as the condition of 'sample <= sample_q;', in the logic of u_slicer.sample
    PASS  slack        42 of 42 items passed, 229 s
    PASS  routing      6 of 6 items passed, 706 s
    PASS  lvs          11 of 11 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's mutant table counts 29 of 30 caught over all modules (one more proved equivalent)
and 19 of 20 in control logic. ``make signoff`` wrote its table to the same folder, which the release
run then replaced, so for that run only its notes remain, and they name the same two survivors and
the same mutant set aside. This time the release run also set mutant 107 aside by rule and drew
again, where r21's release run kept it and caught 18 of 20. The two survivors are explained in the
verification notes.

Release 1.4 is signed off. Both runs end in ``SIGNOFF PASS`` with the record compared, our own
checks and the views' read-back pass, and the one pending row is no miss. The figures equal those
of releases 1.2 and 1.3.

The GDS differs from r21's in bytes, but a one-off read of both files record by record found every
record equal apart from the time stamps of the library and structure headers. That comparison is not
part of the flow.
