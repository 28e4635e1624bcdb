# Release verification runs

We ran the top-level testbench at full length in Verilator, measured its line coverage, ran the smoke case on the synthesized netlist and ran the four-state check in Icarus. The record below is for commit `f95a9b7`, exported with `git archive` into `build/release/r2/tree/`, so edits not yet committed in the working tree took no part. An earlier round on commit `f47eccc` gave the same verdicts and is compared at the end. The tools were Verilator 5.046, Icarus Verilog 13.0 and Yosys 0.69.

| Run | Command (from the exported tree) | Wall time | Result |
|---|---|---|---|
| full-length cases | `python3 tests/top/run_top.py --full --out build/release/r2/full` | 19 min 16 s | 13 passed, 0 failed |
| line coverage | `python3 tests/top/run_top.py --coverage --out build/release/r2/coverage` | 19 min 29 s | 93.4% of RTL lines, 13 passed |
| synthesis for the gate run | `make synth BUILD=build/release/r2` | 12 min 40 s | netlist written |
| gate-level smoke case | `python3 tests/top/run_top.py --gate build/release/r2/synth/vihren_fh_top.json --out build/release/r2/gate` | 1 min | fail, the netlist does not build |
| four-state run | `python3 tests/top/run_top.py --icarus --out build/release/r2/icarus` | 1 s | fail, Icarus cannot compile the RTL |

The full-length and coverage runs went side by side with the synthesis, on a machine shared with other work.

## Full-length cases

Every case passed. The table gives the events matched on each link and the latency of the data events held to the bound, from the last byte of the entry at the RGMII pins to the last bit of its event at the LVDS pins. The first packet of each channel and the packets accepted at a restart are reported apart and are not held to the bound, as the test plan states.

| Case | Checks | Events matched (link 0, link 1) | Latency max, link 0 (ns) | Latency max, link 1 (ns) | Over 2 us (link 0, link 1) |
|---|---|---|---|---|---|
| smoke | 268 | 85, 77 | 1,116.5 | 1,012.9 | 0, 0 |
| malformed | 2,546 | 1,236, 1,244 | 1,008.6 | 1,009.0 | 0, 0 |
| unknown_tail | 188 | 65, 59 | 850.2 | 850.0 | 0, 0 |
| degenerate | 320 | 128, 128 | 830.6 | 831.6 | 0, 0 |
| line_rate0 | 27,377 | 27,308, 5 | 949.3 | none | 0 |
| line_rate1 | 27,377 | 5, 27,308 | none | 964.6 | 0 |
| ab_skew | 3,420 | 1,674, 1,682 | 943.4 | 929.8 | 0, 0 |
| ab_loss | 3,263 | 1,591, 1,608 | 23,232.5 | 10,416.8 | 383, 231 (reported) |
| ab_fcs | 2,506 | 1,238, 1,200 | 9,857.7 | 5,800.8 | 69, 102 (reported) |
| ab_clock_stop | 2,903 | 1,422, 1,416 | 936.8 | 934.7 | 0, 0 |
| ab_restart | 3,290 | 1,208, 2,018 | 109,721.0 | 2,260.3 | 376, 6 (reported) |
| resets | 5,297 | 2,609, 2,609 | 3,873.6 | 937.0 | 39, 0 (reported) |
| swap | 473 | 388, 5 | 966.9 | none | 0 |

No link error (CRC, link sequence or alignment) was seen in any case. In ab_fcs, ab_clock_stop and resets more events were received than matched. The difference is the void events, the data events they void, and the events that a failed copy or a line reset may add (its own end-of-packet event, line-down and line-up), which the checker accepts without matching them.

Latency is reported without being enforced in four cases, all of them named in the test plan:

