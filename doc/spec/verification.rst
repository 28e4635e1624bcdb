Verification
------------

The top-level testbench drives the card only at its pins and compares every event on both LVDS links with a reference model written in Python from this specification. The model builds each case before the simulation starts. It encodes the test schemas into descriptor images, generates the packets of both channels, builds the Ethernet frames of all four lines with their faults, scripts the management requests with their expected replies, and computes the event stream that each link must carry. The testbench (``tests/top``) reads these files from ``build/top/<case>/``, runs the design in Verilator and prints one verdict per case and a closing line ``N passed, N failed``.

Reference model
~~~~~~~~~~~~~~~

The model is the package ``refmodel``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``schema``
     - test schemas from JSON, descriptor image encoder to the bit of the descriptor tables
   * - ``wire``
     - messages and packets with every count, block length and size under the caller's control
   * - ``walker``
     - decoder and flattener semantics: data events with normalization and null flags, message checks and error events
   * - ``frames``, ``crc``
     - Ethernet II, IPv4 and UDP frames with their checksums and FCS-32, multicast MAC from the group
   * - ``management``, ``registers``
     - ARP and register requests, expected replies, reply decoder, register offsets
   * - ``link``
     - egress framing (start word, CRC-16/CCITT-FALSE, idle, training), word and bit decoder
   * - ``scenario``, ``stimulus``
     - line schedules with skew, loss, corruption and clock stops, the A/B arbitration outcome, expectation files
   * - ``subscription``
     - the packers' subscription filter: search, ordinals and first-event flag per packet, register writes, and the packet boundaries at which each change may fall

The test schemas are in ``tests/cases/schemas``. They have templates without groups, with one, two and three levels, two leaf groups under one parent, sibling groups at level 1, header layouts of 3 to 8 bytes with one- and two-byte counts and block lengths, big-endian, signed, scaled and nullable fields, fields that lie past the end of their block, and a malformed four-level descriptor. Every market template that produces events marks its instrument field as field 0 of its field lists. The filter's cases add a schema whose templates mark a field truncated to two bytes, a scaled field, a field of 8 output bytes, a field other than field 0, or none. Their message builder writes instrument numbers from a pool into the marked fields. The model's own tests (``tests/unit/refmodel``) check the CRCs against the standard check values for "123456789" (0xCBF43926 and 0x29B1) and against values worked by hand, and check descriptor words, normalization, error codes, and the filter's keys, probes, ordinals and first-event flags computed by hand. They also run the link monitor on streams with a swap event at each boundary of its window, inside a packet, missing or with a wrong count, and with the first-event flag right and wrong across a void.

Testbench
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - ``tb_rgmii_source``
     - one per feed line, each on its own receive clock of 125 MHz that drifts within +-100 ppm. Data changes a quarter period before each RXC edge, as from a PHY with its internal delay. It records the pin time of every byte the model marks, and it can idle until a domain's reset ends and start its next frame at once
   * - ``tb_management_host``
     - sends the scripted requests on the management receive pins (fifth drifting clock), takes reply frames at the TX pins, checks preamble, FCS and IP header checksum, and compares each reply byte for byte. A frame can also be sent without waiting for its reply, and a request can wait for a domain's reset to end
   * - ``tb_link_monitor``
     - one per link. Samples the eight pairs 1 ns after each forwarded clock edge, aligns from training or from any start word whose CRC checks, checks CRC and link sequence, and compares events with the model
   * - ``tb_top``
     - 25 MHz oscillator, board reset, PHY sideband, run control and the final report. It follows the outputs of ``reset_control`` (not in the gate-level run), so that a stimulus can start in the first cycle after a reset, and it checks every pulsed reset against the window that the case states

