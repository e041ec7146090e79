r09: straps mid-row, from a clean checkout
==========================================

Run r09 started from a clean checkout of commit ``11a9913``, with the frozen RTL and the flow of r08
plus the Metal5 straps at a pitch of 14 rows, so that both nets' straps lie in the middle of a row. It
ran from synthesis in a build folder of its own. The checkout was brought forward to later commits
while the flow ran, and each of them changed only the ECO stage, documents and records. The stages
before the ECO ran once.

.. image:: r09_layout.png
   :width: 480

Two rounds of the ECO
---------------------

From the flow's logs::

    Floorplan: die 1611.36 x 1288.98 um, cells 741832 um2, memories 291510 um2, starting utilization 45.61%
    ECO before: setup 0.126 ns (TNS 0.000), hold -0.054 ns (TNS -0.679)
    ECO after: setup -0.839 ns (TNS -14.659), hold 0.041 ns (TNS 0.000)      (first round, bb9ac48)
    ECO after: setup 0.198 ns (TNS 0.000), hold -0.025 ns (TNS -0.025)       (second round, e7dd942)

In the first round, ``repair_design`` split a net of fanout 9 with a new ``sg13g2_buf_1``, which then
drove eight loads on 338 fF with a 2.1 ns slew. The ECO had read only the SPEF, so the resizer had no
estimate for a net that it created, saw the new buffer's wire as free, and found no setup violation.
With the placement estimate set before the SPEF is read, the second round saw -0.247 ns after
``repair_design`` and removed the buffer again::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.247 | -9.9 | -0.6 |  9 | g_lane\[0\].u_lane/taps\[0\]$_DFF
       2* |  1 |  0 |  0 |  0 |  0 | -0.0% |  0.126 | -9.6 |  0.0 |  9 | g_lane\[7\].u_lane/taps\[3\]$_DFF
    [INFO RSZ-0046] Found 142 endpoints with hold violations.
        final |  0 | 36 |  0 | +0.2% | 0.040 | 0.000 | g_lane[2].u_lane/taps[107]$_DFF_PN0_/SCD

Hold was repaired to +40 ps against the estimates, but one endpoint missed by 25 ps as routed. It is the
input path from ``dec_final_valid`` into ``u_sequencer/final_in_valid_q``. That register's clock arrives
170 ps after the mean arrival that the port's budget counts from, and the ECO's reroute, which takes the
clock nets as well, moved it by about 65 ps. The ECO's hold margin is now 100 ps (run r10).

Sign-off
--------

``make signoff`` ran on the routed database from the checkout at ``4cd4207``, whose pending list held the
hold endpoint above. Sign-off times one corner in a session and found no hold miss, so those rows were
stale. The straps in the middle of a row removed the supply short: the routing check and LVS pass. The
lines that differ from r08::

    PASS  lock         2 of 2 items passed
    FAIL  antenna      fail nets: 2 nets break an antenna rule: update_increments[15] on Metal4
                       (ratio 213.92, at most 200.00), net3804 on Metal4 (ratio 418.88, at most 200.00)
    PASS  electrical   19 of 19 items passed
    FAIL  slack        fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed

DRC then passed as well, in 3,081 s, and the verdict was::

    SIGNOFF FAIL gavarnie_ec (not signed off): 27 passed; failed: antenna, slack;
        not applicable: frozen, rebuilt, levels, faults, record

The ECO had repaired antennas once, and its check then still found 2 of the 6 nets over the ratio, the
same 2 that sign-off reports. The ECO now repeats the repair while any net remains (run r10).

Of our own checks, the floorplan, lane-to-tree (worst ratio 1.41 over 100 um, 229 such connections),
scan shift, four-state and view read-back checks pass. The port-clock check fails on the scan group::

    scan     clk      14        14    2037    2265    2446    409       2183       262    300   FAIL

The 14 registers on the scan ports lie within 262 ps of the clock's mean arrival, which is what
sign-off's clocks check bounds (300 ps), and that check passes. Our own check also bounds their spread,
and it is 409 ps, against 231 ps in r08. The latest of them is an update register behind its clock gate.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Cell area at the end
     - 890,036 um2
     - 842,341 um2
   * - Power at the workload (typical corner)
     - 118.8 mW
     - 99.7 mW
   * - Clock network power
     - 48.3 mW
     - 29.1 mW
   * - Leakage
     - 13.2 uW
     - 11.7 uW
   * - Clock skew (sign-off figure)
     - 0.376 ns
     - 0.827 ns

The clock tree of ``sg13g2_buf_8`` and the smaller reset-tree leaves took 19 mW off the clock network
and 47,700 um2 off the cell area. The skew across all registers of ``clk`` rose from 0.38 to 0.83 ns,
still within sign-off's clocks check, and this is what spreads the scan ports' registers.
