A/B line arbitration
--------------------

Each channel has one ``line_arbiter`` in the core domain. It reads the feed FIFOs of lines A and B, writes each line's packets into that line's own 16 KB ring, and sends the flattener one packet stream in sequence order. The first copy of the expected number is forwarded cut-through while it arrives. The other line's copy of the same number is kept until the forwarded copy's verdict is known, and it takes over if the forwarded copy fails. A packet ahead of the expected number waits in its ring until the missing number arrives on either line or is declared a gap. Sequence numbers are compared in serial arithmetic within a 2^16 window, and the packet header's sending time separates duplicates from packets of a new exchange session.

The arbitration was model-checked in Murphi before the RTL was written. The rules below are those that the models checked, and the findings are listed at the end of this section.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clock``, ``core_reset``
     - in
     - core clock and reset
   * - ``feed_valid[1:0]``, ``feed_ready[1:0]``
     - in, out
     - read handshake of the feed FIFOs of line A (bit 0) and line B (bit 1), first-word-fall-through, ``feed_ready`` straight from a flop
   * - ``feed_word_a[35:0]``, ``feed_word_b[35:0]``
     - in
     - feed FIFO words as in the Feed FIFO word table
   * - ``line_up[1:0]``
     - in
     - core-domain level from the clock monitor, low while the line's receive domain is held in reset
   * - ``line_stopped[1:0]``
     - in
     - core-domain level from the clock monitor, high while the line's receive clock is seen stopped
   * - ``out_valid``, ``out_ready``, ``out_beat[71:0]``
     - out, in, out
     - packet stream to the flattener as in the Packet stream table
   * - ``control_clock``, ``control_reset``
     - in
     - control clock and the control domain reset (bus logic only)
   * - ``config_reset``
     - in
     - board reset and loss of lock, clears the registers and counters
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``, ``reg_ack``, ``reg_read_data[31:0]``
     - in, out
     - register bus slave, ``reg_ack`` one control cycle after ``reg_request``

Rings and packet queues
~~~~~~~~~~~~~~~~~~~~~~~

Each line has a ring of 2,048 words of 67 bits (eight DP16KD, 9 bits wide) and a packet queue of 512 entries (one DP16KD). Both are ``block_ram`` with the DP16KD output register, so a read address from registers gives its word two cycles later, and no block RAM output feeds logic directly. A packet starts on a fresh ring word, so payload byte 8k is always in bits 7:0 of the packet's ring word k, and the stream can read the ring at 8 bytes a core cycle.

.. list-table::
   :header-rows: 1

   * - Ring word bits
     - Contents
   * - 63:0
     - eight payload bytes, first byte in 7:0
   * - 66:64
     - valid bytes minus one (7 except in the last word)

Each line takes the feed FIFO's word and valid flag into a register, with a second register for the word that arrives while the first waits, and ``feed_ready`` is a flop that is set while the second register is free. No path runs from the FIFO's block RAM through the writer and back to the FIFO. The writer takes one word per core cycle from the first register. Two data words make a ring word, and the last data word is written at once with whatever bytes it completes. When the verdict word arrives, the writer pushes a queue entry with the ring word after the packet, a good flag and the payload length from the start word. A packet is good when its verdict has bit 0 set and bits 1 to 3 clear, its last data word arrived, it fits in 1,024 ring words (8 KB) and it carries at least the 12 bytes of the packet header. A good verdict on a shorter payload drops the packet and counts it as short, because it has no sequence number to arbitrate on.

The writer follows these rules:

- While ``line_up`` is low, every word is taken and discarded. A packet that was open when ``line_up`` fell is closed as failed, with the ring words written so far.
- A start word that arrives while a packet is open closes that packet as failed, as the filter does when its port closed in mid-packet.
- Data and verdict words outside a packet are taken and discarded.
- A start word waits until the previous packet's queue entry has been readable for a cycle, which is four cycles after its verdict word is taken. The wait comes from a flag registered from the queue state, which a push or a pop clears for a cycle. The stream is bounded by the write pointer until the entry has been valid for two cycles, so the wait keeps it from reading into the next packet. The pipeline model finds a word read past the packet's end when the push does not clear the flag.
- A data word waits unless at least four ring words were free in the previous cycle. At least one ring word always stays free, so equal pointers mean an empty ring.
- A start word waits while the queue holds 511 entries, which keeps a place for every open packet's entry.

