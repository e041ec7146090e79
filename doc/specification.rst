Gavarnie-EC specification
=========================

Gavarnie-EC removes the repeater's own transmitted signal from its receive samples and equalizes what
is left. Lanes of twelve taps hold their taps in register rings and multiply them by 3-bit symbols
with shifts and adds. Twelve canceller lanes (``CANCEL_LANES``) see the transmitted symbols behind a
programmable bulk delay, and four feedback lanes see past decisions. A tree adds the lane sums, the
total is subtracted from the sample, and the result is sliced. Every tap adapts by LMS once the
trellis decoder's final decision for that symbol arrives.

The block is one flat SystemVerilog design, ``gavarnie_ec``, hardened on IHP SG13G2 at 140 MHz. The
ports, registers and memory windows are given in the interface specification. This document gives
the function, the schedule, the memories, clocking and resets, and the floorplan.

Size
----

The first synthesis, at 16 canceller lanes, gave 40,963 standard cells with buffers and ties aside,
about 1,920 for each canceller lane with its share of the tree. Twelve canceller lanes come nearest the
planned 33,000 cells, at about 33,300, so ``CANCEL_LANES`` is 12. The canceller then spans 144 taps,
13.4 us at 10.76 MS/s, and the feedback equalizer 48 taps. The count and the choice are recorded in
the run records.

Number formats
--------------

The reference model (``model/``) and the RTL agree bit for bit on these formats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - sample ``r``
     - 12-bit two's complement integer
   * - symbol code ``c``
     - 3 bits, level ``L(c) = 64 * (2c - 7)``, odd factor ``o(c) = 2c - 7``
   * - missing symbol
     - level 0, odd factor 0
   * - tap ``w``
     - 18-bit two's complement with 16 fraction bits (integer value in the range -131072 to 131071)
   * - lane sum
     - sum of 12 products ``w * o``, 26 bits, exact
   * - total ``T``
     - sum of all lane sums, 31 bits, exact. In sample units it is ``T / 1024``
   * - equalized value
     - ``S = (1024 r + 512) - T``, ``eq = sat14(S >> 10)``
   * - decision
     - ``d = clamp((S >> 17) + 4, 0, 7)``
   * - error
     - ``e = eq(m) - L(f(m))``, ``e10 = (e + 16) >> 5``
   * - update
     - ``w = sat18(w + ((e10 * L(x) + R) >> step))`` with ``R = 2^(step-1)`` for ``step`` 1 to 15 and
       ``R = 0`` for ``step`` 0

``>>`` is an arithmetic shift (floor division by a power of two). ``sat14`` and ``sat18`` saturate to
the two's complement range of 14 and 18 bits. ``f(m)`` is the final decision for symbol ``m``, and ``x``
is the tap's update regressor for symbol ``m``. Because ``e`` lies within -8640 and 8639, ``e10`` always
fits 10 bits, and ``e10 * L(x)`` fits 19 bits.

Sums and the decision come from one adder. For example, ``r = 128`` and ``T = 256`` give
``S = 131,328``, so ``eq = 128`` and ``d = 5``. With ``T = 513`` the sum falls to 131,071, just below
the threshold, and ``eq`` is 127 and ``d`` is 4. Because both come from ``S``, ``eq`` and ``d`` always
change together.

Indices
-------

Every accepted sample opens a slot, and its sample index ``n`` counts accepted samples since the core
reset, from 0. The symbol index ``sigma`` counts every ``rx_valid`` strobe taken while ``run`` is
active, accepted or dropped, so ``sigma(n) = n`` until a sample is dropped. It addresses the transmit
history, which therefore stays aligned with the receive stream after an overrun.

Decisions are indexed by the slot in which they arrive. ``eq_valid`` for sample ``n`` is high in the
cycle after edge 4 of its slot, so the decoder sees it at edge 5. A decision strobe sampled at any edge
from edge 6 of slot ``n`` up to edge 5 of the next slot belongs to sample ``n``, and is taken as the
early decision ``de(n - 12)`` or the final decision ``f(n - 192)``. While no later sample arrives, the
window stays open. Indices below zero are
discarded without a flag, as are strobes before the first sample after a core reset. Only the first
strobe of each kind for an index counts. Later ones are ignored and set ``EXTRA_DECISION``.

