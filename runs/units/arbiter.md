# Line arbiter, out of context

We timed one `line_arbiter` alone at 100 MHz, a third above the 75 MHz core clock, with the control side at the same constraint (its real clock is 50 MHz). Every port is left as a port, so nextpnr placed no I/O.

```
yosys: read_slang rtl/common/{sync_bit,reset_sync,config_crossing,count_crossing}.sv
       rtl/arbiter/{arbiter_pkg,arbiter_line,arbiter_registers,line_arbiter}.sv --top line_arbiter
       synth_ecp5 -top line_arbiter
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --seed N
             [--placer static --router router2, as the top-level flow uses]
```

## First run: decisions after a block RAM output

The first netlist reached 49.6 MHz. The critical path started at the packet queue's DP16KD output (4.85 ns clock to output), went through the head's verdict, the choice of the line for a gap, the gap size subtraction and the missing-packet adder, 20 ns in all. The ring's DP16KD output (5.05 ns) fed the output buffer's write port in the same way.

We made these changes, one run each:

- The queue entry is copied into flops, and it is trusted one cycle later than before. The pick for a gap leaves the verdict out, because a failed head is never waiting, and the gap size is added to the missing count a cycle later.
- Each line registers its head number minus the expected one and minus one, and the comparisons between the two heads (number and sending time) are registered. They are current whenever both class registers are valid, because a head change clears its class for a cycle.
- The ring room and ring full flags are registered, with one more ring word of margin.
- The stream takes a flop copy of the ring's output, so a ring read takes two cycles, and the output buffer's space counts both stages.
- The gap timer's expiry and the counter pulses are registered.
- After the short-packet fix below, the pop reached the packet queue's read address. The queue is now read at the registered index, and after a pop the next entry is trusted a cycle later.
- The output buffer's space is computed a cycle ahead from the next counts.

We also tried holding each new beat for a cycle in flops before the output buffer's LUT RAM, with the buffer grown to eight beats. It gave 98.1 and 91.2 MHz on seeds 1 and 2, worse than without it and a cycle more latency, so we took it out again.

## Control beats in two cycles

After these changes the default placer gave 96.6 to 102.4 MHz, but the static placer of the top-level flow gave 73.9, 83.0 and 77.4 MHz, so seed 1 missed the core clock itself. The critical path ran from a line's queue pop through the line states, the choice of the next beat and the 72-bit beat multiplexer into the output buffer's LUT RAM, with 8.4 of its 10.6 ns in routing. In the trial route of the full design the core clock's worst path was also in the arbiter, in its first version.

Every control beat now takes two cycles. The first cycle decides from the line states and registers only the action and its line, and the second pushes the beat and updates the expected number, the owner, the pops and the counters. A line to be started, and a kept copy about to replace a failed one, count as owned during the second cycle, so the line's own drop rules leave them alone. The pipeline model follows the change and passes. The start and end beats leave a cycle later, which adds 13 ns to the start of a cut-through packet and nothing to its data.

```
Info: Max frequency for clock    'core_clock': 108.57 MHz (PASS at 100.00 MHz)   seed 1
Info: Max frequency for clock    'core_clock': 111.20 MHz (PASS at 100.00 MHz)   seed 2
Info: Max frequency for clock    'core_clock': 108.24 MHz (PASS at 100.00 MHz)   seed 3
ERROR: Max frequency for clock    'core_clock': 85.32 MHz (FAIL at 100.00 MHz)   seed 1, static placer
```

| Change | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Static placer, seeds 1 to 3 (MHz) |
|---|---|---|---|---|
| first run | 49.6 | | | |
| queue entry in flops, gap size registered | 78.0 | | | |
| head differences and comparisons registered | 85.4 | | | |
| ring room and full registered | 91.2 | | | |
| stream data in flops | 92.6 | | | |
| gap timer expiry registered | 101.4 | 92.1 | 97.4 | |
| counter pulses registered | 103.5 | 99.6 | 100.8 | 76.6, 84.3, 89.0 |
| new beats staged before the output buffer (taken out) | 98.1 | 91.2 | | |
| both lines' drops counted apart | 91.7 | 94.7 | 90.5 | |
| queue read at the registered index | 94.7 | 103.9 | 98.5 | |
| output space computed a cycle ahead | 100.0 | 96.6 | 102.4 | 73.9, 83.0, 77.4 |
| control beats in two cycles | 108.6 | 111.2 | 108.2 | 85.3, 81.5, 88.0 |

