Gavarnie-EC specification
=========================

Gavarnie-EC removes the transmitted signal of the repeater from its receive samples and equalizes what
is left. Lanes of twelve taps hold their taps in register rings and multiply them by 3-bit symbols
with shifts and adds. Twelve canceller lanes (``CANCEL_LANES``) see the transmitted symbols behind a
programmable bulk delay, and four feedback lanes see past decisions. A tree adds the lane sums, the
total is subtracted from the sample, and the result is sliced. Each tap adapts by LMS once the final
decision of the trellis decoder for that symbol arrives.

The block is one flat SystemVerilog design, ``gavarnie_ec``, hardened on IHP SG13G2 at 140 MHz. The
ports, registers and memory windows are given in the interface specification.

Size
----

The first synthesis, at 16 canceller lanes, gave 40,963 standard cells with buffers and ties aside,
about 1,920 for each canceller lane with its share of the tree. Twelve canceller lanes, at about
33,300 cells, come nearest the planned 33,000, and ``CANCEL_LANES`` is therefore 12. The canceller
then spans 144 taps (13.4 us at 10.76 MS/s), and the feedback equalizer spans 48 taps. The count and
the choice are recorded in the run records.

The RTL is frozen at commit ``adc6110``, after run r07 passed setup and showed no miss that needs an
RTL change. From the freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message and its run record. The tap banks of release 1.5 (commit
``bf5e4fa``) are such a change, with its reason in the power breakdown of run r24, and so are the
reset repairs of release 1.7 (commit ``59a4654``), with their reasons in the design review (U1 and U2).
Synthesis now gives 34,995 cells (33,399 with buffers and ties aside), and the starting utilization in
the fixed outline is 46.37% (45.61% at the freeze).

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
the two's complement range of 14 and 18 bits. ``f(m)`` is the final decision for symbol ``m``, and
``x`` is the tap's update regressor for symbol ``m``. Because ``e`` lies between -8640 and 8639,
``e10`` always fits 10 bits, and ``e10 * L(x)`` fits 19 bits.

Sums and the decision come from one adder. For example, ``r = 128`` and ``T = 256`` give
``S = 131,328``, which yields ``eq = 128`` and ``d = 5``. With ``T = 513`` the sum falls to 131,071,
just below the threshold, and ``eq`` is 127 and ``d`` is 4. Because both come from ``S``, ``eq`` and
``d`` always change together.

Indices
-------

Each accepted sample opens a slot. Its sample index ``n`` counts the accepted samples since the core
reset, starting from 0. The symbol index ``sigma`` counts each ``rx_valid`` strobe taken while ``run``
is active, whether accepted or dropped, and ``sigma(n) = n`` until a sample is dropped. Because
``sigma`` addresses the transmit history, the history stays aligned with the receive stream after an
overrun.

Decisions are indexed by the slot in which they arrive. ``eq_valid`` for sample ``n`` is high in the
cycle after edge 4 of its slot, so the decoder sees it at edge 5. A decision strobe sampled at any
edge from edge 6 of slot ``n`` up to edge 5 of the next slot belongs to sample ``n``, and is taken as
the early decision ``de(n - 12)`` or the final decision ``f(n - 192)``. The window stays open while no
later sample arrives. Indices below zero are discarded without a flag, as are strobes before the first
sample after a core reset. Only the first strobe of each kind for an index counts. Later ones are
ignored and set ``EXTRA_DECISION``.

The transmit index ``t`` is the index at which the next transmit symbol will be written. It starts at
0 after a core reset and advances by one for each ``tx_valid`` strobe and for each inserted symbol.
Two rules keep it aligned with ``sigma``:

* Gap. When 20 clock cycles pass after a transmit symbol with no further ``tx_valid``, a missing
  symbol (level 0) is written at ``t`` in the cycle of the 20th edge, ``t`` advances, and ``TX_GAP``
  is set. A strobe sampled at the 20th edge itself prevents the insertion. The gap count then
  restarts, and a stopped modulator inserts one symbol every 20 cycles. Nothing is inserted before the
  first strobe after a core reset. A single lost strobe at the usual spacing of 12 to 14 cycles is
  thus replaced by a level-0 symbol, and the alignment is kept.
