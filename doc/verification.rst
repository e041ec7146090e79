Verification
============

The design is verified against a reference model written from the specification. The model
(``model/gavarnie_model.py``) steps the core one clock edge at a time for the control rules and
computes each sum, decision and tap update bit for bit. ``model/gen_cases.py`` drives it through the
cases below and writes the stimulus and expected outputs of each case into ``tests/cases/<case>/``.
The testbench (``tb/gavarnie_ec_tb.sv``) plays a case into the design in Verilator. It checks each
``eq_valid`` pulse (value, decision and cycle), each AHB response and read, the AHB-Lite protocol, and
that the outputs are low in reset. It ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason.

Where the exact latency of the handshake would decide an outcome, the generator runs the case under
several bus-side timings and writes it only when all timings give the same outputs. A register write
that matters during traffic is placed in a pause of 40 cycles or more.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - What it covers
   * - ``workload``
     - 3,000 samples at the 12-cycle spacing with adaptation on, an echo at the bulk delay, a far-end
       signal with noise, and decoder decisions at a fixed phase. The case gives the figures
       ``sample_interval_cycles`` and ``decision_latency_cycles`` and the switching activity for the
       power analysis.
   * - ``slicer``
     - every decision threshold and half an LSB either side, through preloaded taps (R5)
   * - ``steps``
     - every ``STEP`` from 0 to 15 moves a tap, read back by snapshot (R6)
   * - ``preload_snapshot``
     - preload and snapshot with ``RUN`` cleared and read back equal, ``RUN`` set during a preload
       (S2), a preload in traffic, and then traffic compared with the model (R7, R12)
   * - ``snapshot_adapt``
     - a snapshot in mid-adaptation with final decisions arriving during it, then 2,000 samples. The
       pause must last exactly the passes of the command (R8, S4)
   * - ``decisions``
     - dropped, late, duplicate and discarded decisions, early strobes at each edge of the next slot,
       final decisions on the last edge of their window, negative indices (R1, R11)
   * - ``transmit``
     - a modulator starting late, one lost strobe, a stopped modulator, overrun drops, strobes on the
       slot-start edge (R1, S1)
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with decisions in flight, a command aborted, registers back to their
       reset values, a sample in the first cycle after release, windows emptied by the reset (R1, R3, R4)
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic with a non-default configuration, a transfer in the first cycle
       after release, a reset during a register write, window accesses right after a reset during a
       command (R2, R3, R4, S3, S5)
   * - ``ahb``
     - IDLE and BUSY with zero wait, read wait states, two-cycle ERROR, illegal sizes, unused addresses, a
       snapshot-window write, ``COMMAND`` while busy, an access pending when ``rst_n`` asserts (R9)

The model has a self-test (``python3 -m model.selftest``) with hand-computed values from the
specification. The option ``--broken`` swaps in the unrounded slicer of finding R5 in the design
review, and the self-test must then fail. ``python3 -m model.gen_cases --check`` fails when a
committed case differs from what the model writes now.

Mutants and coverage
--------------------

In runs r25, r28 and r29 (releases 1.5 to 1.7) the sign-off command's mutation check catches 29 of 30
mutants over all modules and 18 of 20 in control logic, with the same draw. Its survivors are the pass
term of the new chain gate, bit 1 of the slicer's slot edge, and the reset of ``pass_sample_q``. The
runs of release 1.4 (r21 to r23) also drew the inverted clock of a sum gate, which survived. The three
older survivors were read and simulated one by one, and none changes an output at the ports. The
chain-gate survivor was read and not simulated, and it is a gap of the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port shows it
   * - ``ec_slicer``: bit 1 of the slot edge inverted in the sample register's enable
     - The register loads at edges 2 and 4 instead of 3, but its source changes only when a sample is
       accepted, at least 12 edges after the pass start.
   * - ``ec_sequencer``: ``pass_sample_q`` loses its reset
     - It is loaded at the edge that starts every pass, and every reader is idle outside a pass.
   * - ``ec_lane``: the pass term of the chain gate's enable stuck at 1
     - Outside a pass the chain stage would then load its upstream neighbour's word. That is seen only
       when a preload or snapshot word is in flight across idle cycles between two owned passes, that
       is, a command in traffic at a sample spacing above 12 cycles. No case of the bench has that, so
       the mutant survives every case. This is a gap of the bench, not an equivalent mutant, and the
       bench is held unchanged for this release.
   * - ``ec_clock_gate``: inverted clock at one lane's sum gate
     - The lane sum loads at the falling edge after the last step instead of the next rising edge.
       The accumulator is final by then and the group register reads it an edge later. Only timing
       differs, which the zero-delay simulation does not model.

Line and branch coverage over all runs pass the 90% targets of the sign-off command.

Additional checks
-----------------

``scripts/check_floorplan.py`` checks the placed design against the floorplan and scan targets, and it
fails on ``tests/cases/floorplan_damage.json``. ``flow/floorplan.tcl`` stops the flow on an illegally
placed memory, and ``flow/place_guard.tcl`` stops it on an unconnected supply.

``make reset-read`` runs ``tests/reset_read`` in Icarus. It asserts ``rst_n`` alone at 68 offsets, half
a ``clk`` period apart, across reads of ``CONTROL``, ``STATUS`` and ``SAMPLES``. Every read must end
with the two-cycle ERROR, or OKAY with the value the register held, and an OKAY must complete less than
three ``hclk`` periods after the assertion. Each register must show both outcomes. The sweep runs at
one phase between the clocks. ``make reset-read-bad`` clears the core's read data on ``rst_n`` again and
must fail with OKAY and data 0.

``make memory-resets`` traces port A of the preload memory in the elaborated RTL back to the first
flip-flops and fails on any with an asynchronous reset or set. It looks only at the flip-flops that
drive the port, not at those one stage further back. ``make memory-resets-bad`` gives the address
registers their clear on ``hresetn`` again and must fail.