- In ab_loss and resets (line 0 reset while it leads) the leading line loses packets. The packets that waited in its ring leave as a burst that drains at the spare 1.4 M events/s of the link.
- In ab_fcs every re-sent event of a failed copy delays the events behind it by 108 ns.
- In ab_restart the packets behind a restart wait in line A's ring until every live line has delivered the restart packet. On channel 0 line B is clocked but silent for the second restart, so that restart is taken only after the gap timeout of 115 us. The packets held behind it account for the maximum of 109.7 us.

This is the residual that the budgets derive for a re-send and that stands in the known issues. Every case held to the bound stayed under 1.12 us.

## Line rate

The two line-rate cases send 300 packets of one `dense_levels` message each, 90 leaf entries of 16 bytes, on both lines of one channel with line B 3 us behind line A. The frames are 1,520 bytes with preamble and follow each other with the 12-byte gap. Within a frame the entries arrive at 7.8125 M/s. Over frames and gaps the line carries 90 entries every 1,532 byte times (12.256 us), which is 7.343 M entries/s. We read the event logs of the link monitors to check order and rate, beside the checker's own comparison.

| | line_rate0 (link 0) | line_rate1 (link 1) |
|---|---|---|
| data events of the traffic | 27,000 | 27,000 |
| distinct (sequence, message, entry indexes) | 27,000 | 27,000 |
| strictly in order | yes | yes |
| first to last event | 183.7 to 3,859.2 us | 183.7 to 3,859.7 us |
| sustained event rate | 7.346 M/s | 7.345 M/s |
| densest 90 consecutive events | 7.98 M/s | 7.99 M/s |
| latency max, mean | 949.3 ns, 738.9 ns | 964.6 ns, 738.9 ns |

The output rate equals the rate that the lines offer. The latency maximum over 3.7 ms of traffic is no higher than after the first packets, so no backlog builds anywhere in the channel at the densest traffic. The 7.98 M/s over 90 events is the link catching up at the end of a packet, within its 9.23 M/s.

## Coverage

The coverage build adds `--coverage-line`, and the runner merges the 13 case files into `coverage.info`. We summed the `DA` lines of every file under `rtl/`, per file. The total is 3,474 of 3,721 lines, 93.4%, against the release rule of 90%. Packages and the wiring modules (`control_block`, `egress_datapath`, `flattener`, `rgmii_tx`, `reset_control`) carry no line points.

| File | Lines hit | Lines | Share | Lines missed |
|---|---|---|---|---|
| `rtl/arbiter/arbiter_registers.sv` | 20 | 24 | 83.3% | writes to the control and gap timeout registers |
| `rtl/common/async_frame_fifo.sv` | 72 | 82 | 87.8% | a frame cut by a reset on the write side, a frame in flight flushed by the read side |
| `rtl/control/mgmt_engine.sv` | 288 | 325 | 88.6% | frames for another MAC or IP address, port or protocol, ICMP echo, a request count of 0 or above the maximum, a bus timeout |
| `rtl/decoder/template_decoder.sv` | 186 | 233 | 79.8% | lookup wait states, a template ID above 255, a shadow access held for a full command FIFO, refused while the core is held or dropped while a swap is pending, a repeated swap request |
| `rtl/mac/mac_tx.sv` | 73 | 91 | 80.2% | underrun with TX_ER, the drain after it, padding |
| `rtl/packer/event_packer.sv` | 191 | 213 | 89.7% | the bodies of `five_power` and `crc_masks` only |

Files above 90% also miss lines that matter:

- `flattener_walker.sv` (94.0%): a payload shorter than 12 bytes (code 8), a message header cut off at the end of the packet, a root block past the end of its message (code 6), a group header past its message, return to the sibling of a level-1 or level-2 parent, and a promised kept copy that never arrives.
- `udp_filter.sv` (92.7%): frames rejected for their address or header, and the feed FIFO overflowing. Every line counter ends every case with zero address and header rejects.
- `egress_buffer.sv` (91.6%) and `egress_registers.sv` (92.9%): burst buffer overflow, a high-water clear, a register access while the core is in reset.
- `global_registers.sv` (94.7%): writes to the PHY reset, card MAC and card IP registers.

