# Packer out of context

We timed `event_packer` alone, with the core clock constrained to 100 MHz and the control clock to 67 MHz, a third above their 75 and 50 MHz.

```
yosys -p "read_slang rtl/common/counter_bank.sv rtl/packer/event_packer.sv --top event_packer; \
  synth_ecp5 -top event_packer -abc9 -json event_packer.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json event_packer.json \
  --pre-pack clocks.py --placer static --router router2 --seed 1 --report report.json
```

clocks.py holds `ctx.addClock("clock", 100)` and `ctx.addClock("control_clock", 67)`. Up to commit 8d931f2 the counters were count_crossing instances, and the first line read rtl/common/count_crossing.sv in place of counter_bank.sv.

## Result

The packer was rebuilt for area in 8d931f2, and 16428e8 replaced its counters by a counter bank. Every row below is the flow above with the static placer.

| Commit | Counters | Seed | clock (target 100) | control_clock (target 67) |
|---|---|---|---|---|
| c253dfd | count_crossing | 1 | 112.4 MHz | 184.3 MHz |
| c253dfd | count_crossing | 2 | 108.7 MHz | 186.3 MHz |
| 8d931f2 | count_crossing | 1 | 118.2 MHz | 179.7 MHz |
| 8d931f2 | count_crossing | 2 | 122.0 MHz | 184.4 MHz |
| 16428e8 | counter_bank | 1 | 128.3 MHz | 113.5 MHz |
| 16428e8 | counter_bank | 2 | 117.5 MHz | 120.0 MHz |

The first runs of c253dfd also gave 121.7 MHz and 167.9 MHz on seed 3. With nextpnr's default placer and router and `--freq 100` on both clocks, seed 1 of c253dfd gave 125.3 MHz and 192.0 MHz.

| Resource | c253dfd | 8d931f2 | 16428e8 |
|---|---|---|---|
| LUT4 | 3,969 | 3,088 | 3,034 |
| CCU2C (two LUTs each) | 246 | 228 | 133 |
| LUTs in all | 4,461 | 3,544 | 3,300 |
| TRELLIS_FF | 3,256 | 2,964 | 2,821 |
| TRELLIS_DPR16X4 | 0 | 0 | 8 |
| MULT18X18D | 8 | 8 | 8 |
| DP16KD | 0 | 0 | 0 |

