Clock crossings
---------------

Every signal that passes between two clock domains goes through one of the cells below, which live in ``rtl/common``. No other logic samples a signal from another domain.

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
   * - ``config_crossing``
     - a quasi-static value, loaded at the reader's idle points
     - filter entries and other configuration, the egress high-water snapshot
   * - ``pulse_crossing``
     - rare single-cycle events
     - commands and alarms

A cell that has a reset on each side treats the two resets in the same way. Its own side's reset acts on that side directly, and the far side's reset is brought over by a ``reset_sync`` with the default release of two cycles. Each side's state is therefore cleared asynchronously the moment either reset is asserted, and it stays cleared until two of its own cycles after the far reset ends. A port opens in the first cycle after its own reset ends, provided that the far reset ended at least two of the port's cycles earlier.

Timing of the crossing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing path starts at a flop and ends at a flop that carries the ``async_reg`` attribute (``*_meta``, ``*_sync``, ``stages``) or at the asynchronous reset of a flop. A multi-bit value that crosses as a gray code (the FIFO pointers and the counter tallies) must arrive with a skew under one period of its source clock between its bits, which is 8 ns for a 125 MHz source. The value carried by ``config_crossing`` is held for several reader cycles before it is used, so it only needs a delay below two reader periods. The routed delays of these paths are checked against these bounds, not against the clock constraints.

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

Dual-clock FIFO
~~~~~~~~~~~~~~~

``async_fifo`` has a write port and a read port, each with its own clock and reset. Pointers are ``DEPTH_LOG2 + 1`` bits wide and cross as gray codes through two flops. The write side turns the read pointer back to binary in a third flop, and both sides register their level and their full or empty flag.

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
- A word written at a write clock edge makes ``read_valid`` rise after the third or fourth read clock edge that follows. A word read frees its place in ``write_level`` after the fourth or fifth write clock edge, because the read pointer passes a third register on the write side. Both levels are therefore conservative. ``write_level`` is never below the true count and ``read_level`` never above it.
- A word written with ``write_ready`` low is not taken, and the writer must hold it (or drop it by its own rule).
- The memory is inferred. With ``WIDTH`` 36, Yosys maps ``DEPTH_LOG2`` 9 onto one DP16KD and ``DEPTH_LOG2`` 4 onto nine TRELLIS_DPR16X4 LUT RAMs.

Reset handshake:

- Either reset clears both pointers, both levels and both pointer synchronizers asynchronously, so every word in the FIFO at that moment is discarded.
- The write port is closed (``write_ready`` low, ``write_level`` 0) while ``write_reset`` is high, and from the rise of ``read_reset`` until the second write clock edge after ``read_reset`` falls.
- The read port is closed (``read_valid`` low, ``read_level`` 0) while ``read_reset`` is high, and from the rise of ``write_reset`` until the second read clock edge after ``write_reset`` falls.
- After the reset, the reader sees exactly the words accepted after the write port reopened, in order. A word accepted before the reset is never read after it, and no word is read twice.
- The port of a side whose clock has stopped stays closed, and the other side's port stays closed while that side is held in reset. The reset of the far side needs no clock to close a port.

A writer that was in the middle of a frame when its port closed must restart at a frame boundary when the port reopens, and a reader must do the same.

Counter bank
~~~~~~~~~~~~

Each unit keeps its counters in one ``counter_bank``. Every counter has a free-running tally of ``TALLY_BITS`` bits (6) in its own source domain, which crosses to the control domain as a gray code through two ``async_reg`` stages, exactly as a FIFO pointer does. On the control side the 32-bit counts are held in a LUT RAM of ``COUNTERS`` words, and one adder serves the whole bank. A scanner visits one counter per control cycle in a fixed round. At each visit it adds the difference between the counter's synchronized tally and the tally seen at its last visit to the RAM word, and keeps the new tally. A register read takes the RAM word through a second read port, so a read never waits for the scanner.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``source_clock[COUNTERS-1:0]``, ``source_reset[COUNTERS-1:0]``
     - in
     - each counter's source clock and reset
   * - ``increment[COUNTERS-1:0]``
     - in
     - one count per source cycle in which it is high
   * - ``control_clock``, ``control_reset``
     - in
     - control clock and the reset that clears every count
   * - ``read_index``
     - in
     - counter to read, control domain
   * - ``read_count[31:0]``
     - out
     - the word of ``read_index`` in the same cycle, wraps at 2^32

The scanner's service rate bounds the bank. A counter is visited once every ``COUNTERS`` control cycles, and its synchronized tally is sampled up to one control cycle early or late at each visit. Between two visits its tally can therefore advance by at most (``COUNTERS`` + 1) x f_source / f_control + 1 counts, and this must stay below 2^``TALLY_BITS`` = 64. The fastest source clock is the receive clock at 125 MHz plus 100 ppm and the slowest control clock is 50 MHz less 100 ppm, a ratio of 2.5005. A bank of 16 counters gives 17 x 2.5005 + 1 = 43.5 counts, and the largest bank that fits is 23 counters (24 x 2.5005 + 1 = 61.0). Every bank of the design has 16 counters or fewer, so an increment can be high in every source cycle of every counter at once and none is lost. The testbench of ``counter_bank`` asserts that no tally difference reaches 2^``TALLY_BITS`` - 1 at a visit.

- An increment shows in ``read_count`` after at most ``COUNTERS`` + 4 control clock edges.
- The source tally has no reset, so ``source_reset`` loses only the increments offered while it is high and never doubles a count.
- ``control_reset`` sets every count to zero. Each counter keeps a loaded flag, cleared by ``control_reset``, and a word whose flag is clear reads as zero and is written from zero at its next visit. The tallies seen are taken from the synchronizers while ``control_reset`` is high, so increments offered up to the release of ``control_reset`` may be lost, and every increment offered three control cycles after the release or later is counted.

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

- The reader sees a frame only after its last word has been written, so once the first word of a frame is valid, every word of it follows without a gap. The committed pointer passes a third register on the read side, so a frame shows after the fourth or fifth read edge that follows its last word.
- The read data register is the memory's own read register, which is the output of the DP16KD when the memory is a block RAM. The abort word's zero data comes from that register's synchronous reset, so no logic sits between the RAM and ``read_data``. ``read_last`` and ``read_valid`` are gates of flops.
- A write-side reset that empties the FIFO while the reader has taken part of a frame adds one word with ``read_last`` and ``read_abort`` set, so the reader always sees the frame end. A last flag that the writer carries among the data bits reads as zero in that word.
- A read-side reset that empties the FIFO while the writer has written part of a frame makes the write port take and drop the rest of that frame, up to and including its last word, once the port opens again. The tail never becomes a frame of its own.
