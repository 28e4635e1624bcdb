Crossing and hold sign-off
--------------------------

Two tools close the gaps that nextpnr 0.11 leaves in the timing sign-off. nextpnr treats every path between unrelated clocks as asynchronous and ignores it, and it prints no hold analysis for the ECP5. ``tools/crossings.py`` finds every clock-domain crossing in the synthesized netlist, checks that each one goes through a crossing cell, and checks the routed delay of each crossing path against a bound. ``tools/hold_check.py`` checks hold on every same-clock path of the routed design, the I/O registers included. Both read only what Yosys and nextpnr write, and both exit with status 1 when a check fails and 2 when an input cannot be read.

Running the checks
~~~~~~~~~~~~~~~~~~

The synthesized netlist comes from ``syn/synth.tcl``, and the SDF and routed JSON from ``syn/pnr.sh`` (``--sdf`` and ``--write``). For seed 1:

.. code-block:: sh

   python3 tools/crossings.py build/synth/vihren_fh_top.json --lpf constraints/vihren_fh.lpf \
       --sdf build/pnr/seed1/vihren_fh_top.sdf --routed build/pnr/seed1/routed.json
   python3 tools/hold_check.py build/pnr/seed1/vihren_fh_top.sdf build/pnr/seed1/routed.json \
       --lpf constraints/vihren_fh.lpf
   python3 tools/rx_clock_check.py build/synth/vihren_fh_top.json \
       --routed build/pnr/seed1/routed.json --sdf build/pnr/seed1/vihren_fh_top.sdf

``--alias NET=NAME`` gives a clock a short name in the tables (``--alias clock_generation.upper_pll.CLKOS2=core``), ``--rst FILE`` writes the crossing table as a list-table and ``--json FILE`` writes every crossing path. Without ``--sdf`` the crossing tool checks the structure only and says that the routed delays were not checked.

Clock domains
~~~~~~~~~~~~~

Each register's clock pin is traced back through the clock buffers (DCCA, DCSC, ECLKSYNCB, ECLKBRIDGECS and the I/O buffer of a clock pin) to its source. The source names the domain:

- a top-level input port, named after the port, with the frequency from the LPF,
- a PLL output, named ``<instance>.<output>``, with the frequency from the ``FREQUENCY_PIN_`` attribute or worked out from the dividers,
- a CLKDIVF output, named ``<instance>.CDIVX``, whose frequency is its input's divided by ``DIV``.

A divided clock is related to the edge clock that it divides, and paths between the two are same-clock paths. Every other pair of domains is asynchronous, the two 125 MHz outputs of the upper PLL included. Input ports that are not clocks form a domain of their own (``<pin>``), and so do the PLL lock outputs (``<async>``).

Crossing cells
~~~~~~~~~~~~~~

A crossing path starts at a register output, an input port or a PLL lock and ends at a register input of another domain. The tool follows it through logic only, so a path ends at the first register that it meets. Each path is classified by where it ends, using the instance path of the end register. A hierarchical netlist gives the module of each instance directly. In a flattened one the tool learns it from the ``src`` attribute of the registers in the instance, reading the always block that each register comes from, so the RTL must be the one that was synthesized and must be readable from the working directory (or from ``--source-root``).

.. list-table::
   :header-rows: 1

   * - Path
     - Sanctioned when it ends at
     - Cells
   * - gray
     - the first synchronizer stage (a register with the ``async_reg`` attribute) of a FIFO pointer or a counter tally
     - ``async_fifo``, ``async_frame_fifo``, ``counter_bank``, ``count_crossing``
   * - toggle
     - the first synchronizer stage of a request, acknowledge or pulse toggle
     - ``config_crossing``, ``pulse_crossing``
   * - bit
     - the first stage of a ``sync_bit``
     - ``sync_bit``
   * - reset
     - the asynchronous reset of a ``reset_sync`` stage
     - ``reset_sync``, and the ones inside the other cells
   * - held data
     - the reader's copy, from the held register of the same cell
     - ``config_crossing``
   * - memory
     - a read register of the same FIFO, from its LUT RAM, where the same FIFO synchronizes a pointer into the reading domain
     - ``async_fifo``, ``async_frame_fifo``
   * - start-up
     - the RST or STOP pin of a CLKDIVF, ECLKSYNCB or DDR I/O cell, from a register of the module ``clocks``
     - edge clock start-up

