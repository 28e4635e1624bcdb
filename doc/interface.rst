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
     - LVCMOS33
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

The specification has no decoder section yet, so this table was read from the register slave of ``rtl/decoder/template_decoder.sv``. Offsets are within the decoder's window (0x003000 + 0x800 x channel). The top level resets this slave and its counters only with the board reset and loss of lock. Bits 0 and 1 of the status register reach the control domain through two-flop synchronizers, so they follow the core domain two control cycles late. Unused offsets read zero, and writes other than those listed are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Access
     - Register
   * - 0x000
     - write
     - bit 0 set requests a swap of the active and shadow banks. A request while a swap is pending is ignored and counted at 0x014. Reads as zero.
   * - 0x004
     - read, write
     - status. Bit 0 active bank, bit 1 swap pending, bit 2 a shadow write was dropped since the last clear, bit 3 core domain in reset. A write with bit 2 set clears bit 2.
   * - 0x008
     - read
     - swaps made, as carried by the schema swap event
   * - 0x00C
     - read
     - shadow writes dropped because a swap was pending
   * - 0x010
     - read
     - shadow writes refused because the core domain was in reset
   * - 0x014
     - read
     - swap requests ignored because a swap was pending
   * - 0x020 to 0x038
     - read
     - the flattener's counters in the order of its Counters table: messages, unknown templates, message errors, data events, control events, voids, kept copies walked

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

Each channel's shadow descriptor bank is a window of 8 KB at 0x010000 + 0x2000 x channel, read from the same RTL file. Word w of the bank (0 to 2047) is at offset 4w, and its contents are those of the "Descriptor image" section. Every access goes to the bank that is not active at the moment the core domain carries it out, and it is acknowledged only after that, through a handshake with the core domain of several control cycles.

.. list-table::
   :header-rows: 1

   * - Condition at the access
     - Write
     - Read
   * - none
     - word written, acknowledged
     - word returned
   * - swap pending
     - acknowledged and dropped, counted at decoder 0x00C, status bit 2 set
     - word returned
   * - core domain in reset
     - acknowledged and dropped, counted at decoder 0x010
     - zero returned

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
     - They are ordered by the request and word order. Shadow writes are posted into a command FIFO to the core domain, and a swap request waits until every queued write has left that FIFO and reached the bank, so every write acknowledged before the swap request is in the bank that becomes active (specification, decoder section).
     - Shadow bank windows above, ``template_decoder.sv``
   * - shadow write while a swap is pending
     - The write is acknowledged and dropped, and the reply gives status 0. Only decoder 0x00C and status bit 2 show the loss. After the swap the shadow bank is the bank that was active before it, with its old contents.
     - Shadow bank windows above, "Unit tests" finding 9
   * - swap request during a core reset
     - The request is kept in the control domain. The core reset changes neither the active bank nor a pending swap, and the swap is made when the flattener first grants it after the reset, with its schema swap event. Shadow writes in the meantime are dropped as in the table above.
     - "Resets" (core), "Descriptor swap"
   * - two swaps in a row
     - A second request while the first is pending is ignored and counted at decoder 0x014, so the banks change once. Status bit 1 reads set for two or three control cycles after the core has swapped, and a request in those cycles is ignored too. A request made after bit 1 reads clear swaps back to the bank that was active before the first swap, with whatever was written into it since. Each swap adds one to 0x008 and sends one schema swap event.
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
     - Training waits for the end of the event, so no event is cut. A command during training starts another training after it. A command that reaches the link domain while it is in reset may be lost, but the reset itself sends training.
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
     - The write is acknowledged with status 0 and ignored, and the command register keeps the running command. The host polls bit 31 of the status register before it writes. A control domain reset cuts a running transaction.
     - "Global registers", "Resets" (ctrl)
   * - clock loss cleared while a clock falls
     - A loss that is seen in the same cycle as the write 1 to clear stays set.
     - ``global_registers.sv``
   * - time high read
     - 0x034 returns the half latched by the most recent read of 0x030, from any request. A two-word read from 0x030 gives a consistent pair.
     - "Global registers"
   * - access to an unused offset
     - A read returns zero and a write is ignored. Both are acknowledged, so the reply gives status 0. The flattener windows behave the same way.
     - "Register bus", "Register bus timing"
   * - access outside every window
     - The access times out after 256 control cycles and the request ends there with status 3. Writes before it in the same request stay done, later words are not accessed, and the reply carries no data.
     - "Register requests"

Not settled
~~~~~~~~~~~

These meetings have no outcome in the specification, and some are settled only by the RTL.

- A dropped or refused shadow write returns status 0. Whether the reply should carry an error is not decided.
- Which accesses of a request were carried out when a ctrl reset cuts it, since the request gets no reply.
- Which replies to requests that arrive after a tx or ctrl reset request are lost, because that depends on when each reply reaches the transmit FIFO.
- The gap timeout and clock loss rows above are read from the RTL only.
- The packer's handling of overlapping field places, of a place that runs past byte 31 and of a scale exponent above 9 is given in its section from the RTL, because the formats leave these descriptor faults open.