* Slip. At each slot start, the value of ``t`` before that edge is compared with ``sigma`` of the new
  sample. A transmit strobe sampled at the same edge is written after the comparison, at the corrected
  ``t``. Where ``t - sigma`` is below -1 or above +1, ``t`` is set to ``sigma`` and ``TX_SLIP`` is set.
  A forward correction also sets the history floor to the new ``t``, and any symbol below the floor
  reads as missing. One cycle of jitter between the two strobes leaves ``t - sigma`` at 0 or 1 and
  moves nothing.

The history value at index ``i``, ``H[i]``, is the last symbol written at ``i`` since the core reset,
or missing where ``i`` is negative or below the floor. The memory holds 2,048 symbols. This definition
therefore holds as long as ``t`` has not run more than 854 symbols ahead of ``sigma`` before a backward
correction. While ``RUN`` is 0, ``sigma`` stands still and a stopped modulator inserts a level-0 symbol
every 20 cycles, so ``t`` is 854 ahead about 17,100 cycles (122 us) after the last strobe. Software
that clears ``RUN`` to preload can take that long. Beyond that lead, ``H[i]`` is the last symbol
written at an index equal to ``i`` modulo 2,048. The bulk delay ``D`` (16 to 1,000) is read at each
slot start.

Filter and regressors
---------------------

The pass of slot ``n`` forms the total ``T(n+1)`` for the next accepted sample. Its two new history
values are read one slot ahead, at the start of slot ``n - 1``, because a memory read does not fit
between edge 0 of a sample and its first step. They are the filter symbol
``v(n) = H[sigma(n-1) + 2 - D]`` and the update symbol ``u(n) = H[sigma(n-1) - 193 - D]``, with ``D``
and the history floor as they stand after the corrections of that slot start. ``v(0)`` and ``u(0)``
are missing. Without a dropped sample, ``sigma(n-1) + 1 = sigma(n)`` and the two symbols are
``H[sigma(n) + 1 - D]`` and ``H[sigma(n) - 194 - D]``. Each regressor window is a shift register that
moves one place per sample pass. Canceller tap ``k`` (0 to ``12 * CANCEL_LANES - 1``) therefore uses
``v(n - k)`` in the filter and ``u(n - k)`` in the update, and values from before the core reset are
taken as missing. With no dropped sample and a fixed ``D``, this is ``s(n + 1 - D - k)`` for the
filter and ``s(m - D - k)`` for the update of symbol ``m = n - 194``.

Feedback tap ``j`` (1 to 48) uses in the pass of slot ``n``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Taps
     - Filter regressor
     - Update regressor
   * - 1 to 12
     - ``d(n + 1 - j)``, the slicer decision
     - ``f(n - 194 - j)``
   * - 13
     - ``de(n - 12)`` if it was on time, else ``d(n - 12)``
     - ``f(n - 207)``
   * - 14 to 48
     - ``de(n + 1 - j)`` if it was taken at all, else ``d(n + 1 - j)``
     - ``f(n - 194 - j)``

A missing final decision counts as level 0. An early decision is on time when its strobe is sampled at
edge 6 to 10 of its slot. A strobe sampled after edge 10 but before edge 0 of the next sample is late.
It sets ``EARLY_LATE``, and although tap 13 has already used ``d(n - 12)``, the late value still
replaces it for taps 14 to 48. A strobe sampled at or after edge 0 of the next sample is discarded and
sets ``EARLY_LATE``. It still counts as the strobe for its index. Where no early strobe arrives for an
index of 0 or more by edge 0 of the next sample, ``EARLY_MISSING`` is set and the slicer decision
stands in everywhere. Feedback regressors of negative index are missing.

The total is exact:

``T(n+1) = sum over canceller taps of w * o(v(n - k)) + sum over feedback taps of w * o(regressor)``

where ``w`` is the value of each tap at the start of the pass. Before the first sample pass after a
core reset, ``T`` is 0, and a rotate-only pass (below) leaves ``T`` as it was.

Adaptation
----------

The final decision taken in slot ``n`` is ``f(m)`` with ``m = n - 192``. The block reads ``eq(m)``
from the delay memory, forms ``e10``, and applies the update in the pass of slot ``n + 2``. That pass
adds to each tap the increment for its update regressor, after the old tap value has been used in the
sum. ``ADAPT`` is read at the start of that pass and ``STEP`` one edge earlier, because the increments
pass through a separate register. No update is applied in the pass of slot ``n + 2`` when any of these
holds:

* ``ADAPT`` is 0,
* slot ``n`` took no final decision (``FINAL_MISSING`` is set if ``m`` is 0 or more, when the window
  closes at edge 5 of the next slot),
* ``m`` is negative,
* a preload or a snapshot is in progress (adaptation pauses for all passes of the command).

