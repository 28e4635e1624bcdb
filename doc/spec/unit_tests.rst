Unit tests
----------

We test each unit alone against the specification, with testbenches written by an engineer who did not write the RTL. The expectations come from the formats, interface sections and budgets of this specification, computed in the test code (``tests/unit/util/spec.py`` for descriptors, wire messages, normalization, events and CRCs, ``tests/unit/mac/frames.py`` for Ethernet frames, ``tests/unit/control/management.py`` for the management protocol). The reference model is not used to make expectations, so the two give independent readings of the specification. ``tests/unit/util/test_spec_model.py`` checks the test code's normalization against values worked by hand and against the reference model on 20,000 random fields, and its walk against the reference model's on 60 random packets. They agree.

How the suite runs
~~~~~~~~~~~~~~~~~~

Every test is a pytest case under ``tests/unit/<unit>/``. It builds a SystemVerilog testbench with ``verilator --binary --timing`` into ``build/unit/<testbench>/`` and runs it with the case's plusargs. A testbench is built once per source set and shared by the cases that use it, so a case only costs its run. The helpers in ``tests/unit/util/sim.py`` do the build and the run.

- A testbench counts its checks and prints ``TB_RESULT PASS`` or ``TB_RESULT FAIL`` with the counts, and each failed check prints a line that starts with ``FAIL``. A run passes only with exit status 0, a ``PASS`` line, no ``FAIL`` line and at least one check.
- Where the expected result depends on timing that the specification leaves free (FIFO overflow, packets around a reset), the testbench dumps what it saw and the pytest case judges it by the rules of the specification.
- Every testbench has a watchdog, so a hung unit fails instead of timing out the run.
- Clocks come from ``tb_clock``, which drifts each clock slowly by 1% and gives every domain its own phase and period, so no two domains stay aligned.
- Resets are asserted at a random point between edges and released just after an edge of their own clock, as ``reset_sync`` releases them.
- Simulations start with random register contents (``--x-initial unique``), so state that depends on an unreset flop shows up.

Each testbench has at least one case that feeds it a planted fault (a testbench parameter that corrupts an expected value or a seen word) and asserts that the testbench reports the failure. A unit whose RTL has not landed carries the ``needs_rtl`` marker. Its tests fail in the build with "RTL has not landed", and they are never skipped. A test that fails on an RTL fault from the findings below carries the ``rtl_finding`` marker, so that a run can report those faults apart from new failures (``-m "not needs_rtl and not rtl_finding"`` runs the rest). A test that fails on the design as it stands is listed in ``tests/known_failures.txt`` with its reason. It runs as a strict expected failure, so the run fails once it passes.

