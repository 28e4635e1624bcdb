# Release runs

Each release is named by its version, its commit and the runs below, because the repository carries no tags. A release run exports the release commit with `git archive` into a folder of its own with an empty build folder, so no uncommitted edit and no earlier result takes part, and then runs the release targets of `make full`. Tools were Yosys 0.69, nextpnr-ecp5 0.11.1 and ecppack of this machine, Verilator 5.046 and Icarus Verilog 13.0.

## Release 2.1

Release 2.1 is commit `1a439a2`. Global register 0x004 reads 0x00020001, from RELEASE and REVISION in control_pkg, where releases 1.1 and 2.0 read the 0x00010000 of release 1.0. The arbiter counts a good packet with no data words as short, and the four feed PHY interrupt pins have their pull-up. Its netlist is run 15's (`bcab9c1`, the same RTL, constraints and flow files), and seed 2 was committed before the run. The export of `1a439a2` took run 15's synthesis and place and route as its own, because every input of those stages is the same file, so `make synth` and `make pnr-seeds` found them up to date. No ECO script or patch is in the tree.

A first `top-full` ran its cases six at a time (`PYTEST_ADDOPTS=-n 6`), and eight of them failed to build, because each process compiled the one testbench in the same folder at once and the compiler was killed. The results below come from `make top-full` run alone, one case at a time, after that folder was removed.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | 53,621 LUT equivalents, 37,168 flip-flops, 108 DP16KD, 18 MULT18X18D | 280 s (run 15) |
| `make pnr-seeds` | every seed meets every clock, and `check_report.py` passes with the committed seed 2 | 12 min (run 15), seeds side by side |
| `make signoff` | hold (128 to 294 ps), crossings (3,525 paths) and the five receive clocks pass on every seed | 460 s |
| `make top-full` | 25 of 25 cases pass at full length, and all 19 planted expectations fail with their message | 48 min |
| `make coverage` | 25 of 25 cases pass with coverage on, 4,198 of 4,424 RTL lines, 94.9%, against the 90% target | 53 min |
| `make gate-smoke` | the smoke case passes on the synthesized netlist, 268 checks, 0 errors, the version read among them | 24 min to build, 65 s to run |
| `make four-state` | pass: 65 output bits, the last unknown at 2.763 us, board reset released at 2.000 us, 20,000 samples | 93 s |
| `make bitstream` (seed 2) | packs, 1,470,468 bytes | seconds |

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

Seed 2's core margin is 0.6 MHz, in channel 1's walker (runs/full, run 15).

### Full-length cases

| Case | Checks | Entries held to 2 us, max (ns), link 0 and 1 | Entries held to a derived bound, max against bound (ns) |
|---|---|---|---|
| ab_clock_stop | 2,903 | 1,048.7, 1,048.7 | 1,321.3 of 2,216.7, 1,319.2 of 2,216.7 |
| ab_fcs | 2,506 | 1,100.5, 1,082.4 | 9,929.8 of 15,758.3, 5,877.5 of 9,605.0 |
| ab_loss | 3,263 | 1,186.4, 1,175.9 | 23,416.4 of 27,458.3, 10,520.4 of 15,325.0 |
| ab_restart | 3,290 | 945.8, 958.9 | 114,715.9 of 118,950.0, 3,302.7 of 6,225.0 |
| ab_skew | 3,420 | 1,050.0, 1,037.6 | 1,318.9 of 2,216.7, 1,319.4 of 2,216.7 |
| core_reset | 3,553 | 1,040.4, 1,040.8 | 5,735.2 of 6,766.7, 5,647.0 of 6,658.3 |
| degenerate | 320 | 913.4, 912.6 | 1,317.3 of 2,216.7, 1,322.1 of 2,216.7 |
| empty_payload | 380 | 1,037.2 | 1,317.9 of 2,216.7 |
| filter_failover | 1,654 | 1,112.7, 1,111.3 | 6,628.7 of 10,558.3, 5,391.5 of 8,115.7 |
| filter_full_set | 768 | 1,169.8, 1,155.2 | 1,323.7 of 2,216.7 |
| filter_line_rate0 | 14,069 | 1,101.7 | none |
| filter_line_rate1 | 13,797 | 1,046.6 | none |
| filter_resets | 2,081 | 1,062.1, 1,052.6 | 4,443.7 of 6,441.7, 4,540.8 of 6,658.3 |
| filter_swap | 4,782 | 1,112.5, 1,115.6 | 1,307.7 of 2,216.7 |
| line_rate0 | 27,377 | 1,060.2 | 1,316.1 of 2,216.7 |
| line_rate1 | 27,377 | 1,060.6 | 1,319.1 of 2,216.7 |
| link_reset | 5,546 | 1,070.2, 1,058.9 | 3,069.9 of 5,753.3, 3,067.9 of 5,753.3 |
| malformed | 2,546 | 1,092.9, 1,083.2 | 1,318.9 of 2,216.7, 1,325.4 of 2,216.7 |
| management_reset | 3,588 | 1,042.4, 1,043.9 | 1,319.0 of 2,216.7, 1,318.1 of 2,216.7 |
| refused_writes | 738 | 1,044.3 | 1,315.1 of 2,216.7 |
| resets | 5,267 | 1,050.0, 1,050.3 | 2,269.1 of 17,689.7, 1,321.7 of 8,200.0 |
| smoke | 268 | 1,204.8, 1,090.8 | 1,315.7 of 2,216.7, 1,313.2 of 2,216.7 |
| swap | 473 | 1,078.6 | 1,317.5 of 2,216.7 |
| unknown_tail | 188 | 952.9, 953.8 | 1,316.8 of 2,216.7, 1,316.1 of 2,216.7 |
| version | 12 | none | none |

