Management and control
----------------------

Management protocol
~~~~~~~~~~~~~~~~~~~

The management port answers ARP requests for the card's IP address and carries register accesses in UDP datagrams sent to port 22088 (0x5648). The defaults are MAC 02:56:48:00:00:01 and IP 192.168.10.2. Both can be changed by register and take effect for the next frame.

A request payload starts with an 8-byte header.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - tag, echoed in the reply
   * - 2
     - 1
     - operation: 1 read, 2 write
   * - 3
     - 1
     - word count, 1 to 64
   * - 4
     - 4
     - byte address of the first register, a multiple of 4

A write carries its words after the header. Accesses go to consecutive addresses, first word first. The reply is sent to the source MAC, IP and UDP port of the request. It repeats the header with bit 7 of the operation set and the word count replaced by a status byte (0 done, 1 bad operation, 2 bad count or length, 3 bus timeout, 4 access refused). A read reply carries the words read. A request is carried out completely before its reply is sent, and requests are carried out in arrival order. A request that arrives while the reply queue is full is dropped and counted.

Register bus
~~~~~~~~~~~~

Every unit with registers has one slave on the register bus in the control domain. The bus decodes the address into the windows below, strobes the request of the selected slave only, and gives it the offset within its window.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - reg_request
     - in
     - one-cycle strobe that starts an access
   * - reg_write
     - in
     - write when set, read otherwise
   * - reg_address
     - in, 16 bits
     - byte offset within the slave's window, a multiple of 4
   * - reg_write_data
     - in, 32 bits
     - write data
   * - reg_ack
     - out
     - one-cycle strobe that ends the access, at least one cycle after the request
   * - reg_error
     - out
     - set with reg_ack when the slave refuses the access
   * - reg_read_data
     - out, 32 bits
     - read data, valid with reg_ack

The bus master times out after 256 control cycles without an acknowledge, and the access returns status 3. A slave refuses a write that its present state does not allow (a swap pending, a domain in reset, a busy master) by raising reg_error with reg_ack. The access returns status 4, and the write is not carried out, except that a shadow bank write cut by a core reset may already be in the bank (Template decoder, Shadow bank window). A write to a read-only register or to an unused offset is not a refusal. It is acknowledged without reg_error and ignored, and a read of an unused offset returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x000000
     - global: identity, scratch, domain resets, clock and lock status, management addresses
   * - 0x001000 + 0x100 x line
     - MAC and filter of line 0 to 3 (channel 0 A, channel 0 B, channel 1 A, channel 1 B), line 4 is the management MAC
   * - 0x002000 + 0x800 x channel
     - arbiter
   * - 0x003000 + 0x800 x channel
     - decoder, descriptor swap and flattener
   * - 0x004000 + 0x800 x channel
     - normalizer and packer
   * - 0x005000 + 0x800 x link
     - egress link
   * - 0x010000 + 0x2000 x channel
     - shadow descriptor bank of the channel, 8 KB, write and read

Counters are 32 bits, count up and wrap, and are never cleared by a domain reset. A read returns a value that the counter held at some cycle during the access.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Configuration written in the control domain is used in other domains through an active copy held in the reader's own domain. The reader loads a new copy by a request and acknowledge handshake, and only at its own idle boundary (between frames for the receive path, between packets for the core). The control domain holds the value stable from the request until the acknowledge. A reset of the control domain does not change the reader's active copy, because the copy is only loaded by a completed handshake, and a handshake cut short by a reset on either side is started again from the idle state after both sides leave reset.
