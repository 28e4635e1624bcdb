Nested group flattener
----------------------

Each channel has one flattener in the core domain. It takes the arbiter's packet stream, keeps every packet in a packet buffer, walks its messages and group tree, and sends one raw event per innermost entry to the packer, with the control events in stream order between them. It has four parts.

- The writer accepts the stream, stores payload bytes in the packet buffer, keeps a table of packet slots and compares a kept copy with the copy it replaces.
- The walker reads the packet header and each message header, asks the decoder for the template, makes the message checks and walks the group tree. It holds the offset recursion and the parent stack, and hands each leaf group to the extractor as one run.
- The run queue (16 items and a head register) carries runs, message errors, control events and packet ends from the walker to the extractor in order.
- The extractor reads each run's field list, pulls every field of every entry through byte rotators and sends the raw event beats.

Ports
~~~~~

The module is ``flattener`` in ``rtl/flattener/flattener.sv``. Parameter ``CHANNEL`` gives the channel bit of every event header, and ``DESCRIPTOR_READ_LATENCY`` (default 2) the latency of both descriptor read ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clock, reset
     - in
     - 1
     - core clock, reset asserted asynchronously and released on the clock
   * - in_valid, in_ready, in_beat
     - in, out, in
     - 1, 1, 72
     - packet stream as in the "Packet stream" table
   * - lookup_request
     - out
     - 1
     - one-cycle pulse, at most one lookup outstanding, answered one or more cycles later
   * - lookup_template, lookup_schema
     - out
     - 16, 16
     - template ID and schema ID of the message, held until lookup_done
   * - lookup_done, lookup_known
     - in
     - 1, 1
     - answer pulse, and whether the template is known
   * - lookup_address, lookup_group_count
     - in
     - 11, 4
     - descriptor word address and group count
   * - lookup_root_bound, lookup_root_field_address, lookup_root_field_count
     - in
     - 16, 11, 4
     - from the template header
   * - lookup_bank
     - in
     - 1
     - active bank, copied into the message's data events
   * - walker_read_enable, walker_read_pair, walker_read_data
     - out, out, in
     - 1, 10, 64
     - group entries of the template, data DESCRIPTOR_READ_LATENCY cycles after the pair
   * - extractor_read_enable, extractor_read_pair, extractor_read_data
     - out, out, in
     - 1, 10, 64
     - field lists, same latency
   * - swap_pending, swap_grant, swap_done, swap_bank, swap_count
     - in, out, in, in, in
     - 1, 1, 1, 1, 32
     - descriptor swap handshake
   * - out_valid, out_ready, out_last and the out_header to out_control group
     - out, in, out
     - as in the "Raw event beats" table
     - raw event beats to the packer, slot 0 in the low bits
   * - count_message, count_unknown_template, count_message_error, count_data_event, count_control_event, count_void, count_replacement
     - out
     - 1 each
     - one-cycle counter pulses, listed under Counters
   * - busy
     - out
     - 1
     - anything is held or in progress

While reset is asserted, in_ready is low and every output pulse and out_valid are low. A transfer is accepted in the first cycle after reset.

Packet buffer
~~~~~~~~~~~~~

The buffer is a ring of 1,024 words of 64 bits (8 KB). A packet starts on a word boundary and keeps at most 2,048 payload bytes. The ring is held in four copies that share the write port, so that every reader has a port of its own. Every copy is a ``block_ram`` and gives its words from the DP16KD output register, two cycles after the address.

.. list-table::
   :header-rows: 1

   * - Copy
     - Reader
     - DP16KD
   * - walker
     - byte window fetch, one word a cycle
     - 4
   * - extractor 0 and 1
     - field slot 0 and field slot 1 of a beat, two words a cycle each
     - 8
   * - compare
     - the forwarded copy, while its kept copy arrives, one word a cycle
     - 4

The walker and the compare read one word of 1,024 at a time. Each extractor copy keeps even and odd words in separate banks of 512 words, so that any two adjacent words are read in one cycle, and puts them in order after the output registers. The extractor's byte rotators then pick any 8 bytes at any byte address from that 16-byte window. A copy needs four DP16KD whatever its depth up to 512 words a bank, so we use the full 8 KB. The packet buffer therefore takes 16 DP16KD, and the parent stack, the byte window and the field list cache are flip-flops and distributed RAM. The plan's figure of 14 was an estimate.