The transmit index ``t`` is the index at which the next transmit symbol will be written. It starts at
0 after a core reset and advances by one for every ``tx_valid`` strobe and for every inserted symbol.
Two rules keep it aligned with ``sigma``:

* Gap. When 20 clock cycles pass after a transmit symbol with no further ``tx_valid``, a missing
  symbol (level 0) is written at ``t`` in the cycle of the 20th edge, ``t`` advances, and ``TX_GAP`` is
  set. The gap count then restarts, so a stopped modulator inserts one symbol every 20 cycles. Nothing
  is inserted before the first strobe after a core reset. A single lost strobe at the usual spacing of
  12 to 14 cycles is thus replaced by a level-0 symbol and the alignment is kept. A strobe sampled at
  the 20th edge itself prevents the insertion.
* Slip. At every slot start, ``t`` as it stood before that edge is compared with ``sigma`` of the new
  sample, and a transmit strobe sampled at the same edge is written after the comparison. Where ``t - sigma`` is
  below -1 or above +1, ``t`` is set to ``sigma`` and ``TX_SLIP`` is set. A forward correction also
  sets the history floor to the new ``t``, and every symbol below the floor reads as missing. One
  cycle of jitter between the two strobes leaves ``t - sigma`` at 0 or 1 and moves nothing.

The history value at index ``i``, ``H[i]``, is the last symbol written at ``i`` since the core reset,
or missing where ``i`` is negative or below the floor. The memory holds 2,048 symbols, so this holds as
long as ``t`` has not run more than 854 symbols ahead of ``sigma`` before a backward correction, which
only a modulator running for thousands of symbols while ``RUN`` is 0 can do. The bulk delay ``D`` (16 to 1,000) is read at
each slot start.

Filter and regressors
---------------------

The pass of slot ``n`` forms the total ``T(n+1)`` for the next accepted sample. Its two new history
values are read one slot ahead, at the start of slot ``n - 1``, because a memory read does not fit
between a sample's edge 0 and its first step. They are the filter symbol
``v(n) = H[sigma(n-1) + 2 - D]`` and the update symbol ``u(n) = H[sigma(n-1) - 193 - D]``, with ``D``
and the history floor as they stand after the corrections of that slot start. ``v(0)`` and ``u(0)`` are
missing. Without a dropped sample ``sigma(n-1) + 1 = sigma(n)``, so these are ``H[sigma(n) + 1 - D]``
and ``H[sigma(n) - 194 - D]``. Each regressor window is a shift register that moves one
place per sample pass, so canceller tap ``k`` (0 to ``12 * CANCEL_LANES - 1``) uses ``v(n - k)`` in the
filter and ``u(n - k)`` in the update, with values from before the core reset taken as missing. With no
dropped sample and a fixed ``D`` this is ``s(n + 1 - D - k)`` for the filter and ``s(m - D - k)`` for the
update of symbol ``m = n - 194``.

Feedback tap ``j`` (1 to 48) uses in the pass of slot ``n``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Taps
     - Filter regressor
     - Update regressor
   * - 1 to 12
     - ``d(n + 1 - j)``, the block's own decision
     - ``f(n - 194 - j)``
   * - 13
     - ``de(n - 12)`` if it was on time, else ``d(n - 12)``
     - ``f(n - 207)``
   * - 14 to 48
     - ``de(n + 1 - j)`` if it was taken at all, else ``d(n + 1 - j)``
     - ``f(n - 194 - j)``

A missing final decision counts as level 0. An early decision is on time when its strobe is sampled
at edge 6 to 10 of its slot. One sampled after edge 10 but before the next sample's edge 0 is
late: it sets ``EARLY_LATE``, tap 13 has already used ``d(n - 12)``, and the late value still replaces
it for taps 14 to 48. A strobe sampled at or after the next sample's edge 0 is discarded and sets
``EARLY_LATE``, and it still counts as the strobe for its index. Where no early strobe arrives for an
index of 0 or more by the next sample's edge 0, ``EARLY_MISSING`` is set and the block's own decision
stands in everywhere. Feedback regressors of negative index are missing.

