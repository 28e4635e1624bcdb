// Management Ethernet port: whole received frames into the control domain, frames from it out.
module mgmt_port #(
  parameter        RX_DELAY_MODE  = "USER_DEFINED",
  parameter int    RX_DELAY_VALUE = 0
) (
  input  logic        rx_clock,
  input  logic        rx_reset,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        tx_clock,
  input  logic        tx_clock_90,
  input  logic        tx_reset,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  input  logic        control_clock,
  input  logic        control_reset,
  input  logic        config_reset,

  output logic        receive_valid,
  input  logic        receive_ready,
  output logic [31:0] receive_data,
  output logic        receive_last,
  output logic [1:0]  receive_bytes,
  output logic        receive_error,

  input  logic        transmit_valid,
  output logic        transmit_ready,
  input  logic [31:0] transmit_data,
  input  logic        transmit_last,
  input  logic [1:0]  transmit_bytes,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  // The port has no writable registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_read_data
);

  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] count_event;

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
  logic       frame_end;
  logic       frame_good;

  mac_rx mac (
    .clock               (rx_clock),
    .reset               (rx_reset),
    .rx_data,
    .rx_valid,
    .rx_error,
    .out_valid           (frame_valid),
    .out_data            (frame_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_start           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_end             (frame_end),
    .out_good            (frame_good),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_receive_error   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count_good          (count_event[0]),
    .count_fcs_error     (count_event[1]),
    .count_receive_error (count_event[2]),
    .count_runt          (count_event[3]),
    .count_oversize      (count_event[4])
  );

  // RECEIVE WORDS
  // Words are offered to the FIFO from registers, so that its pointer logic
  // sees only flops. A word that the FIFO refuses is known in the cycle it is
  // offered, in time for the word after it, and the frame is then dropped. A
  // refused last word is dropped by a discard in the cycle after.
  logic [31:0] assembly;
  logic [31:0] assembly_next;
  logic [1:0]  fill;
  logic        overflowed;
  logic        refused;           // the word offered now is not taken
  logic        dropping;          // the frame has lost a word
  logic        push_valid;
  logic [33:0] push_data;
  logic        push_last;
  logic        push_discard;
  logic        word_ready;

  always_comb begin
    assembly_next = fill == 2'd0 ? 32'd0 : assembly;
    assembly_next[8 * fill +: 8] = frame_data;
  end

  assign refused  = push_valid && !word_ready;
  assign dropping = overflowed || refused;

  always_ff @(posedge rx_clock or posedge rx_reset)
    if (rx_reset) begin
      assembly       <= '0;
      fill           <= '0;
      overflowed     <= 1'b0;
      push_valid     <= 1'b0;
      push_data      <= '0;
      push_last      <= 1'b0;
      push_discard   <= 1'b0;
      count_event[5] <= 1'b0;
    end else begin
      push_valid     <= frame_valid && (fill == 2'd3 || frame_end) && !dropping && !(frame_end && !frame_good);
      push_data      <= {fill, assembly_next};
      push_last      <= frame_end;
      push_discard   <= (frame_valid && frame_end && (dropping || !frame_good)) || (refused && push_last);
      count_event[5] <= (frame_valid && frame_end && frame_good && dropping) || (refused && push_last);
      if (frame_valid) begin
        assembly <= assembly_next;
        fill     <= frame_end ? 2'd0 : fill + 1'b1;
      end
      if (frame_valid && frame_end)
        overflowed <= 1'b0;
      else if (refused && !push_last)
        overflowed <= 1'b1;
    end

  async_frame_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (9)
  ) receive_fifo (
    .write_clock   (rx_clock),
    .write_reset   (rx_reset),
    .write_valid   (push_valid),
    .write_ready   (word_ready),
    .write_data    (push_data),
    .write_last    (push_last),
    .write_discard (push_discard),
    .read_clock    (control_clock),
    .read_reset    (control_reset),
    .read_valid    (receive_valid),
    .read_ready    (receive_ready),
    .read_data     ({receive_bytes, receive_data}),
    .read_last     (receive_last),
    .read_abort    (receive_error)
  );

  // TRANSMIT PATH
  logic        send_valid;
  logic        send_ready;
  logic [31:0] send_data;
  logic [1:0]  send_bytes;
  logic        send_last_copy;
  logic        send_abort;
  logic [7:0]  tx_data;
  logic        tx_enable;
  logic        tx_error;

  // The last flag also travels in the data, so that the transmit MAC takes it
  // straight from the block RAM. The FIFO's own read_last passes through a
  // gate for the abort word, which the MAC gets from read_abort instead.
  async_frame_fifo #(
    .WIDTH      (35),
    .DEPTH_LOG2 (9)
  ) transmit_fifo (
    .write_clock   (control_clock),
    .write_reset   (control_reset),
    .write_valid   (transmit_valid),
    .write_ready   (transmit_ready),
    .write_data    ({transmit_last, transmit_bytes, transmit_data}),
    .write_last    (transmit_last),
    .write_discard (1'b0),
    .read_clock    (tx_clock),
    .read_reset    (tx_reset),
    .read_valid    (send_valid),
    .read_ready    (send_ready),
    .read_data     ({send_last_copy, send_bytes, send_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_last     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_abort    (send_abort)
  );

  mac_tx transmitter (
    .clock       (tx_clock),
    .reset       (tx_reset),
    .frame_valid (send_valid),
    .frame_ready (send_ready),
    .frame_data  (send_data),
    .frame_last  (send_last_copy),
    .frame_bytes (send_bytes),
    .frame_abort (send_abort),
    .tx_data,
    .tx_enable,
    .tx_error,
    .count_sent  (count_event[6])
  );

  rgmii_tx transmit_pins (
    .tx_clock,
    .tx_clock_90,
    .tx_reset,
    .tx_data,
    .tx_enable,
    .tx_error,
    .rgmii_txd,
    .rgmii_tx_ctl,
    .rgmii_txc
  );

  // COUNTERS
  // Frames sent is the last counter and the only one on the transmit clock.
  logic [2:0]  counter_index;
  logic        counter_hit;
  logic        counter_read;
  logic [31:0] counter_value;

  always_comb begin
    counter_hit   = reg_address[15:8] == 8'd0;
    counter_index = '0;
    case (reg_address[7:0])
      8'h40: counter_index = 3'd0;
      8'h44: counter_index = 3'd1;
      8'h48: counter_index = 3'd2;
      8'h4C: counter_index = 3'd3;
      8'h50: counter_index = 3'd4;
      8'h60: counter_index = 3'd5;
      8'h68: counter_index = 3'd6;
      default: counter_hit = 1'b0;
    endcase
  end

  assign counter_read = reg_request && !reg_write && counter_hit;

  counter_bank #(
    .COUNTERS (COUNTERS)
  ) counters (
    .source_clock  ({tx_clock, {(COUNTERS - 1){rx_clock}}}),
    .source_reset  ({tx_reset, {(COUNTERS - 1){rx_reset}}}),
    .increment     (count_event),
    .control_clock,
    .control_reset (config_reset),
    .read_enable   (counter_read),
    .read_index    (counter_index),
    .read_count    (counter_value)
  );

  // REGISTER READS
  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      reg_ack       <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack       <= reg_request;
      reg_read_data <= counter_read ? counter_value : '0;
    end

endmodule