Run the suite with ``python3 -m pytest -n 2 tests/unit`` (pytest-xdist). At fbd0f90 it ran 461 cases in 11.5 minutes on two workers, with the Verilator builds of ten of its test files already made.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Test
     - What it checks
     - Result
   * - async_fifo
     - ``test_async_fifo`` (15 cases)
     - 20,000 words with random stalls on both sides, at 125 and 75 MHz either way round and at nearly equal clocks, depth 16 and 512. Twelve resets of the write side, of the read side or of both overlapping, in mid-traffic. Every word read is checked against its epoch and ordinal, so a stale, lost or duplicated word fails. Six write clock stops, each followed by a write reset that must close the read port with no write clock and a release 64 cycles after the clock returns. Port closing while either reset is high, reopening at the documented edge, a word offered and taken in the first open cycle after every reset, levels never understated or overstated, a word readable by the fifth read edge
     - pass
   * - async_fifo
     - ``test_async_fifo_slow_reader_backpressure``
     - resets on both sides with the reader busy 70% of the time
     - pass
   * - count_crossing
     - ``test_count_crossing`` (8 cases)
     - increments at 50% and at every cycle from 125 and 75 MHz sources, 40 source resets in mid-traffic with an increment in the first cycle after each, 20 control resets. The count never falls, never runs ahead, shows each increment within five control edges and ends exact (within the documented loss window around a control reset)
     - pass
   * - config_crossing
     - ``test_config_crossing`` (6 cases)
     - the copy changes only at an idle reader edge and only to a value the control side held, in order. Arrival within two handshake rounds, no change across 200 control resets with a steady value, return to the initial value and reload after reader resets, no change while the reader is never idle
     - pass
   * - pulse_crossing
     - ``test_pulse_crossing`` (5 cases)
     - one pulse out per pulse in, within four destination edges, at the minimum spacing of two destination periods, no false pulse from resets on either side
     - pass
   * - pulse_crossing
     - ``test_pulse_crossing_first_cycle_after_source_reset``
     - a pulse in the first source cycle after a source reset is delivered within four destination edges
     - pass (failed before the fix of finding 2)
   * - counter_bank
     - ``test_counter_bank`` (20 cases)
     - five banks (11 counters of 6 bits, 16 of 7 bits, 6 read in pairs, 9 on mixed receive, core and link clocks, 3 of 4 bits at 80 MHz) with random traffic, increments in every source cycle, 60 source resets and 30 control resets. Reads sweep the bank, dwell on one word and thin out. Every increment is stamped with its control edge, and a read must hold every increment older than ``COUNTERS`` + 4 edges plus the read cycles in between. Counts never fall or run ahead and end exact, no visit difference reaches 2^TALLY_BITS - 1, and a read in the first cycle after a control reset returns zero
     - pass. Every increment is held to the bound (138,598 in the 11-counter traffic case), and the latest read that missed an increment came 2 edges before its bound. A copy of the bank that pauses two cycles in every round of its scanner fails the latency check. One that pauses a single cycle passes, because the bound keeps an edge for a late synchronizer capture
   * - counter_bank
     - ``test_counter_bank[wrap-*]`` (5 cases)
     - one word of the bank's LUT RAM written from the testbench to 2^32 - 20 while its source is quiet, then six bursts of 8 increments across the wrap. Reads during each burst only climb modulo 2^32, and each read after the latency bound equals the preset word plus the increments made (0xFFFFFFF4 and 0xFFFFFFFC before the wrap, 0x00000004 to 0x0000001C after it). The other counters keep their traffic checks, and the preset counter's final count is exact
     - pass
   * - counter_bank
     - ``test_tally_difference_past_the_bound_is_caught`` (2 cases), ``test_bank_outside_its_bound_stops_elaboration`` (3 cases), ``test_bank_inside_its_bound_elaborates`` (3 cases)
     - a 4-bit bank driven by faster sources or by longer read runs than its parameters state trips the visit check. Banks of 12 counters of 6 bits, 25 of 7 bits and 2 counters stop elaboration, and banks of 11 of 6 bits, 16 of 7 bits and 3 counters do not
     - pass
   * - block_ram
     - ``test_block_ram`` (8 cases), ``test_block_ram_without_resets``
     - eight shapes from 16 x 35 to 16384 x 1, among them words spread over two or more DP16KD cells and a depth of 300, on unrelated drifting clocks, with random stalls of each read stage and output resets. 16,611 to 26,535 outputs per shape are compared against a model of the two read stages
     - pass
   * - MAC and filter
     - ``test_mixed_traffic``, ``test_back_to_back_minimum_gap``
     - payloads of 0 to 1,472 bytes, every acceptance rule of the filter broken once, disabled entry, preamble of 0 and 15 bytes, FCS error, RX_ER, truncated frames, padding. Feed FIFO words and the nine counters against frames built in the test
     - pass
   * - MAC and filter
     - ``test_mac_error_causes_counted_once``
     - oversize, runt, runt with a bad FCS and RX_ER with a bad FCS, each counted once under the first cause
     - pass
   * - MAC and filter
     - ``test_fifo_overflow_cuts_and_drops``
     - a reader stalled for six maximum frames: cut payloads end with verdict 8 and are a prefix of the frame, dropped frames are counted, nothing else changes
     - pass
   * - MAC and filter
     - ``test_receive_reset``, ``test_core_reset_mid_frame``
     - a receive or core reset inside a frame loses that frame only, and a frame whose first preamble byte arrives in the first cycle after the receive reset ends is taken
     - pass (the first-cycle case failed before the fix of finding 3)
   * - feed line
     - ``test_feed_line_at_the_pins``, ``test_feed_line_receive_reset_first_cycle``
     - the mixed traffic driven on the RGMII pins through the DDR input models, entries written and read back over the register bus, the loaded bit, counters read over the bus and kept across receive and control resets, cleared by the configuration reset
     - pass
   * - management port
     - ``test_mgmt_port`` (6 cases)
     - from the RGMII pins to the frame ports. Good frames among frames with a bad FCS, RX_ER, runts and oversize frames are received whole and in order with every counter, and frames of 14 to 1,514 bytes leave padded, with their FCS and the gap. Whole-frame drops at a full receive FIFO, a sweep that refuses the word before a one-byte last word while a place frees near that cycle, control resets at every byte lane of a word on the wire, a transmit reset while a frame is written and a receive reset while one is read
     - pass
   * - control block
     - ``test_control`` (13 cases)
     - ARP for the card only, reads and writes reaching the right slave at the right offset, every status code, the bus timeout, frames for other ports and addresses, sixty requests answered in order, a full reply queue dropping requests, identity and scratch, a card address change with replies still from the old address, reply header fields and padding, requests that look like replies, an access outside every window, a write that runs into the next window, domain reset pulse widths and the tx delay of 4,096 cycles, scratch and engine counters kept across a control reset
     - pass
   * - control block
     - ``test_management_frames`` (8 cases)
     - echo requests of total length 28 to 292 among register requests, with odd data lengths and a bad ICMP checksum, echo replies under 60 bytes padded with zeros, frames that each land under exactly one engine counter row with replies only where due, the PHY control and LED registers at their pins, the clock loss clear and the latched high word of the time counter
     - pass (the padding cases of total length 28 to 30 failed before the fix of finding 14)
   * - MDIO masters
     - ``test_mdio`` (10 cases)
     - a clause 22 PHY model on both lines checks the MDC period against 400 ns, set-up, hold, turnaround and the idle bit. Writes reach the PHY with address, register and data, reads return the PHY's value with the PHY driving 0, 150 and 300 ns after the MDC rise, and an absent PHY reads 0xFFFF with the no-response bit. Busy for 65 bit times, independent masters, commands while busy ignored, a control reset that cuts a frame and keeps the status. Fifteen faults planted in what the PHY model sees each fail their own check
     - pass
   * - flattener
     - ``test_messages_of_one_to_three_levels``, ``test_unknown_templates_are_skipped``
     - 40 packets of random messages of five test templates (no group, one, two and three levels, sibling groups, header layouts of 3 to 8 bytes, twelve fields), with stalls on both sides. Every event header and every raw field against the walk of the descriptor image, unknown templates, schemas and IDs above 255 skipped
     - pass
   * - flattener
     - ``test_message_check_codes`` (7 cases), ``test_short_payload_and_cut_size_field``, ``test_header_or_entry_past_the_message``
     - each message check code between good messages, with the message index, the offset and the events before and after it, and the end of packet counts
     - pass
   * - flattener
     - ``test_absent_fields_of_shorter_blocks``, ``test_control_beats_become_control_events``
     - fields past a short root or leaf block marked absent, gap, sequence reset, line down and line up beats turned into their events
     - pass
   * - flattener
     - ``test_densest_traffic_at_line_rate``, ``test_degenerate_nesting_at_line_rate`` (2 cases), ``test_extractor_six_cycle_rate`` (2 cases)
     - 16-byte entries offered at 125 MB/s (1,068 events, no input stall, last event 12 cycles after the last beat), 2-byte entries with empty nested groups at two and three levels keeping up, twelve-field events at one per 6.35 cycles including packet overhead and two-field events at one per cycle
     - pass
   * - flattener
     - ``test_swap_at_a_packet_boundary`` (2 cases), ``test_swap_waits_for_a_replacement_copy``, ``test_reset_in_mid_traffic``
     - one and two swaps requested inside a packet: every packet decoded whole in one bank, swap events only between packets with the new bank bit and the swap count. A swap requested while a replacement copy is awaited waits until the replacement ends. A reset inside a packet followed by whole packets
     - pass
   * - flattener
     - compare and resume (4 cases)
     - a truncated copy with an intact prefix re-sends nothing, a differing leaf field voids from its own entry (ordinal 9), a differing group count voids from ordinal 0, no good copy voids what was sent before the end of packet
     - pass
   * - flattener
     - ``test_walker_hazards`` (5 cases)
     - lookups answered 3, 7 and 13 cycles after the request behind a message that failed check 1 or 2, with the testbench failing a second request while one is outstanding. A count-zero last header that fails its length bound keeps its message index. Parent blocks just over a multiple of 64 bytes put the next entry's header past the words fetched into the byte window
     - pass
   * - flattener
     - ``test_walker_edges`` (13 cases)
     - message headers cut at the packet end with 1 to 9 bytes left, root blocks past their message with and without groups, next parent entries past the message inside and past the packet, leaf entries past the message and the packet, a leaf run past its message with a sibling group still to walk, sibling groups at levels 2 and 3, a promised kept copy that never arrives
     - pass
   * - flattener
     - ``test_walker_precedence`` (33 cases)
     - a parent entry past its message whose nested group's descriptor is good or malformed (child index out of range, level off its depth), with the nested header inside the packet, at its end, one byte past and far past it: code 6 at the message offset, the two messages after it, the next packet and the end of packet's counts, within a cycle bound from the walker's and extractor's cost tables. An entry that ends at the message end gives code 7 with a malformed nested group. The reference model gives the same codes, and a wrong code, offset, message count and bound each fail
     - pass, after the fix of findings 16 and 17
   * - egress link
     - ``test_egress`` (7 cases)
     - decoded at the pins after the ODDRX2F models, with the receiver aligned from training: 256 training words, start word, link sequence from 0, CRC and the twelve words of every event, idle words. 600 events pushed at full rate leave back to back through the burst buffer. 1,500 events fill the buffer without loss, with the high-water mark at 2,048 words and 342 events, each refused word counted once as an overflow attempt, and the mark cleared by a write. A lone event reaches the pins within 250 ns. A core reset in mid-traffic with a word offered and taken in the first cycle after it, a link reset with training again and the sequence restarted, training on a register command between events with the events-sent and trainings counters, read after a control reset. Data pins change only on forwarded clock edges
     - pass
   * - egress link
     - ``test_high_water_mark_with_the_core_stalled`` (2 cases)
     - the high-water mark read, written and read again while the core domain is held in reset, while its clock is stopped alone, and while it is stopped with the reset asserted as a lost lock does. Each read returns 0xFFFFFFFF and each access is acknowledged 130 control cycles after its request, within the 128-cycle wait and four edges for the slave's registers. A read in the first control cycle after each stall is answered in 9 to 12 cycles, with the mark as it was after a clock stop alone and cleared after a reset. Reads with the core running before and after 300 events check the rounding of events against words
     - pass
   * - egress link
     - ``test_stall_across_a_high_water_handshake`` (2 cases)
     - a core reset or a clock stop beginning 0 to 23 control cycles after a high-water read's request, each followed by a read in the first control cycle after the stall
     - pass, after the fix of finding 15
   * - template decoder
     - ``test_decoder`` (4 scenarios)
     - a descriptor image written through the shadow window and read back, lookups of 66 template and schema pairs (known, no directory entry, foreign schema, IDs 255 to 65,535) against the directory and template header words, both read ports over all 1,024 pairs at once, two swaps in a row with the bank bit and swap count, a swap requested while the core domain is in reset and one left pending across a core reset, shadow writes while a swap is pending kept out of the bank that becomes active, and a configuration reset that keeps the active bank and the shadow contents and clears the counters
     - pass
   * - A/B arbiter
     - ``test_arbiter`` (12 cases)
     - feed FIFO words of both lines at line rate with B behind: every packet once and in order, loss on one line covered by the other, loss on both lines as one gap, a bad forwarded copy followed by the kept copy marked as a replacement, line down in mid-packet and up again, by a stopped clock and by a receive domain reset, with bit 1 of the line-down beat telling them apart, numbers wrapping through 2^32 - 1, an exchange restart from 8,000,003 to 1 on both lines with one sequence reset, a gap declared by the timeout while the partner is up but silent, a start with the partner silent. The forwarded, duplicate, gap, missing, replacement and sequence reset counters read over the register bus
     - pass (no beat came out before the fix of finding 10)
   * - packer
     - ``test_packer`` (11 cases)
     - 400 random data events and a sweep of every source width, output width, byte order, sign, scale and null kind on its boundary values (1,536 events, 9,216 words), every scale exponent, fields that carry the instrument mark, absent fields and sparse beats, every control event type, CRC tags, stalls on both sides, the six-cycle rate at 12 and at 1 field per event (200 events in 1,200 cycles of output in both cases), a reset in mid-event
     - pass
   * - packer
     - ``test_packer_registers`` (7 cases)
     - every counter exact after segments of known traffic with stalls on both sides, 0x000 the sum of 0x004 and 0x008, unused offsets zero and writes ignored. 0x010 exact with nulls in slot 0 only, in slot 1 only and in both, acknowledged at the second edge. Reads back to back in traffic within the bank's bound of N + 4 edges plus scanner holds, a read or write in the first control cycle after each of eight control resets, reads while 0x00C and both null counters count in every core cycle, counts kept across core resets
     - pass

