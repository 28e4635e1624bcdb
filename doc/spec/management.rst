Management engine and global registers
--------------------------------------

The control block (``control_block``) joins four parts in the control domain: the management engine (``mgmt_engine``), the register bus master with its decoder (``register_bus``), the global registers (``global_registers``) and two MDIO masters (``mdio_master``). The engine takes whole frames from ``mgmt_port``, answers ARP and ICMP echo requests, carries out register requests over the bus and hands whole reply frames back to the port. This section records how the block refines the management protocol and the register bus, and it gives the global register map.

Reply queue
~~~~~~~~~~~

Every frame that needs a reply (an ARP request for the card, an echo request or a register request) takes one of eight queue slots when its first word arrives, and gives the slot back when the last word of its reply has been handed to the port. A slot holds the request's write data or echo data in one DP16KD, the data of its reply in another, and the header fields in LUT RAM. Slots are received, executed and sent strictly in order, so replies leave in request order.

- A frame that starts while all eight slots are taken is still checked and counted, but it is dropped and counts as dropped instead of accepted.
- The receiver takes one word per control cycle. It stops for two cycles after the last word of each frame while the frame is checked and queued.
- The executor makes one bus access per two cycles when the slave acknowledges in the cycle after its request, and starts the next request one cycle after the last acknowledge of the previous one.
- A slot's reply goes out as soon as its execution ends. The frame leaves at one word per cycle unless the port holds ``transmit_ready`` low.

Frame checks
~~~~~~~~~~~~

The engine checks each frame in the order below and counts it once, under the first row that applies. Byte offsets count from the first byte of the destination address, and the card addresses are those held in the global registers when the frame's first word arrived.

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Result
   * - 1
     - the port marked the last word with ``receive_error``, or the frame is shorter than 14 bytes
     - receive error
   * - 2
     - EtherType 0x0806, and the frame is at least 42 bytes, hardware type 1, protocol type 0x0800, lengths 6 and 4, operation 1, target IP the card's, destination MAC the card's or broadcast
     - ARP reply queued
   * - 3
     - any other ARP frame, an EtherType other than 0x0800 and 0x0806 (VLAN tags included), or an IPv4 frame whose destination MAC is not the card's
     - ignored
   * - 4
     - frame shorter than 34 bytes, byte 14 not 0x45, header checksum not 0xFFFF, total length below 20 or past the end of the frame, MF set or fragment offset not zero
     - IP header error
   * - 5
     - destination IP not the card's, or protocol neither 1 nor 17
     - ignored
   * - 6
     - protocol 1, ICMP type 8 and code 0, total length 28 to 292
     - echo reply queued
   * - 7
     - any other ICMP message
     - ignored
   * - 8
     - total length below 28, UDP length not equal to total length minus 20, or a UDP checksum that is not zero and does not check
     - UDP header error
   * - 9
     - UDP destination port not 22088
     - ignored
   * - 10
     - UDP payload shorter than the 8-byte request header, or bit 7 of the operation set
     - request error, no reply
   * - 11
     - every other frame
     - register request queued

Requests with bit 7 of the operation set are never answered, because a reply that reached another card would otherwise be answered again and two cards could keep each other busy. IPv4 options and fragments are not supported and count as IP header errors. Ethernet padding after the IP datagram is ignored by every check.

Register requests
~~~~~~~~~~~~~~~~~

The tag is echoed byte for byte. The address and the data words are little-endian like every field of the wire formats, while the Ethernet, IP and UDP headers keep network order. The two low bits of the address are ignored.

A queued request gets its status from the first rule that applies:

.. list-table::
   :header-rows: 1

   * - Status
     - Condition
   * - 1
     - operation neither 1 nor 2
   * - 2
     - word count 0 or above 64
   * - 2
     - UDP payload not exactly 8 bytes (read) or 8 plus 4 times the word count (write)
   * - 3
     - an access timed out on the bus
   * - 4
     - an access was refused, that is, acknowledged with the slave's error flag
   * - 0
     - every access was acknowledged without error

A request with status 1 or 2 makes no access. A timeout or a refusal ends the request at that access, so the writes before it stay done and the later words are not accessed. A reply whose status is not 0 carries no data words, so a read reply carries words only with status 0. The writes that a slave refuses are listed in "Feed-handler card interface", section Refused writes. A write to a read-only register or to an unused offset is not refused.

