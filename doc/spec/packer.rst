Field normalizer and event packer
---------------------------------

Each channel has one ``event_packer`` (``rtl/packer/event_packer.sv``) in the core domain. It takes the flattener's raw event beats, converts every field as its field entry says, fills in the null flags, assembles the 48-byte event and writes it into the egress burst buffer as six 72-bit words, with the event's CRC in the tag bits. Both interfaces are given in the Raw event beats and Burst buffer word sections of the formats.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clock``, ``reset``
     - in
     - core clock and the core domain reset
   * - ``config_reset``
     - in
     - core-side copy of the board reset and loss of lock, for the subscription filter's applied state (``core_config_reset`` of the reset controller)
   * - ``in_valid``, ``in_ready``
     - in, out
     - raw event beat handshake
   * - ``in_last``, ``in_header``, ``in_field_valid``, ``in_field_index``, ``in_field_raw``, ``in_field_absent``, ``in_field_spec``, ``in_control``
     - in
     - raw event beat as in the Raw event beats table, field slot 0 in the low bits
   * - ``out_valid``, ``out_ready``, ``out_word[71:0]``
     - out, in, out
     - burst buffer words, transfer on valid and ready
   * - ``control_clock``, ``control_reset``
     - in
     - control clock, and the reset of the register slave and the counters (the top level connects ``ctrl_config_reset``)
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``, ``reg_ack``, ``reg_error``, ``reg_read_data[31:0]``
     - in, out
     - register bus slave, ``reg_ack`` one control cycle after ``reg_request``, two for a read of 0x010. ``reg_error`` is set with ``reg_ack`` for a refused write.
   * - ``CHANNEL``
     - parameter
     - channel number, written into the subscription swap event
   * - ``CAPACITY``
     - parameter
     - IDs in each subscription bank, a power of two, 8 in the design (Capacity)

Pipeline
~~~~~~~~

A beat carries up to two fields, and the packer converts them side by side in two field slots. The four stages advance together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - value order, null test, sign or zero extension to 64 bits, the factor and shift of 10^e from a table
   * - 2
     - four partial products per slot on MULT18X18D, and the factor's part above bit 17 as shifted copies of the value
   * - 3
     - the three terms summed through a carry-save layer and one carry chain, a null field set to zero
   * - 4
     - shift left by 0, 6 or 8 bits, the value repeated across eight bytes at its output width, byte enables, and the fields and null flags written into the assembly register
   * - hand-over
     - the finished event moved to the pending register, with the null flags in word 2
   * - output
     - six burst buffer words, one a cycle, and the CRC beside them

Every beat writes its fields into the assembly register in stage 4 under byte enables, so the register holds the event up to its latest beat. A finished event is handed to the pending register in the next cycle in which the stages advance, and in that cycle the next beat is written and every byte that it does not write is cleared. The output sends word 0 straight from the pending register while the output register copies the event, and words 1 to 5 from the output register. The pending register is free again once word 0 has been taken.

The CRC takes 8 bytes a cycle. Word 0 comes from the header in the hand-over cycle, and words 1 to 5 from a register that is loaded in the cycle before, word 1 from the event being handed over and words 2 to 5 from the pending register. The CRC is final five cycles after the hand-over, in time for word 4, the first word that carries it. A hand-over waits until the CRC of the event before is final. If the output is still sending that event when the next one is handed over, it takes the CRC from a held copy.

With the burst buffer ready, the burst buffer takes the first word of an event 6 core cycles after the event's last beat is accepted, and the last word 11 cycles after (147 ns). We measured this in a short simulation outside the unit tests. The latency budget gives the packer 0.15 us.

Rate
~~~~

The output takes six cycles for an event, and it starts the next event in the cycle after the last word of the previous one if the next event is waiting in the pending register. A finished event can be handed over once the pending register is free, which is in the cycle after word 0 of the previous event has been taken, and the previous event's CRC is final, which is six cycles after that event's hand-over. With the burst buffer ready the output therefore starts an event every six cycles for as long as events arrive at that rate.

