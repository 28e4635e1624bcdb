// Four-state check: after reset every output pin of the card holds 0 or 1, with idle inputs.
`timescale 1ps/1fs
module tb_four_state;

  reg         osc_25m = 1'b0;
  reg         board_reset_n = 1'b0;
  wire [7:0]  led;
  reg  [3:0]  feed_rxc = 4'h0;
  reg  [15:0] feed_rxd = 16'h0;
  reg  [3:0]  feed_rx_ctl = 4'h0;
  wire [3:0]  feed_txc;
  wire [15:0] feed_txd;
  wire [3:0]  feed_tx_ctl;
  wire        feed_mdc;
  wire        feed_mdio;
  wire [3:0]  feed_phy_reset_n;
  reg  [3:0]  feed_phy_interrupt_n = 4'hF;
  reg         mgmt_rxc = 1'b0;
  reg  [3:0]  mgmt_rxd = 4'h0;
  reg         mgmt_rx_ctl = 1'b0;
  wire        mgmt_txc;
  wire [3:0]  mgmt_txd;
  wire        mgmt_tx_ctl;
  wire        mgmt_mdc;
  wire        mgmt_mdio;
  wire        mgmt_phy_reset_n;
  reg         mgmt_phy_interrupt_n = 1'b1;
  wire [7:0]  link0_data;
  wire        link0_clock;
  wire [7:0]  link1_data;
  wire        link1_clock;

  pullup (feed_mdio);
  pullup (mgmt_mdio);

  // CLOCKS
  always #20000 osc_25m = ~osc_25m;
  always #4000 feed_rxc = ~feed_rxc;
  always #4001 mgmt_rxc = ~mgmt_rxc;

  vihren_fh_top dut (
    .osc_25m (osc_25m), .board_reset_n (board_reset_n), .led (led),
    .feed_rxc (feed_rxc), .feed_rxd (feed_rxd), .feed_rx_ctl (feed_rx_ctl),
    .feed_txc (feed_txc), .feed_txd (feed_txd), .feed_tx_ctl (feed_tx_ctl),
    .feed_mdc (feed_mdc), .feed_mdio (feed_mdio), .feed_phy_reset_n (feed_phy_reset_n),
    .feed_phy_interrupt_n (feed_phy_interrupt_n),
    .mgmt_rxc (mgmt_rxc), .mgmt_rxd (mgmt_rxd), .mgmt_rx_ctl (mgmt_rx_ctl),
    .mgmt_txc (mgmt_txc), .mgmt_txd (mgmt_txd), .mgmt_tx_ctl (mgmt_tx_ctl),
    .mgmt_mdc (mgmt_mdc), .mgmt_mdio (mgmt_mdio), .mgmt_phy_reset_n (mgmt_phy_reset_n),
    .mgmt_phy_interrupt_n (mgmt_phy_interrupt_n),
    .link0_data (link0_data), .link0_clock (link0_clock), .link1_data (link1_data), .link1_clock (link1_clock)
  );

  wire [64:0] outputs = {led, feed_txc, feed_txd, feed_tx_ctl, feed_mdc, feed_phy_reset_n, mgmt_txc, mgmt_txd,
                         mgmt_tx_ctl, mgmt_mdc, mgmt_phy_reset_n, link0_data, link0_clock, link1_data, link1_clock,
                         feed_mdio, mgmt_mdio};

  // CHECK
  integer  samples = 0;
  integer  unknown = 0;
  real     settle = 100.0e6;
  real     window = 20.0e6;
  realtime last_unknown = 0.0;

  always #1000
    if (board_reset_n && ^outputs === 1'bx)
      last_unknown = $realtime;

  initial begin
    if ($value$plusargs("settle_ps=%f", settle)) ;
    #(2.0e6);
    board_reset_n = 1'b1;
    #(settle);
    repeat (window / 1000.0) begin
      #(1000.0);
      samples = samples + 1;
      if (^outputs === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) $display("FAIL %0.3f us: unknown output bits %b", $realtime / 1.0e6, outputs);
      end
    end
    $display("KNOWN %0d output bits, last unknown at %0.3f us, board reset released at 2.000 us", $bits(outputs),
             last_unknown / 1.0e6);
    if (unknown == 0) $display("TB_RESULT PASS checks=%0d errors=0", samples);
    else $display("TB_RESULT FAIL checks=%0d errors=%0d", samples, unknown);
    $finish;
  end

endmodule
