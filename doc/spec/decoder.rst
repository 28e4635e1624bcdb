Template decoder and descriptor store
-------------------------------------

Each channel has one ``template_decoder`` (``rtl/decoder/template_decoder.sv``). It holds the channel's two descriptor banks, answers the flattener's template lookups from the active bank, serves the walker's and the extractor's descriptor reads, carries the management port's shadow bank accesses into the core domain, and swaps the banks at a packet boundary when software asks for it. It also counts the flattener's events for the register bus. The message header checks are made by the flattener, which asks the decoder only for the template.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Meaning
   * - ``clock``, ``reset``
     - in
     - core
     - core clock and the core domain reset
   * - ``control_clock``, ``control_reset``
     - in
     - ctrl
     - control clock, and the reset of the register slaves and counters. The top level connects ``ctrl_config_reset`` (board reset and loss of lock only), see Resets below.
   * - ``reg_request``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``, ``reg_ack``, ``reg_error``, ``reg_read_data[31:0]``
     - in, in, in, in, out, out, out
     - ctrl
     - register slave of the decoder window (0x003000 + 0x800 x channel), ``reg_ack`` one cycle after ``reg_request``, and ``reg_error`` with it for a refused swap request
   * - ``bank_reg_request``, ``bank_reg_write``, ``bank_reg_address[15:0]``, ``bank_reg_write_data[31:0]``, ``bank_reg_ack``, ``bank_reg_error``, ``bank_reg_read_data[31:0]``
     - in, in, in, in, out, out, out
     - ctrl
     - register slave of the shadow bank window (0x010000 + 0x2000 x channel), ``bank_reg_error`` with ``bank_reg_ack`` for a refused write
   * - ``lookup_request``, ``lookup_template[15:0]``, ``lookup_schema[15:0]``
     - in
     - core
     - lookup request pulse with the message's template ID and schema ID
   * - ``lookup_done``, ``lookup_known``, ``lookup_address[10:0]``, ``lookup_group_count[3:0]``, ``lookup_root_bound[15:0]``, ``lookup_root_field_address[10:0]``, ``lookup_root_field_count[3:0]``, ``lookup_bank``
     - out
     - core
     - answer pulse and the template's data, see Lookup
   * - ``walker_read_enable``, ``walker_read_pair[9:0]``, ``walker_read_data[63:0]``
     - in, in, out
     - core
     - walker read port into the active bank
   * - ``extractor_read_enable``, ``extractor_read_pair[9:0]``, ``extractor_read_data[63:0]``
     - in, in, out
     - core
     - extractor read port into the active bank
   * - ``swap_pending``, ``swap_grant``, ``swap_done``, ``swap_bank``, ``swap_count[31:0]``
     - out, in, out, out, out
     - core
     - swap handshake with the flattener, see Swap
   * - ``count_message``, ``count_unknown_template``, ``count_message_error``, ``count_data_event``, ``count_control_event``, ``count_void``, ``count_replacement``
     - in
     - core
     - one-cycle pulses from the flattener, counted at 0x020 to 0x038

The parameter ``DESCRIPTOR_READ_LATENCY`` (default 2, at least 2) sets the latency of both read ports.

Descriptor store
~~~~~~~~~~~~~~~~

Each bank holds 2,048 words in two RAMs of 1,024 x 32 bits, one for the even words and one for the odd words, so pair p (words 2p and 2p + 1) is read in one access and a single word is written without byte enables. Each RAM is two DP16KD blocks in the 1,024 x 18 mode, with 16 of the 18 bits used. The two banks take eight DP16KD.

Every block uses both of its ports, and all ports are on the core clock.

- Port A of the active bank serves the walker and the lookup. Port A of the shadow bank serves the management port's reads and writes.
- Port B of both banks takes the extractor's address, and the extractor's data are taken from the active bank.

