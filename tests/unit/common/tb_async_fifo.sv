// Testbench for the dual-clock FIFO and its reset handshake.
`timescale 1ns / 1ps
module tb_async_fifo;

  `include "tb_check.svh"

  localparam int WIDTH = 36;
  localparam int DEPTH_LOG2 = `DEPTH_LOG2;
  localparam int READABLE_EDGES = DEPTH_LOG2 >= 6 ? 5 : 4;   // block RAM storage adds a stage

  // CLOCKS
  logic write_clock, read_clock;
  logic write_clock_enable = 1'b1;
  tb_clock #(.PERIOD_NS(`WRITE_PERIOD)) write_clock_gen (.enable(write_clock_enable), .clock(write_clock));
  tb_clock #(.PERIOD_NS(`READ_PERIOD), .PHASE_NS(1.7)) read_clock_gen (.enable(1'b1), .clock(read_clock));

  // DUT
  logic write_reset = 1'b0, read_reset = 1'b0;
  logic write_valid, write_ready, read_valid, read_ready;
  logic [WIDTH-1:0] write_data, read_data;
  logic [DEPTH_LOG2:0] write_level, read_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // Data is {epoch, ordinal in epoch}. Every reset of either side starts a new epoch, and the
  // writer restarts its ordinal once it sees its port closed.
  string scenario = "traffic";
  int unsigned epoch = 0;
  int unsigned write_epoch = 0;
  int unsigned write_ordinal = 0;
  int unsigned written_total = 0;
  int unsigned read_total = 0;
  int unsigned scenario_writes = 20000;
  int write_busy_percent = 20;
  int read_busy_percent = 20;
  int plant = 0;
  realtime reset_time = -1.0;
  bit restart_pending = 1'b0;
  int write_stamps[$];   // read edge count when each word held was written
  bit awaiting_open = 1'b0;   // a word is offered in every closed cycle, so the first open one transfers

  always @(posedge write_reset or posedge read_reset) begin
    reset_time = $realtime;
    write_stamps.delete();
    epoch++;
    restart_pending = 1'b1;
  end

  // WRITER
  // Levels are checked against the words held before this edge's transfers.
  always @(posedge write_clock) begin
    if (scenario == "traffic")
      tb_check(write_level >= written_total - read_total,
               $sformatf("write level %0d below the %0d words held", write_level, written_total - read_total));
    if (write_valid && write_ready) begin
      tb_check(!write_reset, "write accepted during write reset");
      if (awaiting_open) first_writes++;
      write_stamps.push_back(read_edges);
      awaiting_open = 1'b0;
      write_ordinal++;
      written_total++;
    end
    if (restart_pending && !write_ready) begin
      restart_pending = 1'b0;
      write_epoch = epoch;
      write_ordinal = 0;
      awaiting_open = 1'b1;
    end
    #0.2;
    if (written_total >= scenario_writes) write_valid = 1'b0;
    else if (awaiting_open || $urandom_range(99) >= write_busy_percent) write_valid = 1'b1;
    else if (!(write_valid && !write_ready)) write_valid = 1'b0;
    write_data = {write_epoch[3:0], write_ordinal[31:0]};
  end

  // READER
  int unsigned last_epoch = 0;
  int unsigned last_ordinal = 0;
  bit have_last = 1'b0;
  int first_reads = 0;
  int first_writes = 0;

  always @(posedge read_clock) begin
    if (scenario == "traffic")
      tb_check(read_level <= written_total - read_total,
               $sformatf("read level %0d above the %0d words held", read_level, written_total - read_total));
    if (read_valid && read_ready) begin
      logic [3:0] word_epoch;
      logic [31:0] word_ordinal;
      word_epoch = read_data[35:32];
      word_ordinal = read_data[31:0];
      if (plant == 1) word_ordinal += 1;
      if (plant == 2 && read_total == 100) word_ordinal -= 1;
      tb_check(!read_reset, "read during read reset");
      tb_check(word_epoch == epoch[3:0], $sformatf("stale word from epoch %0d read in epoch %0d", word_epoch, epoch));
      if (write_stamps.size() > 0) void'(write_stamps.pop_front());
      if (!have_last || word_epoch != last_epoch[3:0]) begin
        first_reads++;
        tb_check(word_ordinal == 0, $sformatf("epoch %0d starts at word %0d", word_epoch, word_ordinal));
      end else begin
        tb_check(word_ordinal == last_ordinal + 1,
                 $sformatf("epoch %0d word %0d follows word %0d", word_epoch, word_ordinal, last_ordinal));
      end
      last_epoch = word_epoch;
      last_ordinal = word_ordinal;
      have_last = 1'b1;
      read_total++;
    end
    #0.2;
    read_ready = !read_valid || $urandom_range(99) >= read_busy_percent;
  end

  // PORTS CLOSED DURING RESET
  // A port is closed while either reset is high and until the second of its own edges after the
  // far reset falls. Its own reset falling opens it at the next edge.
  int write_edges_after_read_reset = 100;
  int read_edges_after_write_reset = 100;
  int read_edges = 0;

  always @(negedge read_reset) write_edges_after_read_reset = 0;
  always @(negedge write_reset) read_edges_after_write_reset = 0;

  always @(posedge write_clock) begin
    write_edges_after_read_reset++;
    if (write_reset || read_reset || write_edges_after_read_reset <= 2)
      tb_check(!write_ready && write_level == 0,
               $sformatf("write port open (level %0d) with resets %b%b, %0d edges after the read reset",
                         write_level, write_reset, read_reset, write_edges_after_read_reset));
    else
      tb_check(write_ready || write_level == (DEPTH_LOG2 + 1)'(2 ** DEPTH_LOG2),
               $sformatf("write port closed with level %0d", write_level));
  end

  always @(posedge read_clock) begin
    read_edges_after_write_reset++;
    read_edges++;
    if (read_reset || write_reset || read_edges_after_write_reset <= 2)
      tb_check(!read_valid && read_level == 0,
               $sformatf("read port open (level %0d) with resets %b%b, %0d edges after the write reset",
                         read_level, write_reset, read_reset, read_edges_after_write_reset));
    if (scenario == "traffic") begin
      tb_check(read_valid || write_stamps.size() == 0 || read_edges < write_stamps[0] + READABLE_EDGES + 1,
               $sformatf("word not readable after read edge %0d", READABLE_EDGES));
    end
  end

  // RESETS
  // A reset is asserted at any time and released just after an edge of its own clock, as the
  // reset_sync cell does.
  task automatic pulse_reset(input bit side, input int cycles);
    if (side == 0) begin
      write_reset = 1'b1;
      repeat (cycles) @(posedge write_clock);
      #0.1 write_reset = 1'b0;
    end else begin
      read_reset = 1'b1;
      repeat (cycles) @(posedge read_clock);
      #0.1 read_reset = 1'b0;
    end
  endtask

  int resets = 0;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("write_busy=%d", write_busy_percent));
    void'($value$plusargs("read_busy=%d", read_busy_percent));
    write_valid = 1'b0;
    read_ready = 1'b0;
    write_data = '0;
    fork tb_watchdog(2ms); join_none
    #1 write_reset = 1'b1;
    read_reset = 1'b1;
    #(300.3);
    @(posedge write_clock) #0.1 write_reset = 1'b0;
    @(posedge read_clock) #0.1 read_reset = 1'b0;

    case (scenario)
      "traffic": ;
      "write_reset", "read_reset", "both": begin
        repeat (12) begin
          bit side;
          #($urandom_range(3000, 400) * 1.0 + $urandom_range(999) / 1000.0);
          side = scenario == "read_reset" ? 1'b1 : scenario == "write_reset" ? 1'b0 : 1'($urandom_range(1));
          if (scenario == "both" && $urandom_range(1)) begin
            fork
              pulse_reset(side, $urandom_range(1, 12));
              begin
                #($urandom_range(40) * 1.0);
                read_reset = read_reset | !side;
                write_reset = write_reset | side;
                #($urandom_range(60) * 1.0);
                if (side) @(posedge write_clock) #0.1 write_reset = 1'b0;
                else @(posedge read_clock) #0.1 read_reset = 1'b0;
              end
            join
          end else begin
            pulse_reset(side, $urandom_range(1, 12));
          end
          resets++;
        end
      end
      // The write clock stops, and the write side is then held in reset as the clock monitor does.
      // The read port must close with no write clock, and traffic must resume cleanly after the
      // clock returns and the reset ends 64 cycles later.
      "write_clock_stop": repeat (6) begin
        #($urandom_range(3000, 400) * 1.0 + $urandom_range(999) / 1000.0);
        write_clock_enable = 1'b0;
        #(1000.0 + $urandom_range(500));
        write_reset = 1'b1;
        #(2000.0);
        tb_check(!read_valid, "read port open while the stopped write side is in reset");
        write_clock_enable = 1'b1;
        repeat (64) @(posedge write_clock);
        #0.1 write_reset = 1'b0;
        resets++;
      end
      default: begin
        tb_check(0, {"unknown scenario ", scenario});
      end
    endcase

    wait (written_total >= scenario_writes);
    repeat (4 * 2 ** DEPTH_LOG2 + 200) begin
      @(posedge read_clock);
      if (have_last && last_epoch[3:0] == write_epoch[3:0] && last_ordinal + 1 == write_ordinal) break;
    end
    repeat (50) @(posedge read_clock);
    tb_check(have_last && last_epoch[3:0] == write_epoch[3:0] && last_ordinal + 1 == write_ordinal,
             $sformatf("last word epoch %0d word %0d, written epoch %0d words %0d",
                       last_epoch, last_ordinal, write_epoch, write_ordinal));
    $display("INFO scenario %s resets %0d written %0d read %0d first writes %0d first reads %0d",
             scenario, resets, written_total, read_total, first_writes, first_reads);
    tb_check(first_writes >= resets, "a reset passed without its port closing");
    tb_finish();
  end

endmodule
