Integration notes
=================

Gavarnie-EC is delivered as one hardened flat block, ``gavarnie_ec``, with its four SRAM macros inside.
This note gives what the top level needs to place, supply, clock and constrain it.

Views
-----

``make gds`` builds the layout, and the hand-off views are written from the final database: GDS, LEF,
Liberty for the slow, typical and fast corners, the final netlist, SPEF for each corner and the SDC of
each mode, with the timing reports per corner. Each Liberty view is written in a session of its own with
one corner loaded, so the fast view carries the fast clock-to-output.

Outline and pins
----------------

The block is a rectangle at 1.25:1, wider than tall. The southeast corner holds a square keep-out of a
quarter of the block height on a side for the chip's process and temperature monitor. The block places
no cell there and routes nothing on Metal1 to Metal4, so the monitor and its wiring may use that space.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - west
     - ``clk`` in the middle, ``rst_n`` and the receive sample below it, the transmit symbol above it
   * - east
     - decoder decisions and the equalized output, facing the decoder
   * - north
     - AHB-Lite between the two tap memories, ``hclk`` in the middle
   * - south
     - scan between the two single-port memories

Signal pins sit on Metal2 (north and south) and Metal3 (west and east). Signals use Metal1 to Metal5.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``, which the top level joins from
TopMetal2. TopMetal2 is left wholly to the top level. Metal5 straps run horizontally and cross the
memories' Metal4 supply pins. The static drop limit of 3% per rail is the block's and the top level's
together, so the top level's own share must be taken from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Clock
     - Notes
   * - ``clk``
     - 140 MHz
     - core clock, every core register and the memories' core-side ports
   * - ``hclk``
     - 50 MHz
     - fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - ``clk``
     - asserted asynchronously and released synchronously by the chip's reset controller, 3.2 ns into
       the period at most
   * - ``hresetn``
     - ``hclk``
     - the same, 9 ns into the period at most

The block has no reset synchronizer of its own, because both resets arrive released to their clocks.
Either reset may be asserted alone; the interface specification gives the outcome.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every port is taken as driven by
``sg13g2_buf_4``, and every output carries 20 fF.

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

In scan shift mode both clocks run at 25 MHz, ``scan_en`` is 1, and every port has 25% of the 40 ns
period. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. ``scan_en`` also opens every clock gate.