The smallest room left under any derived bound was 891.3 ns. The line-rate cases carry 27,000 entries of 16 bytes at 7.346 and 7.345 M events/s, and with the filter on and 8 of 16 instruments subscribed they deliver 3.721 and 3.647 M events/s, as in release 2.0. The new case version reads 0x00020001 at 0x004 after the board reset, and empty_payload finds 8 short packets in channel 0's 0x038 for the pairs of 0, 11, 5 and 1 payload bytes, with every frame counted good and accepted on both lines. On release 2.0's RTL the first read 0x00010000 and the second 6.

### Targets called alone on an empty build folder

On a clean checkout of `35bf5b0`, `make signoff` synthesized the design and then stopped with status 2, because signoff depended on the netlist alone and no seed had been placed and routed:

```
python3 tools/crossings.py build/synth/vihren_fh_top.json --lpf constraints/vihren_fh.lpf --sdf build/pnr/seed1/vihren_fh_top.sdf ...
/bin/bash: line 1: build/pnr/seed1/crossings.txt: No such file or directory
make: *** [Makefile:95: signoff] Error 1
```

`make bitstream` named a config that no rule made, and `make full` ran only because make took its targets in the written order. From `1ce0e99`, signoff and pnr-seeds both depend on pnr-runs, which places and routes the four seeds side by side, and signoff fails by name for a seed that has no config, SDF or routed design. bitstream depends on pnr for the committed seed, the pnr stage reruns a seed when its SDF or routed design is missing, and `syn/pnr.sh` deletes an earlier run's outputs before nextpnr starts. The synthesis and nextpnr commands did not change. We exported each commit with `git archive` into a folder of its own per target, with an empty build folder, and called the target alone.

| Target | `35bf5b0` | `1ce0e99` | Wall time (`1ce0e99`) |
|---|---|---|---|
| `make signoff` | status 2 after synthesis, as above | synthesis, the four seeds and signoff pass, with every clock, hold, crossing and receive clock figure of the table above | 1,646 s |
| `make bitstream` | no rule for `build/pnr/seed2/vihren_fh_top.config` (`make -n`) | synthesis, seed 2 and the bitstream, 1,470,468 bytes, byte for byte the bitstream that `make pnr SEED=2` and `make bitstream` give on an export of `1a439a2` | 1,137 s |
| `make gate-smoke` | not run | synthesis, then the smoke case passes on the netlist, 268 checks, 0 errors | 1,891 s |
| `make four-state` | not run | pass, 20,000 samples, 0 errors | 73 s |
| `make model` | not run | both Murphi models pass (13,023,284 and 5,679,855 states), with rumur from apt | 353 s |
| `make full` | not run | every target in order: the four seeds meet every clock, signoff passes on each, 44 of 44 full-length tests (25 cases and 19 planted expectations), 94.9% line coverage (4,198 of 4,424), the gate-level smoke case (268 checks), the four-state run, and the same bitstream byte for byte | 8,467 s |

