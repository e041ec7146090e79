r10: antenna rounds and hold margin, and release 1.0
====================================================

Run r10 took r09's routed database, before the ECO, through the ECO stage of commit ``9ddbd72``: the
antenna repair repeated while any net is over the ratio, and 100 ps of hold margin instead of 40. Every
stage before the ECO was reused from r09 by its content stamp. ``make signoff`` then ran from the
checkout at ``9317a4c``, which changes only documents and the pending list. The sign-off command's
record of the figures was written by a run of its own on the same database (``--only`` the checks
that give the figures, ``--record``), committed as ``af04cc4``, and ``signoff run --release`` ran from
that commit on the same results. Release 1.0 is commit ``af04cc4``.

.. image:: r10_layout.png
   :width: 480

The ECO
-------

From its log::

    ECO before: setup 0.126 ns (TNS 0.000), hold -0.054 ns (TNS -0.679)
    [INFO ANT-0002] Found 5 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 0 net violations.
    ECO after: setup 0.212 ns (TNS 0.000), hold 0.092 ns (TNS 0.000)

Two rounds of diodes cleared the antennas. The hold margin cost 816 hold cells, 13,325 um2 (1.8% of the
cell area at floorplan), against 5,715 um2 in r08.

Sign-off
--------

``make signoff`` ran every check of the sign-off command, our own checks and the views side by side.
Its verdict, with the kit's extra DRC rules, which the release run leaves out::

    PASS  drc          3 of 3 items passed, 3154 s
    PASS  record       18 of 18 items passed, 0 s
    FAIL  electrical   17 of 19 items passed, 281 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_preload/u_macro/A_DIN[24] 0.6246 ns (at most 0.5952)
    SIGNOFF FAIL gavarnie_ec (not signed off): 29 passed; failed: electrical;
        not applicable: frozen, rebuilt, levels, faults

Our own checks: the floorplan check passes (45.61% at floorplan), lane-to-tree passes (227 connections
over 100 um, the worst at 1.41 times its Manhattan distance), the scan shift flushes all eight chains,
the four-state check passes, and the views read back within their tolerances (models within 3.4 ps).
The port-clock check fails on the scan group as in r09, since the clock tree is r09's::

    scan     clk      14        14    2037    2265    2446    409       2183       262    300   FAIL

Release
-------

From the release run's own lines::

    PASS  lock         2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed, 237 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_preload/u_macro/A_DIN[24] 0.6246 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_preload/u_macro/A_DIN[24] 0.6246 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 901 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL gavarnie_ec (not signed off): 29 passed; failed: electrical;
        not applicable: frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.21218 hold_slack_ns=0.092004 power_mw=99.917 cell_area_um2=8.4757e+05
        wire_length_um=2.0451e+06 synth_cells=33308 die_area_um2=2.077e+06 die_aspect_ratio=1.2501

Release 1.0 is therefore not signed off. Its one miss is the slew at one memory data input, 29 ps over
the pin's limit of 0.5952 ns. The net runs from the input buffer of an AHB data bit at the north edge to
the preload memory, and the ECO's reroute of every net took it over the limit, where r09 had passed. The
ECO now repairs slew and capacitance with 10% margin (``f7fb1c0``), which run r11 took to 0.615 ns, still over. Apart
from our own port-clock check, every other check passes.

Hand-off views
--------------

``make views`` wrote the views from r10's database, and ``make views-check`` read each of them back
(``build/views/views_check.txt``, 66 lines, all PASS)::

    PASS: SPEF slow: capacitance unit 1.12 pF, expected 1.12
    PASS: LEF: every port of the database is a LEF pin (152 of 152)
    PASS: LEF: pin direction, layer and shapes agree with the database (0 pins differ)
    PASS: LEF: Metal1 obstruction covers 100.00% of the block outside the keep-out and 0.00% of the keep-out square
    PASS: LEF: no TopMetal1 obstruction over the supply pins (0 found)
    PASS: GDS: top cell box (0.000, 0.000)-(1611.360, 1288.980) um, LEF size (1611.36, 1288.98)
    PASS: GDS: a label on the pin's layer inside its shape for every LEF pin (152 of 152)
    PASS: sta func slow setup: worst slack 0.2268 ns read back, 0.2268 ns reported (tolerance 5 ps)
    PASS: sta func fast hold: worst slack 0.0950 ns read back, 0.0950 ns reported (tolerance 5 ps)
    PASS: Liberty slow: 28 port timings within 10 ps of the flat block, 0 differ, largest -3.4 ps (eq_sample[0] output)
    VIEWS CHECK PASS

The read-back is held to the views' own reports. Against sign-off's figures of the same run, the views
read setup 0.227 ns where sign-off reads 0.212 ns (slow corner) and hold 0.095 ns where sign-off reads
0.092 ns (fast corner). The 15 ps on setup were not traced to their cause in this session.