The rings hold the skew. Copies up to 100 us apart need the leading line's ring to hold 115 us of line traffic, 14.4 KB of the 16,384 bytes. The queue holds 512 packets, and the densest traffic of 64-byte frames brings 171 packets in 115 us. A ring counts as full when at most 192 ring words (1,536 bytes, one maximum frame) are free or the queue holds 510 entries. At line rate a ring fills only after the gap timeout has run out, so a full ring only shortens a wait that the timeout would end anyway.

Sequence classes
~~~~~~~~~~~~~~~~

The head of a line is the oldest packet in its ring. Its sequence number (payload bytes 0 to 3) and sending time (bytes 4 to 11) are read from ring words 0 and 1 once both are written, which is after 16 payload bytes, or at the verdict for a 12 to 15 byte payload. The fetch takes four cycles, because each word leaves the ring's output register two cycles after its address. The head is then classified against the expected number E and the sending time T of the last confirmed packet. The comparisons are registered a cycle before the class, so a class is trusted only when neither the head nor E and T changed at its edge or at the one before.

With d = (sequence - E) mod 2^32, the number is ahead for 1 <= d <= 65,535, behind for d >= 2^32 - 65,536, and outside the window otherwise. Times are compared as unsigned 64-bit numbers.

.. list-table::
   :header-rows: 1

   * - Number
     - Time later than T
     - Time equal to T
     - Time earlier than T
   * - d = 0
     - expected
     - expected
     - stale
   * - ahead
     - ahead
     - ahead
     - stale
   * - behind
     - candidate
     - duplicate
     - duplicate
   * - outside
     - candidate
     - candidate
     - stale

Before the first sequence reset after a core reset or an enable, every head is a candidate.

A duplicate or stale head is dropped once its verdict is known, unless it is being forwarded. A failed head (verdict known and not good) is dropped at once, unless it is being forwarded. A drop is decided in one cycle and carried out in the next. Meanwhile the line is busy and neither expected nor waiting, and a line becomes owned only by a decision on an expected head, so nothing acts on the head in between. Duplicates and stale packets have their own counters. A copy dropped by its header is either a true duplicate or a corrupted copy, and neither is needed.

Forwarding
~~~~~~~~~~

The arbiter is idle, streaming a packet, or starting a replacement. Every control beat (line event, start, end, gap, sequence reset) takes two cycles. In the first the arbiter decides from the line states and registers the action, and in the second it pushes the beat and updates its own state, deciding nothing else in that cycle. A line's head is owned, and never dropped by the line's own rules, from the cycle after the decision to start it, and the kept copy from the cycle after the decision to replace the failed copy. When idle, the arbiter decides the first of these that applies:

1. A line event is sent (line down before line up, line A before line B).
2. If a head is expected, it is forwarded. Line A's head goes first when both are expected.
3. If the lines allow it, a gap or a sequence reset is sent, as described below.

A forwarded packet starts with a start beat (sequence, payload length from the start word, line, and bit 50 for the first packet after a sequence reset). The stream then reads the ring from the packet's first word as fast as words are written and the output has room, one data beat per ring word. The packet ends when its verdict is known and, for a good packet, every ring word has been sent.

