I/O timing budgets
------------------

The RGMII ports and the LVDS links are source-synchronous, MDIO is slow and sampled, and the oscillator and the board reset have no timing relation to any pin. nextpnr times only the paths between registers inside the device. For the I/O cells it writes generic figures (100 ps set-up and 0 ps hold at every IOLOGIC input, 500 ps from clock to output), 0 ps for the pad buffers and for every arc of a global clock net, and the same route for a DELAYG at every setting. The pad-side budgets are therefore worked by hand here, and the routed SDF is used only for the routes that it does model.

Each table gives the figures that a budget is made of and where each comes from. A figure marked **assumed** was not found in the documents available to us, or is a board figure that nobody has measured, and the budget holds only as far as the assumption does. The pin-referred figures of the ECP5 family data sheet (External Switching Characteristics) were not available. Where a device figure is needed, we take the vendor's cell model for speed grade 7 as carried by the Project Trellis database installed with nextpnr, and mark it as assumed because it is not a data sheet figure. Times are in ns, and a negative margin fails.

RGMII receive
~~~~~~~~~~~~~

Each of the four feed ports and the management port captures RXD[3:0] and RX_CTL in IDDRX1F cells clocked by the PHY's RXC. RXC enters on a PCLK pin and reaches the IOLOGIC of each data pin through a DCCA and a primary clock net. Every data pin passes through a DELAYG first. The top level sets DEL_MODE "USER_DEFINED" and DEL_VALUE 43 on all 25 pins, through the RX_DELAY_VALUE parameter of feed_line and mgmt_port, whose default of 0 suits only a PHY with its clock delay off.

We assume that every PHY has its internal receive clock delay on (RGMII-ID), as the top-level testbench does when it changes data a quarter period before each RXC edge. The data is then centred on both RXC edges at our pins.

At the IDDRX1F the clock lags the data by the insertion delay D, which is the delay from the RXC pad to the IOLOGIC clock less the delay from a data pad to the IDDRX1F input. A DELAYG of d delays the data. With the PHY's set-up TsetupR and hold TholdR at our pins, a board skew s, and the cell's set-up tsu and hold th:

* set-up margin = TsetupR - s - tsu + D - d
* hold margin = TholdR - s - th - D + d
* the margins are equal for d = D + (th - tsu) / 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - TsetupR and TholdR at the receiver, PHY delay on
     - 1.0 min each
     - RGMII version 2.0, Timing Specifics
   * - TskewT at the PHY pins, PHY delay off
     - -0.5 to +0.5
     - RGMII version 2.0, Timing Specifics
   * - RXC duty cycle, gigabit
     - 45 to 55 %
     - RGMII version 2.0, Timing Specifics
   * - IDDRX1F tsu and th at the cell
     - 0.353 and 0.215
     - vendor cell model, speed grade 7, **assumed**
   * - DELAYG step
     - 0.025
     - **assumed**
   * - DELAYG range
     - 0 to 127 steps, 0 to 3.2
     - 7-bit DEL_VALUE field of the Trellis bit database, step **assumed**
   * - DELAYG variation over process, voltage and temperature
     - +-15 % of d
     - **assumed**
   * - Insertion delay D
     - 1.04 to 1.26
     - derived below from the DEL_MODE presets, **assumed**
   * - Insertion delay D as nextpnr models it on a dedicated route
     - 0.10
     - routed SDF (0.25 pad to DCCA, less 0.15 pad to IDDRX1F)
   * - Board skew s, data against RXC
     - +-0.10
     - **assumed**

The data sheet's figures for this interface (GDDRX1_RX.SCLK.Centered) would give D directly. In their place we use the presets that the vendor gives DELAYG for a PCLK clock on a primary net. nextpnr's ECP5 packer turns DEL_MODE "SCLK_ZEROHOLD" into 59 steps and "SCLK_CENTERED" into 39. A zero-hold setting delays the data by D + th, which gives D = 59 x 0.025 - 0.215 = 1.26. A centred setting is the equal-margin d, which gives D = 39 x 0.025 + 0.069 = 1.04. nextpnr's own figure of 0.10 leaves out the primary clock tree and the DCCA, so we do not use it for the budget.