A block RAM whose two ports run on unrelated clocks is a crossing inside the RAM. It is sanctioned inside a FIFO cell and an error anywhere else. Every other crossing path is an error, and so is an asynchronous reset from another domain that does not go through a ``reset_sync``. A path from an input port into logic other than a synchronizer is an error too, but a path into the pad side of an input DDR register is interface timing and is left to the interface budgets.

When the logic in front of a synchronizer combines more than one register of the source domain, the tool warns, because that logic can glitch and the synchronizer may catch the glitch.

The tallies of a ``counter_bank`` cross side by side, and only the bits of one tally need to arrive close together. The tool therefore reports each counter on a row of its own, named after its generate block (``<bank>.counter[i]``), so the skew column of a row is the skew within one tally.

Bounds of the crossing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed delay of a path is the largest clock-to-output time of its start register plus the largest interconnect and logic delays to the end register's input, all from the SDF. T\ :sub:`s` is the source clock period and T\ :sub:`d` the destination clock period.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - gray
     - min(T\ :sub:`s`, T\ :sub:`d`)
     - The source changes one bit per source cycle. With every bit faster than T\ :sub:`s`, two successive changes arrive in their own order, so a sample is always a code that the source held. Below T\ :sub:`d` a change is taken at the first destination edge after it, which keeps the FIFO and counter latencies of the crossing cell section.
   * - bit, toggle, reset
     - T\ :sub:`d`
     - Any delay keeps the value safe. Below T\ :sub:`d` the change is taken at the next destination edge, which keeps the latencies in edges that the crossing cell section states.
   * - held data
     - 2 T\ :sub:`d`
     - The held value and the request toggle leave on the same control edge. The toggle is sampled at the earliest on the first reader edge after it, and the copy is made two reader edges later.
   * - memory
     - 2 T\ :sub:`d`
     - The word and the write pointer leave on the same write edge. The read register reloads on every read edge, and the reader first uses it two read edges after the pointer is first sampled.
   * - start-up
     - 16 T\ :sub:`s`
     - The sequencer holds each step for 16 control cycles.

With the project's clocks the bounds come to the figures below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - gray
     - bit, toggle, reset
     - held data, memory
   * - receive (8 ns) to core (13.3 ns)
     - 8.0 ns
     - 13.3 ns
     - 26.7 ns
   * - core to link (8.33 ns)
     - 8.33 ns
     - 8.33 ns
     - 16.7 ns
   * - control (20 ns) to receive
     - 8.0 ns
     - 8.0 ns
     - 16.0 ns
   * - receive or core to control
     - 8.0 ns, 13.3 ns
     - 20 ns
     - 40 ns

Paths from an input port or a PLL lock have no clock to bound them. Their delays are reported but not checked, because the assertion of a reset is asynchronous and the release is synchronized in the destination domain.

A path fails when its delay is over its bound, when the SDF gives no delay for it, or when a clock frequency that its bound needs is unknown.

What the SDF lacks
~~~~~~~~~~~~~~~~~~

- nextpnr writes no arc from the write clock of a LUT RAM to its output. We add 2.0 ns for it to every memory path. The memory bounds are 16 ns or more, so the allowance does not decide a result.
- A block RAM crossing lies inside the RAM and has no path in the SDF. Its safety rests on the FIFO pointer, whose path is checked.
- nextpnr writes 0 ps for every arc of an ECP5 global clock net, so two registers on one global clock show no skew. The hold check subtracts an assumed clock uncertainty of 100 ps from every slack instead, and prints the skew that the design tolerates (worst slack plus the uncertainty). The 100 ps is our assumption and not a figure from the device data sheet, so it must be checked against the data sheet's primary clock skew before it is relied on.

Hold check
~~~~~~~~~~

