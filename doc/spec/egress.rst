Egress link
-----------

Each channel has one egress link (egress_link), link 0 in bank 6 and link 1 in bank 3. The packer writes each event as six 72-bit words (the Burst buffer word section) into a burst buffer, which holds them on the core clock and passes them to the link clock. The framer in the link domain copies one whole event at a time out of the buffer and sends it as a start word and twelve event words, with idle words between events and training after each link reset and on command. Nine ODDRX2F cells serialize each 32-bit link word onto eight data pairs and the forwarded clock, exactly as the Egress link framing section gives.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Meaning
   * - event_valid, event_ready, event_word[71:0]
     - in, out, in
     - core
     - burst buffer words from the packer, transfer on valid and ready
   * - link_clock, link_edge_clock
     - in
     - link
     - 120 MHz SCLK and 240 MHz ECLK of the link's bank
   * - link_reset, link_io_reset
     - in
     - link
     - link domain reset, taken through three local copies (Link reset copies), and the ODDRX2F reset from the edge clock start-up
   * - link_data[7:0], link_forwarded_clock
     - out
     - pins
     - the LVDS pairs
   * - sending
     - out
     - link
     - an event was sent in the last 2^23 link cycles (70 ms), for the status LED
   * - ctrl_clock, ctrl_reset, ctrl_config_reset
     - in
     - ctrl
     - register slave clock, its reset, and the reset that counters follow
   * - reg_request, reg_write, reg_address, reg_write_data, reg_ack, reg_error, reg_read_data
     - in, in, in, in, out, out, out
     - ctrl
     - register bus slave, window 0x005000 + 0x800 x link, with reg_error set beside reg_ack for a refused write

Burst buffer
~~~~~~~~~~~~

The buffer (egress_buffer) keeps its depth on the core clock. A store of 2,048 words of 72 bits in eight DP16KD blocks holds 341 whole events (2,046 words). Words leave the store in order, one per core cycle, through a register after the block RAM output, and enter an ``async_fifo`` of 16 words in LUT RAM, which the framer reads on the link clock. The plan had a 36-bit read side. A 72-bit word per link cycle lets the framer finish its copy of an event in 6 of the 13 cycles that the previous event takes on the link.