Each access is decoded on its own, so a request may run from one window into the next. An access to an address outside every window times out, which gives the host a way to see status 3.

Replies
~~~~~~~

Every reply goes to the requester and carry the card addresses that the request was sent to, so a reply to a write that changes the card's MAC or IP address still comes from the old address. Frames are padded with zeros to 60 bytes before the FCS.

.. list-table::
   :header-rows: 1

   * - Field
     - Register reply
     - ARP reply
   * - destination MAC
     - source MAC of the request
     - sender hardware address of the request
   * - source MAC
     - card MAC
     - card MAC
   * - IP header
     - version 4, IHL 5, TOS 0, identification 0, DF set, TTL 64, protocol 17, checksum generated
     -
   * - addresses
     - card IP to the request's source IP, port 22088 to the request's source port
     - operation 2, card MAC and IP as sender, the requester's MAC and IP as target
   * - UDP checksum
     - 0
     -
   * - payload
     - tag, operation with bit 7 set, status, address, read words
     -

A register reply is 50 + 4 x words bytes before padding.

An echo reply has the same IP header as a register reply with protocol 1 and the request's total length. Its ICMP message is the request's with type 0, and its checksum is the request's updated for the changed type. The engine does not check the ICMP checksum, so a request with a bad checksum gets a reply with a bad checksum. The largest echo request answered carries 264 data bytes, because the data past the first eight bytes must fit the 64 words of a slot.

A write to the card MAC or IP address takes effect for every frame whose first word arrives after the write has been acknowledged. Note that the MAC is written in two registers, so a frame can arrive between the two writes and be checked against a mixed address.

Register bus timing
~~~~~~~~~~~~~~~~~~~

The master drives one access at a time. The request strobe passes through the decoder in the cycle in which it is made, and the master holds the address, the write flag and the write data from that cycle until the acknowledge. The decoder registers which slave it selected and takes the acknowledge and read data of that slave only.

- An acknowledge from 1 to 256 cycles after the request completes the access. Without one, the access ends 256 cycles after the request with status 3.
- A slave must never acknowledge later than that, because a late acknowledge could complete a later access to the same slave.
- A slave refuses an access by raising its error flag in the cycle of its acknowledge, and the request then ends with status 4. The decoder takes the flag of the selected slave only, as it does the acknowledge. Every slave sets the flag from a register beside its acknowledge, so the flag adds no logic level to the bus's return path.
- After the control domain reset the master waits 256 cycles before its first access.
- A window whose bit in the ``PRESENT`` parameter is clear gets no request. The decoder acknowledges the access itself in the next cycle, with read data zero, exactly as for an unused offset. The integrator clears the bit for a unit without registers.

The slave list is fixed in ``control_pkg``. Each slave gets its own request strobe and its offset (the address masked to the window size), and shares ``slave_write`` and ``slave_write_data``. The top level ties the error flag low for the feed lines, the management port, the arbiters and the flattener windows, whose slaves have no error flag.

.. list-table::
   :header-rows: 1

   * - Index
     - Slave
     - Window
   * - 0
     - global (inside the block)
     - 0x000000, 4 KB
   * - 1 to 5
     - line 0 to 4
     - 0x001000 + 0x100 x line, 256 bytes
   * - 6, 7
     - arbiter of channel 0, 1
     - 0x002000 + 0x800 x channel, 2 KB
   * - 8, 9
     - decoder of channel 0, 1
     - 0x003000 + 0x800 x channel, 1 KB
   * - 10, 11
     - flattener of channel 0, 1
     - 0x003400 + 0x800 x channel, 1 KB
   * - 12, 13
     - packer of channel 0, 1
     - 0x004000 + 0x800 x channel, 2 KB
   * - 14, 15
     - egress link 0, 1
     - 0x005000 + 0x800 x link, 2 KB
   * - 16, 17
     - shadow descriptor bank of channel 0, 1
     - 0x010000 + 0x2000 x channel, 8 KB

Schema loading
~~~~~~~~~~~~~~