The requirements estimate 2,600 LUTs, 6 RAMs and 8 multipliers per packer. No block RAM is used (see the packer section's Second release).

On both seeds of 8d931f2 and on seed 2 of 16428e8 the limiting path is the stage 2 multiplier, from the value or factor register through a MULT18X18D to a product register. On seed 1 of 16428e8 it runs from the stage 3 slot registers through a byte enable to the clock enable of the assembly register.

```
Info:   clk-to-q  0.46  0.46 Source scale_1[0]_TRELLIS_FF_Q_15.Q
Info:      setup  0.00  8.51 Source product_1[0]_TRELLIS_FF_Q_29.M
Info: 3.96 ns logic, 4.55 ns routing
```

On c253dfd the limit was the CRC stage counter through `out_valid` and the word handshake to the enable of a counter tally (seed 2), and the carry-save sum of stage 3 (seed 1).

## Area

In the whole design's synthesis of run 4 the packer took 4,476 LUTs per instance against the plan's 2,600, while the design filled 81% of the logic cells. We looked for the LUTs by taking one part out at a time in copies of c253dfd, and by following every LUT of the netlist forward to the registers it feeds. The copies gave about 610 LUT4 for the 16-byte CRC step with its chunk multiplexer, 500 for the two shifts by e, 500 for merging the two slots' bytes into the assembly register (a choice between slot 1, slot 0 and the old byte, then the clear on the last beat, about two LUTs per bit), 250 for the byte order of big-endian sources and 120 for repeating the value across a lane. The byte placement itself was already a repeat and a mask, not a multiplexer over every source byte. ABC maps for delay, so removing a part can move the rest by a few hundred LUT4 (one copy without the null test came out 500 LUT4 larger than with it), and these figures are rough.

8d931f2 changed four things, with the function, the 6-cycle rate and the 11-cycle latency kept.

- Every beat writes its fields straight into the assembly register in stage 4, under byte enables. Each bit takes slot 1's byte, slot 0's byte or zero, one LUT4, and the hold is the flip-flop's enable. The finished event moves to the pending register in the next advancing cycle as a plain copy, while the next beat is written and the bytes it leaves alone are cleared. The stage 4 registers of repeated values, enables and null bits (216 flip-flops) went, so the hand-over comes as many cycles after the beat is accepted as before.
- 10^e is a factor times 2^0, 2^6 or 2^8 instead of 5^e times 2^e. The factor's part above bit 17 is 0, 1 or 14, so its term stays one subtraction, and the shift is a choice of three per bit instead of ten.
- The CRC takes 8 bytes a cycle from the hand-over, word 0 from the header and words 1 to 5 through a staging register from the pending register. It is final five cycles after the hand-over, in time for word 4. Hand-overs wait for it, which keeps them six cycles apart like the output. An output that is still sending its event when the next hand-over comes reads a held copy of the CRC.
- Byte enables come from a lane decode and a byte decode, and the event type is decoded once at the input and carried with the beat.

| Copy | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| c253dfd | 3,969 | 246 | 3,256 |
| fields written a beat at a time, 10^e with shifts of 0, 6 and 8 | 3,325 | 246 | 3,038 |
| 8-byte CRC read straight from the pending register | 3,368 | 228 | 2,897 |
| the same with its input word staged a cycle ahead | 3,211 | 228 | 2,961 |
| staging multiplexer written as a case on the word count | 3,193 | 228 | 2,961 |
| byte enables from a lane decode and a byte decode | 3,053 | 228 | 2,961 |
| event type decoded at the input (8d931f2) | 3,088 | 228 | 2,964 |

The last row costs 35 LUT4 in synthesis but raised both seeds of the core clock, from 114.9 and 112.9 MHz to 118.2 and 122.0 MHz. Three copies that did not pay were dropped: the shift moved into stage 3 beside the null zeroing (3,389 against 3,211), the value order written as one choice per byte over its possible source bytes (3,267 against 3,144 without it), and the null test made from bits 6:0 and bit 7 of each byte (3,402 against 3,193).

In a whole-design synthesis (`make synth`) of a working copy whose packer is that of 16428e8, the two packer instances take 3,400 and 3,406 LUTs (LUT4 plus two per CCU2C), 2,821 flip-flops, 8 TRELLIS_DPR16X4, 8 multipliers and no block RAM each, against 4,476 LUTs each in run 4. The design there uses 108 DP16KD.

Traced on 8d931f2, the largest parts are now the two value-order and null-test fronts (about 780 LUTs), stage 4 with the assembly register (about 780), the CRC step with its staging (about 550), the output word multiplexer with the tag (about 280) and the sums of stage 3 (about 270).

## What failed and was fixed

The packer was first built with 16 multipliers (10^e as two 15-bit halves times four 16-bit chunks of the value). We rebuilt it on 5^e and a shift, which needs 8. Every row below is the same flow as above, seed 1.

| Round | Change | MULT18X18D | LUT4 | clock |
|---|---|---|---|---|
| 0 | first packer, 10^e in halves, CRC 8 bytes a cycle | 16 | 4,433 | 65.4 MHz |
| 0 | the same with shifted CRC chunks and a header CRC a stage earlier | 16 | 4,669 | 72.5 MHz |
| 1 | 5^e by repeated multiplication, serial CRC loop | 40 | 4,905 | 14.6 MHz |
| 2 | 5^e from a table | 8 | 4,698 | 43.0 MHz |
| 3 | CRC bits as parities of fixed masks | 8 | 4,484 | 82.8 MHz |
| 4 | 5^e registered in stage 1 | 8 | 4,469 | 85.9 MHz |
| 5 | pending register, stage enable from registers only | 8 | 4,347 | 97.9 MHz |
| 6 | CRC chunk staged in a register | 8 | 4,301 | 95.9 MHz |
| 7 | carry-save layer before the carry chain | 8 | 4,282 | 95.8 MHz |
| 8 | word 0 sent from the pending register, output loads under registered enables | 8 | 4,415 | 102.7 MHz |
| 9 | shift by e moved to stage 4, register read indexed by offset | 8 | 3,977 | 95.8 MHz |
| 10 | stage enable registered a cycle ahead | 8 | 3,969 | 112.4 MHz |

* Round 1 wrote 5^e as a loop of multiplications by 5, which Yosys built from 32 more multipliers in a chain, and the CRC as a loop over 128 bits, which ABC did not flatten. A table for 5^e and, in round 3, CRC result bits computed as the parity of masks found at elaboration fixed both.
* Rounds 4 to 8 each removed the path the previous round showed: the 5^e table in front of the multiplier port, `out_ready` through the output skid into the enable of every stage, the CRC chunk multiplexer in front of the CRC step, two carry chains in a row, and `out_ready` into the load enable of the 384-bit output register. Round 8 met the target on three seeds (102.7, 104.8 and 101.2 MHz).
* Round 9 moved the shift out of stage 3, which had become the limit, and the limit moved to the stage enable itself, a LUT driving about 2,000 flip-flop enables with 7.7 ns of routing. Round 10 made the enable a register loaded a cycle ahead.
* In the flow with nextpnr's default placer and router, the round-0 packer reached 98.6 MHz and round 8 reached 124.7 MHz.

## Simulation

The packer unit tests pass 13 of 13 on 8d931f2 and on 16428e8. Two cases are new. One sends every scale exponent from 0 to 15 at every output width (384 events, exponents above 9 expected as 9), because the other cases drive no exponent of 6, 7 or above 9. The other marks every field entry as the instrument ID field (bit 31) and expects the events of the same fields unmarked. Faults planted in copies of 8d931f2's RTL:

| Fault | Cases failed |
|---|---|
| factor of e = 7 one too large | 1, the exponent case only |
| exponents above 9 taken as 0 | 1, the exponent case only |
| a marked field with place bit 0 set taken as null | 9, the mark case among them |
| held CRC never loaded | 10 |

In a copy of the testbench with a probe, the output read the held CRC for 598 of the 600 CRC words of the stall case and for 399 of 800 in the case of 400 events without stalls, and the running CRC for the rest.

On the same stimulus in the unit testbench, c253dfd and 8d931f2 write the same words in the same cycles: a lone six-beat event at cycles 21 to 26, a lone one-beat data or control event at 16 to 21, and 100 twelve-field events back to back at 21 to 620, one word a cycle. The short top-level cases pass (4 of 4) on a working copy whose packer is that of 16428e8.

For the RTL of round 10 the unit tests passed 11 of 11, and three faults planted in copies of it (no sign extension, a wrong 5^8, the CRC bytes swapped in word 4) each failed 7 or 8 of them. A testbench outside the unit tests checked what they leave out, the registers, the latency and the rate. It passed 1,929 checks: every word start tag, 20 isolated events with the last word taken 11 core cycles after the last beat, 100 twelve-field events back to back in 611 cycles (one every 6 cycles plus the latency), and 300 data and control events with 40% output stalls whose counts of events, data events, control events, stall cycles and null fields match the registers. Two planted faults in the registers (one null slot left out of 0x010, every offered word counted as a stall) each failed it. That testbench was not run on 8d931f2.

Not checked: the packer on the routed netlist of the whole design.

## Subscription filter

We synthesized the packer with the whole subscription filter out of context before its RTL was committed, to set the capacity against the tenth. The RTL is that of `9cb6c8a`, measured first on a working copy of `439ed36` before it was committed and again on `9cb6c8a` with the same figures, and the flow is that of syn/synth.tcl for one unit:

```
yosys -p "read_slang -D SYNTHESIS --keep-hierarchy rtl/common/counter_bank.sv rtl/common/config_crossing.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/packer/*.sv --top event_packer -G CAPACITY=8; \
  synth_ecp5 -top event_packer -noflatten -abc9; flatten; opt_clean -purge; stat"
```

LUT4 sites count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, in the base and in the growth. The same flow on the packer of `dc212ad` gives 3,118 LUT4, 133 CCU2C and 8 TRELLIS_DPR16X4 (3,432 sites) and 2,822 flip-flops. The whole-design synthesis of `dc212ad` (`make synth`, run again here) gives the release's 3,417 and 3,399 LUTs for the two packers with the same flip-flops, RAMs and multipliers, so the packer alone maps 33 LUTs smaller than in the whole design. We compared out of context with out of context.

| Resource | `dc212ad` | Filter, 2 x 8 | Growth | A tenth |
|---|---|---|---|---|
| LUT4 | 3,118 | 3,344 | 226 | |
| CCU2C | 133 | 166 | 33 | |
| TRELLIS_DPR16X4 | 8 | 16 | 8 | |
| LUT4 sites | 3,432 | 3,772 | 340 | 346 |
| TRELLIS_FF | 2,822 | 3,013 | 191 | 282 |
| DP16KD | 0 | 0 | 0 | 0 |
| MULT18X18D | 8 | 8 | 0 | 0 |

The capacity is a parameter, and the same RTL was synthesized at each size.

| Capacity | LUT4 sites | Growth | TRELLIS_FF | Growth |
|---|---|---|---|---|
| 2 x 8, one RAM depth | 3,772 | 340 | 3,013 | 191 |
| 2 x 16 | 3,901 | 469 | 3,019 | 197 |
| 2 x 32 | 4,069 | 637 | 3,025 | 203 |

16 misses the tenth by 123 sites, so the capacity is 8. We did not try 24. The search takes the capacity as a power of two, and 16 already fails. At 8 the growth splits as follows, from the synthesis hierarchy:

- the filter module with its store, 197 LUTs and 8 LUT RAMs (245 sites), of which the compare's carry chain and the equality test take about 50, the ordinal and first-event rule about 46, and the register slave's decode and read value about 30,
- the counter bank's seventh counter, 50 LUTs (307 against 257),
- the packer's own changes, 45 LUTs (3,172 against 3,127).

The plan's estimate had neither the seventh counter nor most of the packer's own changes.

Before we lowered the capacity we cut what we could at 16:

| Change at 2 x 16 | Filter module LUTs | Packer LUT4 sites |
|---|---|---|
| first version, midpoint search with low and high registers | 271 | 3,906 |
| search that counts the IDs below the key a bit at a time, no midpoint adders | 239 | 3,882 |
| register slave decode on shared address terms | 234 | 3,926 |
| the same with the bank choice folded into the compare's CCU2C cells | 196 | 3,886 |
| read value registered in the filter, without the fold (the RTL as committed) | 238 | 3,901 |

The fold instantiates the 16 CCU2C cells of the compare by hand, with bank 0's bit, bank 1's bit, the key bit and the bank on the four LUT inputs. The key must sit on input C, because the carry's generate comes from the same LUT with C and D low. It saves 38 LUTs, which still leaves 16 at about 430 sites, so we did not adopt it. It would also put an ECP5 cell with a simulation copy of its own into the packer.

The packer's own LUTs move with the coding. Six codings of the same hooks (the filter's read value muxed into the counter read in two ways, registered apart at 32, 24 and 16 bits, and the ordinal laid into the header with an OR) gave the packer module between 3,172 and 3,242 LUTs, so the 2 x 8 growth measured between 340 and 408 sites for the same function. We kept the smallest coding, the 24-bit one. A 6-site margin is inside that spread, and the whole design decides.

