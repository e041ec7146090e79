r06: rerun with the fixes of r05 (in progress)
==============================================

The RTL and flow of commit ``ae7d1d2`` (the increment mask before its register, reset trees sized after
the clock tree, synchronizer first stages kept off chain ends, repair margins, Metal5 straps in the
middle of a row) were started from synthesis in a work folder of their own. At the time of this record
the run had passed global routing and was in detailed routing, so only the figures up to global route
stand here. They are judged by the flow's own estimate, not by the sign-off command.

From the clock-tree and global-route logs::

    [INFO FLW-0911] Reset trees: 1153 buffers resized to sg13g2_buf_8
    cts:  final |  0 |  25 | 14 |  0 | 12 | +0.0% |  0.002 | -9.6 |  0.0 |  0 | u_sequencer/sigma\[3\]$_DFFE_PN1P_/D
    cts:  final |  0 | 240 |  0 | +0.3% |  0.061 |  0.000 | u_sequencer/sample_q[10]$_DFFE_PN0P_/D
    grt:  Total          1176779        281483           23.92%             0 /  0 /  0
    grt:  final |  1 |  59 |  5 |  0 |  5 | +0.0% |  0.001 | -9.6 |  0.0 |  0 | g_lane\[3\].u_lane/taps\[4\]$_DFF_PN0_/D
    grt:  final |  0 |  47 |  0 | +0.1% |  0.060 |  0.000 | u_tap_port/load_word[11]$_DFFE_PN0P_/SCD

.. list-table:: r05 against r06, flow estimates
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Worst setup after the clock-tree repair
     - -0.112 ns (reset recovery)
     - +0.002 ns
   * - Worst setup after the global-route repair
     - +0.001 ns
     - +0.001 ns
   * - Hold after repair (flow margin)
     - 30 ps
     - 60 ps
   * - Global-route overflow
     - 0
     - 0

The reset trees now meet recovery before the repair starts. Detailed routing, the GDS and the sign-off
command have not run on r06 yet, so none of the rows of ``signoff/pending`` is cleared by it.
