# Receive clock of line 3

In every routed design of the release runs of `dc212ad`, `feed_rxc[3]` (E13, PCLKT1_1) reached its DCCA through the fabric, while the other four receive clocks took the dedicated pad, JPADDI, JINCK, PCLK, DCC path. We found the cause in the chip database, fixed the route in the floorplan script, gave line 3 its own DELAYG setting, and added a per-seed receive clock check to `make signoff`.

## Cause

The pad of E13 is X69/Y0 PIOA. Its PCLK input is the JPADDI wire of the same column, which feeds JINCK and then G_JPCLKT11. We asked nextpnr for the pips around these wires from a `--run` script on a one-pin design:

```
WIRE X69/Y0/JPADDIA_PIO
  downhill: [... 'X68/Y0/1_0_JPADDIA_PIO->1_0_JA_DLLDEL', 'X69/Y0/0_0_JPADDIA_PIO->0_0_JDIA', ...]
WIRE X69/Y0/JPADDI
  uphill: []
WIRE X69/Y0/JINCK
  uphill: ['X68/Y0/1_0_DLLDEL->1_0_JINCK', 'X68/Y0/1_0_JPADDI->1_0_JINCK', ...]
WIRE X71/Y0/JPADDIA_PIO            (D13, PCLKT1_0, for comparison)
  downhill: [... 'X67/Y0/4_0_JPADDIA_PIO->1_0_JPADDI', 'X68/Y0/3_0_JPADDIA_PIO->0_0_JPADDI', ...]
```

Nothing drives X69/Y0/JPADDI. The Trellis tile database has the same gap: TMID_1 lists `E1_JINCK E1_JPADDI` and `G_JPCLKT11 E1_JINCK` but no `E1_JPADDI` connection to a pad, where the other three top PCLK pads have theirs (`JPADDI E3_JPADDIA_PIO`, `W1_JPADDI W5_JPADDIA_PIO`, `W2_JPADDI W3_JPADDIA_PIO`). The pad reaches that JINCK only through its DLLDELD, and nextpnr 0.11.1 stops with `cell type 'DLLDELD' is unsupported` on a design that instantiates one. So nextpnr finds no short route from the pad to any DCC, places the DCC at the first free top site (TDCC0) and routes the pad through JDIA and the fabric of row 1 into G_JTRQPCLKCIB1. The pad drives the DCCA alone in all four designs, so no second load was involved.

## Fix

`syn/floorplan.py` moves line 3's DCC to TDCC8 and binds the shortest route that nextpnr's delays give from the pad to a free DCC (nine pips through G_JTLQPCLKCIB0, 0.557 to 0.605 ns) before placement. The router keeps locked wires, so every seed routes line 3 the same way. With that route, D for line 3 is 1.35 to 1.62 ns, the margins are equal at 56.6 steps, and the top level gives line 3 56 steps through RX_DELAY_VALUE. The derivation is in the specification (Interface timing budgets, Line 3).

`tools/rx_clock_check.py` checks each receive clock's route and margins per seed, and `make signoff` now writes `rx_clock.txt` for every seed.

## Before and after

Before is the committed tool run on the release runs of `dc212ad` (run 12 in runs/full). Run A is `25bcff5` with the two changes of `0203acd`, so its netlist differs from that of `dc212ad` only in the five DEL_VALUE parameters of line 3. Run B is commit `7200915`, which also carries the later changes to the control block, the decoder and the walker. Both were made with `make synth`, `make pnr` on four seeds and `make signoff`.

| Seed | Before: line 3 route | Before: pad to DCCA (ns) | Before: margins at 43 steps (ns) | Run A and B: line 3 route | Pad to DCCA (ns) | Margins at 56 steps (ns) |
|---|---|---|---|---|---|---|
| 1 | TDCC0, 11 wires, general | 0.881 to 1.007 | 0.99, **-0.42** | TDCC8, 10 wires, fixed | 0.557 to 0.605 | 0.29, 0.26 |
| 2 | TDCC0, 10 wires, general | 0.750 to 0.855 | 0.85, **-0.27** | TDCC8, 10 wires, fixed | 0.557 to 0.605 | 0.29, 0.26 |
| 3 | TDCC0, 10 wires, general | 0.750 to 0.855 | 0.85, **-0.27** | TDCC8, 10 wires, fixed | 0.557 to 0.605 | 0.29, 0.26 |
| 4 | TDCC0, 11 wires, general | 0.881 to 1.007 | 0.99, **-0.42** | TDCC8, 10 wires, fixed | 0.557 to 0.605 | 0.29, 0.26 |