A pass without an update leaves all taps unchanged.

Schedule
--------

Samples must be at least 12 cycles apart. Edge 0 of a slot is the clock edge that samples an accepted
``rx_valid``. A strobe sampled 1 to 11 edges after an accepted sample is dropped, advances ``sigma``
and sets ``OVERRUN``. Each lane runs one pass of 12 steps, at edges 1 to 12, for each accepted sample.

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
     - pass and bank gates
     - Lane passes for sample ``n + 1``. Feedback lane 0 takes tap 1 last (it needs ``d(n)``).
       Feedback lane 1 takes tap 13 last (it needs ``de(n - 12)``).
   * - 3
     - tree final register
     - ``T(n)`` from the previous slot meets sample ``n``. Subtraction, rounding, saturation and
       slicing take one stage.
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

A preload replaces all taps with the contents of the preload memory, and a snapshot copies all taps
into the snapshot memory. Tap ``i`` of the memory layout is canceller tap ``k = i`` for ``i`` below
``12 * CANCEL_LANES`` and feedback tap ``j = i - 12 * CANCEL_LANES + 1`` above it. A command moves one
lane per pass through one daisy chain that follows the floorplan. A preload takes canceller lanes 0
upward and then feedback lanes 0 to 3. A snapshot takes them in the reverse order, because a lane that
puts its taps into the chain cannot pass on the words of the preceding lane in the same step. Because
the chain is clocked only in passes, a lane can finish in a later pass. A whole command takes
``CANCEL_LANES + 6`` passes (18 at twelve canceller lanes).

While ``RUN`` is 1, the command moves in the sample passes. While ``RUN`` is 0, samples are ignored and
the command runs rotate-only passes back to back. The first of them has its edge 0 one ``clk`` edge
after the command is taken or ``RUN`` is cleared, or at the last step of a pass in progress. A
rotate-only pass shifts no window, forms no sum and applies no update. A preload or snapshot therefore
completes without receive traffic. A change of ``RUN`` takes effect only when no pass is in progress or
at the last step of a pass, so a ring always rotates a whole number of passes. In traffic, the outputs
whose total is formed in a pass owned by a preload mix old and new taps and are not defined. The last
of them comes after ``BUSY`` has fallen. Where the preloaded feedback taps 1 to 12 are not zero, those
outputs feed back through the slicer decisions. Software that preloads in traffic should therefore keep
these taps at zero. A snapshot is coherent, because adaptation pauses for the command. After a core
reset aborts a snapshot, the snapshot memory holds a partial set until the next complete snapshot.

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

The longest look-back is ``D = 1000`` plus 144 canceller taps, 194 slots of update delay and 8 in
packing, which leaves 702 of the 2,048 history symbols to spare. Words that have not been written
since the core reset are never used. Each read data bus goes straight into a flip-flop placed at the
macro, because the slow-corner clock-to-output is 5.1 to 5.4 ns of the 7.142 ns period. On the fabric
side the 20 ns period leaves room for a three-input multiplexer in front of the ``hrdata`` flip-flops.

Clocks, resets and crossings
----------------------------

``clk`` (140 MHz) and ``hclk`` (50 MHz) are asynchronous. Configuration and status are held in the core
domain only. The AHB side reaches them through a four-phase request and acknowledge handshake with wait
states. The address, write data and direction registers of the handshake have no reset and change only
when a new request starts after the previous acknowledge has fallen. A fabric reset in the middle of a
register write therefore either lets the write complete as issued or cancels it, and never writes
anything else. In the same way, the read data and error bit returned by the core have no reset and
change only when the core serves a request. A core reset that overtakes an acknowledge on its way to
the bus side therefore leaves the access to complete with the value that was read. The tap memories are
the data path between the domains. Each crossing goes through ``ec_sync`` (two flops) or is a data word
held stable by a synchronized handshake.

``rst_n`` and ``hresetn`` are asserted asynchronously and released synchronously by the reset
controller of the chip. The block therefore uses them directly and times their release as recovery and
removal.

A core reset alone clears taps, windows, counters, status and configuration to their defaults, aborts
a preload or snapshot, and sets ``CORE_RESET``. While the core is in reset, register accesses get
ERROR and the core inputs are ignored. A fabric reset alone clears only the bus side, and the core
keeps its configuration, taps and traffic. A sample strobe in the first cycle after ``rst_n`` is
released is accepted as sample 0, and an AHB transfer in the first cycle after ``hresetn`` is released
is accepted. Register accesses get ERROR until the release of ``rst_n`` has passed the synchronizers:
every access whose address phase is sampled within 60 ns (three ``hclk`` cycles) of the release, and
none from 110 ns on.

