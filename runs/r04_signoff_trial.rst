r04: first route and sign-off trial
===================================

The clock-tree database of r03 (commit ``dd86c86``) was routed without the flow's timing repair at global
route, finished and streamed to GDS, and the sign-off command was run on it for every check that does
not compare against the RTL, which had moved on. Its purpose was to find the faults of the flow and the
configuration before the real run.

Global and detailed routing, from the flow's logs::

    Metal2          136315         74133           54.38%             0 /  0 /  0
    Metal3          249506        110745           44.39%             0 /  0 /  0
    Total          1130012        253151           22.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2623024 um
    [INFO DRT-0199]   Number of violations = 0.

From ``signoff run signoff/gavarnie_ec.toml -D results=build/flow-t1/...``::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  crossings    fail unlisted/func: 335 crossings with no [[crossing]] entry
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_update[1].products_clk/X 16 (at most 8)
                       fail slew/func/slow_1p08V_125C: 30 pins over; worst u_history/u_ram/u_macro/A_DIN[22] 0.8591 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_preload/u_macro/A_DOUT[16] 92.94 fF (at most 64)
    FAIL  slack        fail recovery/func/slow_1p08V_125C: -0.2531 ns; 21 of 5605 endpoints miss
                       fail setup/func/slow_1p08V_125C: -0.84776 ns; 374 of 15129 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.037672 ns; 16 of 15125 endpoints miss
    FAIL  routing      fail shorts: 1 shorts: VDD to VSS on Metal5 at 85.680 136.315 um
    PASS  power        pass total: 110.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           pass drop/VDD: 0.179 % (at most 3); pass drop/VSS: 0.14067 % (at most 3)
    PASS  placement, grid, antenna, macros, parasitics, corners, exceptions, constrained, clocks, sdc

Causes and fixes:

* ``htrans[0]`` is not read, because a slave without bursts tells a transfer from IDLE and BUSY by
  ``htrans[1]``. It is listed under ``[[allow]]`` with that reason.
* The crossings are the register handshake's four synchronized levels and the words they qualify. They
  are listed as ``[[crossing]]`` entries.
* The tree builder left the first buffer of one gated clock driving 16 loads. The clock-tree hook now
  puts one more level of buffers under every clock net over the kit's limit of 8.
* The short is a Metal5 strap of the memory grid drawn past the history memory's edge over a core
  strap. The memory grid no longer extends past the memories.
* Slew at the history memory's data inputs and load on the preload memory's outputs come from long
  wires left unrepaired, because this run skipped the repair at global route. They are watched in the
  next run, which keeps that repair.
* Setup and recovery belong to the RTL of r03. Hold misses of up to 38 ps at the fast corner sit on scan
  paths into the update registers, again with the repair at global route skipped.

The same run of the flow on the new RTL then stopped at its placement guard: the die had grown to
1,606.56 by 1,285.20 um, which put the keep-out's top edge exactly on a row boundary, and the Metal1
blockage cut the VSS rail of the row above (``PSM-0069``, 93 unconnected shapes at y = 321 um). The
floorplan now takes one more row in that case.

DRC and LVS of this trial were left out of this record; the real run's are in the next one.