The total is exact:

``T(n+1) = sum over canceller taps of w * o(v(n - k)) + sum over feedback taps of w * o(regressor)``

where ``w`` is each tap's value at the start of the pass. Before the first sample pass after a core
reset ``T`` is 0, and a rotate-only pass (below) leaves ``T`` as it was.

Adaptation
----------

The final decision taken in slot ``n`` is ``f(m)`` with ``m = n - 192``. The block reads ``eq(m)`` from
the delay memory, forms ``e10``, and applies the update in the pass of slot ``n + 2``. That pass adds
to each tap the increment of its own update regressor, after using the tap's old value in the sum.
``step`` and ``ADAPT`` are read at the start of that pass. No update is applied in the pass of slot
``n + 2`` when any of these holds:

* ``ADAPT`` is 0,
* slot ``n`` took no final decision (``FINAL_MISSING`` is set if ``m`` is 0 or more, when the window
  closes at edge 5 of the next slot),
* ``m`` is negative,
* a preload or a snapshot is in progress (adaptation pauses for every pass of the command).

A pass without an update leaves every tap unchanged.

Schedule
--------

Samples must be at least 12 cycles apart. Edge 0 of a slot is the clock edge that samples an accepted
``rx_valid``. A strobe sampled 1 to 11 edges after an accepted sample is dropped, advances ``sigma`` and
sets ``OVERRUN``. Every lane runs one pass of 12 steps, at edges 1 to 12, for every accepted sample.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Edge
     - Launched by
     - Event
   * - 0
     - ``rx_valid`` edge flop
     - Sample ``n`` captured. The pass start (gate enables, accumulator clear) leaves this flop as a
       buffered net with no further register.
   * - 1 to 12
     - ring gates
     - Lane passes for sample ``n + 1``. Feedback lane 0 takes tap 1 last (it needs ``d(n)``), feedback
       lane 1 takes tap 13 last (it needs ``de(n - 12)``).
   * - 3
     - tree final register
     - ``T(n)`` from the previous slot meets sample ``n``. Subtract, round, saturate and slice in one stage.
   * - 4
     - slicer register
     - ``eq(n)`` and ``d(n)`` registered and driven on ``eq_sample``, ``eq_decision`` and ``eq_valid``.
   * - 13
     - lane sum register
     - Lane sums registered.
   * - 14
     - group register
     - Group sums registered, one for each four lanes.
   * - 15
     - tree final register
     - ``T(n + 1)`` registered, edge 3 of the next slot at the shortest spacing.

The feedback loop runs from ``d(n)`` at edge 4 through feedback lane 0 by edge 12 and the tree by edge
15 into the subtraction for sample ``n + 1``, within one slot. No multicycle path is used. The output
cycle follows the input cycle by five (``rx_valid`` high in cycle ``k``, ``eq_valid`` high in cycle
``k + 5``), which is the limit.

Taps and commands
-----------------

A preload replaces every tap with the contents of the preload memory, and a snapshot copies every tap
into the snapshot memory. Tap ``i`` of the memory layout is canceller tap ``k = i`` for ``i`` below
``12 * CANCEL_LANES`` and feedback tap ``j = i - 12 * CANCEL_LANES + 1`` above it. A command moves one
lane per pass through one daisy chain that follows the floorplan. A preload takes canceller lanes 0
upward and then feedback lanes 0 to 3. A snapshot takes them in the reverse order, because a lane that
puts its own taps into the chain cannot pass on the words of the lane before it in the same step. A
lane can finish in a later pass, because the chain is clocked only in passes, and a whole command
takes ``CANCEL_LANES + 6`` passes (18 at twelve canceller lanes). The command owns every pass that
starts after the core takes it, and ``BUSY`` falls at edge 11 of its last pass.