Every register output starts at its clock's early arrival plus its smallest clock-to-output time, and the earliest arrival is carried through the interconnect and logic arcs of the SDF to every register input. Launches of each clock and clock edge are carried apart, and launches from I/O registers are kept apart from fabric launches, so the interface paths are reported even where a fabric path to the same pin is shorter. At each input with a hold check:

slack = data arrival + common clock credit + half-cycle offset - (capture clock late arrival + hold time) - uncertainty

- A clock arrival is the sum of the SDF arcs from the clock source to the clock pin, smallest values for the launch clock and largest for the capture clock. Arcs that the launch and capture clock paths share cannot be early and late at once, so their spread is given back as the common clock credit.
- The hold time is the largest of the SDF triple and the data delays the smallest.
- A path between a rising-edge and a falling-edge register gains half a period of the capture clock.
- Paths between unrelated clocks are crossings and are left to the crossing tool. Their count is printed.
- The pad side of an input register (DI, PADDI) is interface timing and is not checked.

The report gives the worst slack and its path for each clock, and again for the paths that start or end at an I/O register (IDDRX1F and ODDRX1F or ODDRX2F in IOLOGIC and SIOLOGIC), then the worst paths overall. The check fails on a negative slack, on a register whose clock cannot be traced and when no path was checked.

Receive clock check
~~~~~~~~~~~~~~~~~~~

``tools/rx_clock_check.py`` checks the clock route and the pad-side margins of each RGMII receive port on one seed, and ``make signoff`` runs it on every seed after the crossing and hold checks (``rx_clock.txt`` beside their reports). For each receive clock (``feed_rxc[0]`` to ``feed_rxc[3]`` and ``mgmt_rxc``) it follows the routed net of the pad to its DCCA. The pad must drive that DCCA alone. The route must be the dedicated path (pad, JPADDI, JINCK, PCLK wire, DCC input choice, DCC input), except for a clock that the floorplan script lists in ``fixed_clock_routes``, whose route must be exactly the pips listed there into the DCC site given. The tool then works the set-up and hold margins of every data pin of the port by the rule of the RGMII receive budget (Interface timing budgets, Line 3), with the pad-to-DCCA and pad-to-IDDRX1F delays from the seed's SDF and the DEL_VALUE of each pin's DELAYG from the synthesized netlist. That value must equal the one packed into the pin's I/O logic. The budget figures sit in one table at the top of the tool, and a unit test compares them with the specification. The check fails on a route off its path, a negative margin, a missing cell, arc or setting, or an SDF line that it cannot read, and exits with status 2 when an input file cannot be read.

``tests/unit/signoff/test_rx_clock.py`` synthesizes ``tests/cases/signoff/rx_clock_case.sv`` (five ``rgmii_rx`` ports on the card's receive pins, with the pin lines of the project's LPF) and routes it twice, with the project's floorplan script and without it. The suite takes about ten seconds.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - fixed and dedicated routes
     - the case routed with the floorplan script
     - pass, lines 0 to 2 and management dedicated with 0.35 and 0.34 ns, line 3 on its fixed route at 56 steps with 0.29 and 0.26 ns
   * - route left to the router
     - the case routed without the floorplan script
     - fail, line 3 off its fixed route and DCC site
   * - dedicated path required
     - a floorplan without fixed routes
     - fail, line 3's general routing wires named
   * - slow clock, slow data pin
     - one pad-to-DCCA arc made 1.0 ns, one pad-to-IOLOGIC arc 0.75 ns, in a copy of the SDF
     - fail, hold margin -0.41 ns, set-up margin -0.35 ns
   * - DELAYG at 0, setting mismatch
     - line 0 at DEL_VALUE 0 in netlist and routed design, one pin changed in the netlist only
     - fail, hold margin -0.58 ns, the two values named
   * - second load on a clock pad
     - a routed design whose E11 pad net also feeds a flip-flop
     - fail, the extra load named
   * - missing and unread items
     - a clock arc removed, a triple cut short, the timescale removed, a clock left out of the list, a clock that is not one, absent files
     - fail, or error with status 2 for the timescale and absent files
   * - broken fixed route
     - the floorplan script with one pip of the route removed
     - nextpnr stops in the floorplan script
   * - budget figures
     - the specification, and a copy with two figures changed
     - the same figures, then two mismatches