The writer writes a data beat's word a cycle after it accepts the beat. No reader uses a word in the cycle it is written, because bytes count as available only later (below), so the RAMs need no order between a read and a write of the same word. A reader may read the neighbour of such a word, and then it uses none of its bytes.

A packet occupies one slot of eight. A slot holds the packet's first word, its payload length, sequence number and line, whether it is a kept copy, the count of bytes available, and its end-of-packet bits once they arrive. Bytes count as available three cycles after their beat is accepted, once they are written and compared and the compare is registered. The walker and the extractor each take a registered copy of their slot's view, so they see the bytes a cycle later still, and they never read a byte that is not available. The copy is consistent, because the writer updates a slot's bytes available and first difference in the same cycle and marks the slot closed only after its last bytes are available.

The writer refuses a beat in these cases:

- a data beat when 1,022 words are in use, counted from registers that lag the buffer by up to two cycles, so the count is high and never low,
- a start beat when all eight slots are in use or the walker's item queue has fewer than three free places,
- a gap, sequence reset, line down or line up beat when the item queue has fewer than three free places.

The item queue holds 16 items and a head register. The writer pushes an item a cycle after its beat and tests the free places from a register a cycle old, so it keeps two places for the items that the count does not show yet. The slot test is exact, because it is made for the next cycle from the slots in use after the current cycle's start and release. Both queues offer their head from a register, so an item pushed into an empty queue is offered a cycle later.

An end-of-packet beat is always accepted. Data bytes past the 2,048th of a packet are accepted and dropped. A slot, and the words of its packet, are released when the extractor has sent the packet's end-of-packet event. A forwarded copy that is replaced keeps its slot until the kept copy's packet end, so both are released together and the kept copy can be compared with it.

Walker
~~~~~~

The walker takes the writer's items in stream order. A control beat becomes a control event in the run queue. A start beat opens its slot and the walker walks the packet from byte 12.

The walker reads packet bytes through a byte window of four words in flip-flops, fetched from its buffer copy one word a cycle up to four words ahead of its position. From the lookup to the first step it reads no window byte, so the fetch then runs ahead from the end of the root block, or from the message end if that comes first. A step reads its group header from the window with no block RAM and no adder in the loop. Each byte of the block length and count fields is picked from the window by a 5-bit byte address held in a register, so every pick is a 32-to-1 multiplexer. A jump past the fetched words restarts the fetch there and costs three cycles. With a full window that takes a jump of more than 24 bytes.

Whether the count of the current header is zero is a register. It is made in the cycle before the step, for the header that the walk goes to, from zero flags kept for each window byte, and again on every cycle that a step waits. A step goes ahead only when its header was in the window as the flag was made, because the fast test (below) is made from words that had landed cycles before, and the exact test from the same cycle's fill. After a leaf run the header's window address is the leaf's continuation moved by the low bits of the product, which the walker makes in the fabric from the operands while the multiplier makes the whole product. Every register of the walk that depends on the count is loaded from one of two next values, made for a count of zero and for one that is not, chosen by one of six copies of the flag. The last-entry flags of a group that is entered are made in DESCEND, from its count.

Every step loads the registers of the header that the walk goes to next, from operands that are registers themselves, so that the step decision drives only multiplexers.

- The pick registers (the window addresses of the four field bytes) and the header end.
- The count's zero flag.
- The fast test, which says that the header lies 8 bytes or more inside the fast limit (below).
- The descriptor check (code 7) of the group that the header belongs to.
- The group's continuation, which says where the walk goes once the group is done (its sibling, the next entry of a parent, the group after a parent's group, or the end of the walk).

For the sibling or the next parent entry after an empty group, these come from the header end and one operand per continuation. Each candidate is moved to the header end on its own, and the continuation register only picks one of the sums. The operands of a next parent entry are made a cycle after its stack level is written, which is early enough because DESCEND always stands between the write and the first step below it. The step loads the picks of the first nested header for DESCEND, and the LEAF cycle loads those of the header after a leaf run (see the offset recursion).

A group header must be fully available before its step. The walker never waits for the bytes of an entry, because the extractor waits for them, entry by entry.