While ``RUN`` is 1 the passes are the sample passes. While ``RUN`` is 0 samples are ignored, and the
command runs its own rotate-only passes, back to back, which shift no window, form no sum and apply no
update, so a preload or snapshot completes with no receive traffic. A change of ``RUN`` takes effect
only when no pass is in progress or at the last step of a pass, so a ring always rotates a whole number
of passes. Outputs during a preload in traffic mix old and new taps and are not defined. Where the
preloaded feedback taps 1 to 12 are not zero, those outputs feed back through the block's own
decisions, so software that preloads in traffic should keep them at zero. A snapshot is coherent,
because adaptation pauses for the command. After a core reset aborts a snapshot, the snapshot memory
holds a partial set until the next complete snapshot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 44 22

   * - Instance
     - Macro
     - Contents
     - Clocks
   * - ``u_history``
     - 1P 256x32
     - transmit symbols, 8 of 4 bits per word (valid and code). Index ``i`` is word ``(i >> 3) mod 256``,
       nibble ``i mod 8``
     - ``clk``
   * - ``u_delay``
     - 1P 256x32
     - ``eq(n)`` at address ``n mod 256``, one write and one read per slot
     - ``clk``
   * - ``u_preload``
     - 2P 256x32
     - tap preloads, one tap per word in bits 17 to 0. Port A on ``hclk``, port B on ``clk``
     - both
   * - ``u_snapshot``
     - 2P 256x32
     - tap snapshots, sign-extended to 32 bits. Port A on ``clk``, port B on ``hclk``
     - both

2,048 history symbols cover the longest look-back, ``D = 1000`` plus 144 canceller taps plus 194 slots
of update delay plus 8 in packing, with 702 to spare. Words that have not been written since the core reset are
never used. Every read data bus goes straight into a flip-flop placed at the macro, because the
slow-corner clock-to-output is 5.1 to 5.4 ns of the 7.142 ns period. On the fabric side the 20 ns
period leaves room for a three-way choice in front of the ``hrdata`` flip-flops. ``A_DLY`` and ``B_DLY`` are tied
high and the BIST pins are tied off.

Clocks, resets and crossings
----------------------------

``clk`` (140 MHz) and ``hclk`` (50 MHz) are asynchronous. Configuration and status live in the core
domain only, and AHB reaches them through a four-phase request and acknowledge handshake with wait
states. The handshake's address, write data and direction registers have no reset and change only
when a new request starts after the previous acknowledge has fallen, so a fabric reset in the middle of
a register write either lets the write complete as issued or cancels it, and never writes anything
else. The tap memories are the data path between the domains. Every crossing goes through
``ec_sync`` (two flops) or is a data word held stable by a synchronized handshake.

``rst_n`` and ``hresetn`` are asserted asynchronously and released synchronously by the chip's reset
controller, so the block uses them directly and times their release as recovery and removal.

A core reset alone clears taps, windows, counters, status and configuration to their defaults, aborts a
preload or snapshot, and sets ``CORE_RESET``. While the core is in reset, register accesses get ERROR
and the core's inputs are ignored. A fabric reset alone clears only the bus side, and the core keeps its
configuration, taps and traffic. After either reset an access in the first cycle is accepted.

Clock gates (``ec_clock_gate`` on ``sg13g2_slgcp_1``, test enable on ``scan_en``) cover each lane's
tap ring, its update path and both regressor windows, enabled for the 12 steps of every pass. A second
gate on each lane covers its lane sum register, loaded at edge 13 of sample passes. The update
registers sit outside the lanes, one set per group of four lanes: ``step``, the update flag and ``e10``
times each odd factor. They load at every edge with no step and at the last step of a pass, under a
gate of their own that opens only when an enabled update is loaded. Each tap's increment is added in
the step that takes the tap, so no partial update survives the end of a pass.

Test
----

Eight scan chains are stitched by location after global placement: seven on ``clk`` and one on
``hclk``, so no chain crosses domains and no lockup latch is needed. ``scan_en`` opens the clock gates,
and the resets come straight from their ports. The scan ports stand in the RTL with ``scan_out`` tied
low until stitching.