### Whole design

`make synth` of `439ed36` with the filter RTL of `9cb6c8a` (which differed from it only in comments), per packer instance from tools/utilization.py, against `dc212ad` run again:

| Packer | `dc212ad` LUTs | Filter LUTs | `dc212ad` sites | Filter sites | Growth | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| channel 0 | 3,417 | 3,686 | 3,465 | 3,782 | 317 | 2,822 to 3,014 | 0 | 8 |
| channel 1 | 3,399 | 3,678 | 3,447 | 3,774 | 327 | 2,822 to 3,014 | 0 | 8 |

Each filter module takes 198 LUTs and 8 LUT RAMs, and each counter bank 302 LUTs against 274 and 278. An earlier working copy at 2 x 16, with the filter's read value still muxed into the counter read, gave 3,757 and 3,717 LUTs with 24 LUT RAMs, 436 and 414 sites over the release.

### Timing out of context

The flow of the first section (100 MHz core, 67 MHz control, static placer, router2), on `dc212ad` and on the 2 x 8 filter:

| Seed | `dc212ad` clock | Filter clock | `dc212ad` control_clock | Filter control_clock |
|---|---|---|---|---|
| 1 | 124.5 MHz | 113.2 MHz | 106.3 MHz | 93.4 MHz |
| 2 | 118.5 MHz | 102.3 MHz | 84.6 MHz | 102.2 MHz |
| 3 | 121.7 MHz | 108.7 MHz | 101.3 MHz | 102.5 MHz |
| 4 | 112.8 MHz | 117.2 MHz | 103.0 MHz | 112.0 MHz |

