// Feed-handler card top level: four feed lines, two flattening channels, two LVDS links and the management port.
module vihren_fh_top
  import control_pkg::*;
(
  input  logic        osc_25m,
  input  logic        board_reset_n,
  output logic [7:0]  led,

  input  logic [3:0]  feed_rxc,
  input  logic [15:0] feed_rxd,
  input  logic [3:0]  feed_rx_ctl,
  output logic [3:0]  feed_txc,
  output logic [15:0] feed_txd,
  output logic [3:0]  feed_tx_ctl,
  output logic        feed_mdc,
  inout  wire         feed_mdio,
  output logic [3:0]  feed_phy_reset_n,
  input  logic [3:0]  feed_phy_interrupt_n,

  input  logic        mgmt_rxc,
  input  logic [3:0]  mgmt_rxd,
  input  logic        mgmt_rx_ctl,
  output logic        mgmt_txc,
  output logic [3:0]  mgmt_txd,
  output logic        mgmt_tx_ctl,
  output logic        mgmt_mdc,
  inout  wire         mgmt_mdio,
  output logic        mgmt_phy_reset_n,
  input  logic        mgmt_phy_interrupt_n,

  output logic [7:0]  link0_data,
  output logic        link0_clock,
  output logic [7:0]  link1_data,
  output logic        link1_clock
);

  // CLOCKS
  logic       board_reset;
  logic       tx_clock;
  logic       tx90_clock;
  logic       core_clock;
  logic       ctrl_clock;
  logic       upper_locked;
  logic [1:0] link_edge_clock;
  logic [1:0] link_clock;
  logic [1:0] link_locked;
  logic [1:0] link_io_reset;

  assign board_reset = ~board_reset_n;

  clocks clock_generation (
    .osc_25m         (osc_25m),
    .board_reset     (board_reset),
    .tx_clock        (tx_clock),
    .tx90_clock      (tx90_clock),
    .core_clock      (core_clock),
    .ctrl_clock      (ctrl_clock),
    .upper_locked    (upper_locked),
    .link_edge_clock (link_edge_clock),
    .link_clock      (link_clock),
    .link_locked     (link_locked),
    .link_io_reset   (link_io_reset)
  );

  // RESETS
  logic [4:0]         rx_clock;
  logic [4:0]         rx_reset;
  logic               tx_reset;
  logic               core_reset;
  logic               ctrl_reset;
  logic [1:0]         link_reset;
  logic               ctrl_config_reset;
  logic               core_config_reset;
  logic [4:0]         line_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]         rx_clock_stopped;   // bit 4, the management line, is not reported
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DOMAINS-1:0] software_reset;

  assign rx_clock = {mgmt_rxc, feed_rxc};

  reset_control resets (
    .board_reset       (board_reset),
    .upper_locked      (upper_locked),
    .link_locked       (link_locked),
    .rx_clock          (rx_clock),
    .tx_clock          (tx_clock),
    .core_clock        (core_clock),
    .ctrl_clock        (ctrl_clock),
    .link_clock        (link_clock),
    .software_reset    (software_reset),
    .rx_reset          (rx_reset),
    .tx_reset          (tx_reset),
    .core_reset        (core_reset),
    .ctrl_reset        (ctrl_reset),
    .link_reset        (link_reset),
    .ctrl_config_reset (ctrl_config_reset),
    .core_config_reset (core_config_reset),
    .rx_clock_stopped  (rx_clock_stopped),
    .line_up           (line_up)
  );

  // REGISTER BUS
  logic [SLAVES-1:1]       slave_request;
  logic                    slave_write;
  logic [SLAVES-1:1][15:0] slave_address;
  logic [31:0]             slave_write_data;
  logic [SLAVES-1:1]       slave_ack;
  logic [SLAVES-1:1]       slave_error;
  logic [SLAVES-1:1][31:0] slave_read_data;

  // The flattener windows hold no registers, because the decoder counts the flattener's events.
  assign slave_ack[SLAVE_FLATTENER +: 2] = '0;
  assign slave_read_data[SLAVE_FLATTENER +: 2] = '0;

  // These slaves refuse no write, so their error flags stay low.
  assign slave_error[SLAVE_LINE +: 5]      = '0;
  assign slave_error[SLAVE_ARBITER +: 2]   = '0;
  assign slave_error[SLAVE_FLATTENER +: 2] = '0;

  // FEED LINES
  logic [3:0]        feed_valid;
  logic [3:0]        feed_ready;
  logic [3:0][35:0]  feed_data;

  for (genvar line = 0; line < 4; line++) begin : feed

    // Each unit takes the core reset through its own synchronizer stage, which keeps the reset
    // nets short and places their last flops beside the logic they reset. Every copy releases
    // in the same cycle, because each has the same number of stages.
    logic core_reset_local;

    reset_sync core_reset_copy (
      .clock     (core_clock),
      .reset_in  (core_reset),
      .reset_out (core_reset_local)
    );

    // The data pins are delayed by 43 steps of DELAYG, which centres the capture window on the eye
    // of a PHY that delays RXC itself (the RGMII receive budget in the specification). Line 3 takes
    // 56 steps, because its clock reaches its DCC through a fixed fabric route that is 0.31 to
    // 0.36 ns longer than the dedicated route of the other lines.
    feed_line #(.RX_DELAY_VALUE(line == 3 ? 56 : 43)) receive (
      .rx_clock       (feed_rxc[line]),
      .rx_reset       (rx_reset[line]),
      .rgmii_rxd      (feed_rxd[4*line +: 4]),
      .rgmii_rx_ctl   (feed_rx_ctl[line]),
      .core_clock     (core_clock),
      .core_reset     (core_reset_local),
      .feed_valid     (feed_valid[line]),
      .feed_ready     (feed_ready[line]),
      .feed_data      (feed_data[line]),
      .control_clock  (ctrl_clock),
      .control_reset  (ctrl_reset),
      .config_reset   (ctrl_config_reset),
      .reg_request    (slave_request[SLAVE_LINE + line]),
      .reg_write      (slave_write),
      .reg_address    (slave_address[SLAVE_LINE + line]),
      .reg_write_data (slave_write_data),
      .reg_ack        (slave_ack[SLAVE_LINE + line]),
      .reg_read_data  (slave_read_data[SLAVE_LINE + line])
    );

    // Feed transmit pins stay idle with a running TXC, so the PHY sees a valid interface. The
    // cells are never reset, because a reset net from the tx domain would have to reach the
    // top banks within the 2 ns between tx and tx90 edges.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : idle_data
      ODDRX1F data_cell (
        .SCLK (tx_clock),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b0),
        .Q    (feed_txd[4*line + bit_index])
      );
    end

    ODDRX1F idle_control (
      .SCLK (tx_clock),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b0),
      .Q    (feed_tx_ctl[line])
    );

    ODDRX1F forwarded_clock (
      .SCLK (tx90_clock),
      .RST  (1'b0),
      .D0   (1'b1),
      .D1   (1'b0),
      .Q    (feed_txc[line])
    );
  end

  // CHANNELS
  logic [1:0]         link_sending;
  logic [1:0][7:0]    link_data;
  logic [1:0]         link_forwarded_clock;

  for (genvar channel = 0; channel < 2; channel++) begin : channels

    // CORE RESET COPIES
    // arbiter, decoder, flattener, packer and burst buffer
    logic [4:0] unit_reset;

    for (genvar unit = 0; unit < 5; unit++) begin : core_reset_copy
      reset_sync copy (
        .clock     (core_clock),
        .reset_in  (core_reset),
        .reset_out (unit_reset[unit])
      );
    end

    // ARBITER
    logic        stream_valid;
    logic        stream_ready;
    logic [71:0] stream_beat;

    line_arbiter arbiter (
      .core_clock     (core_clock),
      .core_reset     (unit_reset[0]),
      .feed_valid     (feed_valid[2*channel +: 2]),
      .feed_ready     (feed_ready[2*channel +: 2]),
      .feed_word_a    (feed_data[2*channel]),
      .feed_word_b    (feed_data[2*channel + 1]),
      .line_up        (line_up[2*channel +: 2]),
      .line_stopped   (rx_clock_stopped[2*channel +: 2]),
      .out_valid      (stream_valid),
      .out_ready      (stream_ready),
      .out_beat       (stream_beat),
      .control_clock  (ctrl_clock),
      .control_reset  (ctrl_reset),
      .config_reset   (ctrl_config_reset),
      .reg_request    (slave_request[SLAVE_ARBITER + channel]),
      .reg_write      (slave_write),
      .reg_address    (slave_address[SLAVE_ARBITER + channel]),
      .reg_write_data (slave_write_data),
      .reg_ack        (slave_ack[SLAVE_ARBITER + channel]),
      .reg_read_data  (slave_read_data[SLAVE_ARBITER + channel])
    );

    // DECODER AND FLATTENER
    logic         lookup_request;
    logic [15:0]  lookup_template;
    logic [15:0]  lookup_schema;
    logic         lookup_done;
    logic         lookup_known;
    logic [10:0]  lookup_address;
    logic [3:0]   lookup_group_count;
    logic [15:0]  lookup_root_bound;
    logic [10:0]  lookup_root_field_address;
    logic [3:0]   lookup_root_field_count;
    logic         lookup_bank;
    logic         walker_read_enable;
    logic [9:0]   walker_read_pair;
    logic [63:0]  walker_read_data;
    logic         extractor_read_enable;
    logic [9:0]   extractor_read_pair;
    logic [63:0]  extractor_read_data;
    logic         swap_pending;
    logic         swap_grant;
    logic         swap_done;
    logic         swap_bank;
    logic [31:0]  swap_count;
    logic         count_message;
    logic         count_unknown_template;
    logic         count_message_error;
    logic         count_data_event;
    logic         count_control_event;
    logic         count_void;
    logic         count_replacement;

    template_decoder decoder (
      .clock                     (core_clock),
      .reset                     (unit_reset[1]),
      .control_clock             (ctrl_clock),
      .control_reset             (ctrl_config_reset),
      .reg_request               (slave_request[SLAVE_DECODER + channel]),
      .reg_write                 (slave_write),
      .reg_address               (slave_address[SLAVE_DECODER + channel]),
      .reg_write_data            (slave_write_data),
      .reg_ack                   (slave_ack[SLAVE_DECODER + channel]),
      .reg_error                 (slave_error[SLAVE_DECODER + channel]),
      .reg_read_data             (slave_read_data[SLAVE_DECODER + channel]),
      .bank_reg_request          (slave_request[SLAVE_BANK + channel]),
      .bank_reg_write            (slave_write),
      .bank_reg_address          (slave_address[SLAVE_BANK + channel]),
      .bank_reg_write_data       (slave_write_data),
      .bank_reg_ack              (slave_ack[SLAVE_BANK + channel]),
      .bank_reg_error            (slave_error[SLAVE_BANK + channel]),
      .bank_reg_read_data        (slave_read_data[SLAVE_BANK + channel]),
      .lookup_request            (lookup_request),
      .lookup_template           (lookup_template),
      .lookup_schema             (lookup_schema),
      .lookup_done               (lookup_done),
      .lookup_known              (lookup_known),
      .lookup_address            (lookup_address),
      .lookup_group_count        (lookup_group_count),
      .lookup_root_bound         (lookup_root_bound),
      .lookup_root_field_address (lookup_root_field_address),
      .lookup_root_field_count   (lookup_root_field_count),
      .lookup_bank               (lookup_bank),
      .walker_read_enable        (walker_read_enable),
      .walker_read_pair          (walker_read_pair),
      .walker_read_data          (walker_read_data),
      .extractor_read_enable     (extractor_read_enable),
      .extractor_read_pair       (extractor_read_pair),
      .extractor_read_data       (extractor_read_data),
      .swap_pending              (swap_pending),
      .swap_grant                (swap_grant),
      .swap_done                 (swap_done),
      .swap_bank                 (swap_bank),
      .swap_count                (swap_count),
      .count_message             (count_message),
      .count_unknown_template    (count_unknown_template),
      .count_message_error       (count_message_error),
      .count_data_event          (count_data_event),
      .count_control_event       (count_control_event),
      .count_void                (count_void),
      .count_replacement         (count_replacement)
    );

    logic         raw_valid;
    logic         raw_ready;
    logic         raw_last;
    logic [127:0] raw_header;
    logic [1:0]   raw_field_valid;
    logic [7:0]   raw_field_index;
    logic [127:0] raw_field_raw;
    logic [1:0]   raw_field_absent;
    logic [63:0]  raw_field_spec;
    logic [63:0]  raw_control;

    flattener #(.CHANNEL(channel[0])) flattening (
      .clock                     (core_clock),
      .reset                     (unit_reset[2]),
      .in_valid                  (stream_valid),
      .in_ready                  (stream_ready),
      .in_beat                   (stream_beat),
      .lookup_request            (lookup_request),
      .lookup_template           (lookup_template),
      .lookup_schema             (lookup_schema),
      .lookup_done               (lookup_done),
      .lookup_known              (lookup_known),
      .lookup_address            (lookup_address),
      .lookup_group_count        (lookup_group_count),
      .lookup_root_bound         (lookup_root_bound),
      .lookup_root_field_address (lookup_root_field_address),
      .lookup_root_field_count   (lookup_root_field_count),
      .lookup_bank               (lookup_bank),
      .walker_read_enable        (walker_read_enable),
      .walker_read_pair          (walker_read_pair),
      .walker_read_data          (walker_read_data),
      .extractor_read_enable     (extractor_read_enable),
      .extractor_read_pair       (extractor_read_pair),
      .extractor_read_data       (extractor_read_data),
      .swap_pending              (swap_pending),
      .swap_grant                (swap_grant),
      .swap_done                 (swap_done),
      .swap_bank                 (swap_bank),
      .swap_count                (swap_count),
      .out_valid                 (raw_valid),
      .out_ready                 (raw_ready),
      .out_last                  (raw_last),
      .out_header                (raw_header),
      .out_field_valid           (raw_field_valid),
      .out_field_index           (raw_field_index),
      .out_field_raw             (raw_field_raw),
      .out_field_absent          (raw_field_absent),
      .out_field_spec            (raw_field_spec),
      .out_control               (raw_control),
      .count_message             (count_message),
      .count_unknown_template    (count_unknown_template),
      .count_message_error       (count_message_error),
      .count_data_event          (count_data_event),
      .count_control_event       (count_control_event),
      .count_void                (count_void),
      .count_replacement         (count_replacement),
      .busy                      ()
    );

    // PACKER
    logic        event_valid;
    logic        event_ready;
    logic [71:0] event_word;

    event_packer #(.CHANNEL(channel[0])) packer (
      .clock            (core_clock),
      .reset            (unit_reset[3]),
      .config_reset     (core_config_reset),
      .in_valid         (raw_valid),
      .in_ready         (raw_ready),
      .in_last          (raw_last),
      .in_header        (raw_header),
      .in_field_valid   (raw_field_valid),
      .in_field_index   (raw_field_index),
      .in_field_raw     (raw_field_raw),
      .in_field_absent  (raw_field_absent),
      .in_field_spec    (raw_field_spec),
      .in_control       (raw_control),
      .out_valid        (event_valid),
      .out_ready        (event_ready),
      .out_word         (event_word),
      .control_clock    (ctrl_clock),
      .control_reset    (ctrl_config_reset),
      .reg_request      (slave_request[SLAVE_PACKER + channel]),
      .reg_write        (slave_write),
      .reg_address      (slave_address[SLAVE_PACKER + channel]),
      .reg_write_data   (slave_write_data),
      .reg_ack          (slave_ack[SLAVE_PACKER + channel]),
      .reg_error        (slave_error[SLAVE_PACKER + channel]),
      .reg_read_data    (slave_read_data[SLAVE_PACKER + channel])
    );

    // EGRESS LINK
    egress_link link (
      .core_clock           (core_clock),
      .core_reset           (unit_reset[4]),
      .event_valid          (event_valid),
      .event_ready          (event_ready),
      .event_word           (event_word),
      .link_clock           (link_clock[channel]),
      .link_edge_clock      (link_edge_clock[channel]),
      .link_reset           (link_reset[channel]),
      .link_io_reset        (link_io_reset[channel]),
      .link_data            (link_data[channel]),
      .link_forwarded_clock (link_forwarded_clock[channel]),
      .sending              (link_sending[channel]),
      .ctrl_clock           (ctrl_clock),
      .ctrl_reset           (ctrl_reset),
      .ctrl_config_reset    (ctrl_config_reset),
      .reg_request          (slave_request[SLAVE_EGRESS + channel]),
      .reg_write            (slave_write),
      .reg_address          (slave_address[SLAVE_EGRESS + channel]),
      .reg_write_data       (slave_write_data),
      .reg_ack              (slave_ack[SLAVE_EGRESS + channel]),
      .reg_error            (slave_error[SLAVE_EGRESS + channel]),
      .reg_read_data        (slave_read_data[SLAVE_EGRESS + channel])
    );
  end

  assign link0_data = link_data[0];
  assign link0_clock = link_forwarded_clock[0];
  assign link1_data = link_data[1];
  assign link1_clock = link_forwarded_clock[1];

  // MANAGEMENT PORT
  logic        receive_valid;
  logic        receive_ready;
  logic [31:0] receive_data;
  logic        receive_last;
  logic [1:0]  receive_bytes;
  logic        receive_error;
  logic        transmit_valid;
  logic        transmit_ready;
  logic [31:0] transmit_data;
  logic        transmit_last;
  logic [1:0]  transmit_bytes;

  // The management receiver takes the rx4 reset through a copy of its own, as the core units take
  // theirs, so that the reset net from the synchronizer in the reset controller does not have to
  // reach the port's counter tallies and frame FIFO within one receive clock period.
  logic management_rx_reset;

  reset_sync management_rx_reset_copy (
    .clock     (mgmt_rxc),
    .reset_in  (rx_reset[4]),
    .reset_out (management_rx_reset)
  );

  mgmt_port #(.RX_DELAY_VALUE(43)) management (
    .rx_clock       (mgmt_rxc),
    .rx_reset       (management_rx_reset),
    .rgmii_rxd      (mgmt_rxd),
    .rgmii_rx_ctl   (mgmt_rx_ctl),
    .tx_clock       (tx_clock),
    .tx_clock_90    (tx90_clock),
    .tx_reset       (tx_reset),
    .rgmii_txd      (mgmt_txd),
    .rgmii_tx_ctl   (mgmt_tx_ctl),
    .rgmii_txc      (mgmt_txc),
    .control_clock  (ctrl_clock),
    .control_reset  (ctrl_reset),
    .config_reset   (ctrl_config_reset),
    .receive_valid  (receive_valid),
    .receive_ready  (receive_ready),
    .receive_data   (receive_data),
    .receive_last   (receive_last),
    .receive_bytes  (receive_bytes),
    .receive_error  (receive_error),
    .transmit_valid (transmit_valid),
    .transmit_ready (transmit_ready),
    .transmit_data  (transmit_data),
    .transmit_last  (transmit_last),
    .transmit_bytes (transmit_bytes),
    .reg_request    (slave_request[SLAVE_LINE + 4]),
    .reg_write      (slave_write),
    .reg_address    (slave_address[SLAVE_LINE + 4]),
    .reg_write_data (slave_write_data),
    .reg_ack        (slave_ack[SLAVE_LINE + 4]),
    .reg_read_data  (slave_read_data[SLAVE_LINE + 4])
  );

  // CONTROL
  logic [4:0] phy_reset;
  logic [7:0] led_register;
  logic [1:0] mdc;
  logic [1:0] mdio_out;
  logic [1:0] mdio_output_enable;
  logic [1:0] mdio_in;

  control_block #(
    .PRESENT(~(SLAVES'(3) << SLAVE_FLATTENER))
  ) control (
    .clock              (ctrl_clock),
    .reset              (ctrl_reset),
    .board_reset        (ctrl_config_reset),
    .receive_valid      (receive_valid),
    .receive_ready      (receive_ready),
    .receive_data       (receive_data),
    .receive_last       (receive_last),
    .receive_bytes      (receive_bytes),
    .receive_error      (receive_error),
    .transmit_valid     (transmit_valid),
    .transmit_ready     (transmit_ready),
    .transmit_data      (transmit_data),
    .transmit_last      (transmit_last),
    .transmit_bytes     (transmit_bytes),
    .slave_request      (slave_request),
    .slave_write        (slave_write),
    .slave_address      (slave_address),
    .slave_write_data   (slave_write_data),
    .slave_ack          (slave_ack),
    .slave_error        (slave_error),
    .slave_read_data    (slave_read_data),
    .reset_request      (software_reset),
    .line_up            (line_up),
    .pll_locked         ({link_locked, upper_locked}),
    .phy_interrupt      (~{mgmt_phy_interrupt_n, feed_phy_interrupt_n}),
    .phy_reset          (phy_reset),
    .led                (led_register),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_output_enable (mdio_output_enable),
    .mdio_in            (mdio_in)
  );

  assign feed_phy_reset_n = ~phy_reset[3:0];
  assign mgmt_phy_reset_n = ~phy_reset[4];

  // MDIO
  assign feed_mdc = mdc[0];
  assign mgmt_mdc = mdc[1];
  assign feed_mdio = mdio_output_enable[0] ? mdio_out[0] : 1'bz;
  assign mgmt_mdio = mdio_output_enable[1] ? mdio_out[1] : 1'bz;
  assign mdio_in = {mgmt_mdio, feed_mdio};

  // STATUS LEDS
  // The register sets a lamp on over the status, for a lamp test.
  assign led = led_register | {link_sending, &{link_locked, upper_locked}, line_up};

endmodule