.. list-table::
   :header-rows: 1

   * - State
     - Work
     - Cycles
   * - MESSAGE
     - wait for the 10-byte message header (or the packet end) and for the answer to an earlier lookup, latch its first 6 bytes, lookup request, bounds of the message at the position
     - 1 once the bytes are available
   * - MESSAGE_CHECK
     - checks 1 and 2 against the bounds made in MESSAGE
     - 1
   * - LOOKUP
     - wait for lookup_done, start of the group entry load
     - L, the cycles from lookup_request to lookup_done
   * - ROOT
     - check 3 and the root block end, root-only run
     - 1
   * - GROUP
     - wait until every group entry of the template is loaded
     - group count + DESCRIPTOR_READ_LATENCY
   * - STEP
     - one group header, see below
     - 1
   * - DESCEND
     - position of the first nested header of a non-leaf group's first entry
     - 1
   * - LEAF
     - multiply-add of a leaf group with a count of one or more, run to the queue
     - 1
   * - NEXT_MESSAGE
     - go to message start plus message size after an error
     - 1

The step costs follow from the table.

.. list-table::
   :header-rows: 1

   * - Group header
     - Cycles
     - Next header
   * - count of zero
     - 1
     - the sibling, or the next entry of a parent with its first nested header, or the end of the tree
   * - non-leaf group, count of one or more
     - 2 (STEP and DESCEND)
     - the first nested header of its first entry
   * - leaf group, count of one or more
     - 2 (STEP and LEAF)
     - as for a count of zero, from the end of the run

The next entry of a non-leaf group with its first nested header costs nothing extra, because the step that finishes the previous entry goes straight to it. The last step of a message, the root-only run and the skip of an unknown template go straight to MESSAGE at the next message, so NEXT_MESSAGE is only passed after an error. A header that ends within 8 bytes of the message end, of the bytes available or of the fetched words takes one more cycle, because its tests are then made exactly from registers. A header is at least 3 bytes (1.8 cycles on the wire at 75 MHz). A non-leaf header is followed by a nested header, so the pair spans at least 6 bytes (3.6 cycles), and a leaf run spans at least 4 bytes (2.4 cycles). The walker therefore keeps up with any group tree at line rate. The level-1 group of 200 entries, each a 2-byte block and an empty level-2 group, takes one cycle an entry, 200 cycles against 600 on the wire.

The fast limit is the least of the bytes available, the fetched words and the message end, less 8. It is made from a registered copy of the slot view and lags the bytes by up to three cycles. That is safe, because the limit only grows during a walk, and a walk starts at least five cycles after the message end is set.

A message costs the walker its header states, the lookup and the group entry load on top of its steps. The lookup is asked for in MESSAGE, beside checks 1 and 2, and the group entries are loaded from the lookup answer on, beside the root checks. With a lookup answer L cycles after the request and g groups, a message costs L + 3 cycles without groups and L + g + DESCRIPTOR_READ_LATENCY + 3 cycles up to its first step. The decoder answers in 5 cycles, so a template without groups costs 8 cycles and one with a leaf group of one entry 13 cycles (STEP and LEAF included), the wire time of 13.3 and 21.7 bytes. The unit testbench answers in 3 cycles, and we measured 6 cycles there for 14-byte and 26-byte messages without groups, and 11 cycles for 22-byte messages of one leaf entry, fed back to back. A 38-byte message of one leaf entry costs 11.75 cycles on average, because the next message header can lie past the four fetched words. Messages shorter than 13.3 and 21.7 bytes on average, back to back for a whole packet, fall behind by the difference, and the buffer holds the backlog until the next gap in the traffic.

The walker loads the template's group entries into two distributed-RAM copies of 16 entries, in walk order, one entry a cycle from the lookup answer on, and starts the walk once all of them are in. A third copy keeps only the header length and field offsets, so that the layout of the next sibling is read a step ahead, and the layout of the first group is also kept in a register. A non-leaf group's first child and next sibling are kept with its stack entry, so a step never waits on the descriptor. The stack level of the current group is written on every cycle that the walk is at it, and the step that enters the group is the last write before the walk goes below.