Some missed lines cannot be reached or are not recorded. `crc_masks` is evaluated at elaboration, and Verilator records no line inside `five_power` even though every field passes through it. The MAC's own padding cannot be reached from the management port, because the engine pads every reply to 60 bytes. The decoder's pipeline stages in lines 294 to 297 do not exist at the read latency of 2, and its lookup wait states are reached only when a lookup meets a walker read of the same RAM port or a swap.

Cases of these kinds would cover the rest:

- a management case with frames for other addresses, ports and protocols, an ICMP echo, malformed requests and a request to an address that no slave answers
- a register case that writes the arbiter control and timeout, the card MAC and IP and the PHY resets, clears the high-water mark, and loads descriptors while the core is held in reset, while a swap is pending and faster than the command FIFO drains
- the malformed case extended with a short payload, a cut message header, a root block past its message and a template ID above 255, and a schema with sibling groups below level 1
- feed frames to a wrong group or port and with a broken IP header, and a long burst of entries shorter than 13.5 bytes that fills the burst buffer and the feed FIFO
- a management reset while a request frame is being received or a reply sent

## Gate-level smoke case

We synthesized the exported commit ourselves rather than take the netlist in `build/run3/synth/`, because another synthesis was writing that folder when we started and its RTL was not a committed state. After flattening, our netlist has 49,713 LUT4, 6,136 CCU2C, 379 TRELLIS_DPR16X4, 41,647 flip-flops, 108 DP16KD and 18 MULT18X18D (63,091 LUTs in the hierarchical count, which adds two per CCU2C).

The run fails before simulation, because Verilator cannot build the netlist:

```
%Error: build/release/r2/gate/netlist.v:1227145:13: Can't resolve module reference: '$_TBUF_'
```

Synthesis leaves the two MDIO pins as generic tristate cells (`$_TBUF_`, two of them in `stat_flat.txt`). nextpnr packs these into the I/O cells, but the gate runner compiles the netlist with the ECP5 `cells_sim.v` alone, which has no model for them. The netlist in `build/run3/synth/` has the same two cells, so it would fail the same way.

To see what lies behind that error, we ran the netlist of the earlier round with a three-line tristate model of our own added through `--extra`. The model built in 28 minutes, and the smoke case then failed after 451 s:

```
FAIL 420.000 us: management transaction 1: no reply after 21 attempts
LINK 0: 0 events received, 0 matched, 0 link errors, 0 unexpected message errors in failed copies, 1 training runs after alignment
TB_RESULT FAIL checks=24 errors=24
```

The clocks, resets and link 0 came up, since link 0 trained, but the card never answered the first ARP request, so nothing was configured and no event came. The cause is the block RAM. In the installed Yosys, `DP16KD` in `cells_sim.v` is a black box with ports and no behaviour, and `sim/ecp5/` has no model of its own for it. All 108 DP16KD of the netlist, among them `management.receive_fifo.memory.0.0` and `management.transmit_fifo.memory.0.0`, therefore return no stored data in the gate simulation. The RTL runs are not affected, because the RTL infers its memories. The gate-level smoke case can pass only once the project has a DP16KD simulation model of its own in `sim/ecp5/` and the runner adds a model for `$_TBUF_` (`simcells.v` from `yosys-config --datdir`, or one of our own). We did not repeat the diagnostic on the netlist of `f95a9b7`, because it uses the same cells.

## Four-state run

The run fails because Icarus 13 cannot compile the RTL. The first errors are named assignment patterns, in the packer and, since the decoder's command FIFO landed, in the decoder too:

```
rtl/decoder/template_decoder.sv:477: syntax error
rtl/decoder/template_decoder.sv:477: error: Syntax error in continuous assignment
rtl/packer/event_packer.sv:208: syntax error
```

