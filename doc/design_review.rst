Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each reading worked concrete cases through the plan and recomputed its budgets. A second reading added the cases S1 to S4, and a reading of the counter bank plan (specification, clock domain crossings, Counter bank) before its RTL added C1 to C6. Every row below held for the plan as reviewed, and the fix is now part of the specification. The last column names the test or run that must show the fix, and its status is kept in the README's known issues until that test passes.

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
     - Done in part. The field entry marks the instrument ID field (bit 31) from the first release, and the packer takes the mark with every field and leaves the field unchanged. We kept this half because the descriptor format had the bit to spare. The RAM half is open. The packer was built without block RAM (staging in flip-flops, powers of ten in a small table), and a block kept in it now would hold nothing. A table of one bit for each of 16,384 instruments is one DP16KD in its 16K x 1 form per packer, two in all, taken from the 100 blocks that the design leaves free (108 of 208 used in run 4), so the design would use 110. One block is more than a tenth of the plan's six blocks (0.6) and of the packer's none, so the second release's RAM limit is not met.
     - flattener unit cases, which compare every field entry at the packer port with the mark set on a leaf field, packer case ``test_instrument_mark_passes_fields_unchanged``, per-unit synthesis figures in runs/units/packer.md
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
