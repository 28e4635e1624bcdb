// One feed line: RGMII receive, MAC, multicast UDP filter and the feed FIFO, with its registers.
module feed_line #(
  parameter        RX_DELAY_MODE   = "USER_DEFINED",
  parameter int    RX_DELAY_VALUE  = 0,
  parameter int    FIFO_DEPTH_LOG2 = 9
) (
  input  logic        rx_clock,
  input  logic        rx_reset,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        core_clock,
  input  logic        core_reset,
  output logic        feed_valid,
  input  logic        feed_ready,
  output logic [35:0] feed_data,

  input  logic        control_clock,
  input  logic        control_reset,
  input  logic        config_reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data
);

  localparam int COUNTERS = 9;

  // RECEIVE PATH
  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_error;

  rgmii_rx #(
    .DELAY_MODE  (RX_DELAY_MODE),
    .DELAY_VALUE (RX_DELAY_VALUE)
  ) receiver (
    .rx_clock,
    .rx_reset,
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .rx_data,
    .rx_valid,
    .rx_error
  );

  logic       frame_valid;
  logic [7:0] frame_data;
  logic       frame_start;
  logic       frame_end;
  logic       frame_good;
  logic       frame_receive_error;
  logic [COUNTERS-1:0] count_event;

  mac_rx mac (
    .clock               (rx_clock),
    .reset               (rx_reset),
    .rx_data,
    .rx_valid,
    .rx_error,
    .out_valid           (frame_valid),
    .out_data            (frame_data),
    .out_start           (frame_start),
    .out_end             (frame_end),
    .out_good            (frame_good),
    .out_receive_error   (frame_receive_error),
    .count_good          (count_event[0]),
    .count_fcs_error     (count_event[1]),
    .count_receive_error (count_event[2]),
    .count_runt          (count_event[3]),
    .count_oversize      (count_event[4])
  );

  // FILTER ENTRIES
  logic [3:0][31:0] entry_address;
  logic [3:0][15:0] entry_port;
  logic [3:0]       entry_enable;
  logic [3:0][31:0] active_address;
  logic [3:0][15:0] active_port;
  logic [3:0]       active_enable;
  logic             entries_loaded;
  logic             frame_idle;

  // The copy may be made a cycle after the filter's idle flag, because the
  // entries are first used at byte 38 of a frame.
  config_crossing #(
    .WIDTH      (4 * 32 + 4 * 16 + 4),
    .LOAD_STAGE (1'b1)
  ) entries (
    .control_clock (control_clock),
    .control_reset (control_reset),
    .control_value ({entry_address, entry_port, entry_enable}),
    .reader_clock  (rx_clock),
    .reader_reset  (rx_reset),
    .reader_idle   (frame_idle),
    .reader_value  ({active_address, active_port, active_enable}),
    .reader_valid  (entries_loaded)
  );

  // FILTER AND FEED FIFO
  logic                     write_valid;
  logic                     write_ready;
  logic [35:0]              write_data;
  logic [FIFO_DEPTH_LOG2:0] write_level;

  udp_filter #(
    .FIFO_DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) filter (
    .clock                  (rx_clock),
    .reset                  (rx_reset),
    .in_valid               (frame_valid),
    .in_data                (frame_data),
    .in_start               (frame_start),
    .in_end                 (frame_end),
    .in_good                (frame_good),
    .in_receive_error       (frame_receive_error),
    .entry_address          (active_address),
    .entry_port             (active_port),
    .entry_enable           (active_enable),
    .entries_loaded,
    .frame_idle,
    .write_valid,
    .write_ready,
    .write_data,
    .write_level,
    .count_accepted         (count_event[5]),
    .count_rejected_address (count_event[6]),
    .count_rejected_header  (count_event[7]),
    .count_fifo_overflow    (count_event[8])
  );

  async_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) feed_fifo (
    .write_clock (rx_clock),
    .write_reset (rx_reset),
    .write_valid,
    .write_ready,
    .write_data,
    .write_level,
    .read_clock  (core_clock),
    .read_reset  (core_reset),
    .read_valid  (feed_valid),
    .read_ready  (feed_ready),
    .read_data   (feed_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_level  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // COUNTERS
  // Counters sit at 0x40 to 0x60 of the window.
  logic [5:0]  counter_index;
  logic        counter_read;
  logic [31:0] counter_value;

  assign counter_index = reg_address[7:2] - 6'h10;
  assign counter_read  = reg_request && !reg_write && reg_address[15:8] == 8'd0
                         && counter_index < 6'(COUNTERS);

  counter_bank #(
    .COUNTERS (COUNTERS)
  ) counters (
    .source_clock  ({COUNTERS{rx_clock}}),
    .source_reset  ({COUNTERS{rx_reset}}),
    .increment     (count_event),
    .control_clock,
    .control_reset (config_reset),
    .read_enable   (counter_read),
    .read_index    ($clog2(COUNTERS)'(counter_index)),
    .read_count    (counter_value)
  );

  logic loaded_seen;

  sync_bit loaded_sync (
    .clock    (control_clock),
    .data_in  (entries_loaded),
    .data_out (loaded_seen)
  );

  // REGISTER WRITES
  logic       write_access;
  logic [7:0] offset;

  assign offset       = reg_address[7:0];
  assign write_access = reg_request && reg_write && reg_address[15:8] == 8'd0;

  always_ff @(posedge control_clock or posedge config_reset)
    if (config_reset) begin
      entry_address <= '0;
      entry_port    <= '0;
      entry_enable  <= '0;
    end else if (write_access) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (offset == 8'(8 * entry))
          entry_address[entry] <= reg_write_data;
        if (offset == 8'(8 * entry + 4))
          entry_port[entry] <= reg_write_data[15:0];
      end
      if (offset == 8'h20)
        entry_enable <= reg_write_data[3:0];
    end

  // REGISTER READS
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_address[15:8] == 8'd0) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (offset == 8'(8 * entry))
          read_value = entry_address[entry];
        if (offset == 8'(8 * entry + 4))
          read_value = {16'd0, entry_port[entry]};
      end
      if (offset == 8'h20)
        read_value = {28'd0, entry_enable};
      if (offset == 8'h24)
        read_value = {31'd0, loaded_seen};
      if (counter_index < 6'(COUNTERS))
        read_value = counter_value;
    end
  end

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      reg_ack       <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack       <= reg_request;
      reg_read_data <= reg_request && !reg_write ? read_value : '0;
    end

endmodule
