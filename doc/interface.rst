Feed-handler card interface
===========================

This document gives what can be seen at the card's pins and in its registers. The pin of every port is listed per bank in the specification's "Pins and banks" section, and the formats of packets, descriptors, events and link words in its "Formats" section.

Ports
-----

Line l (0 to 3) is channel l / 2, line A for an even l and line B for an odd l. Feed bus bits 4l+3 to 4l belong to line l.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - I/O standard
     - Function
   * - osc_25m
     - in
     - 7
     - LVCMOS33
     - 25 MHz board oscillator, PLL UL input
   * - board_reset_n
     - in
     - 2
     - LVCMOS33, pull-up
     - board reset, active low, resets every domain
   * - led[7:0]
     - out
     - 2
     - LVCMOS33
     - 0 to 3 feed line up, 4 management line up, 5 every PLL locked, 6 and 7 egress link 0 and 1 sending. A lamp is also lit by its bit of the LED register.
   * - feed_rxc[3:0]
     - in
     - 0, 1
     - LVCMOS25
     - RGMII receive clock of line l, 125 MHz, on a PCLKT pin
   * - feed_rxd[15:0], feed_rx_ctl[3:0]
     - in
     - 0, 1
     - LVCMOS25
     - RGMII receive data and control, DDR on feed_rxc
   * - feed_txc[3:0]
     - out
     - 0, 1
     - LVCMOS25
     - RGMII transmit clock, 125 MHz, 90 degrees after the data
   * - feed_txd[15:0], feed_tx_ctl[3:0]
     - out
     - 0, 1
     - LVCMOS25
     - RGMII transmit data and control, held idle (TX_CTL low)
   * - feed_mdc, feed_mdio
     - out, inout
     - 4
     - LVCMOS25, MDIO pull-up
     - clause 22 management of the four feed PHYs
   * - feed_phy_reset_n[3:0]
     - out
     - 4
     - LVCMOS25
     - feed PHY resets, active low, from the PHY register
   * - feed_phy_interrupt_n[3:0]
     - in
     - 4
     - LVCMOS25, pull-up
     - feed PHY interrupts, active low, readable in the PHY register
   * - mgmt_rxc, mgmt_rxd[3:0], mgmt_rx_ctl
     - in
     - 7
     - LVCMOS33
     - management RGMII receive, mgmt_rxc on PCLKT7_0
   * - mgmt_txc, mgmt_txd[3:0], mgmt_tx_ctl
     - out
     - 7
     - LVCMOS33
     - management RGMII transmit
   * - mgmt_mdc, mgmt_mdio
     - out, inout
     - 7
     - LVCMOS33, MDIO pull-up
     - clause 22 management of the management PHY
   * - mgmt_phy_reset_n, mgmt_phy_interrupt_n
     - out, in
     - 7
     - LVCMOS33, pull-up on mgmt_phy_interrupt_n
     - management PHY reset and interrupt, active low
   * - link0_data[7:0], link0_clock
     - out
     - 6
     - LVDS25
     - egress link of channel 0, eight pairs at 480 Mb/s and a 240 MHz forwarded clock
   * - link1_data[7:0], link1_clock
     - out
     - 3
     - LVDS25
     - egress link of channel 1

Behaviour at the ports is given in these sections of the specification:

- feed ports, RGMII receive and the multicast filter in "MAC, feed line and management port",
- egress links in "Egress link framing" (Formats) and "Egress link",
- the management port in "Management protocol" and "Management engine and global registers",
- the MDIO pins in "MDIO masters",
- resets, line loss and rejoin in "Resets" and "Clocks and resets".

Registers
---------

The host reaches the registers through the management protocol, whose request and reply formats are given in the specification's "Management protocol" section. Each 32-bit access of a request is decoded on its own into one window of the register bus. The rules for unused offsets are those of the "Register bus" section, and the windows and bus timing are as the management engine builds them:

.. include:: spec/management.rst
   :start-after: Register bus timing
                 ~~~~~~~~~~~~~~~~~~~
   :end-before: Schema loading
                ~~~~~~~~~~~~~~

Refused writes
~~~~~~~~~~~~~~

A slave refuses a write that it cannot carry out in its present state. It acknowledges the access with its error flag, and the request ends there with status 4. The writes before it in the request stay done, the later words are not accessed, and the reply carries no data words. The table lists every write that the card refuses.

