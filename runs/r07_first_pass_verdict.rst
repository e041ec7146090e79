r07: the verdict of the first full pass
=======================================

Commit ``4feace1`` holds every fix of r05: the increment mask before its register (RTL ``adc6110``),
synchronizer first stages kept off chain ends, repair margins of 30% capacitance, 20% slew and 60 ps
hold, reset trees sized after the clock tree, and Metal5 straps at a pitch of 13 rows with an offset of
6.5 rows. It also fixes the die at the r05 outline. ``make signoff`` ran from a clean checkout of that
commit in a build folder of its own, from synthesis to the sign-off command and our own checks, with
``--record``.

.. image:: r07_layout.png
   :width: 480

From the logs::

    Floorplan: die 1611.36 x 1288.98 um, cells 741832 um2, memories 291510 um2, starting utilization 45.61%
    grt:  timing__setup__ws 0.005, timing__hold__ws 0.056 (flow estimate)
    SIGNOFF FAIL gavarnie_ec (not signed off): 22 passed; failed: crossings, slack, electrical, record;
        open: routing, drc, lvs; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable only because this checkout sat outside the project's usual folder, so
the locked limits were not found beside it. Every other check ran.

What r07 cleared
----------------

Setup now passes at every corner: the worst slack is +0.031 ns at the slow corner, against -0.401 ns in
r05. The crossings check passes, so no scan chain ends on a synchronizer's first stage. Both now fail
only because their rows in ``signoff/pending`` are stale, and those rows are removed. Bench, coverage,
mutants, equivalence, gate-level simulation, power (118.8 mW) and IR drop (0.157%) pass, and so do
all of our own checks (floorplan, lane-to-tree lengths with a worst ratio of 1.18 over 100 um, port
clocks, scan shift through all eight chains, four-state reset).

What r07 still misses
---------------------

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.013892 ns, g_lane[15].u_lane/chain_out_word[16]$_DFF_P_/Q
        to u_snapshot/u_macro/A_DIN[16]; 1 of 16337 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_preload/u_macro/A_DIN[25] 0.611 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_snapshot/u_macro/B_DOUT[8] 69.59 fF (at most 64)
   fail shorts: 1 shorts: VDD to VSS on Metal5 at 123.480 207.900 um
   fail rule/TV1.a: 844 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (840.42, 650.16) ...
   fail lvs shorts: VDD with VSS

The hold and electrical misses are one pin each, all on memory pins, where the flow's nominal estimate
read less capacitance than sign-off's slow-corner extraction. The supply short and TV1.a have one cause.
pdngen puts the VSS straps half a pitch from the VDD straps, so with a pitch of 13 rows every second
strap fell on a row boundary. The layout at the short shows a VDD strap from y = 206.80 to 209.00 um
over the VSS rail at y = 207.90 um, whose via stack to TopMetal1 has a Metal5 pad (207.59 to 208.21 um)
inside the strap. The TV1.a markers sit along y = 650.16 um, also a row boundary, where a strap's
TopVia1 cuts fall onto its own rail's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup, slow corner
     - -0.401 ns, 9 endpoints
     - +0.031 ns
   * - Hold, fast corner
     - -0.005 ns, 2 endpoints
     - -0.014 ns, 1 endpoint
   * - Capacitance misses
     - 16 pins, up to 89.4 fF
     - 1 pin, 69.6 fF
   * - Cell area at the end
     - 870,781 um2
     - 890,036 um2
   * - Power at the workload
     - 119.4 mW
     - 118.8 mW
   * - Supply shorts, TV1.a markers
     - 1, 524
     - 1, 844

The cell area grew 20.0% from floorplan to global route. ``scripts/area_growth.py`` splits it: clock
tree 87,539 um2 (11.8%), reset trees 27,196 um2 (3.7%), setup and electrical repair 25,637 um2 (3.5%),
hold repair 5,470 um2 (0.7%), the rest under 0.3%. Every clock-tree buffer was ``sg13g2_buf_16``.

What followed
-------------

The RTL needs no change for any of these misses, so the RTL freeze is declared at ``adc6110``. The
straps move to a pitch of 14 rows (run r09). The memory pins get a buffer of their own, the estimates
are scaled by corner, and a timing ECO on the routed database repairs against extracted parasitics
(run r08). The clock tree uses ``sg13g2_buf_8`` and the reset trees' leaves ``sg13g2_buf_2``.