`tests/unit/flow/test_flow.py` (in `make ci`) reads the dry-run plans of `make -n` for signoff, pnr-seeds, bitstream and gate-smoke on an empty build folder and of `make -n -j4 full`, runs `syn/pnr.sh` over a stale earlier run with a stand-in nextpnr, and runs signoff on a seed whose stand-in place and route leaves no routed design. Five of its seven cases fail on `35bf5b0`. The `-j` case covers `.NOTPARALLEL: full` (from `97f1b9f`), which keeps the release targets in order under `make -j`, so that bitstream does not route the committed seed beside the seeds' own runs. The `make full` run above is of `1ce0e99`, before that line, and took its targets in order because it ran without `-j`.

## Release 2.0

Release 2.0 is commit `094d2c0`. It adds the subscription filter to both packers (runs/units/packer.md, run 14 in runs/full). Its pin and I/O lines, PLL settings and clock constraints are those of release 1.0, and its netlist is run 14's, whose place and route it reproduced to the hundredth of a MHz on every seed. The committed seed is 2, chosen after run 14. A first export of `9554466` was stopped when its four-state run found that Icarus 13 does not compile the subscription store's assignment pattern, and `094d2c0` writes that reset per bank.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | 53,537 LUT equivalents, 37,168 flip-flops, 108 DP16KD, 18 MULT18X18D; packers 3,701 and 3,678 LUTs with 16 TRELLIS_DPR16X4 each | about 4 min |
| `make pnr-seeds` | seeds 1 and 2 meet every clock, seeds 3 and 4 miss core (71.4 and 69.1 MHz) in channel 1's walker; `check_report.py` passes because the committed seed 2 and seed 1 meet | about 20 min, seeds side by side with the test targets |
| `make signoff` | hold (128 to 263 ps), crossings (3,525 paths, the store's among them) and the five receive clocks pass on every seed | about 8 min |
| `make top-full` | 23 of 23 cases pass at full length, and all 19 planted expectations fail with their message | 43 min |
| `make coverage` | 23 of 23 cases pass with coverage on, 4,197 of 4,424 RTL lines, 94.9%, against the 90% target | about 50 min |
| `make gate-smoke` | the smoke case passes on the synthesized netlist, 268 checks, 0 errors | 22 min to build, 56 s to run |
| `make four-state` | pass: 65 output bits, the last unknown at 2.763 us, board reset released at 2.000 us, 20,000 samples | about 1 min |
| `make bitstream` (seed 2) | packs, 1,464,125 bytes | seconds |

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

### Full-length cases

| Case | Checks | Entries held to 2 us, max (ns), link 0 and 1 | Entries held to a derived bound, max against bound (ns) |
|---|---|---|---|
| ab_clock_stop | 2,903 | 1,048.7, 1,048.7 | 1,321.3 of 2,216.7, 1,319.2 of 2,216.7 |
| ab_fcs | 2,506 | 1,100.5, 1,082.4 | 9,929.8 of 15,758.3, 5,877.5 of 9,605.0 |
| ab_loss | 3,263 | 1,186.4, 1,175.9 | 23,416.4 of 27,458.3, 10,520.4 of 15,325.0 |
| ab_restart | 3,290 | 945.8, 958.9 | 114,715.9 of 118,950.0, 3,302.7 of 6,225.0 |
| ab_skew | 3,420 | 1,050.0, 1,037.6 | 1,318.9 of 2,216.7, 1,319.4 of 2,216.7 |
| core_reset | 3,553 | 1,040.4, 1,040.8 | 5,735.2 of 6,766.7, 5,647.0 of 6,658.3 |
| degenerate | 320 | 913.4, 912.6 | 1,317.3 of 2,216.7, 1,322.1 of 2,216.7 |
| filter_failover | 1,654 | 1,112.7, 1,111.3 | 6,628.7 of 10,558.3, 5,391.5 of 8,115.7 |
| filter_full_set | 768 | 1,169.8, 1,155.2 | 1,323.7 of 2,216.7 |
| filter_line_rate0 | 14,069 | 1,101.7 | none |
| filter_line_rate1 | 13,797 | 1,046.6 | none |
| filter_resets | 2,089 | 1,065.3, 1,056.0 | 4,446.4 of 6,441.7, 4,544.1 of 6,658.3 |
| filter_swap | 4,782 | 1,112.5, 1,115.6 | 1,307.7 of 2,216.7 |
| line_rate0 | 27,377 | 1,060.2 | 1,316.1 of 2,216.7 |
| line_rate1 | 27,377 | 1,060.6 | 1,319.1 of 2,216.7 |
| link_reset | 5,546 | 1,070.2, 1,058.9 | 3,069.9 of 5,753.3, 3,067.9 of 5,753.3 |
| malformed | 2,546 | 1,092.9, 1,083.2 | 1,318.9 of 2,216.7, 1,325.4 of 2,216.7 |
| management_reset | 3,588 | 1,042.4, 1,043.9 | 1,319.0 of 2,216.7, 1,318.1 of 2,216.7 |
| refused_writes | 738 | 1,044.3 | 1,315.1 of 2,216.7 |
| resets | 5,267 | 1,050.0, 1,050.3 | 2,269.1 of 17,689.7, 1,321.7 of 8,200.0 |
| smoke | 268 | 1,204.8, 1,090.8 | 1,315.7 of 2,216.7, 1,313.2 of 2,216.7 |
| swap | 473 | 1,078.6 | 1,317.5 of 2,216.7 |
| unknown_tail | 188 | 952.9, 953.8 | 1,316.8 of 2,216.7, 1,316.1 of 2,216.7 |

The smallest room left under any derived bound was 891.3 ns. The two line-rate cases carry 27,000 entries of 16 bytes at 7.346 and 7.345 M events/s as in release 1.1. With the filter on and 8 of 16 instruments subscribed, filter_line_rate0 and filter_line_rate1 offer the same 27,000 entries at the same rate and deliver 13,677 and 13,405 subscribed data events once and in order (3.721 and 3.647 M events/s between the first and the last), with no unsubscribed event, each with its ordinal and label, and at most 1,101.7 ns from an entry's last byte to its event's last word. Every passed event outside a hold is held to 2 us, the largest at 1,169.8 ns in filter_full_set.

The test files changed once after the release commit: `5da3dbf` makes filter_resets read 0x02C as well, an unused offset, to reach one more line. It was not in this run.

## Release 1.1

Release 1.1 is commit `395f30f`. Its RTL is that of `d364cb8` (run 13 in runs/full): line 3's receive clock on a locked route with its own DELAYG setting and the receive clock check in `make signoff`, status 4 for every refused register write, and the walker's code 6 ahead of a malformed nested descriptor. It does not have the subscription filter, whose specification, tests and reference model were already in the tree, so the filter's top-level cases were left out of `top-full` and `coverage` (`-k "full and not filter"`, and the first release's 17 cases named to `run_top.py --coverage`). The committed seed is 3, chosen after run 13, in which the seed 2 of the earlier releases missed link0.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | 52,973 LUT equivalents, 36,782 flip-flops, 108 DP16KD, 18 MULT18X18D | about 10 min with the other targets running |
| `make pnr-seeds` | seeds 1 and 3 meet every clock, seed 2 misses link0 (115.4 MHz) and seed 4 misses core (70.4 MHz) and tx (124.8 MHz); `check_report.py` passes because the committed seed 3 and seed 1 meet | about 30 min, seeds side by side with the test targets |
| `make signoff` | hold, crossings (3,211 paths) and the five receive clocks pass on every seed | about 8 min |
| `top-full` | 17 of 17 cases pass at full length, and all 12 planted expectations fail with their message | 27 min |
| coverage | 17 of 17 cases pass with coverage on, 4,037 of 4,263 RTL lines, 94.7%, against the 90% target | about 30 min |
| `make gate-smoke` | the smoke case passes on the synthesized netlist, 268 checks, 0 errors | 22 min to build, 55 s to run |
| `make four-state` | pass: 65 output bits, the last unknown at 2.763 us, board reset released at 2.000 us, 20,000 samples | about 1 min |
| `make bitstream` (seed 3) | packs, 1,457,853 bytes | seconds |

