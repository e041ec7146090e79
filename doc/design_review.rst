Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. A second reading of the plan later added the cases S1 to S5. Each row gives the failing
case, its severity, the fix now in the specification, and the testbench case or run that covers it.
Testbench cases are the folders of ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decisions and symbols paired by counting strobes. One lost final decision made every later update
       one symbol off, decisions in flight across a core reset were counted as symbols 0, 1 and so on, and a
       modulator starting 500 symbols late shifted the bulk delay by 500.
     - high
     - Decisions are indexed by the slot they arrive in (``de(n-12)``, ``f(n-192)``), negative indices are
       discarded, and the transmit index is corrected to the symbol index with a sticky flag.
     - ``decisions``, ``core_reset``, ``transmit``
   * - R2
     - A fabric reset alone handed the default configuration to the running core. With ``D = 600`` the
       echo was then no longer cancelled after an ``hresetn`` pulse.
     - high
     - Configuration and status live in the core domain only, behind a four-phase handshake.
     - ``fabric_reset``
   * - R3
     - Toggle-synchronized commands replayed or lost a preload after a core reset, and a fabric reset during
       a snapshot cleared busy while the core still wrote, so a read returned a torn set with OKAY.
     - high
     - A four-phase request and acknowledge is used. The windows are blocked while the request or the
       synchronized busy level is set. A core reset aborts the command and sets ``CORE_RESET``.
     - ``core_reset``, ``fabric_reset``
   * - R4
     - An AHB write in the first cycle after ``hresetn`` rose was lost behind a reset synchronizer.
     - medium
     - Both resets are released synchronously outside and used directly. Their release is timed as
       recovery and removal.
     - ``fabric_reset``, ``core_reset``, sign-off timing
   * - R5
     - A slicer beside the rounding disagreed with the decision formula (``r = 128``, ``T = 256`` gives
       ``d = 5`` by the formula and 4 from the unrounded bits).
     - high
     - One adder forms ``S = (1024r + 512) - T``, and both ``eq`` and ``d`` come from it.
     - ``slicer``, model self-test
   * - R6
     - The update multiplied the error by the odd factor instead of the level, and steps 12 to 15
       therefore never moved a tap.
     - high
     - The update multiplies ``e10`` by the level ``L``.
     - ``steps``, model self-test
   * - R7
     - A clock gate on the in-ring update stages froze them in passes without an update, so one pass of a
       preload left ten positions holding one tap.
     - high
     - The ring, its update stages and both windows share one gate enabled in every pass. A pass without an
       update adds nothing.
     - ``preload_snapshot``
   * - R8
     - The update windows stopped shifting in passes without an update. After a snapshot each
       regressor was therefore 20 symbols stale.
     - high
     - Both windows shift in every sample pass.
     - ``snapshot_adapt``
   * - R9
     - AHB inputs registered at the edge could not give a legal data phase, neither a read wait state nor the
       two-cycle ERROR.
     - medium
     - Address-phase signals reach the ``hreadyout`` and ``hresp`` flops through decode logic.
     - ``ahb``, bench protocol assertions
   * - R10
     - The pass start crossed two registers on its way to the lanes, which put the decision a cycle
       past the latency limit.
     - high
     - The pass start leaves the ``rx_valid`` acceptance flop as a buffered net with no further register.
     - ``workload`` (figure ``decision_latency_cycles``), placed timing of the pass-start net
   * - R11
     - A final decision that met its deadline reached the lanes two cycles after its pass began.
     - medium
     - The final decision taken in slot ``n`` is applied in the pass of slot ``n + 2``.
     - ``decisions``
   * - R12
     - A preload or snapshot with no receive traffic never finished, because passes ran only on samples.
     - medium
     - A ``RUN`` bit is added. With ``RUN`` cleared, the command runs rotate-only passes without
       samples.
     - ``preload_snapshot``
   * - S1
     - One lost ``tx_valid`` left the transmit index one behind for good, inside the tolerance of the
       slip check, so every canceller tap met the wrong symbol with no flag. An overrun drop did the same in
       the other direction.
     - high
     - A gap of 20 cycles without ``tx_valid`` inserts a level-0 symbol and sets ``TX_GAP``. The symbol
       index ``sigma`` counts dropped samples, so the history stays aligned after an overrun.
     - ``transmit``
   * - S2
     - ``RUN`` set in the middle of a rotate-only pass let a sample start a new pass. The rings then
       turned 17 steps instead of 12, and every tap met the regressor five places away.
     - high
     - A change of ``RUN`` takes effect only between passes or at the last step of a pass.
     - ``preload_snapshot``
   * - S3
     - A fabric reset during a register write cleared the held address and data while the core was taking
       them, so the core wrote zeros to the register.
     - high
     - The handshake's address, data and direction registers have no reset and change only when a new
       request starts after the previous acknowledge fell.
     - ``fabric_reset``
   * - S4
     - The last taps of a pass still held an increment in an update stage when the next pass had none, so
       the update was lost or added to a freshly preloaded tap.
     - high
     - Every increment is complete within its pass, and no partial update is left in the ring at its end.
     - ``decisions``, ``snapshot_adapt``
   * - S5
     - After a fabric reset during a command the windows opened for two cycles before the core's busy level
       had passed the synchronizer, so a write or read got OKAY while the core used the memory.
     - medium
     - After ``hresetn`` is released, window accesses wait until the busy level has passed the
       synchronizer, then complete with OKAY or ERROR.
     - ``fabric_reset``