A write therefore can only reach the shadow bank, and the walker and the extractor each have a port of their own that is never taken from them. The port of a bank changes its user in the cycle after a swap.

Read ports
~~~~~~~~~~

``walker_read_data`` holds pair ``walker_read_pair`` of the active bank, word 2p in bits 31:0 and word 2p + 1 in bits 63:32, from ``DESCRIPTOR_READ_LATENCY`` cycles after the cycle in which ``walker_read_enable`` was high. It keeps that value until the data of the next walker read arrive. The extractor port behaves the same way. Both ports take a read in every cycle, and neither ever waits.

A read is tagged with the bank that was active in the cycle it was made. A read made in the same cycle as ``swap_grant`` reads the old bank, and a read made in any later cycle reads the new one.

Lookup
~~~~~~

The flattener pulses ``lookup_request`` with ``lookup_template`` and ``lookup_schema``, and the decoder answers with a one-cycle ``lookup_done``. The IDs are taken in the request cycle. A request while a lookup is outstanding is ignored.

The lookup reads the directory word of the template, and then the pair that holds the template header. It reads through port A of the active bank and uses only cycles in which ``walker_read_enable`` is low. With the walker port idle, ``lookup_done`` is high in this cycle after the request cycle:

.. list-table::
   :header-rows: 1

   * - Template
     - ``lookup_done``
   * - ID above 255
     - 1 cycle after
   * - no valid directory entry, or an odd descriptor address
     - 3 cycles after
   * - every other
     - 5 cycles after

Each cycle in which the walker reads while the lookup needs the port delays the answer by one cycle.

``lookup_known`` is set only if all of these hold:

- the template ID is 255 or below,
- bit 31 of its directory word is set,
- the descriptor address (bits 10:0) is even,
- bits 15:0 of template header word 0 equal ``lookup_schema``,
- the group table lies inside the bank, that is, descriptor address + 2 + 2 x group count <= 2048.

The first two and the schema ID make the unknown template of the Message checks section. The last two keep every group entry read inside the bank. The decoder does not look at the root field list or at the zero bits of the directory word and the template header. A root field list that runs past the bank is the flattener's check (code 7).

With ``lookup_done``, ``lookup_address`` is the descriptor address, ``lookup_group_count`` is header word 0 bits 19:16, ``lookup_root_bound``, ``lookup_root_field_address`` and ``lookup_root_field_count`` are header word 1 bits 15:0, 26:16 and 30:27, and ``lookup_bank`` is the bank that was read. They hold until the next ``lookup_done``. They carry no meaning when ``lookup_known`` is low.

A swap made while a lookup is outstanding starts the lookup again on the new bank, so an answer never mixes the two banks and ``lookup_bank`` is always the bank it came from.

Swap
~~~~

The swap request is held in the control domain as the number of the bank that software wants to be active, together with a flag for a request that still waits for queued shadow writes. The active bank is held in the core domain. A swap is pending while the flag is set or the wanted and the active bank differ. None of these registers has a reset, they start at bank 0 and clear with the configuration, and no domain reset changes them, so a core reset never changes the active bank and never drops a pending swap.

1. A write of 1 to bit 0 of the swap register (0x000) asks for the shadow bank. From the next control cycle on the swap counts as pending (status bit 1). Shadow writes are refused from the cycle of the request itself, so a write strobed beside it is refused too.
2. The wanted bank changes once the command FIFO is empty and no access waits to enter it, which is the second control edge after the request, because a shadow write is acknowledged only after the core has written it. It crosses to the core through a two-flop synchronizer.
3. ``swap_pending`` rises two or three core cycles after the wanted bank changes and stays high until the swap.
4. The flattener pulses ``swap_grant`` at a packet boundary with the walker and the extractor idle. An idle channel is at a boundary.
5. The active bank changes at the end of the grant cycle. ``swap_done`` is high for the next cycle, with ``swap_bank`` giving the new active bank and ``swap_count`` the number of swaps made so far, which the flattener puts into the schema swap event.
6. The control domain sees the new bank two or three control cycles later, and status bit 1 then clears.

