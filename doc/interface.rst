Gavarnie-EC interface
=====================

``gavarnie_ec`` takes receive samples, transmit symbols and trellis decoder decisions on ``clk`` and
returns equalized samples and decisions on the same clock. Configuration, status and the tap memories
are reached through an AHB-Lite slave on ``hclk``. The function of the block is given in the
specification. Edges are rising edges of the port's clock, and a strobe is a cycle in which a valid
input is high when sampled.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously, released synchronously. It stays low for at
       least three ``hclk`` periods (60 ns).
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - receive sample strobe, one cycle per sample
   * - ``rx_sample``
     - in
     - 12
     - ``clk``
     - receive sample, two's complement
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - transmit symbol strobe
   * - ``tx_symbol``
     - in
     - 3
     - ``clk``
     - transmitted symbol code
   * - ``dec_early_valid``
     - in
     - 1
     - ``clk``
     - early decision strobe from the trellis decoder
   * - ``dec_early_symbol``
     - in
     - 3
     - ``clk``
     - early decision code
   * - ``dec_final_valid``
     - in
     - 1
     - ``clk``
     - final decision strobe
   * - ``dec_final_symbol``
     - in
     - 3
     - ``clk``
     - final decision code
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - high for one cycle per equalized sample
   * - ``eq_sample``
     - out
     - 14
     - ``clk``
     - equalized sample, two's complement, held until the next one
   * - ``eq_decision``
     - out
     - 3
     - ``clk``
     - slicer decision code, held until the next one
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously, released synchronously after at least one
       ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, each from a flip-flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, chains 0 to 6 on ``clk`` and 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, low in functional mode until the chains are stitched

``hburst`` and ``hprot`` are not used and are not ports of the block. All inputs except the AHB
address phase are registered at their edge, and all outputs come straight from flip-flops.

Sample and symbol streams
-------------------------

A sample strobe that arrives at least 12 cycles after the last accepted one opens a slot. The result
appears five cycles after the strobe. With ``rx_valid`` high in cycle ``k``, ``eq_valid`` is high in
cycle ``k + 5``, and ``eq_sample`` and ``eq_decision`` change in that cycle and are held until the
next result. A strobe 1 to 11 cycles after an accepted one is dropped and sets ``OVERRUN``. From the
end of the pass in progress when ``RUN`` is cleared, and while the core is in reset, sample strobes
are ignored and produce nothing.

Transmit strobes arrive 12 to 19 cycles apart, in any phase to the sample strobes. A gap of 20 cycles
or more is taken as a lost strobe and filled with a level-0 symbol. Gap insertion and slip correction
are given in the specification, section Indices.

Decision strobes are attributed to slots as given in the specification, section Indices. A decision
strobe sampled from edge 6 of slot ``n`` to edge 5 of slot ``n + 1`` belongs to sample ``n``. Edge
``j`` of a slot ends cycle ``k + j`` when ``rx_valid`` is high in cycle ``k``. The early decision for
tap 13 is on time when it is sampled at edge 6 to 10 of its slot.

.. list-table:: Example at the shortest spacing, sample ``n`` with ``rx_valid`` high in cycle ``k``
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - ``k``
     - ``rx_valid`` high, sampled at edge 0 of slot ``n``
   * - ``k + 5``
     - ``eq_valid`` high with ``eq(n)`` and ``d(n)``. A decision strobe here still belongs to sample
       ``n - 1``
   * - ``k + 6`` to ``k + 10``
     - an early decision strobe here is on time for ``de(n - 12)``
   * - ``k + 11``
     - an early strobe here is late. Taps 14 to 48 get it, and tap 13 has used ``d(n - 12)``
   * - ``k + 12``
     - next ``rx_valid``. An early strobe in this cycle is sampled at edge 0 of slot ``n + 1`` and is
       discarded
   * - ``k + 6`` to ``k + 17``
     - a final decision strobe here is ``f(n - 192)``

Registers
---------

The registers are in the core domain and are reached through a handshake. Each access therefore takes
four to seven wait states outside resets, back-to-back accesses included, and a synchronizer that
resolves late adds one more cycle to the crossing it makes. Only 32-bit accesses (``hsize = 2``) to
word addresses are legal. Any other size, an address in no region, a write to a read-only location, and
any register access while the core is in reset get an ERROR response and change nothing.

