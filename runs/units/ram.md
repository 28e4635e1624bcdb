# Block RAM output register and the dual-clock FIFOs, out of context

Yosys maps an inferred memory onto DP16KD without the read port's output register, and nextpnr gives the cell's output 5.05 ns after the clock at speed 7. That delay set the transmit clock of the management port out of context (runs/units/mac.md) and one seed of the core clock in run 4. With `REGMODE_B = "OUTREG"` the timing database gives 0.78 to 0.84 ns. `block_ram` therefore instantiates the cells itself, and `async_fifo` and `async_frame_fifo` take their storage from it from 64 words up.

## The cell alone

A small design (input and output flops around one 512 x 36 memory, write and read clocks unrelated) was synthesized twice, once with an inferred memory and once through `block_ram`, and placed at 250 MHz. The static placer had not converged after several minutes on a design this small, so these two runs used the heap placer.

```
inferred memory, heap placer, seed 1
ERROR: Max frequency for clock 'rclk': 154.11 MHz (FAIL at 250.00 MHz)
  clk-to-q  5.05  5.05 Source inferred.m.0.0.DOB17

block_ram, heap placer, seed 1
Info: Max frequency for clock 'rclk': 416.67 MHz (PASS at 250.00 MHz)
  clk-to-q  0.86  0.86 Source placed.ram.tiles[0].tile_ram.DOA16
```

The wiring of the 36-bit form was compared with Yosys's own map of an inferred 512 x 36 memory. Both write `{DIB, DIA}` and read `{DOB, DOA}`, take the address on `ADA13` to `ADA5` and `ADB13` to `ADB5`, hold `CEA` and `WEA` high and gate the write with the byte enables on `ADA3` to `ADA0`. The narrow shapes were compared the same way (address from `ADA4`, `ADA3`, `ADA2`, `ADA1` or `ADA0` up, data on `DIA` and `DOB`). `REGMODE_A` is set with `REGMODE_B` in the 36-bit form and `RSTA` is driven with `RSTB`, as nextpnr does when it lowers a PDPW16KD, whose single `RST` serves all 36 bits. `OCEA`, which that lowering leaves open, is driven with `OCEB`, so the cell works whichever of the two its low half obeys.

nextpnr times `RSTA`, `RSTB` and `OCEA` of a 36-bit cell against `CLKA`, so these pins show up as a crossing from the read clock to the write clock and are not checked against the read clock:

```
mgmt_port, 533b463, seed 1
Info: Critical path report for cross-domain path 'posedge tx_clock' -> 'posedge control_clock':
  Sink transmit_fifo.block_storage.storage.tiles[0].tile_ram.OCEA
  setup  0.21  2.63 Source transmit_fifo.block_storage.storage.tiles[0].tile_ram.OCEA
```

`OCEA` shares its net with `OCEB`, which nextpnr does time against the read clock. The frame FIFO drives `RSTA` and `RSTB` from two flops through one gate. `tools/crossings.py` counts `OCEA` and `RSTA` of a 36-bit cell as read-side pins for the same reason.

## Feed line and management port

The flow is the one of runs/units/mac.md: `rgmii_rx` and `rgmii_tx` replaced by fabric flops of the same shape, receive and transmit clocks at 166.7 MHz, core at 100 MHz, control at 66.7 MHz, static placer and router2, one thread. Before is aeb77db, the commit ahead of the FIFO change, and after is 533b463 (FIFOs) and 533b463 with the filter change that was then committed as 6ecddff. The commits between the two touch neither unit.

| Clock (166.7 MHz target) | aeb77db seed 1 | seed 2 | 533b463 seed 1 | seed 2 | with filter seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| feed line rx_clock | 175.8 | 182.2 | 190.6 | 178.1 | 212.5 | 184.2 |
| feed line core_clock (100 MHz) | 170.3 | 156.4 | 147.7 | 157.9 | 161.5 | 139.7 |
| management tx_clock | 156.4 | 154.4 | 184.2 | 176.8 | | |
| management rx_clock | 188.1 | 187.1 | 205.8 | 184.3 | | |
| management control_clock (66.7 MHz) | 126.1 | 125.1 | 135.7 | 130.4 | | |

The management transmit clock now meets its target on both seeds. Its worst path is inside the transmit MAC (its byte count into the word buffer's load enable), and the transmit FIFO's output no longer appears:

```
mgmt_port, aeb77db, seed 2
Warning: Max frequency for clock      'tx_clock': 154.39 MHz (FAIL at 166.72 MHz)
  clk-to-q  5.05  5.05 Source transmit_fifo.memory.0.0.DOB2
  routing   1.43  6.48 Net send_data[20] (62,46) -> (66,44)

mgmt_port, 533b463, seeds 1 and 2
Info: Max frequency for clock      'tx_clock': 184.16 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock      'tx_clock': 176.83 MHz (PASS at 166.72 MHz)
```

The feed FIFO's read side now sets the feed line's core clock on seed 1. Its path runs from the write pointer synchronizer through the gray decoding and the compare with the fetch pointer into the address stage's valid flag (6.77 ns, four levels), which leaves 32% against 100 MHz and more against the real 75 MHz.

## Filter port compare

On 8d931f2 with the FIFO change the feed line missed its receive target on both seeds (164.9 and 163.8 MHz), where 8d931f2 itself gave 173.5 and 191.6 MHz. Every failing run, and the worst path of the passing ones, ran from the filter's one copy of the received byte (`entry_lag`) to the port compares of an entry, with a routing hop of 2.3 to 3.2 ns:

```
feed_line, 8d931f2 with the FIFO change, seed 1
ERROR: Max frequency for clock      'rx_clock': 164.91 MHz (FAIL at 166.72 MHz)
  clk-to-q  0.46  0.46 Source filter.take_port_low_..._TRELLIS_FF_Q.Q        (entry_lag)
  routing   3.06  3.52 Net ... (73,23) -> (82,13)
  setup     0.00  6.06 Source filter.take_port_low_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q_1.M    (port_low_equal)
```

That copy fed 24 compares of four entries spread over the entry registers. Each entry now compares from a copy of its own, kept by a `keep` attribute so that synthesis does not merge the four (24 more flops). On 8d931f2 with the FIFO change the copies gave 193.1 and 186.2 MHz, and on 533b463 212.5 and 184.2 MHz. The worst receive paths are now in the MAC's emit logic and the filter's end-of-frame logic.

## Checks

- `make test-unit` on 533b463 with the filter change: 458 passed, 1 expected failure. The short top-level case, lint and the documents pass on the same tree.
- `make synth pack` on 6ecddff: the whole design keeps 108 DP16KD, 42 of them with `REGMODE_B = "OUTREG"` (the six FIFO cells and the arbiters' 36), and packs.
- The DP16KD bench has 35 checks on both simulators, and its five new broken models (among them a model that ignores OUTREG in the 36-bit form) each fail it. The `block_ram` bench compares 16,611 to 26,535 outputs per shape on eight shapes, and fails when it expects the address stage on `read_data`. Copies of `block_ram` with the narrow read lanes moved and with one byte enable dropped each failed it.

Not checked: what a real DP16KD does with `OCEA` and `RSTA` in the 36-bit form. The model follows nextpnr's lowering of PDPW16KD, and `block_ram` drives both pins like their port B twins so that either reading works. The LUT RAM branch of `async_frame_fifo` has no simulation of its own, since no user has a frame FIFO below 64 words. The whole design was not placed with these changes.