A ``swap_grant`` while no swap is pending has no effect. After a swap the shadow window addresses the bank that was active before, with the image it held.

The cases that the swap must settle:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request during traffic
     - The swap is made at the flattener's next grant, so every packet is walked with one bank. Reads issued before the grant return the old bank.
   * - request right after a burst of shadow writes
     - Every write acknowledged before the request is already in the bank, so the new active bank holds all of them.
   * - request while the core domain is in reset
     - The request is taken and counts as pending. The swap is made at the first grant after the core leaves reset.
   * - core reset while a swap is pending
     - The swap stays pending and is made after the reset. The active bank is not changed by the reset.
   * - second request while one is pending
     - Refused with ``reg_error`` and counted at 0x014, and the banks change once. This includes a request in the two or three control cycles after the core has swapped, before status bit 1 clears.
   * - shadow write while a swap is pending, or strobed in the cycle of the request
     - Refused with ``bank_reg_error``, counted at 0x00C, and status bit 2 is set. The word is not written. A read of the shadow window still returns what was written before the request, which is the image about to become active.
   * - shadow read racing the swap
     - The core reads the bank that is the shadow in the cycle it takes the read. A read that meets a swap returns either image, and status bit 1 read afterwards tells which. No write can meet a swap, because every acknowledged write is in the bank before its acknowledge and later writes are refused.

Shadow bank window
~~~~~~~~~~~~~~~~~~

Word w of the shadow bank (0 to 2047) is at offset 4w of the window. The control side sends every access as a command (direction, word and data) through an ``async_fifo`` of 16 entries to the core. The core takes a command in every cycle in which one is waiting and carries it out in that cycle on port A of the bank that is then the shadow. Two core cycles later it answers through a second ``async_fifo``, with the word for a read, and the control side acknowledges the access when the answer arrives.

- A write is acknowledged only after the core has written its word. A write acknowledged without ``bank_reg_error`` is therefore in the bank, and no later reset of either domain takes it out.
- A read takes the same path, so it returns the last word written.
- Both are acknowledged 8 or 9 control cycles after the request with the core at 75 MHz. The decoder's unit testbench measured 8 or 9 cycles for every shadow access of its cases (commit ``72b7121``).
- Only one access is outstanding, so the command FIFO never holds more than one command. A request that finds it still closed after a reset is held until it opens.

.. list-table::
   :header-rows: 1

   * - Condition when the request arrives
     - Write
     - Read
   * - none
     - written, then acknowledged
     - word returned
   * - swap pending (status bit 1), or a swap request in the same control cycle
     - refused in the next cycle, counted at 0x00C, status bit 2 set
     - word returned
   * - core domain in reset
     - refused in the next cycle, counted at 0x010
     - acknowledged in the next cycle with zero
   * - offset above 0x1FFC, which the bus never sends because it masks the offset to the window
     - acknowledged in the next cycle and ignored
     - zero

A refused write is acknowledged with ``bank_reg_error``, so the management request ends at it with status 4. The core domain is taken as in reset from the moment its reset is asserted until two control cycles after it is released. A core reset that begins while an access waits for its answer empties both FIFOs and ends the access at once. A read is then acknowledged with zero, and a write is refused and counted at 0x010. That write may already be in the bank, because the reset can cut the answer after the core wrote the word, so the host writes it again. A write refused for any other reason never reaches the bank.

Resets
~~~~~~