Findings
~~~~~~~~

Each finding gives the failing case. None of them is fixed in a testbench.

1. ``mac_rx`` had no ``out_fcs_error``, ``out_runt`` or ``out_oversize`` port, although the receive MAC section listed them. The section now lists the ports that exist, and the tests judge the causes by the counter pulses.
2. ``pulse_crossing``: a pulse offered in the first source cycle after ``source_reset`` fell was delivered, but only after the fifth destination edge, not within four, because the destination side was still held by its ``reset_sync`` copy of the source reset for two edges. Case: ``test_pulse_crossing_first_cycle_after_source_reset`` (17 of 40 pulses late, seed 1). Fixed: the toggle is no longer reset, the crossings section says so, and the test passes.
3. ``mac_rx``: a frame whose first preamble byte reached the MAC in the first cycle after the receive reset ended was dropped as the tail of a cut frame. Case: ``test_receive_reset[first_cycle]`` (four packets instead of five). The receive MAC section then said a frame starts when ``rx_valid`` rises, which the RTL followed, but the requirements ask for an access in the first cycle after each reset to work. Fixed: the MAC now takes a frame that starts in the first cycle after its reset, the receive MAC section says so, and the test passes.
4. The management protocol section gives no byte order for the tag, address and data words. The management engine section settles it as little-endian, which the tests use.
5. The group entry gives the header length H (3 to 8) a 3-bit field, so 8 cannot be written. The flattener RTL and the reference model both write 8 as 0, and the tests do the same. The descriptor table now says so.
6. The formats leave three event fields open, and the tests follow the flattener section, which settles them as the RTL does: a message that fails a packet-level check (codes 1 and 2) counts in the end-of-packet message count, the first-event bit is set on the first data event sent for the packet, and a control event leaves the first-event, line and bank bits clear except where its row lists them. The tests check these bits exactly. The formats should say the same.
7. A link reset inside an event cuts that event on the wire (its start word and a few words, then training). The resets section says an event is never sent in part. The receiver drops the cut event by its CRC, so nothing wrong is delivered. The egress section now describes the cut, and the sentence in the resets section should be limited to the framer's own underflow.
8. ``template_decoder`` clears its seven flattener counters (its counter bank takes ``control_reset``) and its three write counters on a control domain reset. The management and resets sections say counters are cleared only by the board reset. Case: ``test_decoder[control_reset]``, 37 messages counted, 0 read after a control reset of five cycles. The decoder has no ``config_reset`` port to use instead. Resolved: the top level drives the decoder's ``control_reset`` from the configuration reset, which follows only the board reset and loss of lock, and the case now expects the clear.
9. A shadow bank write made while the core domain is in reset, or while a swap is pending, is acknowledged and dropped, and the management reply reports it done. Only a counter shows the loss. The swap test confirms that the dropped writes never reach the bank that becomes active, which is the safe half, but a host that loads a schema during a core reset loses words without an error status. Fixed in 5dbf9c6: such a write is refused with the error flag, so the reply carries status 4, and a shadow write is acknowledged only once the core has written it (decoder cases for a write in the cycle of the swap request and while the swap is pending, top-level case refused_writes).
10. The filter and the committed arbiter read the feed FIFO verdict word differently. The receive MAC section gives it as bits (bit 0 set for a good frame), the formats say a cut frame ends "with bit 0 clear", and ``udp_filter`` writes 1 for a good frame, which the MAC and filter tests confirm. ``arbiter_line`` as committed takes a frame as good only when the verdict is 0, following the Feed FIFO word table read as values, so it takes every word and sends no beat in any arbiter case. The arbitration section now says bit 0 set and bits 1 to 3 clear, the Feed FIFO word table gives the verdict as bits, and the arbiter follows them and passes the ten cases.
11. A start-up with line B up but silent loses line A's first packet. The arbitration section says the start then takes one gap timeout and line A's packet is accepted with bit 64 set. An earlier arbiter in the working tree sent the sequence reset with bit 64 set but to the second number, and never forwarded the first. Case: ``test_start_with_a_silent_partner`` (reset to 9,501, packet 9,500 lost). The committed arbiter passes it.
12. The decoder window offsets (swap request at 0x000, status at 0x004, swap count at 0x008, flattener counters from 0x020) were not in the specification, so the decoder tests took them from the RTL. The decoder section now gives them.
13. ``flattener_walker`` drops the code 6 error of a group header that lies past the packet end, and the rest of the packet with it, because the error waits for the bytes up to the header position, which never arrive. Case: ``test_next_parent_entry_past_its_message[past_the_packet_end]``. Fixed: the error of a header past the message waits for the bytes up to the message end at most, and the case passes.
14. ``mgmt_engine`` left the reply bytes past the reply length as they were, so echo replies shorter than 60 bytes took bytes 42 to 49 from the previous frame's header fields and the last data word from the request's padding. Cases: ``test_short_echo_reply_is_padded_with_zeros`` for total lengths 28, 29 and 30. Fixed: the engine clears those bytes, and the cases pass.
15. ``egress_registers`` keeps the high-water snapshot's done flag in the control domain across a core reset or a stopped core clock. When the stall begins while the flag is set, the flag stays set after the core runs again, and a read in the first control cycle after the stall is answered at once with 0xFFFFFFFF. The egress section allows that value only when the core domain does not answer within 128 control cycles. Cases: ``test_stall_across_a_high_water_handshake[core_reset]`` (resets beginning 10 to 16 cycles after the request) and ``[clock_stop]`` (stops at 7 of 24 offsets). The egress section does not say whether a core domain held in reset with its clock running answers a read. The tests take the resets section's rule that no port accepts a transfer while the logic behind it is in reset, so they expect 0xFFFFFFFF, which the RTL returns. Fixed: an access that finds the flag still set waits for it to clear before it asks, within the same 128 cycles, and both cases pass.
16. ``flattener_walker`` reported code 7 for a parent entry that runs past its message when its nested group's descriptor is malformed, because the walker checks the entry through the header test of the first nested header, and the descriptor check of that header came first. The reference model gives the entry's code 6 first. The formats did not give the order of the checks, and the flattener section deferred to the model, so the Message checks section now gives it. Cases: ``test_parent_entry_past_its_message[header_inside_the_packet-child_index]``, ``[header_inside_the_packet-level]``, ``[header_at_the_packet_end-child_index]`` and ``[header_at_the_packet_end-level]``. Fixed in commit ``fec233f``: DESCEND drops the descriptor error when the parent's entry runs past the message, and the four cases pass.
17. With the same fault and the nested header past the packet end, ``flattener_walker`` lost the code 7 error and the two messages after it, and the end of packet counted 2 messages of 4, because the error waited for the bytes up to the header position and the walker went to the packet end when the packet closed. Cases: ``test_parent_entry_past_its_message[header_one_byte_past_the_packet_end-child_index]``, ``[header_one_byte_past_the_packet_end-level]``, ``[header_far_past_the_packet_end-child_index]`` and ``[header_far_past_the_packet_end-level]``. Fixed in commit ``fec233f`` by the change of finding 16: the error is now the entry's code 6, which waits for the bytes up to the message end at most, as in finding 13, and the four cases pass.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The packer testbench was first shaken out against a throwaway behavioural model (not committed) and then run on the packer RTL when it landed.
- The flattener registers are not tested, because their offsets are not specified yet. The arbiter's enable and gap timeout registers are not written by the tests, only its counters are read.
- The flattener is tested with a descriptor store modelled in its testbench (lookup answered two cycles after the request, read data two cycles after the address), so the real decoder and flattener meet only in the top-level testbench.
- The feed line is tested with ``DELAY_VALUE`` 0 and data centred on the clock edges, so the input delay setting is not exercised.
- A write of the high-water mark during a core reset cannot be told from the reset's own clear, so its lack of effect is shown only with the clock stopped alone. The stalled accesses start with the register slave idle. One made straight after another high-water access waits for that access's release and took 137 cycles in a first run, which the egress section does not bound below the bus master's 256. Its "about ten control cycles" for an answered access is not checked either, and 9 to 12 were seen.
- Reads that a clock stop cut 3 to 6 cycles after their request were followed by reads answered in 3 or 4 cycles, faster than a handshake, probably from the snapshot taken before the stop. The mark had not changed, so the value was right and the test cannot tell.
- The only clock stops tested at unit level are the FIFO's write clock and the egress link's core clock. The arbiter's line-down case drops ``line_up`` and flushes the line in the testbench, as the clock monitor would.
