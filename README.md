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
| `make full` | the release runs: four seeds, crossing and hold checks, full-length testbench, coverage, gate-level smoke test, four-state run, bitstream |

Every output goes to `build/`, which is never committed. A stage is run again when the content of its inputs changes.

## Status

The figures below come from the release runs of commit `dc212ad` (runs/release, run 12 in runs/full) unless a line names another run. Commits after it change run records, this README and the specification's floorplan notes, and no RTL, constraint, floorplan, testbench or flow file. `runs/` holds the record of each run.

### Release 1.0

Release 1.0 is the RTL of commit `dc212ad`, built and measured by the release runs recorded in runs/release and as run 12 in runs/full. The repository carries no tags, so a release is named by its version, its commit and its run record. The hand-off documents are sections of `doc/specification.rst`: Pins and banks (the pin and bank plan, with `constraints/vihren_fh.lpf`), Clocks and resets, and Resets (the clock and reset plan) and Floorplan (with `syn/floorplan.py` and the placement picture `runs/full/placement.png`, from run 12 seed 2). `make full` reruns every release target from a clean checkout.

### Met

- Every clock meets in the whole design on the committed seed (seed 2) and on seeds 3 and 4, with the half-die floorplan and the static placer (run 12 in runs/full). Seed 1 misses the core clock by 0.2 MHz, reported below and in the known issues.

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75 | 74.8 (missed) | 78.9 | 82.3 | 80.8 |
| ctrl | 50 | 53.4 | 56.6 | 55.1 | 55.6 |
| tx | 125 | 125.0 | 161.1 | 136.7 | 137.7 |
| rx0, rx1, rx2, rx3 | 125 | 161.9, 138.5, 139.6, 167.7 | 149.9, 170.9, 145.9, 178.1 | 170.0, 163.2, 170.3, 191.5 | 132.8, 184.2, 159.2, 160.9 |
| rx4 | 125 | 181.4 | 183.6 | 157.8 | 140.9 |
| link0, link1 | 120 | 144.3, 153.9 | 128.5, 152.7 | 159.9, 130.8 | 149.5, 144.5 |
| hold, worst slack with 100 ps uncertainty | 0 ps | 263 ps | 128 ps | 128 ps | 128 ps |
| crossing paths outside a sanctioned cell or over their bound | 0 | 0 of 3,211 | 0 of 3,211 | 0 of 3,211 | 0 of 3,211 |

- The committed seed's configuration packs into a bitstream with `ecppack --compress` (2.3 s).
- All 16 top-level cases pass at full length in Verilator, and every feed line, rx4, tx, core, ctrl, link0 and link1 is reset alone in mid-traffic among them, each followed by an access in the first cycle after its reset. Each line reset's line-down event is held to the reset reason, and each stopped clock's to the stopped-clock reason. Both line-rate cases deliver 27,000 entries of 16 bytes once and in order at 7.346 and 7.345 M events/s, the rate the lines offer, with a worst latency of 1,064.1 ns. Every entry outside a hold is held to 2 us (1,205.6 ns at most, smoke case), and every held entry to the residual that the budgets derive for its case. All 11 planted expectations fail with their message (runs/release).
- The top-level testbench covers 94.6% of the RTL's lines (4,022 of 4,251) over the 16 full-length cases (runs/release).
- The smoke case passes on the synthesized netlist of `dc212ad` (268 checks), with the project's own DP16KD model and a tristate model (runs/release).
- The four-state run in Icarus passes on the RTL itself: all 65 output bits are known from 2.763 us into the run, 0.763 us after the board reset is released, over 20,000 samples (runs/release).
- The pinout and the clock structure were placed and routed with every clock and I/O cell before the pinout was frozen (runs/skeleton), and the pin check fails on ten kinds of bad constraint file.
- The A/B arbitration was model-checked in Murphi before its RTL was written, and both models pass with the block RAM output registers in the arbiter's pipeline (the pipeline model in 268 s on commit `2b762b1`, runs/model).
- `.ci/run` passes on a clean clone of commit `d056cbb` with an empty HOME in 6 minutes: lint, documents, pins, 493 unit tests, the short top-level cases (a core reset case among them), synthesis, packing, and the planted faults of `tests/mutants.tsv` (six caught, three listed as shown equivalent with the reason). Each unit testbench has a planted bad expectation that is seen to fail.
- The counter bank plan had one review reading before its RTL, and its six findings are rows C1 to C6 of the review table. The cases of the second review of the plan (S1 to S4) are covered by directed arbiter cases and the configuration crossing's control-reset case.
- The walker's rewrite for Icarus was proved sequentially equivalent to the walker before it with Yosys (7,209 equivalence cells, runs/verification).

