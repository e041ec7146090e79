r15: setup margin trial at global route
=======================================

The pending list held the 100 ps setup repair margin before routing as a weakness: the corner-scaled
estimate reads pessimistic at the worst endpoints (by 0.127 ns in run r12, between +0.101 ns at global
route and +0.228 ns by the ECO's extraction), so the margin seemed to buy slack that sign-off does not
need, at a cost in area. Run r15 measured that cost. It took r12's placed database through the clock
tree and global route again, with ``SETUP_SLACK_MARGIN = 0.0`` in a scratch copy of ``flow/cts.mk`` of
commit ``f67a5b0`` and nothing else changed, and stopped there. The change was not committed.

From the stage logs, r12 first and r15 second::

    r12 cts   final |       0 |      88 |       25 |      0 |    14 |    +0.1% |    0.098 |       -9.6 |        0.0 |      1 | scaled_q\[8\]$_DFF_PN0_/D
    r15 cts   final |       1 |      62 |       25 |      0 |    13 |    +0.1% |    0.000 |       -9.6 |        0.0 |      0 | g_lane\[2\].u_lane/taps\[2\]$_DFF_PN0_/D
    r12 grt   final |       0 |     121 |       19 |      0 |    15 |    +0.1% |    0.101 |       -9.7 |        0.0 |      0 | g_lane\[6\].u_lane/taps\[6\]$_DFF_PN0_/D
    r15 grt   final |       9 |     101 |       18 |      0 |    15 |    +0.0% |    0.003 |       -9.7 |        0.0 |      0 | g_lane\[8\].u_lane/taps\[2\]$_DFF_PN0_/D
    r12 grt   Design area 1132189 um^2 56% utilization.
    r15 grt   Design area 1132267 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - Setup margin
     - Setup repair (resized, buffers)
     - Estimated setup at global route
     - Hold buffers after global route
     - Design area at global route
   * - 100 ps (r12)
     - 88 and 25 after the tree, 121 and 19 after global route
     - +0.101 ns
     - 45
     - 1,132,189 um2
   * - 0 (r15)
     - 62 and 25 after the tree, 101 and 18 after global route
     - +0.003 ns
     - 58
     - 1,132,267 um2

The margin costs about 50 cell upsizings and one buffer, and the design area at global route differs
by 78 um2, in the other direction, because the repairs land differently and hold repair placed 13 more
buffers. The margin therefore costs no measurable area, and it keeps 0.1 ns of estimated slack that the
ECO does not have to find. It stays at 100 ps, and the weakness is removed from the pending list.
Detailed routing, the ECO and sign-off were not run on r15.
