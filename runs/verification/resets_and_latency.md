# Domain resets and held-packet latency at the top level

Until this round the top-level cases reset line 0, ctrl and tx, and the four cases that hold packets in a ring (ab_loss, ab_fcs, ab_restart and the line reset of resets) reported their latency without failing on it. We added the cases core_reset, link_reset and management_reset, gave resets a reset of line 3 and reads that start in the first receive cycle after the ctrl and tx pulses, and made the model state each reset's loss from the reset table. The model also gives every packet a latency bound, 2 us or the residual that the budgets derive for the hold it meets, and the checker now fails every case on an event over its bound.

All runs used Verilator 5.046 through `tests/top/run_top.py --commit`, which builds the RTL of the named commit exported with `git archive`, so RTL edits not yet committed took no part.

## Runs

| Run | Testbench and model | RTL | Result |
|---|---|---|---|
| short cases smoke, malformed, ab_clock_stop, core_reset, link_reset, management_reset, resets, ab_loss, ab_fcs, ab_restart | 77999d8 less its docs | cdbb341 | 10 passed |
| every case at full length, two runners side by side | 604a55f, except that resets already had line 3's reset of 987cb97 | 604a55f | 16 passed, 14 min with the build |
| six planted expectations, short | 604a55f, cases of 987cb97 | 604a55f | 6 failed as planted |
| CI short set, resets short and full, the seven other cases of this round at full length | 987cb97 | 1fc65db | 4, 2 and 7 passed |
| idle_link_reset, short | the link check's bad stimulus | 1fc65db | failed as planted |

The full-length figures, link 0 then link 1 (604a55f):

| Case | Checks | Latency max, entries held to 2 us (ns) | Latency max against the largest derived bound (ns) |
|---|---|---|---|
| ab_loss | 3,263 | 1,130.0, 1,108.7 | 23,251.2 of 27,458.3, 10,460.6 of 15,325.0 |
| ab_fcs | 2,506 | 1,034.4, 1,016.4 | 9,883.4 of 15,758.3, 5,826.4 of 9,605.0 |
| ab_restart | 3,290 | 873.9, 870.2 | 114,618.0 of 118,950.0, 3,238.2 of 6,225.0 |
| core_reset | 3,554 | 964.3, 965.0 | 5,676.1 of 6,766.7, 5,579.3 of 6,658.3 |
| link_reset | 5,546 | 979.9, 981.3 | 3,037.0 of 5,753.3, 3,039.0 of 5,753.3 |
| management_reset | 3,588 | 965.9, 967.0 | none held |
| resets (987cb97 on 1fc65db) | 5,312 | 992.4, 992.2 | none held beyond the first packet and line 3's first frame |
| the other nine cases | as before | 1,144.9 at most (smoke) | first packet only, 1,255.3 at most against 2,216.7 |

Every event that the model holds to a derived bound came in under it, and the smallest room left under any derived bound was 960.0 ns. On 1fc65db, with the counter banks and the rebuilt packer, the same cases passed with every figure within 35 ns of these (ab_loss 23,267.9 and 10,477.2 ns, ab_fcs 9,891.7 and 5,843.1 ns, ab_restart 114,651.3 and 3,254.9 ns, core_reset 5,692.8 and 5,596.0 ns, link_reset 3,037.0 and 3,039.0 ns, entries held to 2 us at most 1,146.7 ns), and the smallest room under a derived bound was 943.4 ns. The latency of the held packets is the residual of the budgets and still misses the external 2 us: 23.3 us after a loss on the leading line with 50 us of skew, 9.9 us after a failover with the kept copy 20 us behind, 114.6 us behind a restart whose partner is silent, 5.7 us after a core reset and 3.0 us after a link reset.

## What the resets showed

Each pulsed reset asserted 1.090 us after its request left the host, in every run and on every commit, and 81.92 us later for tx and ctrl, so each fell inside the window that its case states (0.6 to 1.8 us). The receive domains left reset 0.83 us after assertion, the core and link domains 0.33 to 0.35 us after it.

- Core reset: on channel 0, 28 of the 49 events of the packet in flight (its end-of-packet event included) were never sent and the 21 before them were, then each channel sent a sequence reset with 0 as the previous number and went on exactly from the next start word. Lines 0 and 1 counted one FIFO overflow each, the frames that the reset cut, and the frame counters kept their values. Line 2's frame started 4.9 ns after the reset ended and was delivered.
- Link reset: each link lost 2 events and cut one on the pins (`NOTE 384.987 us: link 0 at its reset: CRC 1fb3`), then trained and restarted its sequence at 0. The burst buffer took words again 56.7 ns after each link reset ended, and the packer had an event waiting in that cycle. The other link saw nothing.
- Management receive reset: the padded read on the pins during the first reset got no reply, and the read that started 8.0 ns after the second reset ended was answered.
- Line 3's frame in its first receive cycle after its reset was taken by the filter, since the packet left with line bit 1. The specification lets the filter refuse it while its entries load again, so the model accepts either line.
- The ctrl and tx reads, 6.8 and 4.3 ns after their pulses ended, were both answered at the first try.

