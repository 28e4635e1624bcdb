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
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``, ``reg_ack``, ``reg_read_data[31:0]``
     - in, out
     - register bus slave, ``reg_ack`` one control cycle after ``reg_request``, two for a read of 0x010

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
- The pipeline stalls only when a finished event in the assembly register cannot be handed over, because the pending register is full or the previous event's CRC is not yet final. ``in_ready`` is then low. Beats keep moving into the assembly register until a finished event waits there.
- The stage enable drives about 1,500 flip-flops, so it is a register of its own, loaded a cycle ahead from the next values of the stage 4 valid and last bits, of the pending register and of the CRC's word count.
- ``in_ready`` is a register, never a function of ``in_valid`` or ``out_ready``.
- With the burst buffer full, the packer holds one event in the output, one in the pending register, one in the assembly register and the beats in stages 1 to 3.

Resets
~~~~~~

- While ``reset`` is asserted, ``in_ready`` and ``out_valid`` are low, so no beat is accepted and no word is offered. ``in_ready`` is a register of its own with the stage enable's next value, so it is still low in the first cycle after the reset, and a beat offered in the second cycle is accepted. The register drives only the flattener's stall, so the placer can put it beside the flattener.
- The reset empties every stage, the assembly register, the pending register and the output. An event that was part way through the packer is lost, also one whose words were part way into the burst buffer, and the burst buffer drops such a partial event (see the egress link's Burst buffer section). The flattener is reset by the same core reset, so the first beat after the reset starts an event.
- The data registers of the pipeline have no reset, because the valid bit of their stage already marks them empty.
- The counters and the register slave are in the control domain, and the top level resets them only with the board reset and loss of lock. A core reset stops increments while it is asserted but never clears a counter.

Second release
~~~~~~~~~~~~~~

The subscription filter of the second release keys on the field whose field entry has bit 31 set. The packer already receives that bit with every field and does not use it. The filter may grow the packer by a tenth in LUTs, RAMs and multipliers, measured per unit in synthesis against the figures of the packer's out-of-context run record.

- LUTs. A tenth is about 350 LUTs, for the lookup address, the decision and its hold over the beats of an event.
- Multipliers. A lookup needs none.
- Block RAM. The packer as built has none, because its staging is in flip-flops and its powers of ten are a small table in LUTs. A table of one bit for each of 16,384 instruments is one DP16KD in its 16K x 1 form, with one port on the control clock for table writes and one on the core clock for lookups. It must come from the device's spare blocks, and one block is neither a tenth of none nor within a tenth of the plan's six blocks (0.6). The RAM limit is therefore not met as the design stands, and the review table keeps the arithmetic.
- Pipeline. The instrument field's value is known in stage 4. A table read started there with the block's output register returns two cycles later, before the hand-over if the field is not in the last beat, and a field in the last beat delays the hand-over by one cycle. The decision can be held with the null flags and the event dropped instead of entering the pending register, so the filter needs no new stage.

Registers
~~~~~~~~~

Offsets are within the packer's window (0x004000 + 0x800 x channel). Counters are 32 bits, count up, wrap, and are cleared only by the board reset and loss of lock. An event is counted when the burst buffer takes its last word. Writes are ignored at every offset, and unused offsets read zero.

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

0x010 is the sum of two counters, one per field slot. The counter bank gives them in successive control cycles, and the read is acknowledged two cycles after its request. At most one word of the bank changes at each edge, so the two values are a pair that the bank held in the same cycle.

Measured figures
~~~~~~~~~~~~~~~~

The packer's out-of-context run record gives its LUTs, flip-flops, multipliers and block RAMs and the clock it reached on each seed that was run.