- The packer takes an event every 6 cycles whatever its number of beats (1 to 6). At 75 MHz this is the 12.5 M events/s that the Event rate budget asks of the packer. Every field may be scaled at no cost in rate.
- An event of twelve fields is six beats, so the input side needs six cycles for the largest event and never sets the rate.
- In a simulation outside the unit tests, 100 events of twelve fields sent back to back left in 611 cycles, which is 6 cycles an event and the 11-cycle latency. The unit test for the rate sends 200 events of twelve fields and 200 of one field.

Normalization
~~~~~~~~~~~~~

The packer applies the steps of the Event section in their order. The field entry comes with the field in ``in_field_spec``.

- Value order. A big-endian source is reversed within its source width, so its last byte becomes byte 0 of the value. Bytes of ``in_field_raw`` past the source width are not used at any step.
- Null test. The value-ordered bytes are compared at the source width with the pattern of the null kind: all ones, a top byte of 0x80 over zero bytes (most negative), or a top byte of 0x7F over 0xFF bytes (most positive). The signed bit plays no part. An absent field (``in_field_absent``) is null as well.
- Extension. A signed field whose top source bit is set is filled with ones up to bit 63. Every other value is filled with zeros.
- Scaling. The 64-bit value is multiplied by 10^e and the low 64 bits are kept. The field entry allows e from 0 to 9, and the packer takes 10 to 15 as 9.
- Truncation and placement. The product is cut to the output width and written little-endian at the field's place. A place that is not a multiple of the output width is rounded down to one, so a field always lies inside the 32-byte area. A null field is written as zero bytes, and bit i of the null flags is set for field index i. A field index above 11 sets no flag.

Fields are merged in the order they arrive, and a field overwrites whatever an earlier beat put in its bytes. Where the two fields of one beat overlap, slot 1 wins. Bytes that no field covers are zero. The null flags replace bits 19:8 of word 2 of the header.

An event whose type is not 0x01 is a control event. It keeps the whole header of its last beat, takes words 4 and 5 from that beat's ``in_control`` and has zero in words 6 to 11. Field slots of a control event are ignored. The header of every event is taken from its last beat, because the flattener holds it constant over the event.

Multipliers
~~~~~~~~~~~

10^e is taken as a factor times 2^s, and the factor 2^s is a shift in stage 4.

.. list-table::
   :header-rows: 1

   * - e
     - factor
     - s
     - factor above bit 17
   * - 0 to 5
     - 10^e
     - 0
     - 0
   * - 6
     - 15,625
     - 6
     - 0
   * - 7
     - 156,250
     - 6
     - 0
   * - 8
     - 390,625
     - 8
     - 1
   * - 9
     - 3,906,250
     - 8
     - 14

The low 18 bits of the factor go to one port of four MULT18X18D per slot, unsigned, and the value is cut into chunks of 18, 18, 18 and 10 bits for the other port. The factor's part above bit 17 gives the term 0, the value, or 16 x value - 2 x value, which is formed in logic and added at bit 18. Only the low 64 bits are kept, so the products of chunks 2 and 3 keep 28 and 10 bits. With three shift amounts the shift is a three-way choice for each bit, where a shift by e would be a ten-way one.

Two slots convert the two fields of a beat in one cycle, so the packer has 8 multipliers, as the requirements estimated.

Back-pressure
~~~~~~~~~~~~~

- While ``out_ready`` is low the offered word is held.
- The pipeline stalls only when a finished event in the assembly register cannot be handed over, because the pending register is full, the previous event's CRC is not yet final or, with the subscription filter on, its search is not done. ``in_ready`` is then low. Beats keep moving into the assembly register until a finished event waits there.
- The stage enable drives about 1,500 flip-flops, so it is a register of its own, loaded a cycle ahead from the next values of the stage 4 valid and last bits, of the pending register, of the CRC's word count and of the search's probe count.
- ``in_ready`` is a register, never a function of ``in_valid`` or ``out_ready``.
- With the burst buffer full, the packer holds one event in the output, one in the pending register, one in the assembly register and the beats in stages 1 to 3.

