r13: sign-off of run r12's database, and release 1.1
====================================================

Run r13 is ``make signoff`` from a clean checkout of ``c201480``, which differs from r12's commit only
in the pending list, which no longer holds the slew row, and in documents. Every stage of the flow was
reused from r12 by its content stamps, from a copy of r12's build folder, so the database is r12's
(picture in the r12 record). The sign-off command's record of the figures (``--record``) was committed
with the r12 record as ``4248c60``, and ``signoff run --release`` ran from a clean checkout of that
commit on the same results. Release 1.1 is commit ``4248c60``.

Sign-off
--------

From ``build/make-signoff``::

    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  routing      6 of 6 items passed, 796 s
    PASS  lvs          11 of 11 items passed, 965 s
    PASS  drc          3 of 3 items passed, 2929 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4709e+05 wire_length_um=2.0498e+06 power_mw=100.57 period_ns=7.142 setup_slack_ns=0.19831 hold_slack_ns=0.0663 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log

DRC ran with the kit's extra rules. The record check is not applicable in a run that writes the
record; the release run below compares it. The figures equal r12's, as they must on the same database.
The mutation check still notes the two survivors that the verification document explains (an inverted
clock at one lane's sum gate, and one bit of the slot edge in the slicer's sample register enable).

Our own checks::

    FLOORPLAN CHECK PASS
    worst ratio over 100 um: 1.19 (lane 15 bit 8 to u_tree/_2819_/A)
    LANE NETS PASS
    scan     clk      14        14    2050    2187    2286    236       2147       139    300     ok
    PORT CLOCKS PASS
    SCAN SHIFT PASS
    XCHECK PASS: 32 results and 9 register reads known
    VIEWS CHECK PASS

The views' read-back (66 lines in ``build/views/views_check.txt``) holds the timing of the netlist,
SPEF and SDC to the views' own reports within 5 ps (largest difference 3.5 ps, fast-corner setup) and
each corner's Liberty model to the flat block within 10 ps (largest 3.9 ps). The views read
slow-corner setup at 0.2131 ns against sign-off's 0.1983 ns, the clock port's driver, as the r12
record shows.

Release
-------

From the release run's own lines (``--release``, so DRC without the kit's extra rules)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  routing      6 of 6 items passed, 520 s
    PASS  lvs          11 of 11 items passed, 699 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4709e+05 wire_length_um=2.0498e+06 power_mw=100.57 period_ns=7.142 setup_slack_ns=0.19831 hold_slack_ns=0.0663 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is signed off: the release run passes every check that applies, the record among them,
and ``make signoff`` before it passed with our own checks. It closes the one miss of release 1.0.
The pending list holds only two weaknesses of the flow under our own keys, the ECO's reroute of the
clock nets and the wide setup margin before routing, and no miss of any check.

Repeat from the documents commit (run r14)
------------------------------------------

Run r14 repeated ``make signoff`` from a clean checkout of ``f67a5b0``, the commit that records
release 1.1, on a copy of the same build folder, without ``--record``, so that the record check
compares the committed figures. Every stage was reused by its stamps::

    PASS  drc          3 of 3 items passed, 3209 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log
