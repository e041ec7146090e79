r02: first placement at 12 canceller lanes
==========================================

The first run of the floorplan, scan and placement scripts on the full design, through detailed
placement, before any timing repair. Commit ``dd86c86``.

From the floorplan stage and ``scripts/check_floorplan.py``::

    Floorplan: die 1583.04 x 1266.30 um, cells 715256 um2, memories 291510 um2
    utilization at floorplan: 45.89% (target 46.0 +/- 1.5)
    utilization after placement: 47.95%
    scan chain 0: 1052 flops on clk
    scan chain 7: 77 flops on hclk
    FLOORPLAN CHECK PASS

From global placement and ``3_detailed_place.rpt`` (slow corner, ideal clocks, placement parasitics)::

    [INFO GPL-0041] Total routing overflow: 91.0193
    [INFO GPL-0042] Number of overflowed tiles: 3774 (9.85%)
    wns max -3.29
    tns max -7040.87

.. image:: r02_place.png
   :width: 480

The lanes are placed compactly, each within about 300 by 150 um, in a ring around the tree and
slicer, so wire length is not the cause of the slack. Two groups of paths fail:

* The lane update path, worst in feedback lane 3 at -3.29 ns: the step control ``last`` drives two levels
  of ``sg13g2_buf_1`` fanout buffers, then the window mux, the 8-to-1 selection of ``e10 * o`` by code,
  the barrel shift by ``STEP``, the 19-bit add, saturation and the ring's tap mux. Synthesis put this at
  1.5 ns of slack without wires; the fanout trees and the shifter eat it.
* Recovery of the core reset at -2.96 ns: ``rst_n`` arrives 3.2 ns into the period and reaches about
  5,000 asynchronous clears through a tree of ``sg13g2_buf_1`` built by the resizer.

No timing repair runs at this stage in the stock flow. The next run took this placement through the
clock tree with repair to see what the tools recover before the RTL is changed. The routing overflow
estimate of 9.85% of tiles is noted for the first global route.