With the packer line written as three member assignments in a copy (on `f47eccc`), Icarus stopped at 142 error lines in ten files: casts in `arbiter_pkg.sv`, variable indexes in `line_arbiter.sv`, `udp_filter.sv`, the flattener and the decoder, and struct array members in the packer. The RTL as written is outside the SystemVerilog that Icarus 13 accepts, so the four-state rule cannot be shown on the RTL until it is inside it.

To see what the check would find, we elaborated the same RTL with Yosys (`read_slang`, `proc`, `bwmuxmap`, `write_verilog`) and ran `tb_four_state` on the result through `--dut`. Every output pin is known after reset except `link0_data`, `link1_data` and `led[7:6]`, which stay unknown in all 20,000 samples. We traced this to the training request crossing of each egress link:

- At the first ctrl clock edge, `ctrl_reset` and `train_pulse` in `egress_registers` are both still unknown.
- The toggle in `pulse_crossing`, which is never reset, takes an unknown value there and keeps it.
- The link domain sees an unknown `train_request`, and the framer's state becomes unknown as soon as the link reset releases (3.08 us). `led[7:6]` follows from the framer through the activity counters.

```
720000000: ctrl_clock=1 ctrl_reset=1 train_pulse=0 toggle=x
3080000000: reset=0 train=1 idle=0 start=0 data=0 train_request=x copy_ready=0 drop=0 read_valid=0 word=11111111
```

With `train_pulse` given an initial value of 0 in the elaborated netlist, the run passes with every pin known in all 20,000 samples, on both commits. On the device every flip-flop starts at its reset value after configuration, so this unknown exists in simulation only, but it is what the four-state rule is there to catch. An initial value on `train_pulse`, like the one the toggle already has, would remove it.

## Earlier round on f47eccc

The first round ran the same commands on commit `f47eccc` into `build/release/`. Since then the decoder's shadow writes go through a command FIFO, the arbiter's control beats take two cycles, the feed line and the walker were retimed, and ab_restart gained a restart on one line while its partner is silent and a new session inside the window.

| Figure | f47eccc | f95a9b7 |
|---|---|---|
| full-length cases | 13 passed | 13 passed |
| line_rate0, line_rate1 latency max | 951.8, 950.8 ns | 949.3, 964.6 ns |
| line_rate0, line_rate1 sustained rate | 7.346, 7.345 M/s | 7.346, 7.345 M/s |
| ab_restart checks, link 0 latency max | 2,088, 2,441.3 ns | 3,290, 109,721.0 ns |
| RTL line coverage | 3,389 of 3,633, 93.3% | 3,474 of 3,721, 93.4% |
| `template_decoder.sv` coverage | 82.2% | 79.8% |
| netlist LUT4, CCU2C, DP16KD, MULT18X18D | 49,021, 6,041, 108, 18 | 49,713, 6,136, 108, 18 |
| gate-level smoke case | fails on `$_TBUF_` | fails on `$_TBUF_` |
| four-state run | Icarus cannot compile | Icarus cannot compile |

## Checks on our own scripts

The order and rate figures and the per-file coverage come from two short scripts in `build/release/` that are not part of the project. The order check reported events out of order on a copy of the line_rate0 log with two events swapped, and a duplicate on a copy with one event written twice. The coverage summary reported 0% for `sync_bit.sv` on a copy of `coverage.info` with its counts cleared.

## Not run

- The cases were run at one seed of random initial values (7) only.
- Place and route, the crossing and hold checks, lint, the unit tests and the CI short cases are not part of this record.
- The gate-level smoke case and the four-state run have no passing result for the committed RTL. The four-state result above comes from a Yosys elaboration of the RTL, not from the RTL itself.

## Gate-level smoke test, second attempt

We added a DP16KD model of our own in `sim/ecp5/DP16KD.v` and changed how the runner builds the netlist. It now reads the parts of the ECP5 `cells_sim.v` (`common_sim.vh`, `ccu2c_sim.vh`, `cells_ff.vh`, `cells_io.vh`) without the DP16KD black box, so the block RAM comes from `sim/ecp5/`. For the two MDIO pins the runner writes a three-line `$_TBUF_` model into the run folder beside the netlist. The cell is not mapped in the Yosys step.