Every seed meets 100 MHz. On seed 1 the limit is the probe loop, from the probe slot through the LUT RAM and the compare's carry chain to the equality flop. Seeds 2 to 4 end in the packer's own stage 2 multiplier and stage 4 assembly, as the base does.

```
filter seed 1
Info:   clk-to-q  0.46  0.46 Source filter.slot_TRELLIS_FF_Q.Q
Info: 2.25 ns logic, 6.58 ns routing
```

### Crossings and the apply strobe

tools/crossings.py on the netlist (core at 75 MHz, control at 50 MHz) finds no clock-to-clock path outside a sanctioned cell once the checker knows the store. The store's paths from the control clock are 56 LUT RAM reads and 73 register reads, all into the core. With the routed SDF of seeds 1 and 2 the worst RAM read is 8.74 and 8.08 ns (with the 2 ns write allowance) and the worst register read 5.65 and 5.33 ns, against a bound of 26.67 ns.

A script of our own, not committed, followed the D and CE inputs of the eleven flops of the applied state (enable, bank, answer and change count) back to the flops that drive them in the netlist. They are the apply strobe, the wanted enable and bank, the synchronized request and the applied state itself, and none is cleared by the core reset. A copy whose applied state also loads on the swap event's injection showed the injection flop, which the core reset clears, in the CE cone. A simulation cannot show the hazard of review row G11, and this reading is the check for it.

