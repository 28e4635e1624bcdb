# Flattener, out of context

We timed the flattener of one channel alone at 100 MHz, a third above the 75 MHz core clock, and the walker, the extractor and the writer each on their own while we worked on them. The descriptor ports, the packet stream and the raw event beats are ports, and nextpnr placed no I/O.

```
yosys: read_slang rtl/flattener/*.sv --top <module>; synth_ecp5 -top <module> -abc9 -json <module>.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <module>.json --freq 100 [--seed N]
```

## First run: header fields through the block RAM and a byte rotator

The first complete unit reached 71.9 MHz. Its worst path ran from the walker's byte window through the rotator of the message header into the size and packet-length tests and the lookup request. The walker alone reached 69.8 MHz and the extractor 91.5 MHz.

```
Info: Max frequency for clock 'clock': 71.91 MHz (FAIL at 100.00 MHz)
```

An early trial had shown why the step loop cannot run through block RAM. With the DP16KD output unregistered, clock to output alone is 4.85 ns, and the loop of read, byte pick, add and address came to 46 MHz. The walker therefore keeps eight words of the packet in flip-flops and fetches ahead, and a step reads its group header from them.

## Walker

The step loop runs from the position register through the word pair, the pick of the count and block length, and the test of the count, back to the position, the group entry and the parent stack. We removed everything from that loop that does not need the header bytes, one cause at a time.

- The message header checks were moved a cycle after the header is latched, off the window. Yosys then mapped the window into LUT RAM, so we made it a packed vector, which keeps it in flip-flops.
- A non-leaf group with a count of one or more now positions its first nested header in a second cycle (DESCEND), so no adder follows the byte pick in the loop. The plan counts that cycle as the entry with its first nested header.
- The count is tested for zero through a flag kept for every window byte, and a copy of the window shifted by one word gives the word pair without an adder on the position.
- The leaf sum (base plus block length times count, from the MULT18X18D) is given the last multiplexer in front of the position register and of the entry starts. The message end test of the run compares the product with the bytes left, computed the cycle before, so no adder follows another after the multiplier.
- The last-entry test, the loaded test of the group entries and the continuation's next group entry are now registers. All of a template's group entries are loaded before the first step.
- A header that ends at least 8 bytes before the available bytes, the fetched words and the message end steps at once. Otherwise the exact tests come from registers one cycle later, so the header end adder left the path that enables every register of the step.
- Four copies of the low position bits share out the fan-out of the window multiplexers.

| Walker run | Fmax (MHz) |
|---|---|
| first | 69.8 |
| header checks a cycle later, window in LUT RAM by mistake | 67.6 |
| fixed-offset picks, DESCEND | 77.4 |
| root end computed during the lookup, header tests without the minimum | 75.4 |
| zero flags, pair picks, shifted window copy | 83.0 |
| leaf sum last | 82.0 |
| product against the bytes left, entry starts last | 81.7 |
| entry count stored as read | 84.4 |
| limits 8 bytes short, position copies, stacked entries | 85.9 |

## Extractor and writer

The extractor's worst path ran from the ordinal compare through the choice of the event header into the beat register. The issue stage now decides each beat into a short descriptor (kind, indexes, ordinal, entry address), and the next stage builds the header and the field addresses from it. The field's end (offset plus width) is computed when the field list is loaded, so the absent test is one compare. The extractor then reached 112.7 MHz.

```
Info: Max frequency for clock 'clock': 112.68 MHz (PASS at 100.00 MHz)
```

The writer alone reached 93.7 MHz, limited by the buffer room test from the oldest slot's first word into in_ready. The room is now tested from a register one word short.

## Result of the first pass

| Run | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first unit, seed 1 | 71.9 | 7,428 | 563 | 130 | 4,787 | 16 | 1 |
| writer room registered, seed 1 | 81.3 | 8,112 | 571 | 107 | 6,123 | 16 | 1 |
| writer room registered, seed 2 | 78.5 | 8,112 | 571 | 107 | 6,123 | 16 | 1 |
| slot released after its end beat, seed 1 | 84.3 | 8,209 | 571 | 107 | 6,123 | 16 | 1 |
| slot released after its end beat, seed 2 | 84.0 | 8,209 | 571 | 107 | 6,123 | 16 | 1 |

```
Info: 	              DP16KD:      16/    208     7%
Info: 	          MULT18X18D:       1/    156     0%
Info: 	          TRELLIS_FF:    6123/  83640     7%
Info: 	        TRELLIS_COMB:   10401/  83640    12%
Info: Max frequency for clock 'clock': 84.31 MHz (FAIL at 100.00 MHz)
```

nextpnr counts 10,401 TRELLIS_COMB cells in the last run, which includes the carry cells and the LUT RAM. Its worst path is the step loop, 11.9 ns of which 9.3 ns is routing. It runs from a copy of the position through the word pair, the pick of a header field and the step decision back to the position's enable.

```
Info:   clk-to-q  0.46  0.46 Source walker.position_copy_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  11.86 Source walker.position_copy_TRELLIS_FF_Q_4.CE
Info: 2.58 ns logic, 9.28 ns routing
```