The netlist of `76398e8`, exported with `git archive` into `build/gate/tree/` and synthesized in 11 min, has 108 DP16KD in three configurations:

| Blocks | Widths A, B | Write modes A, B | Use |
|---|---|---|---|
| 48 | 9, 9 | READBEFOREWRITE, READBEFOREWRITE | A writes, B reads, CEB driven on 16 of them |
| 16 | 18, 18 | NORMAL, READBEFOREWRITE | A writes with byte enables on ADA1 and ADA0, B reads, both clock enables driven |
| 44 | 36, 36 | not set (NORMAL) | A writes with byte enables on ADA3 to ADA0 and WEA tied high, B reads `{DOB, DOA}`, CEB driven on 16 of them |

Every block has REGMODE NOREG on both ports, CSDECODE 0b000 with the chip selects tied low, RESETMODE ASYNC with RSTA and RSTB tied low, GSR DISABLED, the default clock polarity and INITVAL all zero. The model also covers widths 1, 2 and 4, WRITETHROUGH, the output register with OCE, chip select decode, clock enables, synchronous reset and the INITVAL contents.

The bench `tests/unit/ecp5/tb_dp16kd.sv` makes 27 checks and passes on Verilator and Icarus. Each of ten broken copies of the model (write modes, byte enables, INITVAL pitch, narrow-port bit order, the halves of a 36-bit word, chip select, clock enable, output register, reset mode) fails at least one named check.

The top-level smoke case now passes on the netlist of `76398e8` and on the netlist of `f95a9b7` from `build/release/r2/synth/`. Verilator took 45 and 49 min to build them with two jobs on the shared machine. Almost all of that went into compiling its two C++ units. The simulation then took 99 and 82 s.

```
smoke: PASS (checks=268 errors=0, 99 s wall)
    LINK 0: 85 events received, 85 matched, 0 link errors, 0 unexpected message errors in failed copies, 2 training runs after alignment
    LATENCY 0: 74 data events, max 1124.9 ns, mean 902.2 ns, 0 over 2000.0 ns
```

| | first attempt | second attempt, `f95a9b7` | second attempt, `76398e8` |
|---|---|---|---|
| `$_TBUF_` | no model, the build fails | model written by the runner | model written by the runner |
| DP16KD | empty black box | model in `sim/ecp5/` | model in `sim/ecp5/` |
| smoke case | not run, the build fails | pass, 268 checks | pass, 268 checks |
| events matched (link 0, link 1) | none | 85, 77 | 85, 77 |
| latency max, link 0 (ns) | none | 1,116.5 | 1,124.9 |

On `f95a9b7` the gate run matches the RTL run of the full-length table above to the event and to 0.1 ns. Only the smoke case was run on the netlist, at seed 7. The narrow-port bit order and the INITVAL layout at widths 1, 2 and 4 follow our reading of the INITVAL layout that synth_ecp5 writes and are not checked against the device, because no block of this design uses them.

## Four-state run on the RTL

The four-state run now compiles and passes on the RTL itself. We ran `make four-state BUILD=<folder>` in a `git archive` export of `fbd0f90`, with Icarus Verilog 13.0. It took 124 s of wall time, almost all of it simulation.

```
four_state: PASS
    TB_RESULT PASS checks=20000 errors=0
KNOWN 65 output bits, last unknown at 2.763 us, board reset released at 2.000 us
```

The bench samples all 65 output bits every nanosecond from 100 to 120 us after the board reset is released. Before this change its vector was declared 70 bits wide, so five of the bits it checked were zero padding. Every pin is known from 2.763 us on, which is 0.76 us after the board reset releases and before the link resets release at 3.072 us. The link resets themselves are unknown until the link clocks start at 2.747 us, because the board reset is asserted from time zero and so gives the asynchronous set of the synchronizers no edge. Each domain still clocks its reset in before it releases. The compile still prints 270 notes that Icarus makes an `always_*` block sensitive to the whole of a vector of which it reads only a part. They change no value.

