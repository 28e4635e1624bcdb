MAC, feed line and management port
-----------------------------------

Each feed line is one ``feed_line`` module: an RGMII receiver, a receive MAC, the multicast UDP filter and the feed FIFO into the core domain, with a register slave in the control domain. The management port is one ``mgmt_port`` module with the same receiver and MAC, a frame FIFO into the control domain and a transmit path. Only gigabit operation is supported (one byte per receive clock).

RGMII receiver
~~~~~~~~~~~~~~

``rgmii_rx`` puts RXD[3:0] and RX_CTL through a DELAYG each (``DEL_MODE`` and ``DEL_VALUE`` from the parameters ``DELAY_MODE`` and ``DELAY_VALUE``, default ``"USER_DEFINED"`` and 0) into an IDDRX1F clocked by the PHY's RXC. Q0 is the value sampled at a rising edge of RXC and Q1 the value sampled at the following falling edge, presented together at the next rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_clock``
     - in
     - RXC as brought in by the top level on a PCLK pin
   * - ``rx_reset``
     - in
     - receive domain reset, also the IDDRX1F RST
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - pins
   * - ``rx_data[7:0]``
     - out
     - byte, bits 3:0 from the rising edge and 7:4 from the falling edge
   * - ``rx_valid``
     - out
     - RX_DV, the rising-edge value of RX_CTL
   * - ``rx_error``
     - out
     - RX_ER, the XOR of the two values of RX_CTL

The outputs are registered in the fabric, so a nibble pair at the pins reaches ``rx_data`` two rising edges after its falling edge.

Receive MAC
~~~~~~~~~~~

``mac_rx`` takes one byte per cycle from ``rgmii_rx`` and sends the frame on, from the first byte of the destination address to the last byte before the FCS.

- A frame starts when ``rx_valid`` rises. Any number of 0x55 bytes, including none, may come before the SFD (0xD5). A first byte other than 0x55 or 0xD5 drops the frame, which is counted as a receive error.
- The frame ends when ``rx_valid`` falls. Its length counts the bytes from the destination address to the end of the FCS.
- The FCS is checked by running CRC-32 over every byte after the SFD, the FCS included, and comparing the register with the residue 0xDEBB20E3.
- Output is delayed by five bytes, so the FCS is held back and the last byte before it is marked with ``out_end``.
- A frame that reaches 1,523 bytes is ended at once. Its 1,518th byte is sent with ``out_end`` and without ``out_good``, and the rest of it is ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clock``, ``reset``
     - in
     - receive clock and reset
   * - ``rx_data[7:0]``, ``rx_valid``, ``rx_error``
     - in
     - from ``rgmii_rx``
   * - ``out_valid``, ``out_data[7:0]``
     - out
     - frame byte, at most one per cycle
   * - ``out_start``
     - out
     - first byte (destination address byte 0)
   * - ``out_end``
     - out
     - last byte before the FCS, verdict valid
   * - ``out_good``
     - out
     - with ``out_end``: FCS correct, no receive error, length 64 to 1522
   * - ``out_receive_error``
     - out
     - with ``out_end``: RX_ER was seen with RX_DV during the frame
   * - ``count_good``, ``count_fcs_error``, ``count_receive_error``, ``count_runt``, ``count_oversize``
     - out
     - one-cycle pulses, one per frame

Each frame is counted once, by the first cause that applies in this order: receive error (RX_ER with RX_DV, or a bad preamble), runt (below 64 bytes), oversize (above 1522 bytes), FCS error. A frame with none of them is counted as good. A frame that ends before its fifth byte after the SFD produces no output and is counted as a runt. Bursts of RX_DV that end before an SFD are ignored.

After ``reset`` the MAC takes a frame whose preamble starts in the first cycle. If the reset ends in the middle of a frame, the tail is dropped without being counted, because the MAC counts a bad preamble only after it has seen RX_DV low once the capture pipeline has settled (three cycles).

Multicast UDP filter
~~~~~~~~~~~~~~~~~~~~

