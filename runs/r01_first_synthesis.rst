r01: first synthesis at 16 canceller lanes
==========================================

The whole RTL was synthesized once at the planned 16 canceller lanes with the flow's own synthesis
(``flow/config.mk``: hierarchical, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``), to set the lane count
from the cell count. From ``synth_stat.txt``::

    42494 1.04E+06 cells
        2  9.9E+04   RM_IHPSG13_1P_256x32_c2_bm_bist
        2 1.93E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
     1741 3.18E+04 ec_lane$gavarnie_ec.g_lane[13].u_lane
     3563 3.81E+04 ec_tree$gavarnie_ec.u_tree
   Chip area for top module '\gavarnie_ec': 1041370.016600

Of the 42,494 cells, 4 are memories and 1,527 are buffers and ties, which leaves 40,963 standard cells.
A lane takes 1,700 to 1,780 cells, and with its share of the tree a canceller lane costs about 1,920.
The target of 33,000 cells is about 7,960 below, or 4.1 canceller lanes.

.. list-table::
   :header-rows: 1

   * - ``CANCEL_LANES``
     - Estimated cells
     - Canceller window
   * - 16
     - 40,963 (measured)
     - 17.8 us
   * - 13
     - about 35,200
     - 14.5 us
   * - 12
     - about 33,300
     - 13.4 us

``CANCEL_LANES`` is set to 12, the count nearest 33,000 within the accepted 12 to 17. The standard-cell
area at 16 lanes was 749,860 um2 (the chip area less 291,510 um2 of memories). The next run measured
the count at 12 lanes.
