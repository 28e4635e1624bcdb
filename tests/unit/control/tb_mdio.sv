// Testbench for the two MDIO masters of the control block, commanded by management requests.
`timescale 1ns / 1ps
module tb_mdio;
  import control_pkg::*;

  `include "tb_check.svh"

  localparam int SCRIPT_LENGTH = 1 << 16;

  logic clock;
  tb_clock #(.PERIOD_NS(20.0)) clock_gen (.enable(1'b1), .clock(clock));
  logic reset = 1'b0, board_reset = 1'b0;
  logic armed = 1'b0;

  // FRAMES
  logic        receive_valid = 1'b0, receive_ready;
  logic [31:0] receive_data = '0;
  logic        receive_last = 1'b0;
  logic [1:0]  receive_bytes = '0;
  logic        receive_error = 1'b0;
  logic        transmit_valid;
  logic        transmit_ready = 1'b1;
  logic [31:0] transmit_data;
  logic        transmit_last;
  logic [1:0]  transmit_bytes;

  // SLAVES
  logic [SLAVES-1:1]       slave_request;
  logic                    slave_write;
  logic [SLAVES-1:1][15:0] slave_address;
  logic [31:0]             slave_write_data;

  logic [DOMAINS-1:0] reset_request;
  logic [4:0] phy_reset;
  logic [7:0] led;
  logic [1:0] mdc, mdio_out, mdio_output_enable, mdio_in;

  control_block dut (
    .clock, .reset, .board_reset,
    .receive_valid, .receive_ready, .receive_data, .receive_last, .receive_bytes, .receive_error,
    .transmit_valid, .transmit_ready, .transmit_data, .transmit_last, .transmit_bytes,
    .slave_request, .slave_write, .slave_address, .slave_write_data, .slave_ack('0), .slave_error('0), .slave_read_data('0),
    .reset_request, .line_up(5'b11111), .pll_locked(3'b111), .phy_interrupt(5'b0), .phy_reset, .led,
    .mdc, .mdio_out, .mdio_output_enable, .mdio_in
  );

  // PHYS
  tb_mdio_phy #(.LINE(0)) feed_phy (
    .armed, .cutting(reset), .mdc(mdc[0]), .mdio_out(mdio_out[0]), .mdio_output_enable(mdio_output_enable[0]), .mdio_pin(mdio_in[0])
  );

  tb_mdio_phy #(.LINE(1)) management_phy (
    .armed, .cutting(reset), .mdc(mdc[1]), .mdio_out(mdio_out[1]), .mdio_output_enable(mdio_output_enable[1]), .mdio_pin(mdio_in[1])
  );

  // REQUESTS
  // Script words are {0, last, bytes, data} for a frame and {1, no_wait, reset, 0, pause} after each frame.
  // A frame is followed by a wait for its reply unless no_wait is set, then by the pause in cycles, then
  // by a control reset if asked.
  logic [35:0] script [SCRIPT_LENGTH];
  int script_words = 0;
  int requests = 0;
  int replies_seen = 0;

  task automatic send_word(input logic [34:0] word);
    bit taken;
    #0.2;
    receive_valid = 1'b1;
    {receive_last, receive_bytes, receive_data} = word;
    do begin
      @(negedge clock) taken = receive_ready;
      @(posedge clock);
    end while (!taken);
    if (receive_last) begin
      $display("INFO SENT %0d %0.1f", requests, $realtime);
      requests++;
    end
    #0.2 receive_valid = 1'b0;
  endtask

  task automatic control_reset();
    #3.1 reset = 1'b1;
    repeat (5) @(posedge clock);
    #0.1 reset = 1'b0;
    // The bus master waits 256 cycles after its reset before its first access.
    repeat (300) @(posedge clock);
  endtask

  // REPLIES
  int reply_file;
  bit reply_start = 1'b1;
  always @(negedge clock) begin
    if (transmit_valid && transmit_ready) begin
      if (reply_start) $display("INFO REPLY %0d %0.1f", replies_seen, $realtime);
      $fdisplay(reply_file, "%0d %0d %h", transmit_last, transmit_bytes, transmit_data);
      reply_start = transmit_last;
      if (transmit_last) replies_seen++;
    end
  end

  string script_name, reply_name;
  int tail = 1500;
  initial begin
    if (!$value$plusargs("script=%s", script_name) || !$value$plusargs("replies=%s", reply_name))
      $fatal(1, "script and replies files are required");
    void'($value$plusargs("script_words=%d", script_words));
    void'($value$plusargs("tail=%d", tail));
    $readmemh(script_name, script, 0, script_words - 1);
    reply_file = $fopen(reply_name, "w");
    fork tb_watchdog(20ms); join_none

    #1 reset = 1'b1;
    board_reset = 1'b1;
    #(100.3) board_reset = 1'b0;
    @(posedge clock) #0.1 reset = 1'b0;
    armed = 1'b1;
    repeat (300) @(posedge clock);

    for (int w = 0; w < script_words; w++) begin
      if (!script[w][35]) begin
        send_word(script[w][34:0]);
      end else begin
        if (!script[w][34]) wait (replies_seen == requests);
        @(posedge clock);
        repeat (script[w][31:0]) @(posedge clock);
        if (script[w][33]) control_reset();
      end
    end
    wait (replies_seen == requests);
    repeat (tail) @(posedge clock);

    feed_phy.final_check();
    management_phy.final_check();
    tb_checks += feed_phy.tb_checks + management_phy.tb_checks;
    tb_errors += feed_phy.tb_errors + management_phy.tb_errors;
    $fclose(reply_file);
    tb_finish();
  end

