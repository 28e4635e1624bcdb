Clocks and resets
-----------------

Every internal clock comes from the 25 MHz board oscillator on C2 (ULC_GPLL0T_IN) or from a PHY. The upper-left PLL makes the transmit, core and control clocks. The lower-left and lower-right PLLs each make a 240 MHz edge clock for one egress link, and a CLKDIVF halves it for the link's fabric clock. The five receive clocks enter on PCLK pins and go straight onto primary clock nets. The module clocks holds the PLLs, edge clock buffers and dividers, and reset_control holds the reset synchronizers and the receive clock monitors.

Clock table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - rx0 to rx3 (feed_rxc)
     - 125 MHz
     - feed PHYs, PCLK pins of banks 0 and 1
     - primary
   * - rx4 (mgmt_rxc)
     - 125 MHz
     - management PHY, PCLKT7_0
     - primary
   * - tx_clock
     - 125 MHz
     - upper PLL CLKOP
     - primary
   * - tx90_clock
     - 125 MHz, 90 degrees after tx_clock
     - upper PLL CLKOS
     - primary
   * - core_clock
     - 75 MHz
     - upper PLL CLKOS2
     - primary
   * - ctrl_clock
     - 50 MHz
     - upper PLL CLKOS3
     - primary
   * - link_edge_clock[0], [1]
     - 240 MHz
     - lower-left and lower-right PLL CLKOP through ECLKSYNCB
     - edge clock of bank 6 and bank 3
   * - link_clock[0], [1]
     - 120 MHz
     - CLKDIVF of each edge clock
     - primary

The oscillator also drives a DCCA onto a primary net, because the lower PLLs have no dedicated path from C2. Twelve primary clocks are used (oscillator, tx, tx90, core, ctrl, two link clocks and five receive clocks) of the 16 that a quadrant can reach.

PLL settings
~~~~~~~~~~~~

The upper PLL's settings are entered by hand. ecppll searches for a VCO near 600 MHz and chooses 625 MHz, from which 75 and 50 MHz cannot be divided. With feedback from CLKOP, the output frequency of CLKOP is the input divided by CLKI_DIV and multiplied by CLKFB_DIV, and the VCO runs at CLKOP_DIV times that. Each other output divides the VCO.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs
   * - upper left
     - 1
     - 5
     - 25 / 1 x 5 x 6 = 750 MHz
     - CLKOP 750 / 6 = 125, CLKOS 750 / 6 = 125, CLKOS2 750 / 10 = 75, CLKOS3 750 / 15 = 50 MHz
   * - lower left, lower right
     - 5
     - 48
     - 25 / 5 x 48 x 2 = 480 MHz
     - CLKOP 480 / 2 = 240 MHz

Every figure is within the device limits: input 8 to 400 MHz, phase detector at least 3.125 MHz (25 and 5 MHz here), VCO 400 to 800 MHz and outputs up to 400 MHz.

A CPHASE of DIV - 1 with FPHASE 0 gives zero phase. CPHASE steps by one VCO period and FPHASE by an eighth of one. The tx90 output uses CPHASE 6 and FPHASE 4, which is 1.5 VCO periods of 1.333 ns, or 2.0 ns, a quarter of the 8 ns period. This convention is the one we assume for the hardware, and only the phase between the two 125 MHz outputs depends on it. The other clocks are treated as asynchronous to each other.

The PLLs are fixed to their sites by BEL attributes (X1/Y4/EHXPLL_UL, X2/Y94/EHXPLL_LL, X124/Y94/EHXPLL_LR). Without them nextpnr put the right link's PLL in the upper-right corner.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The ODDRX2F gearing is only aligned if CLKDIVF and the ODDRX2F cells leave reset while the edge clock is stopped. A small sequencer per link on the control clock does this after its PLL and the upper PLL lock:

#. ECLKSYNCB STOP, CLKDIVF RST and ODDRX2F RST are asserted.
#. After 16 control cycles, CLKDIVF RST and ODDRX2F RST are released with the edge clock still stopped.
#. After 16 more, STOP is released.
#. After 16 more, link_locked is asserted and the link domain's reset can be released.

Loss of either lock or the board reset restarts the sequence.

Module ports
~~~~~~~~~~~~

.. list-table:: clocks
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - osc_25m
     - in
     - board oscillator pin
   * - board_reset
     - in
     - board reset, active high, asynchronous
   * - tx_clock, tx90_clock, core_clock, ctrl_clock
     - out
     - upper PLL outputs
   * - upper_locked
     - out
     - upper PLL lock
   * - link_edge_clock[1:0]
     - out
     - 240 MHz edge clocks for the ODDRX2F ECLK inputs
   * - link_clock[1:0]
     - out
     - 120 MHz link clocks for the ODDRX2F SCLK inputs and the framers
   * - link_locked[1:0]
     - out
     - link PLL locked and its edge clock started (asynchronous)
   * - link_io_reset[1:0]
     - out
     - ODDRX2F RST of each link

