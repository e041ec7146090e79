r19: release 1.2
================

Release 1.2 is commit ``2b395f4``. It differs from ``0b63101``, the commit of run r18, only in
documents, one figure of the specification and ``runs/signoff.csv``, which holds r18's figures. Two
runs were made from clean checkouts of ``2b395f4``, each on its own copy of r18's build folder, so
every stage of the flow was reused by its content stamps and the database is r18's (picture in the
r17 and r18 records).

``make signoff``
----------------

Run without ``--record``, so the record check compares the committed figures. From
``build/make-signoff``::

    PASS  electrical   19 of 19 items passed, 121 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  drc          3 of 3 items passed, 2455 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log

DRC ran with the kit's extra rules. Our own checks gave the lines of r18 (``FLOORPLAN CHECK PASS``,
``LANE NETS PASS`` with a worst ratio of 1.19 over 100 um, ``PORT CLOCKS PASS``, ``SCAN SHIFT PASS``,
``XCHECK PASS``, ``VIEWS CHECK PASS``).

Release run
-----------

From ``signoff run signoff/gavarnie_ec.toml --release`` (DRC without the kit's extra rules)::

    signoff 1.6d: gavarnie_ec (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  lvs          11 of 11 items passed, 736 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is signed off: both runs end in ``SIGNOFF PASS`` with the record compared, our own checks
pass, and the pending list is empty. Against release 1.1 it has 4,305 um2 less cell area, 102 hold
cells in the ECO instead of 365, +0.203 ns of setup instead of +0.198 ns, and +0.044 ns of hold at
the fast corner instead of +0.066 ns. The ECO's hold margin is now 50 ps, and its own hold figure
agrees with sign-off's within 1 ps.
