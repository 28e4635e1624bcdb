# Counter bank

Every event counter used to be a `count_crossing` with its own 32-bit adder, and each register slave read its counters through a 32-bit multiplexer. We replaced them with one `counter_bank` per unit (feed line 9, management port 7, arbiter 11, decoder 7, packer 6) and kept `count_crossing` for the egress link's three counters. The bank was first measured alone on the arbiter's register slave, before the other units were converted.

## Arbiter register slave, out of context

We synthesized `arbiter_registers` as committed at c253dfd (11 `count_crossing` cells) and with `counter_bank` (aec6692), and placed each with the core clock at 100 MHz and the control clock at 67 MHz, a third above 75 and 50 MHz.

```
yosys: read_slang -D SYNTHESIS rtl/common/{sync_bit,reset_sync,config_crossing,count_crossing or counter_bank}.sv
       rtl/arbiter/arbiter_registers.sv --top arbiter_registers; synth_ecp5 -top arbiter_registers -abc9
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json arbiter_registers.json
  --pre-pack clocks.py --placer static --router router2 --seed N
```

clocks.py holds `ctx.addClock("core_clock", 100)` and `ctx.addClock("control_clock", 67)`.

| Version | LUT4 | CCU2C | LUT equivalents | TRELLIS_DPR16X4 | FF | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| 11 `count_crossing` cells | 676 | 255 | 1,186 | 0 | 857 | 1,328 |
| `counter_bank` of 11 | 428 | 32 | 492 | 8 | 446 | 558 |

| Version | Seed | core_clock (target 100) | control_clock (target 67) |
|---|---|---|---|
| 11 `count_crossing` cells | 1 | 276.2 MHz | 183.9 MHz |
| 11 `count_crossing` cells | 2 | 279.6 MHz | 170.7 MHz |
| `counter_bank` of 11 | 1 | 217.8 MHz | 120.3 MHz |
| `counter_bank` of 11 | 2 | 257.4 MHz | 121.8 MHz |

Most of the saving is the read multiplexer, which now sits in the LUT RAM. The bank's worst control path runs from the scan index through the multiplexers of the synchronized and seen tallies and the 6-bit subtraction into the visit's difference register.

```
Info:   clk-to-q  0.46  0.46 Source counters.scan_index_TRELLIS_FF_Q_2.Q
Info: 2.69 ns logic, 5.62 ns routing
Info: Max frequency for clock 'control_clock': 120.29 MHz (PASS at 67.00 MHz)
```

Two changes made the bank smaller before it was committed. The source first stepped its gray code through a binary adder (three CCU2C per counter). Stepping the code directly (bit 0 on even parity, otherwise the bit above the lowest set bit) took the bank of 11 from 453 LUT4 and 52 CCU2C to 415 and 19 once the second change was in. The loaded flag first gated the word at the adder's input. Clearing the word as it is read in the visit's first cycle saved 56 LUT4. The bank alone then has these figures.

| `COUNTERS` | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF |
|---|---|---|---|---|
| 11 | 415 | 19 | 8 | 327 |
| 9 | 354 | 19 | 8 | 279 |
| 7 | 268 | 19 | 8 | 221 |
| 6 (pair reads) | 238 | 19 | 8 | 197 |

## Whole design

We synthesized the whole design twice on the same base (cdbb341, `make synth` in an export of the commit, build folder of our own), once as committed and once with the units converted as in 16428e8. Figures are LUT4 plus two per CCU2C.

| Unit | Count | README (be5f400) | cdbb341 | with the banks | FF, cdbb341 | FF, with the banks |
|---|---|---|---|---|---|---|
| feed line | 4 | 2,265 | 2,254 | 1,884 to 1,887 | 1,998 | 1,710 |
| management port | 1 | 1,985 | 1,823 | 1,175 | 1,098 | 878 |
| arbiter | 2 | 3,787 | 3,802, 3,807 | 3,172, 3,178 | 2,359 | 1,993 |
| decoder | 2 | 1,604 | 1,599 | 1,371, 1,373 | 1,297 | 1,077 |
| packer | 2 | 4,476 | 4,473, 4,503 | 4,326, 4,344 | 3,231 | 3,083 |
| whole design | | 63,199 | 64,053 | 58,482 | 42,762 | 39,922 |

The converted units lose 4,144 LUTs and 2,840 flip-flops and gain 88 TRELLIS_DPR16X4 (8 per bank). The rest of the drop in the total is not ours. Modules whose source did not change came out differently in the two runs, the global registers most of all (2,423 and 1,406 LUTs, with 344 and 36 L6MUX21), the flatteners by -478 and +119 and the egress links by -19 each. Synthesized alone the global registers give 1,664 LUTs on every run, so the count of that module depends on the rest of the netlist. After packing (`nextpnr-ecp5 --pack-only`) the design takes 63,135 TRELLIS_COMB cells (75% of 83,640) against 68,808 (82%) on the base, and 39,153 flip-flops against 41,993.

The crossing check on the converted netlist (structure only, no routed delays) passes with 3,211 paths, all sanctioned, and lists 91 counter rows, one per banked counter.

## Checks

- On 16428e8 lint is clean, the unit tests give 422 passed and the 4 listed known failures (none of them in a counter), among them the 32 cases of `test_counter_bank` and the management port bench with every receive counter, and the four short top-level cases pass (smoke, malformed, ab_clock_stop, core_reset).
- A throwaway bench (not committed) drove banks of 11, 9 and 6 (pair reads) at the worst clock ratio with reads in 95% of the cycles they may take. The largest difference met at a visit was 56 counts for 11 counters against the bound of 59.5, and no increment took longer than N + 3 control edges plus the read cycles. The bound's last edge is the synchronizer's possible late capture, which a simulation does not produce.

## Not checked

- No place and route of the whole design was run with the banks.
- The register bus decode and the return path to each slave lie outside the out-of-context run.
- The register read of a word in the cycle after its write is an untimed path through the LUT RAM (no write-clock-to-output arc in nextpnr), which the 20 ns control period is relied on to cover.