The run reproduced run 13's place and route to the hundredth of a MHz on every seed, since the netlist is the same.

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

### Full-length cases

| Case | Checks | Entries held to 2 us, max (ns), link 0 and 1 | Entries held to a derived bound, max against bound (ns) |
|---|---|---|---|
| ab_clock_stop | 2,903 | 1,048.7, 1,048.7 | 1,321.3 of 2,216.7, 1,319.2 of 2,216.7 |
| ab_fcs | 2,506 | 1,100.5, 1,082.4 | 9,929.8 of 15,758.3, 5,877.5 of 9,605.0 |
| ab_loss | 3,263 | 1,186.4, 1,175.9 | 23,416.4 of 27,458.3, 10,520.4 of 15,325.0 |
| ab_restart | 3,290 | 945.8, 958.9 | 114,715.9 of 118,950.0, 3,302.7 of 6,225.0 |
| ab_skew | 3,420 | 1,050.0, 1,037.6 | 1,318.9 of 2,216.7, 1,319.4 of 2,216.7 |
| core_reset | 3,553 | 1,040.4, 1,040.8 | 5,735.2 of 6,766.7, 5,647.0 of 6,658.3 |
| degenerate | 320 | 913.4, 912.6 | 1,317.3 of 2,216.7, 1,322.1 of 2,216.7 |
| line_rate0 | 27,377 | 1,060.2 | 1,316.1 of 2,216.7 |
| line_rate1 | 27,377 | 1,060.6 | 1,319.1 of 2,216.7 |
| link_reset | 5,546 | 1,070.2, 1,058.9 | 3,069.9 of 5,753.3, 3,067.9 of 5,753.3 |
| malformed | 2,546 | 1,092.9, 1,083.2 | 1,318.9 of 2,216.7, 1,325.4 of 2,216.7 |
| management_reset | 3,588 | 1,042.4, 1,043.9 | 1,319.0 of 2,216.7, 1,318.1 of 2,216.7 |
| refused_writes | 738 | 1,044.3 | 1,315.1 of 2,216.7 |
| resets | 5,267 | 1,050.0, 1,050.3 | 2,269.1 of 17,689.7, 1,321.7 of 8,200.0 |
| smoke | 268 | 1,204.8, 1,090.8 | 1,315.7 of 2,216.7, 1,313.2 of 2,216.7 |
| swap | 473 | 1,078.6 | 1,317.5 of 2,216.7 |
| unknown_tail | 188 | 952.9, 953.8 | 1,316.8 of 2,216.7, 1,316.1 of 2,216.7 |