The line 0 reset of resets had 39 entries over 2 us, up to 3,873.6 ns, in the release record of f95a9b7. They were measured from the pin times of line 0's copy, which the reset had discarded. Once the model fails that copy, the entries are measured from line B and the case holds every entry to 2 us (967.4 ns at most).

| Figure | before (f95a9b7) | after (604a55f) |
|---|---|---|
| resets, link 0 latency max | 3,873.6 ns, 39 over 2 us, reported | 967.4 ns, held to 2 us |
| ab_loss, link 0 latency max | 23,232.5 ns, reported | 23,251.2 ns against derived bounds |
| ab_restart, link 0 latency max | 109,721.0 ns, reported | 114,618.0 ns against derived bounds, the restart packets included |
| domains reset alone at the top level | rx0, ctrl, tx | rx0, rx3, rx4, tx, core, ctrl, link0, link1 |

## Checks seen to fail

- The first core_reset run (24e65e9) failed its own first-cycle check on line 3, whose frame the case started 3 us after the reset on purpose (`line 3: first byte 3004.0 ns after the reset ended`). Line 3 now waits for its time instead.
- Each planted expectation failed with its message: no_core_loss (unexpected event, the sequence reset), no_link_loss (link 0 CRC), no_line_loss (event mismatch), reply_to_cut (no reply), early_window (reset outside every window), plain_bounds (latency over the bound of 2000.0 ns).
- The link check of the first cycle failed once on a bad stimulus, link 0 reset while its channel was idle (idle_link_reset on 1fc65db): `link 0: no event offered in the first cycle the burst buffer took words after the reset`.
- The ten new checker self-tests in `tests/unit/checker` pass on the clean inputs and fail on the planted ones.

## Each feed line alone, and the line-down reason

The resets case later gained a reset of line 1 and one of line 2 (commit `edb5cd3`), so every feed line is reset alone in mid-traffic. Line 1 leads a short packet of 8 entries with line A 3 us behind, and its reset cuts that copy while it is forwarded. Line 1 then starts the next packet in its first receive cycle after the reset. Line 2, the lagging line of channel 1, is reset between two packets and then leads a short packet from its first cycle after the reset. The line-down event of every line reset must now carry the reset reason (bit clear), where the case had masked that word, and the clock stops of ab_clock_stop must carry the stopped-clock reason. The frame counters of all four lines are read at the end, less the frames that a line's own reset cut.

The line 1 reset asserted 1.12 to 1.13 us after its request and the receive domain left reset about 1.95 us after it, so that reset states a narrower window (0.6 to 1.4 us) and its cut frame ends 1.6 us after the request, between the assertion and the release. The model counts a copy that ends after the window as cut, where it had refused such a case before.

| Run | Result |
|---|---|
| resets, short, before the change (24 packets) | pass, 2,201 checks, 39 s |
| resets, short and full | pass, 2,509 and 5,267 checks, 34 and 76 s |
| ab_clock_stop, short and full | pass, 1,028 and 2,903 checks |
| core_reset full, management_reset short | pass, 3,553 and 1,147 checks |
| the release runs of `65243f5` | all 16 cases and 11 planted expectations as expected (runs/release) |

On the RTL, line 1's cut packet was voided after two events and delivered from line A, and the packet that line 1 started in its first cycle after the reset waited in its ring until then, which took its entries to 2,250.4 ns against the derived bound of 17,689.7 ns. Line 2's first frame after its reset was taken, and its packet left from line A. Every line reset gave one line-down event with the reason bit clear and one line-up event, and the clock stops of ab_clock_stop gave the bit set.

Each new planted expectation failed with its own message: no_rx1_loss (`unexpected event 00000003 00001b60`, the void of the cut packet), stopped_reason (an unexpected line-down with the bit clear), late_rx2_access (`line 2: first byte 1008.0 ns after the reset ended, later than the first cycle`) and reset_reason in ab_clock_stop (an unexpected line-down with the bit set).

## Not run or not checked

- Lines 1 and 2 never lose their clock at the top level, and line 0's reset is not followed by a frame in its first cycle, because the frame it cuts is still on the pins when the reset ends. No board reset falls in mid-traffic.
- The reason bit of the line-down events at start-up and after a core reset is not checked.
- A core reset during a failover or next to a swap is refused by the model and was not run.
- The coverage, gate-level and four-state runs were not repeated, and the cases that this round did not touch were not run on 1fc65db.
