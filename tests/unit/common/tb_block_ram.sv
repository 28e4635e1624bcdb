// Testbench for the block RAM and its read pipeline, with unrelated write and read clocks.
`timescale 1ns / 1ps
module tb_block_ram;

  `include "tb_check.svh"

  localparam int WIDTH = `WIDTH;
  localparam int DEPTH = `DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // CLOCKS
  logic write_clock, read_clock;
  tb_clock #(.PERIOD_NS(`WRITE_PERIOD)) write_clock_gen (.enable(1'b1), .clock(write_clock));
  tb_clock #(.PERIOD_NS(`READ_PERIOD), .PHASE_NS(2.3)) read_clock_gen (.enable(1'b1), .clock(read_clock));

  // DUT
  logic                    write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [WIDTH-1:0]        write_data = '0;
  logic                    read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic                    output_enable = 1'b0;
  logic                    output_reset = 1'b0;
  logic [WIDTH-1:0]        read_data;

  block_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  // REFERENCE
  // A read is judged only if its address was last written at least one write period before the
  // read edge, because a read and a write of one address in the same cycle give undefined data.
  logic [WIDTH-1:0] contents [DEPTH];
  bit               written [DEPTH];
  realtime          written_at [DEPTH];
  logic [WIDTH-1:0] latch_word, output_word;
  bit               latch_known = 1'b0;
  bit               output_known = 1'b0;
  int               plant = 0;
  int               compared = 0;
  int               minimum_compared = 2000;
  int               reads_left = 20000;
  int               write_busy_percent = 30;
  int               read_busy_percent = 25;
  int               hold_percent = 20;
  int               reset_percent = 2;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32)
      word[bit_index +: 32] = $urandom;
    return word[WIDTH-1:0];
  endfunction

  // Half the accesses go to 32 addresses spread over the depth, so that reads often find a word
  // written earlier, and half go anywhere.
  function automatic logic [ADDRESS_BITS-1:0] random_address();
    if ($urandom_range(1))
      return ADDRESS_BITS'($urandom_range(DEPTH - 1));
    return ADDRESS_BITS'(($urandom_range(31) * DEPTH) / 32 + $urandom_range(1) % DEPTH);
  endfunction

  // WRITER
  always @(posedge write_clock) begin
    if (write_enable) begin
      contents[write_address] = write_data;
      written[write_address] = 1'b1;
      written_at[write_address] = $realtime;
    end
    #0.2;
    write_enable = $urandom_range(99) >= write_busy_percent;
    write_address = random_address();
    write_data = random_word();
  end

  // READER
  // Both stages are modelled from the controls seen at each read edge, and read_data is compared
  // with the output stage of the edge before.
  always @(posedge read_clock) begin
    logic [WIDTH-1:0] expected;
    bit               known;
    expected = plant == 1 ? latch_word : output_word;
    known = plant == 1 ? latch_known : output_known;
    if (known) begin
      compared++;
      tb_check_equal(128'(read_data), 128'(expected), "read_data against the output stage");
    end

    if (output_reset) begin
      output_word = '0;
      output_known = 1'b1;
      latch_word = '0;
      latch_known = 1'b1;
    end else begin
      if (output_enable) begin
        output_word = latch_word;
        output_known = latch_known;
      end
      if (read_enable) begin
        latch_word = contents[read_address];
        latch_known = written[read_address] && $realtime - written_at[read_address] >= `WRITE_PERIOD * 1.1;
        reads_left--;
      end
    end

    #0.2;
    read_enable = $urandom_range(99) >= read_busy_percent;
    read_address = random_address();
    output_enable = $urandom_range(99) >= hold_percent;
    output_reset = $urandom_range(99) < reset_percent;
  end

  initial begin
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("reset_percent=%d", reset_percent));
    fork tb_watchdog(5ms); join_none
    wait (reads_left <= 0);
    $display("INFO %0d x %0d, %0d outputs compared", DEPTH, WIDTH, compared);
    tb_check(compared >= minimum_compared, $sformatf("only %0d outputs compared", compared));
    tb_finish();
  end

endmodule