A message that fails check 1 or 2 leaves its lookup outstanding, and the walker takes no answer for it. The next message waits in MESSAGE until that answer has come, so at most one lookup is outstanding. The answer is taken from the cycle after the request on, so it must not come in the cycle of the request itself.

Offset recursion and parent stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step at a header of group g at level d computes the header end E = position + H. The parent stack holds, for levels 1 and 2, the group's first child, its next sibling, the entry index, the entries left, whether the current entry is the last, the entry start and the block length. The root block's start and length sit beside it. A group at level 3 is always a leaf, so level 3 needs no stack entry.

.. list-table::
   :header-rows: 1

   * - Case
     - Next position
     - Stack
   * - count of zero, g has a sibling
     - E
     - unchanged
   * - count of zero, no sibling, the parent at level l has more entries
     - E plus the parent's block length
     - entry index of level l plus one, entry start E
   * - count of zero, no sibling, the parent's group has a sibling
     - E, at the sibling of the parent's group
     - levels below l dropped
   * - count of zero, nothing left above
     - message end
     - cleared at the next message
   * - non-leaf, count N of one or more
     - E plus block length, next cycle
     - level d pushed: index 0, N entries, start E, block length
   * - leaf, count N of one or more
     - E plus block length times N, then as for a count of zero
     - as for a count of zero

The multiply-add of a leaf is the only two-cycle step. The step cycle loads the block length and count into the input registers of one MULT18X18D and prepares the header after the run as if the run were empty: its position, its pick registers and header end, the room between it and the fast limit, and the low five bits of the product, made in the fabric. The LEAF cycle adds the low product bits to each of them and tests the product against the room, so one adder or one compare follows the multiplier. Its outputs meet only the last multiplexer in front of their registers. The count flag of the header after the run is made from the fabric product bits, so it does not wait for the multiplier. The message end test of the run compares the product with the bytes left in the message, which the step cycle has already computed, so no second adder follows the multiplier.

A run carries the first entry's start, the block length, the count, the leaf level and group index, the field list address and count, the template ID, the message index, start and end, the bank, and the start, length and entry index of the root block and of the current entries at levels 1 and 2.

Message checks
~~~~~~~~~~~~~~

Each check of the specification's "Message checks" table is made at one place. A check on header bytes is made one cycle after its step, from registers, so the checks stay out of the step loop. The step after a failed check goes ahead, and the error then takes the walker, whatever that step did. Only the run of a leaf whose header failed is held back, because it would reach the queue. When that step went on to the next message, the error still carries the index of its own message.

.. list-table::
   :header-rows: 1

   * - Code
     - Made by
     - When
   * - 8
     - walker
     - payload length below 12 at the packet start, message index 0 and offset 0
   * - 1, 2
     - walker
     - MESSAGE_CHECK, also when fewer than 2 bytes are left
   * - 3
     - walker
     - ROOT, root block length above the template's bound
   * - 6
     - walker
     - ROOT when the root block runs past the message, a step when a group header or the parent entry before it does
   * - 7
     - walker
     - a step, see below
   * - 4, 5
     - walker
     - the cycle after the step that read the header, block length first
   * - 6
     - extractor
     - at the first entry of a run that runs past the message, after the entries that fit
   * - 7
     - extractor
     - at the first entry of a run, when its field list is bad

The walker's descriptor check (code 7) fails when the group index is not below the group count, the level differs from the nesting depth, a non-leaf group is at level 3, the header length is below 3, or the block length or count field reaches past the header length. A header length field of 0 stands for 8 bytes. The extractor's check fails when the field count is 0 or above 12, the field list runs past word 2047, or a field's source level is above the run's level. These follow the reference model's rules, and the checks are made in the order that the formats' Message checks give, so a message error event is sent where the model sends it. The one addition is the test of the block length and count fields against the header length, because the walker waits only for the header's own bytes. The model reads such a field from the bytes after the header.

The walker has no test of its own for a parent entry against the message end. An entry that runs past the message puts its first nested header past the message end, so the header test of that step reports it as code 6. The descriptor check of the nested group is made in the step before and would come first, so DESCEND drops it when the parent's block length is above the message bytes left after the parent's header. At the first nested header of a later entry the check cannot fail, because it was made for the same group at the first entry, and a failure there ends the message.

