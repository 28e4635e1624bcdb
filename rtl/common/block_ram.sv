// Simple dual-port block RAM built from DP16KD cells with the read port's output register.
module block_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_clock,
  input  logic                     read_enable,   // address taken at this edge
  input  logic [$clog2(DEPTH)-1:0] read_address,
  input  logic                     output_enable, // output register loads at this edge
  input  logic                     output_reset,  // synchronous clear of the output register
  output logic [WIDTH-1:0]         read_data      // from the output register
);

  // TILE SHAPE
  // The tile is as deep as DEPTH needs, so no tile is cascaded in depth and
  // no output mux is needed. Tiles are placed side by side across the width.
  localparam int TILE_WIDTH   = DEPTH <= 512  ? 36 :
                                DEPTH <= 1024 ? 18 :
                                DEPTH <= 2048 ? 9  :
                                DEPTH <= 4096 ? 4  :
                                DEPTH <= 8192 ? 2  : 1;
  localparam int LOW_BITS     = DEPTH <= 512  ? 5 :
                                DEPTH <= 1024 ? 4 :
                                DEPTH <= 2048 ? 3 :
                                DEPTH <= 4096 ? 2 :
                                DEPTH <= 8192 ? 1 : 0;
  localparam int TILE_ADDRESS_BITS = 14 - LOW_BITS;
  localparam int TILES        = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int PADDED_WIDTH = TILES * TILE_WIDTH;

  if (DEPTH < 2 || DEPTH > 16384) begin : depth_check
    $error("block_ram: DEPTH must lie between 2 and 16384");
  end

  // ADDRESSES
  // The low address bits below the word are byte enables on the write side
  // at widths 18 and 36 (ADA4 is unused at 36), and zero elsewhere.
  logic [TILE_ADDRESS_BITS-1:0] write_word;
  logic [TILE_ADDRESS_BITS-1:0] read_word;
  logic [13:0]                  write_pins;
  logic [13:0]                  read_pins;

  assign write_word = TILE_ADDRESS_BITS'(write_address);
  assign read_word  = TILE_ADDRESS_BITS'(read_address);

  if (TILE_WIDTH == 36) begin : wide_enables
    assign write_pins = {write_word, 1'b0, {4{write_enable}}};
    assign read_pins  = {read_word, 5'b0};
  end else if (TILE_WIDTH == 18) begin : half_enables
    assign write_pins = {write_word, 2'b0, {2{write_enable}}};
    assign read_pins  = {read_word, 4'b0};
  end else if (LOW_BITS > 0) begin : narrow_address
    assign write_pins = {write_word, LOW_BITS'(0)};
    assign read_pins  = {read_word, LOW_BITS'(0)};
  end else begin : bit_address
    assign write_pins = write_word;
    assign read_pins  = read_word;
  end

  // WRITE ENABLE
  // At width 36 the byte enables alone gate the write, as in Yosys's own
  // pseudo dual-port mapping, and WEA stays high.
  localparam logic WIDE = TILE_WIDTH == 36;

  logic write_strobe;

  assign write_strobe = WIDE ? 1'b1 : write_enable;

  // DATA
  logic [PADDED_WIDTH-1:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED_WIDTH-1:0] data_out;  // padding bits above WIDTH
  /* verilator lint_on UNUSEDSIGNAL */

  assign data_in   = PADDED_WIDTH'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // TILES
  // At width 36 port A writes {DIB, DIA} and port B reads {DOB, DOA}. RSTA
  // follows RSTB, as when nextpnr lowers a PDPW16KD, whose one reset pin
  // drives both. OCEA follows OCEB, so the low half loads whichever of the
  // two enables it obeys.
  for (genvar tile = 0; tile < TILES; tile++) begin : tiles
    logic [35:0] tile_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] tile_out;              // DOA is unused below width 36
    /* verilator lint_on UNUSEDSIGNAL */

    assign tile_in = 36'(data_in[tile * TILE_WIDTH +: TILE_WIDTH]);

    if (WIDE) begin : wide_out
      assign data_out[tile * TILE_WIDTH +: TILE_WIDTH] = tile_out;
    end else begin : narrow_out
      assign data_out[tile * TILE_WIDTH +: TILE_WIDTH] = tile_out[18 +: TILE_WIDTH];
    end

    DP16KD #(
      .DATA_WIDTH_A (TILE_WIDTH),
      .DATA_WIDTH_B (TILE_WIDTH),
      .REGMODE_A    (WIDE ? "OUTREG" : "NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) tile_ram (
      .CLKA  (write_clock),
      .CEA   (1'b1),
      .WEA   (write_strobe),
      .OCEA  (WIDE ? output_enable : 1'b0),
      .RSTA  (WIDE ? output_reset : 1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]),
      .ADA10 (write_pins[10]), .ADA9  (write_pins[9]),  .ADA8  (write_pins[8]),
      .ADA7  (write_pins[7]),  .ADA6  (write_pins[6]),  .ADA5  (write_pins[5]),
      .ADA4  (write_pins[4]),  .ADA3  (write_pins[3]),  .ADA2  (write_pins[2]),
      .ADA1  (write_pins[1]),  .ADA0  (write_pins[0]),
      .DIA17 (tile_in[17]), .DIA16 (tile_in[16]), .DIA15 (tile_in[15]),
      .DIA14 (tile_in[14]), .DIA13 (tile_in[13]), .DIA12 (tile_in[12]),
      .DIA11 (tile_in[11]), .DIA10 (tile_in[10]), .DIA9  (tile_in[9]),
      .DIA8  (tile_in[8]),  .DIA7  (tile_in[7]),  .DIA6  (tile_in[6]),
      .DIA5  (tile_in[5]),  .DIA4  (tile_in[4]),  .DIA3  (tile_in[3]),
      .DIA2  (tile_in[2]),  .DIA1  (tile_in[1]),  .DIA0  (tile_in[0]),
      .DOA17 (tile_out[17]), .DOA16 (tile_out[16]), .DOA15 (tile_out[15]),
      .DOA14 (tile_out[14]), .DOA13 (tile_out[13]), .DOA12 (tile_out[12]),
      .DOA11 (tile_out[11]), .DOA10 (tile_out[10]), .DOA9  (tile_out[9]),
      .DOA8  (tile_out[8]),  .DOA7  (tile_out[7]),  .DOA6  (tile_out[6]),
      .DOA5  (tile_out[5]),  .DOA4  (tile_out[4]),  .DOA3  (tile_out[3]),
      .DOA2  (tile_out[2]),  .DOA1  (tile_out[1]),  .DOA0  (tile_out[0]),

      .CLKB  (read_clock),
      .CEB   (read_enable),
      .WEB   (1'b0),
      .OCEB  (output_enable),
      .RSTB  (output_reset),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]),
      .ADB10 (read_pins[10]), .ADB9  (read_pins[9]),  .ADB8  (read_pins[8]),
      .ADB7  (read_pins[7]),  .ADB6  (read_pins[6]),  .ADB5  (read_pins[5]),
      .ADB4  (read_pins[4]),  .ADB3  (read_pins[3]),  .ADB2  (read_pins[2]),
      .ADB1  (read_pins[1]),  .ADB0  (read_pins[0]),
      .DIB17 (tile_in[35]), .DIB16 (tile_in[34]), .DIB15 (tile_in[33]),
      .DIB14 (tile_in[32]), .DIB13 (tile_in[31]), .DIB12 (tile_in[30]),
      .DIB11 (tile_in[29]), .DIB10 (tile_in[28]), .DIB9  (tile_in[27]),
      .DIB8  (tile_in[26]), .DIB7  (tile_in[25]), .DIB6  (tile_in[24]),
      .DIB5  (tile_in[23]), .DIB4  (tile_in[22]), .DIB3  (tile_in[21]),
      .DIB2  (tile_in[20]), .DIB1  (tile_in[19]), .DIB0  (tile_in[18]),
      .DOB17 (tile_out[35]), .DOB16 (tile_out[34]), .DOB15 (tile_out[33]),
      .DOB14 (tile_out[32]), .DOB13 (tile_out[31]), .DOB12 (tile_out[30]),
      .DOB11 (tile_out[29]), .DOB10 (tile_out[28]), .DOB9  (tile_out[27]),
      .DOB8  (tile_out[26]), .DOB7  (tile_out[25]), .DOB6  (tile_out[24]),
      .DOB5  (tile_out[23]), .DOB4  (tile_out[22]), .DOB3  (tile_out[21]),
      .DOB2  (tile_out[20]), .DOB1  (tile_out[19]), .DOB0  (tile_out[18])
    );
  end

endmodule