The smallest room left under any derived bound was 891.3 ns. The two line-rate cases carry 27,000 entries of 16 bytes each, from 298.8 to 3,974.2 us on link 0 and to 3,974.7 us on link 1, which is 7.346 and 7.345 M events/s against the 7.343 M entries/s that the lines offer.

## Release 1.0

We ran the release targets of `make full` on commit `dc212ad`, exported with `git archive` into a folder of its own with an empty build folder, so no uncommitted edit and no earlier result took part. `make pnr-seeds` synthesized the design and placed and routed the four seeds side by side, `make signoff` checked hold and crossings on each, and the other targets ran side by side after it. Tools were Yosys 0.69, nextpnr-ecp5 0.11.1 and ecppack of this machine, Verilator 5.046 and Icarus Verilog 13.0.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | 52,921 LUT equivalents, 36,783 flip-flops, 108 DP16KD, 18 MULT18X18D | about 4 min |
| `make pnr-seeds` | seeds 2, 3 and 4 meet every clock, seed 1 misses core (74.8 against 75 MHz), and `check_report.py` passes the run because the committed seed and two others meet | about 11 min, seeds side by side |
| `make signoff` | hold passes on every seed (worst 263, 128, 128 and 128 ps), 3,211 crossing paths on every seed, all sanctioned and within their bounds | about 6 min for four seeds |
| `make top-full` | 16 of 16 cases pass at full length, and all 11 planted expectations fail with their message | 22 min |
| `make coverage` | 16 of 16 cases pass with coverage on, 4,022 of 4,251 RTL lines, 94.6%, against the 90% target | 24 min |
| `make gate-smoke` | the smoke case passes on the synthesized netlist, 268 checks, 0 errors | 20 min to build, 43 s to run |
| `make four-state` | pass: 65 output bits, the last unknown at 2.763 us, board reset released at 2.000 us, 20,000 samples | about 1 min |
| `make bitstream` (seed 2) | packs, 1,455,014 bytes | 2.3 s |

Run 12 in runs/full gives the clock table per seed and the limiting paths. Commits after `dc212ad` change run records, the README and the specification's floorplan notes only. The RTL, the constraints, the floorplan, the testbench and the flow are those of the release commit.

## Full-length cases

