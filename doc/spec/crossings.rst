Clock crossings
---------------

Every signal that passes between two clock domains goes through one of the cells below. They live in ``rtl/common``, except the packer's ``subscription_store`` in ``rtl/packer``. No other logic samples a signal from another domain.

.. list-table::
   :header-rows: 1

   * - Cell
     - Carries
     - Used for
   * - ``sync_bit``
     - one level that may change at any time
     - status bits (locks, line up, reset state)
   * - ``reset_sync``
     - a reset, asserted asynchronously and released on the local clock
     - every domain reset, and the far-side reset inside the other cells
   * - ``async_fifo``
     - a word stream with valid and ready on both sides
     - feed FIFOs, burst buffers, management frames
   * - ``counter_bank``
     - event pulses, counted on the control side
     - line and unit counters
   * - ``count_crossing``
     - event pulses of one counter, counted on the control side
     - egress link counters
   * - ``config_crossing``
     - a quasi-static value, loaded at the reader's idle points
     - filter entries and other configuration, the egress high-water snapshot
   * - ``pulse_crossing``
     - rare single-cycle events
     - commands and alarms
   * - ``subscription_store``
     - a LUT RAM and registers written on the control clock and read by the core only after a request toggle that the cell synchronizes
     - the subscription filter's shadow IDs, counts and wanted state (packer, Subscription filter)

A cell that has a reset on each side treats the two resets in the same way. Its own side's reset acts on that side directly, and the far side's reset is brought over by a ``reset_sync`` with the default release of two cycles. Each side's state is therefore cleared asynchronously the moment either reset is asserted, and it stays cleared until two of its own cycles after the far reset ends. A port opens in the first cycle after its own reset ends, provided that the far reset ended at least two of the port's cycles earlier.

Timing of the crossing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing path starts at a flop and ends at a flop that carries the ``async_reg`` attribute (``*_meta``, ``*_sync``, ``stages``) or at the asynchronous reset of a flop. A multi-bit value that crosses as a gray code (the FIFO pointers and the counter tallies) must arrive with a skew under one period of its source clock between its bits, which is 8 ns for a 125 MHz source. The value carried by ``config_crossing`` is held for several reader cycles before it is used, so it only needs a delay below two reader periods. The same bound holds for the core's reads of a ``subscription_store``, whose LUT RAM words and registers stop changing at least two control cycles before the request toggle that makes them active leaves the control domain, and a LUT RAM read also carries a 2 ns allowance for the write port. The routed delays of these paths are checked against these bounds, not against the clock constraints.

Synchronizer and reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Parameter
     - Ports
     - Behaviour
   * - ``sync_bit``
     - ``STAGES`` (2, at least 2)
     - ``clock``, ``data_in``, ``data_out``
     - ``data_out`` follows ``data_in`` after ``STAGES`` clock edges. No reset.
   * - ``reset_sync``
     - ``RELEASE_CYCLES`` (2, at least 2)
     - ``clock``, ``reset_in``, ``reset_out``
     - ``reset_out`` rises with ``reset_in`` without a clock, and falls on the ``RELEASE_CYCLES``-th rising edge at which ``reset_in`` is low (one edge later if ``reset_in`` fell within the recovery time of that edge).

Block RAM
~~~~~~~~~

``block_ram`` is a memory with one write port and one read port, each on its own clock, built directly from DP16KD cells with the read port's output register in use (``REGMODE_B = "OUTREG"``). Yosys maps an inferred memory without that register, and the cell's output then arrives 5.05 ns after the clock at speed 7. From the output register it arrives after 0.86 ns (runs/units/ram.md). We therefore instantiate the cells, and every FIFO of 64 words or more takes its storage from this cell.

The cell shape follows ``DEPTH``, so that one cell covers the whole depth and no depth cascade or output multiplexer is needed. Cells are placed side by side until they cover ``WIDTH``.