The checker takes events in the order the model gives them. An event that matches neither the next expected event nor a floating one is reported as missing (it matches one of the next sixteen), duplicate (it repeats the last matched event), a mismatch (same type and packet as the next one) or an extra event. Line-down and line-up events, whose place among the others depends on timing, are floating. A line-down and a line-up event per line and a sequence-reset event are accepted once at start-up without being required. A reset of a feed line's receive domain must give exactly one line-down event, with the clock-stopped bit clear, and one line-up event. A packet whose forwarded copy fails is checked as a whole. The data events left after its void events must equal the good copy's events, and its last end-of-packet event must carry the good copy's counts. Each failed copy may end with an end-of-packet event of its own with bit 0 clear. Message errors from a failed copy are counted but allowed. With the subscription filter on, the data events of such a packet carry their ordinals and a void drops those at or above its own. The first-event flag is then checked over everything the packet sent: the first data event sent carries it, a void at or below the flagged ordinal owes it again, and the end of packet takes it when it is owed. The losses that a reset may cause are accepted only where the reset rules below place them.

Every case opens each channel with a one-entry packet on both lines and starts its own traffic once that packet has been delivered. The first packet, like a restart, is accepted only when every live line has delivered it, so it leaves as a burst, and a full packet there would delay the traffic under test.

Latency
~~~~~~~

Every data event's latency is measured from the pin time of its entry's last byte to the time the last bit of its last word leaves the LVDS pins. The entry's last byte is the last byte of its block, and for a template without groups the last byte of the root block. Only good copies deliver an entry, because a copy that fails its FCS, is cut short or loses its clock has delivered nothing that can be trusted. We measure from the earliest good copy of that byte that reached the pins after the packet before it was complete in sequence, because a copy that came earlier waits in its ring. When every copy came earlier, the reference is the moment the packet became next in sequence: the end of the previous packet's earliest good copy, or the arrival of the gap event that skipped it.

A packet accepted at a start or a restart is in sequence only once the last live line has delivered it whole, and its events are reported apart from the others.

Each packet carries its own bound. It is 2 us, except for a packet that a ring or a link outage holds and for the packets that meet the backlog behind it, whose bound is the residual that the budgets derive for that hold. The model computes it from the case's own packets and their nominal times, and the checker fails the run on any data event over its packet's bound, in every case. Each link reports the events held to 2 us and those held to a derived bound apart, with the maximum and the least margin of each.

Cases
~~~~~

