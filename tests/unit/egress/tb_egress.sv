// Testbench for the LVDS egress link, decoded at the pins after the ODDRX2F models.
`timescale 1ns / 1ps
module tb_egress;

  `include "tb_check.svh"

  localparam int MAX_WORDS = 1 << 16;
  localparam real BIT_NS = 1000.0 / 480.0;

  // CLOCKS
  // The link clock is the edge clock divided by two, rising with it, as CLKDIVF makes it.
  logic core_clock, ctrl_clock;
  logic core_clock_enable = 1'b1;
  tb_clock #(.PERIOD_NS(13.333), .PHASE_NS(1.1)) core_clock_gen (.enable(core_clock_enable), .clock(core_clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(3.7)) ctrl_clock_gen (.enable(1'b1), .clock(ctrl_clock));
  logic link_edge_clock = 1'b0, link_clock = 1'b0;
  always #(BIT_NS) link_edge_clock = !link_edge_clock;
  always @(posedge link_edge_clock) link_clock = !link_clock;

  logic core_reset = 1'b0, link_reset = 1'b0, link_io_reset = 1'b0, ctrl_reset = 1'b0, ctrl_config_reset = 1'b0;

  logic        event_valid = 1'b0, event_ready;
  logic [71:0] event_word = '0;
  logic [7:0]  link_data;
  logic        link_forwarded_clock, sending;
  logic        reg_request = 1'b0, reg_write = 1'b0, reg_ack, reg_error;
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
  int input_limit = MAX_WORDS;   // words that may be offered, for traffic in batches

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
    event_valid = next_word < word_count && next_word < input_limit && !resetting && gap_left == 0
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
  logic access_error;   // error flag of the last access

  always @(posedge ctrl_clock) begin
    #0.1;
    if (reg_error) tb_check(reg_ack, "reg_error without reg_ack");
  end

  // The latency counts control edges after the one that takes the request, up to the one that raises reg_ack.
  task automatic timed_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] result, output int latency);
    @(posedge ctrl_clock) #0.2;
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    @(posedge ctrl_clock) #0.2 reg_request = 1'b0;
    latency = 1;
    while (!reg_ack && latency < 256) begin
      @(posedge ctrl_clock) #0.2;
      latency++;
    end
    tb_check(reg_ack, $sformatf("no acknowledge at %h", address));
    result = reg_read_data;
    access_error = reg_error;
  endtask

  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int latency;
    timed_access(write, address, data, result, latency);
    tb_check(!access_error, $sformatf("%s at %h refused", write ? "write" : "read", address));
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

  // HIGH-WATER MARK WITH THE CORE STALLED
  // The mark is read and written while the core domain is held in reset or its clock is stopped. An access
  // with no answer may take the 128-cycle wait and four more edges for the slave's request and acknowledge
  // registers, counted from an idle slave. Such a write is refused and such a read is not. Plants 1 to 11
  // each corrupt one expectation.
  localparam int ANSWER_WAIT = 128;
  localparam int NO_ANSWER_LIMIT = ANSWER_WAIT + 4;
  localparam logic [31:0] NO_ANSWER = 32'hFFFF_FFFF;
  localparam int STALL_CYCLES = 150;   // control cycles, longer than any access it meets
  localparam int STALL_OFFSETS = 24;
  localparam int STORE_WORDS = 2048;

  string high_water_case = "";
  int plant = 0;
  int first_batch = 60;   // events

  task automatic check_mark(input logic [31:0] value, input string what);
    tb_check(value != NO_ANSWER, {what, ": no answer from a running core"});
    if (value == NO_ANSWER) return;
    tb_check_equal(value & (plant == 9 ? '1 : ~32'h0FFF_01FF), 32'd0, {what, ": bits outside the two fields"});
    tb_check(value[27:16] <= (plant == 8 ? 16 : STORE_WORDS), $sformatf("%s: %0d words, more than the store holds", what, value[27:16]));
    tb_check_equal(value[8:0], (value[27:16] + 5) / 6 + (plant == 7 ? 1 : 0),
                   {what, ": events against words, rounded up"});
  endtask

  task automatic answered_read(output logic [31:0] value, input string what);
    int latency;
    timed_access(1'b0, 16'h000C, '0, value, latency);
    $display("INFO %s %0d", what, latency);
    tb_check(latency < (plant == 6 ? 8 : ANSWER_WAIT),
             $sformatf("%s: acknowledged %0d control cycles after the request with the core running", what, latency));
    check_mark(value, what);
  endtask

  task automatic stalled_access(input logic write, input string what, output logic [31:0] value);
    int latency;
    timed_access(write, 16'h000C, write ? 32'h5A5A_A5A5 : 32'd0, value, latency);
    $display("INFO %s %0d", what, latency);
    tb_check(latency <= NO_ANSWER_LIMIT - (plant == 2 ? 8 : 0),
             $sformatf("%s: acknowledged %0d control cycles after the request, over %0d", what, latency,
                       NO_ANSWER_LIMIT - (plant == 2 ? 8 : 0)));
    tb_check(access_error == (write && plant != 11),
             $sformatf("%s: error flag %0b with the core stalled", what, access_error));
  endtask

  task automatic stalled_read(input string what);
    logic [31:0] value;
    stalled_access(1'b0, what, value);
    tb_check_equal(value, plant == 1 ? 32'd0 : NO_ANSWER, {what, ": high-water mark"});
  endtask

  task automatic offer_words(input int limit);
    input_limit = limit;
    wait (next_word >= limit);
    repeat (1500) @(posedge core_clock);
  endtask

  // Stalls begin at a random point between edges. A reset ends just after a core edge, as reset_sync
  // releases it, and a stopped clock starts again with a whole phase.
  task automatic stall_core(input bit stop_clock, input bit hold_reset);
    #($urandom_range(1900) / 100.0);
    if (stop_clock) begin
      @(posedge core_clock) #($urandom_range(500) / 100.0);
      core_clock_enable = 1'b0;
    end
    if (hold_reset) core_reset = 1'b1;
  endtask

  task automatic release_core(input bit stop_clock, input bit hold_reset);
    core_clock_enable = 1'b1;
    if (hold_reset) begin
      repeat (stop_clock ? 4 : 1) @(posedge core_clock);
      #0.1 core_reset = 1'b0;
    end else begin
      @(posedge core_clock);
    end
  endtask

  // One stall held across a read, a write and a read, then a read in the first control cycle after its end.
  // The write must leave no trace, so after a clock stop alone the mark is the one read before it.
  task automatic stall_with_accesses(input bit stop_clock, input bit hold_reset, input string name,
                                     inout logic [31:0] mark);
    logic [31:0] value;
    repeat (32) @(posedge ctrl_clock);
    stall_core(stop_clock, hold_reset);
    repeat (4) @(posedge ctrl_clock);
    stalled_read({name, "_read"});
    stalled_access(1'b1, {name, "_write"}, value);
    stalled_read({name, "_read_after_write"});
    release_core(stop_clock, hold_reset);
    if (hold_reset) mark = '0;
    answered_read(value, {name, "_first_read_after"});
    tb_check_equal(value, plant == 3 ? 32'h1 : mark, {name, ": high-water mark after the stall"});
  endtask

  // A stall that begins 0 to 23 control cycles after a read's request, across the whole handshake. That read
  // may end either way, and the read in the first cycle after the stall must be answered.
  task automatic stall_sweep(input bit stop_clock, input bit hold_reset, input string name,
                             inout logic [31:0] mark);
    logic [31:0] value;
    for (int offset = 0; offset < STALL_OFFSETS; offset++) begin
      repeat (32) @(posedge ctrl_clock);
      fork
        begin
          stalled_access(1'b0, $sformatf("%s_%0d_read", name, offset), value);
          tb_check(value == NO_ANSWER && plant != 5 || value == mark,
                   $sformatf("%s_%0d: read cut by the stall returned %h", name, offset, value));
        end
        begin
          repeat (offset + 1) @(posedge ctrl_clock);
          stall_core(stop_clock, hold_reset);
          repeat (STALL_CYCLES) @(posedge ctrl_clock);
        end
      join
      release_core(stop_clock, hold_reset);
      if (hold_reset) mark = '0;
      answered_read(value, $sformatf("%s_%0d_first_read_after", name, offset));
      tb_check_equal(value, mark, $sformatf("%s_%0d: high-water mark after the stall", name, offset));
    end
  endtask

  task automatic high_water_stalls();
    logic [31:0] mark;
    int floor;

    offer_words(6 * first_batch);
    answered_read(mark, "read_before");
    tb_check(mark[27:16] > (plant == 10 ? STORE_WORDS : 0), "no word held before the stall");

    case (high_water_case)
      "core_reset": stall_with_accesses(1'b0, 1'b1, "core_reset", mark);
      "clock_stop": begin
        stall_with_accesses(1'b1, 1'b0, "clock_stop", mark);
        // A lost lock stops the clock and asserts the reset together.
        stall_with_accesses(1'b1, 1'b1, "lock_loss", mark);
      end
      "core_reset_sweep": stall_sweep(1'b0, 1'b1, "core_reset_sweep", mark);
      "clock_stop_sweep": stall_sweep(1'b1, 1'b0, "clock_stop_sweep", mark);
      default: tb_check(0, {"unknown high-water case ", high_water_case});
    endcase

    // The store gains at least 1 - 80 / 108.3 of an event for every event offered at the full core rate,
    // less the 18 words that can be on their way to the framer and one event on the link.
    offer_words(word_count);
    answered_read(mark, "read_after_traffic");
    floor = (word_count / 6 - first_batch) * 26 / 100 - 4 + (plant == 4 ? 400 : 0);
    tb_check(int'(mark[8:0]) >= floor,
             $sformatf("read_after_traffic: mark of %0d events, at least %0d expected", mark[8:0], floor));
  endtask

  // REFUSED WRITES
  // Normal writes, no-op writes, a high-water write with the core clock stopped and training commands around a
  // link reset, with no traffic in flight. Plants 12 and 13 each corrupt one expectation.
  localparam int TRAINING_WAIT = 300;   // control cycles, past the end of a 256-word training

  string register_case = "";

  task automatic checked_write(input logic [15:0] address, input logic [31:0] data, input bit refused,
                               input string what);
    logic [31:0] ignored;
    int latency;
    timed_access(1'b1, address, data, ignored, latency);
    $display("INFO %s_latency %0d", what, latency);
    tb_check(access_error == refused, $sformatf("%s: error flag %0b, expected %0b", what, access_error, refused));
  endtask

  task automatic checked_read(input logic [15:0] address, output logic [31:0] value, input string what);
    int latency;
    timed_access(1'b0, address, '0, value, latency);
    tb_check(!access_error, {what, ": read refused"});
  endtask

  task automatic check_trainings(input logic [31:0] expected, input string what);
    logic [31:0] value;
    repeat (TRAINING_WAIT) @(posedge ctrl_clock);
    checked_read(16'h0014, value, what);
    tb_check_equal(value, expected, {what, ": trainings"});
  endtask

  task automatic refused_writes();
    logic [31:0] mark, value, trainings;

    offer_words(6 * first_batch);
    answered_read(mark, "read_before");
    tb_check(mark[27:16] > 0, "no word held before the stall");

    // accepted and no-op writes
    checked_read(16'h0004, value, "status");
    tb_check_equal(value[0], 1'b1, "status: link domain out of reset");
    checked_write(16'h0004, 32'hFFFF_FFFF, 1'b0, "status_write");
    checked_write(16'h0008, 32'hFFFF_FFFF, 1'b0, "events_sent_write");
    checked_write(16'h0020, 32'hFFFF_FFFF, 1'b0, "unused_write");
    checked_write(16'h0000, 32'h0, 1'b0, "control_write_zero");

    // high-water write with the core clock stopped
    repeat (32) @(posedge ctrl_clock);
    stall_core(1'b1, 1'b0);
    repeat (4) @(posedge ctrl_clock);
    stalled_access(1'b1, "stopped_write", value);
    release_core(1'b1, 1'b0);
    answered_read(value, "stopped_first_read_after");
    tb_check_equal(value, mark, "stopped: high-water mark after the refused write");

    // high-water write with the core running
    checked_write(16'h000C, 32'h0, plant == 13, "high_water_write");
    answered_read(value, "read_after_clear");
    tb_check_equal(value, 32'd0, "high-water mark after an accepted write");

    // training command with the link running
    checked_read(16'h0014, trainings, "trainings_before");
    checked_write(16'h0000, 32'h1, 1'b0, "train_command");
    check_trainings(trainings + 1, "train_command");

    // training command during a link reset
    #($urandom_range(1900) / 100.0) link_reset = 1'b1;
    repeat (8) @(posedge ctrl_clock);
    checked_read(16'h0004, value, "status_in_link_reset");
    tb_check_equal(value[0], 1'b0, "status in link reset: link domain out of reset");
    checked_write(16'h0000, 32'h1, plant != 12, "train_in_link_reset");
    checked_write(16'h0000, 32'h0, 1'b0, "zero_in_link_reset");
    checked_write(16'h0000, 32'h1, plant != 12, "train_again_in_link_reset");
    @(posedge link_clock) #0.1 link_reset = 1'b0;
    check_trainings(trainings + 2, "after_link_reset");
    checked_read(16'h0004, value, "status_after_link_reset");
    tb_check_equal(value[0], 1'b1, "status after link reset: link domain out of reset");
    checked_write(16'h0000, 32'h1, 1'b0, "train_after_link_reset");
    check_trainings(trainings + 3, "train_after_link_reset");

    offer_words(word_count);
  endtask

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
    void'($value$plusargs("high_water_case=%s", high_water_case));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("first_batch=%d", first_batch));
    void'($value$plusargs("register_case=%s", register_case));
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

    if (high_water_case != "") high_water_stalls();
    if (register_case == "refused_writes") refused_writes();
    else if (register_case != "") tb_check(0, {"unknown register case ", register_case});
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