A shadow bank is loaded with write requests of 64 words into the bank window. The bank slave acknowledges a write once the core has written it, 8 or 9 control cycles after its request, and the engine makes the next access in the cycle after each acknowledge. The figures below rest on that.

- An 8 KB bank is 2,048 words, which is 32 requests of 64 words.
- A request frame is 14 + 20 + 8 + 8 + 256 = 306 bytes. With the FCS, the preamble and the interframe gap it takes 330 bytes, or 2.64 us at 1 Gb/s, so the 32 frames take 84.5 us on the wire.
- The engine writes the 64 words in 64 x 9 to 64 x 10 = 576 to 640 control cycles (11.5 to 12.8 us) and starts the next request one cycle later. Execution, not the wire, sets the rate, so a bank loaded with up to eight requests in flight takes at most 32 x 641 cycles, 410 us.
- Each write reply is 60 bytes (84 bytes on the wire, 0.67 us).
- A host that waits for each reply before it sends the next request spends the request's time on the wire, its execution and the reply on each request, about 18 us plus its own turnaround, so at least 580 us for the bank. The top-level testbench's host works this way, and its 64-word loads were answered 18.08 us apart (commit ``72b7121``).
- A host that keeps requests in flight must keep no more than eight, because a ninth is dropped (Reply queue).

Reads of 64 words produce 306-byte replies, so read requests sent back to back at line rate fill the queue, and the host must keep no more than eight in flight. A shadow bank read is acknowledged 8 or 9 control cycles after its request, so a 64-word read of the bank window takes about 576 control cycles (11.5 us).

Global registers
~~~~~~~~~~~~~~~~

Every global register, including the counters and the domain reset timer, is reset only by ``board_reset`` (the board reset and loss of lock), so a reset of the control domain changes none of them. Offsets not listed read zero and ignore writes. Only an MDIO command can be refused, and every other write to a read-only register or an unused offset is ignored without error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x000
     - identity
     - read
     - 0x56484631 ("VHF1")
   * - 0x004
     - version
     - read
     - release in bits 31:16, revision in bits 15:0, 0x00010000 for the first release
   * - 0x008
     - scratch
     - read, write
     - 32 bits, reset 0
   * - 0x00C
     - LEDs
     - read, write
     - bits 7:0 drive ``led[7:0]``, reset 0
   * - 0x010
     - domain reset
     - write 1 to pulse, read
     - one bit per domain: 0 to 4 rx0 to rx4, 5 tx, 6 core, 7 ctrl, 8 link0, 9 link1. A bit reads 1 while its pulse is pending or asserted
   * - 0x014
     - clock status
     - read
     - bits 4:0 ``line_up``, bit 8 upper PLL locked, bits 9 and 10 the link 0 and link 1 PLLs locked
   * - 0x018
     - clock loss
     - read, write 1 to clear
     - same bits as clock status, set when the bit falls
   * - 0x01C
     - PHY control
     - read, write
     - bits 4:0 hold the feed PHYs 0 to 3 and the management PHY in reset (``phy_reset``, reset 0). Bits 12:8 read 1 while the PHY's interrupt pin is low (asserted)
   * - 0x020
     - card MAC, high
     - read, write
     - bits 15:0 are the first two bytes of the MAC, reset 0x0256
   * - 0x024
     - card MAC, low
     - read, write
     - last four bytes of the MAC, reset 0x48000001
   * - 0x028
     - card IP
     - read, write
     - first octet in bits 31:24, reset 0xC0A80A02 (192.168.10.2)
   * - 0x030
     - time, low
     - read
     - bits 31:0 of a 64-bit count of control cycles (20 ns), which latches bits 63:32 for the next read of 0x034
   * - 0x034
     - time, high
     - read
     - bits 63:32 latched by the last read of 0x030
   * - 0x040, 0x048
     - MDIO command, feed PHYs and management PHY
     - read, write
     - bits 15:0 write data, 20:16 register, 25:21 PHY address, 26 write (1) or read (0). A write starts a transaction. A write while the master is busy is refused and leaves the register and the running transaction as they are
   * - 0x044, 0x04C
     - MDIO status
     - read
     - bit 31 busy, bit 16 no response (the PHY did not pull the second turnaround bit low), bits 15:0 data of the last read
   * - 0x080 to 0x0AC
     - engine counters
     - read
     - see below

