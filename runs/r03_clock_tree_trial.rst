r03: clock tree and timing repair on the first placement
========================================================

The placement of r02 was taken through clock-tree synthesis and the project's post-tree repair
(``flow/post_cts.tcl``: constraints read again with ``clock_tree_built``, then ``repair_timing_helper``
on both corners). From the clock-tree log::

    repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -match_cell_footprint -verbose
        final |      44 |     961 |      809 |      0 |   215 |    +0.9% |   -0.681 |      -32.1 |     -115.8 |    385 | g_lane\[1\].u_lane/taps\[4\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 231 hold buffers.

Read again at the slow corner with propagated clocks and placement parasitics::

    worst slack max -0.76
    tns max -130.93
    g_lane[14].u_lane/update_ring[26]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.37    8.84   -0.47 (VIOLATED)
    g_lane[0].u_lane/taps[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.56    9.32   -0.76 (VIOLATED)

Repair brings setup from -3.29 to -0.76 ns and reset recovery from -2.96 to -0.47 ns, with hold met
at both corners (231 hold buffers, most at the memories' inputs). The clock reaches the registers
about 1.84 ns after the port. The worst path still runs through the lane update, now with a string of
14 ``rebuffer`` cells that the repair added, which is a known weakness of repair on long side paths.

Fix that followed: the update path is shortened in the RTL. The increments are scaled by ``STEP``
once per group instead of in every lane, and the step controls that select the window entries are
taken from duplicated registers. The reset tree is left to the repair for now and is watched in the
next runs.