.. list-table:: reset_control
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - board_reset, upper_locked, link_locked[1:0]
     - in
     - reset sources, asynchronous
   * - rx_clock[4:0], tx_clock, core_clock, ctrl_clock, link_clock[1:0]
     - in
     - domain clocks
   * - software_reset[9:0]
     - in
     - request pulses from the global registers, control domain, bit order rx0 to rx4, tx, core, ctrl, link0, link1
   * - rx_reset[4:0], tx_reset, core_reset, ctrl_reset, link_reset[1:0]
     - out
     - domain resets, asserted asynchronously and released on the domain's clock
   * - ctrl_config_reset
     - out
     - control domain reset from the board reset and lock loss only
   * - rx_clock_stopped[4:0]
     - out
     - core domain, the receive clock has been declared stopped
   * - line_up[4:0]
     - out
     - core domain, the receive clock runs and its domain is out of reset

Reset plan
~~~~~~~~~~

Every domain reset goes through its own reset_sync, so it is asserted at once and released on a clock edge of its own domain. The table gives the sources that assert each reset. What a reset of each domain does is given in the Resets section.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released after
   * - rx_reset[l]
     - board reset, software request l, rx_clock_stopped[l]
     - 64 cycles of rx l
   * - tx_reset
     - board reset, upper PLL unlocked, software request 5
     - 2 cycles of tx
   * - core_reset
     - board reset, upper PLL unlocked, software request 6
     - 2 cycles of core
   * - ctrl_reset
     - board reset, upper PLL unlocked, software request 7
     - 2 cycles of ctrl
   * - ctrl_config_reset
     - board reset, upper PLL unlocked
     - 2 cycles of ctrl
   * - link_reset[k]
     - board reset, link k not locked or not started, software request 8 + k
     - 2 cycles of link k

A receive clock comes from its PHY, so no PLL lock resets a receive domain. The software requests are pulses from the global registers, which keep their own register under ctrl_config_reset. A request for the control domain therefore resets the control logic without clearing the register that made the request, and configuration, counters and the shadow banks in the control domain use ctrl_config_reset.

A PLL's outputs may toggle before LOCK rises, and the simulation model runs them for the second half of its lock time. Each domain's synchronizer therefore clocks in its reset while the PLL is still unlocked, and in a four-state simulation every domain leaves reset from a known state.

Receive clock monitors
~~~~~~~~~~~~~~~~~~~~~~

Each receive clock drives a three-bit counter that only the board reset clears, so it keeps running while its domain is held in reset. Its top bit toggles every 4 receive cycles (32 ns) and is brought into the core domain by a two-flop synchronizer. The core side counts core cycles since the last toggle.

* After 75 core cycles (1.0 us) with no toggle the clock is declared stopped. Because of the toggle period and the synchronizer, the stop is declared between 1.0 and 1.06 us after the last receive clock edge.
* While rx_clock_stopped[l] is set, rx_reset[l] is held, and it was asserted without waiting for any clock.
* When the clock returns, the monitor clears rx_clock_stopped[l] after nine toggles without a timeout (about 0.3 us). The domain then leaves reset after 64 of its own cycles (0.5 us).
* line_up[l] is set when the clock is running, eight toggles have been seen, and the domain's reset, synchronized into the core domain, is released. A line therefore comes back about 0.85 us after its clock returns, with no register access.
* A software reset of a receive domain clears line_up[l] for the length of the reset, as a stopped clock does, but leaves rx_clock_stopped[l] clear, so the arbiter can tell the two apart.
* A core reset clears the monitors. Each line is reported up again once eight toggles have been seen, within 0.5 us, and the receive domains keep running.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each unit adds its own crossings to this list.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
   * - rx0 to rx4
     - core
     - monitor toggle
     - sync_bit, a toggle held for 4 receive cycles
   * - rx0 to rx4
     - core
     - receive domain reset state
     - sync_bit, a level held for the length of the reset
   * - core
     - rx0 to rx4
     - rx_clock_stopped
     - asynchronous assertion into reset_sync, released on the receive clock
   * - ctrl
     - every domain
     - software reset requests
     - asynchronous assertion into reset_sync, released on the domain's clock
   * - ctrl
     - link0, link1
     - ECLKSYNCB STOP, CLKDIVF RST, ODDRX2F RST
     - static after start-up, changed only while the edge clock is stopped
   * - tx
     - tx90
     - none, TXC is an ODDRX1F with constant data
     - related clocks of one PLL
   * - link_clock
     - link_edge_clock
     - ODDRX2F data
     - related clocks, gearing inside the I/O cell
   * - core
     - link0, link1
     - burst buffer
     - async_fifo of 16 words behind a core-side store, gray pointers, reset handshake

Verification
~~~~~~~~~~~~

tests/unit/ecp5/tb_clocks.sv runs clocks and reset_control with the primitive models on Verilator and Icarus. It checks the locks and edge clock start-up, the 120 MHz link clock rising with its edge clock, a stop declared between 1.0 and 1.1 us, the receive domain held in reset and released at least 64 of its cycles after its clock returns, the line reported up again, core and ctrl software resets that touch no other domain, the configuration reset left alone by a ctrl request, oscillator loss resetting every PLL domain but no receive domain, and the board reset asserting every reset at once. Planted faults in copies of the RTL (monitor timeout doubled, 16-cycle receive release, ctrl request reaching the configuration reset, receive domains following the core reset) each make it fail.