### Resources

Yosys synthesis of commit `dc212ad` (run 12), per instance, against run 4's `be5f400`. LUT counts LUT4 plus two per CCU2C carry cell, and LUT RAM (513 TRELLIS_DPR16X4 in all, 379 in run 4) is left out. The estimates are the requirements'.

| Unit | Count | LUTs each, estimate | LUTs each, run 4 | LUTs each, run 12 | RAMs each, estimate | RAMs each, run 12 | Multipliers each, estimate | Multipliers each, run 12 |
|---|---|---|---|---|---|---|---|---|
| feed line: RGMII MAC, FIFO and counters with the UDP filter | 4 | 2,000 + 900 | 2,265 | 1,878 | 2 + 1 | 1 | 0 | 0 |
| management port: RGMII MAC with its FIFOs | 1 | 2,000 | 1,985 | 1,205 | 2 | 2 | 0 | 0 |
| A/B line arbiter | 2 | 2,400 | 3,787 | 2,979 | 16 | 18 | 0 | 0 |
| template decoder and descriptor store | 2 | 3,200 | 1,604 | 1,337 | 8 | 8 | 2 | 0 |
| nested group flattener | 2 | 8,500 | 11,940 | 10,443 | 14 | 16 | 32 | 1 |
| field normalizer and event packer | 2 | 2,600 | 4,476 | 3,417 | 6 | 0 | 8 | 8 |
| LVDS egress link | 2 | 1,600 | 1,388 | 1,547 | 8 | 8 | 0 | 0 |
| register bus, counters, schema loader, management engine | 1 | 3,000 | 5,521 | 4,568 | 6 | 2 | 0 | 0 |
| clocks and resets | 1 | | 226 | 226 | | 0 | | 0 |
| whole design | | 53,200 | 63,199 | 52,921 | 124 | 108 | 84 | 18 |

Where two instances differ the larger is given. The whole design has 36,783 flip-flops (42,618 in run 4). After packing and placement nextpnr counts 58,014 TRELLIS_COMB cells (69% of 83,640, carry and LUT RAM cells included), 36,312 flip-flops (43%), 108 of 208 DP16KD (52%) and 18 of 156 MULT18X18D (12%). The 91 counters of the feed lines, management port, arbiters, decoders and packers sit in one counter bank per unit (one LUT RAM and one adder), and the block RAMs whose outputs feed logic use the DP16KD output register.

### Known issues

