# vihren-fh

Production image of a futures feed-handler card on an LFE5U-85F, speed grade 7, CABGA554. Four gigabit RGMII feed ports carry two exchange channels, each as an A and a B multicast line. Each channel's lines are arbitrated into one gap-free packet stream, every schema-encoded message is flattened into one 48-byte event per innermost repeating-group entry, and the events leave on one LVDS link per channel. A fifth RGMII port is the management link for the register protocol, descriptor loads and counters.

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: formats, units, clocks, resets, crossings, pins, budgets |
| `doc/interface.rst` | ports, register map, and the outcome wherever two requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/verification.rst` | the reference model, the top-level testbench and the unit tests |
| `runs/` | records of the runs that decided something, with report excerpts |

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
| `make full` | the release runs: four seeds, crossing and hold checks, full-length testbench, coverage, gate-level smoke test, four-state run, bitstream |

Every output goes to `build/`, which is never committed. A stage is run again when the content of its inputs changes.

## Status

The figures below come from commit `be5f400` unless a line names another run. `runs/` holds the record of each run.

### Met

- The main path of both channels runs end to end at full width through the pins under the self-checking top-level testbench: four feed ports with independently drifting receive clocks, descriptors loaded and counters read through the management port, both LVDS links decoded at the pins, and every event compared with the Python reference model. All 13 cases pass at full length, including one line-rate case per channel with 27,000 entries of 16 bytes delivered once and in order at the offered 7.35 M events/s with a worst latency of 965 ns (runs/verification, commit `f95a9b7`).
- The testbench covers 93.4% of the RTL's lines (runs/verification, commit `f95a9b7`).
- The smoke case passes on the synthesized netlist of commit `76398e8` (268 checks), with the project's own DP16KD model and a tristate model; the Verilator build of the netlist takes 45 to 49 minutes (runs/verification).
- The pinout and the clock structure were placed and routed with every clock and I/O cell before the pinout was frozen, and every clock met timing on four seeds in that skeleton (runs/skeleton). The pin check fails on ten kinds of bad constraint file.
- The A/B arbitration was model-checked in Murphi before its RTL was written (runs/model). Both models pass in under five minutes each (the pipeline model in 268 s on commit `2b762b1`), and each counterexample they found is a directed arbiter case.
- 329 unit tests pass in CI on a clean clone (commit `11c6eb8`, the whole of `.ci/run` in 12.4 minutes), each testbench with a planted bad expectation that is seen to fail. Every planted fault of `tests/mutants.tsv` that is not shown equivalent is caught in CI (five caught, three listed as shown equivalent with the reason).
- The hold check passes on run 4, seed 2, and every clock crossing outside the burst buffer's own FIFO goes through a sanctioned cell within its routed bound.
- The four feed receive clocks and the control clock meet timing in the whole design on both seeds of run 4.
- The cases of the second review of the plan are covered by the arbiter's directed cases (`restart_in_window`, `corrupted_duplicate`, `silent_partner_restart`) and the configuration crossing's control-reset case.

### Resources

Yosys synthesis of commit `be5f400` (run 4), per instance. LUT counts LUT4 plus two per CCU2C carry cell, and LUT RAM (379 TRELLIS_DPR16X4 in all) is left out. The estimates are the requirements'.

| Unit | Count | LUTs each, estimate | LUTs each, measured | RAMs each, estimate | RAMs each, measured | Multipliers each, estimate | Multipliers each, measured |
|---|---|---|---|---|---|---|---|
| feed line: RGMII MAC, FIFO and counters with the UDP filter | 4 | 2,000 + 900 | 2,265 | 2 + 1 | 1 | 0 | 0 |
| management port: RGMII MAC with its FIFOs | 1 | 2,000 | 1,985 | 2 | 2 | 0 | 0 |
| A/B line arbiter | 2 | 2,400 | 3,787 | 16 | 18 | 0 | 0 |
| template decoder and descriptor store | 2 | 3,200 | 1,604 | 8 | 8 | 2 | 0 |
| nested group flattener | 2 | 8,500 | 11,940 | 14 | 16 | 32 | 1 |
| field normalizer and event packer | 2 | 2,600 | 4,476 | 6 | 0 | 8 | 8 |
| LVDS egress link | 2 | 1,600 | 1,388 | 8 | 8 | 0 | 0 |
| register bus, counters, schema loader, management engine | 1 | 3,000 | 5,521 | 6 | 2 | 0 | 0 |
| clocks and resets | 1 | | 226 | | 0 | | 0 |
| whole design | | 53,200 | 63,199 | 124 | 108 | 84 | 18 |

The whole design also has 42,618 flip-flops. After packing and placement in run 4, nextpnr counts 68,073 TRELLIS_COMB cells (81% of 83,640, carry and LUT RAM cells included), 41,867 flip-flops (50%), 108 of 208 DP16KD (52%) and 18 of 156 MULT18X18D (12%).


### Known issues

- **Core clock (75 MHz) is not met in the whole design.** The best routed figures are 60.6 and 60.8 MHz (run 4, seeds 1 and 2). On seed 2 the worst path lies inside the flattener's walker, 16.45 ns of which 14.94 ns is routing, because the walker's cells spread over its half of the die. On seed 1 it runs from a feed FIFO's block RAM output, whose output register is unused (5.05 ns clock-to-output), through the arbiter's read-ready logic. In run 2 a ready chain across the burst buffer, the packer and the extractor set the limit at 43 to 49 MHz, and the per-unit reset copies and the rebuilt packer removed it. Each unit alone reaches: arbiter 109.7 to 117.9 MHz with the static placer on four seeds (runs/units/arbiter.md), decoder 113.1 to 119.5 MHz, packer 108.7 to 121.7 MHz, flattener 82.8, 79.9, 81.3 and 74.0 MHz on four seeds (runs/units/flattener.md, commit `c57d9de`). The flattener misses its own 100 MHz target out of context; its worst paths run through the walker's next-state logic, mostly routing.
- **tx, rx4, link0 and link1 are not met in the whole design either**: at best 105.7, 113.3, 111.0 and 106.8 MHz against 125, 125, 120 and 120 MHz (run 4, two seeds), while the four feed receive clocks (131.0 to 162.5 MHz) and ctrl (58.5 and 58.9 MHz) meet on both seeds. The link clocks are limited by a reset synchronizer far from the burst buffer's RAMs. No run has met timing on four seeds, so there is no release bitstream, although run 4's configuration packs. Out of context the feed line reaches 168.4 to 174.9 MHz on the receive clock, the management port 156.2 to 163.2 MHz on the transmit clock and the egress link 156.0 MHz on the link clock, against 167 and 160 MHz targets. Both misses are the block RAM's 5.05 ns output delay, because Yosys maps the RAMs without their output registers.
- **The design is larger than the estimates**: 63,199 LUT equivalents in synthesis (run 4) against 53,200, which fills 80% of the logic cells and makes every full run congested. The 97 counters, each a count_crossing with its own 32-bit adder, take about 5,400 LUTs; a counter RAM per unit with one shared adder would save most of it. The packer (4,460 LUTs against 2,600) spends most of its LUTs on the byte placement of two fields a cycle.
- **The 2 us latency bound is missed after a loss or a failover.** When the leading line loses a packet, the packets held in its ring leave as a burst that drains at the link's spare 1.4 M events/s: 23.3 us worst with 50 us of skew, 10.4 us with 20 us. A failed forwarded copy re-sends from the first differing entry, 9.8 us worst. A restart with a silent partner waits for the gap timeout (110 us). The budgets derive only the re-send residual. These cases report their latency without failing on it (runs/verification).
- **Hold is checked by our own tool** (tools/hold_check.py) from nextpnr's SDF, with an assumed 100 ps clock uncertainty, because nextpnr gives zero delay on the global clock network and reports no hold analysis. On run 4, seed 2, the worst hold slack is 128 ps over 105,038 path ends. Only one seed was checked.
- **64 clock-crossing paths are unsanctioned**: the gray-coded pointers of the egress burst buffer's own FIFO, which is not one of the shared crossing cells. That FIFO is a near copy of `async_fifo`, kept when `async_fifo` timed at only 107 MHz in this configuration; `async_fifo` has since been retimed and should replace it. Every other crossing path of run 4 (3,047) goes through a sanctioned cell and is within its bound.
- **The four-state run in Icarus is optimistic.** It passes on the RTL of `fbd0f90`, with all 65 output bits known from 2.763 us (runs/verification), but Icarus takes an unknown `if` condition as false, so an unreset flop that only steers branches does not reach the pins. The training pulse without its initial value passes there, although a Yosys conversion of the RTL showed it as unknown link pins.
- **Feed transmit ports only idle.** No IGMP membership report is sent, so the switch must join the groups statically.
- **No room was kept in the packer for the second release's subscription table.** The packer uses no block RAM, so the table needs a DP16KD of its own, and the tenth-of-the-packer rule can only be met for RAM against the plan's six blocks.
- **Walker cost per message**: about 8 core cycles for a template without groups and 13 with one leaf group with the real decoder's 5-cycle lookup (derived, not measured at the top level), so messages that average under about 13 bytes (22 with a group) fall behind at line rate. Since commit `c57d9de` a message of one leaf entry of 38 bytes costs 0.75 cycles more on average, because the byte window holds four words; shorter messages cost what they did. A non-leaf header costs two cycles, not one as the plan's budget states; the line-rate argument still holds for the densest traffic.
- **Resets alone in the top-level testbench**: the cases reset the feed lines and stop their clocks in mid-traffic, but the core, link, tx, ctrl and rx4 resets alone are exercised only in the unit testbenches, because the reference model cannot say what events those resets lose.
- **A new exchange session that reaches the old expected number within one skew is not handled.** The arbiter assumes a restart starts further back.
- **A shadow write that is dropped while a swap is pending still gets status 0**; only a counter and a status bit show it.
- **Coverage gaps** above the 90% line: management frames for other addresses, ICMP echo, malformed requests, bus time-outs, writes to the arbiter's control and gap-timeout registers and to the card addresses, burst buffer overflow (runs/verification).
- **RGMII receive timing rests on derived figures.** The receive pins are delayed by 43 DELAYG steps, from a clock delay derived from nextpnr's DELAYG presets, because the data sheet's pin-level figures were not available. Line 3's receive clock (feed_rxc[3], E13) reaches its clock buffer through 1.30 to 1.61 ns of general routing on run 2's seeds against 0.25 ns for the other receive clocks, and no single delay value fits both seeds; the cause was not found. The PHYs must run with their receive clock delay on and their transmit delay off, which nothing in the design sets (doc/specification.rst, interface timing budgets).
- **Some planted faults escape the unit tests.** Faults planted by hand in copies of the RTL include three in the flattener (an outstanding lookup not awaited, a wrong message index after a bound error at the end of a message, a readiness test too optimistic after long parent blocks) and two in the management port (an abort that skips the transmit MAC's drain, a refusal before a one-byte last word) that the committed tests do not catch.
- **MDC runs exactly at the clause 22 minimum period of 400 ns**, so an oscillator 50 ppm fast gives 399.98 ns. A divider of 22 would restore margin.


