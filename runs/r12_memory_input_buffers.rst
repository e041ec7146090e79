r12: a buffer at every memory input
===================================

Run r12 is the whole flow of commit ``d633323``, from synthesis to GDS, followed by ``make signoff``
from a clean checkout of that commit. The build cache was empty, so every stage ran. The RTL, the
floorplan and every stage script except ``flow/memory_buffers.tcl`` are those of r10.

.. image:: r12_layout.png
   :width: 480

Cause and fix
-------------

In r10 and r11 one data input of the preload memory, ``u_preload/u_macro/A_DIN[24]``, ended 20 to
29 ps over the pin's slew limit of 0.5952 ns at the slow corner. Its net ran from the ``sg13g2_buf_1``
input buffer of an AHB data bit at the north edge to the memory, and each reroute moved its slew by a
few percent, so neither a wider hold margin nor a 10% slew margin in the ECO held it under the limit.
This third attempt removes the long wire at the pin instead. After global placement,
``flow/memory_buffers.tcl`` now gives every switching memory input a ``sg13g2_buf_2`` of its own, placed
22 um outside the memory's halo, as it already did for the outputs with ``sg13g2_buf_4``. Clock pins and
tied pins (bit masks, BIST, ``A_DLY``) are left alone::

    [INFO FLW-0920] Buffered 124 memory outputs and 205 memory inputs

After legalization the wire between a buffer and its memory pin is 3 to 51 um, with a median of 37 um
(read from ``4_cts.odb``).

Flow
----

Timing through the flow, from the stage logs. The setup repair before routing works against the
corner-scaled estimate with 100 ps of margin, and the hold repair with 30 ps. After the clock tree
(setup, then hold)::

    final |       0 |      88 |       25 |      0 |    14 |    +0.1% |    0.098 |       -9.6 |        0.0 |      1 | scaled_q\[8\]$_DFF_PN0_/D
    final |       0 |     248 |            0 |    +0.4% |   0.031 |   0.000 | u_sequencer/samples_q[12]$_DFFE_PN0P_/SCD

After global route, then detailed route and the ECO::

    final |       0 |     121 |       19 |      0 |    15 |    +0.1% |    0.101 |       -9.7 |        0.0 |      0 | g_lane\[6\].u_lane/taps\[6\]$_DFF_PN0_/D
    final |       0 |      45 |            0 |    +0.1% |   0.030 |   0.000 | g_lane[15].u_lane/lane_sum[17]$_DFF_P_/D
    [INFO DRT-0199]   Number of violations = 0.
    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    [INFO RSZ-0035] Found 14 fanout violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0032] Inserted 365 hold buffers.
    [INFO ANT-0002] Found 10 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    ECO after: setup 0.198 ns (TNS 0.000), hold 0.066 ns (TNS 0.000)

The ECO's electrical repair found no slew miss at all this time. Cell area growth from floorplan to
the final database, by ``scripts/area_growth.py``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
     - Share of the floorplan area
   * - clock tree
     - 2,294
     - 47,964
     - 6.5%
   * - setup and electrical repair
     - 3,073
     - 23,237
     - 3.1%
   * - reset trees
     - 1,154
     - 17,777
     - 2.4%
   * - hold repair
     - 657
     - 10,729
     - 1.4%
   * - memory pin buffers
     - 329
     - 3,660
     - 0.5%
   * - antenna diodes, other added and resized cells
     - 215
     - 1,887
     - 0.3%
   * - total
     - 
     - 105,253
     - 14.2% (741,832 to 847,085)

The 205 input buffers cost about 2,300 um2 of the 3,660. Hold repair placed 657 cells in all: 248 after
the clock tree, 45 after global route and 365 in the ECO.

Sign-off
--------

Every check of the sign-off command but one passed, DRC with the kit's extra rules among them. The
electrical check failed only because the pending list still held the slew row that this run cleared::

    FAIL  electrical   19 of 20 items passed, 176 s
            fail pending/slew/*: nothing fails under the pending row gavarnie_ec:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed, 200 s
    PASS  routing      6 of 6 items passed, 534 s
    PASS  lvs          11 of 11 items passed, 704 s
    PASS  drc          3 of 3 items passed, 2941 s
    SIGNOFF FAIL gavarnie_ec (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst slew slack of any pin at the slow corner is now 0.411 ns, on ``u_snapshot/u_macro/A_ADDR[2]``
(0.184 ns against 0.5952 ns). The row was removed in ``c201480``, and run r13 repeats ``make signoff``
from a clean checkout of that commit on r12's database.

Our own checks all pass: the floorplan check, lane-to-tree (231 connections over 100 um, the worst at
1.19 times its Manhattan distance, against 1.41 in r10), the scan shift through all eight chains, the
four-state check and the views' read-back. The port-clock check passes as well, on the clock-tree
database and on the final one. Its scan group, at 409 ps in r09 and r10, spreads over 236 ps, because
the new placement moved the chain ends and the tree::

    scan     clk      14        14    2050    2187    2286    236       2147       139    300     ok

Views against sign-off
----------------------

In r10 the views' read-back timed slow-corner setup 15 ps better than sign-off, and the cause was not
traced. In r12 the views read 0.2131 ns and sign-off 0.1983 ns on the same endpoint
(``u_delay/eq_old_q[6]``). The views' SDC leaves out the port drivers, because at the top level the
chip drives the ports. Sign-off drives ``clk`` from ``sg13g2_buf_4``, whose 0.18 ns delay sits in
both the launch and the capture clock path, derated late in one and early in the other with no
reconvergence credit. The same netlist, SPEF and SDC in OpenSTA with that one driver added give
0.1983 ns, exactly sign-off's figure. The gap is therefore the clock port's driver, and the integration
notes say so.