Clock gates (``ec_clock_gate`` on ``sg13g2_slgcp_1``, test enable on ``scan_en``) cover the update path
and both regressor windows of each lane, and they are enabled for the 12 steps of every pass. Each of
the three tap banks of a lane has a gate of its own, which opens only for the four steps in which the
bank holds the head. The chain stage of a lane is clocked only while a word travels through it, and a
further gate covers the lane sum register, which is loaded at edge 13 of sample passes. The update
registers are placed outside the lanes, one set per group of four lanes, with a separate gate that
opens when an enabled update is loaded. The increment of each tap is added in the step that takes the
tap, so no partial update survives the end of a pass.

Units
-----

Lane (``ec_lane``)
~~~~~~~~~~~~~~~~~~

One module serves both kinds of lane through the parameter ``FEEDBACK``. The twelve taps sit in a ring
of 18-bit registers, split into three banks of four. A bank turns only in the four steps in which it
holds the head, behind a clock gate of its own, so the ring as a whole turns once per pass while only
a third of it is clocked at each step. A ring that moved all twelve words at every step took about a
third of the block's power at the workload. The head is the first word of the bank that step bits 3
and 2 select, which is the only multiplexer that the banks add. Both regressor windows are rings of
twelve 4-bit entries (valid and code) that turn at every step, so the tap at the head always has its
regressors at the head of the windows. A pass is twelve steps at edges 1 to 12, counted by a step
counter in the lane. Canceller lanes visit taps ``q`` = 0 to 11 and feedback lanes visit them in reverse.
Feedback lane 0 thus reaches tap 1 at step 11, when ``d(n)`` is ready, and feedback lane 1 reaches tap
13 at step 11, when ``early13`` is ready.

In a sample pass, each window shifts by one place as the ring turns. A canceller lane writes back each
entry as the value that its predecessor in the ring held (kept in a carry register). It takes the new
entry at step 0 from the tail of the previous lane, or from ``filter_symbol`` and ``update_symbol`` in
lane 0. A feedback lane takes the entry one place ahead of the head and the new entry at step 11. It
keeps its old tap-12 entry from step 0 for the next feedback lane. A rotate-only pass writes all
entries back unchanged.

At each step the head tap ``w`` is multiplied by the odd factor of its filter regressor as ``w``,
``2w + w``, ``4w + w`` or ``8w - w``, with a negative factor as the one's complement plus a carry. The
two terms and the accumulator are reduced in carry-save form, and the head path therefore holds one
26-bit carry-propagate adder. The accumulator restarts at step 0, and its sum is loaded into the lane
sum register at edge 13 of sample passes. The regressors of the next step are decoded one step ahead
into small registers (the product controls and a one-hot select of the update code), so no window
multiplexer or step count lies in front of the adders. Because feedback lane 1 gets its tap-13
regressor only in step 11, its tap-13 product is added when the lane sum is loaded.

In the same step the tap re-enters its bank updated. The lane selects the increment for the code of
its update regressor from its group register, adds its upper 18 bits to the tap with the lowest bit as
carry-in, and saturates to 18 bits. The update is complete within the step, so no increment is left
over at the end of a pass. A missing regressor selects zero. In a rotate-only pass the tap and both
window entries go back into their rings unchanged. ``pass_sample`` crosses the die from the sequencer.
It therefore only selects what is written back at the ring tails and never enters the product or the
increment.

Each lane has one tap chain stage. A preload word in this stage that carries the index of the lane and
the ``q`` of the head tap replaces the tap as it re-enters its bank, and is passed on as invalid. The
lane selected for a snapshot puts its head tap with its index and ``q`` into its stage at each step of
the pass. The stage's word, lane and ``q`` registers load only at the edges of a pass (``pass_start`` or steps
1 to 11) at which the lane takes a snapshot word or its upstream neighbour offers a valid one, since a
stage marked invalid is never read.

