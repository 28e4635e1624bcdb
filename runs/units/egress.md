# Egress link, out of context

## Burst buffer on async_fifo, local link resets

Commit `24397bd` replaced the burst buffer's own FIFO (`egress_fifo`) by the shared `async_fifo` and gave the link reset three local copies inside the egress link. We timed `egress_datapath` (burst buffer, framer and the two link reset copies in it) on the link clock at 160 MHz and the core clock at 100 MHz, as before. These runs use the project's synthesis steps, which the earlier rounds below did not, so the table also repeats the RTL of commit `c253dfd` with them.

```
yosys: read_slang rtl/common/{sync_bit,reset_sync,async_fifo}.sv rtl/egress/{egress_buffer,egress_framer,egress_datapath}.sv \
         --top egress_datapath --keep-hierarchy
       synth_ecp5 -top egress_datapath -noflatten -abc9; flatten; opt_clean -purge
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pre-pack clocks.py \
  --placer static --router router2 --seed N --threads 1 --timing-allow-fail
clocks.py: core_clock 100, link_clock 160
```

`--timing-allow-fail` was used only to read Fmax from the failing runs.

| RTL | link_clock (target 160), seeds 1, 2 | core_clock (target 100), seeds 1, 2 |
|---|---|---|
| `c253dfd`, own FIFO | 147.0, 156.5 MHz | 181.9, 174.3 MHz |
| `async_fifo` of 2,048 words, output register after it (not committed) | 141.3, 139.8 MHz | 177.8, 177.7 MHz |
| store on the core clock, `async_fifo` of 16 words (not committed) | 149.7, 151.7 MHz | 123.8, 148.4 MHz |
| `24397bd`, as above with the framer's read ready from a flop | 176.2, 180.6 MHz | 138.4, 156.3 MHz |

Seeds 3 and 4 of `24397bd` gave 178.3 and 167.0 MHz on the link clock and 140.7 and 147.2 MHz on the core clock.

The first try put `async_fifo` at the full 2,048 words, with a register after its read data so that the block RAM output fed nothing else. The link clock then fell to 140 MHz. The worst paths lay inside `async_fifo`, from the read pointer and the synchronized write pointer through the gray-to-binary tree and the 12-bit compare into the empty flag, five levels spread over the static placer's cells.

```
Info: clk-to-q 0.46 0.46 Source buffer.fifo.read_pointer_next_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_Q_1.Q
Info: setup 0.00 7.15 Source buffer.fifo.read_valid_LUT4_Z_D_TRELLIS_FF_Q.M
Info: 1.79 ns logic, 5.36 ns routing
```

`async_fifo` is shared and was left unchanged. The buffer now keeps its 2,048 words in a store on the core clock, where the block RAM output and a 12-bit count fit easily in 10 ns, and only a 16-word `async_fifo` in LUT RAM crosses to the link clock. Its pointers are 5 bits. The path then ran from the framer's read ready, an inverted flop, through the FIFO's read accept and read pointer select into the address of all 18 LUT RAM cells. The read ready is now a flop of its own, which took one level out. The remaining link path on every seed is that select and its spread to the LUT RAM (seed 4):

```
Info: clk-to-q 0.46 0.46 Source buffer.crossing.read_valid_LUT4_Z_D_TRELLIS_FF_Q.Q
Info: logic 0.21 2.66 Source buffer.crossing.read_pointer_next_LUT4_Z_2.F
Info: routing 2.99 5.66 Net buffer.crossing.read_pointer_next[1] (62,49) -> (52,47)
Info: setup 0.00 5.99 Source buffer.crossing.read_data_TRELLIS_FF_Q_44.DI
Info: 1.08 ns logic, 4.90 ns routing
```

The core clock lost margin but keeps 38% or more above 100 MHz. Its worst paths are the crossing FIFO's write ready through the store's fetch and count (7.23 ns on seed 1) and the block RAM output into the crossing register (6.40 ns on seed 2).

| Resource (Yosys, egress_datapath) | `c253dfd` | `24397bd` |
|---|---|---|
| LUT4 | 610 | 716 |
| CCU2C (two LUTs each) | 49 | 67 |
| TRELLIS_DPR16X4 | 0 | 18 |
| TRELLIS_FF | 1,162 | 1,363 |
| DP16KD | 8 | 8 |

In the whole-design synthesis each egress link (with its registers) has 1,519 LUT4, 149 CCU2C, 18 LUT RAM cells, 1,751 flops and 8 DP16KD.

### Crossings

`tools/crossings.py` on the whole design reports no unsanctioned path. The design was synthesized with `make synth` from a working tree whose egress RTL is that of `24397bd` and whose other units held uncommitted changes.

```
async_fifo   channels[*].link.datapath.buffer.crossing            gray    5   8.33   sanctioned
async_fifo   channels[*].link.datapath.buffer.crossing            memory  72  16.67  sanctioned
async_fifo   channels[*].link.datapath.buffer.crossing            reset   2   8.33   sanctioned
reset_sync   channels[*].link.datapath.buffer.core_reset_in_link  reset   2   8.33   sanctioned
reset_sync   channels[*].link.datapath.buffer.link_reset_in_core  reset   2   13.33  sanctioned
PASS: 3211 crossing paths, all sanctioned
```

Run 4 had 64 unsanctioned paths, all in the buffer's own FIFO. On the out-of-context netlist of seed 1 with its SDF, the burst buffer's crossing paths are within their bounds (gray pointers 1.28 and 1.51 ns with 0.23 and 0.44 ns skew against 8.33 ns, LUT RAM reads 2.12 ns against 16.67 ns). That run also lists 448 paths from the module's own input ports, which have no clock out of context.

### Simulation