## Result

The final netlist meets 100 MHz on all three seeds with the default placer, and the 75 MHz core clock on all three with the static placer (9% to 17% to spare). The worst path of seed 2 is now in a line's writer, from the queue state through the start-word check of `feed_ready` and the word take to a writer register's enable (8.99 ns, 6.1 ns of it routing).

| Resource | Count |
|---|---|
| LUT4 | 3,709 (2,235 logic, 1,366 carry, 108 LUT RAM) |
| flip-flops | 2,399 |
| DP16KD | 18 |
| MULT18X18D | 0 |

The requirements' table estimates 2,400 LUTs and 16 RAMs per arbiter. The rings take the 16 DP16KD of the estimate, and the two packet queues take one more each. The eleven 32-bit counters alone take 352 carry bits in the control domain, and each line compares a 64-bit sending time and subtracts 32-bit numbers in its class register.

## Tests

The directed cases in `tests/unit/arbiter/cases_from_model` (20 scenarios, each with the flattener always ready and with it stalling one cycle in three), four seeds of random traffic in the same testbench, and the unit tests in `tests/unit/arbiter/test_arbiter.py` (10 cases) pass on the final RTL:

```
python3 -m pytest -q -n 2 tests/unit/arbiter
54 passed
```

The random traffic sends 300 packets of 12 to 612 bytes on each line, line B 0 to 50 us behind, and gives each copy a 16% chance of being lost, failing its FCS, being cut or having a sequence bit flipped. Every number with an intact copy must be confirmed exactly once and in order, and every other number must be reported missing exactly once. We also ran seeds 5 to 40 by hand on the final RTL, half of them with the stalling flattener, and all passed.

The short-packet case first failed: the short packets of both lines were dropped in the same cycle and counted once, because a counter takes one event per cycle. A second event of a pair is now counted a cycle later, for duplicates, stale and short packets.

```
FAIL 44183000: short packets: got 00000000000000000000000000000001 expected 00000000000000000000000000000002
```

We planted faults in copies of the final RTL, and each was caught by its case:

| Planted fault | Case | Failure seen |
|---|---|---|
| ring word halves swapped | `normal` | `confirmed packet 1000 carries 188 wrong bytes` |
| gap taken on a waiting head whose verdict is unknown | `unproven_claim` | `got "G 51 51" expected "S 51 A"` |
| restart picked by the smaller number | `startup_two_sessions` | `got "R 5 0 0" expected "R 900 0 0"` |
| failed copy with no replacement made missing at once | `corrupted_duplicate` | `got "R 1001 1002 0" expected "S 1001 A"` |
| behind numbers always duplicates | `restart_in_window` | sequence reset to 1 never sent |
| gap timer never expires | `silent_partner_restart` | sequence reset to 1 never sent |
| kept copy never used | `replacement` | `got "E none" expected "E replacement"` |
| busy line taken as silent | `busy_partner` | `got "G 51 51" expected "S 51 B"` |
| full ring not used for the gap | `ring_full` | `got "(nothing)" expected "G 11 11"` |
| both lines' drops counted once | `short_packet` | `short packets: got 1 expected 2` |
| failed copy with no replacement made missing at once | random, seed 1 | `packet 7064 confirmed 0 times` (before the two-cycle change) |

## Not done

- Only out-of-context runs were made. The arbiter has not been placed with the rest of the design.
- The arbiter's share of the latency budget is about 0.11 us against the 0.05 us estimate. It is derived in the specification's arbitration section and was measured only in the directed cases.
- The model's shared-timer counterexample has no directed case, because it needs two expiries in a row.

# Block RAM output registers, read-ready from flops, static placer at 100 MHz