.. list-table:: Clock gates of a lane
   :header-rows: 1
   :widths: 25 40 35

   * - Gate
     - Registers
     - Enabled
   * - pass gate
     - windows, carry and hand-over entries, step counter, accumulator, chain valid flag
     - ``pass_start`` or steps 1 to 11
   * - bank gate ``b`` (3)
     - taps ``4b`` to ``4b + 3`` of the visiting order
     - bank 0: ``pass_start`` or steps 1 to 3; bank 1: steps 4 to 7; bank 2: steps 8 to 11
   * - chain gate
     - chain stage word, lane and ``q``
     - in a pass, while a snapshot word is taken or the upstream stage is valid
   * - sum gate
     - lane sum
     - edge 13 of a sample pass

Update registers (in ``gavarnie_ec``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The increments of the eight codes are formed once for all lanes as ``{e10 * o(c), 7'b0} >>> step``,
19 bits each. A lane adds the upper 18 bits with the lowest bit as carry, which gives
``(e10 * L(x) + R) >> step`` exactly while ``|e10|`` stays below 293. Only the four positive codes are
shifted. A negative code holds the complement of its partner, with the lowest bit set when the shift
drops no one bits, which rounds the same way. The shifted values pass through a separate register,
because ``STEP`` fans out over the whole shifter. ``e10`` settles at edge 7 of the slot that closes a
window, and that register holds the increments for the next pass from edge 8 on. Without an enabled
update the increments are taken as zero and minus one, which add nothing.

Each group of four lanes has a copy of the increments and the update flag. The copy loads at every
edge that performs no step and at the last step of a pass, so a pass sees one value throughout. Its
clock gate opens when an enabled update is loaded and once more when updates stop. A core reset clears
it.

Adder tree (``ec_tree``)
~~~~~~~~~~~~~~~~~~~~~~~~

The lane sums are added in two registered stages. Each group of four neighbouring canceller lanes, and the
four feedback lanes as the last group, is reduced in carry-save form and added into a 28-bit group register
at edge 14. The group sums are added the same way into the 31-bit total ``T`` at edge 15, which is edge 3 of
the next slot at the shortest spacing. ``T`` is cleared by a core reset and changes only after a sample
pass.

Slicer (``ec_slicer``)
~~~~~~~~~~~~~~~~~~~~~~

The accepted sample is registered beside the slicer at edge 3, where it meets ``T``. One subtraction
forms ``S = (1024 r + 512) - T`` and keeps ``S >> 10``, from which the saturation to 14 bits and the
decision ``clamp((S >> 17) + 4, 0, 7)`` are taken. ``eq_sample``, ``eq_decision`` and ``eq_valid`` are
registered at edge 4, five cycles after the ``rx_valid`` cycle, and ``eq_decision`` is also the newest
filter regressor of feedback lane 0.

Clock gate (``ec_clock_gate``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ec_clock_gate`` wraps ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable so that scan shift
clocks every gated register.

Top (``gavarnie_ec``)
~~~~~~~~~~~~~~~~~~~~~

The top level contains the lanes in chain order, canceller lanes 0 to ``CANCEL_LANES - 1`` and then
feedback lanes 0 to 3, and the windows and the tap chain run from each lane to the next. Feedback lane
1 takes ``early13`` at step 11 when it is valid and ``early_window`` as a replacement of its tap-13
entry at step 0. The top level also contains the update registers, the two tap memories and all
control units.

Sequencer
~~~~~~~~~

``ec_sequencer`` contains the rx_valid edge flop. A strobe is accepted when ``RUN`` is 1 and no pass
is running, or when the running pass is at its last step. The Q output of the flop therefore starts
the pass directly. A strobe during a sample pass is dropped, counted in ``sigma`` and flagged as
``OVERRUN``. While ``RUN`` is 0, a second flop starts rotate-only passes for as long as the tap port
asks for them. ``RUN`` is copied into the acceptance logic only at edges where a new pass may start,
so a ring always turns whole passes.

A slot edge counter restarts at every accepted sample and stops at 15. A decision strobe is judged in
the cycle after its edge, when the counter holds the number of that edge. Edge 6 of each slot closes
the window of the previous slot, sets ``EARLY_MISSING`` and ``FINAL_MISSING`` where they apply, and
hands the final decision to ``ec_error``. Early strobes are classed by the counter. A count of 6 to 10
is on time, 11 and later is late, and 0 to 5 (the next slot) is discarded. ``early13`` and
``early_window`` come straight from the window registers. Because the sample count wraps, two sticky
flags, set when samples 12 and 192 are accepted, tell whether the index of a window is 0 or more for
early and for final decisions.

The update flag for the next pass is a flop whose input already sees a command being taken or ending
at the same edge, because the group registers of the lanes load it at every edge without a step. The
registers given in the interface specification are placed here and served over the handshake from
``ec_ahb``. The request synchronizer leaves reset high, and the core serves a request only after it
has seen the request low. A request raised before the core left reset therefore ends with ERROR on the
bus and is never performed.

Transmit history
~~~~~~~~~~~~~~~~

``ec_history`` writes each transmit symbol as one nibble, using the bit mask of the macro, at word
``(i >> 3) mod 256``. A quiet counter inserts a level-0 symbol at the 20th quiet edge once the first
strobe has arrived. The lead ``t - sigma`` is kept as a 6-bit count that saturates upward, and it is
compared at each slot start before the symbol of that edge is counted. A forward correction moves the
floor, which stays active until ``sigma`` is 2,048 past it. Negative indices need no separate test,
because the floor leaves reset at 0.

One and two cycles after the slot start, the filter and update words are read, captured in one data
flop, and the selected nibbles are registered on ``filter_symbol`` and ``update_symbol``, where they
stay until the next slot start. Symbol writes wait in a queue of two while the reads hold the port.

Error
~~~~~

``ec_error`` writes ``eq(n)`` at ``n mod 256`` in the cycle after ``eq_valid`` and reads
``eq(n - 192)`` in the next cycle into a data flop. The window closing at edge 6 of slot ``n + 1``
finds that value still in the flop and registers ``e10`` at edge 7, so the update is ready at edge 11
for the pass of slot ``n + 2``. A two-stage delay line of the final decisions of closed windows gives
``f(n - 195)`` to feedback lane 0 at step 0.

Tap port
~~~~~~~~

A command owns every pass that starts after the edge at which it was taken. A pass that starts at the
take edge belongs to no command and may still adapt. ``BUSY`` falls at edge 11 of the last owned pass.

A preload reads one word of the preload memory at each step of an owned pass. The pass count and the
step count address the memory, and only the ring head position has a separate counter. The word enters
the chain head two steps later, tagged with its lane and with the tap that will be at the ring head of
that lane when the word reaches it. Lane ``L`` is thus presented from step 2 of owned pass ``L`` to
step 1 of the next. A snapshot selects lane ``C + 3 - p`` in owned pass ``p`` and writes each word
that reaches the chain tail to word ``12 l + q`` of the snapshot memory, in the cycle after the step
edge that brought it. The lanes go tail first because a selected lane drops the word offered by its
upstream neighbour. In ascending order, the last word of each lane would be lost.

AHB slave
~~~~~~~~~

``ec_ahb`` decodes the address phase into its ``hreadyout`` and ``hresp`` flops. Illegal sizes, unused
addresses, snapshot writes and ``SAMPLES`` writes get the two-cycle ERROR at once. Preload window
writes complete without wait states and window reads with two wait states. Register accesses wait for
the data phase, then raise the request with address, direction and data registers that have no reset.
The response comes back as a held data word once the synchronized acknowledge is seen.

The acknowledge, ready and ``BUSY`` levels of the core each pass through an ``ec_sync``. After
``hresetn``, the acknowledge synchronizer starts high, so a new request waits until the core has
dropped an acknowledge left over from before the reset. For three cycles after ``hresetn``, every
access that depends on these levels waits. A register access gets ERROR while the ready level of the
core is low, even when the access is already pending, unless its acknowledge has been seen first. The
preload write and snapshot read windows are blocked while a ``COMMAND`` request is in flight or
``BUSY`` is 1.

Only ``hreadyout``, ``hresp``, ``hrdata`` and the request are cleared asynchronously by ``hresetn``.
The state, the window write and the pending command clear at the first ``hclk`` edge in reset, and
the address-phase registers have no reset. The select, write enable and address of port A of the
preload memory therefore change only at ``hclk`` edges. A fabric reset asserted at any moment lets a
window write in its data phase complete as issued and writes no other word. The address phase is
accepted on the state rather than on ``hreadyout``, because ``hreadyout`` rises asynchronously with
``hresetn``.

Wrappers
~~~~~~~~

``ec_sram_sp`` and ``ec_sram_tp`` instantiate the IHP macros as ``u_macro`` with ``A_DLY`` and
``B_DLY`` high and BIST off. The two-port wrapper writes whole words. ``ec_sync`` is two flops that
reset to a parameter value.

Floorplan
---------

The outline is fixed at 1,611.36 by 1,288.98 um (1.25:1, 2.077 mm2), and the chip floorplan is built
around it. It was derived once, in the first full pass, from the standard-cell area including scan
flip-flops, so that the cells fill 46% of the core less the memories and the keep-out. With a core
margin ``m`` of about 10 um, a die height ``h`` and a keep-out of ``h/4`` on a side, the free area is
``1.1875 h^2 - 4 m h + 3 m^2`` less the memories. The core holds 335 rows, one more than that
derivation gives, because with a row count of 2 modulo 4 the top edge of the keep-out would fall on a
row boundary and cut the rail that two rows share. The keep-out is 322.2 um on a side.
``floorplan.tcl`` reports the starting utilization that each netlist gives in this outline. At the RTL
freeze the netlist, scan flip-flops included, holds 741,832 um2 of standard cells against 291,510 um2
of memories, which is 45.61%. With the tap banks of release 1.5 it is 46.31%.

.. code-block:: text

   north  [ u_preload 2P, R0 ]      AHB pins      [ u_snapshot 2P, R0 ]
          C0   C1                          D3  D2
   west   C2        update registers            D1      east
   pins   C3          tree, slicer              D0      pins
          C4                                    C11
          C5   C6   C7   C8   C9          C10
   south  [ u_history 1P, MX ]  scan pins  [ u_delay 1P, MX ]  [ keep-out ]

The memories are placed flush with the core edges, with their pins facing the logic. The tap memories
are in the northern corners with the AHB pins between them. The single-port memories are on the south
edge with the scan pins between them, and the keep-out lies east of the delay memory. Each switching
memory pin other than the clocks has a separate buffer placed just outside the halo of the memory. At
an output, the buffer keeps the fanout of the read data off the memory pin (64 fF at most). At an
input, it keeps the long wire from the driver off the pin, whose slew limit is about 0.6 ns at the
slow corner. The wire between buffer and pin is 51 um at most after placement (run r12).

The lanes are left to the wire-driven placer, and the placement plot by unit (run r07) shows that it
follows the data flow. Each lane forms one compact region, with 80% of its cells within 155 to 275 um
of its centre. The canceller lanes surround the middle in chain order, with lanes 0 and 1 in the
north-west, 2 to 5 down the west side, 6 to 9 along the south, and 10 and 11 in the east. The feedback
lanes lie in horizontal bands in the north-east quadrant, with lane 15 under the snapshot memory and
lane 12, which holds the nearest taps, lowest and bordering the middle. The slicer is a compact strip
at the centre of the die. The group adders of the tree spread along the lane borders around it, and
the partial sum of each lane travels to its nearest group adder. The update registers are placed in
the middle, between the tree and the lanes that they broadcast to. The placement of releases 1.3 and
1.4 (runs r21 and r22, the picture in r21's record) keeps this arrangement, with 80% of the cells of
each lane within 157 to 269 um of its centre.

The centres of the feedback lanes are 400 to 620 um from the slicer. This distance lies on the
one-slot decision loop, but each register-to-register step on the loop is a single-cycle path with
over 1 ns of slack in run r07. The placement is therefore left unguided. Timing-driven global
placement is not used, because the scan chains are stitched only after global placement.

The power grid has Metal1 rails and Metal5 horizontal straps at a pitch of 14 rows (52.92 um). pdngen
puts the ``VSS`` straps half a pitch from the ``VDD`` straps, so an even row count keeps every strap
in the middle of a row, clear of the via stacks from the rails to TopMetal1. Over the memories, a
separate Metal5 grid at a 25.2 um pitch crosses their Metal4 supply pins. TopMetal1 vertical straps at
a 75.6 um pitch are the supply pins of the block. TopMetal2 is left to the top level.

Clock tree
----------

``clk`` enters at the middle of the west edge. The tree builder of the flow draws a top tree from the
port to the 105 clock gates and the four memories, with a buffer every 300 um, because a stage of
``sg13g2_buf_8`` costs about 115 ps at the slow corner and 300 um of clock wire only about 20 ps. The
gates are clustered by four within 200 um, so that a top leaf drives neighbouring gates and not gates
across the die. Under each gate, and for the 495 registers outside any gate, leaves drive at most 8
registers within 50 um, because the Liberty fanout limit of 8 applies to clock nets too. Splits of a
net over that limit use ``sg13g2_buf_8``. No dummy loads are used.

The builder balances the gated trees against each other with its own delay model, which missed the
timer by up to 0.25 ns for a whole group in run r26. ``flow/clock_trim.tcl`` therefore sets the
arrivals after the tree against the slow-corner timer, with wires estimated from placement. It treats
the registers of one gate, or the free registers, as a group. An early group gets ``sg13g2_buf_2``
cells ahead of its gate, and a late group loses a buffer that it alone has. The target is the latest
group's mean arrival less half a buffer. A register that the builder hung on a trunk net moves to a
leaf of its own group. An early leaf gets one more buffer, or becomes ``sg13g2_buf_4`` or
``sg13g2_buf_2`` where that brings its registers nearer the target and their slew stays within 0.19 ns
at the slow corner. A last pass measures the groups again after the leaf changes.

Sign-off reads a skew of 0.230 ns on the routed block of release 1.6 (run r28) and 0.263 ns on that of
release 1.7 (run r29). Release 1.5 (run r25) predates these settings. Its tree has ``sg13g2_buf_8`` at
every level, a buffer every 100 um, the builder's own balancing and its dummy loads, and a skew of
0.412 ns after routing.

.. list-table:: Clock tree of ``clk`` after the trim (clock-tree database of run r28, slow corner, wires estimated)
   :header-rows: 1

   * - Item
     - Value
   * - Clock gates and memories on the top tree
     - 105 and 4
   * - Tree cells
     - 1,709 ``sg13g2_buf_8``, 186 ``sg13g2_buf_4``, 443 ``sg13g2_buf_2`` (47,029 um2)
   * - Cells from the port to a register
     - 11 to 14
   * - Arrival at the registers (late)
     - 2.191 to 2.405 ns, spread 0.215 ns
   * - Worst fanout of a clock net
     - 8

Timing closure
--------------

Sign-off extracts the routed layout with the OpenRCX rules of the PDK and times the slow corner with
12% more capacitance than nominal and the fast corner with 12% less. It also counts the via resistance
of the technology LEF (20 ohm per cut on Via1 to Via4), where the platform estimate uses 2 ohm. On the
first full pass (run r05), the final nominal extraction of the flow read each of the 100 worst setup
endpoints 0.14 to 0.56 ns better than sign-off (0.21 ns on average). On the same endpoints, the
global-route estimate of the flow was off by -0.76 to +0.16 ns. The worst gaps were on slow nets of
over 1.5 ns slew, where a small capacitance error moves the delay most.

Two measures were taken against these gaps. The estimates of the flow are scaled by corner in the same
way as the sign-off extraction and use the via resistance of the LEF (``flow/set_rc.tcl``). The scale
of each corner is written once (``flow/corners.tcl``) for the estimates, the ECO and the hand-off
views. A corner copy of a SPEF whose unit line was not replaced stops the run. Repair before routing
keeps 100 ps of setup margin and 30 ps of hold margin for the spread between estimate and extraction.
After detailed routing, the ECO stage (``flow/eco.tcl``) extracts the layout, scales each corner as
sign-off does, and repairs electrical, setup and hold misses against those parasitics with 30 ps and
50 ps of margin. On the routed database of run r05, this extraction gives exactly the sign-off slack
of the worst endpoint (-0.401 ns).

The ECO then routes all data nets again from renewed guides, because the router could not finish part
of a routed database in this design (DRT-1010 on jogs that it had made itself at memory pins). Clock
nets keep their wires unless a cell on them moved or the net reaches a memory or a port, and only new
and resized cells are legalized. When the clock nets were routed again too (runs r09 to r12), the
clock of one register moved by about 65 ps and hold needed 100 ps of margin, which cost 365 hold cells
in the ECO of r12 against 102 in that of r17. The extraction runs in a separate OpenROAD session. When
it ran in the ECO session, it dropped the patches of the router from the kept wires, and the router
then did not converge (run r16).

With scaling, the global-route estimate reads 0.16 ns pessimistic at the worst endpoints, both on the
database of run r05 and in run r08, where the estimate closed at +0.081 ns and the extraction read
+0.240 ns. In run r12 the estimate closed at +0.101 ns, the ECO extraction read +0.228 ns before
repair, and sign-off read +0.198 ns after the hold cells and reroute of the ECO. The 100 ps setup
margin before routing is therefore more than the gap needs, but it costs no measurable area. With no
margin (run r15), the design area at global route was 78 um2 larger, not smaller. The margin is
therefore kept.

Test
----

Eight scan chains are stitched by location after global placement, seven on ``clk`` and one on
``hclk``. No chain crosses clock domains, and no lockup latch is needed. ``scan_en`` opens the clock
gates, and the resets come straight from their ports. The scan ports are present in the RTL, with
``scan_out`` tied low until stitching.