``run_top.py --short`` runs the CI cases (smoke, malformed, ab_clock_stop, core_reset, refused_writes, filter_failover, filter_resets, version and empty_payload, which bring errors, a stopped clock, a reset that loses packets, refused writes, the subscription filter's voids, swaps and resets, the version register and payloads shorter than the packet header) at their short size. ``--full`` runs every case at full size, and ``--case`` runs one. The pytest wrappers in ``tests/top`` write their runs under ``build/top``, or under the folder that the environment variable ``TOP_OUT`` names. The line-rate cases send frames back to back with the 12-byte gap on both lines, B 3 us behind A.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
     - Review rows
   * - smoke
     - ARP, identity and scratch, filters and descriptors through the management port, a swap, an MDIO read of an absent PHY, training on command, three mixed packets per channel on both lines (B 5 us behind on channel 0, ahead on channel 1), link 1 monitor started after training
     - every event, line bit, latency, version, clock status, LEDs, arbiter defaults, MDIO status 0x0001FFFF, link sequence back to 0 after training, frame counters of line 0, every other register read once
     - R10
   * - malformed
     - packets with a message size of 0 and of 5, a message past the packet, an entry past the message, block length, count and root length above their bounds, a four-level descriptor, zero counts, unknown template and schema, each followed by a good packet, back to back
     - error codes 1 to 7 with offsets, events before and after each error, end of every packet, decoder error counter
     - R2
   * - version
     - an ARP exchange after the board reset, then one read of one word at 0x004
     - the release that the README names as current, release in bits 31:16 and revision in bits 15:0
     - none
   * - empty_payload
     - channel 0 with good frames whose payloads are 0 (UDP length 8, padded to 64 bytes), 11, 5 and 1 bytes, each on line A and 3 us later on line B, 10 us apart, between packets of ordinary traffic
     - arbiter 0x038 counts all eight short packets, both lines count every frame good and accepted, every event of the ordinary packets once and in order
     - none
   * - unknown_tail
     - packets of one data message followed by thirty unknown templates
     - latency of every data event, including the last one before the tail
     - R6
   * - degenerate
     - a level-1 group of 200 two-byte entries with empty level-2 groups, and three-level trees of empty groups, at line rate with a probe entry per packet
     - probe latency stays under the bound, so no backlog builds
     - R7
   * - line_rate0, line_rate1
     - one channel, both lines at full rate, 90 entries of 16 bytes per packet, 300 packets (12 short)
     - every entry delivered once and in order, latency
     - budgets
   * - ab_skew
     - B 100 us behind on channel 0, A 60 us behind on channel 1
     - no loss or duplicate, line bit of the leading copy, latency
     - R3
   * - ab_loss
     - losses on the leading line, on the lagging line and on both, spaced further apart than the skew
     - gap event only for the packet lost on both, every other packet once, latency of the held packets against their derived bounds
     - R3
   * - ab_fcs
     - forwarded copy with a bit error in a leaf field, in a group header, in the FCS alone, RX_ER on one byte, a frame that ends early, a dropped header, and a packet bad on both lines. The partner lags by 20 us on channel 0 and leads the failure by 3 us on channel 1. Last, a late copy of packet N whose number reads N + 1 arrives while N + 1 is expected
     - net events after voids, end-of-packet flags, gap for the packet with no good copy, the real N + 1 delivered after the false one fails, latency against the derived bounds of each failover
     - R5, S2
   * - ab_clock_stop
     - the leading line's clock stops for 40 us in mid-frame (channel 0) and for 25 us between frames (channel 1), then runs again
     - takeover by the kept copy, line-down events with the clock-stopped bit set and line-up events, rejoin without a register access, latency
     - R3, R5, R9
   * - swap
     - channel 0 loads a second image while idle between two bursts (book_refresh gains a root field, template 30 is new) and swaps
     - swap event with bank 0 and count 2 between the bursts, bank bit and fields of every later event, swap count register
     - none
   * - resets
     - each feed line reset alone through the domain reset register in mid-traffic. Line 0 (channel 0 A, 3 us ahead) is reset inside a packet. Line 3 (channel 1 B, 3 us ahead) is reset between two packets and starts the next one in the first cycle after the reset. Line 1 (channel 0 B) leads a short packet with line A 3 us behind, is reset while the packet is forwarded, and starts the following packet in the first cycle after the reset. Line 2 (channel 1 A, 3 us behind) is reset between two packets and then leads a short packet from the first cycle after the reset. Then the ctrl and tx domains, each followed by a read that starts at the pins in the first cycle after the pulse ends
     - the copies cut on lines 0 and 1 fail over to the partner line, line 1's next packet waits in its ring until the partner has delivered the cut one, the first frames after the resets of lines 1, 2 and 3 delivered by either line, one line-down event with the clock-stopped bit clear and one line-up event per line reset, no other loss or duplicate, scratch and the good-frame counters of all four lines kept, both reads answered
     - R4, R9, S4
   * - core_reset
     - the core domain reset while channel 0 forwards a packet whose copies are on both lines, channel 1 idle with its next frame starting in the first cycle after the reset
     - the cut packet's events only as a prefix, a sequence reset on each channel, everything from the next start word on exact, the restart's latency against its derived bound, frame counters kept, one overflow on each line whose frame the reset cut
     - R4
   * - link_reset
     - link 0 and later link 1 reset while their channel carries packets of 90 16-byte entries, B 3 us behind
     - one run of lost events per link and training, link sequence from 0, an event offered in the first cycle that the burst buffer takes words again, the other link untouched, latency against the outage's derived bound
     - R4, R10
   * - management_reset
     - the management receive domain reset twice in mid-traffic, first inside a padded 1,000-byte read request, then with a read that starts in the first receive cycle after the reset
     - no reply to the cut request, the write that caused each reset answered, the late read answered, every event exact within 2 us
     - R4
   * - ab_restart
     - channel 0 restarts from 8,000,001 to 1 on both lines, then at 900,000 on line A while line B is clocked but silent. Channel 1 wraps through 2^32-1 on both lines, restarts at 500,000 while line B is stopped, and then starts a new session three numbers back with later sending times
     - one sequence-reset event per restart with the previous expected number and the one-line flag, none at the wrap, the silent-partner restart taken after the gap timeout, the packets held behind each restart against their derived bounds
     - R1, S1, S3
   * - filter_line_rate0, filter_line_rate1
     - line_rate0 and line_rate1 with the filter on, each entry's instrument drawn from 16, 8 of them subscribed
     - every subscribed entry once and in order with its ordinal and label, no other entry, the first-event flag on the first entry sent or on the end of packet, latency, the packer's written and dropped counts, filter status
     - G1, budgets
   * - filter_full_set
     - channel 0 through five states, each change made between bursts: a full set from 0 to 0xFFFFFFFF with a packet that opens with unsubscribed entries, one in which nothing passes and one with null and absent instrument fields, then a full set that holds the keys of two scaled fields and a truncated one with keys above and below the set, 3 IDs over the first set, an empty set, and the filter off. Templates with an 8-byte mark, a mark off field 0 and no mark run throughout. Channel 1 keeps the filter off
     - every event, the end of packet flagged when nothing passes, no match past a short count, only unmarked templates through the empty set, no event with a misplaced or 8-byte mark, no ordinal and the flattener's flag with the filter off, each swap event's count, bank and enable, written and dropped counts, status after each change
     - F2, F3, G12
   * - filter_swap
     - both channels with packets of about 1,400 bytes back to back. Channel 0 loads a second set in mid-traffic, swaps to it, swaps back and swaps to a third. Channel 1 turns the filter on with a swap, off, and on again without one. Each change is written while a packet is in flight
     - one swap event per change at a boundary of its window, every packet before it under the old state and every one after it under the new state, latency, final status
     - G9
   * - filter_failover
     - ab_fcs with the filter on and 6 of 12 instruments subscribed: bit errors in the entry of the flagged event, in a later entry that passes and in the instrument field, a frame cut after the flagged entry, a packet in which nothing passes with a bit error, one that opens with unsubscribed entries with RX_ER on its last entry, and a packet bad on both lines
     - data events left after the voids with their ordinals and flags, the first-event rule over everything each failed packet sent, the end of packet flagged when nothing passes, latency against the derived bounds
     - F5, G5, G6
   * - filter_resets
     - the filter registers read before the filter is turned on, then bank 1 active on both channels. Channel 0 has five IDs of its second set written when the control domain is reset, and five of its third when the core domain is reset while a packet is forwarded, as in core_reset. The other three IDs of each set are written by a request that starts at the management pins in the first cycle after the reset, and each set takes over in mid-traffic
     - registers cleared as the board reset leaves them, status and wanted enable read as before the control reset, set, enable and bank kept through both resets, the late writes answered with status 0 and their IDs in the new sets, the swap events in their windows, and the checks of core_reset
     - F1, G13, R4

Resets
~~~~~~

A case pulses a domain's reset through the domain reset register and states a window for its assertion. The assertion has come 1.09 to 1.13 us after the request was sent in every run, so the window runs from 0.6 to 1.8 us after it, and 81.92 us later for tx and ctrl, whose pulses are delayed by 4,096 control cycles. The testbench fails the run when an assertion falls outside its window or a window sees none. The domain and every crossing into it count as open again 2 us after the assertion. The model refuses a case in which a copy starts inside that time or ends inside the window, because the reset could take it either way. A copy that ends after the window is cut, even when it ends before the domain is open again.

In every run so far a receive domain has left reset 1.95 us after the request. Line 1's reset in the resets case states a window of 0.6 to 1.4 us, so that the short frame it cuts can end after the window and before the domain leaves reset, and the next frame can start in the first cycle after it.

The model turns the reset table into these rules:

.. list-table::
   :header-rows: 1

   * - Reset
     - What the checker accepts
   * - rx0 to rx3
     - the copy on the line's pins during the reset fails and its packet fails over as for a stopped clock. A frame that starts in the first cycle after the reset may be refused, because the filter takes no frame until its entries are loaded again, so its packet may come from either line and its bound adds the partner copy's lag. One line-down event with the clock-stopped bit clear and one line-up event must come. Every other event is exact
   * - rx4
     - no event changes. A request frame on the pins during the reset gets no reply, and a reply to it fails the run
   * - tx, ctrl
     - no event changes. A request that starts after the pulse ends is answered
   * - core
     - packets whose forwarded copy ended 3 us before the earliest assertion are exact. A packet whose forwarding began before the reset may show any prefix of its events, its end-of-packet event included, and nothing after it. Then comes a sequence reset with the first number offered after the reset on either line, 0 as the previous number, and the one-line flag set only if one line offered a copy. From that packet on every event is exact, the first one as a restart. Line events of any line may come or not
   * - link0, link1
     - from the first packet whose forwarded copy ends within 3 us of the earliest assertion, one run of up to 343 consecutive events may be missing (the burst buffer, the event on the pins and the one the packer was writing). Each missing data event's entry must have reached the pins before the training began. Link errors are accepted only from that point to the training, a training must follow, and the link sequence restarts at 0. Every other event is exact

Each reset is followed by an access in the first cycle after it ends. The testbench checks where it can see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Access
     - Check
   * - rx0 to rx3
     - a frame whose first byte is at the line's pins at the first RXC edge after the receive domain leaves reset (lines 1, 2 and 3)
     - first byte within one receive cycle, the packet delivered once
   * - rx4
     - a read request whose first byte is at the management pins at the first RXC edge after the receive domain leaves reset
     - first byte within one receive cycle, the read answered
   * - tx, ctrl
     - the same read, at the first receive edge after the pulse ends
     - first byte within one receive cycle, the read answered
   * - core
     - a frame on line 2 whose first byte is at the pins in the first core cycle after the core reset ends
     - first byte within one core cycle, the packet kept and delivered
   * - link0, link1
     - the event that the packer has waiting when the burst buffer opens again
     - an event offered in the first core cycle in which the buffer takes words

Subscription filter
~~~~~~~~~~~~~~~~~~~

A change of the filter's set or enable takes effect at the first packet boundary after its control write reaches the packer, and which boundary that is depends on the traffic. The model gives each change a window of packets. A packet comes before the window when its end of packet has reached the packer before the earliest time the write can arrive, and after it when its first beat cannot reach the packer before the latest time the change can be applied. The checker accepts the subscription swap event at any boundary of the window, holds every packet before the event to the old state and every packet after it to the new one, and fails on a swap event anywhere else and on a window that passes without one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - control write at the packer, after its request leaves the host
     - 0.6 to 1.8 us, the window of the domain reset writes
   * - request toggle into the core and the change applied at an idle boundary
     - 0.2 us
   * - a packet's end of packet at the packer, after its copy's last byte at the pins
     - 1.5 us at most (the budgets give 0.52 us to the packer)
   * - margin of nominal times against the drifting clocks
     - 0.5 us plus 200 ppm of the time

A change made between two bursts falls on one boundary, and one written while a packet is in flight gives a window of one or two packets. The model refuses a change whose window lies next to a gap, sequence-reset or schema-swap event, and a change in a case with a link reset. The packer's counts of data events written and dropped are checked only where every change falls between bursts and no copy fails, because elsewhere they depend on timing. The model takes the packer's capacity of 8 IDs a bank, which the status register also gives, so a full set is 8 IDs.

In filter_resets the management request that starts in the first cycle after the control reset writes three shadow IDs, and so does the one in the first cycle after the core reset. Both must be answered with status 0 and their IDs must take part in the next set. The core domain counts as in reset for two control cycles after its reset ends, and the request reaches the bus about a microsecond after its first byte, so it is not refused. The registers read before the filter is turned on show the state after the board reset at the start of the run, not a board reset of a loaded filter, which the testbench cannot apply twice.

Planted expectations
~~~~~~~~~~~~~~~~~~~~

``run_top.py --plant`` runs a case with the model wrong about one rule, or with a stimulus that one check must reject, and ``make top-full`` checks that each fails with its message.

.. list-table::
   :header-rows: 1

   * - Plant
     - Case
     - Wrong expectation
     - Failure seen
   * - no_core_loss
     - core_reset
     - no loss at the core reset
     - unexpected event (the sequence reset)
   * - no_link_loss
     - link_reset
     - no loss at the link resets
     - link CRC error, missing events
   * - no_line_loss
     - resets
     - line 0's copy during its reset taken as good
     - event mismatch
   * - reply_to_cut
     - management_reset
     - a reply to the request cut by the reset
     - no reply
   * - early_window
     - core_reset
     - a reset window that ends before the assertion
     - reset outside every window
   * - plain_bounds
     - ab_loss
     - every entry held to 2 us
     - latency over the bound of 2000.0 ns
   * - idle_link_reset
     - link_reset
     - link 0 reset while its channel is idle, a bad stimulus rather than a bad model
     - no event offered in the first cycle
   * - no_rx1_loss
     - resets
     - line 1's copy during its reset taken as good
     - unexpected event (the void of the cut packet)
   * - stopped_reason
     - resets
     - the line resets' line-down events with the clock-stopped bit set
     - unexpected event (line 0's line-down with the bit clear)
   * - late_rx2_access
     - resets
     - line 2's first frame after its reset started 1 us late, a bad stimulus
     - first byte later than the first cycle
   * - reset_reason
     - ab_clock_stop
     - the clock stops' line-down events with the clock-stopped bit clear
     - unexpected event (line 0's line-down with the bit set)
   * - subscribed_dropped
     - filter_line_rate0
     - the largest subscribed ID left out of the set
     - event mismatch or unexpected event (an event of that instrument)
   * - ordinals_after_filter
     - filter_line_rate1
     - ordinals counted over the events that pass
     - event mismatch
   * - last_slot
     - filter_full_set
     - the full set searched over 15 slots
     - event mismatch or unexpected event (an event of the ID in slot 15)
   * - window_before_write
     - filter_swap
     - channel 0's first swap window placed 150 us before its write
     - unexpected event
   * - flag_not_owed
     - filter_failover
     - no first-event flag again after the void that covers the flagged event
     - data event mismatch in the failed packet
   * - ctrl_shadow_lost
     - filter_resets
     - the IDs written before the control reset taken as lost
     - event mismatch or unexpected event
   * - core_shadow_lost
     - filter_resets
     - the IDs written before the core reset taken as lost
     - event mismatch or unexpected event

Checker self-tests
~~~~~~~~~~~~~~~~~~

``tests/unit/checker`` runs the link monitor alone, fed by the link model, and plants one fault per run. Each planted fault must fail the run with its own message, and the clean runs must pass. The management host is run the same way against a responder that sends canned replies, and the RGMII source against a DDR sampler.

.. list-table::
   :header-rows: 1

   * - Run
     - Planted input
     - Expected verdict
   * - clean
     - three packets, 15 events
     - pass, 15 matched
   * - mid_stream
     - monitor started after training, off a word boundary
     - pass, aligned from a start word
   * - wrong_crc
     - one start word with a wrong CRC
     - fail: CRC, missing event
   * - dropped
     - one data event left out
     - fail: missing event
   * - duplicated
     - one data event sent twice
     - fail: duplicate event
   * - wrong_bit
     - one field bit flipped
     - fail: event mismatch
   * - late
     - events 2.1 us after their entries
     - fail: over the bound
   * - just_in_time
     - events 1.8 us after their entries
     - pass
   * - sequence_skip
     - link sequence skips a number
     - fail: link sequence
   * - void
     - a wrong event voided and sent again
     - pass
   * - void_short
     - a void that leaves a wrong event in place
     - fail: data event mismatch
   * - missing_floating
     - a required line-down event never sent
     - fail: floating event never arrived
   * - floating_in_window
     - a line-down event between the events of a failed packet
     - pass
   * - good_failed_end
     - an end-of-packet event claiming a good FCS before the replacement
     - fail: end of a failed copy
   * - held_within, held_over
     - a packet 3.5 us late against a derived bound of 4 us, then of 3 us
     - pass, then fail: over the bound of 3000.0 ns
   * - cut_prefix
     - two of the events of a packet cut by a core reset, then the sequence reset
     - pass, three events never sent
   * - cut_hole, cut_late
     - the first and third events of the cut packet, or one of its events after the restart
     - fail: unexpected event, event after the last expected one
   * - link_reset
     - an event cut on the pins, training, two events lost, the rest from link sequence 0
     - pass, two events lost
   * - link_reset_untrained, link_reset_two_holes, link_reset_late_entry, link_error_unexpected
     - no training after the reset point, a second run of lost events, a lost event whose entry came after the training, the cut event without a reset point
     - fail: no training followed, missing event, entry came after the training began, CRC
   * - management correct
     - ARP, write and read answered as the protocol requires
     - pass
   * - management wrong_word, bad_fcs, ip_checksum, missing, tx_error
     - one read word flipped, a reply FCS broken, an IP header checksum broken, a reply never sent, a reply ended with TX_ER
     - fail: reply differs, reply FCS, reply differs, no reply, reply with TX_ER
   * - management arp_retry
     - first ARP request unanswered
     - pass on the retry
   * - rgmii ``drift_+99``, ``drift_-99``, ``drift_+0``
     - frames at the drift limits, one byte with RX_ER, a clock stop
     - pass: bytes, RX_ER place, marked byte times, eye and period checked

Interpretations
~~~~~~~~~~~~~~~

The model takes the points below where the formats leave a choice. Each is checked exactly, so a design that chooses otherwise fails until the specification settles it.

- A header length of 8 is written as 0 in the 3-bit field of the group entry.
- Entries that fit the message produce their events, and the first entry past the end gives code 6. Checks at a group header run in the order header past the message, block length bound, count bound.
- A non-leaf group at level 3, or a level field that differs from the group's depth, gives code 7 when the walker reaches that group. The cases reach it before any data event of the message, so an earlier check gives the same events.
- A root block past the end of the message gives code 6.
- A message error event for codes 1 and 2 leaves its template ID unchecked, since the field may lie outside the message.
- The end-of-packet message count includes unknown templates and the message that ended the packet. Its data event count is the number of data events left after voids.
- A data event of a template without groups has leaf group index 0.
- The line bit is left unchecked when both copies of a packet start within 2 us of each other, for the first packet, for a restart, for the packet after a gap and for a packet whose forwarded copy fails.
- After a core reset the sequence reset carries 0 as the previous number, because the arbiter has forgotten E.
- A frame that the feed FIFO refuses while the core is in reset counts once as an overflow, also when it began before the reset.
- A restart is accepted once every live line has delivered a whole copy with the new number.
- Whether the partner copy counts as kept (end-of-packet bit 1) depends on whether it had arrived when the forwarded copy failed, so that bit is checked only for packets without a failed copy.
- With the subscription filter off, an event sent again after a void from ordinal 0 does not carry the first-event bit (flattener, Events), so the first data event left after the voids carries it only when no such void came. Whether one comes depends on how far the forwarded copy got before it failed, so that bit is checked only for packets without a failed copy. With the filter on, the packer owns the bit, and the first event left after the voids carries it in every case, so it is checked there too.
- The derived latency bounds of held packets count their events before the filter, so they are looser with the filter on.

What is not covered
~~~~~~~~~~~~~~~~~~~

- Lines 1 and 2 never lose their clock at the top level. They are reset by register, and their clock monitors are the same as those of lines 0 and 3, whose clocks are stopped.
- Line 0's reset is not followed by a frame in its first cycle, because the frame that it cuts is still on the pins when the reset ends.
- The clock-stopped bit of the line-down events at start-up and after a core reset is not checked.
- The model refuses a core reset in a case with a swap or with a fault on a packet that the reset cuts, so no case combines them.
- How many events a link reset loses is bounded and placed, not predicted.
- No top-level case refuses a filter write, because whether a write meets a pending change or a core reset cannot be placed from the pins to the cycle. No case requests a filter change during a re-send, combines one with a link reset or a schema swap, or reads the filter status while a change is pending or the core is in reset. The packer's unit cases cover these.
- The event testbench needs Verilator. The four-state run in Icarus uses a small bench of its own (``tb_four_state``) that drives idle inputs and checks only that the 65 output bits (every output pin and both MDIO pins) are known in every nanosecond from 100 to 120 us after the board reset is released. ``tests/top/test_four_state.py`` also runs it on two copies of the design that leave an output unknown, and each must fail.
- Icarus takes an unknown ``if`` condition in the RTL as false. An unknown flop that only steers branches therefore does not reach the pins in the four-state run, and only unknowns carried as data are found.
