r29: the reset repairs, release 1.7
===================================

Run r29 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit
``59a4654`` into an empty build folder. It is release 1.7. The RTL differs from release 1.6 in two
places, both where one domain's reset met state that the other domain or a memory still used:

* ``ec_sequencer``: the read data and error bit that go back to the bus side have no reset. Before,
  ``rst_n`` cleared them while an acknowledge was already in the bus side's synchronizer, and the read
  completed OKAY with 0 (design review U1).
* ``ec_ahb``: the state, the window write and the pending command clear at an ``hclk`` edge, the
  address-phase registers have no reset, and the address phase is accepted on the state instead of on
  ``hreadyout``. Before, ``hresetn`` cleared the write flag and word address that drive port A of the
  preload memory asynchronously, inside its setup window (design review U2).

Checks of the repairs
---------------------

``make reset-read`` asserts ``rst_n`` alone at 68 offsets, half a ``clk`` period apart, across reads of
``CONTROL``, ``STATUS`` and ``SAMPLES``. On the RTL of release 1.6 (``59a4654^``) it fails::

    CONTROL  offset  42.852 ns  OKAY        data 00000000  rst_n to completion   57.148 ns  expected 000000f3
    RESET READ FAIL: 34 errors

On the repaired RTL it passes::

    CONTROL  14 ERROR, 17 OKAY after rst_n, 37 OKAY before rst_n
    STATUS   12 ERROR, 17 OKAY after rst_n, 39 OKAY before rst_n
    SAMPLES  12 ERROR, 18 OKAY after rst_n, 38 OKAY before rst_n
    RESET READ PASS

Every OKAY returned the value held before the reset. The longest time from the assertion to an OKAY
completion was 59.3 ns, inside the three ``hclk`` periods that the interface now gives. The sweep runs
at one phase between the clocks.

The preload port fault needs an assertion inside the memory's setup window, which a zero-delay
simulation cannot place. ``make memory-resets`` instead traces port A of the preload memory back to its
first flip-flops::

    flop u_ahb.index_q $dff ok
    flop u_ahb.region_q $dff ok
    flop u_ahb.state_q $dff ok
    flop u_ahb.write_now_q $dff ok
    MEMORY RESETS PASS: 4 flip-flops, none with an asynchronous reset

With the old clear of the address registers put back (``make memory-resets-bad``) it reports
``index_q`` and ``region_q`` as asynchronous and fails. It does not look at the flip-flops one stage
further back, whose asynchronous clear could also have opened a window write. Those (the state and the
pending command) were moved to a synchronous clear by reading the design, and no check covers them.

The locked bench, coverage and mutants passed on the repaired RTL before the run, with the same
survivors as release 1.6.

Flow
----

The clock tree read a skew of 0.197 ns (late arrival, wires estimated), 0.215 ns in r28. Global
routing ended with no overflow, and its repair closed at +0.041 ns of setup (100 ps margin, so 59 ps
short of it) and inserted 15 hold buffers. Detailed routing ended with no violation. The ECO read::

    ECO before: setup 0.176 ns (TNS 0.000), hold 0.012 ns (TNS 0.000)
    [INFO RSZ-0032] Inserted 22 hold buffers.
    ECO after: setup 0.087 ns (TNS 0.000), hold 0.051 ns (TNS 0.000)

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 80 s
    PASS  crossings    5 of 5 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 145 s
    PASS  lvs          11 of 11 items passed, 373 s
    PASS  drc          3 of 3 items passed, 1278 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=34995 ... cell_area_um2=8.5311e+05 ... power_mw=68.164 period_ns=7.142
             setup_slack_ns=0.087128 hold_slack_ns=0.048458 ...
    SIGNOFF PASS gavarnie_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossing check passed with the qualified entry for the core's read data, whose reason now says
that a core reset does not change it. Our own checks in ``make signoff`` all passed: floorplan (46.37%
at floorplan), lane-to-tree lengths (worst 1.27), port-clock arrivals, scan shift through all eight
chains (seven of 1,138 or 1,139 flip-flops and one of 80), the four-state check and the read-back of
the hand-off views. The checkout of the run predates ``make reset-read`` and ``make memory-resets``,
which were run afterwards in the same build folder on commit ``839ddf8`` (same RTL), together with
their ``-bad`` targets. All four ended as they must.

.. image:: r29_layout.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (release 1.6)
     - r29
   * - Setup, slow corner
     - +0.253 ns
     - +0.087 ns
   * - Hold, fast corner
     - +0.045 ns
     - +0.048 ns
   * - Recovery (slow) and removal (fast)
     - +1.385 ns and +0.112 ns
     - +1.366 ns and +0.098 ns
   * - Clock skew of ``clk``, slow corner
     - 0.230 ns
     - 0.263 ns
   * - Power at the workload, typical
     - 69.85 mW
     - 68.16 mW
   * - Cells from synthesis, and buffers and ties aside
     - 34,991 and 33,393
     - 34,995 and 33,399
   * - Cell area
     - 855,419 um2
     - 853,105 um2
   * - Registers on ``hclk`` (scan chain 7)
     - 77
     - 80
   * - Static IR drop, VDD and VSS
     - 0.08% and 0.11%
     - 0.09% and 0.07%

The three more ``hclk`` registers were not traced to their source.

The worst setup path is now the snapshot select of the tap port into the chain stage of lane 6::

    Startpoint: u_tap_port/snap_active$_DFFE_PN0P_
    Endpoint: g_lane[6].u_lane/chain_out_word[16]$_DFF_P_
         8  272.8053    0.8662    0.8413    3.5421 ^ fanout4026/X (sg13g2_buf_2)
         8  181.5840    1.1479    1.1395    4.6816 ^ fanout4025/X (sg13g2_buf_1)
                                            0.0871   slack (MET)

Two fanout buffers of the select take 2 ns between them, with 273 fF on an ``sg13g2_buf_2`` and 182 fF
on an ``sg13g2_buf_1``. The ECO left them as the repair had sized them, because the path met its
margin. Sizing them up is the obvious gain if setup is needed later. It was not tried here, since the
targets are met and the change asked for was the reset repair alone.

The power breakdown (``make power-breakdown``) gives 11.59 mW in the tree's buffers against 13.38 mW
in r28. The registers, logic and memories are within 0.03 mW of r28.

Views
-----

The views read a worst hold slack of +0.048 ns at the fast corner (on ``rx_sample[7]`` into the sample
register) and +0.199 ns at the slow corner, without port drivers. Release 1.6's views had read 0.000 ns
on ``hwdata[13]``. The models agree with the flat block within 3.3 ps.

Release run
-----------

``signoff run signoff/gavarnie_ec.toml --release -j 8`` from a clean checkout of ``cf82643`` (the
documents of this run, with the record it wrote), on this run's build folder and into an output folder
of its own, took 8 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant draw was the same as that of ``make signoff``: 29 of 30 caught, 18 of 20 in control logic,
with survivors 19 and 90, and 108 set aside by the command's rule. ``.ci/run`` on a clean clone of
``cf82643`` with an empty ``HOME`` exited 0 in 6 min 34 s.
