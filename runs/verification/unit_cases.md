# Unit cases for escaped faults and coverage gaps

We wrote unit cases from the specification for five faults that had escaped the unit tests, for the lines that the top-level testbench leaves unreached, and for the counter bank before its RTL landed. We also moved MDC off the clause 22 minimum period. Every run below was made in a copy of the tree in our own build folder, never in `build/`, and each table names the commit or tree it ran on.

## MDC period

The MDIO masters now divide the 50 MHz control clock by 22, which gives a 440 ns period (220 ns high and 220 ns low). The derivation is in the interface timing budgets. The MDIO bench now checks every MDC period against 400 ns with the control clock taken 100 ppm fast, besides the 220 ns halves.

| Tree | MDIO cases | Period check |
|---|---|---|
| `405f7d4` | 26 passed | met on every bit |
| copy of `405f7d4` with the divider set back to 20 | every case fails | `line 0: MDC period 400.0 ns in bit 1, below 400.0 ns with the clock 100 ppm fast` |

The bench's own plant 13 (one MDC rise seen 40 ns early) is caught by the period check. A transaction now takes 28.6 us, so the pause between transactions in the bench grew from 1,400 to 1,600 control cycles and the busy polls from 40 to 48.

## Counter bank

The bench was written from the counter bank section before the RTL existed and was shaken out against a throwaway model of that section, which is not committed. When the section gained `read_enable`, `READ_CYCLES` and `SOURCE_RATIO`, the bench followed it. It watches `visit_valid`, `visit_index` and `visit_difference` as the section requires and fails when a difference reaches 2^`TALLY_BITS` - 1.

On `counter_bank` of `aec6692` all 32 cases of `c41d964` pass. The largest difference seen at a visit, over the four scenarios of each bank:

| Bank | Clocks | Largest difference | Limit |
|---|---|---|---|
| 11 counters, 6-bit tallies, single reads | every source 125 MHz + 100 ppm | 56 | 62 |
| 16 counters, 7-bit tallies | every source 125 MHz + 100 ppm | 81 | 126 |
| 6 counters, read in pairs | every source 125 MHz + 100 ppm | 46 | 62 |
| 9 counters | receive, core and link clocks mixed | 46 | 62 |
| 3 counters, 4-bit tallies, ratio 1.6 | 80 MHz | 10 | 14 |
| the same, driven at 125 MHz | 125 MHz | 15, assertion fires | 14 |
| the same, read in runs of 2 | 80 MHz | 15, assertion fires | 14 |

The elaboration check stops banks of 12 counters with 6-bit tallies, 25 with 7-bit tallies and 2 counters, and passes 11, 16 and 3. We planted four faults in copies of the RTL:

| Fault | Result |
|---|---|
| `read_count` without the loaded flag | caught, `counter 1 read during a control reset` |
| seen tallies not reloaded during `control_reset` | caught, `counter 1 reads 45, above the 6 increments made` |
| read port left on the scanner's index | caught, `counter 0 reads 3744090908, above the 0 increments made` |
| `visit_valid` set in read cycles too | not caught, and equivalent by reading: the visit registers hold during a read cycle, so the repeated write stores the same word again |

The bench does not reach the 2^32 wrap of a count.

## Faults that escaped the unit tests

Each fault was planted by hand in a copy of the working tree at the commit that added its case, `56a0763` for the walker and `01a99c7` for the management port. Every older unit test of the unit passed on the planted copy. The new case fails on the planted copy and passes on the RTL.