An error is queued once the bytes that its check depends on are available. These never lie past the message end, and check 2 keeps the message inside the packet, so an error never waits for bytes past the packet's end.

.. list-table::
   :header-rows: 1

   * - Code
     - Waits for the bytes up to
   * - 8
     - nothing
   * - 1, 2
     - the message header's end, or the packet end if that comes first
   * - 3, and 6 at ROOT
     - the message header's end
   * - 7 at a step
     - the header's start, which lies at or before the message end, because the walk reaches a header past the message only through a header, an entry or a leaf run that runs past it, and that is reported first
   * - 6 at a step
     - the header's start, or the message end when the header starts past it
   * - 4, 5
     - the header's end

If the packet closes without them (a copy cut short), the walk of the packet ends there.

A packet-level error (1, 2, 8) ends the packet. Any other error ends the message, and the walker goes on at the next message. The extractor ends a message in its own way. It drops every later run and error of the same message that the walker has already queued.

Extractor
~~~~~~~~~

The extractor takes one queue item at a time. For a run it loads the field list into a cache of 12 fields in flip-flops, unless the cache already holds that list, and then makes the entries' events one beat a cycle. For each entry it first checks that the entry's last byte is available, and waits if not. The tests of an entry (bytes available, past the message, before the first difference, the last entry, the last beat of an event) are registers. Each is made in the cycle before, for the entry in hand and for the one after it, from the writer's view, which the extractor's own copy of the view holds a cycle later, so the decision to move on only picks a result.

A field is read from the entry itself when its source level equals the run's level, and from the root block or the level-1 or level-2 entry otherwise. A field whose bytes run past its block's length is marked absent, and its raw bytes are zero. Raw bytes past the source width are zero.

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - data event with n fields (1 to 12)
     - ceil(n / 2)
   * - entry already sent (kept copy, before the first difference)
     - 1
   * - void event, message error, control event
     - 1
   * - end of packet
     - 2
   * - start of a run, field list in the cache
     - 3
   * - start of a run, field list missed
     - 3 + ceil(n / 2) + DESCRIPTOR_READ_LATENCY

An event of twelve fields therefore takes 6 cycles, and the events of one run follow each other with no gap, so the extractor accepts an event every 6 cycles or faster. Runs of a single entry cost the run start on top. A beat leaves five cycles after it is decided (decision, stage I, buffer read, rotation, output register). All stages advance together when out_ready allows.

The events of 16-byte entries arrive every 9.6 cycles at most, so the extractor keeps up with them with a margin of 3.6 cycles an event. Shorter entries can give events faster than the packer and the link take them. The run queue, the buffer and then the arbiter's rings absorb the excess, as the specification's Egress budget describes.

Compare and resume
~~~~~~~~~~~~~~~~~~

When a forwarded copy ends with "a replacement copy follows", the walker finishes what it can of the copy and queues a copy end. A walk of that copy stops at the first header or entry that needs a byte past the copy's last byte. Until then the extractor sends the copy's events as usual, so S data events go out for it.

The next start beat with bit 49 set opens a new slot for the kept copy. As its beats arrive, the writer compares each byte with the forwarded copy's byte at the same offset, read from the compare copy. The first differing byte D is the first byte that differs, or the forwarded copy's length if all its bytes match. A kept copy whose payload length differs from the forwarded copy's differs from byte 0.

The walker walks the kept copy from the start. Its bytes count as available only once compared, so at every entry the extractor knows whether a difference lies before the entry's end.

- An entry that ends at or before D (everything it depends on lies before its end) was sent before and is not sent again. Its ordinal still counts.
- At the first entry that ends after D, when its ordinal k is below S, a void event with ordinal k goes first. Then every event from k on is sent.
- If the kept copy has fewer data events than S and none of them ended after D, a void with the kept copy's final count is sent before its end of packet.

A truncated forwarded copy with an intact prefix therefore sends nothing twice, and a corrupted one sends again only from the first entry that depends on a corrupted byte.

When a packet ends with "no good copy" (on the forwarded copy or on the kept copy), the extractor drops the entries it has not sent, sends a void with ordinal 0 if any data event of the packet was sent, and then the end of packet with the no-good-copy bit. A kept copy whose own end beat says "a replacement copy follows" is taken as no good copy. A start beat that arrives while a packet is still open closes that packet as no good copy.

