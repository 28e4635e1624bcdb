// Testbench for the nested group flattener with a descriptor store modelled in the testbench.
`timescale 1ns / 1ps
module tb_flattener;

  `include "tb_check.svh"

  localparam int READ_LATENCY = 2;
  localparam int MAX_BEATS = 1 << 16;

  logic clock;
  tb_clock #(.PERIOD_NS(13.333)) clock_gen (.enable(1'b1), .clock(clock));
  logic reset = 1'b0;

  // PACKET STREAM
  logic        in_valid = 1'b0, in_ready;
  logic [71:0] in_beat = '0;

  // DESCRIPTOR STORE
  logic        lookup_request, lookup_done = 1'b0, lookup_known = 1'b0, lookup_bank = 1'b0;
  logic [15:0] lookup_template, lookup_schema, lookup_root_bound = '0;
  logic [10:0] lookup_address = '0, lookup_root_field_address = '0;
  logic [3:0]  lookup_group_count = '0, lookup_root_field_count = '0;
  logic        walker_read_enable, extractor_read_enable;
  logic [9:0]  walker_read_pair, extractor_read_pair;
  logic [63:0] walker_read_data, extractor_read_data;
  logic        swap_pending = 1'b0, swap_grant, swap_done = 1'b0, swap_bank = 1'b0;
  logic [31:0] swap_count = '0;

  // RAW EVENT BEATS
  logic         out_valid, out_ready = 1'b1, out_last;
  logic [127:0] out_header;
  logic [1:0]   out_field_valid, out_field_absent;
  logic [7:0]   out_field_index;
  logic [127:0] out_field_raw;
  logic [63:0]  out_field_spec, out_control;
  logic count_message, count_unknown_template, count_message_error, count_data_event, count_control_event;
  logic count_void, count_replacement, busy;

  flattener #(.CHANNEL(1'b`CHANNEL), .DESCRIPTOR_READ_LATENCY(READ_LATENCY)) dut (.*);

  // Two banks of 2,048 words. The active bank answers lookups and reads, and a swap flips it.
  logic [31:0] bank0 [2048], bank1 [2048];
  logic active = 1'b0;

  function automatic logic [31:0] read_bank(input logic which, input logic [10:0] address);
    return which ? bank1[address] : bank0[address];
  endfunction
  logic [63:0] walker_pipe [READ_LATENCY], extractor_pipe [READ_LATENCY];

  assign walker_read_data = walker_pipe[READ_LATENCY-1];
  assign extractor_read_data = extractor_pipe[READ_LATENCY-1];

  always @(posedge clock) begin
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      walker_pipe[i] <= walker_pipe[i-1];
      extractor_pipe[i] <= extractor_pipe[i-1];
    end
    walker_pipe[0] <= walker_read_enable ? {read_bank(active, {walker_read_pair, 1'b1}), read_bank(active, {walker_read_pair, 1'b0})}
                                         : 64'hBAD0_BAD0_BAD0_BAD0;
    extractor_pipe[0] <= extractor_read_enable
                           ? {read_bank(active, {extractor_read_pair, 1'b1}), read_bank(active, {extractor_read_pair, 1'b0})}
                           : 64'hBAD1_BAD1_BAD1_BAD1;
  end

  // LOOKUP
  // The answer comes lookup_delay + 1 cycles after the request. At most one lookup may be outstanding,
  // and a reset drops the one in progress.
  int lookups = 0;
  int lookup_delay = 2;
  int lookup_countdown = 0;
  bit lookup_outstanding = 1'b0;
  logic [15:0] template_id, schema_id;

  always @(posedge clock) begin
    if (reset) begin
      lookup_outstanding = 1'b0;
    end else if (lookup_request) begin
      tb_check(!lookup_outstanding, "lookup requested while one is outstanding");
      template_id = lookup_template;
      schema_id = lookup_schema;
      lookups++;
      lookup_outstanding = 1'b1;
      lookup_countdown = lookup_delay;
    end else if (lookup_countdown > 0) begin
      lookup_countdown--;
    end
    #0.2;
    lookup_done = 1'b0;
    if (lookup_outstanding && lookup_countdown == 0) begin
      logic [31:0] directory, header0, header1;
      lookup_outstanding = 1'b0;
      directory = template_id < 256 ? read_bank(active, 11'(template_id[7:0])) : '0;
      header0 = read_bank(active, directory[10:0]);
      header1 = read_bank(active, directory[10:0] + 11'd1);
      lookup_known = directory[31] && header0[15:0] == schema_id;
      lookup_address = directory[10:0];
      lookup_group_count = header0[19:16];
      lookup_root_bound = header1[15:0];
      lookup_root_field_address = header1[26:16];
      lookup_root_field_count = header1[30:27];
      lookup_bank = active;
      lookup_done = 1'b1;
    end
  end

  // SWAP
  // A swap is requested when a chosen beat has been taken, and it is carried out on the grant.
  int swap_at_beat = -1;
  int swap_again_at_beat = -1;
  int swaps = 0;
  always @(posedge clock) begin
    if (swap_grant && !reset) begin
      tb_check(swap_pending, "grant without a pending swap");
      repeat (2) @(posedge clock);
      #0.2;
      active = !active;
      swap_bank = active;
      swap_count = swap_count + 1;
      swap_pending = 1'b0;
      swap_done = 1'b1;
      swaps++;
      @(posedge clock) #0.2 swap_done = 1'b0;
    end
  end

  // INPUT
  logic [71:0] beats [MAX_BEATS];
  int beat_count = 0;
  int next_beat = 0;
  int input_busy = 0;
  int line_rate = 0;        // bytes per 1,000 cycles, 0 for as fast as the flattener takes them
  longint credit = 0;
  int cycle = 0;
  int stall_cycles = 0;     // cycles with a beat offered and refused
  int reset_at_beat = -1;
  int resume_beat = -1;
  int last_beat_cycle = 0;

  always @(posedge clock) begin
    cycle++;
    if (in_valid && !in_ready) stall_cycles++;
    if (in_valid && in_ready && !reset) begin
      if (line_rate > 0) credit -= 8000;
      next_beat++;
      last_beat_cycle = cycle;
      if (next_beat == swap_at_beat || next_beat == swap_again_at_beat) swap_pending = 1'b1;
    end
    if (line_rate > 0 && credit < 16000) credit += line_rate;
    #0.2;
    if (reset) tb_check(!in_ready, "in_ready during reset");
    in_valid = next_beat < beat_count && !reset && (line_rate == 0 || credit >= 8000)
               && (in_valid || $urandom_range(99) >= input_busy);
    in_beat = in_valid ? beats[next_beat] : '0;
  end

  // OUTPUT
  // Each event is written to the dump as its header, its control words and one line per field.
  int dump;
  int output_busy = 0;
  int events = 0;
  int event_beats = 0;
  logic [127:0] event_header;
  int last_event_cycle = 0;

  always @(posedge clock) begin
    if (out_valid && out_ready && !reset) begin
      if (event_beats == 0) begin
        event_header = out_header;
        $fdisplay(dump, "E %032h %016h", out_header, out_control);
      end else begin
        tb_check(out_header == event_header, "header changed inside an event");
      end
      for (int s = 0; s < 2; s++)
        if (out_field_valid[s])
          $fdisplay(dump, "F %0d %016h %0d %08h", out_field_index[4*s +: 4], out_field_raw[64*s +: 64],
                    out_field_absent[s], out_field_spec[32*s +: 32]);
      event_beats++;
      tb_check(event_beats <= 6, "event longer than six beats");
      if (out_last) begin
        $fdisplay(dump, "L");
        events++;
        event_beats = 0;
        last_event_cycle = cycle;
      end
    end
    if (reset) tb_check(!out_valid, "event beat during reset");
    #0.2 out_ready = $urandom_range(99) >= output_busy;
  end

  task automatic reset_in_traffic();
    wait (next_beat >= reset_at_beat);
    #($urandom_range(900) / 100.0);
    reset = 1'b1;
    repeat (4) @(posedge clock);
    #0.1 reset = 1'b0;
    $fdisplay(dump, "R");
    event_beats = 0;
    next_beat = resume_beat;
    // A beat is offered in the first cycle after the reset, and the flattener must take it.
    in_valid = 1'b1;
    in_beat = beats[next_beat];
    @(posedge clock);
    tb_check(in_ready, "flattener refused the first beat after reset");
  endtask

  string stimulus, bank_files [2], dump_file;
  int idle_limit = 3000;
  initial begin
    if (!$value$plusargs("beats=%s", stimulus) || !$value$plusargs("bank0=%s", bank_files[0])
        || !$value$plusargs("bank1=%s", bank_files[1]) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "beats, bank0, bank1 and dump files are required");
    void'($value$plusargs("beat_count=%d", beat_count));
    void'($value$plusargs("input_busy=%d", input_busy));
    void'($value$plusargs("output_busy=%d", output_busy));
    void'($value$plusargs("line_rate=%d", line_rate));
    void'($value$plusargs("swap_at_beat=%d", swap_at_beat));
    void'($value$plusargs("swap_again_at_beat=%d", swap_again_at_beat));
    void'($value$plusargs("reset_at_beat=%d", reset_at_beat));
    void'($value$plusargs("resume_beat=%d", resume_beat));
    void'($value$plusargs("lookup_delay=%d", lookup_delay));
    $readmemh(stimulus, beats, 0, beat_count - 1);
    $readmemh(bank_files[0], bank0);
    $readmemh(bank_files[1], bank1);
    dump = $fopen(dump_file, "w");
    fork tb_watchdog(50ms); join_none

    #1 reset = 1'b1;
    repeat (10) @(posedge clock);
    #0.1 reset = 1'b0;
    if (reset_at_beat >= 0) reset_in_traffic();
    wait (next_beat >= beat_count);
    repeat (300) @(posedge clock);
    while (cycle - last_event_cycle < idle_limit && !(busy === 1'b0 && cycle - last_event_cycle > 300))
      @(posedge clock);
    tb_check(busy === 1'b0, "flattener still busy at the end");
    $fclose(dump);
    $display("INFO events %0d cycles %0d stalls %0d lookups %0d swaps %0d last beat at %0d last event at %0d",
             events, cycle, stall_cycles, lookups, swaps, last_beat_cycle, last_event_cycle);
    tb_check(events > 0, "no event");
    tb_finish();
  end

endmodule