.. list-table::
   :header-rows: 1

   * - ``DEPTH``
     - Cell shape
     - Cells
   * - 2 to 512
     - 512 x 36, pseudo dual-port
     - ``WIDTH`` / 36, rounded up
   * - 513 to 1,024
     - 1,024 x 18
     - ``WIDTH`` / 18, rounded up
   * - 1,025 to 2,048
     - 2,048 x 9
     - ``WIDTH`` / 9, rounded up
   * - 2,049 to 4,096
     - 4,096 x 4
     - ``WIDTH`` / 4, rounded up
   * - 4,097 to 8,192
     - 8,192 x 2
     - ``WIDTH`` / 2, rounded up
   * - 8,193 to 16,384
     - 16,384 x 1
     - ``WIDTH``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``write_clock``
     - in
     - write port clock
   * - ``write_enable``, ``write_address``, ``write_data[WIDTH-1:0]``
     - in
     - the word is written at a write clock edge at which ``write_enable`` is high
   * - ``read_clock``
     - in
     - read port clock
   * - ``read_enable``, ``read_address``
     - in
     - the address is taken at a read clock edge at which ``read_enable`` is high
   * - ``output_enable``
     - in
     - the output register loads at a read clock edge at which it is high
   * - ``output_reset``
     - in
     - clears the output register at a read clock edge at which it is high
   * - ``read_data[WIDTH-1:0]``
     - out
     - the output register