Resets
~~~~~~

- While ``reset`` is asserted, ``in_ready`` and ``out_valid`` are low, so no beat is accepted and no word is offered. ``in_ready`` is a register of its own with the stage enable's next value, so it is still low in the first cycle after the reset, and a beat offered in the second cycle is accepted. The register drives only the flattener's stall, so the placer can put it beside the flattener.
- The reset empties every stage, the assembly register, the pending register and the output. An event that was part way through the packer is lost, also one whose words were part way into the burst buffer, and the burst buffer drops such a partial event (see the egress link's Burst buffer section). The flattener is reset by the same core reset, so the first beat after the reset starts an event.
- The data registers of the pipeline have no reset, because the valid bit of their stage already marks them empty.
- The counters and the register slave are in the control domain, and the top level resets them only with the board reset and loss of lock. A core reset stops increments while it is asserted but never clears a counter.

Subscription filter
~~~~~~~~~~~~~~~~~~~

Each packer has a subscription filter. The host loads a set of instrument IDs for the channel and turns the filter on. With the filter on, a data event is sent only if its instrument ID is in the channel's active set, and with it off, which is the state after the board reset, the packer's output is that of the first release word for word.

Function
^^^^^^^^

- The instrument ID is field 0 of the event's field list when its field entry has bit 31 set. Its key is the field's value as the packer normalizes it, truncated to its output width of 1, 2 or 4 bytes and zero-extended to 32 bits. Field 0 is in slot 0 of an event's first beat, so the key is known as soon as that beat has passed stage 4.
- A data event passes when its key equals an ID of the active set. The match is exact, so an unsubscribed instrument never passes and a subscribed one is never dropped.
- A data event that has no marked field passes.
- A data event is dropped when its marked field 0 is null or absent, or has an output width of 8 bytes, because it names no instrument. It is also dropped when any field other than field 0 is marked, because its descriptor breaks the rule above.
- Control events always pass (end of packet, void, gap, sequence reset, schema swap, message error, line down, line up and the subscription swap below).
- A dropped event is counted at 0x014 and takes no place in the burst buffer.
- While the filter is on, every data event that is sent carries its ordinal in the packet in word 2 bits 31:20 and has word 3 bit 31 set, which tells a consumer that the ordinal is there. The packer counts the data events of a packet, before the filter, from 0 after each end of packet, and takes the count up again from a void's ordinal, because the kept copy's events from that ordinal on follow the void. A void's word 4 and the end of packet's word 5 are left as the flattener made them, so they also count every data event of the packet.
- A consumer that receives a void drops every data event of the packet received before the void whose ordinal is at or above the void's, and keeps the events that follow the void.
- The ordinal is 12 bits and wraps in a packet of more than 4,095 data events. Such a packet needs leaf groups with a block length of zero, which the formats allow, and in it the void and first-event rules are not exact.

First event of a packet
^^^^^^^^^^^^^^^^^^^^^^^

With the filter on, the packer owns header bit 10 (first event of the packet). It clears the flattener's flag and sets it on the first event of the packet that it sends, which is the end-of-packet event when no data event of the packet passes. When a void arrives whose ordinal is at or below the ordinal of the flagged event, the flag is owed again and goes on the next data event of the packet that passes, or on the end of packet. A void above the flagged ordinal, or one in a packet with no flagged event yet, changes nothing. Only data events and the end of packet take the flag. A packet here is every event from the first one after an end of packet up to and including the next end of packet.

Set and search
^^^^^^^^^^^^^^

Each packer holds two banks of IDs in LUT RAM, one active and one shadow, each with a count. The host writes a bank's IDs in ascending unsigned 32-bit order with its count, and entries at or past the count are never compared, so a short set over a long one leaves no stale tail, and an empty set passes no data event that has a marked field. Equal IDs next to each other are allowed and do no harm. The filter does not check the order, and a member of a set written out of order may be missed.

A search finds how many IDs of the active bank lie below the key, one bit of that number per probe from the top, and then compares the key with the ID in the slot that number points to. For a capacity of 2^k the number p starts at 0, and the first k probes use the strides 2^(k-1) down to 1. A probe with stride s reads slot p + s - 1 and adds s to p when that slot is below the bank's count and its ID is below the key in unsigned order. The last probe reads slot p, and the key is found when that slot is below the count and its ID equals the key. A slot at or past the count is never taken as below the key nor as equal to it. Every search takes k + 1 probes, which is ceil(log2(n + 1)) for n = 2^k slots and 4 for the capacity of 8, and the decision is known in the cycle after the last probe. For a full set of 8 a key above every ID reads slots 3, 5, 6 and 7, and a key below every ID reads slots 3, 1, 0 and 0. Because p has no bits below s, slot p + s - 1 is p with the bits below s set, so both possible next probe slots are formed without an adder while a slot is read, and the compare only chooses between them. The probe loop then holds its clock with the margin that the out-of-context rule asks for.

Capacity
^^^^^^^^

The budget is a tenth of the first release's packer in synthesis of dc212ad, counted in LUT4 sites with two per CCU2C and six per TRELLIS_DPR16X4: 3,417 + 8 x 6 = 3,465 sites, so 346 sites. Flip-flops stay within 282 (a tenth of 2,822), and a tenth of no block RAM and of eight multipliers is none, so the set is held in LUT RAM.

.. list-table:: Filter estimate in LUT4 sites
   :header-rows: 1

   * - Part
     - 2 x 16 IDs
     - 2 x 32 IDs
   * - search datapath (ID RAM, bank and slot choice, compare, probe loop, key from slot 0)
     - 254
     - 430
   * - ordinal counter, label, flag rule and field checks
     - 50
     - 50
   * - swap event, change handshake and register slave
     - 40
     - 42
   * - sum
     - 344
     - 522

The search datapath figures come from synthesis of a sketch of the search alone with the project's settings, and the rest were estimates. The packer's synthesis with the whole filter (Measured figures) put two banks of 16 at 469 sites over the first release and two banks of 32 at 637, so 16 does not fit. The estimate left out the counter bank's seventh counter (about 50 sites) and the packer's own changes for the key, the labels, the swap event and the read data (45 to 115 sites, as abc9 maps the packer's datapath). Folding the bank choice into the compare's carry chain saves about 38 sites at 16, which is not enough.

The capacity is therefore 8, with both banks in one RAM depth and the bank as address bit 3. The packer grows by 340 sites and 191 flip-flops out of context and by 317 and 327 sites in the two packers of the whole design, with no block RAM or multiplier added. The margin is inside the spread that equivalent codings of the same logic give, so the whole design's figure is the one that decides. The capacity is below the 32 that the plan aims at.

Updates
^^^^^^^

The wanted enable and the wanted bank are held in the control domain, and the applied enable and the applied bank in the core domain. A change is requested by a write to 0x020 that sets bit 1 (swap the banks) or changes bit 0 (enable). The control side then flips a request toggle, whose value crosses to the core through a two-flop synchronizer while the wanted values stay fixed. The core applies the change between packets and then copies the synchronized request into its answer, and the change counts as pending from the control cycle after the request until the answer has come back through its synchronizer and equals the request.

- Between packets means that the last beat of an end of packet has been accepted and no beat of a data, void or message error event has been accepted since. Gap, sequence reset, schema swap and line events are between packets.
- When a change waits and the stream is between packets, the packer holds ``in_ready`` low for one cycle in which its stages advance, and in that cycle it puts a subscription swap event (type 0x0A) into stage 1. So the change is made after the first end of packet that follows the request, or at once on an idle channel, also while the burst buffer holds the packer back. One change is in flight at a time. A flag set with the injection and cleared at the event's hand-over or by the core reset keeps a second event from being made for the same change.
- The applied enable, the applied bank, the answer and the change count are loaded together in the cycle in which the swap event is handed over, from one apply strobe. The strobe is a flop with no reset, set a cycle ahead like the stage enable, so a core reset asserted at the hand-over cannot load some of them and not others. Every event after the swap event in the stream is filtered by the new set and every event before it by the old one, so one packet is always filtered by one set.
- The event is sent when the filter is on before or after the change, and only such changes add to the change count, so a step of more than one in the count shows a swap event lost to a reset. A swap with the filter off and staying off is applied without an event, so the output with the filter off stays that of the first release. Such a change is applied as soon as the core sees the request, not at a boundary, because nothing in the output depends on it.
- A change requested during a re-send after a failover waits for the end of packet that closes the packet, which comes after every re-sent event, because the flattener sends no end of packet between a forwarded copy and its kept copy.

A write to the shadow bank (IDs or count) and a write to 0x020 are refused while a change is pending and while the core domain is in reset. A refused write changes nothing, and its access returns the error flag, so the management reply carries status 4. A shadow ID written at or past the capacity is refused, and so is a count above it.

Crossings
^^^^^^^^^

The shadow bank is written in the control domain straight into the LUT RAM, whose write port is on the control clock. The core reads only the active bank, and a bank becomes active only through the change handshake, whose request leaves the control domain at least two control cycles after the last accepted write to that bank and after the write to the count. The ID RAM, the counts, the wanted values and the request toggle are in one module, ``subscription_store``, which also brings the request toggle into the core domain and the answer into the control domain through its synchronizers. The crossing check sanctions a read of the store's RAM or registers from another domain only when the store brings its own request toggle into that domain, and never a read of the toggle itself. Such a path is bounded at two periods of the reading clock, with the LUT RAM's write allowance on a RAM read. The applied bank, the applied enable and the change count go back to the control domain for 0x024 through a ``config_crossing``, as the decoder's swap count does.

Subscription swap event
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 7:0
     - 0x0A
   * - 0
     - 8
     - channel
   * - 4
     - 7:0
     - change count, modulo 256, counting every change that sent an event
   * - 4
     - 8
     - active bank after the change
   * - 4
     - 9
     - filter on after the change

Every other bit of the event is zero.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

The key is taken from stage 4 as the event's first beat passes it, and the search starts in the next cycle. A finished event waits in the assembly register until its search is done. With 4 probes the search ends 5 cycles after the first beat left stage 4, so an event of one beat is handed over up to 4 cycles later than without the filter (53 ns), and an event of five or six beats is not delayed. A dropped event leaves the assembly register as at a hand-over, under the same conditions, without entering the pending register. It therefore also waits while the pending register is full or the CRC is busy.

The hand-overs therefore stay at least 6 cycles apart and never further apart than without the filter plus 4 cycles for an event of one beat, which still leaves the packer taking an event every 6 cycles, and the densest traffic (one event every 9.6 core cycles) keeps its room. The 53 ns adds to the packer's 0.15 us in the latency budget, and the worst entry measured outside a hold in the release runs of dc212ad (1,205.6 ns) stays below 2 us with it.

Resets
^^^^^^

- The wanted enable and bank, the request toggle and the shadow counts are cleared by ``ctrl_config_reset`` (board reset and loss of lock), and the applied enable and bank, the answer, the in-flight flag and the change count by a core-side copy of the same reset. No core or control domain reset alone changes the active set or drops a pending change. The IDs have no reset.
- Core reset alone during an update. A swap event that has not been handed over is lost with the pipeline, the in-flight flag clears, and the change is made again with a new event after the reset, at once, because the flattener starts from idle. A change whose event was handed over stands, and its event may be lost with the rest of the pipeline, which the change count shows. The core domain counts as in reset until two control cycles after its reset ends, so a shadow write or a write to 0x020 in the first control cycle after the reset is refused with the error flag, and a read is served normally.
- Control reset alone. The packer's register slave and its counters are reset by ``ctrl_config_reset``, so a software reset of the control domain alone does not reach them, and the wanted values, the request toggle, the shadow bank and a pending change are kept. The first access after the reset comes after the bus master's hold-off of 256 control cycles and is served normally.

Registers
~~~~~~~~~

Offsets are within the packer's window (0x004000 + 0x800 x channel). Counters are 32 bits, count up, wrap, and are cleared only by the board reset and loss of lock. An event is counted when the burst buffer takes its last word, and a dropped event when it leaves the assembly register. Writes to the counters, to 0x024 and to unused offsets are ignored and acknowledged with no error, and unused offsets read zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Access
     - Register
   * - 0x000
     - read
     - events written, data and control
   * - 0x004
     - read
     - data events written
   * - 0x008
     - read
     - control events written
   * - 0x00C
     - read
     - core cycles in which a word was offered and the burst buffer did not take it
   * - 0x010
     - read
     - null fields of data events, absent fields included, counted as their beat enters the assembly
   * - 0x014
     - read
     - data events dropped by the subscription filter
   * - 0x020
     - read, write
     - filter control. Bit 0 wanted filter enable. A write with bit 1 set requests a swap of the active and shadow banks, and a write that changes bit 0 requests the new enable. Both go through one change. Bit 1 reads as zero. Refused while a change is pending or the core domain is in reset.
   * - 0x024
     - read
     - filter status. Bit 0 active bank, bit 1 change pending, bit 2 filter on as applied by the core, bit 3 core domain in reset, bits 15:8 change count, bits 23:16 capacity. Bits 0, 2 and 15:8 follow the core through a configuration crossing a few control cycles late.
   * - 0x028
     - read, write
     - shadow bank count, 0 to the capacity, in bits 5:0. Refused above the capacity, while a change is pending and while the core domain is in reset. A read gives the count of the bank that is not active, which during a pending swap is still the bank that the swap makes active.
   * - 0x100 + 4i
     - write
     - shadow bank ID i (i from 0 to the capacity less one), read as zero. Refused while a change is pending and while the core domain is in reset. Offsets from 0x100 + 4 x capacity to 0x1FC are refused as IDs past the capacity.

0x010 is the sum of two counters, one per field slot. The counter bank gives them in successive control cycles, and the read is acknowledged two cycles after its request. At most one word of the bank changes at each edge, so the two values are a pair that the bank held in the same cycle.

The counter bank has seven counters with pair reads, so two visits of one counter are at most 7 x 3 = 21 control cycles apart, and a tally grows by at most 22 x 2.5005 + 2 = 57.0 counts between visits, within the 62 that its 6-bit tallies allow (Crossings, Service rate).

The IDs are write-only, because the LUT RAM's one read port serves the core's search. The host keeps its own copy of the set and reads 0x024 and 0x028 to see where a load stands.

Loading a set
^^^^^^^^^^^^^

1. Read 0x024 and wait until bit 1 (change pending) and bit 3 (core in reset) are clear.
2. Write the IDs in ascending order to 0x100 onwards and the count to 0x028, in one request or several.
3. Write 0x020 with bit 1 set and bit 0 the wanted enable.
4. Read 0x024 until bit 1 is clear and bits 15:8 have moved on by one. The subscription swap event in the event stream marks the first packet filtered by the new set.

A reply with status 4 means that a write of the request was refused, and the words after it were not written. The host waits as in step 1 and writes the request again.

Measured figures
~~~~~~~~~~~~~~~~

The packer's out-of-context run record gives its LUTs, flip-flops, multipliers and block RAMs and the clock it reached on each seed that was run.
