Verification
============

The design is verified against a reference model written from the specification. The model
(``model/gavarnie_model.py``) steps the core one clock edge at a time for the control rules and computes
every sum, decision and tap update bit for bit. ``model/gen_cases.py`` drives it through the cases below
and writes each case's stimulus and expected outputs into ``tests/cases/<case>/``. The testbench
(``tb/gavarnie_ec_tb.sv``) plays a case into the design in Verilator and checks every ``eq_valid`` pulse
(value, decision and cycle), every AHB response and read, the AHB-Lite protocol and that the outputs are
low in reset. It ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason.

Where the handshake's exact latency would decide an outcome, the generator runs the case under several
timings of the bus side and writes it only when every timing gives the same outputs. A register write
that matters during traffic lands in a pause of 40 cycles or more.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - What it covers
   * - ``workload``
     - 3,000 samples at the 12-cycle spacing with adaptation on, an echo at the bulk delay and a far-end
       signal with noise, decoder decisions at a fixed phase. Gives the figures
       ``sample_interval_cycles`` and ``decision_latency_cycles`` and the activity for power.
   * - ``slicer``
     - every decision threshold and half an LSB either side, through preloaded taps (R5)
   * - ``steps``
     - every ``STEP`` from 0 to 15 moves a tap, read back by snapshot (R6)
   * - ``preload_snapshot``
     - preload and snapshot with ``RUN`` cleared, read back equal; ``RUN`` set during a preload (S2); a
       preload in traffic; then traffic against the model (R7, R12)
   * - ``snapshot_adapt``
     - a snapshot in mid-adaptation with final decisions arriving through it, then 2,000 samples; the
       pause must last exactly the command's passes (R8, S4)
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
specification. ``--broken`` swaps in the unrounded slicer of review finding R5, and the self-test must
then fail. ``python3 -m model.gen_cases --check`` fails when a committed case differs from what the
model writes now.

Mutants and coverage
--------------------

In runs r18 and r19 the sign-off command's mutation check catches 29 of 30 mutants over all modules and
19 of 20 in control logic. Those two survivors and one from an earlier draw were read and simulated
one by one, and none changes an output at the ports:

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
   * - ``ec_clock_gate``: inverted clock at one lane's sum gate
     - The lane sum loads at the falling edge after the last step instead of the next rising edge.
       The accumulator is final by then and the group register reads it an edge later. Only timing
       differs, which the zero-delay simulation does not model.

Line and branch coverage over all runs pass the sign-off command's 90% targets.

Checks of our own
-----------------

``scripts/check_floorplan.py`` holds the placed design to the floorplan and scan targets and fails on
``tests/cases/floorplan_damage.json``. ``flow/floorplan.tcl`` stops the flow on an illegal memory, and
``flow/place_guard.tcl`` on an unconnected supply.