.. list-table::
   :header-rows: 1

   * - Register
     - Refused while
     - Counted
   * - shadow bank word (0x010000 + 0x2000 x channel + 4w)
     - a swap of the channel is pending (decoder status bit 1), including the control cycle of the swap request
     - decoder 0x00C, status bit 2
   * - shadow bank word
     - the channel's core domain is in reset (decoder status bit 3) and for two control cycles after, or a core reset begins while the write waits for the core
     - decoder 0x010
   * - decoder swap request (0x000 with bit 0 set)
     - a swap is pending
     - decoder 0x014
   * - MDIO command (global 0x040, 0x048)
     - the master is busy (bit 31 of its status register)
     -
   * - egress control (0x000 with bit 0 set, window 0x005000 + 0x800 x link)
     - the link domain is seen in reset (egress status bit 0 clear)
     -
   * - egress high-water mark (0x00C in the link's window)
     - the core domain does not answer within 128 control cycles (core clock stopped or core domain in reset)
     -
   * - packer filter control (0x020, window 0x004000 + 0x800 x channel), shadow count (0x028) and shadow IDs (0x100 onwards)
     - a filter change is pending (packer status bit 1) or the core domain is in reset and for two control cycles after (packer status bit 3)
     -
   * - packer shadow count above the capacity, shadow ID at or past the capacity
     - always
     -

A write to a read-only register or to an unused offset is not a refusal. It is acknowledged with status 0 and ignored, and so is a write of 0 to the swap request or to the egress control register. A refused write is never carried out, with two exceptions. A shadow write that a core reset cuts while it waits for the core may already be in the bank, and a high-water write whose core clock stops after the core has taken it may already have cleared the mark.

Global window
~~~~~~~~~~~~~

.. include:: spec/management.rst
   :start-after: Global registers
                 ~~~~~~~~~~~~~~~~
   :end-before: Engine counters
                ~~~~~~~~~~~~~~~

Engine counters
~~~~~~~~~~~~~~~

.. include:: spec/management.rst
   :start-after: Engine counters
                 ~~~~~~~~~~~~~~~
   :end-before: Domain reset pulses
                ~~~~~~~~~~~~~~~~~~~

Domain reset pulses
~~~~~~~~~~~~~~~~~~~

.. include:: spec/management.rst
   :start-after: Domain reset pulses
                 ~~~~~~~~~~~~~~~~~~~
   :end-before: MDIO masters
                ~~~~~~~~~~~~

Feed line windows
~~~~~~~~~~~~~~~~~

.. include:: spec/mac.rst
   :start-after: Line registers
                 ~~~~~~~~~~~~~~
   :end-before: Transmit MAC
                ~~~~~~~~~~~~

Management port window
~~~~~~~~~~~~~~~~~~~~~~

The management MAC is line 4, window 0x001400. Its section has no title of its own, so the table is taken from the end of the management port section.

.. include:: spec/mac.rst
   :start-after: If the transmit domain is reset while the engine is writing a frame, the rest of that frame is taken and dropped.

Arbiter windows
~~~~~~~~~~~~~~~

.. include:: spec/arbitration.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Latency
                ~~~~~~~

Decoder windows
~~~~~~~~~~~~~~~

The decoder's window is at 0x003000 + 0x800 x channel. The top level resets this slave and its counters only with the board reset and loss of lock.

.. include:: spec/decoder.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Measured figures
                ~~~~~~~~~~~~~~~~

Flattener windows
~~~~~~~~~~~~~~~~~

The flattener windows (0x003400 + 0x800 x channel) hold no registers, because the decoder window counts the flattener's events. Their bits in ``PRESENT`` are clear, so the bus answers every access to them as an unused offset.

Packer windows
~~~~~~~~~~~~~~

.. include:: spec/packer.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Measured figures
                ~~~~~~~~~~~~~~~~

Egress link windows
~~~~~~~~~~~~~~~~~~~

.. include:: spec/egress.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Crossings
                ~~~~~~~~~

Shadow bank windows
~~~~~~~~~~~~~~~~~~~

Each channel's shadow descriptor bank is a window of 8 KB at 0x010000 + 0x2000 x channel. Word w of the bank (0 to 2047) is at offset 4w, and its contents are those of the "Descriptor image" section. Every access goes to the bank that is not active at the moment the core domain carries it out. It is acknowledged only after that, 8 or 9 control cycles after its request, so a write answered with status 0 is in the bank.

.. list-table::
   :header-rows: 1

   * - Condition at the access
     - Write
     - Read
   * - none
     - word written, then acknowledged
     - word returned
   * - swap pending, or requested in the same control cycle
     - refused (status 4), counted at decoder 0x00C, status bit 2 set
     - word returned
   * - core domain in reset
     - refused (status 4), counted at decoder 0x010
     - zero returned
   * - core reset while the access waits for the core
     - refused (status 4), counted at decoder 0x010, the word may or may not be in the bank
     - zero returned

Loading descriptors
~~~~~~~~~~~~~~~~~~~

1. Read decoder 0x004 of the channel and wait until bit 1 (swap pending) and bit 3 (core domain in reset) are clear. Note the swap count at 0x008.
2. Write the image into the shadow window in write requests of up to 64 words. The shadow bank holds the image that was active before the last swap, so every word that the new image needs is written, not only the words that changed.
3. If wanted, read the image back.
4. Write 1 to decoder 0x000. Status 0 means that the swap is pending.
5. Read 0x004 until bit 1 is clear and 0x008 has moved on by one. The schema swap event in the event stream marks the first packet walked with the new image.

A reply with status 4 to a shadow write request means that one of its writes was refused, that the words before it are in the bank, and that the refused word and the words after it were not written (the refused word may have been written when a core reset cut it). The host reads 0x004 and 0x008 and waits as in step 1. If the swap count has not moved, it writes the same request again, which is harmless for the words already written. If a swap was made in the meantime, the shadow window now addresses the other bank, and the load starts again at step 2. A reply with status 4 to the swap request means that a swap was already pending. The banks then change once, and the host goes on with step 5 for that swap.

Requests that meet
------------------

The management engine carries out one request at a time and one access at a time, so two register accesses never meet on the bus. The rows below are the places where a register access meets another access, traffic or a reset, with the outcome or a statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Requests
     - Outcome
     - Given in
   * - two management requests in flight
     - Requests are carried out in arrival order, each completely before the next starts, and replies leave in request order. A request that finds all eight queue slots taken is dropped without a reply and counted at 0x0A0.
     - "Management protocol", "Reply queue"
   * - shadow write and swap request
     - They are ordered by the request and word order. A shadow write is acknowledged only after the core has written it, so every write acknowledged before the swap request is in the bank that becomes active. A write strobed on the bus in the control cycle of the swap request is refused, which only a slave-level testbench can make happen, because the bus carries one access at a time.
     - Shadow bank windows above, "Template decoder and descriptor store"
   * - shadow write while a swap is pending
     - The write is refused with status 4, counted at decoder 0x00C, and status bit 2 is set. The word is not written. After the swap the shadow bank is the bank that was active before it, with its old contents.
     - Shadow bank windows above, "Swap"
   * - shadow write and core reset
     - A write that is waiting for the core when a core reset begins is refused with status 4 and counted at decoder 0x010, and its word may or may not be in the bank. A write answered with status 0 is in the bank, whatever reset follows.
     - "Shadow bank window"
   * - swap request during a core reset
     - The request is kept in the control domain. The core reset changes neither the active bank nor a pending swap, and the swap is made when the flattener first grants it after the reset, with its schema swap event. Shadow writes in the meantime are refused as in the table above.
     - "Resets" (core), "Swap"
   * - two swaps in a row
     - A second request while the first is pending is refused with status 4 and counted at decoder 0x014, so the banks change once. Status bit 1 reads set for two or three control cycles after the core has swapped, and a request in those cycles is refused too. A request made after bit 1 reads clear swaps back to the bank that was active before the first swap, with whatever was written into it since. Each swap adds one to 0x008 and sends one schema swap event.
     - Decoder windows above
   * - counter read and its increment
     - A unit's counters are held in a counter bank of N counters (9 in a feed line, 7 in the management port, 11 in the arbiter, 7 in the decoder, 7 in the packer). An increment shows in its count within N + 4 control edges, plus one edge for every cycle in which a register read of the same bank held its scanner, so within 2N + 4 edges with reads at their fastest and 3N + 4 (25) in the packer. The egress link's counters show an increment four or five control edges after it. An event within that time of a read may or may not be counted. Two counters of one request are read at least two control cycles apart and need not agree during traffic, and the packer's 0x000 equals 0x004 + 0x008 only once no event has been written for 25 control cycles. The packer's 0x010 adds a pair of values that its bank held in the same cycle. The arbiter's packets missing rises by one a core cycle after each gap. Engine counters count a frame four cycles after its last word.
     - "Counter bank", "Counter crossing", "Engine counters", ``line_arbiter.sv``
   * - counter read across a domain reset
     - No domain reset clears a counter. A reset of the counting domain loses only the events that fall while it is asserted, and the arbiter's packets missing also loses the part of a gap not yet counted. Counters are cleared only by the board reset and loss of lock. The egress high-water mark is not a counter and is cleared by a core reset.
     - "Register bus", "Counter bank", "Counter crossing", egress "Registers"
   * - filter entry write while frames arrive on that line
     - The receive domain loads the entries only between frames, so every frame is judged against one whole set. A frame that starts within two handshake rounds of the write may use either set. An entry's address and port are separate writes, so an entry is changed with its enable bit clear.
     - "Multicast UDP filter", "Line registers", "Configuration crossing"
   * - gap timeout write while a timer runs
     - The new timeout reaches the core only while the arbiter is idle. The timers are not restarted. From the cycle after the load each compares the silence it has already counted with the new value, so a lowered timeout at once ends a wait that has already run past it, and a raised one extends the wait.
     - "Enable and resets", ``line_arbiter.sv``
   * - arbiter enable write while a packet is forwarded
     - The enable is loaded only while the arbiter is idle, so the packet being forwarded ends normally first.
     - "Enable and resets"
   * - training command while an event is on the link
     - Training waits for the end of the event, so no event is cut. A command during training starts another training after it. A command written while the egress status bit 0 reads 0 (link domain in reset) is refused with status 4. One accepted just before a link reset begins is lost in the reset, and the training that the reset sends stands in for it.
     - egress "Framer", "Pulse crossing"
   * - domain reset request for ctrl
     - The pulse starts 4,096 control cycles (81.9 us) after the write, so the write's reply and the replies queued before it leave first. The pulse runs to its end, the engine, the bus master and the MDIO masters restart, and configuration, counters and the shadow banks are kept. Requests still in the queue when the pulse starts get no reply. A reply on the wire when the reset starts is ended with TX_ER. The bus master makes no access for 256 cycles after the reset.
     - "Domain reset pulses", "Resets" (ctrl), "Management port", "Register bus timing"
   * - domain reset request for tx while a reply is queued
     - The pulse is delayed as for ctrl, so replies queued before the write leave first. A reply in the transmit FIFO or on the wire when the reset starts is lost, and a reply the engine is writing at that moment is taken and dropped.
     - "Domain reset pulses", "Resets" (tx), "Management port"
   * - domain reset request for a bit already pending
     - The pulse starts again from the write.
     - "Domain reset pulses"
   * - management request to the card MAC or IP address
     - The reply comes from the address the request was sent to. The new address applies to every frame whose first word arrives after the write is acknowledged, and requests already queued are carried out. The MAC is written in two registers, so a frame that arrives between the two writes is checked against a mixed address.
     - "Replies", "Frame checks"
   * - MDIO command while the master is busy
     - The write is refused with status 4, and the command register keeps the running command. The host polls bit 31 of the status register before it writes. A control domain reset cuts a running transaction.
     - "Global registers", "Resets" (ctrl)
   * - clock loss cleared while a clock falls
     - A loss that is seen in the same cycle as the write 1 to clear stays set.
     - ``global_registers.sv``
   * - time high read
     - 0x034 returns the half latched by the most recent read of 0x030, from any request. A two-word read from 0x030 gives a consistent pair.
     - "Global registers"
   * - access to an unused offset, or a write to a read-only register
     - A read of an unused offset returns zero and the write is ignored. Both are acknowledged without error, so the reply gives status 0. The flattener windows behave the same way.
     - "Register bus", "Register bus timing"
   * - access outside every window
     - The access times out after 256 control cycles and the request ends there with status 3. Writes before it in the same request stay done, later words are not accessed, and the reply carries no data.
     - "Register requests"

Not settled
~~~~~~~~~~~

These meetings have no outcome in the specification, and some are settled only by the RTL.

- With the core clock stopped and the core domain not in reset, a shadow bank access gets no answer and times out with status 3, and its answer could complete a later access. The clock plan gives no such case, because the core and control clocks come from one PLL and its loss of lock resets both domains.
- Which accesses of a request were carried out when a ctrl reset cuts it, since the request gets no reply.
- Which replies to requests that arrive after a tx or ctrl reset request are lost, because that depends on when each reply reaches the transmit FIFO.
- The gap timeout and clock loss rows above are read from the RTL only.
- The packer's handling of overlapping field places, of a place that runs past byte 31 and of a scale exponent above 9 is given in its section from the RTL, because the formats leave these descriptor faults open.
