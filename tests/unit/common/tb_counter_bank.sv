// Testbench for the counter bank, with every counter on a source clock of its own.
`timescale 1ns / 1ps
module tb_counter_bank;

  `include "tb_check.svh"

  localparam int COUNTERS      = `COUNTERS;
  localparam int TALLY_BITS    = 6;
  localparam int INDEX_BITS    = $clog2(COUNTERS);
  localparam int LATENCY_EDGES = COUNTERS + 4;
  localparam int TALLY_LIMIT   = 2 ** TALLY_BITS - 1;

  // CLOCKS
  // The control clock is 50 MHz less 100 ppm and every receive clock 125 MHz plus 100 ppm, the worst ratio
  // of the bank's bound. Each source is a little slower than the one before it and starts at its own phase,
  // so no two stay aligned. The mixed set puts every third counter on the core clock and every third on
  // the link clock, both 100 ppm fast.
  localparam real CONTROL_PERIOD = 20.002;

  function automatic real source_period(int k);
    if (`MIXED && k % 3 == 1) return 13.3320 + 0.0003 * k;
    if (`MIXED && k % 3 == 2) return 8.3325 + 0.0003 * k;
    return 7.9992 + 0.0003 * k;
  endfunction

  logic [COUNTERS-1:0] source_clock;
  logic [COUNTERS-1:0] source_reset = '0;
  logic [COUNTERS-1:0] increment = '0;
  logic                control_clock;
  logic                control_reset = 1'b0;
  logic [INDEX_BITS-1:0] read_index = '0;
  logic [31:0]         read_count;

  for (genvar k = 0; k < COUNTERS; k++) begin : source
    tb_clock #(.PERIOD_NS(source_period(k)), .PHASE_NS(0.37 * k)) clock_gen (.enable(1'b1), .clock(source_clock[k]));
  end
  tb_clock #(.PERIOD_NS(CONTROL_PERIOD), .PHASE_NS(3.1)) control_clock_gen (.enable(1'b1), .clock(control_clock));

  counter_bank #(.COUNTERS(COUNTERS), .TALLY_BITS(TALLY_BITS)) dut (.*);

  int plant = 0;
  int busy_percent = 50;
  bit running = 1'b0;
  int control_edges = 0;

  // INCREMENT HISTORY
  // Every increment taken is stamped with the first control edge after it. The stamps give the latency
  // bound and the tally advance that the scanner can meet at a visit.
  int unsigned total [COUNTERS];
  bit          source_hold [COUNTERS];   // increment set by a reset task, not by the random draw
  int          stamps [COUNTERS][$];   // increments not yet older than the latency bound
  int          window [COUNTERS][$];   // increments of the last COUNTERS + 1 control periods
  int unsigned shown [COUNTERS];       // increments older than the latency bound
  int          largest_advance = 0;

  for (genvar k = 0; k < COUNTERS; k++) begin : history
    initial begin
      total[k] = 0;
      shown[k] = 0;
      source_hold[k] = 1'b0;
    end

    always @(posedge source_clock[k]) begin
      if (increment[k] && !source_reset[k]) begin
        total[k]++;
        stamps[k].push_back(control_edges + 1);
        window[k].push_back(control_edges + 1);
      end
      #0.2 if (!source_hold[k]) increment[k] = running && $urandom_range(99) < busy_percent;
    end
  end

  // CONTROL RESET LOSSES
  // A control reset clears every count. Increments taken six control edges before it or earlier are surely
  // lost, and those from the third control edge after its release on must all be counted.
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

  // CONTROL SIDE
  // read_index changes just after a control edge and read_count is taken at the next edge, before the
  // scanner's write of that edge lands, as a register slave would take it. A read of the word that the
  // scanner writes at that edge therefore sees the old word, and the read one edge later the new one.
  logic [31:0] previous [COUNTERS];
  int  reads = 0;
  int  first_cycle_reads = 0;
  int  dwell_left = 0;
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

    // tally advance between two visits
    for (int c = 0; c < COUNTERS; c++) begin
      int advance;
      while (window[c].size() > 0 && window[c][0] < control_edges - COUNTERS) void'(window[c].pop_front());
      advance = window[c].size() + 1;
      if (advance > largest_advance) largest_advance = advance;
      tb_check(advance < TALLY_LIMIT - (plant == 2 ? 20 : 0),
               $sformatf("counter %0d: tally can advance by %0d between visits, the limit is %0d", c, advance,
                         TALLY_LIMIT));
      while (stamps[c].size() > 0 && control_edges >= stamps[c][0] + LATENCY_EDGES) begin
        void'(stamps[c].pop_front());
        shown[c]++;
      end
    end

    edges_in_reset = control_reset ? edges_in_reset + 1 : 0;

    k = int'(read_index);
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
               $sformatf("counter %0d reads %0d, above the %0d increments made", k, read_count, total[k] - lost_floor[k]));
      tb_check(reset_window || int'(floor) - int'(lost_ceiling[k]) <= 0 || read_count >= floor - lost_ceiling[k],
               $sformatf("counter %0d reads %0d, behind %0d increments older than %0d control edges", k, read_count,
                         floor - lost_ceiling[k], LATENCY_EDGES));
      previous[k] = read_count;
    end

    // Reads go round the bank, and now and then stay on one word for three rounds of the scanner, so
    // that some of them meet the scanner's write of that word.
    #0.1;
    if (hold_index) begin
    end else if (force_next) begin
      read_index = forced_index;
      force_next = 1'b0;
    end else if (dwell_left > 0) begin
      dwell_left--;
    end else begin
      scan_index = (scan_index + 1) % COUNTERS;
      read_index = INDEX_BITS'(scan_index);
      if ($urandom_range(99) < 2) dwell_left = 3 * COUNTERS;
    end
  end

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
    first_read_edge = control_edges + 1;
    repeat (3) @(posedge control_clock);
    for (int k = 0; k < COUNTERS; k++) lost_ceiling[k] = total[k];
    reset_window = 1'b0;
  endtask

  // SOURCE RESET
  // The counter is read in the first control cycle after the release, and it takes an increment in the
  // first source cycle after it.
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

  string scenario = "traffic";

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("busy=%d", busy_percent));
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
    repeat (2 * LATENCY_EDGES) @(posedge control_clock);

    // FINAL COUNTS
    hold_index = 1'b1;
    for (int k = 0; k < COUNTERS; k++) begin
      @(posedge control_clock) #0.2 read_index = INDEX_BITS'(k);
      @(posedge control_clock) #0.2;
      tb_check(read_count >= total[k] - lost_ceiling[k] && read_count <= total[k] - lost_floor[k],
               $sformatf("counter %0d: final count %0d, increments %0d, %0d to %0d of them before a control reset",
                         k, read_count, total[k], lost_floor[k], lost_ceiling[k]));
      if (scenario != "control_reset")
        tb_check_equal(read_count, total[k] + (plant == 4 ? 1 : 0), $sformatf("counter %0d: final count", k));
      $display("INFO counter %0d increments %0d count %0d", k, total[k], read_count);
    end
    $display("INFO scenario %s reads %0d first-cycle reads %0d largest tally advance %0d", scenario, reads,
             first_cycle_reads, largest_advance);
    tb_check(reads > 1000, $sformatf("only %0d reads checked", reads));
    tb_finish();
  end

endmodule
