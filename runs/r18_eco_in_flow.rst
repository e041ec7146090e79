r18: make signoff with the clock-keeping ECO in the flow
=========================================================

Run r18 is ``make signoff`` from a clean checkout of ``0b63101``, the commit that puts r17's ECO into
the flow: clock nets keep their wires through the ECO, only new and resized cells are legalized, the
hold margin is 50 ps, and both extractions (before and after repair) run in an OpenROAD session of
their own through one procedure, ``read_extracted``. ``flow/eco_extract.tcl`` is one of the ECO
stage's inputs. The build folder was a copy of r12's, so synthesis to detailed routing were reused by
their content stamps and the ECO, the final stage, the GDS and every check ran again. The sign-off
command ran with ``--record``.

The routed DEF is identical byte for byte to r17's, so the layout picture is r17's:

.. image:: r17_layout.png
   :width: 480

ECO
---

From ``5_4_eco.log``::

    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    [INFO RSZ-0046] Found 103 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-0930] Clock nets kept with their wires: 1861
    [INFO DRT-0199]   Number of violations = 10841.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after: setup 0.203 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)

The resizer's summary line reads 9 hold buffers, but its own progress table counts 99 by iteration 90
and then restarts from 5, and the database gains 102 cells named ``hold`` (293 in the routed
database before the ECO, 395 after). The count of 102 is the one used in the documents.

Sign-off
--------

From ``build/make-signoff``::

    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        42 of 42 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  ir           2 of 2 items passed, 456 s
    PASS  routing      6 of 6 items passed, 543 s
    PASS  lvs          11 of 11 items passed, 732 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-run: exit 0, log build/make-signoff/signoff-run.log
    check-floorplan: exit 0, log build/make-signoff/check-floorplan.log
    lane-nets: exit 0, log build/make-signoff/lane-nets.log
    port-clocks: exit 0, log build/make-signoff/port-clocks.log
    scan-shift: exit 0, log build/make-signoff/scan-shift.log
    xcheck: exit 0, log build/make-signoff/xcheck.log
    handoff: exit 0, log build/make-signoff/handoff.log

DRC ran with the kit's extra rules. The figures equal r17's. The mutation check notes two survivors,
the ones that ``doc/verification.rst`` explains (an inverted clock at one lane's sum gate, and one bit
of the slot edge in the slicer's sample register enable).

Our own checks::

    FLOORPLAN CHECK PASS
    connections over 100 um routed: 230
    worst ratio over 100 um: 1.19 (lane 15 bit 8 to u_tree/_2819_/A)
    LANE NETS PASS
    scan     clk      14        14    2050    2187    2286    236       2147       139    300     ok
    PORT CLOCKS PASS
    SCAN SHIFT PASS
    XCHECK PASS: 32 results and 9 register reads known
    VIEWS CHECK PASS

Against r13, the sign-off of r12's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (clock nets routed again)
     - r18 (clock wires kept)
   * - Hold cells in the ECO
     - 365
     - 102
   * - Cell area (um2)
     - 847,085
     - 842,780
   * - Setup, slow corner (ns)
     - +0.198
     - +0.203
   * - Hold, fast corner (ns)
     - +0.066
     - +0.044
   * - Removal, fast corner (ns)
     - +0.170
     - +0.098 (``hresetn`` at ``u_ahb/hrdata[3]``)
   * - Clock skew, ``clk`` (ns)
     - 0.672
     - 0.670
   * - Power at the workload (mW)
     - 100.6
     - 100.3

Views
-----

The views' read-back holds the netlist, SPEF and SDC to the views' own reports within 5 ps (largest
difference 4.7 ps, fast-corner setup) and each corner's Liberty model to the flat block within 10 ps
(largest 4.1 ps). The views read fast-corner hold at +0.0067 ns, on ``hwdata[13]`` into the preload
memory's ``A_DIN[13]``, where sign-off reads +0.0507 ns on the same path. The views' SDC sets no port
drivers, so the input edge at ``hwdata`` is ideal and arrives earlier. In r13 the ECO's 100 ps of
hold margin hid this difference (the views read +0.0693 ns). The integration notes give the figure.

What did not run
----------------

The flow before the ECO was not rebuilt in this run. It is r12's, rebuilt from synthesis at
``d633323``, and no input of those stages has changed since.