The unit testbench passes its 8 cases at `24397bd`. The two new cases were also run on the RTL of `c253dfd`:

| Case | `c253dfd` | `24397bd` |
|---|---|---|
| lone event, last word taken to last word at the pins | 198.9 to 207.1 ns | 213.9 to 222.1 ns |
| 1,500 events at the core rate: high-water mark | 2,048 words, 342 events | 2,048 words, 342 events |
| 1,500 events at the core rate: overflow attempts | 266 | 256, equal to the words the testbench saw refused |

Faults planted by hand in copies of `egress_buffer` were each caught by the new cases: refusals counted every cycle, events of the mark rounded at five words, the mark one word short, the clear ignored, and the store fetching one word every other cycle (lone event over 250 ns, and gaps between queued events). The link reset case needed its receiver to accept up to 32 idle words between a cut event and the training, because the reset copy holds the framer in reset two cycles longer.

### Not checked

- No whole-design place and route has run with this RTL, so the routed link clock and the placement of the three reset copies in the whole design are not known.
- The register slave and the ODDRX2F cells are not in the out-of-context runs.
- `async_fifo` is being moved to block RAM with an output register. If the 16-word crossing FIFO then takes block RAM, it needs two DP16KD per link, and these figures must be run again.

## First closure with the buffer's own FIFO

We timed the burst buffer and framer (egress_datapath: egress_buffer with its egress_fifo, and egress_framer) alone with nextpnr-ecp5 --out-of-context, with the link clock constrained to 160 MHz and the core clock to 100 MHz, about a third above their 120 and 75 MHz. The register slave and the ODDRX2F cells are not in this run, because I/O cells cannot be placed out of context.

```
yosys -p "read_slang rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/egress/egress_buffer.sv rtl/egress/egress_framer.sv rtl/egress/egress_datapath.sv --top egress_datapath; \
  synth_ecp5 -top egress_datapath -json datapath.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json datapath.json \
  --pre-pack clocks.py --placer static --router router2 --seed 1 --report report.json
```

clocks.py holds `ctx.addClock("core_clock", 100)` and `ctx.addClock("link_clock", 160)`.

### Result

The core side meets 100 MHz with a wide margin. The link side meets its real 120 MHz but misses the 160 MHz target by 2 to 6%.

| Seed | link_clock (target 160) | core_clock (target 100) |
|---|---|---|
| 1 | 156.0 MHz | 182.4 MHz |
| 2 | 154.6 MHz | 177.5 MHz |
| 3 | 150.3 MHz | 171.7 MHz |

```
Info:   clk-to-q  5.05  5.05 Source buffer.fifo.memory.0.5.DOB6
Info:    routing  1.36  6.41 Net buffer.fifo.ram_data[51] (58,46) -> (57,45)
Info:      setup  0.00  6.41 Source buffer.fifo.read_data_TRELLIS_FF_Q_62.M
```

The remaining path is a block RAM output straight into a flip-flop. Yosys maps the FIFO memory to DP16KD without its output register (REGMODE NOREG), and nextpnr gives that output 5.05 ns after the clock, so 160 MHz leaves 1.2 ns for the route to the next flop. Using REGMODE OUTREG needs the eight DP16KD cells instantiated by hand, with a model of them for simulation, and that is not done. This stands as a known issue: 120 MHz is met with 25 to 30% margin, and the third-faster target is not.

| Resource | egress_datapath | egress_link (with registers and ODDRX2F) |
|---|---|---|
| LUT4 | 582 | 849 |
| CCU2C (two LUTs each) | 49 | 131 |
| TRELLIS_FF | 1,158 | 1,489 |
| DP16KD | 8 | 8 |
| MULT18X18D | 0 | 0 |

The requirements estimate 1,600 LUTs and 8 RAMs per link.

### What failed and was fixed

| Round | Change | link_clock, seed 1 |
|---|---|---|
| 1 | burst buffer on the common async_fifo | 107.1 MHz |
| 2 | own FIFO, pointer conversion in its own register stage | 113.5 MHz |
| 3 | copy words staged before they are stored | 108.4 MHz |
| 4 | block RAM output only into an output register | 131.4 MHz |
| 5 | one flop per framer state, the start state steers the send register load | 156.0 MHz |

* In round 1 the path ran from the far-reset synchronizer through the read-enable logic, the read pointer adder, the gray-to-binary chain and the subtraction for the empty flag of async_fifo. We wrote egress_fifo for the burst buffer, with the conversion in its own register stage and registered flags. The common cell is unchanged.
* Round 2 showed the read handshake driving the enables of the 384 copy flops (4.3 ns of routing). Words are now staged for one cycle, so those enables come from flops.
* Round 3 exposed the block RAM's 5 ns output feeding the event-start check. Round 4 put an output register after the RAM.
* Round 4 then showed the decoded framer state driving the select of the 384-bit send register. In round 5 each state has its own flop, and the start state alone selects the load. The link now sends one idle word between the end of training or idle and a start word, and events still leave back to back.

### Simulation

A testbench that is not committed (the committed egress tests belong to the unit testbenches) drove the whole egress_link with the ODDRX2F, ECLKSYNCB and CLKDIVF models and decoded the pins. It passed 15 checks: 256 training words after reset, 20 single events and 2,600 back-to-back events delivered whole, in order, with good CRC and link sequence, the events-sent counter equal to the events received, the high-water mark reaching 342 events (2,048 words) and clearing on a write, overflow attempts counted, a commanded training of 256 words between events with the sequence restarting, a core reset in mid traffic with no broken or reordered event, and a link reset in mid traffic with training after it. A link reset cuts the one event that is on the pins at that moment, and the receiver sees its CRC fail. With the CRC bytes swapped in a copy of the framer, the same bench failed on every event.