- **Seed 1 misses the core clock**: 74.8 MHz against 75 (run 12), and the core margin on the other seeds is 3.9 to 7.3 MHz. Most worst core paths are in a walker and are mostly routing (seed 1: 13.37 ns, 11.30 ns of it routing). A change to control-domain logic in the egress links moved the core clock by about 8 MHz on seeds 1 and 3, in opposite directions, between runs 10 and 12, and two flip-flops added in run 9 failed two seeds that had met, so the seed spread is larger than the margin. Three attempts at the walker's paths stand in runs/units/flattener.md, and a fourth, the fetch tests against both bases, removed the path that led run 10's seed 3 but cost 2.3 MHz on the core clock over four seeds in the whole design (run 11), so it was not adopted. Seed 1 also meets tx by only 0.02 MHz, through the management transmitter's data choice.
- **The flattener alone misses its 100 MHz out-of-context target**: the walker of the release reaches 94.6, 97.7, 95.4 and 98.7 MHz alone with the static placer and 86.8 to 96.3 MHz with the heap placer (commit `57306ed`, runs/units/flattener.md, Fourth pass). The third pass had recorded 82.8 MHz on seed 1 for its final netlist (`c57d9de`), which places at 93.0 MHz on that seed with the tools of this machine, and we did not find out what changed. The worst paths run through the walker's next-state logic and are mostly routing, so the margin the out-of-context rule asks for is not there for this unit.
- **The 2 us latency bound is missed behind a hold**, as the budgets derive: 23.4 us after a loss on the leading line with 50 us of skew (10.5 us with 20 us), 9.9 us after a failover with the kept copy 20 us behind, 114.7 us behind a restart whose partner is silent for a gap timeout, 5.7 us after a core reset, 3.0 us after a link reset, and 2.25 us for the packet that a line started in its first cycle after a line reset while the partner delivered the packet the reset had cut. Packets held in a ring leave as a burst that drains at the link's spare rate. The testbench holds each of these entries to its derived residual and fails on any excess, and every other entry to 2 us (runs/release).
- **The design is at the estimate as a whole but not per unit**: the flattener (10,443 LUTs against 8,500), the arbiter (2,979 against 2,400), the packer (3,417 against 2,600) and the control block (4,568 against 3,000) are above their estimates. The packer's remaining LUTs are in its two byte-order and null-test fronts, the assembly stage and the CRC (runs/units/packer.md).
- **No room is kept in the packer's RAM for the second release's subscription table.** The packer uses no block RAM. The descriptor marks the instrument field now (bit 31 of the field entry), and the table would take one DP16KD per packer from the 100 spare blocks, which is more than a tenth of the plan's six (review row R8).
- **The four-state run in Icarus is optimistic.** Icarus takes an unknown `if` condition as false, so an unreset flop that only steers branches does not reach the pins. The training pulse without its initial value passes there, although a Yosys conversion of the RTL showed it as unknown link pins.
- **Hold is checked by our own tool** (tools/hold_check.py) from nextpnr's SDF, with an assumed 100 ps clock uncertainty, because nextpnr gives zero delay on the global clock network and reports no hold analysis.
- **Feed transmit ports only idle.** No IGMP membership report is sent, so the switch must join the groups statically.
- **Walker cost per message**: about 8 core cycles for a template without groups and 13 with one leaf group with the decoder's 5-cycle lookup (derived, not measured at the top level), so messages that average under about 13 bytes (22 with a group) fall behind at line rate. A message of one leaf entry of 38 bytes costs 0.75 cycles more than before commit `c57d9de`, because the byte window holds four words. A non-leaf header costs two cycles, not one as the plan's budget states; the line-rate argument still holds for the densest traffic.
- **A new exchange session that reaches the old expected number within one skew is not handled.** The arbiter assumes a restart starts further back.
- **A shadow write that is dropped while a swap is pending still gets status 0**; only a counter and a status bit show it.
- **Two walker error cases disagree with the model by reading**, not by test: if a parent's entry runs past its message and its nested group's descriptor is also malformed, the walker reports code 7 where the model reports code 6, and if that header also lies past the packet's end the code 7 error waits for bytes that never arrive, as code 6 did before commit `4733f75`.
- **The line-down reason bit is not checked at start-up or after a core reset** at the top level, where the checker accepts either reason.
- **RGMII receive timing rests on derived figures.** The receive pins are delayed by 43 DELAYG steps, from a clock delay derived from nextpnr's DELAYG presets, because the data sheet's pin-level figures were not available. Line 3's receive clock (feed_rxc[3], E13) reaches its clock buffer through general routing (1.30 to 1.61 ns on run 2's seeds against 0.25 ns for the other receive clocks), and the cause was not found. The PHYs must run with their receive clock delay on and their transmit delay off, which nothing in the design sets (doc/specification.rst, interface timing budgets).
- **Some checks remain untested at the top level**: the counters' wrap at 2^32 and the burst buffer's high-water register read while the core domain is held in reset or its clock is stopped (both are unit cases), a stopped clock on lines 1 and 2 (lines 0 and 3 stop, and all four are reset alone), and a frame in the first cycle after line 0's reset, whose cut frame is still on the pins when the reset ends.
- **Planted fault 9 of `tests/mutants.tsv` was chosen, not drawn**, because it is the walker fault that had escaped the unit tests; its row says so.