The read port is a pipeline of two stages that stall independently. The address stage (the cell's read latch) takes the word at ``read_address`` at an edge with ``read_enable`` high and holds it otherwise. The output register takes the word of the address stage at an edge with ``output_enable`` high and holds it otherwise. A word whose address is taken at edge t is therefore on ``read_data`` after edge t + 1 if ``output_enable`` is high at t + 1.

- ``output_reset`` takes precedence over ``output_enable``. It also clears the address stage, so a word waiting there is lost. Users hold ``output_enable`` high with the reset to avoid depending on the cell's order of the two.
- A read that takes an address in the same write and read cycle in which that address is written returns undefined data, because the two ports have unrelated clocks. The word written is stored correctly. The FIFOs read a word only after its write pointer has passed two synchronizer flops on the read side, which is more than two read clock periods after the write.
- The contents are zero after configuration, and no reset clears them. No user relies on the output register before its first load.
- In the 36-bit form nextpnr times ``RSTA``, ``RSTB`` and ``OCEA`` against the write clock, so the path into ``output_reset`` is reported as a crossing and is not checked against the read clock. Users drive ``output_reset`` from flops through at most one gate.

Dual-clock FIFO
~~~~~~~~~~~~~~~

``async_fifo`` has a write port and a read port, each with its own clock and reset. Pointers are ``DEPTH_LOG2 + 1`` bits wide and cross as gray codes through two flops. The write side turns the read pointer back to binary in a third flop, and both sides register their level and their full flag or read flag.

A FIFO of 64 words or more (``DEPTH_LOG2`` 6 and above) keeps its words in a ``block_ram`` and reads them through two show-ahead stages, the cell's address stage and its output register, each with a valid flag of its own. A fetch pointer runs ahead of the read pointer by the words in those stages, at most two, and ``read_data`` is the DP16KD output register. The pointer sent to the writer is the read pointer, so a word keeps its place in the memory until the reader has taken it. A smaller FIFO keeps its words in LUT RAM (nine TRELLIS_DPR16X4 for 16 words of 36 bits) with one register behind it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``write_clock``, ``write_reset``
     - in
     - write domain clock and its reset
   * - ``write_valid``, ``write_data[WIDTH-1:0]``
     - in
     - word offered
   * - ``write_ready``
     - out
     - the FIFO takes the word in this cycle (a transfer is ``write_valid && write_ready``)
   * - ``write_level[DEPTH_LOG2:0]``
     - out
     - words in the FIFO as the writer sees them, 0 to ``2**DEPTH_LOG2``
   * - ``read_clock``, ``read_reset``
     - in
     - read domain clock and its reset
   * - ``read_valid``, ``read_data[WIDTH-1:0]``
     - out
     - oldest word, first-word-fall-through (``read_data`` is valid whenever ``read_valid`` is high)
   * - ``read_ready``
     - in
     - the reader takes the word (a transfer is ``read_valid && read_ready``)
   * - ``read_level[DEPTH_LOG2:0]``
     - out
     - words in the FIFO as the reader sees them

Normal operation:

- ``write_ready`` is low exactly when the port is closed or ``write_level`` equals the depth. It does not depend on ``write_valid``, and ``read_valid`` does not depend on ``read_ready``.
- A word written at a write clock edge into an empty FIFO makes ``read_valid`` rise after the fourth or fifth read clock edge that follows with block RAM storage, and after the third or fourth with LUT RAM. A word read frees its place in ``write_level`` after the fourth or fifth write clock edge, because the read pointer passes a third register on the write side. Both levels are therefore conservative. ``write_level`` is never below the true count and ``read_level`` never above it.
- ``read_level`` counts every word that the reader has not taken, including those in the show-ahead stages, and with block RAM storage it can rise one read edge before ``read_valid``.
- The reader can take a word in every read cycle. With block RAM storage a word that becomes visible in the cycle in which the reader takes the only word shown leaves one cycle with ``read_valid`` low.
- A word written with ``write_ready`` low is not taken, and the writer must hold it (or drop it by its own rule).

Reset handshake:

- Either reset clears both pointers, both levels and both pointer synchronizers asynchronously, so every word in the FIFO at that moment is discarded.
- The write port is closed (``write_ready`` low, ``write_level`` 0) while ``write_reset`` is high, and from the rise of ``read_reset`` until the second write clock edge after ``read_reset`` falls.
- The read port is closed (``read_valid`` low, ``read_level`` 0) while ``read_reset`` is high, and from the rise of ``write_reset`` until the second read clock edge after ``write_reset`` falls.
- After the reset, the reader sees exactly the words accepted after the write port reopened, in order. A word accepted before the reset is never read after it, and no word is read twice.
- The port of a side whose clock has stopped stays closed, and the other side's port stays closed while that side is held in reset. The reset of the far side needs no clock to close a port.

A writer that was in the middle of a frame when its port closed must restart at a frame boundary when the port reopens, and a reader must do the same.

Counter bank
~~~~~~~~~~~~

Each unit keeps its event counters in one ``counter_bank``. Every counter has a gray-coded tally of ``TALLY_BITS`` bits (6) in its own source domain, which crosses to the control domain through two ``async_reg`` stages, as a FIFO pointer does. On the control side the 32-bit counts are held in one LUT RAM of ``COUNTERS`` words with a single read port, and one adder serves the whole bank. A scanner visits one counter per control cycle in a fixed round. A visit reads the counter's word and converts its synchronized tally to binary. In the next cycle the word is written back plus the difference between that tally and the tally seen at the counter's previous visit, which the bank keeps in flops. A register read takes the read port for one cycle, and the scanner waits in that cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``source_clock[COUNTERS-1:0]``, ``source_reset[COUNTERS-1:0]``
     - in
     - each counter's source clock and the reset of its source domain
   * - ``increment[COUNTERS-1:0]``
     - in
     - one count per source cycle in which it is high and ``source_reset`` is low
   * - ``control_clock``, ``control_reset``
     - in
     - control clock, and the reset that clears every count
   * - ``read_enable``
     - in
     - a register read takes the read port in this cycle
   * - ``read_index[$clog2(COUNTERS)-1:0]``
     - in
     - counter to read, with ``read_enable``
   * - ``read_count[31:0]``
     - out
     - the word of ``read_index`` in a cycle in which ``read_enable`` is high, wraps at 2^32

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``COUNTERS``
     -
     - counters in the bank, at least 3
   * - ``TALLY_BITS``
     - 6
     - width of the source tallies
   * - ``SOURCE_RATIO``
     - 2.5005
     - highest source clock frequency of the bank over the lowest control clock frequency
   * - ``READ_CYCLES``
     - 1
     - most successive cycles in which ``read_enable`` can be high

The source tally is kept only as a gray code. Its next value is computed from the current code and registered, so an increment whose enable is cut by the asynchronous assertion of ``source_reset`` changes at most one bit and leaves either the old or the new code. Each counter has a generate block of its own (``counter[i]``) in which the source register drives the first synchronizer stage directly. Nothing is multiplexed or shared in front of the second stage, and the ``async_reg`` attributes stay on the stages of every counter.

The banks of the design are listed below. The egress link's three counters (two on the link clock, one on core) stay ``count_crossing`` cells, because a bank that small costs about what it saves. Every unit connects the bank's ``control_reset`` to ``ctrl_config_reset``, which follows only the board reset and loss of lock, as the counters did before, so a control domain reset alone never clears a count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Banks
     - ``COUNTERS``
     - Source clocks
     - ``READ_CYCLES``
   * - feed line
     - 4
     - 9
     - rx0 to rx3
     - 1
   * - management port
     - 1
     - 7
     - rx4 for six, tx for frames sent
     - 1
   * - arbiter
     - 2
     - 11
     - core
     - 1
   * - decoder
     - 2
     - 7
     - core
     - 1
   * - packer
     - 2
     - 7
     - core
     - 2

Service rate
^^^^^^^^^^^^

The scanner's service rate bounds the bank. Between two visits of a counter the scanner visits the other ``COUNTERS`` - 1 counters and waits for every register read in between. A counter read is acknowledged in the cycle after its request, and the bus master makes its next request at the earliest in the cycle after an acknowledge (Register bus timing), so reads of one bank are at least two control cycles apart. A management request of 64 reads keeps exactly that spacing. The packer's 0x010 reads two words in successive cycles and is acknowledged in the cycle after, so its reads hold the port for at most two cycles in every three. With runs of at most ``READ_CYCLES`` read cycles and a free cycle after each run, two visits of one counter are at most ``COUNTERS`` x (``READ_CYCLES`` + 1) control cycles apart.

The synchronizer adds up to one control period of uncertainty to the tally that a visit samples. Between two visits the difference can therefore reach (``COUNTERS`` x (``READ_CYCLES`` + 1) + 1) x r + 2 counts, where r is ``SOURCE_RATIO``, one count being the source edge at the start of the interval and one the gray skew between the bits. This difference must be at most 2^``TALLY_BITS`` - 2, which is 62 for 6-bit tallies. We use r = 2.5005 for every bank, the ratio of the receive clock at 125 MHz plus 100 ppm to the control clock at 50 MHz less 100 ppm. The core-clocked banks have 1.5003 and more margin than the table shows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Visits apart, control cycles
     - Largest difference, counts
   * - feed line, 9 counters
     - 18
     - 19 x 2.5005 + 2 = 49.5
   * - management port, 7 counters
     - 14
     - 15 x 2.5005 + 2 = 39.5
   * - arbiter, 11 counters
     - 22
     - 23 x 2.5005 + 2 = 59.5
   * - decoder, 7 counters
     - 14
     - 15 x 2.5005 + 2 = 39.5
   * - packer, 7 counters, pair reads
     - 21
     - 22 x 2.5005 + 2 = 57.0

With 6-bit tallies and single reads the largest bank that fits has 11 counters, since 12 give 25 x 2.5005 + 2 = 64.5. A bank of 16 counters fits with 7-bit tallies (33 x 2.5005 + 2 = 84.5 against 126). Sixteen words fill one TRELLIS_DPR16X4 depth, and a seventeenth would double the RAM and add a read multiplexer, so 16 is the practical cap of a bank. The bank checks the rule at elaboration from its four parameters with ``$fatal``, which stops synthesis and lint when the rule fails or when ``COUNTERS`` is below 3. A Verilator build with ``-Wno-fatal`` prints the message as a warning and goes on. The check trusts ``SOURCE_RATIO`` and ``READ_CYCLES``. A testbench can therefore run a bank past its bound, for instance with 4-bit tallies whose limit is 14, by driving faster sources or longer reads than the parameters state.

Every visit passes through the registers ``visit_valid``, ``visit_index`` and ``visit_difference`` of the bank, which hold it in the cycle that ends with the write of its word. The testbench of ``counter_bank`` watches them and asserts that no difference reaches 2^``TALLY_BITS`` - 1.

Behaviour
^^^^^^^^^

- An increment shows in ``read_count`` after at most ``COUNTERS`` + 4 control edges, plus one edge for every cycle in the meantime in which ``read_enable`` was high. With reads at their fastest that is 2 x ``COUNTERS`` + 4 edges, and 3 x ``COUNTERS`` + 4 for the packer. A read in the cycle after the edge at which the word changed returns the new word.
- At most one word changes at each control edge. Two words read in successive cycles are therefore a pair of values that the bank held together, in the first or in the second of the two cycles.
- The source tally has no reset. ``source_reset`` only gates the increment, so it loses only the increments offered while it is high and never doubles a count.
- Each counter has a loaded flag, which ``control_reset`` clears. A word whose flag is clear reads as zero. Its next visit writes it as zero plus the difference and sets the flag, and the word and the flag change at the same edge.
- While ``control_reset`` is high, every seen tally is loaded from its synchronizer in parallel (``COUNTERS`` x ``TALLY_BITS`` flops), the scanner is held at counter 0 and no word is written. Increments offered before the release of ``control_reset`` may be lost, and every increment offered after it is counted.

The RAM is written at the end of a visit's second cycle, and nextpnr has no arc from the write clock of a LUT RAM to its output. A register read of a word written at the edge before it is therefore an untimed path, which the 20 ns control period covers. The scanner's own read of a word comes at least ``COUNTERS`` - 2 cycles after its write, because the scanner's two stages are fewer than the counters of the smallest bank. That is why ``COUNTERS`` must be at least 3.

Counter crossing
~~~~~~~~~~~~~~~~

``count_crossing`` is one counter, for a unit with too few counters to pay for a bank. Its source keeps a gray tally of ``TALLY_BITS`` bits (6), computed and registered as in the bank, which crosses through two ``async_reg`` stages. The control side turns the synchronized code to binary in a third register and adds the difference between successive values to ``count`` with an adder of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``source_clock``, ``source_reset``
     - in
     - source domain clock and reset
   * - ``increment``
     - in
     - one count per source cycle in which it is high and ``source_reset`` is low
   * - ``control_clock``, ``control_reset``
     - in
     - control clock and the reset that clears the count
   * - ``count[31:0]``
     - out
     - events counted, wraps at 2^32

- ``increment`` may be high in every source cycle, for a source clock up to 30 times the control clock (2 x 30 + 2 = 62 counts between two samples).
- An increment shows in ``count`` after four or five control clock edges.
- The source tally has no reset, so ``source_reset`` loses only the increments offered while it is high and never doubles a count. An increment cut by the assertion of ``source_reset`` changes at most one bit of the gray code.
- ``control_reset`` sets ``count`` to zero. Increments offered up to the release of ``control_reset`` may be lost, and every increment offered three control cycles after the release or later is counted.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``config_crossing`` keeps an active copy of a control-domain value in the reader's domain. The control side captures ``control_value`` into a held register and toggles a request. The reader, when ``reader_idle`` is high and the request is pending, copies the held register into ``reader_value`` and toggles the acknowledge. The control side captures again once it sees the acknowledge, so the copy is refreshed continually.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``control_clock``, ``control_reset``
     - in
     - control clock and reset
   * - ``control_value[WIDTH-1:0]``
     - in
     - register value, may change at any control cycle
   * - ``reader_clock``, ``reader_reset``
     - in
     - reader clock and reset
   * - ``reader_idle``
     - in
     - the reader may take a new copy in this cycle (between frames or packets)
   * - ``reader_value[WIDTH-1:0]``
     - out
     - active copy, ``INITIAL_VALUE`` after a reader reset
   * - ``reader_valid``
     - out
     - a copy has been loaded since the reader's reset

- ``reader_value`` changes only at a reader clock edge at which ``reader_idle`` is high, and only to a value that ``control_value`` held. It never mixes bits of two values, because the held register does not change from the request until the acknowledge has come back.
- With ``reader_idle`` high, a new ``control_value`` reaches ``reader_value`` within two handshake rounds. A round takes at most four control cycles and four reader cycles. With the reader busy, the round waits for its next idle cycle.
- ``control_reset`` restarts the handshake and never changes ``reader_value`` or ``reader_valid``. The first capture after it takes the value that ``control_value`` then holds.
- ``reader_reset`` sets ``reader_value`` to ``INITIAL_VALUE`` and clears ``reader_valid``, and the handshake restarts. A reader that must not act on the initial value waits for ``reader_valid``.

The parameter ``LOAD_STAGE`` (default 0) is for a wide copy in a fast reader domain. With it set, the load strobe is a flop, one for every 32 bits of the value, and the copy is made at the reader edge after one at which ``reader_idle`` was high. Every other rule above holds. The reader must therefore tolerate a copy one cycle after its idle flag, and a round takes one reader cycle more. The feed line's filter entries use it.

The cell can also carry a value the other way, from a fast domain into the control domain. The egress registers send the burst buffer's high-water snapshot from the core domain this way, with the core as the control side and ``reader_idle`` tied high, and the snapshot's done flag travels in the same value, so the control side never sees the flag without its snapshot.

Pulse crossing
~~~~~~~~~~~~~~

``pulse_crossing`` carries a single-cycle ``pulse_in`` as a toggle, and ``pulse_out`` is high for one destination cycle for each pulse. The toggle is never reset. ``source_reset`` only stops new pulses, and while ``destination_reset`` is high the destination's copy follows the toggle, so neither reset can make a false pulse.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``source_clock``, ``source_reset``, ``pulse_in``
     - in
     - source side
   * - ``destination_clock``, ``destination_reset``
     - in
     - destination side
   * - ``pulse_out``
     - out
     - one destination cycle per pulse

- Two pulses must be at least two destination clock periods apart (40 ns for the control clock). Closer pulses may merge or cancel.
- ``pulse_out`` follows ``pulse_in`` after three or four destination clock edges, also for a pulse in the first source cycle after ``source_reset`` falls.
- A pulse offered while ``source_reset`` is high is ignored. A pulse that reaches the destination while ``destination_reset`` is high, or within four destination edges before it rises, may be lost.

Frame FIFO
~~~~~~~~~~

``async_frame_fifo`` is ``async_fifo`` with frame boundaries, for the management port. Its write and read ports have the same clocks, resets, handshake and reset handshake as ``async_fifo``, with ``WIDTH`` data bits and a last flag on each word, except that each port opens one cycle later, because its ready or valid flag is a flop that the reset clears. This keeps the reset nets out of the transmit MAC's timing paths. It has no level outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``write_last``
     - in
     - with a word: the word ends its frame, and the frame becomes visible to the reader
   * - ``write_discard``
     - in
     - one-cycle strobe without a word: drop the words of the unfinished frame
   * - ``read_last``
     - out
     - with ``read_valid``: the word ends its frame
   * - ``read_abort``
     - out
     - with ``read_valid`` and ``read_last``: the frame was cut by a reset of the write side, ``read_data`` is zero

- The reader sees a frame only after its last word has been written. The committed pointer passes a third register on the read side, so a frame shows after the fifth or sixth read edge that follows its last word with block RAM storage, and after the fourth or fifth with LUT RAM. Once the first word of a frame is valid, every word of it follows without a gap with LUT RAM, and with block RAM storage a gap of one cycle can follow a word that the reader takes in the cycle it is shown.
- The storage is chosen by size as in ``async_fifo``, with the same two show-ahead stages for a block RAM, so ``read_data`` is the DP16KD output register and no logic sits between the RAM and the reader. The abort word's zero data comes from that register's synchronous reset. With block RAM storage the reset is held from the read edge at which the flushed write side is seen until the abort word is taken, and both stages hold still meanwhile. They are empty at that point, because the flush closed the read port at least one read edge earlier, so no word is lost, and a frame written after the write port reopens follows the abort word. ``read_last`` and ``read_valid`` are gates of flops.
- A write-side reset that empties the FIFO while the reader has taken part of a frame adds one word with ``read_last`` and ``read_abort`` set, so the reader always sees the frame end. A last flag that the writer carries among the data bits reads as zero in that word.
- A read-side reset that empties the FIFO while the writer has written part of a frame makes the write port take and drop the rest of that frame, up to and including its last word, once the port opens again. The tail never becomes a frame of its own.
