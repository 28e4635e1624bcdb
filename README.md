# vihren-fh

Production image of a futures feed-handler card on an LFE5U-85F, speed grade 7, CABGA554. Four gigabit RGMII feed ports carry two exchange channels, each as an A and a B multicast line. Each channel's lines are arbitrated into one gap-free packet stream, every schema-encoded message is flattened into one 48-byte event per innermost repeating-group entry, and the events leave on one LVDS link per channel. A fifth RGMII port is the management link for the register protocol, descriptor loads and counters.

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: formats, units, clocks, resets, crossings, pins, budgets |
| `doc/interface.rst` | ports, register map, and the outcome wherever two requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/verification.rst` | the reference model, the top-level testbench and the unit tests |
| `runs/` | records of the runs that decided something, with report excerpts; `runs/release` holds the release runs |

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls `make -j3 ci`. It lints the RTL with Verilator, runs the unit tests and the short top-level testbench, synthesizes the whole design with Yosys, checks the pins and I/O standards against the synthesized ports, packs the design with nextpnr, and runs the planted faults of `tests/mutants.tsv`, each of which must be caught.

| Target | What it runs |
|---|---|
| `make model` | the Murphi models of the A/B arbitration (rumur from apt, outside CI) |
| `make synth` | Yosys synthesis, with figures per unit in `build/synth/utilization.txt` |
| `make pnr SEED=n` | place and route of the whole design on one seed |
| `make pnr-seeds` | place and route of seeds 1 to 4 side by side, and the verdict over them |
| `make signoff` | crossing, hold and receive clock checks on every seed |
| `make bitstream` | the bitstream of the committed seed |
| `make full` | the release runs: four seeds, crossing, hold and receive clock checks, full-length testbench, coverage, gate-level smoke test, four-state run, bitstream |

Every output goes to `build/`, which is never committed. A stage is run again when the content of its inputs changes or one of its outputs is missing. Each target of `make full` can be called alone on an empty build folder, and it first makes the netlist and the place and route it needs. `make signoff` fails for a seed whose place and route left no routed design.

## Status

Four releases are named here by version, commit and run record, because a landed repository carries no tags. Release 2.1 is current. Each was built and measured from a clean export of its commit by the release targets of `make full` (runs/release), and its place and route is a run of runs/full. Commits after `1a439a2` change the verification document's case list, run records, this README, the placement picture, the Makefile, `syn/pnr.sh` and the flow unit tests, and no RTL, constraint or floorplan file. The flow changes let each release target run alone on an empty build folder and keep `make full` in order under `-j`, and leave the synthesis and nextpnr commands as they were. Called alone on clean exports of `1ce0e99`, `make signoff`, `make bitstream` and `make full` gave release 2.1's netlist, every seed's clock, hold, crossing and receive clock figures, its test and coverage results, and its bitstream byte for byte (runs/release).

| Release | Commit | Run | Version register (0x004) | Content |
|---|---|---|---|---|
| 2.1 | `1a439a2` | run 15's netlist, runs/release | 0x00020001 | the version register set from the release, an empty UDP payload counted as short, the pull-up on the four feed PHY interrupts |
| 2.0 | `094d2c0` | run 14's netlist, runs/release | 0x00010000 | the per-instrument subscription filter in both packers, on the pins, I/O standards and clocks of 1.0 |
| 1.1 | `395f30f` | run 13, runs/release | 0x00010000 | line 3's receive clock on a fixed route with the receive clock check, status 4 for refused writes, the walker's error precedence fixed |
| 1.0 | `dc212ad` | run 12, runs/release | 0x00010000 | the first release |

The hand-off documents are sections of `doc/specification.rst`: Pins and banks (the pin and bank plan, with `constraints/vihren_fh.lpf`), Clocks and resets, and Resets (the clock and reset plan) and Floorplan (with `syn/floorplan.py` and the placement picture `runs/full/placement.png`, from release 2.1's seed 2). `make full` reruns every release target from a clean checkout.

### Release 2.1

Figures from the release runs of commit `1a439a2` (runs/release), whose netlist and place and route are run 15's.

- Every clock meets on all four seeds, with seed 2 committed before the run. The committed seed has the least core margin, 0.6 MHz, in channel 1's walker.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75 | 79.6 | 75.6 | 83.9 | 79.0 |
| ctrl | 50 | 53.2 | 55.7 | 57.9 | 58.5 |
| tx | 125 | 141.4 | 187.6 | 165.5 | 166.8 |
| rx0 | 125 | 178.3 | 157.5 | 178.9 | 154.2 |
| rx1 | 125 | 157.9 | 157.8 | 171.3 | 158.6 |
| rx2 | 125 | 163.4 | 161.8 | 170.8 | 175.7 |
| rx3 | 125 | 150.8 | 158.5 | 172.1 | 158.9 |
| rx4 | 125 | 157.0 | 175.2 | 161.4 | 202.1 |
| link0 | 120 | 148.5 | 155.1 | 152.1 | 152.1 |
| link1 | 120 | 164.4 | 145.4 | 140.6 | 175.1 |
| hold, worst slack (ps) | 0 with 100 ps uncertainty | 294 | 128 | 263 | 128 |
| crossing paths | all sanctioned | PASS 3525 | PASS: 3525 | PASS: 3525 | PASS: 3525 |
| receive clocks, set-up/hold margin (ns) | route and margins | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 |
| TRELLIS_COMB | | 58862 | 58862 | 58862 | 58862 |

- Global register 0x004 reads 0x00020001 (release 2, revision 1). The value is set once, by RELEASE and REVISION in `rtl/control/control_pkg.sv`, and `make release-check` (in CI) fails unless the README's current release, the first row of the release table and the newest release record name the same release. The top-level case version reads the register after the board reset and expects the release that this README names as current. Releases 1.1 and 2.0 read 0x00010000.
- A good UDP frame with an empty payload is dropped and counted as short in the arbiter's 0x038, as payloads of 1 to 11 bytes already were. The top-level case empty_payload sends pairs of 0, 11, 5 and 1 payload bytes on both lines of channel 0 and reads 8 (release 2.0's RTL gives 6).
- The four feed PHY interrupt inputs have PULLMODE=UP like the management PHY's interrupt, the MDIO lines and board_reset_n. No pin moves. The pin check fails on any bit of those ports without a pull-up, and did so on the previous constraint file (four bits).
- 25 of 25 top-level cases pass at full length, and all 19 planted expectations fail with their message. Every passed event outside a hold is held to 2 us (1,204.8 ns at most, smoke case), and every held entry to its derived residual, the smallest room 891.3 ns. The line-rate cases run at 7.346 and 7.345 M events/s, the rate the lines offer.
- Line coverage is 94.9% (4,198 of 4,424 lines) over the 25 cases. The smoke case passes on the synthesized netlist (268 checks), the four-state run passes (65 output bits known from 2.763 us), and the bitstream of seed 2 packs (1,470,468 bytes).
- Synthesis gives 53,621 LUT equivalents and 37,168 flip-flops, 84 LUTs more than release 2.0, and placement 58,862 TRELLIS_COMB.

### Release 2.0

Figures from the release runs of commit `094d2c0` unless a line names another run.

- Every clock meets on the committed seed 2 and on seed 1. Seeds 3 and 4 miss the core clock in channel 1's walker (known issues). Seed 2 was committed after run 14, which gave the same figures on the same netlist.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75 | 78.6 | 78.4 | **71.4** | **69.1** |
| ctrl | 50 | 56.8 | 54.0 | 55.4 | 59.0 |
| tx | 125 | 145.0 | 152.9 | 156.7 | 127.0 |
| rx0 | 125 | 162.4 | 132.1 | 138.5 | 154.0 |
| rx1 | 125 | 171.4 | 140.9 | 125.6 | 165.3 |
| rx2 | 125 | 163.1 | 177.4 | 141.9 | 167.3 |
| rx3 | 125 | 168.9 | 159.5 | 176.8 | 153.1 |
| rx4 | 125 | 179.7 | 164.5 | 155.2 | 186.2 |
| link0 | 120 | 138.5 | 151.7 | 143.8 | 150.2 |
| link1 | 120 | 159.3 | 154.0 | 156.7 | 156.6 |
| hold, worst slack (ps) | 0 with 100 ps uncertainty | 263 | 128 | 263 | 128 |
| crossing paths | all sanctioned | PASS 3525 | PASS 3525 | PASS 3525 | PASS 3525 |
| receive clocks, set-up/hold margin (ns) | route and margins | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 |
| TRELLIS_COMB | | 58778 | 58778 | 58778 | 58778 |

- The pin and I/O lines of `constraints/vihren_fh.lpf`, the PLL settings and the clock constraints are those of release 1.0: `git diff dc212ad 094d2c0 -- constraints/ rtl/top/clocks.sv` is empty, and the pin check (`make pins`, in CI) passes on the synthesized ports.
- The subscription filter holds two banks of 8 IDs per channel in LUT RAM, with a four-probe search, a change handshake through `subscription_store`, the swap event between packets, the first-event and ordinal rules, and the dropped-event counter (specification, packer, Subscription filter). Each packer grows by a tenth at most:

| Packer, synthesis | `dc212ad` | 2.0 | Growth | A tenth |
|---|---|---|---|---|
| LUT4 sites (LUT4, two per CCU2C, six per TRELLIS_DPR16X4), channel 0 | 3,465 | 3,797 | 332 | 346 |
| LUT4 sites, channel 1 | 3,447 | 3,774 | 327 | 346 |
| flip-flops | 2,822 | 3,014 | 192 | 282 |
| DP16KD | 0 | 0 | 0 | 0 |
| MULT18X18D | 8 | 8 | 0 | 0 |

  Out of context the packer with the filter grows by 340 sites and reaches 113.2, 102.3, 108.7 and 117.2 MHz on static seeds 1 to 4 against its 100 MHz rule (runs/units/packer.md).
- 23 of 23 top-level cases pass at full length, and all 19 planted expectations fail with their message. The six filter cases run the line-rate cases with the filter on and 8 of 16 instruments subscribed at the rate the lines offer (13,677 and 13,405 subscribed events of 27,000 entries, once and in order, no unsubscribed event), a full set with its first and last slots, swaps in mid-traffic, an FCS failover with the void and first-event rules at the pins, and a control reset and a core reset during an update with bank 1 active, each followed by a request at the management pins in the first cycle after the reset. Every passed event outside a hold is held to 2 us (1,204.8 ns at most, smoke case; 1,169.8 ns in the filter cases), and every held entry to its derived residual (runs/release).
- Line coverage is 94.9% (4,197 of 4,424 lines) over the 23 cases, the filter's lines included. The smoke case passes on the synthesized netlist (268 checks), and the four-state run in Icarus passes (65 output bits known from 2.763 us, 0.763 us after the board reset).
- The committed seed's configuration packs into a bitstream with `ecppack --compress` (1,464,125 bytes).
- The filter's plan had one review reading before its RTL, and its 14 findings are rows G1 to G14 of the review table beside F1 to F5, each with its test. Row R8 is closed by the LUT RAM set.
- The filter's 51 unit cases were written from the specification apart from the RTL, and their first version (`1008078`) was committed before the RTL (`9cb6c8a`). They cover every case of the filter's test list, with seven planted expectations that fail, and the register bench follows the new map (91 packer cases pass).

### Release 1.1

Figures from the release runs of commit `395f30f`, whose RTL is that of run 13's `d364cb8`.

- Every clock meets on the committed seed 3 and on seed 1. Seed 2 misses link0 (115.4 MHz) and seed 4 misses core (70.4 MHz) and tx (124.8 MHz). Seed 3 was committed after run 13, which gave the same figures.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75 | 79.7 | 78.6 | 80.2 | **70.4** |
| ctrl | 50 | 53.3 | 60.3 | 59.2 | 58.4 |
| tx | 125 | 148.5 | 129.3 | 129.7 | **124.8** |
| rx0 | 125 | 156.8 | 173.5 | 179.3 | 155.2 |
| rx1 | 125 | 179.6 | 159.4 | 143.4 | 172.3 |
| rx2 | 125 | 179.6 | 131.3 | 168.5 | 163.1 |
| rx3 | 125 | 166.5 | 170.9 | 172.8 | 156.2 |
| rx4 | 125 | 168.0 | 178.5 | 151.7 | 171.0 |
| link0 | 120 | 134.7 | **115.4** | 152.9 | 148.6 |
| link1 | 120 | 144.9 | 139.7 | 129.4 | 141.7 |
| hold, worst slack (ps) | 0 with 100 ps uncertainty | 263 | 263 | 294 | 263 |
| crossing paths | all sanctioned | PASS 3211 | PASS 3211 | PASS 3211 | PASS 3211 |
| receive clocks, set-up/hold margin (ns) | route and margins | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 | PASS 0.29/0.26 |
| TRELLIS_COMB | | 58064 | 58064 | 58064 | 58064 |

- Line 3's receive clock takes a locked route to TDCC8 on every seed (0.557 to 0.605 ns), its data pins take 56 DELAYG steps, and the receive clock check passes all five receive clocks on every seed with 0.29 ns of set-up and 0.26 ns of hold margin at the worst. On the routed designs of `dc212ad` the check fails line 3 on all four seeds (hold -0.27 to -0.42 ns at 43 steps, runs/signoff/rx_clock.md).
- Every register write that a slave refuses or drops gets status 4 in its reply, and the request ends at it (interface, Refused writes). Decoder and control unit cases and the short top-level case refused_writes check a shadow write in the cycle of the swap request and one while the swap is pending.
- The walker reports code 6 ahead of a malformed nested descriptor, and no error waits for bytes past the packet's end (flattener unit cases test_walker_precedence, findings 16 and 17 of the unit test record).
- 17 of 17 top-level cases pass at full length, and all 12 planted expectations fail with their message. Both line-rate cases deliver 27,000 entries of 16 bytes once and in order at 7.346 and 7.345 M events/s, the rate the lines offer. Every entry outside a hold is held to 2 us (1,204.8 ns at most, smoke case), and every held entry to its derived residual.
- Line coverage is 94.7% (4,037 of 4,263 lines) over the 17 cases. The smoke case passes on the synthesized netlist (268 checks), the four-state run passes (65 output bits known from 2.763 us), and the bitstream of seed 3 packs (1,457,853 bytes).

### Release 1.0

Commit `dc212ad`, run 12 (runs/release). Seeds 2, 3 and 4 met every clock and seed 1 missed core by 0.2 MHz. 16 of 16 full-length cases passed with 11 planted expectations failing, line coverage was 94.6%, and the gate-level smoke case and the four-state run passed.

### Verification and CI

- `.ci/run` passes on a clean clone of commit `8ca88b7` (release 2.1's RTL, the flow fixes and their tests) with an empty HOME in 9 min 8 s: lint, documents, pins, the release check, 769 unit tests (the seven flow cases among them), the nine short top-level cases (a core reset, refused writes, the filter's failover and resets, the version register and the empty payload among them), synthesis, packing, and the planted faults of `tests/mutants.tsv` (eight caught, row 2 listed as shown equivalent). Each unit testbench has a planted bad expectation that is seen to fail.
- The planted-fault draw skips declaration ranges, literal widths and casts, and rows 4 and 7 were drawn again with it (`7fc2ed9`, `63e4425`). A run stops on a stale row before any check.
- The pinout and the clock structure were placed and routed with every clock and I/O cell before the pinout was frozen (runs/skeleton), and the pin check fails on eleven kinds of bad constraint file, a missing pull-up among them.
- The A/B arbitration was model-checked in Murphi before its RTL was written, and both models pass (the pipeline model in 268 s on commit `2b762b1`, runs/model). Since then the arbiter has changed only in its short-packet count, which the models leave out.
- The counter bank plan had one review reading before its RTL (rows C1 to C6), and the second review's cases S1 to S4 are covered by directed arbiter cases and the configuration crossing's control-reset case.

### Resources

Yosys synthesis of release 2.0 (commit `094d2c0`), per instance, against run 4's `be5f400` and release 1.0's `dc212ad`. LUT counts LUT4 plus two per CCU2C carry cell, and LUT RAM (529 TRELLIS_DPR16X4 in all, 513 in release 1.0) is left out. The estimates are the requirements'.

| Unit | Count | LUTs each, estimate | LUTs each, run 4 | LUTs each, 1.0 | LUTs each, 2.0 | RAMs each, estimate | RAMs each, 2.0 | Multipliers each, estimate | Multipliers each, 2.0 |
|---|---|---|---|---|---|---|---|---|---|
| feed line: RGMII MAC, FIFO and counters with the UDP filter | 4 | 2,000 + 900 | 2,265 | 1,878 | 1,879 | 2 + 1 | 1 | 0 | 0 |
| management port: RGMII MAC with its FIFOs | 1 | 2,000 | 1,985 | 1,205 | 1,200 | 2 | 2 | 0 | 0 |
| A/B line arbiter | 2 | 2,400 | 3,787 | 2,979 | 2,980 | 16 | 18 | 0 | 0 |
| template decoder and descriptor store | 2 | 3,200 | 1,604 | 1,337 | 1,345 | 8 | 8 | 2 | 0 |
| nested group flattener | 2 | 8,500 | 11,940 | 10,443 | 10,491 | 14 | 16 | 32 | 1 |
| field normalizer and event packer, with the subscription filter in 2.0 | 2 | 2,600 | 4,476 | 3,417 | 3,701 | 6 | 0 | 8 | 8 |
| LVDS egress link | 2 | 1,600 | 1,388 | 1,547 | 1,534 | 8 | 8 | 0 | 0 |
| register bus, counters, schema loader, management engine | 1 | 3,000 | 5,521 | 4,568 | 4,601 | 6 | 2 | 0 | 0 |
| clocks and resets | 1 | | 226 | 226 | 226 | | 0 | | 0 |
| whole design | | 53,200 | 63,199 | 52,921 | 53,537 | 124 | 108 | 84 | 18 |

Where two instances differ the larger is given. The whole design has 37,168 flip-flops (36,783 in 1.0, 42,618 in run 4). After packing and placement nextpnr counts 58,778 TRELLIS_COMB cells (70% of 83,640, carry and LUT RAM cells included), 108 of 208 DP16KD (52%) and 18 of 156 MULT18X18D (12%). Each packer's LUT RAM grows from 8 to 16 TRELLIS_DPR16X4 with the filter's ID banks.

### Known issues

- **The core clock's margin is inside the seed spread.** In run 15 (release 2.1) seed 2, committed before the run, meets core by 0.6 MHz, and the other seeds reach 79.0 to 83.9 MHz. Releases 1.1 and 2.0 committed a seed chosen after their runs. In run 13 (release 1.1's RTL) seed 2 missed link0 at 115.4 MHz in the burst buffer's crossing FIFO, and seed 4 missed core at 70.4 MHz in a walker and tx at 124.8 MHz. In run 14 (the filter's netlist) seeds 3 and 4 missed core at 71.4 and 69.1 MHz in channel 1's walker. Release 1.1 therefore commits seed 3 and release 2.0 seed 2, each picked from the seeds that met. With one seed fixed ahead of both runs, one of the two releases would have missed. Seed 4 reached 80.8 MHz on the core clock in run 12, so small changes move the walkers' routing by 10 MHz. Three attempts at the walkers' paths and a fourth that was not adopted stand in runs/units/flattener.md.
- **The subscription filter holds 8 IDs per channel, not the 32 that the plan aims at.** Synthesis of the packer with the whole filter gives a growth of 340 LUT4 sites at 2 x 8 IDs against the tenth's 346, 469 at 2 x 16 and 637 at 2 x 32 (runs/units/packer.md). The counter bank's seventh counter takes about 50 of the 340, the search with its compare and RAM about 150, and the ordinal and first-event rules about 46. Folding the bank choice into the compare's carry cells saves 38 sites at 16, which leaves it at about 430. In the whole design the two packers grow by 332 and 327 sites (run 14).
- **The flattener alone misses its 100 MHz out-of-context target**: 94.7, 96.0, 98.5 and 96.6 MHz on static seeds 1 to 4 with the walker of `fec233f` (runs/units/flattener.md). The worst paths run through the walker's next-state logic and are mostly routing.
- **The 2 us latency bound is missed behind a hold**, as the budgets derive: 23.4 us after a loss on the leading line with 50 us of skew (10.5 us with 20 us), 9.9 us after a failover with the kept copy 20 us behind, 114.7 us behind a restart whose partner is silent for a gap timeout, 5.7 us after a core reset, 3.1 us after a link reset, and 2.27 us for the packet that a line started in its first cycle after a line reset while the partner delivered the packet the reset had cut. The testbench holds each of these entries to its derived residual and fails on any excess, and every other entry to 2 us (runs/release).
- **The design is at the estimate as a whole but not per unit**: the flattener (10,491 LUTs against 8,500), the arbiter (2,980 against 2,400), the packer (3,701 with the filter, 3,424 without, against 2,600) and the control block (4,601 against 3,000) are above their estimates.
- **A data event's ordinal is 12 bits** and wraps in a packet of more than 4,095 data events, which only leaf groups of block length zero can give. In such a packet the void and first-event rules of the filter are not exact (review row G7). No case tests it.
- **The filter's apply strobe was checked by reading the netlist, not by simulation** (review row G11): a script followed the inputs of the applied state's flops and found no flop that the core reset clears, and caught a planted copy. The script is not committed.
- **A filter change's swap event can be lost to a core reset** that hits it after its hand-over. The change stands, and the change count in the next swap event steps by two. Two marked fields in one beat are dropped by the rule for marks off field 0, which no case tests.
- **Line 3's receive clock is on a locked fabric route, not the dedicated one.** The chip database has no wire from the E13 pad into its PCLK input (runs/signoff/rx_clock.md), so the floorplan locks the shortest route to TDCC8 (0.557 to 0.605 ns on every seed) and line 3's data pins take 56 DELAYG steps, which leaves 0.29 ns of set-up and 0.26 ns of hold margin by nextpnr's delay model. The receive timing of every line rests on derived figures, because the data sheet's pin-level figures were not available. Whether the silicon has the missing wire was not checked. The PHYs must run with their receive clock delay on and their transmit delay off, which nothing in the design sets.
- **A shadow descriptor write is acknowledged only after the core has written it**, so a 64-word write request takes 11.5 to 12.8 us and a full bank about 410 us, against 88 us before. A shadow write that a core reset cuts while it waits is refused and may still be in the bank, and a high-water write whose core clock stops after the core has taken it may already have cleared the mark. The host writes either again.
- **The control clock's margin is small**: 53.3 to 60.3 MHz against 50 in run 13 and 54.0 to 59.0 in run 14, limited by the register bus into the packers' counter reads.
- **The four-state run in Icarus is optimistic.** Icarus takes an unknown `if` condition as false, so an unreset flop that only steers branches does not reach the pins.
- **Hold is checked by our own tool** (tools/hold_check.py) from nextpnr's SDF, with an assumed 100 ps clock uncertainty, because nextpnr gives zero delay on the global clock network and reports no hold analysis.
- **Feed transmit ports only idle.** No IGMP membership report is sent, so the switch must join the groups statically.
- **Walker cost per message**: about 8 core cycles for a template without groups and 13 with one leaf group with the decoder's 5-cycle lookup (derived, not measured at the top level), so messages that average under about 13 bytes (22 with a group) fall behind at line rate.
- **A new exchange session that reaches the old expected number within one skew is not handled.** The arbiter assumes a restart starts further back.
- **The line-down reason bit is not checked at start-up or after a core reset** at the top level, where the checker accepts either reason.
- **Some checks remain untested at the top level**: the counters' wrap at 2^32 and the burst buffer's high-water register read while the core domain is held in reset or its clock is stopped (both are unit cases), a stopped clock on lines 1 and 2, a frame in the first cycle after line 0's reset, and, for the subscription filter, a board reset of a loaded filter, refused packer writes and a change during a re-send, which are unit cases only. A filter change next to a link reset is not tested at all.
- **Three outcomes that the specification states are not checked by a test.** With the filter off, an event sent again after a void from ordinal 0 does not carry the first-event flag, but the reference model and the flattener unit case leave that bit free for packets with a failed copy. The previous expected number of 0 in the first sequence reset after an enable rests on the RTL alone, because the model has no enable case. Bit 1 of the end of packet when the kept copy fails too is left unchecked by the model.
- **Planted fault 9 of `tests/mutants.tsv` was chosen, not drawn**, because it is the walker fault that had escaped the unit tests, and row 2 is listed as equivalent with its reason.