endmodule

// Clause 22 PHYs on one MDIO line, with a register file per address, checking the master's frame timing.
module tb_mdio_phy #(
  parameter int LINE = 0
) (
  input  logic armed,
  input  logic cutting,     // control reset, which may cut MDC and MDIO at any point
  input  logic mdc,
  input  logic mdio_out,
  input  logic mdio_output_enable,
  output logic mdio_pin
);

  `include "tb_check.svh"

  localparam real HALF_BIT  = 220.0;
  localparam real TOLERANCE = 1.0;
  localparam real MIN_PERIOD = 400.0;   // clause 22
  localparam real FAST_PPM   = 100.0;   // control clock tolerance

  // Plants that corrupt what this model sees, so that each of its checks can be shown to fail.
  localparam int PLANT_SKEW          = 1;    // master MDIO seen 250 ns late
  localparam int PLANT_MDC_LATE_FALL = 2;    // MDC seen falling 20 ns late
  localparam int PLANT_MDC_LATE_RISE = 3;    // one MDC rise seen 20 ns late
  localparam int PLANT_EARLY_DRIVE   = 4;    // the PHY drives 100 ns into the last register bit
  localparam int PLANT_LOST_EDGE     = 5;    // the last MDC rise of the first frame is missed
  localparam int PLANT_SHORT_SKEW    = 6;    // master MDIO seen 150 ns late
  localparam int PLANT_IDLE_DRIVE    = 8;    // master seen driving inside the idle bit
  localparam int PLANT_EXTRA_PULSE   = 9;    // an MDC pulse seen 350 ns after the first frame
  localparam int PLANT_TURNAROUND    = 11;   // master seen driving the first turnaround bit of a read
  localparam int PLANT_RELEASE       = 12;   // master seen released in bit 20 of the first frame
  localparam int PLANT_EARLY_RISE    = 13;   // one MDC rise seen 40 ns early

  int plant = 0;
  int flip_bit = -1;          // bit of the first frame seen inverted
  real phy_delay = 300.0;     // MDC rise to valid read data
  int cuts_allowed = 0;
  logic [31:0] present = '0;   // addresses that answer

  initial begin
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("flip_bit=%d", flip_bit));
    void'($value$plusargs("phy_delay=%f", phy_delay));
    if (LINE == 0) begin
      void'($value$plusargs("feed_cuts=%d", cuts_allowed));
      void'($value$plusargs("feed_present=%h", present));
    end else begin
      void'($value$plusargs("management_cuts=%d", cuts_allowed));
      void'($value$plusargs("management_present=%h", present));
    end
  end

  // REGISTER FILES
  logic [15:0] registers [32][32];
  initial
    for (int phy = 0; phy < 32; phy++)
      for (int register = 0; register < 32; register++)
        registers[phy][register] = {1'(LINE), 5'(phy), 5'(register), 5'b10101};

  // PIN
  logic phy_enable = 1'b0, phy_value = 1'b1;
  logic mdc_seen = 1'b0, out_seen = 1'b1, enable_seen = 1'b0;
  logic force_enable = 1'b0, force_release = 1'b0;

  assign mdio_pin = mdio_output_enable ? mdio_out : phy_enable ? phy_value : 1'b1;

  wire master_enable = (enable_seen || force_enable) && !force_release;
  wire pin_seen = master_enable ? out_seen : phy_enable ? phy_value : 1'b1;

  int frames = 0;
  int bit_index = 0;
  int late_rise_done = 0;

  always @(mdc) begin
    if (plant == PLANT_MDC_LATE_FALL && !mdc) begin
      fork begin #20; mdc_seen = 1'b0; end join_none
    end else if (plant == PLANT_MDC_LATE_RISE && mdc && bit_index == 10 && late_rise_done == 0) begin
      late_rise_done = 1;
      fork begin #20; mdc_seen = 1'b1; end join_none
    end else if (plant == PLANT_EARLY_RISE && !mdc && bit_index == 12 && late_rise_done == 0) begin
      late_rise_done = 1;
      mdc_seen = 1'b0;
      fork begin #(HALF_BIT - 40.0); mdc_seen = 1'b1; end join_none
    end else if (!(plant == PLANT_LOST_EDGE && mdc && frames == 0 && bit_index == 63)) begin
      mdc_seen = mdc;
    end
  end

  always @(mdio_out or mdio_output_enable) begin
    if (plant == PLANT_SKEW || plant == PLANT_SHORT_SKEW) begin
      fork
        automatic logic out = mdio_out;
        automatic logic enable = mdio_output_enable;
        begin
          #(plant == PLANT_SKEW ? 250 : 150);
          out_seen = out;
          enable_seen = enable;
        end
      join_none
    end else begin
      out_seen = mdio_out;
      enable_seen = mdio_output_enable;
    end
  end

  always @(mdio_output_enable or phy_enable)
    if (armed) tb_check(!(mdio_output_enable && phy_enable), $sformatf("line %0d: master and PHY both drive MDIO", LINE));

  // MASTER OUTPUT CHANGES
  realtime last_rise = -1.0e9;
  realtime last_fall = -1.0e9;
  realtime last_change = -1.0e9;
  realtime idle_end = -1.0e9;
  logic [1:0] level_seen = 2'd2;   // 0 or 1 driven, 2 released

  always @(out_seen or master_enable) begin
    logic [1:0] level;
    level = master_enable ? {1'b0, out_seen} : 2'd2;
    if (level != level_seen) begin
      if (armed && !cutting) begin
        tb_check($realtime - last_rise >= HALF_BIT - TOLERANCE,
                 $sformatf("line %0d: MDIO changed %0.1f ns after the rising edge of MDC", LINE, $realtime - last_rise));
        if (level_seen == 2'd2)
          tb_check($realtime >= idle_end - TOLERANCE, $sformatf("line %0d: MDIO driven in the idle bit", LINE));
      end
      level_seen = level;
      last_change = $realtime;
    end
  end

  // FRAME DECODE
  logic [63:0] bits = '0;
  realtime first_rise = 0.0;
  bit reading = 1'b0;
  bit answering = 1'b0;
  logic [15:0] answer = '0;

  task automatic drive_after(input realtime delay, input logic enable, input logic value);
    fork
      begin
        #(delay);
        phy_enable = enable;
        phy_value = value;
      end
    join_none
  endtask

  task automatic end_frame();
    if (bit_index != 0 && bit_index != 64) begin
      $display("INFO CUT %0d %0d %0.1f", LINE, bit_index, first_rise);
      tb_check(cuts_allowed > 0, $sformatf("line %0d: frame of %0d bits", LINE, bit_index));
      cuts_allowed--;
      phy_enable = 1'b0;
      answering = 1'b0;
    end
  endtask

  always @(posedge mdc_seen) begin
    realtime now;
    logic value;
    now = $realtime;

    if (bit_index > 0 && bit_index < 64 && now - last_fall <= 1.5 * HALF_BIT) begin
      if (armed) begin
        tb_check(now - last_fall >= HALF_BIT - TOLERANCE && now - last_fall <= HALF_BIT + TOLERANCE,
                 $sformatf("line %0d: MDC low for %0.1f ns in bit %0d", LINE, now - last_fall, bit_index));
        // The control clock may run 100 ppm fast, which shortens every period by as much.
        tb_check((now - last_rise) * (1.0 - FAST_PPM * 1.0e-6) >= MIN_PERIOD,
                 $sformatf("line %0d: MDC period %0.1f ns in bit %0d, below %0.1f ns with the clock %0.0f ppm fast",
                           LINE, now - last_rise, bit_index, MIN_PERIOD, FAST_PPM));
      end
    end else begin
      if (bit_index != 0)
        tb_check(now - last_fall >= 3.0 * HALF_BIT - TOLERANCE,
                 $sformatf("line %0d: MDC low for %0.1f ns between frames", LINE, now - last_fall));
      end_frame();
      bit_index = 0;
      first_rise = now;
      reading = 1'b0;
    end

    if (master_enable)
      tb_check(now - last_change >= HALF_BIT - TOLERANCE,
               $sformatf("line %0d: MDIO set up %0.1f ns before the rising edge of MDC", LINE, now - last_change));
    if (bit_index < 46 || !reading)
      tb_check(master_enable, $sformatf("line %0d: master released MDIO in bit %0d", LINE, bit_index));
    else
      tb_check(!master_enable, $sformatf("line %0d: master drove MDIO in bit %0d of a read", LINE, bit_index));

    value = pin_seen;
    if (frames == 0 && bit_index == flip_bit) value = !value;
    bits = {bits[62:0], value};
    last_rise = now;

    // The PHY drives turnaround and data after its output delay. Before that it shows the complement of
    // the bit it drove last, so a master that samples outside the valid window reads a wrong bit.
    if (bit_index == 35) reading = bits[1:0] == 2'b10;
    if (bit_index == 45) begin
      answering = reading && present[bits[9:5]];
      answer = registers[bits[9:5]][bits[4:0]];
      if (answering && plant == PLANT_EARLY_DRIVE) drive_after(100.0, 1'b1, 1'b0);
    end
    if (answering) begin
      if (bit_index >= 47 && phy_delay > 1.0) drive_after(1.0, 1'b1, !phy_value);
      if (bit_index == 46) drive_after(phy_delay, 1'b1, 1'b0);
      if (bit_index >= 47 && bit_index <= 62) drive_after(phy_delay, 1'b1, answer[62 - bit_index]);
      if (bit_index == 63) drive_after(phy_delay, 1'b0, 1'b1);
    end

    bit_index++;
    if (bit_index == 64) decode();
  end

  always @(negedge mdc_seen) begin
    if (armed && !cutting)
      tb_check($realtime - last_rise >= HALF_BIT - TOLERANCE && $realtime - last_rise <= HALF_BIT + TOLERANCE,
               $sformatf("line %0d: MDC high for %0.1f ns", LINE, $realtime - last_rise));
    last_fall = $realtime;
    if (bit_index == 64) begin
      idle_end = last_fall + 2.0 * HALF_BIT;
      if (plant == PLANT_IDLE_DRIVE && frames == 1)
        fork begin #100; force_enable = 1'b1; #100; force_enable = 1'b0; end join_none
      if (plant == PLANT_EXTRA_PULSE && frames == 1)
        fork begin #350; mdc_seen = 1'b1; #200; mdc_seen = 1'b0; end join_none
    end
  end

  // Seen-signal plants that follow the bit count.
  always @(negedge mdc_seen) begin
    if (plant == PLANT_TURNAROUND && reading && bit_index == 46)
      fork begin force_enable = 1'b1; #(HALF_BIT + 10.0); force_enable = 1'b0; end join_none
    if (plant == PLANT_RELEASE && frames == 0 && bit_index == 20)
      fork begin force_release = 1'b1; #(HALF_BIT + 10.0); force_release = 1'b0; end join_none
  end

  task automatic decode();
    logic [1:0] operation;
    logic [4:0] phy, register;
    logic [15:0] data;
    {operation, phy, register} = bits[29:18];
    data = bits[15:0];
    tb_check(bits[63:32] == '1, $sformatf("line %0d: preamble %h", LINE, bits[63:32]));
    tb_check(bits[31:30] == 2'b01, $sformatf("line %0d: start bits %b", LINE, bits[31:30]));
    tb_check(operation == 2'b01 || operation == 2'b10, $sformatf("line %0d: operation %b", LINE, operation));
    if (operation == 2'b01) begin
      tb_check(bits[17:16] == 2'b10, $sformatf("line %0d: turnaround %b in a write", LINE, bits[17:16]));
      if (present[phy]) registers[phy][register] = data;
    end
    $display("INFO FRAME %0d %s %0d %0d %h %0d %0.1f %0.1f", LINE, operation == 2'b01 ? "W" : operation == 2'b10 ? "R" : "?",
             phy, register, data, bits[16], first_rise, $realtime);
    frames++;
  endtask

  task automatic final_check();
    end_frame();
    bit_index = 0;
    tb_check(cuts_allowed == 0, $sformatf("line %0d: %0d cut frames expected and not seen", LINE, cuts_allowed));
  endtask

endmodule
