// Testbench for the management engine, register bus and global registers of the control block.
`timescale 1ns / 1ps
module tb_control;
  import control_pkg::*;

  `include "tb_check.svh"

  localparam int MAX_WORDS = 1 << 16;
  localparam int SILENT_SLAVE = 15;   // never acknowledges

  logic clock;
  tb_clock #(.PERIOD_NS(20.0)) clock_gen (.enable(1'b1), .clock(clock));
  logic reset = 1'b0, board_reset = 1'b0;

  // FRAMES
  logic        receive_valid = 1'b0, receive_ready;
  logic [31:0] receive_data = '0;
  logic        receive_last = 1'b0;
  logic [1:0]  receive_bytes = '0;
  logic        receive_error = 1'b0;
  logic        transmit_valid, transmit_ready = 1'b1;
  logic [31:0] transmit_data;
  logic        transmit_last;
  logic [1:0]  transmit_bytes;

  // SLAVES
  logic [SLAVES-1:1]       slave_request;
  logic                    slave_write;
  logic [SLAVES-1:1][15:0] slave_address;
  logic [31:0]             slave_write_data;
  logic [SLAVES-1:1]       slave_ack = '0;
  logic [SLAVES-1:1]       slave_error = '0;
  logic [SLAVES-1:1][31:0] slave_read_data = '0;

  logic [DOMAINS-1:0] reset_request;
  logic [4:0] phy_reset;
  logic [7:0] led;
  logic [1:0] mdc, mdio_out, mdio_output_enable;

  control_block dut (
    .clock, .reset, .board_reset,
    .receive_valid, .receive_ready, .receive_data, .receive_last, .receive_bytes, .receive_error,
    .transmit_valid, .transmit_ready, .transmit_data, .transmit_last, .transmit_bytes,
    .slave_request, .slave_write, .slave_address, .slave_write_data, .slave_ack, .slave_error, .slave_read_data,
    .reset_request, .line_up(5'b10101), .pll_locked(3'b111), .phy_interrupt(5'b0), .phy_reset, .led,
    .mdc, .mdio_out, .mdio_output_enable, .mdio_in(2'b11)
  );

  // Every slave but one is a small register file that acknowledges after a delay of its own. Each refuses
  // writes at offsets 0x200 to 0x2FF and reads at 0x280 to 0x2FF, and acknowledges them with its error flag.
  logic [31:0] slave_memory [SLAVES][64];
  int accesses;
  always @(posedge clock) begin
    for (int s = 1; s < SLAVES; s++) begin
      if (slave_request[s]) begin
        tb_check($countones(slave_request) == 1, "more than one slave strobed");
        $fdisplay(accesses, "%0d %0d %h %h", s, slave_write, slave_address[s], slave_write_data);
        if (s != SILENT_SLAVE) begin
          fork
            automatic int slave = s;
            automatic logic write = slave_write;
            automatic logic [15:0] address = slave_address[s];
            automatic logic [31:0] data = slave_write_data;
            automatic logic refuse = address[10:8] == 3'd2 && (write || address[7]);
            begin
              repeat (1 + slave % 3) @(posedge clock);
              #0.2;
              if (write && !refuse) slave_memory[slave][address[7:2]] = data;
              slave_read_data[slave] = write || refuse ? 32'hDEAD_BEEF : slave_memory[slave][address[7:2]];
              slave_ack[slave] = 1'b1;
              slave_error[slave] = refuse;
              @(posedge clock) #0.2;
              slave_ack[slave] = 1'b0;
              slave_error[slave] = 1'b0;
            end
          join_none
        end
      end
    end
  end

  // RECEIVE
  logic [34:0] frames [MAX_WORDS];   // {last, bytes, data}, a word of all ones ends a frame gap
  int frame_words = 0;
  int gap = 10;
  int next_word = 0;
  int plant = 0;

  bit started = 1'b0;
  int frames_sent = 0;
  int reset_after_frame = -1;
  always @(posedge clock) begin
    if (receive_valid && receive_ready) next_word++;
    #0.2;
    if (!started) begin
      receive_valid = 1'b0;
    end else
    begin
      while (next_word < frame_words && frames[next_word] == '1) begin
        next_word++;
        frames_sent++;
        receive_valid = 1'b0;
        repeat (gap) @(posedge clock);
        if (frames_sent == reset_after_frame) begin
          // A control reset between frames, long after the last reply has gone.
          repeat (3000) @(posedge clock);
          #3.1 reset = 1'b1;
          repeat (5) @(posedge clock);
          #0.1 reset = 1'b0;
          repeat (300) @(posedge clock);
        end
        #0.2;
      end
      receive_valid = next_word < frame_words;
      {receive_last, receive_bytes, receive_data} = receive_valid ? frames[next_word] : '0;
    end
  end

  // TRANSMIT
  int replies;
  int transmit_busy = 0;
  always @(posedge clock) begin
    if (transmit_valid && transmit_ready) $fdisplay(replies, "%0d %0d %h", transmit_last, transmit_bytes, transmit_data);
    #0.2 transmit_ready = $urandom_range(99) >= transmit_busy;
  end

  // PHY RESET AND LED PINS
  always @(phy_reset or led) $display("INFO PINS %0d %h %h", cycle, phy_reset, led);

  // DOMAIN RESET PULSES
  int cycle = 0;
  logic [DOMAINS-1:0] reset_request_before = '0;
  always @(posedge clock) begin
    cycle++;
    for (int d = 0; d < DOMAINS; d++)
      if (reset_request[d] != reset_request_before[d])
        $display("INFO RESET %0d %0d %0d", d, reset_request[d], cycle);
    reset_request_before = reset_request;
  end

  string frame_file, reply_file, access_file;
  int tail = 3000;
  initial begin
    void'($value$plusargs("tail=%d", tail));
    if (!$value$plusargs("frames=%s", frame_file) || !$value$plusargs("replies=%s", reply_file)
        || !$value$plusargs("accesses=%s", access_file))
      $fatal(1, "frames, replies and accesses files are required");
    void'($value$plusargs("frame_words=%d", frame_words));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("reset_after_frame=%d", reset_after_frame));
    void'($value$plusargs("transmit_busy=%d", transmit_busy));
    $readmemh(frame_file, frames, 0, frame_words - 1);
    replies = $fopen(reply_file, "w");
    accesses = $fopen(access_file, "w");
    fork tb_watchdog(50ms); join_none

    #1 reset = 1'b1;
    board_reset = 1'b1;
    #(100.3) board_reset = 1'b0;
    @(posedge clock) #0.1 reset = 1'b0;
    // The bus master waits 256 cycles after its reset before its first access.
    repeat (300) @(posedge clock);
    started = 1'b1;
    wait (next_word >= frame_words);
    repeat (tail) @(posedge clock);
    tb_check(next_word == frame_words, "not every frame was taken");
    $fclose(replies);
    $fclose(accesses);
    tb_finish();
  end

endmodule
