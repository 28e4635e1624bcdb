Formats
-------

Every multi-byte field on the wire, in the descriptor image and in the event is little-endian unless its entry says otherwise. Byte offsets count from the first byte of the structure named.

Wire packet
~~~~~~~~~~~

A packet is the payload of one IPv4 UDP datagram. It starts with a 12-byte packet header and continues with messages back to back until the end of the payload.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 4
     - sequence number
   * - 4
     - 8
     - sending time (ns)

A payload shorter than 12 bytes is a packet error (code 8).

Message
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - message size, bytes, counting this field
   * - 2
     - 2
     - root block length
   * - 4
     - 2
     - template ID
   * - 6
     - 2
     - schema ID
   * - 8
     - 2
     - version
   * - 10
     - root block length
     - root block
   * - 10 + root block length
     - rest
     - repeating groups in descriptor order, then bytes that are skipped

The message header is 10 bytes. The next message starts at the message start plus the message size, whatever the groups used. Bytes between the end of the last group and the end of the message (variable-length data, padding) are skipped.

A repeating group is a group header followed by as many entries as its count. An entry is a block of the group's block length followed by the entry's nested groups, again in descriptor order. Groups nest at most three levels below the root block. A group with no nested group is a leaf group, and each of its entries is an innermost entry that produces one data event. A template with no group at all produces one data event per message, built from the root block alone.

The group header layout is given per group by the descriptor: its length H (3 to 8 bytes), the offset and width (1 or 2 bytes) of the block length, and the offset and width (1 or 2 bytes) of the count. Bytes of the header that hold neither are ignored.

Message checks
~~~~~~~~~~~~~~

Each check below is made by the decoder or the walker. A failed check sends one message error event with the code and is counted. A packet-level error ends the packet, because nothing after it can be found. A message-level error ends the message, and the walker goes on at the next message, which the message size still locates.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - Condition
   * - 1
     - packet
     - message size below 10
   * - 2
     - packet
     - message runs past the end of the packet, or fewer than 2 bytes are left for its size
   * - 3
     - message
     - root block length above the descriptor's bound
   * - 4
     - message
     - group block length above the group's bound
   * - 5
     - message
     - group count above the group's bound
   * - 6
     - message
     - group header or entry runs past the end of the message
   * - 7
     - message
     - descriptor malformed (level above 3, child or sibling index out of range, field list past the bank)
   * - 8
     - packet
     - payload shorter than the packet header

The checks are made in walk order, and a message gives only the first that fails. The message header is checked first (codes 1 and 2), then the root block (3, then 6). At a group header the descriptor check (7) comes first, then the header against the message end (6), the block length (4) and the count (5). Each entry is checked against the message end (6) before the groups nested in it, and a leaf entry before its field list (7). A parent entry that runs past its message therefore gives code 6 even when the descriptor of its nested group is malformed, whereas an entry that ends exactly at the message end lets the walk reach that group, and its malformed descriptor gives code 7.

A template ID with no valid directory entry, or whose descriptor names another schema ID, is an unknown template. Its message is skipped by its size and counted, and no event is sent.

A field whose bytes lie past the end of its block (an older version with a shorter block) is not an error. The field is written as zero and its null flag is set.

Descriptor image
~~~~~~~~~~~~~~~~

Each channel has two descriptor banks of 8 KB. The management port writes the shadow bank, and the decoder reads the active bank. A bank is addressed in 32-bit words (0 to 2047). The decoder reads it as 64-bit pairs, so every structure below starts on an even word.

Words 0 to 255 form the template directory, one word per template ID 0 to 255. A template ID above 255 is unknown.

.. list-table::
   :header-rows: 1

   * - Bits
     - Directory word
   * - 10:0
     - descriptor word address (even)
   * - 30:11
     - zero
   * - 31
     - valid

A descriptor starts with a two-word template header, followed by a two-word entry per group, followed by the field lists.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Template header field
   * - 0
     - 15:0
     - schema ID
   * - 0
     - 19:16
     - group count (0 to 15)
   * - 0
     - 31:20
     - zero
   * - 1
     - 15:0
     - root block length bound
   * - 1
     - 26:16
     - root field list word address (used only when the group count is 0)
   * - 1
     - 30:27
     - root field count (used only when the group count is 0)
   * - 1
     - 31
     - zero