The arbiter alone had reached 81.5 to 88.0 MHz with the static placer of the top-level flow, and in run 4 of the whole design the core clock's worst path ran from a feed FIFO's block RAM output through the arbiter's read-ready logic. We reran the old netlist (commit `c253dfd`) as the base, then changed the arbiter in the steps below. Each step was synthesized and placed on seeds 1 and 2, and four of them on seeds 3 and 4 as well.

```
yosys: read_slang -v cells_bb.v -v <DP16KD black box cut from cells_sim.v> --empty-blackboxes
       rtl/arbiter/arbiter_pkg.sv rtl/common/{sync_bit,reset_sync,config_crossing,count_crossing,
       counter_bank,block_ram}.sv rtl/arbiter/{arbiter_line,arbiter_registers,line_arbiter}.sv --top line_arbiter
       synth_ecp5 -top line_arbiter -noflatten -abc9; flatten
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2
             --freq 100 --seed N --threads 1
```

nextpnr prints one path per clock, so after each run we listed every endpoint within 1.5 ns of failing from the routed SDF.

## Causes and fixes

The base netlist failed on a loop in the stream. The stream pointer went through the end-of-packet compare, the issue decision and back into the ring's read address, whose last hop to the DP16KD took 3.6 ns. Yosys had also kept a read-first bypass on every ring and queue read (72 and 28 data flops with an address compare per line), because a read and a write of one inferred memory meet on one clock.

- The rings and queues are now `block_ram` with the DP16KD output register (0.83 ns clock to output against 4.83 ns in the Trellis timing data for speed grade 7). The stream's flop copy and the entry's flop copy became the output register, so only the head fetch takes a cycle more. The read-first bypass went with the inferred memories.
- Each line takes the feed FIFO's word and valid flag into an input register with a spare, and `feed_ready` is a flop. The read-ready path of run 4 therefore ends at the arbiter's input flops.
- The ring's read address is picked from registers by the head state. The start wait, the configuration flags seen by the lines and the gap timer's enable are registered, and the end decision no longer waits on the issue decision, which cannot be true at the same time.
- The stream pointer's compares against the write pointer and the packet's end are made a cycle ahead for each value the pointer can take, and its move picks one. The control action is held one-hot. Together these took seeds 1 and 2 from 88.8 and 97.6 to 111.1 and 102.3 MHz.
- The head comparisons are registered a cycle before the class, which took the 64-bit time compare off the class register (the worst path of seed 4 after the area step, 10.57 ns, 8.84 ns of it routing). The worst paths then ran from the pending action through the drop decision into the queue's counters.
- A drop is carried out in the cycle after its decision, and the head registers load by state alone.
- The gap timers count up again (see Area), and seed 4 then ran at 98.7 MHz from the configuration's enable through the wide enables of E and T. E and T are now cleared with the rings, a cycle after the enable falls, when no decision is made.

```
Info: Max frequency for clock    'core_clock': 109.71 MHz (PASS at 100.00 MHz)   seed 1, final netlist
Info: Max frequency for clock    'core_clock': 117.87 MHz (PASS at 100.00 MHz)   seed 2
Info: Max frequency for clock    'core_clock': 114.84 MHz (PASS at 100.00 MHz)   seed 3
Info: Max frequency for clock    'core_clock': 112.64 MHz (PASS at 100.00 MHz)   seed 4
```

| Step | Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seeds 3, 4 (MHz) | LUTs | Flip-flops |
|---|---|---|---|---|---|---|
| base | `c253dfd` | 88.9 | 91.4 | | 3,827 | 2,409 |
| block_ram, input registers, address and flags from registers | | 88.8 | 97.6 | | 3,682 | 1,920 |
| stream compares a cycle ahead, one-hot action | `deff7fb` | 111.1 | 102.3 | 108.3, 100.6 | 3,724 | 1,939 |
| area step (below) | `fac209c` | 105.9 | 102.5 | 108.1, 94.6 | 3,616 | 1,875 |
| head comparisons registered | | 97.5 | 98.9 | | 3,590 | 1,887 |
| drop a cycle after its decision | | 117.8 | 113.4 | 117.2, 118.3 | 3,608 | 1,893 |
| the same with the counter bank of `16428e8` | `2b762b1` | 118.8 | 119.8 | 115.3, 115.6 | 2,943 | 1,472 |
| gap timers count up again | | 120.7 | 119.7 | 113.9, 98.7 | 2,987 | 1,472 |
| E and T cleared with the rings | final | 109.7 | 117.9 | 114.8, 112.6 | 2,979 | 1,472 |