The final unit reaches 84.3 and 84.0 MHz on seeds 1 and 2. It meets the 75 MHz core clock out of context by 12%, and it misses the 100 MHz target. The 16 DP16KD are four copies of the 8 KB packet buffer. The plan expected 14 block RAMs and 32 multipliers. The walker needs one multiplier, because only the leaf multiply-add multiplies.

## Second pass: the step loop at 100 MHz

The first pass left the step loop at 11.9 ns, of which 9.3 ns was routing. Its logic was short, but every term of the step decision sat behind the window: the word pair was picked by the position, each header field by the position plus its offset, the count was tested for zero, and the result chose the next position. The loop therefore crossed the eight-word window and its copy twice in a cycle. We took the window out of the decision, and then every other operand that was not a register, one path at a time, always reading the critical path of the run before.

- The byte of each header field is now addressed by a 6-bit register (four pick registers and two more for the zero test), loaded by the step before for the header it goes to. The count's zero and one tests read flags kept per window byte, and the copy of the window shifted by one word is gone. The first attempt also made the bound compares in the step cycle, and the 64-to-1 byte pick followed by a 16-bit compare came to 11.7 ns (walker 85.7 MHz), so the compares went back to the cycle after the step.
- The fast test (header 8 bytes inside the fast limit), the descriptor check and the queue room are registered for the next header. The next header's position, pick registers and header end are made from the header end and one operand per kind of continuation, so one adder follows the continuation's choice.
- The leaf operands are loaded into the input registers of an instantiated MULT18X18D. nextpnr still gives 3.45 ns from clock to product, as much as the unregistered multiplier, but the route from the fabric registers is gone. abc9 does not know that the product is late and put it deep into the multiplexers, so the nets made from it are kept and meet only the last multiplexer before their registers. The fast test after a run has a register of its own.
- A failed bound check no longer stops the step after it. The error takes the walker in the next cycle whatever that step did, and only a leaf run of the failed header is held back. This took the two 16-bit compares off the enables of the walk's registers.
- The data registers of a step (stack level, leaf operands, check operands) are written on every STEP cycle, so only the registers of the walk wait for the decision.
- The walker and the extractor each take a registered copy of their slot view. Routes of 2.3 to 2.9 ns from the writer's view registers had led several runs. The fast limit is made in two more stages, the message header is latched on every MESSAGE cycle, and MESSAGE tests its header end from registers.
- In the writer, a start beat writes its slot entry whether or not it is taken, the test against the forwarded copy's length is made a stage early, and the buffer room uses the oldest packet's first word from a register.

The table lists the runs that decided something. The walker was timed alone while the full unit was being placed, and the unit runs are the ones that count. The first row's walker figure is a run of the first pass's netlist made for this table.

| Run | Walker alone (MHz) | Unit, seed 1 (MHz) | Unit, seed 2 (MHz) | Worst path after the run |
|---|---|---|---|---|
| first pass, final | 89.8 | 84.3 | 84.0 | window pick to the step decision |
| pick registers, bound compares in the step cycle | 85.7 | | | byte pick into the bound compare |
| bound compares back a cycle, one flags | 87.0 | 86.4 | | position to the fast test to the step enables |
| fast test, descriptor check, queue room registered | 82.7 | 83.0 | | product into the fast test |
| multiplier input registers, kept late nets, data registers on every STEP cycle | 90.5 | 89.2 | | writer view into the fast limit |
| header end registered | 92.6 | | | continuation through three adders into the picks |
| continuation operands, view copy for the tests | 83.6 | 90.2 | 87.8 | bound compares to the step enables |
| bound error off the step enables | 94.7 | | | product into the fast test |
| late multiplexers kept, queue tests registered | 94.4 | 95.0 | | fast limit chain |
| fast limit in two stages, header latched every cycle | 94.7 | 87.0 | | bound compare into the LEAF enables |
| LEAF writes without the bound compare | 96.7 | | | sibling read into the picks |
| next message without NEXT_MESSAGE, early lookup, writer start entry | 96.3 | 94.3 | 92.4 | product into the fast test, message checks to their registers |
| leaf fast test register, message registers written on every check cycle | | 92.9 | 83.5 | writer compare, writer view into MESSAGE |
| walker view copy, writer length test a stage early | | 95.8 | 92.6 | MESSAGE tests, extractor view |
| extractor view copy, MESSAGE header end registered | | 101.6 | 93.6 | writer room test |
| writer room from a registered first word | | 98.5 | 90.6 | sibling read into the picks, writer slot table enables |
| writer slot entry written a cycle after its start beat | | 85.3 | 99.2 | extractor issue decision |
| sibling layout read a step ahead | 102.5, 98.4 | 85.2 | 91.0 | extractor issue decision, walker step to the message index |

