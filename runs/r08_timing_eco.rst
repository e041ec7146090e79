r08: corner-scaled estimates, memory output buffers and the timing ECO
=====================================================================

Run r08 took the frozen RTL through the flow of commit ``29f3406`` to detailed routing, and then through
the ECO stage of commit ``46e359f`` and the sign-off command. Against r07 it changes four things: the
flow's parasitic estimates are scaled by corner as sign-off extracts, every memory output drives a
buffer of its own, the clock tree is built from ``sg13g2_buf_8`` and the reset trees' leaves from
``sg13g2_buf_2``, and a timing ECO repairs the routed database against extracted parasitics. It keeps the
Metal5 strap pitch of r07, so it still has the supply short.

.. image:: r08_layout.png
   :width: 480

Setup gap between the flow and sign-off
---------------------------------------

On r05's routed database, the 100 worst setup endpoints were timed at the slow corner with each kind
of parasitics (``scripts/endpoint_slacks.tcl``, ``scripts/slack_gap.py``)::

    signoff less grt on 86 of the 100 worst endpoints: mean -0.017 ns, least -0.760 ns, most 0.160 ns
    signoff less grt_scaled on 90 of the 100 worst endpoints: mean 0.164 ns, least -0.790 ns, most 0.490 ns
    signoff less final on 100 of the 100 worst endpoints: mean -0.210 ns, least -0.560 ns, most -0.140 ns

The flow's own final extraction is nominal, while sign-off scales the slow corner's capacitance by
1.12, which explains the steady 0.21 ns. The global-route estimate is right on average but off by up to
0.76 ns on slow nets of over 1.5 ns slew. Scaled by 1.12, it reads 0.16 ns pessimistic on average. The
ECO stage extracts as sign-off does and gave r05's sign-off slack exactly (-0.401 ns).

In r08 the scaled global-route estimate closed at +0.081 ns with a 100 ps repair margin, and the ECO's
extraction of the routed database read +0.240 ns on the same design, so the estimate was 0.16 ns
pessimistic at the worst endpoint as well. The setup margin at global route is therefore more than the
flow needs, and costs area. It stays at 100 ps for run r09, which had started before this was measured.

The ECO stage
-------------

From the ECO's log::

    ECO before: setup 0.240 ns (TNS 0.000), hold -0.038 ns (TNS -0.356)
    [INFO RSZ-0035] Found 10 fanout violations.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 41 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    ECO after: setup 0.262 ns (TNS 0.000), hold 0.006 ns (TNS 0.000)

The router could not finish part of the routed database. It stopped on reading back its own off-track
jogs at memory and block pins (DRT-1010), and with those nets cleared it routed every net again over
the old wires, with 220,000 violations in its first pass. The ECO therefore removes every signal wire
and routes again from the renewed guides, which took about 35 minutes at 8 threads and ended with no
violation.

Sign-off
--------

Setup, hold, slew, capacitance, fanout and crossings all pass. Each of those checks failed only on its
stale row in ``signoff/pending``. The routing check found the supply short of r07 and, new, 8,753
Min_Area markers on Metal2, 728 on Metal3 and 165 on Metal4, with the note that no wire had a patch.
``extract_parasitics`` drops the router's patches, and the ECO wrote the database after its last
extraction. The ECO now writes the database first (``bb9ac48``). Run again on r08's routed database,
the ECO gave the same slacks, and the routing check then found only the supply short::

    OPEN  routing      5 of 6 items passed, 385 s
            fail shorts: 1 shorts: VDD to VSS on Metal5 at 123.480 207.900 um

DRC and LVS were stopped before they finished, to give the machine to run r09.

Area
----

.. list-table:: Cell area growth from floorplan to the final database, ``scripts/area_growth.py``
   :header-rows: 1

   * - Cause
     - r07 (um2)
     - r08 (um2)
   * - Clock tree
     - 87,539
     - 48,009
   * - Reset trees
     - 27,196
     - 17,456
   * - Setup and electrical repair
     - 25,637
     - 24,122
   * - Hold repair
     - 5,470
     - 5,715
   * - Memory output buffers
     -
     - 1,800
   * - Growth over 741,832 um2 at floorplan
     - 20.0%
     - 13.3%

r07's figures are at global route, r08's at the final database. The smaller clock buffers and the
smaller reset-tree leaves saved about 49,000 um2, 5.5% of the final cell area. Their effect on power is
in the r09 record, since r08's power check ran but its report was stopped with the run.