LUTs count LUT4 plus two per CCU2C, as in the README, and LUT RAM is left out (18 TRELLIS_DPR16X4 for the output buffer, 26 with the counter bank). Every step keeps 18 DP16KD. On commit `2b762b1` the worst paths were 8.67 ns on seed 3, from the pending action through a pop into the queue's counters, and 8.65 ns on seed 4, from a head's sending time into the central 64-bit time compare.

## Area

We looked for logic that did no work and removed it without cutting a function. Per arbiter, in yosys:

| Part | `c253dfd` LUTs | `c253dfd` flip-flops | final LUTs | final flip-flops |
|---|---|---|---|---|
| line A | 809 | 637 | 729 | 383 |
| line B | 816 | 637 | 726 | 383 |
| central logic | 1,000 | 268 | 965 | 260 |
| registers and counters | 1,202 | 867 | 559 | 446 |
| arbiter | 3,827 | 2,409 | 2,979 | 1,472 |

- The read-first bypass of the inferred memories and the two flop copies behind the block RAMs are gone.
- The packet-header check counts the payload to 12 with a 4-bit saturating count in place of a 16-bit byte count and compare.
- The gap's last number is taken from the head register in the beat's own cycle, in place of a 32-bit decrement and register per line, and the gap size is 16 bits, the width of the window.
- Each gap timer counted down from the timeout in place of a 24-bit count and compare in `fac209c` (44 LUTs). That loaded a new timeout only at the next silence, while the interface notes say that a lowered timeout ends a wait already past it, so the timers count up again.
- The ring word's unused last-word flag is dropped.
- The input registers (72 flip-flops and a 36-bit multiplexer per line) and the stream compares were added.

The registers fell from 1,202 to 559 LUTs with the counter bank, which is another change (`16428e8`). Without it our changes took the arbiter from 3,827 to 3,608 LUTs on the way, with the counting-down timers. The rest of the gap to the 2,400 estimate is the two lines' 64-bit time compares, the serial arithmetic and the ring and queue pointers, all of which the function needs.

## Latency

A probe in the directed testbench measured a cut-through packet with the flattener always ready. The start beat is taken 120 ns (nine cycles) after ring word 1 is written, against 93 ns (seven cycles) on `c253dfd`. The extra cycles are the head fetch through the output register and the class stage. Data beats are taken 53 ns (four cycles) after their ring word is written, as before, and the input registers add one cycle (13 ns) ahead of the writer. The arbiter's share of the budget is therefore 0.12 us, and the budget's arbiter line now holds it.

## Line-down reason

The clock monitor's `clock_stopped` is a register of the core domain, set a cycle before `line_up` falls, so it reaches the arbiter as `line_stopped` without a synchronizer. Bit 1 of a line-down beat is now set only when the flag was high as `line_up` fell. The directed case `receive_reset` and the `receive_reset` variant of `test_line_down_and_up` expect bit 1 clear for a receive domain reset. Both failed on a copy of the RTL that sets the bit for every line-down beat.

```
FAIL 78174000: beat 5: got "D A stopped" expected "D A reset"
```

## Tests and models

The arbiter tests pass on every committed step (58 with the new cases). We planted faults in copies of the RTL:

| Planted fault | Failure seen |
|---|---|
| head number taken a cycle early from the ring's output register | `got "(nothing)" expected "G 101 101"` |
| `feed_ready` set while the spare register fills | `confirmed packet length: got 60 expected 64` (hex) |
| packet's end used from the entry's first valid cycle | `confirmed packet 1000 carries 2217 wrong bytes` |
| class trusted one cycle after a change | `got "G 100 99" expected "S 100 A first"` |
| a drop carried out twice | `duplicates dropped: got 1c expected 5` (hex) |
| line-down bit 1 always set | `got "D A stopped" expected "D A reset"` |

