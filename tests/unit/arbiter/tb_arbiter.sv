// Testbench for the A/B line arbiter of one channel, fed with feed FIFO words of both lines.
`timescale 1ns / 1ps
module tb_arbiter;

  `include "tb_check.svh"

  localparam int MAX_WORDS = 1 << 17;

  logic core_clock, control_clock;
  tb_clock #(.PERIOD_NS(13.333)) core_clock_gen (.enable(1'b1), .clock(core_clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(3.3)) control_clock_gen (.enable(1'b1), .clock(control_clock));
  logic core_reset = 1'b0, control_reset = 1'b0, config_reset = 1'b0;

  logic [1:0]  feed_valid = '0, feed_ready;
  logic [35:0] feed_word_a = '0, feed_word_b = '0;
  logic [1:0]  line_up = 2'b11;
  logic [1:0]  line_stopped = '0;
  logic        out_valid, out_ready = 1'b1;
  logic [71:0] out_beat;
  logic        reg_request = 1'b0, reg_write = 1'b0, reg_ack;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;

  line_arbiter dut (.*);

  // LINE SOURCES
  // Each line file holds {cycle, word}: a word is offered from that core cycle on, in order.
  logic [67:0] line_a [MAX_WORDS], line_b [MAX_WORDS];
  int count_a = 0, count_b = 0, next_a = 0, next_b = 0;
  int cycle = 0;
  int down_at = -1, up_at = -1, down_line = 0;
  bit down_by_reset = 1'b0;
  int output_busy = 0;
  bit trace = 1'b0;
  int start_delay = 0;

  always @(posedge core_clock) begin
    cycle++;
    if (feed_valid[0] && feed_ready[0]) next_a++;
    if (feed_valid[1] && feed_ready[1]) next_b++;
    #0.2;
    feed_valid[0] = !core_reset && next_a < count_a && int'(line_a[next_a][67:36]) <= cycle;
    feed_word_a = feed_valid[0] ? line_a[next_a][35:0] : '0;
    feed_valid[1] = !core_reset && next_b < count_b && int'(line_b[next_b][67:36]) <= cycle;
    feed_word_b = feed_valid[1] ? line_b[next_b][35:0] : '0;
    if (trace && cycle < 200)
      $display("TRACE %0d valid %b ready %b next %0d %0d out %b", cycle, feed_valid, feed_ready, next_a, next_b, out_valid);
    // The clock monitor raises its stopped flag a cycle before line_up falls.
    if (cycle == down_at - 1 && !down_by_reset) line_stopped[down_line] = 1'b1;
    if (cycle == down_at) line_up[down_line] = 1'b0;
    if (cycle == up_at - 1) line_stopped[down_line] = 1'b0;
    if (cycle == up_at) line_up[down_line] = 1'b1;
  end

  // A line that goes down has its FIFO flushed: the words it had not delivered are dropped.
  always @(negedge line_up[0]) next_a = count_a;
  always @(negedge line_up[1]) next_b = count_b;

  // OUTPUT
  int dump;
  int beats = 0;
  int last_beat_cycle = 0;
  always @(posedge core_clock) begin
    if (out_valid && out_ready && !core_reset) begin
      $fdisplay(dump, "%018h", out_beat);
      beats++;
      last_beat_cycle = cycle;
    end
    #0.2 out_ready = $urandom_range(99) >= output_busy;
  end

  task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
    int waited;
    @(posedge control_clock) #0.2;
    reg_request = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    @(posedge control_clock) #0.2 reg_request = 1'b0;
    waited = 0;
    while (!reg_ack && waited < 256) begin
      @(posedge control_clock) #0.2;
      waited++;
    end
    tb_check(reg_ack, $sformatf("no acknowledge at %h", address));
    value = reg_read_data;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
    @(posedge control_clock) #0.2;
    reg_request = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = value;
    @(posedge control_clock) #0.2;
    reg_request = 1'b0;
    reg_write = 1'b0;
  endtask

  // ENABLE WRITES
  int disable_at = -1, enable_at = -1;

  task automatic enable_writes();
    if (disable_at >= 0) begin
      wait (cycle >= disable_at);
      bus_write(16'h0000, 32'd0);
    end
    if (enable_at >= 0) begin
      wait (cycle >= enable_at);
      bus_write(16'h0000, 32'd1);
    end
  endtask

  string files [3];
  int tail = 3000;
  initial begin
    if (!$value$plusargs("line_a=%s", files[0]) || !$value$plusargs("line_b=%s", files[1])
        || !$value$plusargs("dump=%s", files[2]))
      $fatal(1, "line_a, line_b and dump files are required");
    void'($value$plusargs("count_a=%d", count_a));
    void'($value$plusargs("count_b=%d", count_b));
    void'($value$plusargs("down_at=%d", down_at));
    void'($value$plusargs("up_at=%d", up_at));
    void'($value$plusargs("down_line=%d", down_line));
    down_by_reset = $test$plusargs("down_by_reset");
    void'($value$plusargs("output_busy=%d", output_busy));
    void'($value$plusargs("tail=%d", tail));
    trace = $test$plusargs("trace");
    void'($value$plusargs("start_delay=%d", start_delay));
    void'($value$plusargs("disable_at=%d", disable_at));
    void'($value$plusargs("enable_at=%d", enable_at));
    if (count_a > 0) $readmemh(files[0], line_a, 0, count_a - 1);
    if (count_b > 0) $readmemh(files[1], line_b, 0, count_b - 1);
    dump = $fopen(files[2], "w");
    fork tb_watchdog(50ms); join_none

    #1 core_reset = 1'b1;
    control_reset = 1'b1;
    config_reset = 1'b1;
    #(100.3) config_reset = 1'b0;
    @(posedge control_clock) #0.1 control_reset = 1'b0;
    @(posedge core_clock) #0.1 core_reset = 1'b0;
    repeat (start_delay) @(posedge core_clock);
    cycle = 0;
    fork enable_writes(); join_none

    wait (next_a >= count_a && next_b >= count_b);
    while (cycle - last_beat_cycle < tail) @(posedge core_clock);
    $fclose(dump);
    $display("INFO beats %0d cycles %0d", beats, cycle);
    repeat (20) @(posedge control_clock);
    for (int offset = 'h10; offset <= 'h38; offset += 4) begin
      logic [31:0] value;
      bus_read(16'(offset), value);
      $display("INFO COUNTER %0h %0d", offset, value);
    end
    tb_check(beats > 0, "no beat out");
    tb_finish();
  end

endmodule