| Fault | Planted as | New case | Failure on the fault |
|---|---|---|---|
| outstanding lookup not awaited | `MESSAGE` requests without `!lookup_pending` | `test_next_message_waits_for_an_outstanding_lookup[12]` | 39 events instead of 48 |
| message index after a bound error at a message end | the decrement under `step_finished` removed | `test_bound_error_of_the_last_header_keeps_its_message_index` | the error carries the next message's index |
| readiness test too optimistic after long parent blocks | `entry_limit` less only `stack_length[5:0]` | `test_next_parent_entry_past_the_fetched_words` | 552 events instead of 563 |
| abort that skips the transmit MAC's drain | an underrun always goes to `GAP` | `test_control_reset_ends_a_frame_on_the_wire` | `a transmission of 9 bytes ended with TX_ER and is no prefix of a frame: 55555555555555d500` |
| refusal before a one-byte last word | `dropping` without `refused` | `test_refusal_before_a_one_byte_last_word` | `a delivered frame is not a sent frame` |

Notes on the cases:

- With the lookup answered 13 cycles late, the faulty walker asks for the next lookup a cycle after the late answer, with the template ID still latched from the failed message. The bench's check for a second outstanding request does not fire, and the comparison of the events does. At 3 and 7 cycles the fault is not seen.
- The parent-block fault only shows when the walker waits at a leaf header long enough for its window to be fetched 56 bytes ahead. The case keeps the run queue full with a packer busy 95% of the time. A fill limit 64 bytes too optimistic for every header is caught by nine older cases.
- The MAC's drain is needed only when a control reset leaves it without a word before the abort word arrives. The bench counts those resets from `underrun` and `current_valid`, and two of the eight resets of the case produced it.
- The refusal case sweeps the moment of a single read over 24 receive cycles in three passes (72 rounds). The bench counts a refusal of the word before a one-byte last word followed by a free place in the next cycle, read from `refused`, `push_last`, `frame_end` and `word_ready`. The sweep produced it 4 times.

The management port had no committed unit bench. `tests/unit/mac/tb_mgmt_port.sv` drives the RGMII receive pins, decodes the transmit pins at TXC and takes frames at the control side. Its seven cases also check every receive counter, whole-frame drops at a full receive FIFO, a transmit reset while a frame is written and a receive reset while a frame is read.

