// Checks of the DP16KD model in the configurations that synth_ecp5 emits and the options around them.
`timescale 1ps/1ps

// One block RAM with vector ports, both ports on one clock.
module bram_harness #(
  parameter WIDTH_A = 18,
  parameter WIDTH_B = 18,
  parameter MODE_A = "NORMAL",
  parameter MODE_B = "NORMAL",
  parameter REGISTER_A = "NOREG",
  parameter REGISTER_B = "NOREG",
  parameter RESET_MODE = "SYNC",
  parameter DECODE_A = "0b000",
  parameter [319:0] FIRST_INIT = 320'h0,
  parameter [319:0] LAST_INIT = 320'h0
) (
  input  logic        clock,
  input  logic        enable_a,
  input  logic        enable_b,
  input  logic        output_enable_a,
  input  logic        output_enable_b,
  input  logic        write_a,
  input  logic        write_b,
  input  logic        reset_a,
  input  logic        reset_b,
  input  logic [2:0]  select_a,
  input  logic [13:0] address_a,
  input  logic [13:0] address_b,
  input  logic [17:0] data_a,
  input  logic [17:0] data_b,
  output logic [17:0] out_a,
  output logic [17:0] out_b
);
  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .WRITEMODE_A(MODE_A), .WRITEMODE_B(MODE_B),
    .REGMODE_A(REGISTER_A), .REGMODE_B(REGISTER_B), .RESETMODE(RESET_MODE), .CSDECODE_A(DECODE_A),
    .INITVAL_00(FIRST_INIT), .INITVAL_3F(LAST_INIT)
  ) memory (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
    .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
    .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
    .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(enable_a), .OCEA(output_enable_a), .CLKA(clock), .WEA(write_a), .RSTA(reset_a),
    .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
    .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
    .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
    .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
    .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
    .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clock), .WEB(write_b), .RSTB(reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
    .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
    .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );
endmodule


// One 512 x 36 block RAM with both output registers, written on its own clock and read on another.
// OCEA and RSTA stay low, so the read port's controls alone must drive both halves.
module pseudo_harness (
  input  logic        write_clock,
  input  logic [3:0]  byte_enables,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic        output_enable,
  input  logic        reset,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"), .RESETMODE("SYNC")
  ) memory (
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]), .ADA10(write_address[5]),
    .ADA9(write_address[4]), .ADA8(write_address[3]), .ADA7(write_address[2]), .ADA6(write_address[1]),
    .ADA5(write_address[0]), .ADA4(1'b0), .ADA3(byte_enables[3]), .ADA2(byte_enables[2]),
    .ADA1(byte_enables[1]), .ADA0(byte_enables[0]),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(write_clock), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]), .DOA14(read_data[14]),
    .DOA13(read_data[13]), .DOA12(read_data[12]), .DOA11(read_data[11]), .DOA10(read_data[10]),
    .DOA9(read_data[9]), .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
    .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]), .DOA2(read_data[2]),
    .DOA1(read_data[1]), .DOA0(read_data[0]),
    .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]),
    .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]),
    .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
    .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]),
    .DIB1(write_data[19]), .DIB0(write_data[18]),
    .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]), .ADB10(read_address[5]),
    .ADB9(read_address[4]), .ADB8(read_address[3]), .ADB7(read_address[2]), .ADB6(read_address[1]),
    .ADB5(read_address[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(read_enable), .OCEB(output_enable), .CLKB(read_clock), .WEB(1'b0), .RSTB(reset),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]), .DOB14(read_data[32]),
    .DOB13(read_data[31]), .DOB12(read_data[30]), .DOB11(read_data[29]), .DOB10(read_data[28]),
    .DOB9(read_data[27]), .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
    .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]), .DOB2(read_data[20]),
    .DOB1(read_data[19]), .DOB0(read_data[18])
  );
endmodule


module tb_dp16kd;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Port widths and depths, the write modes, byte enables, the output register, chip select
  // decode and the reset modes follow the ECP5 and ECP5-5G Memory Usage Guide (sysMEM
  // memory, true and pseudo dual-port RAM). The INITVAL strings hold 16 words of 18 bits
  // at a pitch of 20 bits, as synth_ecp5 writes them.

  logic clock = 1'b0;
  logic clock_running = 1'b1;
  always #5000 clock = clock_running ? ~clock : clock;

  // STIMULUS
  // Every harness shares the same controls, and each test drives only the one it reads.
  logic        enable_a = 1'b1;
  logic        enable_b = 1'b1;
  logic        output_enable_a = 1'b1;
  logic        output_enable_b = 1'b1;
  logic        write_a = 1'b0;
  logic        write_b = 1'b0;
  logic        reset_a = 1'b0;
  logic        reset_b = 1'b0;
  logic [2:0]  select_a = 3'b000;
  logic [13:0] address_a = '0;
  logic [13:0] address_b = '0;
  logic [17:0] data_a = '0;
  logic [17:0] data_b = '0;

  `define HARNESS(name, first, second) \
    name (.clock(clock), .enable_a(enable_a), .enable_b(enable_b), .output_enable_a(output_enable_a), \
          .output_enable_b(output_enable_b), .write_a(write_a), .write_b(write_b), .reset_a(reset_a), \
          .reset_b(reset_b), .select_a(select_a), .address_a(address_a), .address_b(address_b), \
          .data_a(data_a), .data_b(data_b), .out_a(first), .out_b(second))

  logic [17:0] byte_a, byte_b, half_a, half_b, normal_a, normal_b, through_a, through_b;
  logic [17:0] wide_a, wide_b, one_a, one_b, two_a, two_b, four_a, four_b;
  logic [17:0] registered_a, registered_b, decoded_a, decoded_b, async_a, async_b;
  logic [17:0] loaded_a, loaded_b, loaded_byte_a, loaded_byte_b, loaded_bit_a, loaded_bit_b;

  bram_harness #(.WIDTH_A(9), .WIDTH_B(9), .MODE_A("READBEFOREWRITE"), .MODE_B("READBEFOREWRITE"))
    `HARNESS(bytes, byte_a, byte_b);
  bram_harness #(.WIDTH_A(18), .WIDTH_B(9), .MODE_A("NORMAL"), .MODE_B("READBEFOREWRITE"))
    `HARNESS(halves, half_a, half_b);
  bram_harness #(.WIDTH_A(18), .WIDTH_B(18), .MODE_A("NORMAL"), .MODE_B("NORMAL"))
    `HARNESS(normal, normal_a, normal_b);
  bram_harness #(.WIDTH_A(18), .WIDTH_B(18), .MODE_A("WRITETHROUGH"), .MODE_B("WRITETHROUGH"))
    `HARNESS(through, through_a, through_b);
  bram_harness #(.WIDTH_A(36), .WIDTH_B(36)) `HARNESS(wide, wide_a, wide_b);
  bram_harness #(.WIDTH_A(1), .WIDTH_B(1)) `HARNESS(one, one_a, one_b);
  bram_harness #(.WIDTH_A(2), .WIDTH_B(2)) `HARNESS(two, two_a, two_b);
  bram_harness #(.WIDTH_A(4), .WIDTH_B(4)) `HARNESS(four, four_a, four_b);
  bram_harness #(.REGISTER_A("OUTREG"), .REGISTER_B("OUTREG")) `HARNESS(registered, registered_a, registered_b);
  bram_harness #(.DECODE_A("0b101")) `HARNESS(decoded, decoded_a, decoded_b);
  bram_harness #(.RESET_MODE("ASYNC")) `HARNESS(asynchronous, async_a, async_b);

  // word 0 = 0x2A5A5, word 1 = 0x00001, word 15 = 0x3FFFF, word 1023 = 0x1C0DE
  localparam [319:0] FIRST = {2'b0, 18'h3FFFF, 260'h0, 2'b0, 18'h00001, 2'b0, 18'h2A5A5};
  localparam [319:0] LAST = {2'b0, 18'h1C0DE, 300'h0};
  bram_harness #(.FIRST_INIT(FIRST), .LAST_INIT(LAST)) `HARNESS(loaded, loaded_a, loaded_b);
  bram_harness #(.WIDTH_A(9), .WIDTH_B(9), .FIRST_INIT(FIRST)) `HARNESS(loaded_bytes, loaded_byte_a, loaded_byte_b);
  bram_harness #(.WIDTH_A(1), .WIDTH_B(1), .FIRST_INIT(FIRST)) `HARNESS(loaded_bits, loaded_bit_a, loaded_bit_b);

  // PSEUDO DUAL PORT WITH OUTPUT REGISTERS
  // The read clock is unrelated to the write clock and can be stopped.
  logic        read_clock = 1'b0;
  logic [3:0]  pseudo_enables = 4'b0000;
  logic [8:0]  pseudo_write_address = '0;
  logic [35:0] pseudo_write_data = '0;
  logic        pseudo_read_enable = 1'b1;
  logic        pseudo_output_enable = 1'b1;
  logic        pseudo_reset = 1'b0;
  logic [8:0]  pseudo_read_address = '0;
  logic [35:0] pseudo_data;

  always #3550 read_clock = ~read_clock;

  pseudo_harness pseudo (
    .write_clock(clock), .byte_enables(pseudo_enables), .write_address(pseudo_write_address),
    .write_data(pseudo_write_data), .read_clock(read_clock), .read_enable(pseudo_read_enable),
    .output_enable(pseudo_output_enable), .reset(pseudo_reset), .read_address(pseudo_read_address),
    .read_data(pseudo_data)
  );

  task automatic pseudo_write(input logic [8:0] address, input logic [35:0] data);
    @(negedge clock);
    pseudo_enables = 4'b1111;
    pseudo_write_address = address;
    pseudo_write_data = data;
    @(posedge clock);
    #1;
    pseudo_enables = 4'b0000;
  endtask

  // Sets the read controls between edges and returns just after the next read edge.
  task automatic pseudo_step(input logic read_enable, input logic output_enable, input logic reset,
                             input logic [8:0] address);
    @(negedge read_clock);
    pseudo_read_enable = read_enable;
    pseudo_output_enable = output_enable;
    pseudo_reset = reset;
    pseudo_read_address = address;
    @(posedge read_clock);
    #1;
  endtask

  task automatic idle();
    @(negedge clock);
    write_a = 1'b0;
    write_b = 1'b0;
  endtask

  // Drives port A for one edge and returns with the outputs of that edge settled.
  task automatic port_a(input logic write, input logic [13:0] address, input logic [17:0] data);
    @(negedge clock);
    write_a = write;
    address_a = address;
    data_a = data;
    @(posedge clock);
    #1;
    write_a = 1'b0;
  endtask

  task automatic port_b(input logic [13:0] address);
    @(negedge clock);
    write_b = 1'b0;
    address_b = address;
    @(posedge clock);
    #1;
  endtask

  logic [17:0] expected [0:16383];
  logic [17:0] held;
  integer      errors;
  integer      location;

  initial begin
    // INITIAL CONTENTS
    port_b(14'd0 << 4);
    held = loaded_b;
    port_b(14'd15 << 4);
    check(held == 18'h2A5A5 && loaded_b == 18'h3FFFF, "INITVAL_00 holds words 0 to 15 at a 20-bit pitch");
    port_b(14'd1023 << 4);
    check(loaded_b == 18'h1C0DE, "INITVAL_3F holds word 1023");
    port_b(14'd1 << 3);
    held = loaded_byte_b;
    port_b(14'd2 << 3);
    check(held == 18'h0_0152 && loaded_byte_b == 18'h0_0001,
          "at width 9 the low half of word 0 is address 0 and the high half address 1");

    // Narrow ports skip bits 8 and 17, so word 0 reads as {bits 16 to 9, bits 7 to 0}.
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      port_b(bit_index);
      held[bit_index] = loaded_bit_b[0];
    end
    check(held[15:0] == 16'h52A5, "at width 1 addresses 0 to 15 are the data bits of word 0");

    // WIDTH 9, READ BEFORE WRITE
    errors = 0;
    for (int index = 0; index < 2048; index++) begin
      expected[index] = $urandom & 18'h1FF;
      port_a(1'b1, index << 3, expected[index]);
    end
    for (int index = 0; index < 2048; index++) begin
      port_b(index << 3);
      if (byte_b !== expected[index]) errors++;
    end
    check(errors == 0, $sformatf("2048 words of 9 bits written on A read back on B (%0d errors)", errors));
    port_a(1'b1, 14'd77 << 3, 18'h0AB);
    check(byte_a == expected[77], "read before write shows the old word during a write");
    port_b(14'd77 << 3);
    check(byte_b == 18'h0AB, "the write took effect");

    // WIDTH 18 AND 9 ON ONE ARRAY, BYTE ENABLES
    port_a(1'b1, (14'd5 << 4) | 14'b11, 18'h2_5A_C3);
    port_b(14'd10 << 3);
    held = half_b;
    port_b(14'd11 << 3);
    check(held == 18'h0C3 && half_b == 18'h12D, "an 18-bit word is two 9-bit words, low half first");
    port_a(1'b1, (14'd5 << 4) | 14'b01, 18'h1_FF_FF);
    port_b(14'd10 << 3);
    held = half_b;
    port_b(14'd11 << 3);
    check(held == 18'h1FF && half_b == 18'h12D, "ADA0 alone writes the low byte only");
    port_a(1'b1, (14'd5 << 4) | 14'b10, 18'h0_00_00);
    port_b(14'd11 << 3);
    check(half_b == 18'h000, "ADA1 alone writes the high byte only");

    // NORMAL AND WRITE THROUGH
    port_a(1'b1, (14'd9 << 4) | 14'b11, 18'h1_2345);
    port_a(1'b1, (14'd3 << 4) | 14'b11, 18'h3_0F0F);
    port_a(1'b0, (14'd9 << 4), 18'h0);
    held = normal_a;
    port_a(1'b1, (14'd3 << 4) | 14'b11, 18'h0_7777);
    check(held == 18'h1_2345 && normal_a == 18'h1_2345, "normal mode keeps the last read during a write");
    check(through_a == 18'h0_7777, "write through shows the new word during a write");
    port_b(14'd3 << 4);
    check(normal_b == 18'h0_7777 && through_b == 18'h0_7777, "both modes store the word");

    // READ LATENCY AND OUTPUT REGISTER
    port_a(1'b1, (14'd20 << 4) | 14'b11, 18'h2_AAAA);
    port_a(1'b1, (14'd21 << 4) | 14'b11, 18'h1_5555);
    @(negedge clock);
    address_b = 14'd20 << 4;
    @(posedge clock);
    #1;
    held = registered_b;
    check(normal_b == 18'h2_AAAA, "without the output register data follow the address edge");
    @(negedge clock);
    address_b = 14'd21 << 4;
    @(posedge clock);
    #1;
    check(held != 18'h2_AAAA && registered_b == 18'h2_AAAA, "the output register adds one cycle");
    output_enable_b = 1'b0;
    repeat (2) @(posedge clock);
    #1;
    check(registered_b == 18'h2_AAAA && normal_b == 18'h1_5555, "OCE low holds the output register only");
    output_enable_b = 1'b1;
    repeat (2) @(posedge clock);
    #1;
    check(registered_b == 18'h1_5555, "OCE high releases the output register");

    // CLOCK ENABLE
    enable_a = 1'b0;
    port_a(1'b1, (14'd21 << 4) | 14'b11, 18'h0_0000);
    enable_a = 1'b1;
    port_b(14'd21 << 4);
    check(normal_b == 18'h1_5555, "CE low blocks a write");
    enable_b = 1'b0;
    port_b(14'd20 << 4);
    check(normal_b == 18'h1_5555, "CE low holds the read data");
    enable_b = 1'b1;

    // CHIP SELECT DECODE
    port_a(1'b1, (14'd30 << 4) | 14'b11, 18'h3_1111);
    select_a = 3'b101;
    port_a(1'b1, (14'd31 << 4) | 14'b11, 18'h2_2222);
    select_a = 3'b000;
    port_b(14'd30 << 4);
    held = decoded_b;
    port_b(14'd31 << 4);
    check(held == 18'h0 && decoded_b == 18'h2_2222, "CSDECODE 0b101 takes a write only with CS 101");

    // WIDTH 36
    errors = 0;
    for (int index = 0; index < 512; index++) begin
      expected[2 * index] = $urandom;
      expected[2 * index + 1] = $urandom;
      @(negedge clock);
      data_b = expected[2 * index + 1];
      port_a(1'b1, (index << 5) | 14'b1111, expected[2 * index]);
    end
    for (int index = 0; index < 512; index++) begin
      port_b(index << 5);
      if (wide_a !== expected[2 * index] || wide_b !== expected[2 * index + 1]) errors++;
    end
    check(errors == 0, $sformatf("512 words of 36 bits written on A read back on B as {DOB, DOA} (%0d errors)",
                                 errors));
    @(negedge clock);
    data_b = 18'h3_FFFF;
    port_a(1'b1, (14'd7 << 5) | 14'b0100, 18'h3_FFFF);
    port_b(14'd7 << 5);
    check(wide_a == expected[14] && wide_b == ((expected[15] & 18'h3FE00) | 18'h001FF),
          "ADA2 alone writes byte 2 of a 36-bit word");

    // WIDTHS 1, 2 AND 4
    errors = 0;
    for (int step = 0; step < 2048; step++) begin
      location = step < 1024 ? step : step + 14336;
      expected[location] = $urandom & 18'hF;
      port_a(1'b1, location, expected[location]);
    end
    // The narrower ports ignore the low address bits, so the last of each group of writes is kept.
    for (int step = 0; step < 2048; step++) begin
      location = step < 1024 ? step : step + 14336;
      port_b(location);
      if (one_b !== (expected[location] & 1)) errors++;
      if (location % 2 == 0 && two_b !== (expected[location + 1] & 3)) errors++;
      if (location % 4 == 0 && four_b !== (expected[location + 3] & 15)) errors++;
    end
    check(errors == 0, $sformatf("%s (%0d errors)",
                                 "lowest and highest 1024 addresses of 16384 x 1, 8192 x 2 and 4096 x 4 read back",
                                 errors));

    // RESETS
    port_a(1'b1, (14'd40 << 4) | 14'b11, 18'h1_ABCD);
    port_b(14'd40 << 4);
    @(negedge clock);
    #2000 reset_b = 1'b1;
    #1;
    check(async_b == 18'h0, "asynchronous reset clears the output at once");
    check(normal_b == 18'h1_ABCD, "synchronous reset waits for the clock");
    @(posedge clock);
    #1;
    check(normal_b == 18'h0, "synchronous reset clears the output at the edge");
    @(negedge clock) reset_b = 1'b0;
    port_b(14'd40 << 4);
    check(normal_b == 18'h1_ABCD && async_b == 18'h1_ABCD, "reset leaves the contents");

    // PSEUDO DUAL PORT OUTPUT REGISTERS
    // Both halves of a 36-bit word follow CLKB, OCEB and RSTB, as in the PDPW16KD cell, whose
    // single output enable and reset serve the whole word.
    for (int index = 0; index < 8; index++)
      pseudo_write(9'(index), {4'(index), 32'hA5C3_0F00 | 32'(index)});
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd1);
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd2);
    check(pseudo_data == {4'd1, 32'hA5C3_0F01}, "36-bit word on the output register one read edge after its address");
    pseudo_step(1'b1, 1'b0, 1'b0, 9'd3);
    check(pseudo_data == {4'd1, 32'hA5C3_0F01}, "OCEB low holds the output register while the address stage moves on");
    pseudo_step(1'b0, 1'b0, 1'b0, 9'd5);
    check(pseudo_data == {4'd1, 32'hA5C3_0F01}, "OCEB low holds both halves");
    pseudo_step(1'b0, 1'b1, 1'b0, 9'd6);
    check(pseudo_data == {4'd3, 32'hA5C3_0F03}, "CEB low with OCEB high moves the held address-stage word out");
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd6);
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd7);
    check(pseudo_data == {4'd6, 32'hA5C3_0F06}, "the address stage advances again with CEB high");
    pseudo_step(1'b1, 1'b1, 1'b1, 9'd7);
    check(pseudo_data == 36'h0, "RSTB clears both halves of the output register at the edge");
    pseudo_step(1'b0, 1'b1, 1'b0, 9'd7);
    check(pseudo_data == 36'h0, "RSTB also clears the address stage");
    @(negedge clock);
    clock_running = 1'b0;
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd4);
    pseudo_step(1'b1, 1'b1, 1'b0, 9'd0);
    check(pseudo_data == {4'd4, 32'hA5C3_0F04}, "with the write clock stopped the read clock alone moves both halves");
    clock_running = 1'b1;

    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