### Cause and fix

Icarus 13 rejected the constructs below, which Verilator and Yosys (`read_slang`) accept. Each was rewritten to an equivalent form that all three accept. We checked every changed module against its previous RTL with Yosys (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, `equiv_status -assert`). A copy of the UDP filter with the low port byte compared against the high one gave 4 unproven cells, so the check can fail. Lint stayed clean and each unit's tests passed (arbiter 58, MAC and filter 18, flattener 45 with the one listed failure, packer 31).

| Commit | File, line before | Rejected construct | Change |
|---|---|---|---|
| `c2e0fff` | `arbiter_pkg.sv` 57 to 63 | ternary of two enum values returned as the enum ("requires an explicit cast") | cast to `packet_class_t` |
| `c2e0fff` | `line_arbiter.sv` 106 | ternary `l == 0 ? feed_word_a : feed_word_b` in a port list, after which every port using the genvar failed | packed pair `feed_word` indexed by `l` |
| `c2e0fff` | `line_arbiter.sv` 539 | bit select after a variable index (`pair_input[k][0]`) | `{&pair_input[k], ^pair_input[k]}` |
| `eb9a709` | `udp_filter.sv` 215 to 224 | packed entry arrays indexed by a loop variable, then selected | one `always_ff` per entry in a generate loop |
| `46990bd` | `flattener_extractor.sv` 489, `flattener_walker.sv` 1321 | enum ternary assigned to the state | cast to `state_t` |
| `2d9766a` | `event_packer.sv` 109, 114 | packed array parameter (`CRC_MASKS`), an assertion failure in Icarus | flat parameter read with `[80*k +: 80]` |
| `2d9766a` | `event_packer.sv` 132, 134, 225, 272 | member select on an element of an unpacked array of structs | `slot_1`, `slot_2`, `slot_3` and `scale_1` as packed arrays |
| `2d9766a` | `event_packer.sv` 197, 205 | member select on a function result (`scale(...).shift`) | local `factor` per slot |
| `2d9766a` | `event_packer.sv` 216 | named assignment pattern (`'{last: ...}`) | one assignment per member |

In the packer, the parameter, factor and beat changes were proven on a copy without the packed arrays. The packed arrays only change the layout of registers that are read slot by slot, and a full proof with them did not finish in 26 min. One Icarus fault does not show as an error. `$countones` of a packed array element under a variable index gave wrong counts in a small test, so the pair sum in the arbiter avoids it.

| | before (`8e2509a`) | after (`fbd0f90`) |
|---|---|---|
| Icarus compile | syntax errors at `event_packer.sv` 197 and 217, and with those two fixed in a copy, 212 error lines in six files and an assertion failure | passes |
| output bits checked | 65 of a 70-bit vector | 65 |
| four-state verdict | no result on the RTL | pass, 20,000 samples |
| last unknown output | unknown | 2.763 us |

### Planted faults

`tests/top/test_four_state.py` passed its three tests on `fbd0f90` in 4 min 16 s with two workers. The design passes, and each planted copy fails in all 20,000 samples with exactly the pins it breaks unknown:

- The PHY reset register without its reset value leaves `feed_phy_reset_n` and `mgmt_phy_reset_n` unknown.
- MDC driven with x leaves `mgmt_mdc` unknown.

### What the run does not find

The RTL run is optimistic where the gate form is not, because Icarus takes an unknown `if` condition as false. Two faults that the check should ideally catch pass on `fbd0f90`:

- Without the initial value of `train_pulse` in `egress_registers`, the toggle in `pulse_crossing` does not take the unknown, because its enable is an `if`. The Yosys conversion of the earlier round showed this as unknown link pins.
- Without the reset of the LED register, every LED bit is ORed with a status bit that is 1 in this run, so the pins are known.