Group entries are listed in walk order (pre-order). Group 0 is the first group at level 1. Entry i sits at descriptor address + 2 + 2i.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Group entry field
   * - 0
     - 1:0
     - level (1 to 3)
   * - 0
     - 2
     - leaf (no nested group)
   * - 0
     - 6:3
     - first child group index (when not a leaf)
   * - 0
     - 10:7
     - next sibling group index
   * - 0
     - 11
     - has a next sibling
   * - 0
     - 14:12
     - header length H (3 to 8, with 8 written as 0)
   * - 0
     - 17:15
     - block length offset in the header
   * - 0
     - 18
     - block length width (0 one byte, 1 two bytes)
   * - 0
     - 21:19
     - count offset in the header
   * - 0
     - 22
     - count width (0 one byte, 1 two bytes)
   * - 0
     - 26:23
     - field count (leaf only, 1 to 12)
   * - 0
     - 31:27
     - zero
   * - 1
     - 10:0
     - field list word address (leaf only, even)
   * - 1
     - 20:11
     - count bound (0 to 1023)
   * - 1
     - 31:21
     - block length bound (0 to 2047)

The siblings of the root's groups are the level-1 groups. After the last entry of a group, the walker continues with the group's next sibling if it has one, and otherwise closes the parent entry.

A field list holds one word per extracted field, in the order of the null flags.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field entry
   * - 1:0
     - source block: 0 root, 1 level-1 entry, 2 level-2 entry, 3 level-3 entry
   * - 12:2
     - byte offset in the source block (0 to 2047)
   * - 15:13
     - source width minus one (1 to 8 bytes)
   * - 17:16
     - output width: 0 one byte, 1 two, 2 four, 3 eight
   * - 18
     - source is big-endian
   * - 19
     - signed (sign-extend to the output width)
   * - 23:20
     - scale exponent e (0 to 9): the value is multiplied by 10^e
   * - 25:24
     - null value: 0 none, 1 all ones, 2 most negative, 3 most positive (of the source width)
   * - 30:26
     - place in the field area, bytes (0 to 31, a multiple of the output width)
   * - 31
     - instrument ID field

A source level must not exceed the leaf's own level. The instrument ID mark is carried to the packer and is not used by the first release.

Event
~~~~~

An event is twelve 32-bit words, word 0 first. Bytes are numbered 0 to 47 with byte 0 in bits 7:0 of word 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - event type
   * - 0
     - 8
     - channel
   * - 0
     - 9
     - line of the copy that the event was taken from (0 A, 1 B)
   * - 0
     - 10
     - first event of the packet (with the subscription filter on, the first event of the packet that is sent)
   * - 0
     - 11
     - active schema bank
   * - 0
     - 15:12
     - leaf group index (data events)
   * - 0
     - 31:16
     - template ID
   * - 1
     - 31:0
     - packet sequence number
   * - 2
     - 7:0
     - message index in the packet
   * - 2
     - 19:8
     - null flags, bit i for field i of the field list
   * - 2
     - 31:20
     - ordinal of the data event in its packet, low 12 bits, while the channel's subscription filter is on, otherwise zero
   * - 3
     - 9:0
     - level-1 entry index
   * - 3
     - 19:10
     - level-2 entry index
   * - 3
     - 29:20
     - level-3 entry index
   * - 3
     - 30
     - zero
   * - 3
     - 31
     - set on a data event sent while the channel's subscription filter is on, which tells that word 2 bits 31:20 hold its ordinal
   * - 4 to 11
     -
     - field area, 32 bytes

In a data event each field is written at its place, at its output width, little-endian. Bytes that no field covers are zero. Normalization of a field is done in this order: the source bytes are put into value order (reversed if big-endian), compared with the null value, extended to 64 bits (signed or unsigned), multiplied by 10^e keeping the low 64 bits, and truncated to the output width. A null field is written as zero with its null flag set.

Control events use the same header. Fields that do not apply are zero. With the subscription filter on, data events of unsubscribed instruments are not sent, the void's ordinal and the end-of-packet count still count every data event of the packet, and each sent data event carries its ordinal with word 3 bit 31 set (packer, Subscription filter).

.. list-table::
   :header-rows: 1

   * - Type
     - Event
     - Header use
     - Field area
   * - 0x01
     - data
     - all
     - extracted fields
   * - 0x02
     - end of packet
     - sequence
     - word 4: bit 0 FCS good, bit 1 kept copy took over, bit 2 no good copy. A kept copy that fails sets bits 1 and 2. Word 5: bits 15:0 data events of the packet before the subscription filter, bits 23:16 message headers reached, one that fails check 1 or 2 included
   * - 0x03
     - void
     - sequence, and the message and entry indexes of the first voided event
     - word 4: bits 15:0 ordinal of the first voided data event in the packet. Every data event of the packet sent before the void from that ordinal on is void, and the events after the void replace them
   * - 0x04
     - gap
     - sequence of the first missing packet
     - word 4 first missing, word 5 last missing (inclusive)
   * - 0x05
     - sequence reset
     - new expected sequence
     - word 4 previous expected sequence, word 5 bit 0 restart accepted on one line only
   * - 0x06
     - schema swap
     - bank bit gives the new active bank
     - word 4 swap count
   * - 0x07
     - message error
     - sequence, template ID, message index
     - word 4: bits 7:0 error code, bits 31:16 byte offset of the message in the packet
   * - 0x08
     - line down
     - line bit
     - word 4: 1 receive clock stopped
   * - 0x09
     - line up
     - line bit
     -
   * - 0x0A
     - subscription swap
     -
     - word 4: bits 7:0 change count, bit 8 active filter bank, bit 9 filter on