- A good forwarded copy ends with an end beat with bit 0 set. The packet is confirmed, E is incremented (2^32 - 1 wraps to 0), T becomes its sending time, and the packet counts as forwarded on its line. The other line's copy, if kept, is now a duplicate.
- A failed forwarded copy (failed verdict, cut frame, or its line's clock stopping) ends once the ring reads already in flight are out, and no more are issued. If the other line's head is expected and not failed, the end beat has bit 1 set and the next beat starts that copy from its first byte with bit 49 set. The flattener compares and resumes. Otherwise the end beat has bit 2 set, E is unchanged, and the number is expected again.

After a failed copy with no replacement, either a later copy of the same number is forwarded as an ordinary packet or the number becomes part of a gap by the rules below. The Packet stream table says "void and gap follow" for bit 2, and the gap is not necessarily next.

The output buffer holds four beats. A ring read takes two cycles (the address and the output register), and a read is issued only when the buffer has room for it, counting the reads still in flight, so a stalled flattener stops the stream without losing a beat. The packet's end beat waits until no read is in flight.

The ring's read address is the stream pointer once the head is loaded and the head pointer before, so it comes from registers. The stream is bounded by the write pointer until the packet's entry has been valid for two cycles in a row, and by the packet's end from then on. Both compares are made a cycle ahead for every value the stream pointer can take next, and the pointer's move picks one. A write in the last cycle always leaves a word to read, because the write pointer only moves away from the stream.

Gaps
~~~~

Each line is in exactly one of these states at every cycle:

.. list-table::
   :header-rows: 1

   * - State
     - Condition
   * - expected
     - head classified expected and not failed
   * - waiting
     - head classified ahead or candidate and not failed
   * - busy
     - anything else in the ring or arriving (a head being fetched or dropped, a packet of fewer than 16 bytes so far)
   * - silent
     - ring empty and ``line_up`` high
   * - absent
     - ring empty and ``line_up`` low

The arbiter resolves a wait only when no line is expected, at least one line is waiting, and every line is one of these:

- waiting with a good head (the verdict is known and good),
- absent,
- silent for a whole gap timeout, or silent while either ring is full.

A waiting head only counts once its verdict is good, because a corrupted copy can carry any number. If any waiting head is ahead, the arbiter sends a gap beat from E to the smallest waiting ahead number minus one (serial order), sets E to that number, and adds the gap's size to the missing packets. That packet is then expected and is forwarded from its ring. Otherwise it accepts a restart, as described next.

Each line has its own gap timer, which counts core cycles while the arbiter waits and that line is silent, and restarts from zero whenever either stops being true. The timer follows the silence a cycle late. The timeout is a register, 8,625 cycles (115 us) by default, and the expiry is seen two cycles after the count reaches it. It only counts while the line was also silent in the cycle before, so an expiry left over from an earlier silence never counts. A gap is therefore declared at once when the partner line is down or shows a later number with a good FCS, and otherwise 115 us after the partner last had anything in its ring.

Restarts
~~~~~~~~

A candidate is a packet of a new session. It is accepted by the same rule as a gap, when every line is waiting with a good head, absent, or silent for a gap timeout, and no line has an ahead head. Among two candidates the older sending time wins, and for equal times the smaller number in serial order (line A for the same number). The arbiter sends a sequence reset beat with the new expected number in bits 31:0, the old E in bits 63:32 (0 in the first reset after the board reset, a core reset or an enable), and bit 64 set when the other line did not show a candidate. E and T are loaded from the accepted packet, which is forwarded next with bit 50 set in its start beat.

The first packet after a core reset or an enable is accepted in the same way, so the channel starts with a sequence reset. With one line silent, the start takes one gap timeout.

These cases follow:

- An exchange restart inside the window (E = 20,001, new packets 1, 2, 3 with later times) is accepted when both lines show the new session, or after a gap timeout with one line silent.
- A restart outside the window (E = 5,000,001, new packet 1) is accepted in the same way. With line B clocked but silent, line A carries the restart after one gap timeout and bit 64 is set.
- Packets of the old session still arriving on the lagging line have earlier sending times than the new T, so they are stale and dropped.
- A wrap from 2^32 - 1 to 0 is ordinary serial arithmetic.

Sending times must never decrease from one packet of a channel to the next, across restarts too.

Line events
~~~~~~~~~~~

A falling ``line_up`` queues a line-down beat. Bit 0 is the line, and bit 1 is set when ``line_stopped`` was high as ``line_up`` fell, which tells a stopped clock from a reset of the receive domain alone. The clock monitor raises ``line_stopped`` a core cycle before it lowers ``line_up``, and both flags are registers of the core domain, so they are sampled without a synchronizer. When the line is reported down and ``line_up`` is high again, a line-up beat follows. A line that goes down and up again before the events are sent gives both beats. The events are sent only when the arbiter is idle, so they never fall inside a packet.

Enable and resets
~~~~~~~~~~~~~~~~~

While the enable bit is clear, both writers take and discard every word, both rings and queues are emptied, and the arbiter forgets E and T. The enable and the gap timeout reach the core domain through ``config_crossing`` and are loaded only when the arbiter is idle. A start decided in the cycle in which a cleared enable is loaded is dropped before its start beat, and its packet is emptied with the rings. The rings, E and T follow a change of the enable a cycle after the decisions stop. After a core reset the input registers take the first two words, and the writers take none until the first copy has loaded (a few control and core cycles), so a packet offered in the first cycle after the reset is kept. Each writer then waits for a start word.

The counters live in the control domain and are cleared only by ``config_reset``.

Registers
~~~~~~~~~

Offsets are within the arbiter's window (0x002000 + 0x800 x channel). Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - Offset
     - Access
     - Register
   * - 0x00
     - read, write
     - bit 0 enable (1 after ``config_reset``)
   * - 0x04
     - read, write
     - gap timeout in core cycles, bits 23:0 (8,625 after ``config_reset``)
   * - 0x10
     - read
     - packets forwarded from line A (end beat with bit 0)
   * - 0x14
     - read
     - packets forwarded from line B
   * - 0x18
     - read
     - duplicates dropped
   * - 0x1C
     - read
     - stale packets dropped (older session)
   * - 0x20
     - read
     - gaps
   * - 0x24
     - read
     - packets missing (sum of gap sizes)
   * - 0x28
     - read
     - replacements (end beat with bit 1)
   * - 0x2C
     - read
     - failed copies with no replacement (end beat with bit 2)
   * - 0x30
     - read
     - sequence resets, the first one after reset included
   * - 0x34
     - read
     - times a ring became full
   * - 0x38
     - read
     - short packets dropped (good verdict, fewer than 12 bytes)

Latency
~~~~~~~

Measured in a directed case with the flattener always ready, a cut-through packet's start beat is taken 120 ns (nine core cycles) after the ring word holding payload bytes 8 to 15 is written, two cycles more than with the block RAM read straight into the head registers and the class computed in one cycle. Each later ring word is taken 53 ns (four cycles) after it is written, because the ring read takes two cycles. The start beat delays no entry. The packet header and the message header take 22 bytes, so the first entry ends in ring word 3 or later. At line rate that word is written 9.6 cycles after ring word 1 and taken four cycles after the start beat, 3.4 cycles after its write. The input registers add one cycle (13 ns) between the feed FIFO and the writer, and a ring word is written when its eighth byte arrives, so a byte can also wait 56 ns for the rest of its word. The arbiter's share of the 2 us budget is therefore about 0.12 us.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``model/`` are run by ``make model``.

``line_messages.m`` models the messages between two lines and the arbiter. The exchange sends four packets numbered from 2^32 - 1 in small (the numbers wrap), and it may restart once inside or outside the window. Each line may lose, corrupt (number kept, number plus one, number plus two) or cut a copy, and a line's clock may stop and the line rejoin, with at most three such faults in a run. Lines deliver headers and verdicts at their own pace, and a gap timeout may expire for a silent line only when nothing for it is still on its wire, which stands for the timeout being longer than the skew. The model checks that every start, end, gap and reset beat comes when the flattener expects it, that a replacement comes from the other line with the same number, that every confirmed packet is an intact copy, that packets are confirmed once and in order, that a good copy is never dropped before its packet is confirmed (no loss while one line delivers every packet), and that no run deadlocks.

``arbiter_pipeline.m`` models the RTL cycle by cycle with three packets and one fault: the feed FIFOs, the writers, rings of five words with one kept free, queues of two entries with their read latency through the output register and the registered start stall, the head fetch with its four cycles, the class registers with their two stages, the drop a cycle after its decision, the stream with its two read stages and its bound by the packet's end from the second valid cycle of the entry, an output buffer of two beats, the decision and action cycles of every control beat, and the replacement. The writer's room check is immediate in the model and a cycle late with one more word of margin in the RTL. The gap timer is a nondeterministic expiry that needs the silence of the cycle before. The input registers are left out, because the model offers each feed word in any cycle. It adds data checks on every beat (one copy per packet, words in order, no word past the packet's end, one beat per cycle) to the checks above.

Both models leave out the enable bit, the registers and counters, line events, payloads longer than two ring words, the 8 KB packet limit and the short-packet rule. The pipeline model runs with one fault, because two faults took 616 s on an earlier version of it (17.4 million states, no error found), past the five minutes allowed for a model. Ring full is not a separate path in either model, since at line rate it comes after the gap timeout.

Findings of the models
~~~~~~~~~~~~~~~~~~~~~~

Each finding below was a counterexample to an earlier version of the rules, and the rule above is the fix. The directed cases in ``tests/unit/arbiter/cases_from_model`` run the first, third, fourth and sixth on the RTL (``startup_two_sessions``, ``busy_partner``, ``unproven_claim``, ``corrupted_duplicate``). The second needs two expiries in a row and has no directed case. For the fifth, ``ring_full`` fills a ring and checks that the full ring declares the gap, but the RTL's free-word margin cannot be removed from a testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
   * - At start-up line A shows 5 (time 2,000, new session) and line B shows 900 (time 1,000) and then 5. A restart picked by the smaller number loses 900.
     - Sequence reset to 900, 900 from B, sequence reset to 5, 5 from A.
   * - The timeout runs out while B is silent and A waits. The roles then change: B shows a waiting packet, and A's head fails, which leaves A silent for a moment. One shared timer applies the old expiry to A at once, and A's next packet is lost.
     - Each line has its own timer. No gap until the line that is silent now has been silent for a whole timeout.
   * - A line whose head has just failed is counted as silent, and a gap is declared before the packet behind the failed head is read.
     - The line is busy until its ring is empty. No gap.
   * - E = 51. B shows 52 with a good FCS. A lags and shows a corrupted copy of 50 that claims 54. A gap taken from B's good head alone loses A's 51.
     - A's head must be good before it counts. A's corrupted copy fails and is dropped, and 51 is forwarded from A, then 52 from B.
   * - A's clock stops with the ring full and the stream at the write pointer. With no word kept free, equal pointers read as empty and the stream never ends (deadlock).
     - One ring word stays free. The stream ends when the packet's verdict is known.
   * - E = 1,001. B's copy of 1,000 reads 1,001, is forwarded and fails, and no other copy exists yet. Declaring 1,001 missing at once loses the real 1,001.
     - End beat with bit 2, E stays 1,001, the real 1,001 is forwarded from A.
   * - A new session reaches the old expected number while the old session's last packet is still on the lagging line.
     - Not handled. A new session is assumed not to reach the old expected number within one skew (100 us, 149 packets at most). The models restart far enough back.

The directed cases also cover the binding cases: an exchange restart inside the window, a corrupted duplicate, a restart carried by one line while the other is clocked but silent, a loss on one line with 20 us of skew, a gap on both lines, a replacement, a clock stop in mid-packet with the partner 30 us behind, a wrap through 2^32 - 1, a start-up with a silent partner, and a gap declared by a full ring. Further cases cover a reset of one receive domain alone (the line-down beat must leave bit 1 clear), short and oversized payloads, the enable bit, a core reset between packets and one in the middle of a forwarded packet, each with a start word offered in the first cycle after it, and a control reset in mid-traffic followed by a register read.

Departures from other sections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The Feed FIFO word table gives the verdict as values with 0 for a good frame, while the receive MAC section and the filter use bit 0 for a good frame and bits 1 to 3 for the causes. The arbiter follows the MAC section and the filter.
- A payload shorter than the packet header never reaches the decoder, so message check code 8 cannot occur behind the arbiter.