``udp_filter`` registers the output of ``mac_rx`` once, parses it and writes accepted payloads into the feed FIFO as the Feed FIFO word table describes, with the verdict word read as bits. Byte offsets below count from the destination address. A frame is accepted when all of these hold:

- EtherType (bytes 12 to 13) is 0x0800. A VLAN tag (0x8100) is rejected like any other EtherType.
- Byte 14 is 0x45 (IPv4, IHL 5).
- The ones' complement sum of the ten header words (bytes 14 to 33) is 0xFFFF.
- The MF flag is clear and the fragment offset is zero (bytes 20 to 21 under mask 0x3FFF are zero).
- The protocol (byte 23) is 17.
- The UDP length (bytes 38 to 39) is at least 8 and equals the IP total length (bytes 16 to 17) minus 20.
- The destination MAC is 01:00:5E followed by the low 23 bits of the destination IP (bytes 30 to 33).
- The destination IP and the UDP destination port (bytes 36 to 37) equal the group address and port of an enabled entry. The lowest matching entry is reported.

The UDP checksum is not checked. A frame that fails one of the first six rules is rejected by header, a frame that passes them but fails one of the last two is rejected by address, and a frame that ends before byte 41 is rejected by header. The decision is made when byte 41 arrives.

An accepted frame is written cut-through:

- The start word carries the UDP payload length (UDP length minus 8) and the entry index.
- Payload bytes are packed four to a word, first byte in bits 7:0, and unused bytes of the last data word are zero. A full word is held until the next payload byte arrives, so that it can still become the last data word if the frame ends. A zero-length payload has no data words, and its packet is a start word and a verdict word.
- Bytes after the UDP payload (Ethernet padding) are ignored.
- The verdict word is written after the frame ends.

.. list-table::
   :header-rows: 1

   * - Verdict bit
     - Set when
   * - 0
     - the frame is good: FCS correct, length 64 to 1522, and bits 1 to 3 clear
   * - 1
     - RX_ER was seen during the frame
   * - 2
     - the frame ended before the UDP payload was complete
   * - 3
     - the FIFO had no room and the payload was cut short

A good frame therefore has the verdict 1 (bits 33:0), and every other value means the packet must not be trusted.

FIFO room is a register that shows whether ``write_level`` was at most depth minus 5 words in the previous cycle. A word may pass two registers before the FIFO counts it, so the filter keeps two places beyond the three that a packet in progress may still need (its current word, its last data word and its verdict). A data word is judged in the cycle it is released, and one that finds no room is written as the last data word instead, the byte that released it and the rest of the payload are dropped, and bit 3 is set. The start word is judged one cycle before the decision, which is safe because nothing else is written to the FIFO between packets, so the level can only fall. A frame that finds no room at its start word, or a closed port, is dropped. If the port is seen closed during a packet (the core side is in reset), the packet is abandoned without a verdict and the filter waits for the next frame. Each of these cases pulses the FIFO overflow counter once per frame.

Every frame that ``mac_rx`` delivers is counted once as accepted, rejected by address, rejected by header, or FIFO overflow (start word not written). An accepted frame that is later cut short by the FIFO is also counted as a FIFO overflow.

The filter entries reach the receive domain through ``config_crossing`` with ``LOAD_STAGE`` set. The filter's idle flag is high while it is between frames and no byte is in its input stage, and a copy may be made one cycle after that, which can fall on the first two bytes of a frame. The entries are first read at byte 31, so every frame is judged against one copy. After a receive domain reset no frame is accepted until the entries have been loaded again, which is shown by bit 0 of the status register.

Feed FIFO
~~~~~~~~~

The feed FIFO is an ``async_fifo`` of 36 bits and 512 words, which is one DP16KD. A 1,500-byte IP datagram carries 1,472 payload bytes, which is 368 data words plus a start and a verdict word, so the FIFO holds a whole maximum frame and the reader may stall for one frame time (12.3 us) without loss. The densest word rate is reached with maximum frames, 370 words in 1,538 byte times, or 30.1 M words/s. The core reads up to 75 M words/s, so the FIFO only fills while the reader is stalled.

