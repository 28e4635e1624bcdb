// Testbench for the counter bank, with every counter on a source clock of its own.
`timescale 1ns / 1ps
module tb_counter_bank;

  `include "tb_check.svh"

  localparam int  COUNTERS     = `COUNTERS;
  localparam int  TALLY_BITS   = `TALLY_BITS;
  localparam int  READ_CYCLES  = `READ_CYCLES;
  localparam real SOURCE_RATIO = `SOURCE_RATIO;
  localparam int  INDEX_BITS   = $clog2(COUNTERS);
  localparam int  TALLY_LIMIT  = 2 ** TALLY_BITS - 1;

  // CLOCKS
  // The control clock is 50 MHz less 100 ppm. In the worst set every source runs at 125 MHz plus 100 ppm, the
  // ratio of the bank's bound. Each source is a little slower than the one before it and starts at its own
  // phase, so no two stay aligned. The mixed set puts every third counter on the core clock and every third
  // on the link clock, both 100 ppm fast. The narrow sets run at 80 MHz and at 110 MHz, for a bank of 4-bit
  // tallies whose parameters state a ratio of 1.6.
  localparam real CONTROL_PERIOD = 20.002;

  function automatic real source_period(int k);
    case (`CLOCKS)
      1: if (k % 3 == 1) return 13.3320 + 0.0003 * k;
         else if (k % 3 == 2) return 8.3325 + 0.0003 * k;
      2: return 12.4988 + 0.0003 * k;
      3: return 9.0900 + 0.0003 * k;
      default: ;
    endcase
    return 7.9992 + 0.0003 * k;
  endfunction

  logic [COUNTERS-1:0]   source_clock;
  logic [COUNTERS-1:0]   source_reset = '0;
  logic [COUNTERS-1:0]   increment = '0;
  logic                  control_clock;
  logic                  control_reset = 1'b0;
  logic                  read_enable = 1'b0;
  logic [INDEX_BITS-1:0] read_index = '0;
  logic [31:0]           read_count;

  for (genvar k = 0; k < COUNTERS; k++) begin : source
    tb_clock #(.PERIOD_NS(source_period(k)), .PHASE_NS(0.37 * k)) clock_gen (.enable(1'b1), .clock(source_clock[k]));
  end
  tb_clock #(.PERIOD_NS(CONTROL_PERIOD), .PHASE_NS(3.1)) control_clock_gen (.enable(1'b1), .clock(control_clock));

  counter_bank #(
    .COUNTERS(COUNTERS), .TALLY_BITS(TALLY_BITS), .SOURCE_RATIO(SOURCE_RATIO), .READ_CYCLES(READ_CYCLES)
  ) dut (.*);

  int plant = 0;
  int busy_percent = 50;
  bit running = 1'b0;
  int control_edges = 0;
  int read_edges = 0;   // control edges that ended a cycle with read_enable high

  // INCREMENT HISTORY
  // Every increment taken is stamped with the first control edge after it and with the read cycles counted
  // by then, because each read cycle in between adds an edge to the latency bound.
  typedef struct {
    int edge_stamp;
    int reads;
  } stamp_t;

  // Increments not yet older than the bound wait in a ring per counter. An array of queues kept only about one
  // increment in thirty under Verilator 5.046, which left the latency check almost empty.
  localparam int RING = 1024;

  int unsigned total [COUNTERS];
  int unsigned shown [COUNTERS];        // increments older than the latency bound
  bit          source_hold [COUNTERS];  // increment set by a reset task, not by the random draw
  stamp_t      ring [COUNTERS][RING];
  int          ring_head [COUNTERS];
  int          ring_tail [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : history
    initial begin
      total[k] = 0;
      shown[k] = 0;
      source_hold[k] = 1'b0;
      ring_head[k] = 0;
      ring_tail[k] = 0;
    end

    always @(posedge source_clock[k]) begin
      if (increment[k] && !source_reset[k]) begin
        total[k]++;
        tb_check(ring_tail[k] - ring_head[k] < RING, $sformatf("counter %0d: stamp ring full", k));
        if (plant != 6 || total[k] % 30 != 0) begin
          ring[k][ring_tail[k] % RING] = '{control_edges + 1, read_edges};
          ring_tail[k]++;
        end
      end
      #0.2 if (!source_hold[k]) increment[k] = running && $urandom_range(99) < busy_percent;
    end
  end

  // VISITS
  // The bank holds each visit in visit_valid, visit_index and visit_difference in the cycle that ends with
  // the write of its word. No difference may reach 2^TALLY_BITS - 1.
  int largest_difference = 0;
  int visits = 0;

  always @(posedge control_clock)
    if (!control_reset && dut.visit_valid === 1'b1) begin
      int difference;
      difference = int'(dut.visit_difference);
      visits++;
      if (difference > largest_difference) largest_difference = difference;
      tb_check(difference < TALLY_LIMIT - (plant == 2 ? 8 : 0),
               $sformatf("counter %0d: tally difference %0d at a visit, the limit is %0d", dut.visit_index,
                         difference, TALLY_LIMIT));
    end

  // CONTROL RESET LOSSES
  // A control reset clears every count. Increments taken six control edges before it or earlier are surely
  // lost, and every one taken after its release must be counted.
  int unsigned lost_floor [COUNTERS];
  int unsigned lost_ceiling [COUNTERS];
  int unsigned total_ring [6][COUNTERS];   // totals at the last six control edges
  bit reset_window = 1'b0;
  int edges_in_reset = 0;
  int first_read_edge = -1;

  initial
    for (int k = 0; k < COUNTERS; k++) begin
      lost_floor[k] = 0;
      lost_ceiling[k] = 0;
    end

  // READS
  // read_enable and read_index change just after a control edge, and read_count is taken at the next edge, as
  // the register slave takes it. Reads come in runs of read_run cycles with a free cycle after each run. They go
  // round the bank, now and then stay on one word for three rounds of the scanner, and now and then thin out.
  logic [31:0] previous [COUNTERS];
  int  reads = 0;
  int  least_slack = 1000;   // fewest edges left to the bound of an increment that a read missed
  int  first_cycle_reads = 0;
  int  read_run = READ_CYCLES;
  int  run_left = 0;
  int  dwell_left = 0;
  int  sparse_left = 0;
  int  scan_index = 0;
  logic [INDEX_BITS-1:0] forced_index;
  bit  force_next = 1'b0;
  bit  hold_index = 1'b0;

  initial
    for (int k = 0; k < COUNTERS; k++) previous[k] = '0;

  always @(posedge control_clock) begin
    int k;
    control_edges++;
    for (int c = 0; c < COUNTERS; c++) total_ring[control_edges % 6][c] = total[c];

    for (int c = 0; c < COUNTERS; c++)
      while (ring_head[c] != ring_tail[c]) begin
        stamp_t oldest;
        oldest = ring[c][ring_head[c] % RING];
        if (control_edges < oldest.edge_stamp + COUNTERS + 4 - (plant == 5 ? 2 : 0) + (read_edges - oldest.reads))
          break;
        shown[c]++;
        ring_head[c]++;
      end

    edges_in_reset = control_reset ? edges_in_reset + 1 : 0;

    k = int'(read_index);
    if (read_enable && k != wrapped) begin
      if (control_reset) begin
        if (edges_in_reset >= 2)
          tb_check_equal(read_count, 32'd0, $sformatf("counter %0d read during a control reset", k));
      end else if (control_edges == first_read_edge) begin
        first_cycle_reads++;
        tb_check_equal(read_count, plant == 3 ? 32'd1 : 32'd0,
                       $sformatf("counter %0d read in the first cycle after a control reset", k));
        previous[k] = read_count;
      end else begin
        logic [31:0] floor;
        reads++;
        floor = shown[k] + (plant == 1 ? 1 : 0);
        tb_check(read_count >= previous[k],
                 $sformatf("counter %0d fell from %0d to %0d", k, previous[k], read_count));
        tb_check(read_count <= total[k] - lost_floor[k],
                 $sformatf("counter %0d reads %0d, above the %0d increments made", k, read_count,
                           total[k] - lost_floor[k]));
        tb_check(reset_window || int'(floor) - int'(lost_ceiling[k]) <= 0 || read_count >= floor - lost_ceiling[k],
                 $sformatf("counter %0d reads %0d, behind %0d increments older than the latency bound", k,
                           read_count, floor - lost_ceiling[k]));
        if (lost_ceiling[k] == 0 && read_count >= shown[k] && read_count < ring_tail[k]) begin
          stamp_t missed;
          int     slack;
          missed = ring[k][read_count % RING];
          slack = missed.edge_stamp + COUNTERS + 4 + (read_edges - missed.reads) - control_edges;
          if (slack < least_slack) least_slack = slack;
        end
        previous[k] = read_count;
      end
    end

    // The read ending at this edge is not in the meantime of the increments it is checked against, so it
    // joins read_edges only after they have been judged.
    if (read_enable) read_edges++;

    #0.1;
    if (hold_index) begin
    end else if (read_enable && run_left == 0) begin
      read_enable = 1'b0;
    end else if (read_enable) begin
      run_left--;
      next_index();
    end else if (force_next) begin
      read_enable = 1'b1;
      read_index = forced_index;
      force_next = 1'b0;
      run_left = read_run - 1;
    end else if (sparse_left == 0 || $urandom_range(99) < 30) begin
      read_enable = 1'b1;
      run_left = read_run - 1;
      next_index();
    end
    if (sparse_left > 0) sparse_left--;
    else if ($urandom_range(999) < 5) sparse_left = 20 * COUNTERS;
  end

  task automatic next_index();
    if (dwell_left > 0) begin
      dwell_left--;
    end else begin
      scan_index = (scan_index + 1) % COUNTERS;
      read_index = INDEX_BITS'(scan_index);
      if ($urandom_range(99) < 2) dwell_left = 3 * COUNTERS;
    end
  endtask

  task automatic control_reset_pulse(input int cycles);
    #($urandom_range(999) / 100.0);
    control_reset = 1'b1;
    reset_window = 1'b1;
    for (int k = 0; k < COUNTERS; k++) begin
      lost_floor[k] = total_ring[(control_edges + 1) % 6][k];
      previous[k] = '0;
    end
    repeat (cycles) @(posedge control_clock);
    #0.1 control_reset = 1'b0;
    for (int k = 0; k < COUNTERS; k++) lost_ceiling[k] = total[k];
    first_read_edge = control_edges + 1;
    repeat (3) @(posedge control_clock);
    reset_window = 1'b0;
  endtask

  // SOURCE RESET
  // The counter is read in the first free read cycle after the release, and it takes an increment in the first
  // source cycle after it.
  bit sources_released = 1'b0;
  int source_reset_cycles [COUNTERS];   // length of a requested reset, 0 when none
  int source_resets_done = 0;

  initial
    for (int k = 0; k < COUNTERS; k++) source_reset_cycles[k] = 0;

  for (genvar k = 0; k < COUNTERS; k++) begin : source_resets
    initial begin
      wait (sources_released);
      @(posedge source_clock[k]) #0.1 source_reset[k] = 1'b0;
    end

    always begin
      wait (source_reset_cycles[k] > 0);
      #($urandom_range(999) / 100.0);
      source_reset[k] = 1'b1;
      repeat (source_reset_cycles[k]) @(posedge source_clock[k]);
      #0.1 source_reset[k] = 1'b0;
      source_hold[k] = 1'b1;
      increment[k] = 1'b1;
      forced_index = INDEX_BITS'(k);
      force_next = 1'b1;
      @(posedge source_clock[k]);
      #0.1 source_hold[k] = 1'b0;
      source_reset_cycles[k] = 0;
      source_resets_done++;
    end
  end

  task automatic source_reset_pulse(input int k, input int cycles);
    int done = source_resets_done;
    source_reset_cycles[k] = cycles;
    wait (source_resets_done == done + 1);
  endtask

  // WRAP AT 2^32
  // One word of the bank's LUT RAM is written from the testbench to just below 2^32, while its source is quiet
  // and no visit of it is under way. Writing the RAM this way is only fit for a test of the wrap. That counter
  // then steps across the wrap in bursts, its reads are checked against the preset word plus the increments
  // made since, and it leaves the traffic checks. Plant 7 expects the word to stop at 2^32 - 1, plant 8 allows
  // a read one increment fewer than made, and plant 9 expects a preset word one higher.
  localparam logic [31:0] WRAP_START = 32'hFFFF_FFEC;   // 2^32 - 20
  int wrapped = -1;
  logic [31:0] wrap_offset = '0;   // word less the increments counted

  task automatic read_word(input int k, output logic [31:0] value);
    @(posedge control_clock) #0.1;
    read_enable = 1'b1;
    read_index = INDEX_BITS'(k);
    @(posedge control_clock) value = read_count;
    #0.1 read_enable = 1'b0;
  endtask

  task automatic increment_burst(input int k, input int count);
    @(posedge source_clock[k]) #0.1 increment[k] = 1'b1;
    repeat (count) @(posedge source_clock[k]);
    #0.1 increment[k] = 1'b0;
  endtask

  function automatic logic [31:0] expected_word(int k);
    longint sum;
    sum = longint'(WRAP_START) + longint'(total[k] - (WRAP_START - wrap_offset));
    if (plant == 7 && sum > 32'hFFFF_FFFF) return 32'hFFFF_FFFF;
    return 32'(sum);
  endfunction

  task automatic wrap_counter(input int k);
    logic [31:0] value, progress, last_progress;
    string side;

    source_hold[k] = 1'b1;
    @(posedge source_clock[k]) #0.1 increment[k] = 1'b0;
    repeat (2 * COUNTERS + 8) @(posedge control_clock);
    #0.1 hold_index = 1'b1;
    read_enable = 1'b0;

    do @(posedge control_clock) #0.1;
    while (int'(dut.scan_index) == k || (dut.visit_valid && int'(dut.visit_index) == k));
    dut.words[k] = WRAP_START;
    wrap_offset = WRAP_START - total[k];
    wrapped = k;

    repeat (2 * COUNTERS) @(posedge control_clock);
    read_word(k, value);
    tb_check_equal(value, WRAP_START + (plant == 9 ? 1 : 0), $sformatf("counter %0d: preset word", k));

    // Reads every other cycle during each burst must only climb, modulo 2^32, and once the latency bound has
    // passed the word must hold every increment.
    last_progress = '0;
    for (int step = 0; step < 6; step++) begin
      fork
        increment_burst(k, 8);
        repeat (COUNTERS + 6) begin
          read_word(k, value);
          progress = value - WRAP_START;
          tb_check(progress >= last_progress
                   && progress <= total[k] + wrap_offset - WRAP_START - (plant == 8 ? 1 : 0),
                   $sformatf("counter %0d: read %h during a burst, %0d counted before, %0d made", k, value,
                             last_progress, total[k] + wrap_offset - WRAP_START));
          last_progress = progress;
        end
      join
      repeat (COUNTERS + 6) @(posedge control_clock);
      read_word(k, value);
      side = total[k] + wrap_offset < WRAP_START ? "after" : "before";
      tb_check_equal(value, expected_word(k), $sformatf("counter %0d %s the wrap", k, side));
      $display("INFO counter %0d word %h after %0d increments from the preset", k, value,
               total[k] + wrap_offset - WRAP_START);
    end

    source_hold[k] = 1'b0;
    hold_index = 1'b0;
  endtask

  string scenario = "traffic";

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("busy=%d", busy_percent));
    void'($value$plusargs("read_run=%d", read_run));
    fork tb_watchdog(5ms); join_none
    #1 source_reset = '1;
    control_reset = 1'b1;
    #(300.3);
    @(posedge control_clock) #0.1 control_reset = 1'b0;
    first_read_edge = control_edges + 1;
    sources_released = 1'b1;
    repeat (5) @(posedge control_clock);
    running = 1'b1;

    case (scenario)
      "traffic": #(200us);
      "full_rate": begin
        busy_percent = 100;
        #(100us);
      end
      "source_reset": begin
        busy_percent = 90;
        repeat (60) begin
          #($urandom_range(3000, 200) * 1.0);
          source_reset_pulse($urandom_range(COUNTERS - 1), $urandom_range(1, 70));
        end
      end
      "wrap": begin
        #(50us);
        wrap_counter(1);
        #(50us);
      end
      "control_reset": begin
        busy_percent = 100;
        repeat (30) begin
          #($urandom_range(4000, 500) * 1.0);
          control_reset_pulse($urandom_range(1, 10));
        end
      end
      default: tb_check(0, {"unknown scenario ", scenario});
    endcase

    #(2us);
    running = 1'b0;
    repeat (4 * COUNTERS + 8) @(posedge control_clock);

    // FINAL COUNTS
    @(posedge control_clock) #0.1 hold_index = 1'b1;
    read_enable = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      logic [31:0] count;
      @(posedge control_clock) #0.1;
      read_enable = 1'b1;
      read_index = INDEX_BITS'(k);
      @(posedge control_clock) count = read_count;
      #0.1 read_enable = 1'b0;
      if (k == wrapped) count -= wrap_offset;
      tb_check(count >= total[k] - lost_ceiling[k] && count <= total[k] - lost_floor[k],
               $sformatf("counter %0d: final count %0d, increments %0d, %0d to %0d of them before a control reset",
                         k, count, total[k], lost_floor[k], lost_ceiling[k]));
      if (scenario != "control_reset")
        tb_check_equal(count, total[k] + (plant == 4 ? 1 : 0), $sformatf("counter %0d: final count", k));
      tb_check(shown[k] == total[k] && ring_head[k] == ring_tail[k],
               $sformatf("counter %0d: %0d of %0d increments passed the latency bound", k, shown[k], total[k]));
      $display("INFO counter %0d increments %0d count %0d tracked %0d", k, total[k], count, shown[k]);
    end
    $display("INFO scenario %s reads %0d first-cycle reads %0d visits %0d largest difference %0d of %0d", scenario,
             reads, first_cycle_reads, visits, largest_difference, TALLY_LIMIT - 1);
    $display("INFO least slack %0d edges", least_slack);
    tb_check(reads > 1000, $sformatf("only %0d reads checked", reads));
    tb_finish();
  end

endmodule