Crossing list
~~~~~~~~~~~~~

The list below is the crossing tool's table for the whole design, condensed so that copies of one instance share a row (``--condense``). It was made from a trial netlist of the full top level in which the event packer is still a stand-in, so it has no routed delays yet and will be made again from the routed design. The clocks are named as in the clock table (rx0 to rx3 are ``feed_rxc[0]`` to ``feed_rxc[3]``, rx4 is ``mgmt_rxc``, tx, tx90, core and ctrl are the upper PLL outputs CLKOP to CLKOS3, link0 and link1 the CLKDIVF outputs), and the count is the number of paths. The rows marked UNSANCTIONED are open faults in the RTL and are listed in the sign-off run record.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cell
     - Instance
     - Path
     - Count
     - Bound (ns)
     - Result
   * - <async>
     - core
     - reset_sync
     - ``resets.core_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <async>
     - ctrl
     - reset_sync
     - ``clock_generation.egress[*].start_sync``
     - reset
     - 16
     -
     - sanctioned
   * - <async>
     - ctrl
     - sync_bit
     - ``control.registers.status_synchronizer[*].synchronizer``
     - bit
     - 1
     -
     - sanctioned
   * - <async>
     - ctrl
     - reset_sync
     - ``resets.ctrl_config_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <async>
     - ctrl
     - reset_sync
     - ``resets.ctrl_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <async>
     - tx
     - reset_sync
     - ``resets.tx_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <pin>
     - core
     - reset_sync
     - ``resets.core_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <pin>
     - ctrl
     - reset_sync
     - ``clock_generation.egress[*].start_sync``
     - reset
     - 8
     -
     - sanctioned
   * - <pin>
     - ctrl
     - sync_bit
     - ``control.mdio[*].master.synchronizer``
     - bit
     - 2
     -
     - sanctioned
   * - <pin>
     - ctrl
     - sync_bit
     - ``control.registers.status_synchronizer[*].synchronizer``
     - bit
     - 5
     -
     - sanctioned
   * - <pin>
     - ctrl
     - reset_sync
     - ``resets.ctrl_config_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <pin>
     - ctrl
     - reset_sync
     - ``resets.ctrl_sync``
     - reset
     - 2
     -
     - sanctioned
   * - <pin>
     - link0, link1
     - reset_sync
     - ``resets.egress[*].link_sync``
     - reset
     - 4
     -
     - sanctioned
   * - <pin>
     - rx0, rx1, rx2, rx3, rx4
     - reset_sync
     - ``resets.receive[*].divider_sync``
     - reset
     - 10
     -
     - sanctioned
   * - <pin>
     - rx0, rx1, rx2, rx3, rx4
     - reset_sync
     - ``resets.receive[*].domain_sync``
     - reset
     - 320
     -
     - sanctioned
   * - <pin>
     - tx
     - reset_sync
     - ``resets.tx_sync``
     - reset
     - 2
     -
     - sanctioned
   * - core
     - ctrl
     - config_crossing
     - ``channels[*].arbiter.registers.configuration``
     - reset
     - 4
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - config_crossing
     - ``channels[*].arbiter.registers.configuration``
     - toggle
     - 2
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - counter_bank
     - ``channels[*].arbiter.registers.counters.counter[*]``
     - gray
     - 132
     - 13.33
     - sanctioned
   * - core
     - ctrl
     - sync_bit
     - ``channels[*].decoder.ack_sync``
     - bit
     - 2
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - sync_bit
     - ``channels[*].decoder.active_sync``
     - bit
     - 2
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - reset_sync
     - ``channels[*].decoder.core_reset_seen``
     - reset
     - 4
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - counter_bank
     - ``channels[*].decoder.flattener_counters.counter[*]``
     - gray
     - 84
     - 13.33
     - sanctioned
   * - core
     - ctrl
     - sync_bit
     - ``channels[*].link.registers.done_sync``
     - bit
     - 2
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - count_crossing
     - ``channels[*].link.registers.overflow_counter``
     - gray
     - 12
     - 13.33
     - sanctioned
   * - core
     - ctrl
     - sync_bit
     - ``control.registers.status_synchronizer[*].synchronizer``
     - bit
     - 5
     - 20.00
     - sanctioned
   * - core
     - link0, link1
     - reset_sync
     - ``channels[*].link.datapath.buffer.core_reset_in_link``
     - reset
     - 4
     - 8.33
     - sanctioned
   * - core
     - link0, link1
     - async_fifo
     - ``channels[*].link.datapath.buffer.fifo``
     - gray
     - 24
     - 8.33
     - sanctioned
   * - core
     - link0, link1
     - async_fifo
     - ``channels[*].link.datapath.buffer.fifo``
     - memory
     - 16
     - 16.67
     - inside RAM
   * - core
     - link0, link1
     - async_fifo
     - ``channels[*].link.datapath.buffer.fifo``
     - reset
     - 4
     - 8.33
     - sanctioned
   * - core
     - rx0, rx1, rx2, rx3
     - async_fifo
     - ``feed[*].receive.feed_fifo``
     - gray
     - 40
     - 8.00
     - sanctioned
   * - core
     - rx0, rx1, rx2, rx3
     - async_fifo
     - ``feed[*].receive.feed_fifo``
     - reset
     - 8
     - 8.00
     - sanctioned
   * - core
     - rx0, rx1, rx2, rx3, rx4
     - reset_sync
     - ``resets.receive[*].domain_sync``
     - reset
     - 320
     - 8.00
     - sanctioned
   * - ctrl
     - core
     - config_crossing
     - ``channels[*].arbiter.registers.configuration``
     - held data
     - 50
     - 26.67
     - sanctioned
   * - ctrl
     - core
     - config_crossing
     - ``channels[*].arbiter.registers.configuration``
     - reset
     - 4
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - config_crossing
     - ``channels[*].arbiter.registers.configuration``
     - toggle
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - sync_bit
     - ``channels[*].decoder.access_sync``
     - bit
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - sync_bit
     - ``channels[*].decoder.request_sync``
     - bit
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - sync_bit
     - ``channels[*].link.registers.clear_sync``
     - bit
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - sync_bit
     - ``channels[*].link.registers.request_sync``
     - bit
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - core
     - reset_sync
     - ``resets.core_sync``
     - reset
     - 2
     - 13.33
     - sanctioned
   * - ctrl
     - link0, link1
     - pulse_crossing
     - ``channels[*].link.registers.train_crossing``
     - reset
     - 4
     - 8.33
     - sanctioned
   * - ctrl
     - link0, link1
     - pulse_crossing
     - ``channels[*].link.registers.train_crossing``
     - toggle
     - 2
     - 8.33
     - sanctioned
   * - ctrl
     - link0, link1
     - edge start-up
     - ``clock_generation.egress[*]``
     - start-up
     - 18
     - 320.00
     - sanctioned
   * - ctrl
     - link0, link1
     - reset_sync
     - ``resets.egress[*].link_sync``
     - reset
     - 8
     - 8.33
     - sanctioned
   * - ctrl
     - rx0, rx1, rx2, rx3
     - config_crossing
     - ``feed[*].receive.entries``
     - held data
     - 784
     - 16.00
     - sanctioned
   * - ctrl
     - rx0, rx1, rx2, rx3
     - config_crossing
     - ``feed[*].receive.entries``
     - reset
     - 8
     - 8.00
     - sanctioned
   * - ctrl
     - rx0, rx1, rx2, rx3
     - config_crossing
     - ``feed[*].receive.entries``
     - toggle
     - 4
     - 8.00
     - sanctioned
   * - ctrl
     - rx0, rx1, rx2, rx3, rx4
     - reset_sync
     - ``resets.receive[*].domain_sync``
     - reset
     - 320
     - 8.00
     - sanctioned
   * - ctrl
     - rx4
     - async_frame_fifo
     - ``management.receive_fifo``
     - gray
     - 10
     - 8.00
     - sanctioned
   * - ctrl
     - rx4
     - async_frame_fifo
     - ``management.receive_fifo``
     - reset
     - 2
     - 8.00
     - sanctioned
   * - ctrl
     - tx
     - async_frame_fifo
     - ``management.transmit_fifo``
     - gray
     - 10
     - 8.00
     - sanctioned
   * - ctrl
     - tx
     - async_frame_fifo
     - ``management.transmit_fifo``
     - memory
     - 1
     - 16.00
     - inside RAM
   * - ctrl
     - tx
     - async_frame_fifo
     - ``management.transmit_fifo``
     - reset
     - 2
     - 8.00
     - sanctioned
   * - ctrl
     - tx
     - reset_sync
     - ``resets.tx_sync``
     - reset
     - 2
     - 8.00
     - sanctioned
   * - link0, link1
     - core
     - async_fifo
     - ``channels[*].link.datapath.buffer.fifo``
     - gray
     - 24
     - 8.33
     - sanctioned
   * - link0, link1
     - core
     - async_fifo
     - ``channels[*].link.datapath.buffer.fifo``
     - reset
     - 4
     - 13.33
     - sanctioned
   * - link0, link1
     - core
     - reset_sync
     - ``channels[*].link.datapath.buffer.link_reset_in_core``
     - reset
     - 4
     - 13.33
     - sanctioned
   * - link0, link1
     - ctrl
     - count_crossing
     - ``channels[*].link.registers.events_counter``
     - gray
     - 12
     - 8.33
     - sanctioned
   * - link0, link1
     - ctrl
     - sync_bit
     - ``channels[*].link.registers.link_state_sync``
     - bit
     - 2
     - 20.00
     - sanctioned
   * - link0, link1
     - ctrl
     - pulse_crossing
     - ``channels[*].link.registers.train_crossing``
     - reset
     - 4
     - 20.00
     - sanctioned
   * - link0, link1
     - ctrl
     - count_crossing
     - ``channels[*].link.registers.training_counter``
     - gray
     - 12
     - 8.33
     - sanctioned
   * - link0, link1
     - ctrl
     - sync_bit
     - ``channels[*].link.registers.training_sync``
     - bit
     - 2
     - 20.00
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - core
     - async_fifo
     - ``feed[*].receive.feed_fifo``
     - gray
     - 40
     - 8.00
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - core
     - async_fifo
     - ``feed[*].receive.feed_fifo``
     - memory
     - 4
     - 26.67
     - inside RAM
   * - rx0, rx1, rx2, rx3
     - core
     - async_fifo
     - ``feed[*].receive.feed_fifo``
     - reset
     - 8
     - 13.33
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - ctrl
     - counter_bank
     - ``feed[*].receive.counters.counter[*]``
     - gray
     - 216
     - 8.00
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - ctrl
     - config_crossing
     - ``feed[*].receive.entries``
     - reset
     - 8
     - 20.00
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - ctrl
     - config_crossing
     - ``feed[*].receive.entries``
     - toggle
     - 4
     - 20.00
     - sanctioned
   * - rx0, rx1, rx2, rx3
     - ctrl
     - sync_bit
     - ``feed[*].receive.loaded_sync``
     - bit
     - 4
     - 20.00
     - sanctioned
   * - rx0, rx1, rx2, rx3, rx4
     - core
     - sync_bit
     - ``resets.receive[*].monitor.reset_state_sync``
     - bit
     - 5
     - 13.33
     - sanctioned
   * - rx0, rx1, rx2, rx3, rx4
     - core
     - sync_bit
     - ``resets.receive[*].monitor.toggle_sync``
     - bit
     - 5
     - 13.33
     - sanctioned
   * - rx4
     - ctrl
     - counter_bank
     - ``management.counters.counter[*]``
     - gray
     - 36
     - 8.00
     - sanctioned
   * - rx4
     - ctrl
     - async_frame_fifo
     - ``management.receive_fifo``
     - gray
     - 10
     - 8.00
     - sanctioned
   * - rx4
     - ctrl
     - async_frame_fifo
     - ``management.receive_fifo``
     - memory
     - 1
     - 40.00
     - inside RAM
   * - rx4
     - ctrl
     - async_frame_fifo
     - ``management.receive_fifo``
     - reset
     - 2
     - 20.00
     - sanctioned
   * - tx
     - ctrl
     - counter_bank
     - ``management.counters.counter[*]``
     - gray
     - 6
     - 8.00
     - sanctioned
   * - tx
     - ctrl
     - async_frame_fifo
     - ``management.transmit_fifo``
     - gray
     - 10
     - 8.00
     - sanctioned
   * - tx
     - ctrl
     - async_frame_fifo
     - ``management.transmit_fifo``
     - reset
     - 2
     - 20.00
     - sanctioned
   * - core
     - ctrl
     - none
     - ``channels[*].decoder``
     - bit
     - 64
     - 20.00
     - UNSANCTIONED
   * - core
     - ctrl
     - none
     - ``channels[*].decoder``
     - data
     - 64
     -
     - UNSANCTIONED
   * - core
     - ctrl
     - none
     - ``channels[*].link.registers``
     - data
     - 42
     -
     - UNSANCTIONED
   * - ctrl
     - core
     - none
     - ``channels[*].decoder``
     - data
     - 576
     -
     - UNSANCTIONED
   * - tx
     - tx90
     - none
     - ``feed[*]``
     - data
     - 4
     -
     - UNSANCTIONED
   * - tx
     - tx90
     - none
     - ``management``
     - data
     - 1
     -
     - UNSANCTIONED

