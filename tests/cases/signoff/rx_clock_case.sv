// Five RGMII receivers on the card's receive pins, for the receive clock check.
module rx_clock_case #(
  parameter int LINE3_DELAY_VALUE = 56
) (
  input  logic [3:0]  feed_rxc,
  input  logic [15:0] feed_rxd,
  input  logic [3:0]  feed_rx_ctl,
  input  logic        mgmt_rxc,
  input  logic [3:0]  mgmt_rxd,
  input  logic        mgmt_rx_ctl,
  output logic [4:0]  led
);

  logic [4:0]      clocks;
  logic [4:0][3:0] data;
  logic [4:0]      control;

  assign clocks = {mgmt_rxc, feed_rxc};
  assign data = {mgmt_rxd, feed_rxd};
  assign control = {mgmt_rx_ctl, feed_rx_ctl};

  for (genvar line = 0; line < 5; line++) begin : port
    logic [7:0] rx_data;
    logic       rx_valid;
    logic       rx_error;

    rgmii_rx #(
      .DELAY_VALUE (line == 3 ? LINE3_DELAY_VALUE : 43)
    ) receiver (
      .rx_clock     (clocks[line]),
      .rx_reset     (1'b0),
      .rgmii_rxd    (data[line]),
      .rgmii_rx_ctl (control[line]),
      .rx_data      (rx_data),
      .rx_valid     (rx_valid),
      .rx_error     (rx_error)
    );

    always_ff @(posedge clocks[line])
      led[line] <= ^{rx_data, rx_valid, rx_error};
  end

endmodule
