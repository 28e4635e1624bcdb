// Testbench for the packer's subscription filter, run from a script of traffic, register accesses and resets.
`timescale 1ns / 1ps
`ifndef CHANNEL
`define CHANNEL 1
`endif
`ifndef CAPACITY
`define CAPACITY 8
`endif
module tb_packer_filter;

  `include "tb_check.svh"

  localparam int BEAT_BITS    = 397;
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_WORDS    = 32768;
  localparam int MAX_EVENTS   = MAX_WORDS / 6;
  localparam int MAX_COMMANDS = 16384;
  localparam int WAIT_LIMIT   = 20000;   // core cycles without progress before a wait fails
  localparam int POLL_LIMIT   = 200;     // reads in one poll

  logic clock;
  logic control_clock;
  tb_clock #(.PERIOD_NS(13.333)) clock_gen (.enable(1'b1), .clock(clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(2.2)) control_clock_gen (.enable(1'b1), .clock(control_clock));
  logic reset = 1'b0;
  logic control_reset = 1'b0;
  logic config_reset = 1'b0;   // core-side copy of the board reset

  // RAW EVENT BEATS
  logic         raw_valid = 1'b0;
  logic         raw_ready;
  logic         raw_last;
  logic [127:0] raw_header;
  logic [1:0]   raw_field_valid;
  logic [7:0]   raw_field_index;
  logic [127:0] raw_field_raw;
  logic [1:0]   raw_field_absent;
  logic [63:0]  raw_field_spec;
  logic [63:0]  raw_control;
  logic [BEAT_BITS-1:0] beat = '0;

  assign {raw_control, raw_field_spec, raw_field_absent, raw_field_raw, raw_field_index, raw_field_valid,
          raw_header, raw_last} = beat;

  // BURST BUFFER WORDS
  logic        buffer_valid;
  logic        buffer_ready = 1'b1;
  logic [71:0] buffer_data;

  // REGISTER BUS
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_read_data;

  event_packer #(.CHANNEL(`CHANNEL), .CAPACITY(`CAPACITY)) dut (
    .clock, .reset, .config_reset,
    .in_valid(raw_valid), .in_ready(raw_ready), .in_last(raw_last), .in_header(raw_header),
    .in_field_valid(raw_field_valid), .in_field_index(raw_field_index), .in_field_raw(raw_field_raw),
    .in_field_absent(raw_field_absent), .in_field_spec(raw_field_spec), .in_control(raw_control),
    .out_valid(buffer_valid), .out_ready(buffer_ready), .out_word(buffer_data),
    .control_clock, .control_reset,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_ack, .reg_error, .reg_read_data
  );

  // SCRIPT AND EXPECTATION
  logic [BEAT_BITS-1:0] beats [MAX_BEATS];
  logic [71:0]          expected [MAX_WORDS];
  logic [31:0]          event_last_beat [MAX_EVENTS];   // beat that completes each expected event, or all ones
  logic [127:0]         commands [MAX_COMMANDS];
  int beat_count = 0;
  int word_count = 0;
  int event_count = 0;
  int command_count = 0;

  string plant = "";
  int plant_word = 0;
  int plant_bit = 0;
  bit plant_used = 1'b0;

  // CORE SIDE
  int cycle = 0;
  int beat_limit = 0;
  int next_beat = 0;
  int next_word = 0;
  int input_busy = 0;
  int output_busy = 0;
  int stall_cycles = 0;
  int accept_cycle [MAX_BEATS];
  int word_cycle [MAX_WORDS];
  int latency [MAX_EVENTS];
  bit reset_seen = 1'b0;

  // Input, output and the cycle count share one block, so a latency is counted in one clock without a race.
  always @(posedge clock) begin
    cycle++;
    if (reset && reset_seen) begin
      tb_check(!buffer_valid, "burst buffer write during reset");
      tb_check(!raw_ready, "in_ready during reset");
    end
    reset_seen = reset;
    if (!reset) begin
      if (raw_valid && raw_ready) begin
        accept_cycle[next_beat] = cycle;
        next_beat++;
      end
      if (buffer_valid && !buffer_ready) stall_cycles++;
      if (buffer_valid && buffer_ready) take_word();
    end
    #0.2;
    if (next_beat < beat_limit && !reset && (raw_valid || $urandom_range(99) >= input_busy)) begin
      raw_valid = 1'b1;
      beat = beats[next_beat];
    end else begin
      raw_valid = 1'b0;
    end
    buffer_ready = $urandom_range(99) >= output_busy;
  end

  task automatic take_word();
    logic [71:0] want;
    int event_index;
    event_index = next_word / 6;
    tb_check(next_word < word_count, $sformatf("stream: word %0d (%h) beyond the %0d expected", next_word, buffer_data,
                                               word_count));
    if (next_word < word_count) begin
      want = expected[next_word];
      if (plant == "word" && next_word == plant_word) begin
        want[plant_bit] = !want[plant_bit];
        plant_used = 1'b1;
      end
      tb_check_equal(128'(buffer_data), 128'(want), $sformatf("event %0d word %0d", event_index, next_word % 6));
      word_cycle[next_word] = cycle;
      if (next_word % 6 == 0 && event_last_beat[event_index] != '1)
        latency[event_index] = cycle - accept_cycle[event_last_beat[event_index]];
    end
    next_word++;
  endtask

  // ACCESS MONITOR
  // A request is sampled at one control edge and must be acknowledged at the next, or the one after for a read of
  // 0x010. No other edge may see reg_ack.
  int          control_edges = 0;
  bit          access_pending = 1'b0;
  int          ack_edge = 0;
  int          accesses_done = 0;
  bit          access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] ack_data;
  logic        ack_error;

  always @(posedge control_clock) begin
    bit expected_ack;
    control_edges++;
    if (control_reset) access_pending = 1'b0;
    expected_ack = access_pending && control_edges == ack_edge;
    tb_check(reg_ack === expected_ack,
             $sformatf("acknowledge: reg_ack %b at control edge %0d, expected %b (%s 0x%03h)", reg_ack, control_edges,
                       expected_ack, access_write ? "write" : "read", access_address));
    if (!control_reset) begin
      if (expected_ack) begin
        ack_data = reg_read_data;
        ack_error = reg_error;
        access_pending = 1'b0;
        accesses_done++;
      end
      if (reg_request === 1'b1) begin
        access_pending = 1'b1;
        ack_edge = control_edges + (!reg_write && reg_address == 16'h010 ? 2 : 1);
        access_write = reg_write;
        access_address = reg_address;
      end
    end
  end

  // REGISTER MASTER
  // A request is driven just after a control edge and held for one cycle. The address, write flag and data stay
  // until the acknowledge and are scrambled after it.
  bit aligned = 1'b0;

  task automatic align();
    @(posedge control_clock);
    #0.1;
    aligned = 1'b1;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    int done;
    if (!aligned) align();
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    done = accesses_done;
    align();
    reg_request = 1'b0;
    while (accesses_done == done) align();
    value = ack_data;
    error = ack_error;
    reg_write = 1'($urandom);
    reg_address = 16'($urandom);
    reg_write_data = $urandom;
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input bit refused);
    logic [31:0] value;
    logic error;
    bit want;
    want = refused;
    if (plant == "error" && refused && !plant_used) begin
      want = 1'b0;
      plant_used = 1'b1;
    end
    access(1'b1, address, data, value, error);
    tb_check(error === want, $sformatf("error flag: write of %h to 0x%03h acknowledged with reg_error %b, expected %b",
                                       data, address, error, want));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    logic error;
    if (plant == "read" && !plant_used) begin
      want[0] = !want[0];
      mask[0] = 1'b1;
      plant_used = 1'b1;
    end
    access(1'b0, address, 32'h0, value, error);
    tb_check(error === 1'b0, $sformatf("error flag: read of 0x%03h acknowledged with reg_error %b", address, error));
    tb_check_equal(128'(value & mask), 128'(want & mask), $sformatf("read 0x%03h under mask %h", address, mask));
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    logic error;
    int reads;
    if (plant == "poll" && !plant_used) begin
      want = want ^ mask;
      plant_used = 1'b1;
    end
    for (reads = 1; reads <= POLL_LIMIT; reads++) begin
      access(1'b0, address, 32'h0, value, error);
      tb_check(error === 1'b0, $sformatf("error flag: read of 0x%03h acknowledged with reg_error %b", address, error));
      if ((value & mask) === (want & mask)) break;
    end
    tb_check(reads <= POLL_LIMIT, $sformatf("poll: 0x%03h reads %h after %0d reads, expected %h under mask %h",
                                            address, value, POLL_LIMIT, want, mask));
  endtask

  // WAITS
  // A wait fails when the count it watches stops moving for WAIT_LIMIT core cycles. A wait that takes no time
  // leaves the register master aligned, so an access after a reset release keeps its control edge.
  task automatic wait_input();
    int idle = 0;
    int seen = next_beat;
    while (next_beat < beat_limit && idle < WAIT_LIMIT) begin
      @(posedge clock);
      aligned = 1'b0;
      idle = next_beat == seen ? idle + 1 : 0;
      seen = next_beat;
    end
    tb_check(next_beat >= beat_limit, $sformatf("input: %0d of %0d beats taken", next_beat, beat_limit));
  endtask

  task automatic wait_output(input int words);
    int idle = 0;
    int seen = next_word;
    while (next_word < words && idle < WAIT_LIMIT) begin
      @(posedge clock);
      aligned = 1'b0;
      idle = next_word == seen ? idle + 1 : 0;
      seen = next_word;
    end
    tb_check(next_word >= words, $sformatf("stream: %0d of %0d words written", next_word, words));
  endtask

  // RESETS
  // A core reset is released just after a core edge that falls before the next control edge, so an access
  // driven at once is sampled at the first control edge after the release.
  task automatic core_reset_on();
    @(posedge clock);
    #($urandom_range(600) / 100.0);
    reset = 1'b1;
    aligned = 1'b0;
  endtask

  task automatic core_reset_off(input int edge_after);
    align();
    @(posedge clock);
    #0.1 reset = 1'b0;
    repeat (edge_after - 1) align();
    aligned = 1'b1;
  endtask

  // The board reset asserts both domain resets together, and each is released on its own clock.
  task automatic board_reset_pulse(input int cycles);
    align();
    #($urandom_range(999) / 100.0);
    reset = 1'b1;
    control_reset = 1'b1;
    config_reset = 1'b1;
    stall_cycles = 0;
    repeat (cycles) @(posedge control_clock);
    #0.1 control_reset = 1'b0;
    @(posedge clock);
    #0.1 reset = 1'b0;
    config_reset = 1'b0;
    aligned = 1'b0;
  endtask

  task automatic control_reset_pulse(input int cycles);
    align();
    #($urandom_range(999) / 100.0);
    control_reset = 1'b1;
    repeat (cycles) @(posedge control_clock);
    #0.1 control_reset = 1'b0;
    aligned = 1'b1;
  endtask

  // CHECKS OVER THE STREAM
  task automatic check_rate(input int first, input int last, input int limit);
    int took;
    wait_output(last + 1);
    if (plant == "rate") limit -= 10;
    took = word_cycle[last] - word_cycle[first] + 1;
    tb_check(took <= limit, $sformatf("rate: words %0d to %0d took %0d core cycles, limit %0d", first, last, took,
                                      limit));
    $display("INFO rate words %0d to %0d in %0d core cycles", first, last, took);
  endtask

  task automatic check_latency(input int reference, input int measured, input int limit);
    if (plant == "latency") limit -= 100;
    wait_output(6 * measured + 1);
    tb_check(latency[measured] - latency[reference] <= limit,
             $sformatf("latency: event %0d took %0d cycles from last beat to first word, event %0d %0d, limit %0d more",
                       measured, latency[measured], reference, latency[reference], limit));
    $display("INFO latency event %0d %0d cycles, event %0d %0d cycles", reference, latency[reference], measured,
             latency[measured]);
  endtask

  task automatic show(input logic [15:0] address);
    logic [31:0] value;
    logic error;
    access(1'b0, address, 32'h0, value, error);
    tb_check(error === 1'b0, $sformatf("error flag: read of 0x%03h acknowledged with reg_error %b", address, error));
    $display("INFO read 0x%03h %h", address, value);
  endtask

  task automatic read_stalls();
    logic [31:0] value;
    logic error;
    access(1'b0, 16'h00C, 32'h0, value, error);
    tb_check(error === 1'b0, $sformatf("error flag: read of 0x00c acknowledged with reg_error %b", error));
    tb_check_equal(128'(value), 128'(stall_cycles + (plant == "stalls" ? 1 : 0)), "read 0x00c, stall cycles seen");
  endtask

  // SCRIPT
  localparam int END = 0, RELEASE = 1, WAIT_IN = 2, WAIT_OUT = 3, WRITE = 4, READ = 5, POLL = 6, IDLE_CONTROL = 7,
                 IDLE_CORE = 8, CORE_RESET_ON = 9, CORE_RESET_OFF = 10, CONTROL_RESET = 11, RATE = 12, LATENCY = 13,
                 BUSY = 14, READ_STALLS = 15, SHOW = 16, BOARD_RESET = 17;

  initial begin
    string beat_file, word_file, event_file, command_file;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_word=%d", plant_word));
    void'($value$plusargs("plant_bit=%d", plant_bit));
    void'($value$plusargs("beat_count=%d", beat_count));
    void'($value$plusargs("word_count=%d", word_count));
    void'($value$plusargs("event_count=%d", event_count));
    void'($value$plusargs("command_count=%d", command_count));
    if (!$value$plusargs("beats=%s", beat_file) || !$value$plusargs("words=%s", word_file)
        || !$value$plusargs("events=%s", event_file) || !$value$plusargs("commands=%s", command_file))
      $fatal(1, "beats, words, events and commands files are required");
    if (beat_count > MAX_BEATS || word_count > MAX_WORDS || command_count > MAX_COMMANDS || command_count < 1)
      $fatal(1, "script too large or empty");
    if (beat_count > 0) $readmemh(beat_file, beats, 0, beat_count - 1);
    if (word_count > 0) begin
      $readmemh(word_file, expected, 0, word_count - 1);
      $readmemh(event_file, event_last_beat, 0, event_count - 1);
    end
    $readmemh(command_file, commands, 0, command_count - 1);
    fork tb_watchdog(40ms); join_none

    // Both domains start in the board reset.
    #1 reset = 1'b1;
    control_reset = 1'b1;
    config_reset = 1'b1;
    fork
      begin
        repeat (10) @(posedge clock);
        #0.1 reset = 1'b0;
        config_reset = 1'b0;
      end
      begin
        repeat (10) @(posedge control_clock);
        #0.1 control_reset = 1'b0;
      end
    join
    repeat (4) align();

    for (int k = 0; k < command_count; k++) begin
      int op, a, b, c;
      op = int'(commands[k][127:96]);
      a = int'(commands[k][95:64]);
      b = int'(commands[k][63:32]);
      c = int'(commands[k][31:0]);
      case (op)
        END: break;
        RELEASE: beat_limit = a;
        WAIT_IN: wait_input();
        WAIT_OUT: wait_output(a);
        WRITE: write_check(16'(a), b, c[0]);
        READ: read_check(16'(a), b, c);
        POLL: poll(16'(a), b, c);
        IDLE_CONTROL: repeat (a) align();
        IDLE_CORE: begin
          repeat (a) @(posedge clock);
          aligned = 1'b0;
        end
        CORE_RESET_ON: core_reset_on();
        CORE_RESET_OFF: core_reset_off(a);
        CONTROL_RESET: control_reset_pulse(a);
        RATE: check_rate(a, b, c);
        LATENCY: check_latency(a, b, c);
        BUSY: begin
          input_busy = a;
          output_busy = b;
        end
        READ_STALLS: read_stalls();
        SHOW: show(16'(a));
        BOARD_RESET: board_reset_pulse(a);
        default: $fatal(1, "unknown command %0d at %0d", op, k);
      endcase
    end

    // WHOLE RUN
    input_busy = 0;
    output_busy = 0;
    beat_limit = beat_count;
    wait_input();
    wait_output(word_count);
    repeat (100) @(posedge clock);
    tb_check(next_word == word_count, $sformatf("stream: %0d words written, %0d expected", next_word, word_count));
    if (plant != "") tb_check(plant_used || plant == "rate" || plant == "latency" || plant == "stalls",
                              $sformatf("plant %s found nothing to change", plant));
    $display("INFO beats %0d words %0d commands %0d control edges %0d stall cycles %0d", next_beat, next_word,
             command_count, control_edges, stall_cycles);
    tb_finish();
  end

endmodule