`make model` runs the pipeline model of `2b762b1` in 268 s (5,679,855 states, 31,909,583 rules, no error), against 137 s before these changes. A run before the change-flag was cleared for unloaded heads took 457 s for 5,680,167 states while two place-and-route runs shared the machine. Plants in copies of the model:

| Planted fault | Model | Result |
|---|---|---|
| stream bounded by the write pointer only | `deff7fb` | `data beyond the end of the packet` |
| start flag not cleared by a push or a pop | `deff7fb` | `data beyond the end of the packet` |
| no start wait beyond the queue's capacity, flag cleared by a push | `deff7fb` | no error |
| gap timer expiry used without the silence of the cycle before | `deff7fb` | no error, 4,046,512 states |
| a drop decided again while it is carried out | `2b762b1` | `read of undefined value in queue[l][0].good` |

The start wait therefore matters now. The stream takes the packet's end only from the entry's second valid cycle, and a start word taken in the cycle after a verdict lets the next packet's first word be written while the stream is still bounded by the write pointer. The gap in the silence that the timer's gate covers does not occur at the model's size, so that gate is unproven.

## Not done

- Only out-of-context runs were made. The whole design was not placed with these changes.
- The pipeline model takes 268 s of the five minutes allowed. It leaves out the enable, so the clearing of E and T a cycle after the enable falls is checked only by the `enable` case, which failed with the clearing removed (`got "G 81 89" expected "R 90 0 0"`).
- A decision made in the cycle in which the configuration loads still pushes its beat after the enable has fallen, so a start beat can be left without its end beat when the enable is cleared in traffic. This was so before these changes and was fixed later (next section).
- The top-level `resets` case masks the line-down event's reason word, so bit 1 is checked only by the unit tests.
- The latency figures come from one directed case.

# Enable cleared at a packet start

The configuration crossing loads the enable in any cycle in which the arbiter is idle with nothing pending, and the arbiter decides in that same cycle. When the load that clears the enable fell on the edge that registered a start, the next cycle pushed the start beat, while the state, which follows the enable, stayed idle and the rings were emptied a cycle later. The start beat never got its end beat, and the channel's next beat fell inside the open packet.

`test_enable_cleared_around_a_packet_start` clears the enable by a register write at a fixed core cycle and moves packet 101's start word on line A over 61 offsets, from 40 cycles before the write to 20 after. At every offset each start beat must have its end beat, 101 must come whole with a good end beat or not at all, and the sequence reset and packet 200 must follow once the enable is set again. On `44955fd` one offset failed:

```
E       AssertionError: offset -6: start beat inside a packet; beat 29: kind 4 inside a packet
```

A start whose enable has fallen in its action cycle is now dropped without a beat, and its packet goes with the rings (`b7882c8`). 101 is forwarded at offsets up to -7 and dropped from -6 on. We first tried loading the configuration only in a cycle that decides nothing. That also passed the case, but it put the decision logic in front of the configuration's load enable, and seed 2 fell to 94.6 MHz. On seed 3 the worst path ran from a line's busy flag through the idle flag into the configuration register (9.80 ns).

| Netlist | LUTs | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| `44955fd` | 2,979 | 109.7 | 117.9 | 114.8 | 112.6 |
| load only in a cycle without a decision (not committed) | 2,990 | 112.9 | 94.6 | 102.1 | 110.2 |
| start dropped after the enable falls, `b7882c8` | 2,991 | 108.0 | 114.0 | 110.0 | 117.1 |

The same command as above was used, with the static placer. Seeds 1 and 2 of `44955fd` were rerun and gave the recorded 109.71 and 117.87 MHz again, and seeds 3 and 4 are those of the earlier run. Flip-flops stay at 1,472. The worst path of `b7882c8` on seed 1 is the one of `44955fd`, from a line's busy flag to the pending action's line (9.26 ns against 9.11 ns).

On `b7882c8` the 60 arbiter tests pass, `make lint` is clean and the short top-level case passes. The planted case `test_planted_enable_stream_faults_are_caught` gives the checks five streams cut from a good run (101 cut after its start beat, its end beat or a data beat removed, 101 ended as failed, the sequence reset to 200 removed) and three bad sweeps, and each is caught. The pipeline model was not rerun, because it leaves out the enable and no pipeline stage changed.
