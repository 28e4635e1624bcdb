// Testbench for the packer's registers, read over the register bus against counts taken at its ports.
`timescale 1ns / 1ps
module tb_packer_registers;

  `include "tb_check.svh"

  localparam int BEAT_BITS    = 397;
  localparam int MAX_BEATS    = 8192;
  localparam int MAX_SEGMENTS = 32;
  localparam int BANK_WORDS   = 6;    // words of the packer's counter bank
  localparam int COUNTS       = 6;    // 0x000 to 0x014
  localparam int NULLS        = 4;
  localparam int DROPPED      = 5;
  localparam int CAPACITY     = 8;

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

  event_packer #(.CHANNEL(1'b0), .CAPACITY(CAPACITY)) dut (
    .clock, .reset, .config_reset,
    .in_valid(raw_valid), .in_ready(raw_ready), .in_last(raw_last), .in_header(raw_header),
    .in_field_valid(raw_field_valid), .in_field_index(raw_field_index), .in_field_raw(raw_field_raw),
    .in_field_absent(raw_field_absent), .in_field_spec(raw_field_spec), .in_control(raw_control),
    .out_valid(buffer_valid), .out_ready(buffer_ready), .out_word(buffer_data),
    .control_clock, .control_reset,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_ack, .reg_error, .reg_read_data
  );

  // STIMULUS
  logic [BEAT_BITS-1:0] beats [MAX_BEATS];
  logic [3:0]           beat_nulls [MAX_BEATS];   // null fields of a data event's beat
  logic [15:0]          segment_end [MAX_SEGMENTS];
  int beat_count = 0;
  int segment_count = 1;
  int beat_limit = 0;
  int next_beat = 0;
  int input_busy = 0;
  int output_busy = 0;
  bit hold_output = 1'b0;
  string plant = "";

  // COUNT HISTORY
  // Every increment is stamped with the first control edge after it and with the scanner holds counted by then.
  // An increment shows within BANK_WORDS + 4 edges plus one edge for each cycle in which a register access may
  // have held the scanner. Every request cycle and the second cycle of a 0x010 read are taken as holds. Null
  // fields are counted at their beat's acceptance and stamped only when their event's last word is taken,
  // because they enter the assembly somewhere in between. A dropped data event is known only when a later
  // control event is written, and it is counted and stamped then, with its null fields.
  typedef struct {
    int edge_stamp;
    int holds;
    int amount;
  } stamp_t;

  int control_edges = 0;
  int hold_edges = 0;
  int unsigned total [COUNTS];       // increments made since the last control reset
  int unsigned shown [COUNTS];       // increments older than the latency bound
  int unsigned run_total [COUNTS];   // increments made in the whole run
  int unsigned before_reset [COUNTS];

  // Waiting increments are kept in rings rather than in an array of queues, because Verilator 5.046 loses
  // entries of a queue in an array when the array index is a variable.
  localparam int RING = 1024;

  stamp_t ring [COUNTS][RING];
  int     ring_head [COUNTS];
  int     ring_tail [COUNTS];

  initial
    for (int k = 0; k < COUNTS; k++) begin
      total[k] = 0;
      shown[k] = 0;
      run_total[k] = 0;
      before_reset[k] = 0;
      ring_head[k] = 0;
      ring_tail[k] = 0;
    end

  function automatic void stamp(int k, int amount);
    ring[k][ring_tail[k] % RING] = '{control_edges + 1, hold_edges, amount};
    ring_tail[k]++;
  endfunction

  function automatic void count(int k, int amount);
    total[k] += amount;
    run_total[k] += amount;
    stamp(k, amount);
  endfunction

  function automatic bit counts_settled();
    for (int k = 0; k < COUNTS; k++)
      if (ring_head[k] != ring_tail[k]) return 1'b0;
    return 1'b1;
  endfunction

  // INPUT
  typedef struct {
    bit data;
    int nulls;
  } taken_t;

  int     event_nulls = 0;
  taken_t unsent [$];      // events taken in and not yet written or dropped
  int cycle = 0;
  int first_rate_beat = -1;
  int first_rate_cycle = -1;
  int last_rate_cycle = -1;
  int rate_beats = 0;

  always @(posedge clock) begin
    cycle++;
    if (raw_valid && raw_ready && !reset) begin
      int nulls;
      nulls = int'(beat_nulls[next_beat]);
      total[NULLS] += nulls;
      run_total[NULLS] += nulls;
      event_nulls += nulls;
      if (raw_last) begin
        unsent.push_back('{raw_header[7:0] == 8'h01, event_nulls});
        event_nulls = 0;
      end
      if (first_rate_beat >= 0 && next_beat >= first_rate_beat) begin
        if (first_rate_cycle < 0) first_rate_cycle = cycle;
        last_rate_cycle = cycle;
        rate_beats++;
      end
      next_beat++;
    end
    #0.2;
    if (next_beat < beat_limit && !reset && (raw_valid || $urandom_range(99) >= input_busy)) begin
      raw_valid = 1'b1;
      beat = beats[next_beat];
    end else begin
      raw_valid = 1'b0;
    end
  end

  // OUTPUT
  int   word_in_event = 0;
  logic [7:0] event_type = '0;
  int   held_cycles = 0;
  int   held_offers = 0;
  int   swap_events = 0;

  function automatic int waiting_data();
    int waiting = 0;
    foreach (unsent[i]) waiting += int'(unsent[i].data);
    return waiting;
  endfunction

  // Data events are written in the order taken, less those dropped, so every data event still waiting ahead
  // of a written control event was dropped. The subscription swap event is made by the packer itself.
  task automatic written(input logic [7:0] kind);
    taken_t oldest;
    if (kind == 8'h0A) begin
      swap_events++;
      return;
    end
    while (unsent.size() > 0 && unsent[0].data && kind != 8'h01) begin
      oldest = unsent.pop_front();
      count(DROPPED, 1);
      stamp(NULLS, oldest.nulls);
    end
    tb_check(unsent.size() > 0 && unsent[0].data == ((kind == 8'h01) ^ (plant == "stream")),
             $sformatf("stream: event of type 0x%02h written with %0d events waiting", kind, unsent.size()));
    if (unsent.size() > 0) begin
      oldest = unsent.pop_front();
      stamp(NULLS, oldest.nulls);
    end
  endtask

  always @(posedge clock) begin
    if (!reset) begin
      if (buffer_valid && !buffer_ready) count(3, 1);
      if (hold_output && (held_cycles > 0 || buffer_valid)) begin
        held_cycles++;
        if (buffer_valid) held_offers++;
      end
      if (buffer_valid && buffer_ready) begin
        if (word_in_event == 0) event_type = buffer_data[7:0];
        if (word_in_event == 5) begin
          count(0, 1);
          count(event_type == 8'h01 ? 1 : 2, 1);
          written(event_type);
        end
        word_in_event = (word_in_event + 1) % 6;
      end
    end
    #0.2 buffer_ready = !hold_output && $urandom_range(99) >= output_busy;
  end

  function automatic bit traffic_done();
    return next_beat == beat_limit && !raw_valid && unsent.size() == 0 && word_in_event == 0;
  endfunction

  // ACCESS MONITOR
  // An access starts at the control edge that samples its request and must be acknowledged at the next edge,
  // or the one after for a read of 0x010. No other edge may see reg_ack. The value of a counter read must lie
  // between the increments shown at the request edge and those made by the acknowledge edge. Only a write that
  // the bench makes to be refused may see reg_error.
  typedef struct {
    bit          write;
    logic [15:0] address;
    int          ack_edge;
    int unsigned floor;
    int unsigned made;     // increments made by the request edge
    bit          first_cycle;
    bit          refused;
  } access_t;

  access_t     access_now;
  bit          refusal = 1'b0;   // the access in request is made to be refused
  bit          access_pending = 1'b0;
  int          accesses_done = 0;
  int          pair_second_edge = -1;
  int          first_cycle_edge = -1;
  logic [31:0] read_value;
  logic [31:0] previous [COUNTS];
  int          bounded_reads = 0;
  int          exact_reads = 0;
  int          first_cycle_reads = 0;

  initial
    for (int k = 0; k < COUNTS; k++) previous[k] = '0;

  function automatic bit is_counter(logic [15:0] address);
    return address[15:5] == '0 && address[1:0] == 2'b00 && address[4:2] <= 3'd5;
  endfunction

  // Offsets whose writes the filter acts on or refuses
  function automatic bit is_filter_write(logic [15:0] address);
    return address == 16'h020 || address == 16'h028 || address[15:8] == 8'h01;
  endfunction

  function automatic bit is_pair(bit write, logic [15:0] address);
    return !write && address == 16'h010;
  endfunction

  always @(posedge control_clock) begin
    bit expected_ack;
    control_edges++;
    if (reg_request === 1'b1 || control_edges == pair_second_edge) hold_edges++;

    for (int k = 0; k < COUNTS; k++)
      while (ring_head[k] != ring_tail[k]) begin
        stamp_t oldest;
        oldest = ring[k][ring_head[k] % RING];
        if (control_edges < oldest.edge_stamp + BANK_WORDS + 4 + (hold_edges - oldest.holds)) break;
        shown[k] += oldest.amount;
        ring_head[k]++;
      end

    if (control_reset) access_pending = 1'b0;
    expected_ack = access_pending && control_edges == access_now.ack_edge;
    tb_check(reg_ack === expected_ack,
             $sformatf("acknowledge: reg_ack %b at control edge %0d, expected %b (%s 0x%03h)", reg_ack,
                       control_edges, expected_ack, access_now.write ? "write" : "read", access_now.address));
    if (!control_reset) begin
      if (expected_ack) begin
        if (reg_ack === 1'b1) judge(access_now);
        access_pending = 1'b0;
        accesses_done++;
      end
      if (reg_request === 1'b1) begin
        int k;
        int delay;
        k = is_counter(reg_address) ? int'(reg_address[4:2]) : 0;
        delay = is_pair(reg_write, reg_address) ? (plant == "acknowledge" ? 1 : 2) : 1;
        access_now = '{reg_write, reg_address, control_edges + delay, shown[k], total[k],
                       control_edges == first_cycle_edge, refusal};
        access_pending = 1'b1;
        if (is_pair(reg_write, reg_address)) pair_second_edge = control_edges + 1;
      end
    end
  end

  // FILTER STATE
  // The filter registers change only through the bench's own writes. While one of its changes is on its way
  // the filter registers are left to the task that made it.
  bit         filter_steady = 1'b1;
  bit         wanted_enable = 1'b0;
  bit         active_bank = 1'b0;
  int         change_count = 0;
  int         bank_count [2] = '{0, 0};
  int         swaps_expected = 0;

  function automatic logic [31:0] status_expected();
    return {8'h00, 8'(CAPACITY + (plant == "status" ? 1 : 0)), 8'(change_count), 4'h0, 1'b0, wanted_enable,
            1'b0, active_bank};
  endfunction

  localparam logic [31:0] STATUS_FIELDS = 32'h00FF_FF07;   // bit 3 only where the core's reset is known

  task automatic judge_filter(input logic [15:0] address, input logic [31:0] value);
    string name = $sformatf("0x%03h", address);
    if (address == 16'h020) begin
      if (filter_steady)
        tb_check_equal(128'(value[1:0]), {127'd0, wanted_enable}, "filter control 0x020 bits 1:0");
    end else if (address == 16'h024) begin
      if (filter_steady)
        tb_check_equal(128'(value & STATUS_FIELDS), 128'(status_expected()), "filter status 0x024");
    end else if (address == 16'h028) begin
      if (filter_steady)
        tb_check_equal(128'(value[5:0]), 128'(bank_count[!active_bank] + (plant == "shadow" ? 1 : 0)),
                       "shadow count 0x028");
    end else if (address[15:8] == 8'h01) begin
      tb_check_equal(128'(value), plant == "ids" ? 128'd1 : 128'd0, {"shadow ID ", name, " reads zero"});
    end else begin
      tb_check_equal(128'(value), plant == "unused" ? 128'd1 : 128'd0, {"unused offset ", name, " reads zero"});
    end
  endtask

  task automatic judge(access_t access);
    logic [31:0] value;
    int unsigned floor;
    int unsigned ceiling;
    int unsigned possible;   // a dropped event may be counted before the bench knows of it
    int          k;
    string       name;

    name = $sformatf("0x%03h", access.address);
    tb_check(reg_error === (access.refused ^ (plant == "error" && access.write)),
             $sformatf("error flag: %s of %s acknowledged with reg_error %b", access.write ? "write" : "read", name,
                       reg_error));
    if (access.write) return;
    value = reg_read_data;
    read_value = value;
    if (!is_counter(access.address)) begin
      judge_filter(access.address, value);
      return;
    end

    k = int'(access.address[4:2]);
    floor = plant == "behind" ? access.made : access.floor;
    possible = total[k] + (k == DROPPED ? waiting_data() : 0);
    ceiling = plant == "ahead" ? access.floor : possible;
    if (access.first_cycle) begin
      first_cycle_reads++;
      tb_check_equal(128'(value), 128'(plant == "first_cycle" ? before_reset[k] : total[k]),
                     {"first cycle after the control reset: ", name});
    end else if (access.floor == possible) begin
      exact_reads++;
      tb_check_equal(128'(value), 128'(total[k] + (plant == "exact" && k == NULLS ? 1 : 0)
                                      + (plant == "dropped" && k == DROPPED ? 1 : 0)),
                     {"exact: ", name, " with no increment pending"});
    end else begin
      bounded_reads++;
      tb_check(value >= floor, $sformatf("behind: %s reads %0d, %0d increments are older than the bound", name,
                                         value, floor));
      tb_check(value <= ceiling, $sformatf("ahead: %s reads %0d, only %0d increments made", name, value,
                                           ceiling));
    end
    tb_check(plant == "fell" ? value > previous[k] : value >= previous[k],
             $sformatf("fell: %s from %0d to %0d", name, previous[k], value));
    previous[k] = value;
  endtask

  // REGISTER MASTER
  // Requests are driven just after a control edge and held for one cycle. The next request comes at the
  // earliest in the cycle after the acknowledge, as the bus master makes it.
  task automatic align();
    @(posedge control_clock);
    #0.1;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input int gap,
                        input logic [31:0] data = $urandom, input bit refused = 1'b0);
    int done;
    repeat (gap) align();
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    refusal = refused;
    done = accesses_done;
    align();
    reg_request = 1'b0;
    refusal = 1'b0;
    while (accesses_done == done) align();
    reg_write = 1'($urandom);
    reg_address = 16'($urandom);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 0);
    value = read_value;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input bit refused = 1'b0);
    access(1'b1, address, 0, data, refused);
  endtask

  // Mostly counter reads, a third of them of 0x010, with the other offsets and writes among them. Random
  // writes go only to the counters, the status and unused offsets, where they must change nothing.
  task automatic random_access(input int gap);
    int draw = $urandom_range(99);
    logic [15:0] address;
    if (draw < 35) access(1'b0, 16'h010, gap);
    else if (draw < 80) access(1'b0, 16'(4 * $urandom_range(3)), gap);
    else if (draw < 90) access(1'b0, 16'(4 * $urandom_range(5, 511)), gap);
    else begin
      do address = 16'(4 * $urandom_range(511));
      while (is_filter_write(address));
      access(1'b1, address, gap);
    end
  endtask

  // QUIET READS
  // With nothing in flight every counter is exact, 0x000 is the sum of 0x004 and 0x008, unused offsets read
  // zero, and writes to them and to read-only registers change nothing.
  localparam logic [15:0] UNUSED [8] = '{16'h018, 16'h01C, 16'h02C, 16'h040, 16'h0FC, 16'h200, 16'h400, 16'h7FC};

  task automatic quiet_reads();
    logic [31:0] value [COUNTS];
    logic [31:0] ignored;

    for (int k = 0; k < COUNTS; k++) read(16'(4 * k), value[k]);
    tb_check(value[0] == value[1] + value[2] + (plant == "sum" ? 1 : 0),
             $sformatf("sum: 0x000 reads %0d, 0x004 and 0x008 %0d and %0d", value[0], value[1], value[2]));
    foreach (UNUSED[i]) read(UNUSED[i], ignored);
    for (int k = 0; k < COUNTS; k++) access(1'b1, 16'(4 * k), 0);
    access(1'b1, 16'h024, 0);
    access(1'b1, UNUSED[$urandom_range(7)], 0);
    for (int k = COUNTS - 1; k >= 0; k--) read(16'(4 * k), ignored);
    read(16'h020, ignored);
    read(16'h024, ignored);
    read(16'h028, ignored);
    for (int gap = 0; gap < 4; gap++) access(1'b0, 16'h010, gap);
    access(1'b0, 16'h010, 0);
    access(1'b0, 16'h000, 0);
    access(1'b0, 16'h010, 0);
  endtask

  task automatic settle();
    while (!(traffic_done() && counts_settled())) align();
  endtask

  // FILTER REGISTERS
  // The filter is turned on after the first segment and off after the second, so 0x014 counts the data events
  // dropped in between. Every segment then ends with an end of packet, so each change is made at once.
  localparam int POLL_LIMIT  = 100;    // reads of 0x024 while a change is made
  localparam int EVENT_LIMIT = 1000;   // control cycles for the swap event to be written
  bit filter_cases = 1'b0;

  task automatic change(input logic [31:0] data, input string what);
    logic [31:0] value;
    bit          event_sent;
    filter_steady = 1'b0;
    event_sent = wanted_enable || data[0];
    write(16'h020, data);
    read(16'h024, value);
    tb_check(value[1] === (plant != "pending"),
             $sformatf("change pending: 0x024 reads %h in the first read after %s", value, what));

    if (data[1]) active_bank = !active_bank;
    wanted_enable = data[0];
    if (event_sent) begin
      change_count++;
      swaps_expected++;
    end
    for (int poll = 0; poll < POLL_LIMIT && (value & STATUS_FIELDS) != status_expected(); poll++)
      read(16'h024, value);
    tb_check_equal(128'(value & 32'h00FF_FF0F), 128'(status_expected()), {"change made: 0x024 after ", what});

    for (int wait_cycles = 0; wait_cycles < EVENT_LIMIT && swap_events != swaps_expected; wait_cycles++) align();
    settle();
    filter_steady = 1'b1;
  endtask

  // The set's effect on the stream belongs to the filter's own testbench. Here the IDs read zero, the count
  // reads back from 0x028, and a count above the capacity is refused and changes nothing.
  task automatic load_set();
    logic [31:0] ignored;
    write(16'h100, 32'h0000_1234);
    write(16'h104, 32'h00AB_CDEF);
    write(16'h028, 32'd2);
    bank_count[!active_bank] = 2;
    read(16'h100, ignored);
    read(16'h104, ignored);
    read(16'h028, ignored);
    write(16'h028, 32'(CAPACITY + 1), 1'b1);
    read(16'h028, ignored);
  endtask

  task automatic filter_on();
    logic [31:0] ignored;
    read(16'h020, ignored);
    read(16'h024, ignored);
    read(16'h028, ignored);

    // no change, so nothing pending
    write(16'h020, 32'h0);
    read(16'h024, ignored);

    // A swap with the filter off and staying off is made at once and sends no swap event.
    change(32'h2, "a swap with the filter off");
    load_set();
    change(32'h3, "a swap that turns the filter on");
    quiet_reads();
  endtask

  task automatic filter_off();
    change(32'h0, "a write that turns the filter off");
    quiet_reads();
    tb_check(run_total[DROPPED] > (plant == "no_drops" ? 1000 : 0),
             $sformatf("no drops: %0d data events dropped while the filter was on", run_total[DROPPED]));
  endtask

  // RESETS
  // Traffic is stopped around a control reset, so every count must read zero after it.
  task automatic control_reset_pulse(input int cycles);
    #($urandom_range(999) / 100.0);
    control_reset = 1'b1;
    for (int k = 0; k < COUNTS; k++) begin
      before_reset[k] = total[k];
      if (plant != "first_cycle") begin
        total[k] = 0;
        shown[k] = 0;
        ring_head[k] = ring_tail[k];
      end
      previous[k] = '0;
    end
    repeat (cycles) @(posedge control_clock);
    #0.1 control_reset = 1'b0;
    first_cycle_edge = control_edges + 1;
  endtask

  bit core_resetting = 1'b0;

  task automatic core_reset_pulse(input int cycles);
    core_resetting = 1'b1;
    @(posedge clock);
    #($urandom_range(600) / 100.0);
    reset = 1'b1;
    repeat (cycles) @(posedge clock);
    #0.1 reset = 1'b0;
    core_resetting = 1'b0;
  endtask

  // SCENARIOS
  string scenario = "known";
  localparam int HOLD_CYCLES = 900;
  localparam int IDLE_LIMIT  = 12;    // core cycles without a beat while the events arrive
  int    expected [COUNTS];
  localparam logic [16:0] FIRST_ACCESS [9] = '{17'h00000, 17'h00004, 17'h00008, 17'h0000C, 17'h00010, 17'h00014,
                                               17'h0001C, 17'h10010, 17'h10000};   // write flag, address

  task automatic segment(input int s, input int gap);
    beat_limit = int'(segment_end[s]);
    while (!traffic_done()) random_access(gap < 0 ? $urandom_range(12) : gap);
    settle();
    quiet_reads();
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%s", plant));
    filter_cases = $test$plusargs("filter_cases");
    void'($value$plusargs("input_busy=%d", input_busy));
    void'($value$plusargs("output_busy=%d", output_busy));
    void'($value$plusargs("beat_count=%d", beat_count));
    void'($value$plusargs("segment_count=%d", segment_count));
    void'($value$plusargs("events=%d", expected[0]));
    void'($value$plusargs("data=%d", expected[1]));
    void'($value$plusargs("control=%d", expected[2]));
    void'($value$plusargs("nulls=%d", expected[NULLS]));
    expected[3] = -1;
    expected[DROPPED] = -1;
    begin
      string beat_file, null_file, segment_file;
      if (!$value$plusargs("beats=%s", beat_file) || !$value$plusargs("beat_nulls=%s", null_file)
          || !$value$plusargs("segments=%s", segment_file))
        $fatal(1, "beats, beat_nulls and segments files are required");
      $readmemh(beat_file, beats, 0, beat_count - 1);
      $readmemh(null_file, beat_nulls, 0, beat_count - 1);
      $readmemh(segment_file, segment_end, 0, segment_count - 1);
    end
    fork tb_watchdog(20ms); join_none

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

    case (scenario)
      "known":
        for (int s = 0; s < segment_count; s++) begin
          segment(s, -1);
          if (filter_cases && s == 0) filter_on();
          if (filter_cases && s == 1) filter_off();
        end

      "back_to_back":
        for (int s = 0; s < segment_count; s++) segment(s, 0);

      "control_reset":
        for (int s = 0; s < segment_count; s++) begin
          logic [16:0] first;
          segment(s, -1);
          if (s == segment_count - 1) break;
          first = FIRST_ACCESS[s % 9];
          control_reset_pulse($urandom_range(1, 10));
          access(first[16], first[15:0], 0);
          quiet_reads();
        end

      // The burst buffer refuses words for HOLD_CYCLES core cycles, so 0x00C counts in every core cycle.
      // Then events of twelve absent fields arrive back to back, and a beat of two null fields enters the
      // assembly in every core cycle once the packer runs at its rate of an event every six cycles.
      "every_cycle": begin
        hold_output = 1'b1;
        beat_limit = int'(segment_end[0]);
        while (held_cycles < HOLD_CYCLES) random_access(0);
        hold_output = 1'b0;
        tb_check(held_offers == held_cycles - (plant == "offered" ? 1 : 0),
                 $sformatf("offered: a word in %0d of %0d core cycles held", held_offers, held_cycles));
        while (!traffic_done()) random_access(0);
        settle();
        quiet_reads();

        input_busy = 0;
        output_busy = 0;
        first_rate_beat = int'(segment_end[0]);
        beat_limit = int'(segment_end[1]);
        while (!traffic_done()) begin
          if ($urandom_range(99) < 70) access(1'b0, 16'h010, 0);
          else random_access(0);
        end
        tb_check(last_rate_cycle - first_rate_cycle + 1 - rate_beats <= (plant == "beat_rate" ? -1 : IDLE_LIMIT),
                 $sformatf("beat rate: %0d beats in %0d core cycles", rate_beats,
                           last_rate_cycle - first_rate_cycle + 1));
        settle();
        quiet_reads();
      end

      // A core reset stops increments but clears no count.
      "core_reset":
        for (int s = 0; s < segment_count; s++) begin
          segment(s, -1);
          if (s == segment_count - 1) break;
          fork
            core_reset_pulse($urandom_range(2, 40));
            begin
              align();
              while (core_resetting || reset) random_access(0);
            end
          join
          quiet_reads();
        end

      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    // WHOLE RUN
    // The swap events join the control events, and the dropped data events leave the written ones.
    if (filter_cases && segment_count < 2) $fatal(1, "the filter cases need two segments");
    expected[0] += swaps_expected - int'(run_total[DROPPED]);
    expected[1] -= int'(run_total[DROPPED]);
    expected[2] += swaps_expected;
    for (int k = 0; k < COUNTS; k++)
      if (expected[k] >= 0)
        tb_check(int'(run_total[k]) == expected[k] + (plant == "traffic" && k == 0 ? 1 : 0),
                 $sformatf("traffic: %0d increments of 0x%03h seen at the ports, %0d expected", run_total[k], 4 * k,
                           expected[k]));
    tb_check(swap_events == swaps_expected + (plant == "swaps" ? 1 : 0),
             $sformatf("swap events: %0d written, %0d expected", swap_events, swaps_expected));
    $display("INFO scenario %s accesses %0d bounded reads %0d exact reads %0d first-cycle reads %0d stall cycles %0d",
             scenario, accesses_done, bounded_reads, exact_reads, first_cycle_reads, run_total[3]);
    $display("INFO dropped %0d swap events %0d", run_total[DROPPED], swap_events);
    if (first_rate_cycle >= 0)
      $display("INFO %0d beats in %0d core cycles", rate_beats, last_rate_cycle - first_rate_cycle + 1);
    tb_finish();
  end

endmodule