.. list-table:: Address map
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Region
   * - 0x000 to 0x013
     - registers below
   * - 0x014 to 0x3FF
     - unused, ERROR
   * - 0x400 to 0x7FF
     - preload window, word ``i`` at 0x400 + 4i, read and write
   * - 0x800 to 0xBFF
     - snapshot window, word ``i`` at 0x800 + 4i, read only
   * - 0xC00 to 0xFFF
     - unused, ERROR

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``RUN``, bit 1 ``ADAPT``, bits 7:4 ``STEP``. ``RUN`` is set after reset, and the block
       accepts samples at once. Software clears it to preload before traffic.
   * - 0x004
     - ``DELAY``
     - RW
     - 0x00000010
     - bits 9:0 bulk delay ``D``. A value below 16 stores 16 and one above 1,000 stores 1,000.
   * - 0x008
     - ``COMMAND``
     - W
     - 0
     - bit 0 ``PRELOAD``, bit 1 ``SNAPSHOT``. Reads 0. Writing 0 does nothing and gets OKAY. Writing
       both bits, or either while ``BUSY`` is 1, gets ERROR and starts nothing.
   * - 0x00C
     - ``STATUS``
     - R, W1C
     - 0x00000100
     - bit 0 ``BUSY`` (read only), bit 1 ``OVERRUN``, bit 2 ``TX_SLIP``, bit 3 ``TX_GAP``, bit 4
       ``EARLY_LATE``, bit 5 ``EARLY_MISSING``, bit 6 ``FINAL_MISSING``, bit 7 ``EXTRA_DECISION``, bit 8
       ``CORE_RESET``. Writing 1 to bits 8 to 1 clears them. A flag set in the same cycle as its clear
       stays set.
   * - 0x010
     - ``SAMPLES``
     - R
     - 0
     - bits 15:0 the sample index ``n`` of the next accepted sample, modulo 65,536

Bits that the table does not name read 0 and are ignored on write.

The flags are sticky and are set as given in the specification. ``CORE_RESET`` is set by every core
reset, including the first, so software can tell that a command was aborted or the configuration lost.
``BUSY`` is 1 from the cycle in which the core takes a command until its last lane has been moved.

Register writes take effect in the core in the order they were issued on the bus. A command is taken
by the core before its write completes on the bus, and its first pass is the first pass that starts
after that.

Tap windows
-----------

Word ``i`` of either window holds tap ``i``. Words below ``12 * CANCEL_LANES`` (144) hold canceller
tap ``k = i``, and words 144 to 191 hold feedback tap ``j = i - 143``. A preload uses bits 17:0 of
each word. A snapshot writes each tap sign-extended to 32 bits. Words 192 to 255 are never read by the
core, and snapshot words 192 to 255 are never written, so they read as whatever the memory holds.

The windows use the fabric-side ports of the memories and therefore work while the core is in reset.
Window reads take two wait states and writes none. Accesses complete in bus order, so a read after a
write to the same word returns the written data.

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - preload window write while a command request is pending or the core's ``BUSY`` is 1
     - ERROR, memory unchanged
   * - snapshot window read while a command request is pending or ``BUSY`` is 1
     - ERROR
   * - preload window read during a command
     - OKAY, returns the stored word (both ports only read)
   * - snapshot window write at any time
     - ERROR
   * - register access during a command
     - OKAY, except a ``COMMAND`` write with a command bit set (ERROR)
   * - window access in the first cycles after ``hresetn`` is released
     - waits until the core's ``BUSY`` level has passed the synchronizer after the reset (three
       ``hclk`` cycles), then OKAY or ERROR as above
   * - register access pending when ``rst_n`` is asserted
     - completes with ERROR where ``rst_n`` is asserted at least three ``hclk`` cycles before the edge
       that would complete the access, and the reset undoes whatever the core did for it. Asserted
       later, it can complete OKAY, a read with the value read before the reset
   * - register write in progress when ``hresetn`` is asserted
     - the write is either performed as issued or not at all. If it is performed, it lands within three
       ``clk`` cycles of the assertion. The next access is started only after the core has dropped its
       acknowledge
   * - ``COMMAND`` write with ``RUN`` = 0
     - the command runs rotate-only passes and completes without samples
   * - ``RUN`` set or cleared during a command
     - takes effect at the end of the pass in progress. Remaining lanes move in the new kind of pass
   * - ``rst_n`` asserted during a command
     - the command is aborted, ``BUSY`` falls, ``CORE_RESET`` is set, taps are 0
   * - ``hresetn`` asserted during a command
     - the core completes the command. ``BUSY`` reads as it is once the synchronizer has passed it

The windows see ``BUSY`` through a synchronizer. An access sees it as it was two ``hclk`` cycles before
the edge that samples its address phase, three where the synchronizer resolves late.

AHB-Lite timing
---------------

A transfer is a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high. IDLE and BUSY transfers get a
zero-wait OKAY. An ERROR response takes two cycles, first with ``hresp`` high and ``hreadyout`` low,
then with both high. Address-phase signals reach the ``hreadyout`` and ``hresp`` flip-flops through
decode logic. While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is low and transfers are
ignored.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - taps, windows, counters, status and configuration to their reset values, command aborted,
       ``CORE_RESET`` set, outputs low. Decisions still in flight from the decoder get negative indices
       and are discarded. The fabric side keeps running. Register accesses get ERROR while ``rst_n`` is
       low and where their address phase is sampled within 60 ns (three ``hclk`` cycles) of its
       release. From 110 ns after the release they are served, and in between either can happen,
       depending on the phase of the clocks and on how the synchronizers resolve.
   * - ``hresetn`` alone
     - bus state cleared. The core keeps its configuration, taps and traffic, and its outputs are those
       it would have given without the reset.
   * - first cycle after ``rst_n`` rises
     - a sample strobe there is accepted as sample 0
   * - first cycle after ``hresetn`` rises
     - an AHB transfer there is accepted