At the end of the run we dumped every signal of the design and found 525 of 20,224 unknown. All of them are data words, addresses, RAM contents, unused multiplier inputs or registers loaded before their first use, such as the decoder's bank selects of a read. None is a state register, valid flag or handshake. Only idle inputs were run.

## Walker equivalence after the Icarus rewrite

Commit `435c4e1` changed `flattener_walker.sv` only in form, so that Icarus 13 compiles it. The parent stack and fetch index arrays became packed arrays, the entry tests per level moved from a loop to a generate block, and the state choice gained a cast. We proved with Yosys 0.69 that the walker of `435c4e1` is sequentially equivalent to the walker of its parent `4733f75`.

Both commits were exported with `git archive` into a build folder. Each walker was elaborated on its own, with the ECP5 black boxes that `syn/synth.tcl` uses, and its memories were mapped to flip-flops so that every cache word has a name:

```
read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -v dp16kd.v --empty-blackboxes \
    rtl/flattener/flattener_pkg.sv rtl/common/block_ram.sv rtl/flattener/flattener_walker.sv --top flattener_walker
proc; flatten; memory; opt_clean; rename flattener_walker old; write_rtlil old.il
```

The check then ran on the two netlists (`new` for `435c4e1`):

```
read_rtlil old.il
(halves of the two-level arrays exchanged in old, see below)
read_rtlil new.il
expose -evert old/leaf_multiplier new/leaf_multiplier
async2sync
equiv_make old new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
```

Two steps are needed beyond the usual flow:

- `read_slang` flattens an unpacked `[1:2]` or `[2]` array with its first element in the upper bits, and a packed `[2:1]` or `[1:0]` array with it in the lower bits. The names match but the levels are crossed. In the older netlist we therefore renamed each of the 25 affected wires (the ten stack and fetch registers and the `_next` values of `walk_case[0]` and `walk_case[1]`) to `<name>_unpacked` and drove a new `<name>` from its two halves exchanged, using `rename`, `add -wire` and two `connect -set`.
- The `MULT18X18D` has no SAT model. `expose -evert` removes it from both netlists, so its inputs are compared as outputs and its product pins become inputs shared by both. The instance and its parameters did not change between the commits.

`async2sync` models the asynchronous resets as synchronous in both netlists alike.

| Gold (`4733f75`) | Gate | `$equiv` cells | Proven by `equiv_simple` | Unproven at the end | Result | Wall time |
|---|---|---|---|---|---|---|
| as elaborated | `435c4e1` | 7,209 | 6,265 | 218 | not proven | 6 min 30 s |
| halves exchanged | `435c4e1` | 7,209 | 7,209 | 0 | equivalent | 45 s |
| halves exchanged | `435c4e1` with a planted fault | 7,209 | 7,205 | 4 | not proven | 1 min 38 s |

```
Found 7209 $equiv cells in equiv:
  Of those cells 7209 are proven and 0 are unproven.
  Equivalence successfully proven!
```

Without the exchange, the 218 unproven cells were the `_next` values of the stack and fetch arrays and the signals read from them (`stack_group`, `continuation_after`, `run_item`). This is the crossing of the levels that the exchange removes. With it, `equiv_simple -seq 2` proved every cell and `equiv_induct` had none left.

To see that the check can fail, we ran it against a copy of `435c4e1` in which DESCEND sets the last-entry flag from `stack_count[level - 2'd1] != 10'd1` instead of `== 10'd1`. It ended with the four bits of `walk_case[0].stack_last_next` and `walk_case[1].stack_last_next` unproven and `equiv_status -assert` failing.

Note that `equiv_make` joins the two netlists at every wire of the same name, so each cell is proven from the other matched wires in the same and the previous cycle. The result holds from equal register contents, such as after reset. The multiplier itself and the timing of the asynchronous reset release lie outside the proof. The runs shared the machine with other work, so the wall times are only a guide.
