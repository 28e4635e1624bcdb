// Testbench for the LVDS egress link, decoded at the pins after the ODDRX2F models.
`timescale 1ns / 1ps
module tb_egress;

  `include "tb_check.svh"

  localparam int MAX_WORDS = 1 << 16;
  localparam real BIT_NS = 1000.0 / 480.0;

  // CLOCKS
  // The link clock is the edge clock divided by two, rising with it, as CLKDIVF makes it.
  logic core_clock, ctrl_clock;
  tb_clock #(.PERIOD_NS(13.333), .PHASE_NS(1.1)) core_clock_gen (.enable(1'b1), .clock(core_clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(3.7)) ctrl_clock_gen (.enable(1'b1), .clock(ctrl_clock));
  logic link_edge_clock = 1'b0, link_clock = 1'b0;
  always #(BIT_NS) link_edge_clock = !link_edge_clock;
  always @(posedge link_edge_clock) link_clock = !link_clock;

  logic core_reset = 1'b0, link_reset = 1'b0, link_io_reset = 1'b0, ctrl_reset = 1'b0, ctrl_config_reset = 1'b0;

  logic        event_valid = 1'b0, event_ready;
  logic [71:0] event_word = '0;
  logic [7:0]  link_data;
  logic        link_forwarded_clock, sending;
  logic        reg_request = 1'b0, reg_write = 1'b0, reg_ack;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;

  egress_link dut (.*);

  // INPUT
  logic [71:0] words [MAX_WORDS];
  int word_count = 0;
  int next_word = 0;
  int input_busy = 0;
  int accepted = 0;
  int core_reset_at = -1, resume_word = -1;
  int link_reset_at = -1;
  bit resetting = 1'b0;
  int event_gap = 0;
  int gap_left = 0;
  int times = 0;
  int refused_words = 0;
  int last_refused = -1;

  // An event's last word is logged with the time of the edge that takes it.
  always @(posedge core_clock) begin
    if (event_valid && event_ready && !core_reset) begin
      if (next_word % 6 == 5) begin
        gap_left = event_gap;
        if (times != 0) $fdisplay(times, "A %0d %0.3f", next_word / 6, $realtime);
      end
      next_word++;
      accepted++;
    end else if (gap_left > 0) begin
      gap_left--;
    end
    // Each word that waits once the port has opened is counted once, as the overflow counter does.
    if (event_valid && !event_ready && accepted > 0 && next_word != last_refused) begin
      refused_words++;
      last_refused = next_word;
    end
    #0.2;
    if (core_reset) tb_check(!event_ready, "event_ready during core reset");
    event_valid = next_word < word_count && !resetting && gap_left == 0
                  && (event_valid || $urandom_range(99) >= input_busy);
    event_word = event_valid ? words[next_word] : '0;
  end

  // PIN RECEIVER
  // Each pair is sampled in the middle of every bit, half a bit after each forwarded clock edge.
  logic [3:0] history [8];
  int bit_index = 0;
  int phase = -1;
  int candidate = 0;
  int streak = 0;
  logic [31:0] link_word;
  int dump;
  int training_words = 0, training_runs = 0, idle_words = 0, other_words = 0;

  always @(link_forwarded_clock) begin
    #(BIT_NS / 2);
    for (int k = 0; k < 8; k++) history[k] = {link_data[k], history[k][3:1]};
    bit_index++;
    // A training word puts 1000 on every pair, so the word starts at the bit that holds the one.
    // Eight training words in a row at one phase set the alignment.
    if (bit_index % 4 == candidate) begin
      if (history[0] == 4'b0001 && history[3] == 4'b0001 && history[7] == 4'b0001) streak++;
      else streak = 0;
      if (streak >= 8) phase = candidate;
    end
    if (streak == 0 && history[0] == 4'b0001 && history[3] == 4'b0001 && history[7] == 4'b0001) begin
      candidate = bit_index % 4;
      streak = 1;
    end
    if (phase >= 0 && bit_index % 4 == phase) begin
      for (int k = 0; k < 8; k++) link_word[4*k +: 4] = history[k];
      $fdisplay(dump, "%08h", link_word);
      if (times != 0) $fdisplay(times, "W %0.3f", $realtime);
    end
  end

  // Data pins change only together with the forwarded clock, whose edges mark the bit edges.
  realtime clock_edge_time = 0;
  int clock_edges = 0;
  always @(link_forwarded_clock) begin
    clock_edge_time = $realtime;
    clock_edges++;
  end
  always @(link_data) begin
    realtime change_time;
    change_time = $realtime;
    #0.001;
    if (clock_edges > 8) tb_check(change_time == clock_edge_time, "data pin changed away from a forwarded clock edge");
  end

  // REGISTERS
  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(posedge ctrl_clock) #0.2;
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    @(posedge ctrl_clock) #0.2 reg_request = 1'b0;
    waited = 0;
    while (!reg_ack && waited < 256) begin
      @(posedge ctrl_clock) #0.2;
      waited++;
    end
    tb_check(reg_ack, $sformatf("no acknowledge at %h", address));
    result = reg_read_data;
  endtask

  // RESETS IN TRAFFIC
  always @(posedge core_clock)
    if (next_word == core_reset_at && !resetting) begin
      resetting = 1'b1;
      #($urandom_range(900) / 100.0) core_reset = 1'b1;
      repeat (4) @(posedge core_clock);
      #0.1 core_reset = 1'b0;
      $fdisplay(dump, "R %0d", resume_word);
      next_word = resume_word;
      core_reset_at = -1;
      resetting = 1'b0;
      // The first word after the reset is offered in the first cycle, and the port must take it.
      event_valid = 1'b1;
      event_word = words[next_word];
      @(posedge core_clock);
      tb_check(event_ready, "burst buffer refused the first word after the core reset");
    end

  always @(posedge core_clock)
    if (next_word == link_reset_at) begin
      link_reset_at = -1;
      #($urandom_range(900) / 100.0) link_reset = 1'b1;
      repeat (6) @(posedge link_clock);
      #0.1 link_reset = 1'b0;
    end

  // TRAINING COMMAND
  int train_at_word = -1;
  always @(posedge core_clock)
    if (next_word == train_at_word) begin
      logic [31:0] ignored;
      train_at_word = -1;
      bus_access(1'b1, 16'h0000, 32'h1, ignored);
    end

  string stimulus, dump_file, times_file;
  int tail_cycles = 4000;
  logic [31:0] value;
  initial begin
    if (!$value$plusargs("words=%s", stimulus) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "words and dump files are required");
    void'($value$plusargs("word_count=%d", word_count));
    void'($value$plusargs("input_busy=%d", input_busy));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("resume_word=%d", resume_word));
    void'($value$plusargs("link_reset_at=%d", link_reset_at));
    void'($value$plusargs("tail=%d", tail_cycles));
    void'($value$plusargs("train_at_word=%d", train_at_word));
    $readmemh(stimulus, words, 0, word_count - 1);
    dump = $fopen(dump_file, "w");
    void'($value$plusargs("event_gap=%d", event_gap));
    if ($value$plusargs("times=%s", times_file)) times = $fopen(times_file, "w");
    fork tb_watchdog(20ms); join_none

    #1 core_reset = 1'b1;
    link_reset = 1'b1;
    link_io_reset = 1'b1;
    ctrl_reset = 1'b1;
    ctrl_config_reset = 1'b1;
    #(100.3) ctrl_config_reset = 1'b0;
    link_io_reset = 1'b0;
    @(posedge ctrl_clock) #0.1 ctrl_reset = 1'b0;
    @(posedge link_clock) #0.1 link_reset = 1'b0;
    @(posedge core_clock) #0.1 core_reset = 1'b0;

    wait (next_word >= word_count);
    repeat (tail_cycles) @(posedge core_clock);
    if ($test$plusargs("control_reset_before_read")) begin
      // Counters follow only the configuration reset, so a control reset keeps them.
      #2.3 ctrl_reset = 1'b1;
      repeat (5) @(posedge ctrl_clock);
      #0.1 ctrl_reset = 1'b0;
      repeat (300) @(posedge ctrl_clock);
    end
    bus_access(1'b0, 16'h0008, '0, value);
    $display("INFO events_sent %0d", value);
    bus_access(1'b0, 16'h0014, '0, value);
    $display("INFO trainings %0d", value);
    bus_access(1'b0, 16'h0010, '0, value);
    $display("INFO overflow_attempts %0d", value);
    bus_access(1'b0, 16'h000C, '0, value);
    $display("INFO high_water_events %0d", value[8:0]);
    $display("INFO high_water_words %0d", value[27:16]);
    // A write of any value clears the mark, and nothing has been written since.
    bus_access(1'b1, 16'h000C, 32'h5A5A_5A5A, value);
    bus_access(1'b0, 16'h000C, '0, value);
    $display("INFO high_water_after_clear %0d", value);
    $display("INFO accepted %0d", accepted);
    $display("INFO refused_words %0d", refused_words);
    tb_check(accepted > 0, "no word accepted");
    $fclose(dump);
    if (times != 0) $fclose(times);
    tb_finish();
  end

endmodule