.. list-table:: Receive margins, lines 0 to 2 and management, PHY delay on
   :header-rows: 1

   * - DELAYG setting
     - Set-up margin
     - Hold margin
   * - 0 steps (the modules' default)
     - 1.59
     - **-0.58**
   * - 39 steps (the SCLK_CENTERED preset)
     - 0.47
     - 0.25
   * - 43 steps (equal margins over the range of D, as set)
     - 0.35
     - 0.34
   * - 0 steps, with nextpnr's D of 0.10
     - 0.65
     - 0.59

The set-up margins use the smallest D and the largest d, and the hold margins the largest D and the smallest d. With D from the presets, a setting of 0 fails hold by 0.58 ns, so the top level sets DEL_VALUE 43 with DEL_MODE "USER_DEFINED" on every receive pin. Setting DEL_MODE alone has no effect in our flow. Yosys's blackbox of DELAYG carries DEL_VALUE 0 into the netlist, and nextpnr lets an explicit DEL_VALUE override the preset of the mode. We checked this on a one-pin design, where "SCLK_CENTERED" without DEL_VALUE packed 0 steps and "USER_DEFINED" with 39 packed 39.

The management port is at 3.3 V, so its pad buffers are slower than those of the feed ports, but clock and data pass through the same buffer type and the difference cancels. It has the budget of lines 0 to 2.

A PHY with its delay off puts the data edges within 0.5 ns of the RXC edges. The IDDRX1F then samples D - d after each edge, so d must stay at 0. This gives a set-up margin of D - 0.5 - s - tsu = 0.09 to 0.31 and a hold margin of 3.6 - 0.5 - s - th - D = 1.52 to 1.74 (a 45 % duty cycle leaves 3.6 ns to the next edge). A value of 0 is therefore the right one only for a PHY with its delay off, and then by a narrow set-up margin.

Line 3
~~~~~~

feed_rxc[3] enters on E13 (PCLKT1_1), and its clock cannot take the dedicated path in our flow. In the chip database that nextpnr uses, the JPADDI wire of the pad's clock input (X69/Y0), which feeds JINCK and the PCLK wire G_JPCLKT11, has no driver. The TMID_1 tile of the Trellis database lists no connection from the E13 pad into it, while the three other PCLK pins of banks 0 and 1 each have theirs. The only other source of that JINCK is the output of the pad's DLLDELD, and nextpnr 0.11 does not accept a DLLDELD cell. With no short route from the pad to any DCC, nextpnr places the DCC at the first free top site (TDCC0) and the router reaches it through the fabric: JDIA, JQ0 and row 1 wires into a PCLKCIB input of the clock tree. The route changed with the seed. In the release runs of commit ``dc212ad`` it was 10 wires and 0.750 to 0.855 ns on seeds 2 and 3, and 11 wires and 0.881 to 1.007 ns on seeds 1 and 4. The pad drives its DCCA and nothing else, so no clock monitor, DELAYG or IDDRX1F on the pad caused the detour. We did not check whether the silicon has the connection that the database lacks.

We therefore fix the route. The floorplan script moves line 3's DCC to TDCC8 and locks the shortest fabric route to it before placement, so every seed routes it the same way.

.. list-table:: Fixed clock route of line 3
   :header-rows: 1

   * - Wire
     - Kind
   * - X69/Y0/JPADDIA_PIO
     - pad
   * - X69/Y0/JDIA, X69/Y1/JQ0
     - pad output into the fabric
   * - X69/Y1/H01W0100, X65/Y1/H06W0303, X62/Y1/H01W0100
     - row 1 wires, westward
   * - X61/Y1/JD7
     - CIB input
   * - G_JTLQPCLKCIB0, G_TDCC8CLKI, G_CLKI_TDCC8
     - PCLKCIB input, DCC choice and DCC input

nextpnr gives this route 0.557 to 0.605 ns, against 0.25 for a dedicated one. The delay of fabric wires in the silicon is nextpnr's model and not a data sheet figure, so it is **assumed**. The extra delay moves the clock of line 3 alone. For every line, the insertion delay is D shifted by the routed clock delay (pad to DCCA, through the DCCA and the global net) less the routed data delay (pad to IDDRX1F), less the 0.10 that nextpnr gives a dedicated route. The shift uses the smallest clock and largest data delay for set-up, and the largest clock and smallest data delay for hold. For line 3 this gives D from 1.044 + 0.557 - 0.15 - 0.10 = 1.35 to 1.26 + 0.605 - 0.15 - 0.10 = 1.62. The margins are equal at 56.6 steps, so line 3 takes 56 steps, through the RX_DELAY_VALUE parameter of its feed_line.

.. list-table:: Receive margins, line 3, PHY delay on
   :header-rows: 1

   * - Clock route to the DCCA
     - DELAYG setting
     - Set-up margin
     - Hold margin
   * - fixed route, 0.557 to 0.605
     - 56 steps (as set)
     - 0.29
     - 0.26
   * - fixed route, 0.557 to 0.605
     - 43 steps
     - 0.66
     - **-0.02**
   * - router's choice in ``dc212ad``, 0.750 to 0.855
     - 43 steps
     - 0.85
     - **-0.27**
   * - router's choice in ``dc212ad``, 0.881 to 1.007
     - 43 steps
     - 0.99
     - **-0.42**
   * - router's choice in ``dc212ad``, 0.881 to 1.007
     - 56 steps
     - 0.61
     - **-0.14**

Line 3 meets its budget with 0.26 ns less hold margin than the other lines. A route left to the router would miss it at either setting, because no value fits both routes that the seeds produced. If the database and nextpnr gain the pad's connection into JPADDI, line 3 can take the dedicated path and the 43 steps of the other lines.

RGMII transmit
~~~~~~~~~~~~~~

TXD[3:0] and TX_CTL leave from ODDRX1F cells on tx_clock, and TXC from an ODDRX1F with constant data (1, 0) on tx90_clock, which the upper PLL places 2.0 ns after tx_clock. TXC therefore rises 2.0 ns after each data change and falls 2.0 ns after the next. This is the timing that RGMII version 2.0 expects from a transmitter with an integrated delay, so the PHY must have its own transmit delay off. With the PHY's delay on as well, TXC would land on the data edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - TsetupT and TholdT at the transmitter, delay in the MAC
     - 1.2 min each
     - RGMII version 2.0, Timing Specifics
   * - TsetupR and TholdR at the PHY, PHY delay off
     - 1.0 min each
     - RGMII version 2.0, Timing Specifics
   * - TXC offset from data, nominal
     - 2.0
     - PLL phase settings (Clocks and resets)
   * - Output skew between ODDRX1F pins on one bank
     - +-0.20
     - **assumed**, the data sheet figure for GDDRX1_TX.SCLK.Aligned not found
   * - Phase error between CLKOP and CLKOS
     - +-0.10
     - **assumed**
   * - Skew between the tx and tx90 primary nets at the I/O
     - +-0.10
     - **assumed**, nextpnr writes 0 for every global arc
   * - Duty-cycle distortion of the PLL output and the ODDRX1F
     - +-0.15
     - **assumed**
   * - Board skew, data against TXC
     - +-0.10
     - **assumed**

.. list-table:: Transmit margins, every port
   :header-rows: 1

   * - Check
     - Available
     - Required
     - Margin
   * - Set-up and hold at our pins
     - 2.0 - 0.20 - 0.10 - 0.10 - 0.15 = 1.45
     - 1.2
     - 0.25
   * - Set-up and hold at the PHY pins
     - 1.45 - 0.10 = 1.35
     - 1.0
     - 0.35

The path from the MAC registers to the ODDRX1F inputs is inside the tx domain and is timed by nextpnr.

LVDS egress links
~~~~~~~~~~~~~~~~~

Each link sends eight data pairs at 480 Mb/s from ODDRX2F cells on the 240 MHz edge clock of its bank, and a forwarded clock from a ninth ODDRX2F with the pattern 1010, so the clock edges are aligned with the data edges at our pins. The receiver in the strategy FPGA must move its capture clock by half a bit (1.04 ns) itself. Its type is not known, so we budget against the figures of an ECP5 receiver of the same kind.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bit time
     - 2.083
     - 480 Mb/s
   * - Data edge against clock edge at our pins (tDIA, tDIB of GDDRX2_TX.ECLK.Aligned)
     - +-0.16
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.3.2 (Transmit Aligned Interfaces), given at 400 MHz and **assumed** to hold at 240 MHz
   * - Pair-to-pair board skew
     - +-0.05
     - **assumed**
   * - Receiver set-up and hold, centred edge-clock capture
     - 0.32 each
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.2.1 (Receive Centered Interface), **assumed** for the strategy FPGA
   * - Edge clock jitter
     - not deducted
     - common to data and clock, which leave from one ECLKSYNCB

.. list-table:: Egress margins, each link
   :header-rows: 1

   * - Check
     - Value
   * - Valid window at our pins, 2.083 - 2 x 0.16
     - 1.76
   * - Valid window at the receiver pins, less 2 x 0.05
     - 1.66
   * - Receiver needs
     - 0.64
   * - Margin, each side of a centred capture
     - 0.51

The edge clock at 240 MHz is well inside the 400 MHz of the technical note's example. The gearing from link_clock into the ODDRX2F is inside the I/O cell and is not part of this budget.

MDIO and MDC
~~~~~~~~~~~~

Each master runs MDC at 2.27 MHz (22 control cycles, 220 ns high and 220 ns low), changes MDIO at the falling edge of MDC and takes read data at the rising edge from a two-flop synchronizer. The bit taken was on the pin 40 to 60 ns before that edge, which is 380 to 400 ns after the previous rising edge. The feed PHYs share one MDC and one MDIO in bank 4, and the management PHY has its own pair in bank 7.

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - Source
     - Available
     - Margin
   * - MDC period
     - 400 min
     - IEEE 802.3, 22.2.2.13
     - 440, or 439.98 with the oscillator 50 ppm fast
     - 39.98
   * - MDC high and low
     - 160 min
     - IEEE 802.3, 22.2.2.13
     - 220
     - 60
   * - MDIO set-up and hold at the PHY, master driving
     - 10 min
     - IEEE 802.3, 22.3.4
     - 220 less 5 of pad and board skew (**assumed**)
     - 205
   * - MDIO from the PHY, set-up at our sample
     - valid 300 after MDC rises
     - IEEE 802.3, 22.3.4
     - sample at 380 or later, less 5 of MDC and MDIO pad and flight delay (**assumed**)
     - 75
   * - MDIO from the PHY, hold at our sample
     - held until MDC rises again (0 min output delay)
     - IEEE 802.3, 22.3.4
     - sample at 400 or earlier, 40 before the next rise
     - 40

The divider is chosen against the minimum period of clause 22 at the fast end of the oscillator's tolerance. With the control clock 50 ppm fast a cycle lasts 19.999 ns, so a period of N cycles needs N of at least 400 / 19.999 = 20.001, and 20 cycles (399.98 ns) fall short. The master splits the period into two equal halves, so the divider is even, and 22 is the smallest that fits. Its 440 ns period keeps 40 ns of margin even at 100 ppm (439.96 ns). A transaction takes 65 bit times, 28.6 us. The idle level of MDIO and the 0xFFFF of an absent PHY rely on a pull-up. We did not find the current of the internal pull-up, so we assume the board fits an external pull-up strong enough to lift the shared line within one bit time.

Board oscillator
~~~~~~~~~~~~~~~~

The 25 MHz oscillator drives the upper-left PLL from C2 (ULC_GPLL0T_IN) and the two lower PLLs through a DCCA on a primary net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PLL input range and phase detector minimum
     - 8 to 400 MHz, 3.125 MHz (25 and 5 MHz used)
     - Clocks and resets, PLL settings
   * - Oscillator tolerance
     - +-50 ppm
     - **assumed**
   * - Transmit clock tolerance for 1000BASE-T
     - +-100 ppm
     - IEEE 802.3, clause 40
   * - Route from C2 to the DCCA of the lower PLLs
     - 2.0 to 3.1
     - routed SDF, seeds 1 and 2
   * - PLL input jitter limit
     - not found
     - **assumed** met by the oscillator

The transmit clock keeps 50 ppm of margin against the link partner. The route to the lower PLLs only shifts the phase of their reference, which does not matter because the link clocks are asynchronous to every clock of the upper PLL. The one figure that the oscillator's tolerance reaches is the MDC period above.

Board reset
~~~~~~~~~~~

board_reset_n (C23, bank 2, LVCMOS33 with the internal pull-up, active low) asserts every domain reset asynchronously through its reset_sync and restarts both edge clock sequencers. Each domain leaves reset on its own clock, 2 cycles after the release and 64 for a receive domain. No clock samples the pin, so it has no set-up or hold and no margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Timing relation to any clock
     - none, released in each domain by its reset_sync
     - Clocks and resets, Reset plan
   * - Minimum asserted width
     - 1 us from a supervisor, far above the width that an asynchronous reset needs
     - **assumed**, the data sheet's minimum pulse width not found
   * - Filtering on the card
     - none
     - RTL

Any glitch on the pin resets the whole card, so the board must drive it from a supervisor or another clean source.

What is left open
~~~~~~~~~~~~~~~~~

* Every RGMII receive figure rests on the insertion delay D, which we derived from the DELAYG presets. The data sheet's set-up and hold for GDDRX1_RX.SCLK.Centered at the pin would replace the derivation and must be checked before the DELAYG value is fixed.
* The 43 steps rest on the derived clock delay D, not on the data sheet's pin-level figures, which must replace the derivation before the board is brought up.
* Line 3's margins rest on nextpnr's delay for its fixed fabric route, which no data sheet figure confirms.
* The PHYs must be strapped or programmed with the receive delay on and the transmit delay off. Nothing in the design sets this today.
* No figure here was measured on a board, and nextpnr checks none of them.