The message-index fault is also row 9 of `tests/mutants.tsv`, as the constant-bump of the decrement's `1'b1`, chosen rather than drawn and marked so. `tools/mutants.py run --only 9` on `3084390` caught it in 24 s. The other four have no operator of the fixed list that produces them.

## Findings

Two cases fail on the RTL and are listed in `tests/known_failures.txt` with the `rtl_finding` marker.

- `test_next_parent_entry_past_its_message[past_the_packet_end]`: a parent's next entry whose first nested header lies past the packet's last byte loses its code 6 error and every later message of the packet (11 events instead of 13). The walker records the header position as the byte the error depends on, and the error waits for that byte, which never arrives, so the packet is ended as lost. In a copy with the error depending on the message end instead, both variants of the case pass.
- `test_short_echo_reply_is_padded_with_zeros[28]`, `[29]`, `[30]`: an echo reply of total length 28 to 30 carries bytes of the slot's previous request in its padding (`01 01 08 00` of a register read before it) instead of zeros. From 31 bytes on the padding is zero.

The unit test model takes a root-only template whose root block runs past its message as a message with absent fields, while the flattener section and the reference model make it code 6. `test_root_only_block_past_its_message` builds that expectation by hand and passes.

## Coverage

The top-level coverage flow, `python3 tests/top/run_top.py --coverage --jobs 2` in an export of `3084390`, took 23.5 min beside other work. All 13 cases passed, and the RTL line coverage is 3,552 of 3,796 lines, 93.6%, against 93.4% on `f95a9b7`. Unit cases do not enter that figure.

To see whether the unit suites reach what the top level leaves, we built the flattener, control, MAC and common unit benches with `--coverage-line` in a copy whose `sim.py` adds the flag and one coverage file per run, and merged the files. "After" is an export of `2dcae77`. "Before" is the same suites without the five new test files, on the working tree of `36086f8`, where none of the files below except `mgmt_port.sv` differed from `2dcae77`.

| File | Top level, `3084390` | Unit suites before | Unit suites after, `2dcae77` |
|---|---|---|---|
| `flattener_walker.sv` | 645 of 685 | 661 of 685 | 681 of 685 |
| `mgmt_engine.sv` | 288 of 325 | 302 of 325 | 321 of 325 |
| `global_registers.sv` | 90 of 95 | 91 of 95 | 95 of 95 |
| `mac_tx.sv` | 93 of 111 | no bench | 109 of 111 |
| `async_frame_fifo.sv` | 87 of 92 | no bench | 92 of 92 |
| `mgmt_port.sv` | 45 of 45 | no bench | 45 of 45 |
| `udp_filter.sv` | 306 of 330 | 327 of 330 | 327 of 330 |

The lines the unit suites still miss are `default` arms of state cases, the walker's state change when a header's bytes are lost and the filter's header-reject counter pulse. The gaps of the earlier record map onto unit cases as follows:

| Gap | Unit case |
|---|---|
| frames for other addresses, ports and protocols, malformed requests, a bus timeout | `test_every_frame_lands_under_one_counter` |
| ICMP echo | `test_echo_requests_are_answered`, `test_short_echo_reply_is_padded_with_zeros` |
| writes to the card addresses, PHY resets, clock loss and time | `test_global_registers_and_card_address_change`, `test_phy_control_and_leds`, `test_clock_loss_clear_and_time` |
| writes to the arbiter's control and gap timeout registers | the `enable`, `ring_full` and `control_reset` cases of `tests/unit/arbiter/cases_from_model` (not new) |
| burst buffer overflow and a high-water clear | `test_full_buffer_holds_the_packer_off` in `tests/unit/egress` (not new) |
| walker codes 6 and 8, a message header cut at the packet end, sibling groups below level 1, a kept copy that never arrives | `test_walker_edges.py`, `test_short_payload_and_cut_size_field` |
| underrun and drain in the transmit MAC, frames cut by either reset | `test_mgmt_port.py` |

## High-water mark with the core stalled, and the counter wrap

Two checks had no case: the burst buffer's high-water register read while the core domain is held in reset, and a counter's wrap at 2^32. The egress bench gained a core clock that can be stopped and a timed register access, and the counter bank bench a scenario that presets one word of the bank's LUT RAM to 2^32 - 20 from the testbench while its source is quiet, then counts six bursts of 8 across the wrap.

| Case | Result on `9e2967e` | Result on `dc212ad` |
|---|---|---|
| `test_counter_bank[wrap-*]`, five banks | pass: 0xFFFFFFF4 and 0xFFFFFFFC before the wrap, 0x4 to 0x1C after it | pass |
| `test_high_water_mark_with_the_core_stalled`, core reset, clock stop, and both as a lost lock does | pass: each access acknowledged 130 control cycles after its request, reads 0xFFFFFFFF, a read in the first cycle after the stall answered in 9 to 12 cycles | pass |
| `test_stall_across_a_high_water_handshake`, a stall 0 to 23 cycles into a read | fail, listed: a read in the first cycle after the stall answered 0xFFFFFFFF within 2 cycles (resets at offsets 10 to 16, clock stops at 7 of 24 offsets) | pass |

The control side kept the snapshot's done flag of the cut handshake and took it for a release that had timed out, so it answered at once. Commit `dc212ad` makes an access that finds the flag still set wait for it to clear within the same 128-cycle time-out, and `python3 -m pytest -q -n 8 tests/unit/egress tests/unit/common` then gave 119 passed in 40 s. Every new check has a planted expectation that fails with its own message, ten in the egress bench and three in the counter bank bench.

## Not run or not covered

- No top-level case was added, so the 93.6% does not move with these cases.
- The arbiter, decoder, packer and egress unit benches were not built with coverage.
- A high-water read while the core domain is held in reset had no case until the section above. The egress link's three counters are separate counter-crossing cells, and their wrap is not tested.
- Each unit case ran at one seed of random initial values (1).
