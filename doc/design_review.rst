Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each reading worked concrete cases through the plan and recomputed its budgets. A second reading added the cases S1 to S4, and a reading of the counter bank plan (specification, clock domain crossings, Counter bank) before its RTL added C1 to C6. For the second release, a reading of the architecture's subscription filter plan gave F1 to F5, and a reading of the specification's Subscription filter section before its RTL gave G1 to G14. Every row below held for the plan as reviewed, and the fix is now part of the specification. The last column names the test or run that must show the fix, and its status is kept in the README's known issues until that test passes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The exchange restarts at 1 while the card expects 8,000,001, or the sequence wraps through 2^32-1. Every new packet is taken as a duplicate and the channel stays dark.
     - critical
     - Serial-number compare within a 2^16 window. A number outside it, seen on every live line, reloads the expected number and sends a sequence-reset event.
     - arbiter cases ``restart_in_window`` and ``wrap``, top-level case ``ab_restart``
   * - R2
     - A bit error sets a message size to 0. The decoder re-reads the same header for ever, the rings fill and only gaps leave. Sizes 1 to 7 crawl through the packet.
     - critical
     - A message size below the header or past the packet ends the packet with an error event. A void or abort always stops the walker.
     - top-level case ``malformed``, flattener unit cases for codes 1 to 8
   * - R3
     - B lags A by 70 to 100 us and A's copy fails. A 50 us timeout declared the gap before B's copy arrived.
     - major
     - Gap at once when the partner is down or past the number. The timeout covers only a silent live partner and defaults to 115 us, which fits the 16 KB ring.
     - top-level case ``ab_skew``, arbiter cases ``loss_with_skew`` and ``clock_stop``
   * - R4
     - The core resets alone while the link side of the burst buffer is behind. The link side sees a pointer jump and sends about 91 stale events with good CRCs.
     - major
     - Every asynchronous FIFO holds both ports closed until both pointers are zero and both resets are released. Readers restart at a frame or event boundary.
     - async_fifo cases in tests/unit/common, top-level case ``resets``
   * - R5
     - The forwarded copy fails after 90 events have left. Replaying all of them costs 9.75 us of link time and the next packets miss 2 us for about 40 us.
     - major
     - Compare the kept copy with the forwarded prefix and re-send only from the first entry that depends on a differing byte. The residual for a large re-send is derived in the budgets and listed as a known issue.
     - flattener compare-and-resume cases, top-level case ``ab_fcs`` with latency
   * - R6
     - A "last of packet" flag makes the last data event wait for the rest of the packet, 9.6 us for thirty unknown messages.
     - major
     - No such flag. An end-of-packet control event carries the verdict.
     - top-level case ``unknown_tail``
   * - R7
     - A level-1 group of 200 entries, each a 2-byte block and an empty level-2 group, takes 400 two-cycle steps (10.7 us) for 8.0 us of wire time.
     - major
     - One-cycle steps for count-zero headers, non-leaf headers and a non-leaf entry with its first nested header. Only a leaf header with a count takes the multiply-add.
     - top-level case ``degenerate``, flattener out-of-context timing in runs/units/flattener.md
   * - R8
     - A tenth of a packer (260 LUTs, 0.6 block RAM) cannot hold a subscription table for thousands of instruments.
     - major
     - Closed by the second release. The field entry marks the instrument ID field (bit 31), and the subscription filter keeps a sorted set of IDs per channel in LUT RAM with a binary search in place of a bit per instrument in block RAM, so no block RAM is added and the packer grows by less than a tenth. A set covers as many instruments as its capacity (packer, Subscription filter, Capacity), not thousands, and a capacity below 32 stands in the known issues.
     - flattener unit cases, which compare every field entry at the packer port with the mark set on a leaf field, packer case ``test_instrument_mark_passes_fields_unchanged``, the filter's packer cases in ``test_packer_filter.py``, per-unit synthesis figures before and after the filter in runs/units/packer.md
   * - R9
     - Line counters kept in the receive domain clear when a stopped clock holds that domain in reset.
     - minor
     - The receive domain sends counted events across, and the counters live in the control domain.
     - ``test_count_crossing[source_reset]`` in tests/unit/common, top-level case ``ab_clock_stop``
   * - R10
     - A one-way link receiver that loses word alignment cannot ask for training.
     - minor
     - The receiver aligns from any start word, and training is sent after each link reset and on command.
     - egress unit cases, top-level link monitor aligning from start words
   * - R11
     - ecppll picks a 625 MHz VCO for the core PLL, giving 78.1 and 52.1 MHz.
     - minor
     - PLL UL dividers entered by hand (VCO 750 MHz, dividers 6, 6 at 90 degrees, 10, 15).
     - PLL model cases in tests/unit/ecp5, routed timing of the skeleton in runs/skeleton
   * - S1
     - The exchange restarts after 20,000 packets. The new numbers lie inside the 2^16 window and are dropped as duplicates with no gap or reset event.
     - critical
     - A good packet with an old number and a later sending time than the last confirmed packet starts a new session.
     - arbiter case ``restart_in_window`` in tests/unit/arbiter/cases_from_model, top-level case ``ab_restart``
   * - S2
     - A corrupted copy of 1000 reads 1001, is forwarded and fails its FCS, and after the timeout 1001 is declared missing. The real 1001 arrives later and is dropped as old.
     - major
     - A failed forwarded copy is voided but its number stays expected until a good packet with a later number arrives or the timeout rules apply.
     - arbiter case ``corrupted_duplicate``, top-level case ``ab_fcs``
   * - S3
     - Line B is clocked but silent. The exchange restarts outside the window, and a restart seen only on A is never accepted.
     - major
     - When the other live line delivers nothing within the gap timeout, a restart is accepted from good packets on one line.
     - arbiter case ``silent_partner_restart``
   * - S4
     - A control-domain reset changes the filter entries under a running receive domain, which can sample a mixture of old and new bits.
     - major
     - Each reader keeps an active copy in its own domain, loaded by handshake at its frame or packet boundary. A control reset does not change the copy.
     - ``test_config_crossing[control_reset]`` in tests/unit/common, top-level case ``resets``
   * - C1
     - A register read and the scanner both need the counter RAM. A second asynchronous read port doubles every TRELLIS_DPR16X4, 208 cells in all.
     - minor
     - One RAM copy. A register read takes the read port for one cycle and the scanner waits, so the bound between visits becomes (2N + 1) x 2.5005 + 2 counts, 59.5 for the largest bank of 11.
     - ``test_counter_bank``, elaboration check on ``COUNTERS`` against ``TALLY_BITS``
   * - C2
     - An asynchronous source reset gates the enable of a binary tally. A partial carry update corrupts the tally, and its gray code jumps by up to 63 counts.
     - major
     - The source keeps only a gray counter, registered, so an enable cut by the reset changes at most one bit. The same change applies to ``count_crossing``.
     - ``test_counter_bank`` source reset cases, ``test_count_crossing[source_reset]``
   * - C3
     - At the design's bank sizes the largest tally difference at a visit is about 31, so the assertion that it stays below 2^6 - 1 can never fire.
     - minor
     - The bank's testbench also runs with 4-bit tallies just inside and just outside the bound, so the assertion is seen to fail.
     - ``test_counter_bank``
   * - C4
     - The packer's register 0x010 adds two counters read in one cycle, which one read port cannot give.
     - minor
     - The two words are read in successive cycles and the access is acknowledged a cycle later. The sum is of values the bank held.
     - ``test_packer_registers``: ``test_null_sum_from_each_field_slot``, ``test_back_to_back_reads``, ``test_reads_while_counters_increment_every_core_cycle``, ``test_read_in_first_cycle_after_control_reset``
   * - C5
     - The interface document says an increment shows four or five control edges later and that the packer's 0x000 equals 0x004 + 0x008 in one cycle. Neither holds with a scanner.
     - minor
     - Both statements are rewritten by the bank's figures (N + 4 control edges plus read waits).
     - document rendering in CI, ``test_counter_bank`` latency case
   * - C6
     - A register read of a word written in the previous cycle has no timing arc, because nextpnr gives LUT RAM no write-clock-to-output delay.
     - minor
     - The 20 ns control period covers it, and the scanner's pipeline is shallower than the smallest bank.
     - routed timing of the control clock in runs/full
   * - F1
     - Bank 1 is active and 10 of 32 IDs of the next set are written when the core is reset alone. The bank select comes back as 0 with the enable on, so a half-written set filters the next packet. A control reset alone clears the enable mid-packet.
     - critical
     - Enable, active bank and pending change are cleared only by the board reset and loss of lock, with the request in the control domain and the applied values in the core, and shadow writes are refused while either domain is in reset.
     - packer cases ``test_core_reset_during_update``, ``test_control_reset_during_update``, ``test_shadow_write_refused_for_two_cycles_after_core_reset``, top-level case ``filter_resets``
   * - F2
     - No 32-bit value can mark a slot empty, so a set of 20 over a set of 32 leaves 12 stale IDs that pass.
     - major
     - Each bank has a count written with its IDs in ascending order, and no slot at or past the count is probed. A count of zero passes no marked data event.
     - packer cases ``test_short_set_over_long_set``, ``test_empty_set_passes_no_data_event``, ``test_ids_zero_and_all_ones``
   * - F3
     - Five three-way probes reach 31 slots, so the ID in slot 31 of a full set of 32 is dropped on every event.
     - major
     - A search over n slots takes ceil(log2(n + 1)) probes, and the specification derives capacity and probe count together.
     - packer cases ``test_full_set_first_and_last_slots``, ``test_every_set_size``
   * - F4
     - Two banks of 32 IDs with their read choice, compare and control exceed the tenth of a packer.
     - major
     - The capacity is set by the budget in LUT4 sites, confirmed by synthesis of the packer with the filter before its RTL was committed, with the block RAM reservation withdrawn.
     - packer synthesis before and after in runs/units/packer.md
   * - F5
     - The first-of-packet flag is carried only by a packet's first event, so filtering that event leaves the packet with no start marker.
     - major
     - The flag goes on the first event of the packet that is sent, the end of packet when none passes, and again after a void that covers the flagged event.
     - packer cases ``test_packet_opening_with_unsubscribed_entry``, ``test_fully_filtered_packet``, ``test_void_and_first_event_flag``, top-level case ``filter_failover``
   * - G1
     - With the key in the last of six beats, the finished event waits 5 cycles for its search while the next event cannot enter, so an event takes 11 cycles, below the rate the lines offer.
     - critical
     - The key is field 0 of the field list, in slot 0 of the first beat, so its search runs while the later beats arrive. A mark on any other field drops the event.
     - packer cases ``test_rate_with_filter_on``, ``test_search_latency``, top-level line-rate cases with the filter on
   * - G2
     - Synthesis of the search alone puts two banks of 16 at 344 LUT4 sites against 346, not at the estimate of 313.
     - major
     - The key comes from slot 0 only, and the capacity is set by the packer's synthesis with the whole filter: 2 x 16 grew the packer by 469 sites, so the capacity is 8, both banks in one RAM depth, at 340. The capacity below 32 stands in the known issues.
     - packer synthesis before and after in runs/units/packer.md
   * - G3
     - The core reads the shadow LUT RAM and registers written on the control clock through no crossing cell, and the crossing check fails 186 paths.
     - major
     - The RAM, counts, wanted values and request toggle are one cell, ``subscription_store``, sanctioned by the crossing check only with its own synchronized request. The applied state returns through a ``config_crossing``.
     - ``make signoff`` crossing report of each seed, crossing check cases in tests/unit/signoff
   * - G4
     - After a core reset that loses the swap event, a consumer cannot tell whether data events carry ordinals, and applies a void to the wrong events.
     - major
     - Every data event sent with the filter on has word 3 bit 31 set, and only changes that send an event add to the change count.
     - packer cases ``test_ordinals_with_filter_on``, ``test_core_reset_during_update``
   * - G5
     - The kept copy's entries before the first difference are not sent again, so a packer that counts received events numbers the re-sent ones wrongly.
     - minor
     - The packer takes its count up again from each void's ordinal.
     - packer case ``test_void_and_first_event_flag``, top-level case ``filter_failover``
   * - G6
     - Read literally, "every data event from that ordinal on is void" also drops the re-sent events after the void.
     - minor
     - The consumer rule covers only the events received before the void.
     - reference model cases in tests/unit/refmodel
   * - G7
     - Leaf groups of block length zero give up to 1,023 events in 3 bytes, so a 12-bit ordinal wraps inside a packet.
     - minor
     - The limit is stated, and a packet of more than 4,095 data events stands in the known issues.
     - none, listed
   * - G8
     - The probe loop through the midpoint adder, the LUT RAM, the bank choice and the compare reached 78.8 and 89.2 MHz alone.
     - minor
     - Both next probe addresses are formed ahead of the compare.
     - out-of-context timing of the packer in runs/units/packer.md
   * - G9
     - The injection condition holds in every idle cycle until the first swap event is handed over, so one change could send several events.
     - minor
     - One change in flight, with a flag cleared at the hand-over or the core reset, and the core answers by copying the request.
     - packer cases ``test_filter_turned_on_and_off``, ``test_core_reset_during_update``
   * - G10
     - With the burst buffer holding the packer back, the flattener offers a beat in every cycle the packer can take one, so a change that waits for a cycle with no beat can wait for the whole backlog.
     - minor
     - At a boundary the packer holds ``in_ready`` low for one advancing cycle and injects the swap event then.
     - packer case ``test_swap_requested_inside_packet`` with the burst buffer throttled
   * - G11
     - A core reset at the swap event's hand-over can load the answer but not the applied bank, so the host sees the change done while the old bank stays active.
     - minor
     - The applied values, answer and count load from one apply strobe, a flop with no reset set a cycle ahead.
     - RTL reading, recorded in runs/units/packer.md. A simulation cannot show this hazard.
   * - G12
     - The ID order is not stated as unsigned, a marked 8-byte field matches on its low 32 bits, and two marked fields in one beat have no winner.
     - minor
     - Ascending unsigned order. A marked field of 8 bytes, or a mark on any field but field 0, drops the event.
     - packer cases ``test_key_width_rules``, ``test_first_marked_field_is_the_key``, ``test_ids_zero_and_all_ones``
   * - G13
     - The plan leaves the filter on across a board reset, where the architecture turns it off.
     - minor
     - The board reset and loss of lock clear the filter's state in both domains.
     - top-level case ``filter_resets``
   * - G14
     - The crossing table listed six packer counters, the control reset row named a slave reset that the packer does not take, and the core reset row gave two outcomes for the first access.
     - minor
     - The documents were brought into line.
     - document rendering in CI