What is not covered
~~~~~~~~~~~~~~~~~~~

- The tools check structure and routed delays. They do not check that a source register is a gray code, that a held value stays still while its request is pending, or that a FIFO is used within its rules. The crossing cells' own testbenches cover those.
- Two bits synchronized apart and combined afterwards (reconvergence) are not found.
- The delays are nextpnr's single set of speed grade 7 figures. No corner or derate is applied beyond the min and max of each triple.
- The skew of the global clock network is assumed, as described above.
- The DDR gearing inside an IOLOGIC (ECLK to SCLK) and the pad timing of the RGMII and LVDS interfaces are outside both tools.

Tests
~~~~~

``tests/unit/signoff/test_signoff.py`` synthesizes a small three-clock design (``tests/cases/signoff/crossing_case.sv``, two 100 MHz clock pins and a 50 MHz PLL output, with one instance of every crossing cell, a LUT RAM FIFO, a block RAM FIFO, input DDR registers and an output DDR register), routes it with its own LPF and runs both tools on it. The suite takes about a minute.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - clean structure
     - the clean design, flattened and hierarchical netlists
     - pass, every cell found with its kind, path and direction, the same result from both netlists
   * - planted crossing
     - a domain-a counter bit sampled straight into a domain-b register (``PLANT_UNSANCTIONED``)
     - fail, the one unsanctioned path named
   * - routed bounds
     - the clean design's SDF
     - pass, every fabric path has a delay within its bound
   * - slow synchronizer, slow pointer bit
     - the route into the first stage of ``bit_sync`` made 11 ns, or that of one pointer bit 10.5 ns, in a copy of the SDF
     - fail, over the 10 ns bound
   * - lost route
     - the route into ``bit_sync`` removed from the SDF
     - fail, no routed delay
   * - clean hold
     - the clean design
     - pass, a row for each clock and for the I/O registers of clock_a and clock_b
   * - late capture clock
     - the clock of one register made 1.5 ns late in the SDF
     - fail, negative slack at that register
   * - long hold time, I/O hold time
     - a 2 ns hold time on a register input, a 9 ns hold time on the output DDR register
     - fail, negative slack
   * - uncertainty
     - the uncertainty set 5 ps below and above the tolerated skew
     - pass, then fail
   * - missing inputs
     - a netlist or SDF that does not exist
     - error, status 2
