r05: first full pass at the restructured lanes
==============================================

The RTL of commit ``60366db`` (increments scaled once, regressors decoded a step ahead) went through the
whole flow, from synthesis to GDS, with the flow of commit ``472115e``: the floorplan's row fix, the
memory grid kept inside the memories, the clock fanout split and the supply guard. The sign-off command
then ran on the final database, every check but the function group, which passes on this RTL in CI.
DRC and LVS ran in a session of their own on the GDS.

.. image:: r05_layout.png
   :width: 480

Flow, from its logs::

    Floorplan: die 1611.36 x 1288.98 um, cells 742971 um2, memories 291510 um2
    cts:  final |   3 |  74 |  1 |  0 |  0 | +0.0% | -0.112 | -9.9 | -1.8 | 27 | g_lane\[4\].u_lane/filter_ring\[13\]$_DFF_PN0_/RESET_B
    grt:  Total          1178966        282551           23.97%             0 /  0 /  0
    grt:  final |   1 |  65 | 25 |  0 | 13 | +0.0% |  0.001 | -9.6 |  0.0 |  0 | g_lane\[8\].u_lane/taps\[5\]$_DFF_PN0_/D
    [INFO DRT-0199]   Number of violations = 0.

Sign-off, from ``signoff run signoff/gavarnie_ec.toml --only ...``::

    PASS  size         pass cells: 32250 cells (at most 99000), buffers and ties aside; 66000 planned
    PASS  structure, grid, macros, antenna, equiv, gatesim, rtl, parasitics, corners, exceptions, constrained, clocks, sdc
    FAIL  crossings    fail synchroniser/u_ahb.reg_request: u_ahb.reg_request to u_sequencer.u_request_sync.stage1: stage 1 of 2
                       (u_sequencer.u_request_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[6], ...
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_preload/u_macro/A_DOUT[18] 89.43 fF (at most 64)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.40117 ns, u_sequencer/upd_next_enable$_DFF_PN0_/Q to g_update[3].increments[146]$_DFF_PN0_/D; 9 of 16341 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.004892 ns, u_history/head_data_q[0]$_DFFE_PN0N_/Q to u_history/u_ram/u_macro/A_DIN[24]; 2 of 16337 endpoints miss
                       pass recovery/func/slow_1p08V_125C: 0.099879 ns, rst_n to g_lane[12].u_lane/taps[5]$_DFF_PN0_/RESET_B
    FAIL  routing      fail shorts: 1 shorts: VDD to VSS on Metal5 at 85.680 136.315 um
    PASS  power        pass total: 119.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           pass drop/VDD: 0.13758 % (at most 3); pass drop/VSS: 0.14917 % (at most 3)

The goals check errs in this run only because the bench, which gives its figures, was left out.

DRC and LVS on the GDS, in a run of their own (DRC took 51 minutes)::

    FAIL  drc          fail rule/TV1.a: 524 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1256.22, 994.14) ...
                       pass gds/wires, gds/cells, deck (862 KLayout rules)
    FAIL  lvs          fail shorts: 1 shorts: VDD [...] with VSS [...]
                       pass top/gavarnie_ec: compared 112372 instances, 41704 nets and 152 ports

Our own checks on the same database: the floorplan check passes (45.68% at floorplan, 47.69% after
placement, chains of 1,138 or 1,139 flops on ``clk`` and 77 on ``hclk``, nothing routed on Metal1 to
Metal4 in the keep-out). The lane-to-tree check passes: 818 connections, 207 over 100 um, the worst of
those at 1.15 times its Manhattan distance. The scan shift flushes every chain of the final netlist. The
port groups' registers lie within 131 ps of their clock's mean, and the insertion delay of ``clk`` is
1,546 to 1,942 ps.

.. list-table:: Before and after the restructured lanes
   :header-rows: 1

   * - Figure
     - r03 / r04
     - r05
   * - Worst setup after the clock-tree repair
     - -0.76 ns
     - -0.11 ns
   * - Worst setup at sign-off
     - -0.85 ns (374 endpoints)
     - -0.40 ns (9 endpoints)
   * - Reset recovery at sign-off
     - -0.25 ns
     - +0.10 ns
   * - Cells, buffers and ties aside
     - 33,026
     - 32,250

Causes and fixes, each committed after this run and not yet rerun:

* The 9 setup misses all start at the update flag, which masked 76 increment bits and fed 608 group
  register inputs across the die. The mask now takes the flag's next state before the central
  increment register, which gives the same register contents cycle for cycle (``adc6110``).
* The stitcher did not see the request synchronizer's source behind a buffer and left its first stage at
  the end of chain 6. First stages are now also found by name and kept off chain ends (``ae7d1d2``).
* The preload memory's outputs cross to the read mux on the north edge. The flow saw them just under
  64 fF and sign-off's extraction, up to 12% higher, over it. Repair now keeps 30% capacitance and 20%
  slew margin, and 60 ps of hold, for the two 5 ps hold misses (``ae7d1d2``).
* The short is a VSS Metal5 strap 0.16 um above a VDD rail, overlapping the rail's via stack to
  TopMetal1. At a pitch of 13.33 rows the straps took every phase against the rails. They now lie in the
  middle of a row at a pitch of 13 rows, which also separates their TopVia1 cuts from the rail stacks'
  (``638eb45``).