| Case | Checks | Entries held to 2 us, max (ns), link 0 and 1 | Entries held to a derived bound, max against bound (ns) |
|---|---|---|---|
| smoke | 268 | 1,205.6, 1,077.1 | first packet only |
| malformed | 2,546 | 1,093.8, 1,085.8 | first packet only |
| unknown_tail | 188 | 953.7, 953.4 | first packet only |
| degenerate | 320 | 911.0, 912.0 | first packet only |
| line_rate0 | 27,377 | 1,056.1 | first packet only |
| line_rate1 | 27,377 | 1,064.1 | first packet only |
| ab_skew | 3,420 | 1,045.0, 1,039.8 | first packet only |
| ab_loss | 3,263 | 1,178.0, 1,181.3 | 23,424.3 of 27,458.3, 10,508.6 of 15,325.0 |
| ab_fcs | 2,506 | 1,102.1, 1,084.4 | 9,931.4 of 15,758.3, 5,885.7 of 9,605.0 |
| ab_clock_stop | 2,903 | 1,052.0, 1,041.3 | first packet only |
| ab_restart | 3,290 | 948.6, 952.2 | 114,717.7 of 118,950.0, 3,304.6 of 6,225.0 |
| resets | 5,267 | 1,044.3, 1,044.2 | 2,250.4 of 17,689.7, 1,314.6 of 8,200.0 |
| core_reset | 3,553 | 1,042.3, 1,042.5 | 5,742.5 of 6,766.7, 5,645.7 of 6,658.3 |
| link_reset | 5,546 | 1,064.3, 1,057.6 | 3,046.7 of 5,753.3, 3,048.6 of 5,753.3 |
| management_reset | 3,588 | 1,046.9, 1,046.7 | first packet only |
| swap | 473 | 1,075.4 | first packet only |

The first packet of each channel is held to its derived bound of 2,216.7 ns, and it came in at 1,310.8 to 1,325.8 ns. The smallest room left under any derived bound was 890.9 ns.

The resets case now resets each feed line alone. Line 1's reset cuts the leading copy of a packet, and the next packet, which line 1 starts in its first cycle after the reset, waits in its ring until line A has delivered the cut one 3 us later. Its entries came in at up to 2,250.4 ns, within the derived bound of 17,689.7 ns, which also allows for the filter refusing the first frame after a reset.

The two line-rate cases carry 27,000 entries of 16 bytes each, from 185.8 to 3,861.3 us on link 0 and to 3,861.8 us on link 1, which is 7.346 and 7.345 M events/s against the 7.343 M entries/s that the lines offer.

## Gate level and coverage

```
built /var/cache/vihren-fh/run12/build/gate/build/obj/Vtb_top in 1205 s
smoke: PASS (checks=268 errors=0, 43 s wall)
RTL line coverage 4022/4251 = 94.6% (target 90%)
KNOWN 65 output bits, last unknown at 2.763 us, board reset released at 2.000 us
```

## Earlier candidates

The same targets ran on commit `65243f5` (run 10), with the same figures for every full-length case, 94.7% coverage (4,021 of 4,248 lines), a passing gate-level smoke case and four-state run, and seeds 1, 2 and 4 meeting every clock. A unit case written after it found the egress link's high-water register answering 0xFFFFFFFF at once after a stall that had cut a read's handshake, and the fix of `dc212ad` moved the release there.

The same targets ran on commit `435c4e1` (run 8), with all 16 cases passing (its resets case reset lines 0 and 3 alone, not lines 1 and 2), 94.7% coverage (4,018 of 4,245 lines) and a passing gate-level smoke case. Its seed 1 missed the rx4 clock (120.1 MHz), and the first netlist with the fix, run 9, missed the core clock on seeds 1 and 2, so the release moved to `65243f5`. On run 7's netlist the gate-level smoke case first failed to build, because `block_ram` instantiates DP16KD by hand and Yosys writes every inversion select of the cell (`ADA0MUX` and the like) into the netlist, which the project's model did not declare. The model now takes them and stops on any inverted one (commit `9824f84`, with a test that sees it stop). On that candidate the planted expectation `no_link_loss` failed with missing events rather than a cut event's CRC, because the link resets fell between events, and commit `e535a5f` lets the test accept either failure.

## CI

`.ci/run` passed on a clean clone of commit `d056cbb`, whose RTL is that of `dc212ad`, with an empty HOME in 6 min 9 s: lint, document rendering, the pin check, 493 unit tests, the short top-level cases, synthesis, packing, and the planted faults (six caught, three listed as shown equivalent).