Message errors of a copy that has not been confirmed are sent as they are found, in order, like data events, because holding them would hold every event behind them. In the walk of a kept copy an error is sent only if its check depends on a byte at or after D. An error found in the forwarded copy after D is not taken back. The end-of-packet event's bit 1 tells the consumer that a kept copy took over, so such an error may be stale. count_message and count_unknown_template follow the same rule, so a message is counted once.

The void event's header carries the message and entry indexes of the first voided event as the kept copy numbers it. For the ordinal-0 void of a packet with no good copy these are the indexes of the packet's first data event. When the kept copy has no event at the voided ordinal the indexes are zero.

Events
~~~~~~

The header of a data event carries every field of the specification's Event table except the null flags, which are zero for the packer to fill. The first-event flag is set on the first data event sent for the packet, also when it comes from a kept copy. With the subscription filter off, only the first data event sent carries it, so an event sent again after a void does not. A control event carries the type, the channel and only the header fields that its row of the control event table lists, so the first-event flag and the line and bank bits are zero on it except where listed.

.. list-table::
   :header-rows: 1

   * - Event
     - Made from
     - Header
     - Word 4 and word 5
   * - 0x02 end of packet
     - the packet's end, after all its other events
     - sequence
     - bit 0 good, bit 1 kept copy took over, bit 2 no good copy. Data events that stand (0 with no good copy) and the message headers reached in the last copy walked
   * - 0x03 void
     - see above
     - sequence, message and entry indexes
     - ordinal
   * - 0x04 gap
     - gap beat
     - sequence = first missing
     - first and last missing
   * - 0x05 sequence reset
     - sequence reset beat
     - sequence = new expected
     - previous expected, one-line bit
   * - 0x06 schema swap
     - swap_done
     - bank bit = swap_bank
     - swap_count
   * - 0x07 message error
     - a failed check
     - sequence, template ID (0 for code 8, and when fewer than 6 bytes of the message are in the packet), message index
     - code, and the message's byte offset in bits 31:16
   * - 0x08 line down
     - line down beat
     - line bit
     - bit 0 clock stopped
   * - 0x09 line up
     - line up beat
     - line bit
     - zero

Bit 50 of the start beat (first packet after a sequence reset) is not used, because the sequence reset beat already gives the event.

Descriptor swap
~~~~~~~~~~~~~~~

While swap_pending is high, the walker takes no new item once it is between packets, waits until the run queue is empty and the extractor is idle, and pulses swap_grant. It takes no item until swap_done, and then queues the schema swap event. The extractor drops its field list cache at that event. A swap is never granted between a forwarded copy and its kept copy, because both must be walked with the same bank.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pulse
     - One for each
   * - count_message
     - message header that passes checks 1 and 2 (in a kept copy, only from the first difference on)
   * - count_unknown_template
     - message skipped as an unknown template (same rule in a kept copy)
   * - count_message_error
     - message error event accepted by the packer
   * - count_data_event
     - data event accepted by the packer
   * - count_control_event
     - event of any type other than data accepted by the packer, message errors and voids included
   * - count_void
     - void event accepted by the packer
   * - count_replacement
     - kept copy walked

Placement
~~~~~~~~~

In the whole design each flattener is placed with the rest of its channel in the channel's half of the die (``syn/floorplan.py``), with no region of its own. A rectangle of its own, centred in the channel and filled to 75%, was tried in run 7 and made the core clock slower on both seeds routed, and it pushed the feed lines' receive logic away from their pins (runs/full).

Limits
~~~~~~

- Payload bytes past 2,048 are not kept, so a message that crosses byte 2,048 is a code 2 error. The MTU gives 1,472.
- At most eight packets are held. Very short packets with a slow extractor can fill the slots before the buffer.
- Messages that average fewer than about 14 bytes (22 with a leaf group of one entry) cost the walker more than their wire time, with the decoder's 5-cycle lookup.
- Leaf entries shorter than 16 bytes give events faster than the link carries them.
- A field list cache miss costs the run about 5 to 11 cycles, so a message that alternates between two leaf groups with short runs pays it on every run.