Seed 1 passed once, at 101.6 MHz, and the same netlist gave 93.6 MHz on seed 2. After that run every worst path was short in logic and long in routing, and the seeds of one netlist differ by up to 14 MHz. The last two changes removed the paths that led the runs before them (the sibling's distributed-RAM read into the picks, and the start decode into the slot table enables), and the worst paths moved to the extractor's issue decision, which had 112.7 MHz alone in the first pass.

```
Info:   clk-to-q  0.46  0.46 Source extractor.entry_indexes_LUT4_Z_1_B_TRELLIS_FF_Q.Q
Info: 2.28 ns logic, 9.46 ns routing
Info: Max frequency for clock 'clock': 85.22 MHz (FAIL at 100.00 MHz)

Info: 2.22 ns logic, 8.77 ns routing
Info: Max frequency for clock 'clock': 90.98 MHz (FAIL at 100.00 MHz)
```

The seed 1 path runs from the extractor's entry registers through the tests of the next beat (bytes available, copy state, ordinal) to the enables of the issue stage, with three routes of 2.0 to 2.4 ns between the two halves of the die. The seed 2 path runs from the walker's pick registers through the zero test and the end of the walk to the message index, with a route of 2.8 ns.

| Run | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first pass, final, seed 1 | 84.3 | 8,209 | 571 | 107 | 6,123 | 16 | 1 |
| first pass, final, seed 2 | 84.0 | 8,209 | 571 | 107 | 6,123 | 16 | 1 |
| second pass, best, seed 1 | 101.6 | 10,157 | 739 | 107 | 6,029 | 16 | 1 |
| second pass, best, seed 2 | 93.6 | 10,157 | 739 | 107 | 6,029 | 16 | 1 |
| second pass, final, seed 1 | 85.2 | 10,164 | 737 | 110 | 6,067 | 16 | 1 |
| second pass, final, seed 2 | 91.0 | 10,164 | 737 | 110 | 6,067 | 16 | 1 |

The walker's byte picks cost about 2,000 LUT4 more than the word pair and its shifted copy, which in turn saved 512 flip-flops. The multiplier is now instantiated, and it is still the only one.

## Message cost

The walker now asks for the lookup in MESSAGE, beside the message checks, loads the group entries from the lookup answer on, and goes from the last step, the root-only run or an unknown template straight to the next message. We measured the marginal cost of a message in the unit testbench, whose lookup answers 3 cycles after the request, with 26-byte root-only messages and 42-byte messages of one leaf entry fed back to back, four packets at a time.

| Message | Before (cycles) | After (cycles) | With the decoder's 5-cycle lookup (cycles) |
|---|---|---|---|
| root only, 26 bytes | 8 | 6 | 8 |
| one leaf group of one entry, 42 bytes | 14 | 11 | 13 |

Messages that keep the walker at line rate must now average 13.3 bytes without groups and 21.7 bytes with one leaf group, against 17 and 27 before. The step costs are unchanged, so the line-rate argument for the group tree in the specification holds as it stood.

## Checks beyond the unit tests

The unit tests passed after every change. We also ran our own cases, each of which we saw fail once on a planted fault.

- Parent entries of 40 to 300 bytes after short messages, so that the next entry's first header lies past the fetched words and the bytes are written but not fetched. A fast test that is 64 bytes too optimistic fails it.
- A count-zero header that ends its message and fails its block length bound, so that the step has already gone to the next message. An error that takes the next message's index fails it.
- Messages that fail checks 1 and 2 and packets behind them, with lookups answered 3, 7 and 13 cycles after the request, in a copy of the unit testbench that flags a request while one is outstanding. A MESSAGE that does not wait for the answer fails it at 13 cycles.
- The cost measurement above, which first showed that busy dropped for a cycle while the walker's last queue item was in flight, so the testbench ended before the packet's end event. busy now covers that item.

## What is open

- 100 MHz is not met on two seeds. The final netlist reaches 85.2 and 91.0 MHz, and the best one 101.6 and 93.6 MHz. The worst paths are routing between the walker, the writer and the extractor, which the placer spreads over most of the die. The next steps we see are the extractor's beat tests made a cycle ahead for the next entry, as the walker's are, and a region for the unit, as the full device's floorplan gives it.
- The seed spread is as large as 14 MHz on one netlist, so the differences in the table above are not significant below several MHz, and the walker timed alone is the steadier measure of the step loop. It reaches 102.5 and 98.4 MHz on seeds 1 and 2 with the final netlist (5,682 LUT4, 2,306 flip-flops), against 89.8 MHz for the first pass.
- Packets longer than 2,048 bytes end with a code 2 error at the message that crosses byte 2,048, as the specification says. The reference model of the unit tests walks such a message, so it disagrees. Such packets exceed the MTU, and no test sends one.
- The unit was not timed inside the full device.

## Third pass: every endpoint from the SDF

The final netlist of the second pass (commit `c253dfd`) placed again with the tools installed now gave 79.6, 77.1, 81.4 and 80.3 MHz on seeds 1 to 4. nextpnr reports one critical path per clock, so from this pass on each run also wrote its SDF, and we listed the setup slack of every endpoint, grouped by the source lines of the launching and the capturing register. On `c253dfd` 1,038 to 1,330 endpoints fail on the four seeds, and nearly every failing path has two to four routes of 2 to 5 ns. Most of those routes are nets of 100 to 300 loads: decoded state enables of wide registers (the stack entries, the run item, the check and leaf operands), the count test that chose every register of the walk, the group's continuation, the extractor's issue decision, and the writer's accept into the byte enables of all 16 block RAMs.

The changes, each kept only while the unit tests passed:

- Packet buffer copies on `block_ram`, read from the DP16KD output register. The walker and the compare read one word a cycle, and each extractor copy orders its two banks after the output registers.
- The writer writes the buffer and pushes items a cycle after the beat, registers the compare before the slot table (bytes count as available three cycles after their beat, one more than before), and takes the room for a packet and for an item from registers.
- Both queues offer their head from a register.
- The extractor makes the tests of an entry (available, past the message, repeated, last entry, last beat, ordinal below the forwarded count) for the entry in hand and the next one a cycle ahead, and picks the field words of a beat in the issue stage.
- The walker keeps the count test of the current header in a register, made in the cycle before from zero flags per window byte, and after a leaf run from the product's low five bits made in the fabric. Every register of the walk that depends on it is loaded from one of two next values, chosen by one of six copies of the flag. The continuation of a group is a register, each candidate for the next header is added to the header end on its own, and the stack entries take enables that are registers of their own.
- The byte window holds four words in place of eight, so every pick is a 32-to-1 multiplexer. During the lookup the fetch runs ahead from the end of the root block, which keeps the message costs of the second pass.
- The message checks compare the header with bounds made in MESSAGE, and the first nested header's picks are made in the step.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Worst path after the run |
|---|---|---|---|
| `c253dfd`, tools of run 6 | 79.6 | 77.1 | writer accept into the RAM enables, walker step into the position |
| block RAM read without read-first logic | 83.2 | 83.0 | writer accept into the RAM enables, walker step |
| copies on `block_ram`, writer and extractor registers, queue heads | 70.9 | 64.6 | walker state into the queue item (4.9 ns route) |
| count test chosen last through six copies | 75.1 | 75.7 | count pick into the entry registers |
| four-word window, continuation register, candidates added apart | 78.2 | 80.2 | extractor entry compares, walker continuation |
| extractor tests registered a cycle ahead, message bounds in MESSAGE | 81.7 | 79.3 | writer slot test into in_ready, walker |
| count test from a register | 79.3 | 83.0 | stack entry enables of 158 loads each |
| stack enables registered, writer slot room exact | 76.0 | 80.2 | first nested header's picks through two adders |
| first nested picks made in the step | 82.8 | 81.3 | walker next state |
| step operands and run item on every cycle | 76.3 | 89.9 | a continuation bit of 231 loads |
| continuation and header position copies | 82.8 | 85.4 | walker next state |
| fetch ahead during the lookup, made in MESSAGE_CHECK (final) | 82.8 | 79.9 | walker state and level into its next state |

On seeds 3 and 4 the final netlist reaches 81.3 and 74.0 MHz, against 81.4 and 80.3 MHz for `c253dfd`. The worst path of every seed is now inside the walker's next-state logic, and it is still mostly routing:

```
Info:   clk-to-q  0.46  0.46 Source walker.state_TRELLIS_FF_Q_1.Q
Info: 3.39 ns logic, 8.69 ns routing
Info: Max frequency for clock 'clock': 82.80 MHz (FAIL at 100.00 MHz)
```

| Netlist | Failing endpoints, seeds 1 to 4 | Total negative slack, seeds 1 to 4 (ns) |
|---|---|---|
| `c253dfd` | 1,330, 1,038, 1,182, 1,040 | 927, 943, 797, 705 |
| final | 182, 396, 246, 318 | 109, 388, 171, 382 |

The failing endpoints fell by a factor of three to seven and the total negative slack by two to eight, and the writer, the queues and the extractor no longer appear among them, but the worst path of a seed did not move beyond the spread between seeds.

### Placement regions out of context

Two trials constrained the whole unit to a region of its own size in the same out-of-context runs. A band across the left half at 75% of its logic cells gave 72.9 and 69.4 MHz on an early netlist that reached 83.2 and 83.0 MHz without it, and a square at the die centre at 60% gave 78.8 and 84.2 MHz where the same netlist gave 79.3 and 83.0 MHz. The static placer spreads the cells without regard to regions and moves them into their region only when it legalises, which raised the wire length by 24% for the band (`HPWL after legalise: 58074 (delta: 11217)`) and by 17% for the square. Without a region the middle 80% of the unit's cells lie within 36 to 60 columns and 31 to 38 rows, and within 39 by 36 in the square.

### Placement region in the whole design

Commit `63332bb` gave each flattener a rectangle of its own inside its channel's half. Routed in the whole design (run 7 in runs/full) the rectangle was slower than the half-die regions alone on both seeds, so commit `3fcac27` took it out again; the placement-only figures below are what led to trying it. We synthesized the whole design from the working tree after commit `c57d9de` (`make synth` in our own build folder) and placed it without routing on seed 1, three times: with the half-die regions alone, with a first version of the flattener regions sized at 75% of their logic cells, and with the committed version, which also asks for twice the flattener's DP16KD and so takes in a second row of block RAMs.

```
floorplan: 16820 cells constrained to channel0
floorplan: 16505 cells constrained to channel0_flattener, x 9 to 55, y 24 to 70
floorplan:   TRELLIS_COMB 10707 of 16168
floorplan:   DP16KD 16 of 42
floorplan:   MULT18X18D 1 of 42
floorplan: 16822 cells constrained to channel1
floorplan: 16636 cells constrained to channel1_flattener, x 71 to 117, y 24 to 70
floorplan:   TRELLIS_COMB 10838 of 16168
floorplan:   DP16KD 16 of 42
floorplan:   MULT18X18D 1 of 40
```

| Floorplan | Flattener rectangle, channel 0 | Logic cells filled | Core clock after placement (MHz) | Channel 0 flattener cells, middle 80% |
|---|---|---|---|---|
| half-die regions | none | | 75.2 | x 5 to 46, y 40 to 78 |
| flattener at 75% | x 10 to 54, y 26 to 68 | 74% | 78.0 | x 14 to 50, y 30 to 65 |
| flattener at 75% and twice its DP16KD (committed) | x 9 to 55, y 24 to 70 | 66% | 79.8 | x 12 to 49, y 28 to 66 |

The static placer legalised every version without a failure (`HPWL after legalise: 407963 (delta: 74373)` for the committed one). All but 4 of the 16,505 cells of channel 0's flattener lie inside its rectangle. The figures are nextpnr's estimates after placement on one seed and say nothing of routing, so the whole-design runs with routing on four seeds remain to be made.

### Synthesis figures

Yosys `synth_ecp5 -abc9` of the unit alone, flat:

| Netlist | LUT4 | CCU2C | LUT equivalents | TRELLIS_DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `c253dfd` | 10,164 | 737 | 11,638 | 110 | 6,067 | 16 | 1 |
| final | 8,281 | 858 | 9,997 | 112 | 5,792 | 16 | 1 |

With the hierarchy kept, the four packet buffer copies took 1,208 LUTs and 1,080 flip-flops beside their 16 DP16KD. Yosys mapped each bank with logic that gives read-first data when a read meets a write of the same word, which no reader needs (162 LUTs and 141 flip-flops a copy, synthesized alone), and the walker and the compare read a second word that they never use. On `block_ram` the copies take 280 LUTs and 4 flip-flops, all of it the word order of the two extractor copies. The four-word window and the continuation register together took 1,515 LUT4 and 340 flip-flops off the unit, and the writer is 430 LUTs smaller. The queue heads and the registered tests add about 360 flip-flops. In a whole-design synthesis (`make synth` in our own build folder) the final flattener takes 10,372 and 10,503 LUT equivalents and 5,854 flip-flops per instance, against 12,372 and 12,068 and 6,759 for the flattener of `c253dfd`. The DP16KD stay at 16. Fewer would need a reader to give up its own port, and the walker and the compare read in the same cycles while a kept copy arrives.

### Message cost

Measured in the unit testbench as in the second pass, with 20 and 40 messages a packet and four packets:

| Message | `c253dfd` (cycles) | Final (cycles) |
|---|---|---|
| root only, 14 bytes | 6 | 6 |
| root only, 26 bytes | 6 | 6 |
| one leaf group of one entry, 22 bytes | 11 | 11 |
| one leaf group of one entry, 38 bytes | 11 | 11.75 |

The 38-byte message waits for the next message header when it lies past the four fetched words. Below 26 bytes nothing changed, so the line-rate bounds of 13.3 and 21.7 bytes hold.

### What is open

- 100 MHz is not met. The final netlist reaches 82.8, 79.9, 81.3 and 74.0 MHz on seeds 1 to 4. The worst paths run through the walker's next-state logic, where the state, the level and the continuation each drive a few hundred loads, and the seeds of one netlist differ by up to 14 MHz.
- Regions for the unit alone made it slower on the static placer (above). The flattener regions of the whole design were placed on one seed without routing.
- `extractor_window_enable`, the extractor's stage enable, drives 1,306 loads with routes of 6 to 8 ns. It comes from `out_ready`, a port, so these runs do not time it. In the whole design it is the packer's registered ready.

## Fourth pass: fan-out of the walker's state

We started from commit `57306ed`, whose walker also holds the two changes made after the third pass (the code 6 wait of `4733f75` and the Icarus form of `435c4e1`), and timed the unit out of context on seeds 1 to 4, with nextpnr's default placer (heap) and with the static placer that the whole design uses. `dp16kd.v` is the DP16KD black box cut from the Yosys cell library, as the synthesis script of the whole design cuts it. Every run wrote its SDF, so `--timing-allow-fail` was given. It only sets the exit status.

```
yosys -p "read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -v dp16kd.v --empty-blackboxes \
    rtl/flattener/flattener_pkg.sv rtl/common/block_ram.sv rtl/flattener/flattener.sv \
    rtl/flattener/flattener_extractor.sv rtl/flattener/flattener_fifo.sv rtl/flattener/flattener_walker.sv \
    rtl/flattener/flattener_window_ram.sv rtl/flattener/flattener_writer.sv --top flattener;
    synth_ecp5 -top flattener -abc9 -json flattener.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json flattener.json --freq 100 --seed N \
    --placer heap|static --timing-allow-fail --sdf flattener.sdf --report report.json
```

With the tools installed now, `c57d9de` (the final netlist of the third pass) synthesizes to exactly the figures of the third pass (8,281 LUT4, 5,792 flip-flops), but it reaches 93.0 MHz on seed 1 with heap, where the third pass has 82.8 MHz. We placed it on that one seed only and did not find out what changed. `57306ed` reaches 86.8 to 96.3 MHz with heap and 94.6 to 98.7 MHz with static. It has 1 to 27 failing endpoints a run and 0.1 to 17.9 ns of total negative slack, against 182 to 396 endpoints and 109 to 388 ns in the third pass. The pass therefore started much closer to 100 MHz than the third pass's figures suggest.

### Failing endpoints of the starting netlist

We took the setup slack of every endpoint from the SDF as in the third pass. A script of our own, not committed, propagates the latest arrival from every clock pin through the cell and interconnect arcs, with no clock skew, and its worst slack gives nextpnr's Fmax on every run of this pass to 0.01 MHz. abc9 renames many flip-flops after nets (the flip-flop that selects the fetch base on heap seed 1 appears as `walker.walk_case[0].check_valid_next_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1`), so the groups below come from reading the paths.

Yosys recodes the walker's 14 states one-hot. The bits of STEP, ROOT, LEAF and MESSAGE_CHECK drive 191, 180, 130 and 103 loads, a decode of the level 124, and `leaf_take` 146. Of the 98 endpoints that fail on the eight runs:

- 43 are the fetch pointer `fetch_word`, launched from the flip-flop that selects the fetch base (the ROOT bit of 180 loads with static, a flip-flop of 83 loads with heap). Its route to the choice of the fetch base is 1.0 to 2.6 ns, and the base then goes through the add of the ring size and the compare into the fetch test.
- 18 start at a pick register of 128 to 149 loads. The block length picked by it feeds the multiplier's A input and the fabric on one net, and on heap seed 3 that net runs 3.1 ns across the die from its multiplexer to the picks of the first nested header.
- The rest run from the position, the next header candidates and the product into the registers of the walk.

```
Info:   clk-to-q  0.46  0.46 Source walker.state_TRELLIS_FF_Q_1.Q
Info:    routing  1.05  1.51 Net lookup_known_LUT4_A_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_1_A_LUT4_C_Z_LUT4_D_Z[0] (36,32) -> (39,33)
Info:    routing  0.88  10.03 Net walker.fetch_now (36,52) -> (39,53)
Info: 3.15 ns logic, 7.42 ns routing
Warning: Max frequency for clock 'clock': 94.62 MHz (FAIL at 100.00 MHz)

Info:    routing  3.06  8.65 Net walker.a_operand[0] (67,21) -> (16,23)
Info: 2.85 ns logic, 8.67 ns routing
Warning: Max frequency for clock 'clock': 86.76 MHz (FAIL at 100.00 MHz)
```

### Copies of the state and the level

We first cut the fan-out as the third pass proposed. Decoded flags were loaded from the next state beside the state register: one for the fetch base, three copies of STEP (the multiplier's enable, the step decision, the position and picks), two of LEAF, and one flag per level for the stack data of the step and the entry starts. The multiplier took pick registers of its own.

`(* keep *)` does not keep copies apart. In a small test, Yosys 0.69 merged four flip-flops with one next value into one `TRELLIS_FF`, two of them marked keep. A copy survives only if its next value differs in form, so each copy was chosen by a different copy of the count test, as the existing copies are. The netlist had 28 more flip-flops than the starting one, exactly the copies.

The flags made seven of the eight runs slower, 85.4 to 92.6 MHz with 19 to 43 failing endpoints. The decode of the next state adds a gate and more loads to the next-state logic, which already carries the step loop, and the new worst paths run from the root and bound checks through the next state into the flags and the stack enables (`walker.stack_write` at -1.71 ns on static seed 3).

### Fetch tests for both bases and operand picks

We then aimed at the failing paths themselves.

- Every test of a fetch pointer against the base (room in the ring, fetch and fill below the base, landing at or after it) is made against both bases, the position and the prefetch word, and the state picks one result. The state's long route now meets only the last gate.
- The multiplier's operands are picked from the ring through 20 pick registers of their own, loaded through the sixth copy of the count test, so that the nets into the multiplier are not shared with the fabric's header fields. The netlist has exactly 20 more flip-flops than the starting one, so the copy survives synthesis.

We took this netlist as the candidate. We also placed it with the level flags added, and with the level flags and the state flags added, to see each on its own.

| Netlist | heap 1 | heap 2 | heap 3 | heap 4 | static 1 | static 2 | static 3 | static 4 |
|---|---|---|---|---|---|---|---|---|
| `57306ed` | 94.6 | 96.3 | 86.8 | 92.6 | 94.6 | 97.7 | 95.4 | 98.7 |
| state and level flags, operand picks | 92.6 | 90.6 | 89.6 | 87.2 | 90.5 | 90.7 | 85.4 | 91.2 |
| fetch tests, operand picks (candidate) | 98.6 | 98.3 | 89.9 | 93.7 | 94.5 | 95.6 | 98.2 | 93.7 |
| candidate, and level flags | 98.0 | 95.0 | 94.7 | 98.4 | 95.9 | 92.5 | 96.7 | 89.7 |
| candidate, and level and state flags | 94.2 | 96.3 | 86.6 | 90.9 | | | | |

Fmax is in MHz. The last row was placed with heap only.

| Netlist | Failing endpoints, heap 1 to 4 | static 1 to 4 | Total negative slack, heap (ns) | static (ns) |
|---|---|---|---|---|
| `57306ed` | 12, 12, 19, 27 | 12, 5, 10, 1 | 2.7, 1.9, 17.9, 12.6 | 3.5, 0.5, 2.7, 0.1 |
| state and level flags, operand picks | 38, 29, 32, 28 | 27, 19, 43, 31 | 13.7, 15.3, 17.0, 18.0 | 12.4, 7.1, 27.5, 11.6 |
| fetch tests, operand picks (candidate) | 4, 3, 23, 25 | 12, 2, 4, 4 | 0.3, 0.5, 9.0, 8.0 | 3.7, 0.6, 0.5, 0.8 |
| candidate, and level flags | 4, 10, 11, 8 | 11, 10, 3, 31 | 0.7, 2.8, 3.6, 0.8 | 2.2, 2.0, 0.4, 13.4 |

| Netlist | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `57306ed` | 8,320 | 863 | 5,793 | 16 | 1 |
| state and level flags, operand picks | 9,074 | 863 | 5,821 | 16 | 1 |
| fetch tests, operand picks (candidate) | 8,992 | 880 | 5,813 | 16 | 1 |
| candidate, and level flags | 9,070 | 877 | 5,815 | 16 | 1 |

On the candidate netlist no failing endpoint is the fetch pointer, and 6 of the 77 have a pick register of 148 loads as the widest net of their path. The fetch tests cost 318 LUT4 and the operand picks 354. Its worst paths now run from the product across the die into the picks, and from the bound compares through the error into the walk registers:

```
Info:   clk-to-q  3.45  3.45 Source walker.leaf_multiplier.P1
Info:    routing  4.07  7.52 Net walker.leaf_product[1] (58,10) -> (11,26)
Info: 4.59 ns logic, 6.53 ns routing
Warning: Max frequency for clock 'clock': 89.86 MHz (FAIL at 100.00 MHz)

Info:   clk-to-q  0.46  0.46 Source lookup_root_field_count_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_37_D_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q_1.Q
Info: 3.08 ns logic, 7.59 ns routing
Warning: Max frequency for clock 'clock': 93.72 MHz (FAIL at 100.00 MHz)
```

### Checks

The flattener unit tests passed on the state flags, the candidate netlist and the candidate netlist with level flags (46 passed each, `python3 -m pytest -q -n N tests/unit/flattener` with N from 3 to 8). A copy of the candidate walker whose fetch test from the position takes `<=` for `<` fails 3 of them. `make lint` passes with the candidate walker. Its first text failed it on the unused bits of the operand picks, so their declarations now sit inside a lint waiver. The candidate walker was synthesized again after that and after its comments were reworded, and its cells and connections are identical to the placed netlist. Heap seed 1 of the reworded netlist gave 98.62 MHz again.

We proved each walker sequentially equivalent to the walker of `57306ed` with Yosys 0.69, by the method of Release verification runs, section Walker equivalence after the Icarus rewrite (memories mapped to flip-flops, the multiplier removed with `expose -evert`, `async2sync`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, `equiv_status -assert`). `equiv_make` pairs signals by name, so every new register needs a partner in the old netlist, and the induction needs every pair of copies that one design mixes:

- In the old walker, for the proof only, each new flag is a wire of the same name that decodes the state or the level, and `operand_picks` is a wire equal to `picks`.
- In both walkers two wires of six bits hold the copies of the count test and of the count width (`empty_pick`, `wide_copy`). In the old one each bit is copy 0, and in the new one each bit is its own copy. The proof then also shows that all six copies stay equal.

The induction assumes that the matched signals agree at the start, so the reset values of the new registers were checked by reading. Each flag resets to what the state or level it copies decodes to, and the operand picks reset to zero with the picks.

| Gate | `$equiv` cells | Proven by `equiv_simple` | By `equiv_induct` | Unproven | Result | Wall time |
|---|---|---|---|---|---|---|
| state and level flags, operand picks | 7,249 | 7,210 | 39 | 0 | equivalent | 1 min 13 s |
| the same, level flags from the case of a non-empty count alone | 7,249 | 7,210 | 37 | 2 | not proven | 1 min 52 s |
| fetch tests, operand picks (candidate, final text) | 7,241 | 7,211 | 30 | 0 | equivalent | 56 s |
| the same, fetch test from the position with `<=` | 7,241 | 7,208 | 30 | 3 | not proven | 1 min 44 s |
| candidate, and level flags | 7,243 | 7,211 | 32 | 0 | equivalent | 1 min 18 s |

```
Found 7241 $equiv cells in equiv:
  Of those cells 7241 are proven and 0 are unproven.
  Equivalence successfully proven!
```

### What is open

- 100 MHz is still not met on any run. The candidate netlist reaches 98.6, 98.3, 89.9 and 93.7 MHz with heap and 94.5, 95.6, 98.2 and 93.7 MHz with static.
- Its gain lies within the spread between seeds. On average over four seeds it gains 2.6 MHz with heap and loses 1.1 MHz with static, which is the placer of the whole design. Its failing endpoints fell from 98 to 77 and the total negative slack from 41.9 to 23.4 ns over the eight runs, most of it on heap.
- Copies of the state and the level, the cause that the third pass named, made the unit slower on seven of eight runs alone and on all four runs on top of the candidate netlist. Only the level flags on the candidate netlist were close, 96.5 against 95.1 MHz on average with heap and 93.7 against 95.5 MHz with static.
- The candidate netlist costs 672 LUT4, 17 CCU2C and 20 flip-flops.
- The state flags on top of the candidate netlist were placed with heap only, and were neither tested nor proved. The whole design was not synthesized or placed with any of these walkers, and the out-of-context runs used nextpnr's default router, where the whole design uses router2.
- `c57d9de` was placed again on one seed only, so the change of about 10 MHz against the third pass's figures is measured on that seed alone.
- The equivalence covers the walker alone. The other flattener files did not change.

### Outcome

None of these walkers went into the design. The candidate's gain lies within the spread between seeds, it is a loss on average with the static placer that the whole design uses, and it costs 672 LUT4. The walker of `57306ed` stays, and the figures of this pass on it (86.8 to 96.3 MHz with heap, 94.6 to 98.7 MHz with static) are its out-of-context figures from now on.

## Parent entry past its message ahead of the nested descriptor

Commit `fec233f` gives a parent entry that runs past its message code 6 ahead of a malformed descriptor of its nested group, as the formats' Message checks now order them. DESCEND clears the descriptor error of the first nested header when the parent's block length is above the message bytes left after the parent's header. Both operands (`leaf_length` and `leaf_room`) are registers that every step loads already, so the compare feeds only the input of `malformed` in the DESCEND arm of its state choice, away from the step decision.

We synthesized and placed the flattener out of context as in the fourth pass, with the static placer on seeds 1 to 4, for `25bcff5` (whose flattener RTL is that of `57306ed`) and for `fec233f`. The runs of `25bcff5` repeat the fourth pass's figures to 0.05 MHz.

| Netlist | static 1 | static 2 | static 3 | static 4 | Mean |
|---|---|---|---|---|---|
| `25bcff5` | 94.62 | 97.71 | 95.35 | 98.66 | 96.59 |
| `fec233f` | 94.66 | 96.04 | 98.45 | 96.60 | 96.44 |

Fmax is in MHz. The change of the mean (-0.15 MHz) lies well within the spread between seeds (-2.1 to +3.1 MHz per seed).

| Netlist | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `25bcff5` | 8,320 | 863 | 1,363 | 111 | 5,793 | 16 | 1 |
| `fec233f` | 8,193 | 859 | 1,260 | 50 | 5,793 | 16 | 1 |

abc9 maps the walker's next-state logic differently after the change, so the LUT4 count falls by 127 rather than growing by the few cells of the compare. `make synth` of the whole design, counted as in the README (LUT4 plus two per CCU2C), gives the same picture.

| Whole design | Flattener 0 LUTs | Flattener 1 LUTs | Flattener CCU2C | Flattener FF | Whole design LUTs |
|---|---|---|---|---|---|
| `25bcff5` | 10,443 | 10,422 | 853 | 5,855 | 52,921 |
| `fec233f` | 10,353 | 10,368 | 859 | 5,855 | 52,777 |

With a script of our own, not committed, we counted logic levels from every flip-flop, block RAM, multiplier and port to every flip-flop input in the netlists (LUT4, PFUMX, L6MUX21, a CCU2C entered through its operands, and a LUT RAM read each count one, and a carry in one eighth). The deepest input had 14 levels before and 13 after. In the netlist of `fec233f` the only new flip-flop input that reads `leaf_room` is 10 levels deep, 7 of them from `leaf_room`. To find `malformed` itself, whose name abc9 loses, we synthesized both walkers once more with a keep on that wire, for this count only. Its input has 11 levels in both, the new path from `leaf_room` takes 9 of them, and the deepest input is 13 levels in both netlists.

The worst path of every `25bcff5` run ends at the fetch pointer, as in the fourth pass. On `fec233f` it runs from the position or a pick register through the choice of the next header into the position (seeds 1 and 2), the entry (seed 3) and the stack's entry index (seed 4), and no worst path passes through `malformed` or `leaf_room`.

```
25bcff5 static 3
Info:                          Sink walker.fetch_word_TRELLIS_FF_Q_3.M
Info: 3.05 ns logic, 7.43 ns routing
Warning: Max frequency for clock 'clock': 95.35 MHz (FAIL at 100.00 MHz)

fec233f static 2
Info:    routing  1.93  10.41 Net walker.position_empty_LUT4_Z_6_C_LUT4_A_Z_PFUMX_BLUT_Z[3] (47,63) -> (56,47)
Info: 2.83 ns logic, 7.59 ns routing
Warning: Max frequency for clock 'clock': 96.04 MHz (FAIL at 100.00 MHz)
```

On `fec233f` the 79 flattener unit tests and the short top-level cases pass, and `make lint` is clean. The walker with `<` in place of `<=` in the new compare fails the four cases of an entry that ends at the message end.

The heap placer was not run, the whole design was synthesized but not placed with this walker, and no endpoint slack was taken from the SDF, so the failing endpoints and the total negative slack of the fourth pass were not counted again. The equivalence proof of the fourth pass does not apply, because the change is meant to alter the walker's behaviour.
