# Release 1.0 runs

We ran the release targets of `make full` on commit `435c4e1`, exported with `git archive` into a folder of its own with an empty build folder, so no uncommitted edit and no earlier result took part. The four seeds were placed and routed side by side with `make pnr SEED=n`, the same stage `make pnr-seeds` runs, and the other targets were called one by one beside them. Tools were Yosys 0.69, nextpnr-ecp5 and ecppack of this machine, Verilator 5.046 and Icarus Verilog 13.0.

| Target | Result | Wall time |
|---|---|---|
| `make synth` | 52,805 LUT equivalents, 36,779 flip-flops, 108 DP16KD, 18 MULT18X18D | about 10 min |
| `make pnr SEED=1` to `SEED=4` | seeds 2, 3 and 4 meet every clock; seed 1 misses rx4 (120.1 against 125 MHz) | 23 to 24 min each, side by side |
| `make signoff` | hold passes on every seed (worst 128, 294, 294 and 128 ps); 3,211 crossing paths on every seed, all sanctioned and within their bounds | about 6 min per seed |
| `make top-full` | 16 of 16 cases pass at full length; 6 of 7 planted expectations failed with their message, and the seventh (`link_reset`, `no_link_loss`) failed as planted but with its missing events rather than a cut event's CRC (see below) | 24 min |
| `make coverage` | 16 of 16 cases pass with coverage on; 4,018 of 4,245 RTL lines, 94.7%, against the 90% target | 30 min |
| `make gate-smoke` | the smoke case passes on the synthesized netlist, 268 checks, 0 errors, with the project's DP16KD model and its inversion selects | 31 min to build, 45 s to run |
| `make four-state` | pass: 65 output bits, the last unknown at 2.763 us, board reset released at 2.000 us, 20,000 samples | about 2 min |
| `make bitstream` (seed 2) | packs, 1,455,633 bytes | 3.7 s |

Run 8 in runs/full gives the clock table per seed and the limiting paths. The committed seed was 1 when these runs started; seed 1 missed rx4, so commit `6497e6f` made seed 2 the committed seed, and the bitstream above is seed 2's.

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
| resets | 5,312 | 1,045.3, 1,045.5 | 1,314.6 of 6,900.0 on link 1 |
| core_reset | 3,553 | 1,042.3, 1,042.5 | 5,742.5 of 6,766.7, 5,645.7 of 6,658.3 |
| link_reset | 5,546 | 1,064.3, 1,057.6 | 3,046.7 of 5,753.3, 3,048.6 of 5,753.3 |
| management_reset | 3,588 | 1,046.9, 1,046.7 | first packet only |
| swap | 473 | 1,075.4 | first packet only |

The first packet of each channel is held to its derived bound of 2,216.7 ns, and it came in at 1,310.8 to 1,325.5 ns. The smallest room left under any derived bound was 890.9 ns.

The two line-rate cases carry 27,000 entries of 16 bytes each, from 185.8 to 3,861.3 us on link 0 and to 3,861.8 us on link 1, which is 7.346 and 7.345 M events/s against the 7.343 M entries/s that the lines offer.

The planted expectation `no_link_loss` made the short `link_reset` case fail with 111 errors, all missing events and latency over 2 us, because in this netlist the link resets fell between events and cut none on the pins. The test asked for the cut event's CRC message only. Commit `e535a5f` lets it accept either failure, and the two planted `link_reset` runs then passed their test (40 s).

## Gate level and coverage

The gate-level smoke case first failed to build on run 7's netlist, because `block_ram` instantiates DP16KD by hand and Yosys writes every inversion select of the cell (`ADA0MUX` and the like) into the netlist, which the project's model did not declare. The model now takes them and stops on any inverted one (commit `9824f84`, with a test that sees it stop), and the netlist of `435c4e1` built and passed.

```
built /var/cache/vihren-fh/run8/build/gate/build/obj/Vtb_top in 1861 s
smoke: PASS (checks=268 errors=0, 45 s wall)
RTL line coverage 4018/4245 = 94.7% (target 90%)
KNOWN 65 output bits, last unknown at 2.763 us, board reset released at 2.000 us
```

## CI

`.ci/run` passed on a clean clone of commit `6497e6f` with an empty HOME in 9 min 6 s: lint, document rendering, the pin check, 469 unit tests, the short top-level cases, synthesis, packing, and the planted faults (six caught, three listed as shown equivalent).
