// Per-domain resets from the board pin, PLL locks, software requests and receive clock monitors.
module reset_control (
  input  logic       board_reset,        // asynchronous, active high
  input  logic       upper_locked,
  input  logic [1:0] link_locked,

  input  logic [4:0] rx_clock,
  input  logic       tx_clock,
  input  logic       core_clock,
  input  logic       ctrl_clock,
  input  logic [1:0] link_clock,

  // Control-domain request pulses, bit order rx0 to rx4, tx, core, ctrl, link0, link1
  input  logic [9:0] software_reset,

  output logic [4:0] rx_reset,
  output logic       tx_reset,
  output logic       core_reset,
  output logic       ctrl_reset,
  output logic [1:0] link_reset,
  output logic       ctrl_config_reset,  // board reset and lock loss only
  output logic       core_config_reset,  // the same in the core domain

  output logic [4:0] rx_clock_stopped,   // core domain
  output logic [4:0] line_up             // core domain
);

  localparam int TX = 5;
  localparam int CORE = 6;
  localparam int CTRL = 7;
  localparam int LINK0 = 8;

  // RECEIVE DOMAINS
  // A receive clock comes from its PHY, so no PLL lock takes part. The
  // 64-cycle release gives the monitor time to see the clock settle.
  for (genvar line = 0; line < 5; line++) begin : receive

    logic divider_reset;

    reset_sync #(.RELEASE_CYCLES(64)) domain_sync (
      .clock     (rx_clock[line]),
      .reset_in  (board_reset | software_reset[line] | rx_clock_stopped[line]),
      .reset_out (rx_reset[line])
    );

    reset_sync divider_sync (
      .clock     (rx_clock[line]),
      .reset_in  (board_reset),
      .reset_out (divider_reset)
    );

    clock_monitor monitor (
      .watched_clock    (rx_clock[line]),
      .watched_reset    (divider_reset),
      .watched_in_reset (rx_reset[line]),
      .core_clock       (core_clock),
      .core_reset       (core_reset),
      .clock_stopped    (rx_clock_stopped[line]),
      .line_up          (line_up[line])
    );
  end

  // UPPER PLL DOMAINS
  logic upper_lost;

  assign upper_lost = board_reset | ~upper_locked;

  reset_sync tx_sync (
    .clock     (tx_clock),
    .reset_in  (upper_lost | software_reset[TX]),
    .reset_out (tx_reset)
  );

  reset_sync core_sync (
    .clock     (core_clock),
    .reset_in  (upper_lost | software_reset[CORE]),
    .reset_out (core_reset)
  );

  reset_sync ctrl_config_sync (
    .clock     (ctrl_clock),
    .reset_in  (upper_lost),
    .reset_out (ctrl_config_reset)
  );

  reset_sync core_config_sync (
    .clock     (core_clock),
    .reset_in  (upper_lost),
    .reset_out (core_config_reset)
  );

  // The ctrl request comes from a register under ctrl_config_reset, so it
  // survives the reset that it starts.
  reset_sync ctrl_sync (
    .clock     (ctrl_clock),
    .reset_in  (upper_lost | software_reset[CTRL]),
    .reset_out (ctrl_reset)
  );

  // LINK DOMAINS
  // link_locked already includes the upper PLL, which runs the edge clock start-up.
  for (genvar link = 0; link < 2; link++) begin : egress
    reset_sync link_sync (
      .clock     (link_clock[link]),
      .reset_in  (board_reset | ~link_locked[link] | software_reset[LINK0 + link]),
      .reset_out (link_reset[link])
    );
  end

endmodule
