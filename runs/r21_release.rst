r21: release 1.3
================

Release 1.3 is commit ``bb25cfb``. Against release 1.2 it writes the corner capacitance scales in one
file (``flow/corners.tcl``) that the estimates, the ECO and the hand-off views all read, and every
corner copy of a SPEF must show its scaled unit line or the run stops. Before, the ECO copied its
SPEF with sed and did not check the result. The stage inputs of the floorplan and the ECO changed, so
the flow had to run again from the floorplan on. We ran ``make signoff NUM_CORES=12`` from a clean
checkout of ``bb25cfb`` into an empty build folder, so every stage from synthesis to GDS ran again,
and then ``signoff run signoff/gavarnie_ec.toml --release`` on its results.

The database is r18's, byte for byte: the synthesis netlist, every stage database up to global
routing, ``5_3_fillcell.odb``, the ECO's ``5_route.odb``, ``6_final.odb``, ``6_final.def`` and
``6_final.v`` are identical to those of release 1.2. The ECO's corner copies carry
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. From the ECO's log::

    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    ECO after: setup 0.203 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)

The flow took 102 minutes to GDS (detailed routing 40, the ECO 35), and the whole ``make signoff``
152 minutes. The layout picture is r17's, which ``make pictures`` drew again identically from this
GDS. The placement picture by unit is new.

.. image:: r21_units.png
   :width: 600

``make signoff``
----------------

Run without ``--record``, so the record check compares the committed figures of r18. From
``build/make-signoff``::

    PASS  slack        42 of 42 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 233 s
            note: survivor 11 (all): rtl/ec_clock_gate.sv:9: g_lane[0].u_lane.u_pass_gate.clk inverted at pin CLK of g_lane[11].u_lane.u_sum_gate.u_cell
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 90 (control): rtl/ec_slicer.sv:29: u_slicer.slot_edge[1] inverted as the condition of 'sample <= sample_q;', in the logic of u_slicer.sample
    PASS  routing      6 of 6 items passed, 561 s
    PASS  lvs          11 of 11 items passed, 763 s
    PASS  drc          3 of 3 items passed, 3003 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log

All 30 checks that apply passed, DRC with the kit's extra rules. Our own checks gave::

    FLOORPLAN CHECK PASS
    worst ratio over 100 um: 1.19 (lane 15 bit 8 to u_tree/_2819_/A)
    LANE NETS PASS
    scan     clk      14        14    2050    2187    2286    236       2147       139    300     ok
    PORT CLOCKS PASS
    chain 7: 77 flops (\u_ahb/reg_write_data[1]$_DFFE_PP_ ... \u_ahb/preload_address[3]$_DFFE_PN0P_)
    SCAN SHIFT PASS
    XCHECK PASS: 32 results and 9 register reads known
    VIEWS CHECK PASS

Hand-off views
--------------

``make handoff`` wrote the views from ``6_final.odb`` and read each one back. From
``build/views/views_check.txt``:

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Result
   * - LEF
     - OpenROAD
     - 1,611.360 x 1,288.980 um as the die, 152 of 152 ports as pins, 0 pins differ in direction, layer
       or shape, Metal1 to Metal4 obstructed outside the keep-out only, supply pins on TopMetal1
   * - GDS
     - KLayout
     - one top cell with the LEF's size, a pin shape and a label under each of the 152 LEF pins
   * - Netlist, SPEF and SDC
     - OpenSTA, each mode at each corner
     - worst slacks equal to the views' reports within 5 ps (largest gap 4.7 ps, fast functional setup)
   * - Liberty
     - OpenSTA
     - 28 port timings of each corner within 10 ps of the flat block (largest -4.1 ps, slow corner)
   * - SPEF corners
     - the check
     - capacitance units 1.12, 1.0 and 0.88 pF

The views' functional setup at the slow corner reads +0.2174 ns and hold at the fast corner +0.0067
ns (``hwdata[13]`` into the preload memory), as in release 1.2. The integration notes explain both
against sign-off's +0.2025 ns and +0.0507 ns on the same paths, which drive the ports from
``sg13g2_buf_4``.

Release run
-----------

From ``signoff run signoff/gavarnie_ec.toml --release`` (DRC without the kit's extra rules), 15
minutes::

    signoff 1.6d: gavarnie_ec (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 18 s
            note: the design has 31939 of the 66000 cells planned
    PASS  mutants      2 of 2 items passed, 197 s
            note: survivor 11 (all): rtl/ec_clock_gate.sv:9: g_lane[0].u_lane.u_pass_gate.clk inverted at pin CLK of g_lane[11].u_lane.u_sum_gate.u_cell
            note: survivor 90 (control): rtl/ec_slicer.sv:29: u_slicer.slot_edge[1] inverted as the condition of 'sample <= sample_q;', in the logic of u_slicer.sample
            note: survivor 107 (control): rtl/ec_sequencer.sv:150: u_sequencer.pass_sample_q is never reset
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  routing      6 of 6 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 796 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutation check caught 29 of 30 mutants over all modules in both runs. In control logic the
release run kept mutant 107 in its draw, which the other run set aside by rule and redrew, so it
caught 18 of 20 against 19 of 20. All three survivors are the ones that the verification notes
explain, and none changes an output at the ports.

Release 1.3 is signed off. Both runs end in ``SIGNOFF PASS`` with the record compared, our own
checks and the views' read-back pass, and the pending list was empty. The figures equal those of
release 1.2.

Not checked here: the GDS differs from r18's in the time stamps that the merge writes and was not
compared further (DRC and LVS ran on it). The size check's note shows that the sign-off limits plan
66,000 cells where the block has about 33,000, which is listed in ``signoff/pending`` after this run.