We hold the depth on the core side because the link clock has less time. An ``async_fifo`` of 2,048 words compares 12-bit pointers on the link clock, and out of context that path reached only 140 MHz against the 160 MHz target. The crossing FIFO of 16 words compares 5-bit pointers, and the core side has time for the block RAM output (about 5 ns after the clock in nextpnr's model) and the store's 12-bit count.

The 16 words cover the crossing's round trip. A word written into the crossing FIFO reaches the framer after 3 or 4 link edges, its place is seen free on the core side 4 or 5 core edges after the framer takes it, and the store refills it 2 core cycles later, about 130 ns in all. In any 130 ns (16 link cycles) the framer takes the words of at most two events, 12 words, so the crossing FIFO does not run dry while the store holds words, and queued events leave back to back.

A word reaches the framer 3 core cycles and then 3 or 4 link cycles after the core edge that takes it (65 to 73 ns). The store's count (words written and not yet fetched) is registered, and the packer's ready flag comes from flops and the reset views only.

While either domain is in reset, the store and the crossing FIFO are cleared and the buffer refuses words. The store follows the crossing FIFO's write side, so it is closed from the moment either reset is asserted until two core cycles after the link reset ends. A link reset flushes the words of an event that the packer is part way through. The buffer counts the words of each event, and after it reopens it accepts and drops the rest of that event, so only whole events ever enter. A core reset flushes the buffer the same way, and the framer drops a partly copied event when it sees the core reset, because the packer restarts on an event boundary.

Framer
~~~~~~

The framer copies an event's six buffer words before it sends the start word, because the start word carries the CRC from bits 71:64 of words 4 and 5. A word without the event-start byte 0x01 at the first position of a copy is dropped. The copy of the next event overlaps the sending of the current one, so events leave back to back, 13 link cycles each (9.23 M events/s), whenever the buffer holds a whole event.

Every link cycle the framer sends one of these words:

* training (0x11111111), 256 words after the link domain leaves reset, and 256 words after a training command,
* a start word, {0xE7, link sequence, CRC}, straight after the last word of the previous event if the next event has been copied, and otherwise one idle word after its copy is complete,
* the twelve event words in order, buffer word i giving event words 2i (bits 31:0) and 2i + 1 (bits 63:32),
* idle (0x00000000) otherwise.

A training command waits for the end of the event being sent, so training is never inserted inside an event. The link sequence starts at 0 after each training. A command that arrives during training starts another training after it.

A link reset stops the framer at once. An event that is on the pins at that moment is cut short and the receiver drops it by its CRC. The events still in the buffer are discarded by the reset handshake.

An event that finds the link idle reaches the pins about 26 link cycles after the core edge that takes its last word: 8 to 9 cycles through the buffer, 2 to store the last word and reach the start state, one idle word, 13 on the link, and about one cycle in the ODDRX2F. The unit testbench measures 214 to 222 ns from that edge to the end of the event's last word at the pins, and fails above 250 ns (30 link cycles).

Link reset copies
~~~~~~~~~~~~~~~~~

The link reset enters the egress link as one net and is taken through three ``reset_sync`` copies on the link clock, each placed beside the flops that it resets:

* ``buffer_reset_copy`` for the crossing FIFO's read side and the core side's view of the link reset,
* ``framer_reset_copy`` for the framer,
* ``register_reset_copy`` for the activity counter and the link side of the registers.

Each copy releases two link cycles after ``link_reset``, and two copies may release a cycle apart. Nothing depends on their releasing together:

* The framer reports the training after a reset (``training_started``) in its first cycle out of reset, not during the reset, so the trainings counter counts it once whichever copy releases first.
* The burst buffer offers no word until well after its read side opens, because its write side opens two core cycles later and a word then takes 3 core cycles and 3 or 4 link edges to cross. A framer that leaves reset a cycle after the buffer misses nothing.

Registers
~~~~~~~~~

Offsets are within the link's window. Counters are 32 bits, count up and wrap, and are cleared only by the board reset and loss of lock (ctrl_config_reset), never by a domain reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - control
     - W
     - bit 0: 1 sends training at the next event boundary. A write of 1 is refused while status bit 0 reads 0. Reads as 0.
   * - 0x004
     - status
     - R
     - bit 0: link domain out of reset. Bit 1: training in progress.
   * - 0x008
     - events sent
     - R
     - start words sent
   * - 0x00C
     - high-water mark
     - R, W
     - bits 8:0: most events the store has held since the last clear, rounded up (0 to 342). Bits 27:16: the same in words (0 to 2,048). Up to 18 more words can be on their way from the store to the framer and are not counted. A write of any value clears the mark. A write that the core domain does not answer is refused.
   * - 0x010
     - overflow attempts
     - R
     - words the packer offered while the store was full, each counted once however long it waited
   * - 0x014
     - trainings
     - R
     - training sequences started, after link resets and on command

The slave refuses a training command while the link domain is in reset and a high-water write that the core domain does not answer. It acknowledges a refused write with reg_error set, so the request ends with status 4. Every other write, including one to a read-only register or an unused offset, gets status 0, and so does every read.

The high-water mark lives in the core domain and is also cleared by a core reset. A read or write of it is a four-phase handshake with the core domain that takes about ten control cycles. If the core domain does not answer within 128 control cycles (its clock stopped or the domain held in reset), a read returns 0xFFFFFFFF with status 0 and a write is refused. An access that finds the done flag of a handshake cut by a core reset or a stopped core clock still set waits for the flag to clear before it asks, and that wait counts toward the same 128 cycles. A refused write has normally not cleared the mark. The exception is a core clock that stops after the core has taken the request and before its answer has crossed back, in which case the mark may already be clear.

A training command is refused while the control domain sees the link domain in reset (status bit 0 clear), because the link domain would absorb the command's pulse. Bit 0 follows the link reset through a two-flop synchronizer, so it changes up to three control cycles late. A command accepted in the cycles after a link reset begins is lost in the reset, and the training that the link sends after every reset stands in for it. A command that arrives in the first cycles after the release is refused although the link could have carried it out, and the host writes it again once bit 0 reads 1. A write of 0 to the control register asks for nothing and is never refused.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
   * - core
     - link
     - burst buffer words
     - ``async_fifo`` of 16 words, gray pointers, reset handshake
   * - core
     - link
     - core reset, to drop a partial copy
     - reset_sync in the link domain, the same view as the buffer's
   * - link
     - core
     - link reset, to drop the rest of a flushed event
     - reset_sync in the core domain, the same view as the buffer's
   * - link, core
     - ctrl
     - events sent, trainings, overflow attempts
     - count_crossing
   * - ctrl
     - link
     - training command
     - pulse_crossing
   * - link
     - ctrl
     - status bits
     - sync_bit on levels
   * - ctrl and core
     - core and ctrl
     - high-water snapshot request, clear, done
     - sync_bit on levels of a four-phase handshake, snapshot held while done is set