### Simulation

With the filter's RTL, the 13 packer cases pass. Of the 18 register bench cases, 5 fail and are listed as known failures, because the bench treats 0x014 and 0x020 as unused offsets that read zero and writes random words to random offsets, 0x020, 0x028 and the IDs among them. Such a write can turn the filter on, so the stream and the counts change. The 51 filter cases pass, first on a copy of their bench that drove the packer's `config_reset` from its board reset and then on the bench of `5a1cbd5`, which does so itself. On a working copy with the RTL of `9cb6c8a` the whole unit suite has 730 passing cases and only those 5 failing, and the short top-level case passes. In the latency case an event of one beat leaves 10 cycles after its last beat with the filter on, against 6 with it off, and 200 events of one field and of twelve fields leave in 1,200 cycles.

### Placement of the whole design

`make pnr-seeds` and `make signoff` on the netlist of the whole design above, against run 12 of `dc212ad` (runs/full):

| Clock | Target (MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Run 12, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core | 75 | 78.54 | 81.06 | 80.90 | 74.90 (missed) | 74.8, 78.9, 82.3, 80.8 |
| ctrl | 50 | 53.72 | 51.68 | 61.52 | 54.76 | 53.4, 56.6, 55.1, 55.6 |
| tx | 125 | 155.59 | 152.09 | 190.11 | 148.28 | 125.0, 161.1, 136.7, 137.7 |
| rx0, rx1, rx2, rx3 | 125 | 150.9, 145.8, 159.7, 162.8 | 158.8, 172.4, 161.0, 167.8 | 172.2, 137.0, 155.6, 156.0 | 187.5, 106.2 (missed), 176.9, 157.7 | |
| rx4 | 125 | 171.29 | 141.04 | 171.03 | 182.12 | 181.4, 183.6, 157.8, 140.9 |
| link0, link1 | 120 | 129.6, 150.8 | 132.3, 162.1 | 163.2, 134.2 | 115.5 (missed), 147.3 | |

check_report finds seeds 1, 2 and 3 meeting every clock, which passes its rule (the committed seed and one other). Seed 4 misses the core clock by 0.1 MHz in a walker and misses rx1 (feed line 1's UDP filter, 7.59 ns of routing) and link0 (the framer's read into the burst buffer's crossing, 7.57 ns of routing). Neither of those two domains holds filter logic. The worst core path of seeds 1, 3 and 4 lies in a walker and that of seed 2 in the packer's stage 2 multiplier, and none passes through the filter. The worst control path of every seed runs from the register bus master through the decoder into the packer's counter read and pair sum, as in run 12, and leaves 1.7 to 11.5 MHz.

The sign-off passes on all four seeds: 3,525 crossing paths, all sanctioned and within their bounds (3,211 in run 12), hold slack at least 128 ps, and the five receive clocks on their routes. The store's RAM reads take 7.83 to 9.14 ns and its register reads 5.22 to 7.85 ns, against 26.67 ns.

```
seed 2, channel 0
clock_generation.upper_pll.CLKOS3  clock_generation.upper_pll.CLKOS2  subscription_store  channels[0].packer.filter.store  memory       56  8.82  26.67  ok
clock_generation.upper_pll.CLKOS3  clock_generation.upper_pll.CLKOS2  subscription_store  channels[0].packer.filter.store  static data  73  5.48  26.67  ok
```

Not checked: the full-length top-level cases, coverage, the gate-level smoke run and the four-state run, the whole design with the filter on in simulation, and the filter at 16 or 32 in simulation.
