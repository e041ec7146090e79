Integration notes
=================

Gavarnie-EC is delivered as one hardened flat block, ``gavarnie_ec``, with its four SRAM macros inside.
This note gives what the top level needs to place, supply, clock and constrain it. The figures come
from run r10 (commit ``af04cc4``) unless a line says otherwise.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/views``, and
``make views-check`` reads each of them back with the tool that the chip will use on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``gavarnie_ec.gds``
     - the layout with the memories' GDS merged in
   * - ``gavarnie_ec.lef``
     - abstract: size, every pin with its layer, obstructions on Metal1 to Metal5, supply pins on TopMetal1
   * - ``gavarnie_ec_{slow,typ,fast}.lib``
     - timing model of the functional mode at each corner
   * - ``gavarnie_ec.v``
     - the final netlist
   * - ``gavarnie_ec_{slow,typ,fast}.spef``
     - extracted parasitics, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
   * - ``gavarnie_ec_{func,shift}.sdc``
     - the constraints of each mode, as the sign-off timing reads them, without port drivers
   * - ``timing_{func,shift}_{slow,typ,fast}_{setup,hold}.rpt``
     - the worst endpoints and the worst path of each mode at each corner

Each corner and mode is timed in an OpenROAD session of its own, so the fast model carries the fast
clock-to-output. The LEF and GDS are read back by OpenROAD and KLayout and compared with the database
(size, and every pin's name, direction, layer and shape). The netlist with each SPEF and SDC is timed
again in OpenSTA and must give the reports' worst slacks within 5 ps, and each model's port timing must
agree with the flat block's within 10 ps. The models of run r10 are within 3.4 ps. The model's
output tables stop at the output buffer, so they leave out the short wire to the port. There is no
model of the shift mode.

Outline and pins
----------------

The block is 1,611.36 by 1,288.98 um with its origin at the lower left corner, and this outline is fixed.
The southeast corner holds a keep-out of 322.245 um on a side, from (1,289.115, 0) to (1,611.36, 322.245),
for the chip's process and temperature monitor. The block places no cell there and routes nothing on
Metal1 to Metal4, and the LEF leaves those layers open over it. Metal5 and the TopMetal1 supply straps
of the block do cross it.

The pin map below is generated from the routed database of run r09 by ``scripts/pin_map.py``. Run r10
changed only the ECO's repairs, not the pins.

.. include:: generated/pin_map.rst

Signal pins sit on Metal2 (north and south) and Metal3 (west and east), on the routing tracks. Signals
use Metal1 to Metal5.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``, 4 um wide at a pitch of
75.6 um, which the top level joins from TopMetal2 through TopVia2. TopMetal2 is left wholly to the top
level, and the LEF has no obstruction on TopMetal1 over the straps. Metal5 straps run horizontally in
the middle of every 14th row and also cross the memories' Metal4 supply pins.

The static drop limit of 3% per rail is the block's and the top level's together. With every TopMetal1
strap fed at its ends, the block's own drop at the workload is 0.10% on ``VDD`` and 0.14% on
``VSS``, at 99.9 mW (typical corner), so the top level has the rest of the 3%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Port
     - Period
     - Insertion delay (slow)
     - Notes
   * - ``clk``
     - 7.142 ns
     - 1861 to 2523 ps, mean 2183 ps
     - core clock, every core register and the memories' core-side ports
   * - ``hclk``
     - 20 ns
     - 579 to 588 ps, mean 583 ps
     - fabric clock, asynchronous to ``clk``

The insertion delay runs from the port to the register clock pins at the slow corner. The table gives
``make port-clocks`` on the clock-tree database, with placement estimates of the wires; sign-off's
figure for the routed block is 2.061 ns for ``clk`` at the slow corner. The top level can balance its
own registers against these. Sign-off reads a clock skew of 0.821 ns across the
registers of ``clk``.

``rst_n`` and ``hresetn`` are asserted asynchronously and released synchronously to their clocks by the
chip's reset controller. The block has no reset synchronizer of its own. The release must arrive within
3.2 ns of the ``clk`` edge (``rst_n``) and 9 ns of the ``hclk`` edge (``hresetn``), and the block then
meets recovery with 0.638 ns to spare and removal with 0.347 ns. Either reset may be asserted
alone; the interface specification gives the outcome.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every port is taken as driven by
``sg13g2_buf_4``, and every output carries 20 fF. The registers of each port group lie within 300 ps
of their clock's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Functional mode
   * - ``rx_*``, ``tx_*``, ``rst_n``
     - input 3.2 ns after ``clk``
   * - ``dec_*``
     - input 3.6 ns after ``clk``
   * - ``eq_*``
     - output required 2.9 ns before the next ``clk`` edge
   * - AHB-Lite and ``hresetn``
     - 9 ns in and out on ``hclk``
   * - ``scan_in``, ``scan_out``
     - 25% of the chain's clock period

Scan
----

There are eight chains, stitched by location after placement. Chains 0 to 6 shift on ``clk`` and hold
1,138 or 1,139 flip-flops each, and chain 7 shifts on ``hclk`` and holds 77. Chain ``N`` runs from
``scan_in[N]`` to ``scan_out[N]``, with the pins on the south edge. In shift mode both clocks run at
25 MHz, ``scan_en`` is 1 and opens every clock gate, and every scan port and ``scan_en`` itself has 25%
of the 40 ns period. ``scan_en`` must be 0 in functional mode. ``make scan-shift`` shifts a pattern
through every chain of the final netlist.

Memories
--------

The four memories are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (history and delay) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (preload and snapshot). Their BIST ports are tied off (clock,
enables and data to 0), ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks, and the two-port
memories' bit masks are tied to 1. The chip's memory test does not reach them.

Power at the workload
---------------------

The workload bench gives 99.9 mW at the typical corner, of which 29.1 mW is the clock
network and 0.012 mW leakage.

Lane-to-tree routing
--------------------

The table is generated from the routed database of run r09 by ``scripts/lane_nets.py``, and its ten
rows are the worst connections over 100 um. Run r10 routed the design again in its ECO and measures 227
connections over 100 um, the worst at 1.41.

.. include:: generated/lane_nets.rst

``make lane-nets`` measures every connection of a lane's 26-bit partial sum to the tree on the routed
database, through any buffers, and fails when a connection over 100 um is longer than 1.5 times its
pin-to-pin Manhattan distance. ``make signoff`` runs it.

Sign-off state
--------------

Release 1.0 (commit ``af04cc4``, run r10) is not signed off. The sign-off command's release run fails
one check: the slew at ``u_preload/u_macro/A_DIN[24]`` is 0.625 ns against the pin's limit of 0.595 ns
at the slow corner. DRC, LVS, routing, antennas, timing in both modes at every corner, the other
electrical limits, IR drop and the function checks pass. Our own check of the port registers' clock
arrival finds the registers of the scan ports spread over 409 ps against its own bound of 300 ps,
while each of them lies within 262 ps of the clock's mean and sign-off's check of that passes. The
pending list in ``signoff/pending`` gives both with their causes.