- Core reset. The lookup, the read port pipelines and the core side of the shadow access restart, and both shadow FIFOs are emptied. A shadow access waiting for the core is ended at once (see Shadow bank window). Reads in flight on the read ports are lost, and a lookup request made during the reset is ignored. The active bank, the swap count and a pending swap are kept, and ``swap_done`` stays low during the reset. A lookup or read in the first cycle after the reset is served normally.
- Control reset. ``control_reset`` clears the counters at 0x00C to 0x038, status bit 2 and the control side of the shadow access, and empties both shadow FIFOs. No acknowledged write is lost, because none is ever queued, and the access that the reset cuts gets no reply, because ``ctrl_config_reset`` also resets the bus master. It does not change the wanted bank, a swap request waiting for the FIFO or the banks' contents. The top level drives it from ``ctrl_config_reset``, so a software reset of the control domain alone does not reach the decoder. The bus master's hold-off of 256 control cycles after its own reset lets an access in flight finish first.
- The swap count is the core's own count and is cleared by no reset. The copy read at 0x008 is zero after ``control_reset`` until it is reloaded, within 14 control cycles of the release.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Cell
   * - wanted bank
     - ctrl to core
     - ``sync_bit``, level
   * - active bank
     - core to ctrl
     - ``sync_bit``, level
   * - shadow commands (direction, word, data)
     - ctrl to core
     - ``async_fifo``, 44 bits, 16 entries (``command_fifo``)
   * - shadow answers, with the word of a read
     - core to ctrl
     - ``async_fifo``, 32 bits, 16 entries (``response_fifo``)
   * - core reset
     - core to ctrl
     - ``reset_sync``
   * - swap count
     - core to ctrl
     - ``config_crossing``, 32 bits, copied whenever the handshake allows because the count only changes at a swap
   * - flattener counts
     - core to ctrl
     - ``counter_bank`` of seven counters

The ``config_crossing`` carries the count from the core to the control domain, so its ``control_clock`` and ``control_reset`` ports take the core clock and reset and its reader ports the control clock and ``control_reset``.

Registers
~~~~~~~~~

Offsets are within the decoder window. Counters are 32 bits, count up and wrap. Unused offsets read zero. Writes to the read-only registers and to unused offsets are ignored and acknowledged without ``reg_error``, and only the swap request of 0x000 can be refused.

.. list-table::
   :header-rows: 1

   * - Offset
     - Access
     - Register
   * - 0x000
     - write
     - swap request, bit 0. A request while a swap is pending is refused. A write with bit 0 clear does nothing. Reads zero.
   * - 0x004
     - read, write
     - status. Bit 0 active bank, bit 1 swap pending, bit 2 set by a shadow write refused because a swap was pending and held until cleared, bit 3 core domain in reset. A write with bit 2 set clears bit 2. Bit 1 sets in the cycle after the swap request. Bit 0, and the clearing of bit 1, follow the core two or three control cycles late.
   * - 0x008
     - read
     - swaps made, the same number as the schema swap events carry. It follows the core within 14 control cycles.
   * - 0x00C
     - read
     - shadow writes refused because a swap was pending or requested in the same cycle
   * - 0x010
     - read
     - shadow writes refused because the core domain was in reset, or ended by a core reset while they waited for the core
   * - 0x014
     - read
     - swap requests refused because a swap was pending
   * - 0x020
     - read
     - messages (``count_message``)
   * - 0x024
     - read
     - unknown templates (``count_unknown_template``)
   * - 0x028
     - read
     - message errors (``count_message_error``)
   * - 0x02C
     - read
     - data events (``count_data_event``)
   * - 0x030
     - read
     - control events (``count_control_event``)
   * - 0x034
     - read
     - voids (``count_void``)
   * - 0x038
     - read
     - kept copies walked (``count_replacement``)

The flattener counters share one counter bank of seven. An increment shows in its counter within 11 control edges after the pulse, plus one edge for every cycle in which a read of these counters held the bank's scanner, so within 18 edges with reads at their fastest.

Measured figures
~~~~~~~~~~~~~~~~

The decoder's out-of-context run record gives its LUTs, LUT RAMs, flip-flops and block RAMs and the clocks it reached. It needs no multiplier.