A byte at the pins reaches the FIFO write port about ten receive cycles later (two in the capture, five held back for the FCS, one in the filter's input stage and two on the write port), and the read side shows the word three or four core cycles after it is written. The last data word of a packet and its verdict take one receive cycle more, because the final byte is packed into its lane before the word is copied out. That is the only cycle that the timing work added to the data path. The header checks run in registered steps beside it and finish by the decision at byte 41, so they add none. From the pins to a word readable in the core domain the path is therefore at most 11 receive cycles and 4 core cycles (0.14 us). The latency budget estimates 0.10 us for this stage, and the difference comes out of the 1.02 us that the budget leaves free.

Feed line
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_clock``, ``rx_reset``
     - in
     - receive clock (RXC) and the receive domain reset
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - RGMII receive pins
   * - ``core_clock``, ``core_reset``
     - in
     - core clock and reset, read side of the feed FIFO
   * - ``feed_valid``, ``feed_ready``, ``feed_data[35:0]``
     - out, in, out
     - feed FIFO read port, first-word-fall-through
   * - ``control_clock``, ``control_reset``
     - in
     - control clock and the control domain reset (bus logic)
   * - ``config_reset``
     - in
     - board reset and loss of lock only, clears the registers and counters
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``
     - in
     - register bus slave
   * - ``reg_ack``, ``reg_read_data[31:0]``
     - out
     - register bus slave, ``reg_ack`` one cycle after ``reg_request``

Line registers
~~~~~~~~~~~~~~

Offsets are within the line's window (0x001000 + 0x100 x line). Group addresses are written with the first octet in bits 31:24 (239.1.2.3 is 0xEF010203).

.. list-table::
   :header-rows: 1

   * - Offset
     - Access
     - Register
   * - 0x00, 0x08, 0x10, 0x18
     - read, write
     - group address of entry 0 to 3
   * - 0x04, 0x0C, 0x14, 0x1C
     - read, write
     - UDP destination port of entry 0 to 3, bits 15:0
   * - 0x20
     - read, write
     - entry enables, bit i for entry i
   * - 0x24
     - read
     - bit 0: the receive domain holds a loaded copy of the entries
   * - 0x40
     - read
     - frames good
   * - 0x44
     - read
     - FCS errors
   * - 0x48
     - read
     - receive errors
   * - 0x4C
     - read
     - runts
   * - 0x50
     - read
     - oversize frames
   * - 0x54
     - read
     - frames accepted
   * - 0x58
     - read
     - frames rejected by address
   * - 0x5C
     - read
     - frames rejected by header
   * - 0x60
     - read
     - FIFO overflows

Registers and counters are cleared only by ``config_reset``, so they survive receive, core and control domain resets. Writes to read-only or unused offsets are ignored, and reads of unused offsets return zero. An entry should be changed with its enable bit clear, because its address and port are loaded as one value but written by two accesses.

Transmit MAC
~~~~~~~~~~~~

``mac_tx`` sends frames taken as 32-bit words from a frame FIFO, and ``rgmii_tx`` drives the pins through ODDRX1F cells. TXD and TX_CTL are clocked by the transmit clock, with the low nibble and TX_EN in the first half of the cycle and the high nibble and TX_EN xor TX_ER in the second. TXC comes from an ODDRX1F clocked by the 90 degree copy with D0 high and D1 low, so it rises a quarter period after the data changes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``frame_valid``, ``frame_data[31:0]``, ``frame_last``, ``frame_bytes[1:0]``
     - in
     - frame word, first byte in bits 7:0, ``frame_bytes`` (valid bytes minus one) with the last word
   * - ``frame_abort``
     - in
     - with a word: the frame was cut upstream, and the word ends it whether ``frame_last`` is set or not
   * - ``frame_ready``
     - out
     - the MAC's word buffer is empty and takes the word offered
   * - ``tx_data[7:0]``, ``tx_enable``, ``tx_error``
     - out
     - to ``rgmii_tx``
   * - ``count_sent``
     - out
     - one-cycle pulse per frame sent complete

- A frame starts when ``frame_valid`` is high in the idle state. The MAC sends seven 0x55 bytes and the SFD, the frame bytes, zero bytes up to 60 bytes, and the FCS (the complement of the CRC-32 register, low byte first).
- At least 12 idle cycles separate two frames.
- The words of a frame must follow each other without a gap. A missing word, or a word marked abort, ends the frame with one cycle of TX_ER, and the rest of the frame is taken and dropped.
- The MAC holds two words, the one being sent, which shifts out a byte per cycle, and a buffer. ``frame_ready`` is the buffer's empty flag, so a word offered is taken at the next edge while the word before it is still being sent, and the buffer refills in the three cycles that remain of a full word.

Management port
~~~~~~~~~~~~~~~

``mgmt_port`` receives whole frames into the control domain and sends whole frames from it. Frames are carried as 32-bit words from the destination address to the end of the payload, first byte in bits 7:0, without preamble, SFD or FCS.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_clock``, ``rx_reset``
     - in
     - management receive clock (rx4) and its reset
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - RGMII receive pins
   * - ``tx_clock``, ``tx_clock_90``, ``tx_reset``
     - in
     - transmit clock, its 90 degree copy for TXC, and the transmit domain reset
   * - ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``, ``rgmii_txc``
     - out
     - RGMII transmit pins
   * - ``control_clock``, ``control_reset``, ``config_reset``
     - in
     - as for the feed line
   * - ``receive_valid``, ``receive_data[31:0]``, ``receive_last``, ``receive_bytes[1:0]``, ``receive_error``
     - out
     - received frame words, ``receive_bytes`` (valid bytes minus one) and ``receive_error`` with the last word
   * - ``receive_ready``
     - in
     - the engine takes the word
   * - ``transmit_valid``, ``transmit_data[31:0]``, ``transmit_last``, ``transmit_bytes[1:0]``
     - in
     - frame words to send, ``transmit_bytes`` (valid bytes minus one) with the last word
   * - ``transmit_ready``
     - out
     - the port takes the word
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``, ``reg_ack``, ``reg_read_data[31:0]``
     - in, out
     - register bus slave for window 0x001400

Receive path:

- Only good frames (``out_good`` of ``mac_rx``) are delivered. A frame is written into the receive frame FIFO as it arrives and becomes visible to the engine only when its FCS has been checked, so the engine never sees a bad frame.
- Words are offered to the FIFO from a register, a cycle after their last byte. A word that the FIFO refuses drops the rest of its frame, and a refused last word is dropped by a discard in the next cycle.
- The receive FIFO holds 512 words (2 KB). A good frame that does not fit is dropped and counted.
- ``receive_error`` is set only when the receive domain is reset while the engine is in the middle of reading a frame. The port then ends that frame with one extra word marked last and error, and the engine must discard the frame.

Transmit path:

- A frame becomes eligible for sending when its last word has been written, so a slow writer never starves the MAC in the middle of a frame. The transmit FIFO holds 512 words (2 KB), and a frame may be up to 1,514 bytes.
- The transmit FIFO also carries each word's last flag among its data bits. The MAC takes that copy, which comes straight from the block RAM, and learns of an abort word from ``read_abort``.
- If the control domain is reset while a frame is being sent, the frame is ended on the wire with TX_ER, so the partner drops it. If the transmit domain is reset while the engine is writing a frame, the rest of that frame is taken and dropped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
   * - 0x40, 0x44, 0x48, 0x4C, 0x50
     - frames good, FCS errors, receive errors, runts, oversize frames, as for a feed line
   * - 0x60
     - good frames dropped because the receive FIFO was full
   * - 0x68
     - frames sent

The management port's counters are cleared only by ``config_reset``, and every other offset reads as zero.