The tap storage of the lanes was changed later to save power, and that change was reviewed the same
way against the requirements and the specification. Its cases are T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Twelve fixed tap words behind a 12-to-1 select and a gate each added about 3,000 um2 a lane. In
       the fixed outline that gives 48.7 to 50.2% starting utilization against 46%, and synthesis gave
       14.7% more standard-cell area.
     - high
     - The taps stay a ring, split into three banks of four. Only the bank that holds the head turns,
       behind its own gate, and the head is the first word of the bank that step bits 3 and 2 select.
       Synthesis gives 2.1% more area.
     - floorplan check of run r25
   * - T2
     - The requirements keep the taps in register rings, and fixed words behind a select are no ring.
     - medium
     - The banks are rings, and the ring as a whole turns once per pass in the old order.
     - every bench case
   * - T3
     - A head register loaded one step ahead held tap 24 instead of tap 13 in the cycle in which
       feedback lane 1 adds its late tap-13 product, and it kept an old tap across a core reset.
     - medium
     - No head register. The head is read from the banks and equals the old ring head in every cycle,
       so the late product and the reset behave as before.
     - ``decisions``, ``core_reset``
   * - T4
     - A chain gate opened only in steps 1 to 11 would miss the ``pass_start`` edge, and a stale word
       would then move on marked valid.
     - low
     - The chain gate opens at ``pass_start`` or steps 1 to 11, and only where a snapshot word is taken
       or the upstream stage is valid.
     - ``preload_snapshot``, ``snapshot_adapt``
   * - T5
     - The schedule still named the ring gates as launching edges 1 to 12.
     - low
     - The schedule names the pass and bank gates.
     - none (text)

The resets were later worked through against the register handshake and the preload port. Those
cases are U1 and U2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``CONTROL`` holds 0xF3 and a read of it is acknowledged by the core. ``rst_n`` falls while the
       acknowledge is in the bus side's synchronizer. The core cleared its read data and error bit with
       the reset, and the read completed OKAY with 0. A refused ``COMMAND`` could lose its ERROR the
       same way, and a reset inside the setup window of ``hclk`` could give a mix of old and zero bits.
     - high
     - The read data and error bit have no reset and change only when the core serves a request. A
       read overtaken by ``rst_n`` completes with ERROR, or OKAY with the value read.
     - ``make reset-read``
   * - U2
     - ``hresetn`` falls in the data phase of a preload window write to word 255, within the memory's
       setup time before the writing edge. The asynchronous clear of the write flag and word address
       moved port A inside its setup window, so the data could land in another word.
     - high
     - The state, the window write and the pending command clear at an ``hclk`` edge, the address
       registers have no reset, and the address phase is accepted on the state rather than on the
       asynchronously set ``hreadyout``. The other written ports belong to the core. The history and
       delay memories are read only at words written since the core reset, and the snapshot memory is
       written only during a snapshot, which a core reset aborts.
     - ``make memory-resets``. A zero-delay simulation cannot show the fault.

Holding a sample that arrives 11 cycles after the previous one was not adopted. The receive strobe is
the 10.76 MHz symbol strobe retimed to ``clk``, so its spacing is 12 to 14 cycles. A shorter spacing
is a fault, and the sample is dropped and flagged.

The review found no fault in these budgets of the plan, which it worked through with the plan's
figures:

* the outline of about 1,750 by 1,400 um at 46% utilization, with the four macros, the keep-out and
  the pins on their edges
* the memory read into its first flip-flop, with about 1 ns of slack
* the lane accumulate and the tree adders, in one cycle each
* about 300 nets into the centre
* a static drop near 0.3% with straps fed at both ends
* the widths and depths of every format and memory
* the cap of 252 taps at 17 canceller lanes

The design later took twelve canceller lanes and an outline of 1,611.36 by 1,288.98 um, both derived
from the first synthesis in the specification.