Engine counters
~~~~~~~~~~~~~~~

The counters are 32 bits and wrap. Each frame is counted under "frames received" and under exactly one of the rows from 0x084 to 0x0A0 or 0x0AC. Dropped requests count ARP, echo and register requests alike.

.. list-table::
   :header-rows: 1

   * - Offset
     - Counter
   * - 0x080
     - frames received
   * - 0x084
     - receive errors
   * - 0x088
     - frames ignored
   * - 0x08C
     - IP header errors
   * - 0x090
     - UDP header errors
   * - 0x094
     - request errors
   * - 0x098
     - ARP requests answered
   * - 0x09C
     - register requests accepted
   * - 0x0A0
     - requests dropped, queue full
   * - 0x0A4
     - requests ended by a bus timeout (a refused access is not counted here)
   * - 0x0A8
     - replies sent
   * - 0x0AC
     - echo requests answered

The count of a frame reaches its counter four cycles after the frame's last word, before a request in the same frame is executed, so a request that reads the counters sees itself counted as received and accepted but not yet as replied.

Domain reset pulses
~~~~~~~~~~~~~~~~~~~

A write of 1 to a bit of the domain reset register asserts ``reset_request`` of that domain for 16 control cycles (320 ns), from the second cycle after the write request. The tx and ctrl pulses start 4,096 cycles (81.9 us) later than the others, so the reply to the write and the replies queued before it leave the card before the transmit FIFO or the engine is reset. The pulse timer runs on ``board_reset`` only, so a ctrl pulse runs to its end while it holds the rest of the control domain in reset. A write to a bit whose pulse is still pending starts that pulse again.

MDIO masters
~~~~~~~~~~~~

Each master sends clause 22 frames on MDC at 2.27 MHz (22 control cycles, 220 ns low and 220 ns high) and lets MDC rest low between frames. A frame is 32 bits of preamble, start, operation, PHY address, register address, turnaround and 16 data bits, followed by one bit time with MDIO released, so a transaction keeps the master busy for 65 bit times (28.6 us).

- MDIO changes with the falling edge of MDC, which leaves 220 ns of setup and hold at the PHY.
- On a read the master releases MDIO for both turnaround bits and takes each input bit at the rising edge of MDC, from a two-flop synchronizer. The value taken was on the pin 40 to 60 ns before that edge, which is at least 380 ns after the previous rising edge and so after the PHY's 300 ns output delay.
- The top level drives the pin from ``mdio_out`` when ``mdio_output_enable`` is high and returns the pin level on ``mdio_in``. The pins have pull-ups, so an absent PHY reads 0xFFFF with the no-response bit set.

Ports of the control block
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clock``, ``reset``
     - in
     - control clock and the control domain reset (software bit included)
   * - ``board_reset``
     - in
     - board reset and loss of lock only (``ctrl_config_reset`` of ``reset_control``)
   * - ``receive_*``, ``transmit_*``
     - in, out
     - frame ports of ``mgmt_port``
   * - ``slave_request[17:1]``, ``slave_address[17:1][15:0]``
     - out
     - per-slave strobe and window offset, indexed as in the slave list
   * - ``slave_write``, ``slave_write_data[31:0]``
     - out
     - shared by all slaves
   * - ``slave_ack[17:1]``, ``slave_error[17:1]``, ``slave_read_data[17:1][31:0]``
     - in
     - per-slave acknowledge, error flag (set with the acknowledge of a refused access) and read data
   * - ``reset_request[9:0]``
     - out
     - domain reset pulses to ``reset_control`` (``software_reset``)
   * - ``line_up[4:0]``, ``pll_locked[2:0]``, ``phy_interrupt[4:0]``
     - in
     - status levels from any domain, synchronized inside, active high
   * - ``phy_reset[4:0]``, ``led[7:0]``
     - out
     - PHY resets (active high, inverted at the pins) and LEDs
   * - ``mdc[1:0]``, ``mdio_out[1:0]``, ``mdio_output_enable[1:0]``, ``mdio_in[1:0]``
     - out, out, out, in
     - MDIO of the feed PHYs (0) and of the management PHY (1)