Egress link framing
~~~~~~~~~~~~~~~~~~~

Each link sends one 32-bit link word per 120 MHz link cycle. Bits 4k+3 to 4k go out on data pair k (k = 0 to 7), bit 4k first, at 480 Mb/s. Pair 8 is the forwarded clock, a 240 MHz square wave whose edges are aligned with the data bit edges.

An event is sent as a start word followed by its twelve event words. The start word holds the sync byte 0xE7 in bits 31:24, the link sequence in bits 23:16 and the CRC of the event in bits 15:0. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, over event bytes 0 to 47 in order. The link sequence counts events modulo 256 and restarts at 0 after training. The idle word is 0x00000000.

Training is 256 words of 0x11111111, so each pair sends 1000 repeatedly and the receiver can find the bit that starts a word. It is sent after each reset of the link domain and on a register command, and it is never inserted inside an event. A receiver can gain word alignment from any start word by finding 0xE7 and checking the CRC that follows.

Feed FIFO word
~~~~~~~~~~~~~~

The filter writes 36-bit words into the feed FIFO of its line.

.. list-table::
   :header-rows: 1

   * - Bits 35:34
     - Word
     - Bits 33:0
   * - 3
     - start
     - 15:0 UDP payload length in bytes, 17:16 filter entry matched
   * - 0
     - data
     - 31:0 four payload bytes, first byte in 7:0
   * - 1
     - last data
     - 31:0 payload bytes, 33:32 valid bytes minus one
   * - 2
     - verdict
     - bit 0 FCS good, bit 1 receive error (RX_ER or a bad symbol), bit 2 frame shorter than the IP and UDP lengths, bit 3 FIFO overflow truncated the frame

A packet is a start word, its data words with the last one marked, and a verdict word. The start word and the data words are written as soon as they are known, so the core sees the payload before the FCS verdict. A frame whose payload is cut short (receive error, FIFO overflow) still ends with a last data word and a verdict word with bit 0 clear. A frame whose receive clock stops mid-payload ends with no verdict, and the core side recovers it through the line-down path.

Packet stream
~~~~~~~~~~~~~

The arbiter sends the flattener one stream of 72-bit beats on the core clock with a valid and ready handshake. Bits 71:69 give the beat kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Beat
     - Bits 68:0
   * - 0
     - start of packet
     - 31:0 sequence, 47:32 payload length, 48 line, 49 replacement copy (compare and resume), 50 first after a sequence reset
   * - 1
     - data
     - 63:0 eight payload bytes, first byte in 7:0, 66:64 valid bytes minus one (only the last data beat may be short)
   * - 2
     - end of packet
     - bit 0 FCS good, bit 1 a replacement copy follows, bit 2 no good copy (the packet's events are voided, and the number stays expected until a later copy or the gap rules settle it)
   * - 3
     - gap
     - 31:0 first missing, 63:32 last missing
   * - 4
     - sequence reset
     - 31:0 new expected, 63:32 previous expected, 64 accepted on one line only
   * - 5
     - line down
     - bit 0 line, bit 1 receive clock stopped (clear for a reset of the receive domain alone)
   * - 6
     - line up
     - 0 line

The payload bytes of a packet include its packet header, so the first data beat holds the sequence number again.

Raw event beats
~~~~~~~~~~~~~~~

The flattener sends the packer raw event beats on the core clock with a valid and ready handshake. An event is one to six beats. Each beat carries the header (held constant over the event) and up to two fields.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - last
     - 1
     - last beat of the event
   * - header
     - 128
     - event words 0 to 3 as defined above, except the null flags, which the packer fills in
   * - field_valid
     - 2
     - field slot carries a field
   * - field_index
     - 2 x 4
     - position of the field in the field list
   * - field_raw
     - 2 x 64
     - source bytes as they lie in the message, first byte in 7:0, bytes past the source width zero
   * - field_absent
     - 2
     - the field lies past the end of its block
   * - field_spec
     - 2 x 32
     - the field entry from the descriptor
   * - control
     - 64
     - words 4 and 5 of a control event (header type not 0x01, no fields)

Burst buffer word
~~~~~~~~~~~~~~~~~

The packer writes each event into the egress burst buffer as six 72-bit words on the core clock. Bits 63:0 hold event bytes 8i to 8i+7, first byte in 7:0. Bits 71:64 of word 0 are 0x01 (event start), of word 4 the CRC bits 7:0, of word 5 the CRC bits 15:8, and zero otherwise.