Lines 0 to 2 and the management port have the dedicated route, 0.250 ns and 0.35 and 0.34 ns of margin on every seed of all three sets. The check on `dc212ad` seed 1, first with the floorplan of that commit and then with the current one:

```
Clock        Pin  DCC           Route               RXC pad to IDDR (ns)  Data pad to IDDR (ns)  DELAYG  Set-up (ns)  Hold (ns)  Result
feed_rxc[3]  E13  X67/Y0/TDCC0  general, 11 wires   0.881 to 1.007        0.150                  43      0.99         -0.42      FAIL
fail: feed_rxc[3]: general routing between the pad and the clock tree: X69/Y0/JDIA, X69/Y1/JQ0, X69/Y1/H01W0100, X69/Y1/H02E0501, X73/Y1/H06E0303, X76/Y1/H01W0100, X75/Y1/JD7, X0/Y0/G_JTRQPCLKCIB1
fail: feed_rxc[3]: hold margin -0.42 ns at feed_rx_ctl[3]
FAIL: 1 of 5 receive clocks fail

fail: feed_rxc[3]: DCC at X67/Y0/TDCC0, the floorplan fixes it at X67/Y0/TDCC8
fail: feed_rxc[3]: the route leaves the floorplan's fixed route at pip 4
fail: feed_rxc[3]: hold margin -0.42 ns at feed_rx_ctl[3]
FAIL: 1 of 5 receive clocks fail
```

and on run B seed 2:

```
Clock        Pin  DCC           Route               RXC pad to IDDR (ns)  Data pad to IDDR (ns)  DELAYG  Set-up (ns)  Hold (ns)  Result
feed_rxc[3]  E13  X67/Y0/TDCC8  fixed, 10 wires     0.557 to 0.605        0.150                  56      0.29         0.26       ok
PASS: 5 receive clocks on their routes, worst set-up margin 0.29 ns, worst hold margin 0.26 ns
```

Crossings (3,211 paths) and hold pass on all eight routed designs. The clocks, as `tools/check_report.py` reports them:

| Run | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|
| A | met (core 75.45 MHz) | met | met | rx2 missed, 107.98 MHz |
| B | core 72.13 and rx1 122.46 MHz missed | met (core 75.70 MHz) | met | met |

Neither miss is near the locked wires (row 1, X61 to X69). Run A's rx2 path spends 6.64 ns in one net of the line 2 filter at X89 to X96, Y19 to Y26, routed through 53 wires with loops. Run B's rx1 path is the reset net of `resets.receive[1]` (7.35 ns). Seed 4 of run B meets rx2 on the same floorplan, so we take both misses as seed spread.

## How the checks were seen to fail

- The 18 unit cases of `tests/unit/signoff/test_rx_clock.py` pass. Fifteen of them are planted faults that must fail (routes, delays, settings, a second pad load, missing and unreadable items, a broken fixed route, changed figures).
- With the case's line 3 set to 43 steps, the two passing cases fail (line 3 at 0.66 and -0.02 ns).
- With the tool's IDDRX1F set-up changed to 0.36, the figure comparison with the specification fails.
- On `dc212ad` the check fails all four seeds, as above.

## Not checked

- Whether the silicon connects the E13 pad to its JPADDI. If it does, the gap is in the database, and line 3 could take the dedicated path once nextpnr knows it.
- The DLLDELD path, which nextpnr cannot use.
- The delay of the fixed fabric route in silicon. The 0.557 to 0.605 ns is nextpnr's model, and the margins of line 3 rest on it as they rest on the derived D.
- Of the simulations, only the short top-level cases were run again (at `7200915`, 1 passed in 3 min 6 s). Their DELAYG model now delays line 3's data by 1.4 ns instead of 1.075 ns, which stays inside the testbench's 2 ns lead of the data over RXC. The full-length cases, coverage, the gate-level smoke test and the four-state run were not run again.
