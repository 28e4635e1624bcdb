// Behavioural model of the ECP5 16 Kb dual-port block RAM.
`timescale 1ps/1ps

// Simulation model, so the lint rules for synthesizable RTL are waived.
/* verilator lint_off BLKSEQ */
/* verilator lint_off LATCH */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off REALCVT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

// The array is held as 1024 words of 18 bits in the order of the INITVAL
// strings. Widths 1, 2 and 4 use the 16 data bits of a word and skip the
// two ninth bits. A width of 36 on either port selects the pseudo dual-port
// form, which writes through port A and reads through port B.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";

  // Signal inversion selects that Yosys writes out for an instantiated cell.
  // The model only takes them uninverted.
  parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4";
  parameter ADA5MUX = "ADA5", ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9";
  parameter ADA10MUX = "ADA10", ADA11MUX = "ADA11", ADA12MUX = "ADA12", ADA13MUX = "ADA13";
  parameter CEAMUX = "CEA", OCEAMUX = "OCEA", RSTAMUX = "RSTA", WEAMUX = "WEA", CSA0MUX = "CSA0";
  parameter CSA1MUX = "CSA1", CSA2MUX = "CSA2", DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2";
  parameter DIA3MUX = "DIA3", DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7";
  parameter DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11";
  parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15";
  parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17", DOA0MUX = "DOA0", DOA1MUX = "DOA1";
  parameter DOA2MUX = "DOA2", DOA3MUX = "DOA3", DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6";
  parameter DOA7MUX = "DOA7", DOA8MUX = "DOA8", DOA9MUX = "DOA9", DOA10MUX = "DOA10";
  parameter DOA11MUX = "DOA11", DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14";
  parameter DOA15MUX = "DOA15", DOA16MUX = "DOA16", DOA17MUX = "DOA17", ADB0MUX = "ADB0";
  parameter ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5";
  parameter ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8", ADB9MUX = "ADB9";
  parameter ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12", ADB13MUX = "ADB13";
  parameter CEBMUX = "CEB", OCEBMUX = "OCEB", RSTBMUX = "RSTB", WEBMUX = "WEB", CSB0MUX = "CSB0";
  parameter CSB1MUX = "CSB1", CSB2MUX = "CSB2", DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2";
  parameter DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6", DIB7MUX = "DIB7";
  parameter DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11";
  parameter DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15";
  parameter DIB16MUX = "DIB16", DIB17MUX = "DIB17", DOB0MUX = "DOB0", DOB1MUX = "DOB1";
  parameter DOB2MUX = "DOB2", DOB3MUX = "DOB3", DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6";
  parameter DOB7MUX = "DOB7", DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10";
  parameter DOB11MUX = "DOB11", DOB12MUX = "DOB12", DOB13MUX = "DOB13", DOB14MUX = "DOB14";
  parameter DOB15MUX = "DOB15", DOB16MUX = "DOB16", DOB17MUX = "DOB17";
  parameter WID = 0;
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam PSEUDO = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  // BUSES
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_out_a;
  wire [17:0] data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // CONTROLS
  // CSDECODE is the string "0bXYZ", with its last character for CS0.
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire [2:0] select_a = {CSDECODE_A[16 +: 8] == "1", CSDECODE_A[8 +: 8] == "1", CSDECODE_A[0 +: 8] == "1"};
  wire [2:0] select_b = {CSDECODE_B[16 +: 8] == "1", CSDECODE_B[8 +: 8] == "1", CSDECODE_B[0 +: 8] == "1"};
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == select_a;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == select_b;
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a = RESETMODE != "ASYNC" && RSTA;
  wire sync_reset_b = RESETMODE != "ASYNC" && RSTB;

  // INITIAL CONTENTS
  // Each INITVAL string holds 16 words at a pitch of 20 bits.
  localparam [20479:0] CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] memory [0:1023];
  integer word;

  initial begin
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = CONTENTS[word * 20 +: 18];
    if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) && PSEUDO)
      $display("DP16KD %m: a width of 36 is modelled on both ports only");
  end

  // LANES
  // Bit of a word that holds bit (lane * width + index) of a narrow port.
  function integer lane_bit(input integer width, input [3:0] low, input integer index);
    integer position;
    begin
      if (width == 9 || width == 18)
        lane_bit = width == 9 ? low[3] * 9 + index : index;
      else begin
        position = (low >> (width == 1 ? 0 : width == 2 ? 1 : 2)) * width + index;
        lane_bit = position < 8 ? position : position + 1;
      end
    end
  endfunction

  function [17:0] place(input integer width, input [3:0] low, input [17:0] data);
    integer index;
    begin
      place = 18'h0;
      for (index = 0; index < width && index < 18; index = index + 1)
        place[lane_bit(width, low, index)] = data[index];
    end
  endfunction

  function [17:0] pick(input integer width, input [3:0] low, input [17:0] stored);
    integer index;
    begin
      pick = 18'h0;
      for (index = 0; index < width && index < 18; index = index + 1)
        pick[index] = stored[lane_bit(width, low, index)];
    end
  endfunction

  // The two low address bits are byte enables at width 18.
  function [17:0] write_mask(input integer width, input [3:0] low);
    begin
      if (width == 18)
        write_mask = {{9{low[1]}}, {9{low[0]}}};
      else
        write_mask = place(width, low, 18'h3FFFF);
    end
  endfunction

  // TRUE DUAL PORT
  wire [17:0] stored_a = memory[address_a[13:4]];
  wire [17:0] stored_b = memory[address_b[13:4]];
  wire [17:0] mask_a = write_mask(DATA_WIDTH_A, address_a[3:0]);
  wire [17:0] mask_b = write_mask(DATA_WIDTH_B, address_b[3:0]);
  wire [17:0] merged_a = (stored_a & ~mask_a) | (place(DATA_WIDTH_A, address_a[3:0], data_in_a) & mask_a);
  wire [17:0] merged_b = (stored_b & ~mask_b) | (place(DATA_WIDTH_B, address_b[3:0], data_in_b) & mask_b);

  // PSEUDO DUAL PORT
  // Port A writes {DIB, DIA} with byte enables on ADA[3:0], and port B
  // reads {DOB, DOA}. A 36-bit word is two words of the array.
  wire [9:0]  low_word_a = {address_a[13:5], 1'b0};
  wire [9:0]  low_word_b = {address_b[13:5], 1'b0};
  wire [35:0] stored_wide_a = {memory[low_word_a + 1], memory[low_word_a]};
  wire [35:0] stored_wide_b = {memory[low_word_b + 1], memory[low_word_b]};
  wire [35:0] mask_wide = {{9{address_a[3]}}, {9{address_a[2]}}, {9{address_a[1]}}, {9{address_a[0]}}};
  wire [35:0] merged_wide = (stored_wide_a & ~mask_wide) | ({data_in_b, data_in_a} & mask_wide);

  // WRITES
  // Memory writes are non-blocking, so a read of either port at the same
  // edge sees the old contents.
  always @(posedge clock_a)
    if (enable_a && WEA) begin
      if (PSEUDO) begin
        memory[low_word_a] <= merged_wide[17:0];
        memory[low_word_a + 1] <= merged_wide[35:18];
      end else
        memory[address_a[13:4]] <= merged_a;
    end

  always @(posedge clock_b)
    if (enable_b && WEB && !PSEUDO)
      memory[address_b[13:4]] <= merged_b;

  // READS
  reg [17:0] latch_a, latch_b;
  reg [35:0] latch_wide;

  initial begin
    latch_a = 18'h0;
    latch_b = 18'h0;
    latch_wide = 36'h0;
  end

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a)
      latch_a <= 18'h0;
    else if (sync_reset_a)
      latch_a <= 18'h0;
    else if (enable_a && !PSEUDO) begin
      if (!WEA)
        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], stored_a);
      else if (WRITEMODE_A == "WRITETHROUGH")
        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], merged_a);
      else if (WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= pick(DATA_WIDTH_A, address_a[3:0], stored_a);
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      latch_b <= 18'h0;
      latch_wide <= 36'h0;
    end else if (sync_reset_b) begin
      latch_b <= 18'h0;
      latch_wide <= 36'h0;
    end else if (enable_b) begin
      if (PSEUDO)
        latch_wide <= stored_wide_b;
      else if (!WEB)
        latch_b <= pick(DATA_WIDTH_B, address_b[3:0], stored_b);
      else if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= pick(DATA_WIDTH_B, address_b[3:0], merged_b);
      else if (WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= pick(DATA_WIDTH_B, address_b[3:0], stored_b);
    end

  // OUTPUT REGISTERS
  // OUTREG adds one cycle, with OCE as its enable and RST clearing it.
  wire [17:0] read_a = PSEUDO ? latch_wide[17:0] : latch_a;
  wire [17:0] read_b = PSEUDO ? latch_wide[35:18] : latch_b;
  reg  [17:0] register_a, register_b;

  initial begin
    register_a = 18'h0;
    register_b = 18'h0;
  end

  // In the pseudo dual-port form both output halves follow port B.
  wire register_clock_a = PSEUDO ? clock_b : clock_a;
  wire register_enable_a = PSEUDO ? OCEB : OCEA;
  wire register_async_a = PSEUDO ? async_reset_b : async_reset_a;
  wire register_sync_a = PSEUDO ? sync_reset_b : sync_reset_a;
  wire registered_a = PSEUDO ? REGMODE_B == "OUTREG" : REGMODE_A == "OUTREG";

  always @(posedge register_clock_a or posedge register_async_a)
    if (register_async_a)
      register_a <= 18'h0;
    else if (register_sync_a)
      register_a <= 18'h0;
    else if (register_enable_a)
      register_a <= read_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b)
      register_b <= 18'h0;
    else if (sync_reset_b)
      register_b <= 18'h0;
    else if (OCEB)
      register_b <= read_b;

  assign data_out_a = registered_a ? register_a : read_a;
  assign data_out_b = REGMODE_B == "OUTREG" ? register_b : read_b;

  // INVERSION SELECTS
  initial begin
    if (ADA0MUX != "ADA0") $fatal(1, "DP16KD %m: ADA0MUX = %s is not modelled", ADA0MUX);
    if (ADA1MUX != "ADA1") $fatal(1, "DP16KD %m: ADA1MUX = %s is not modelled", ADA1MUX);
    if (ADA2MUX != "ADA2") $fatal(1, "DP16KD %m: ADA2MUX = %s is not modelled", ADA2MUX);
    if (ADA3MUX != "ADA3") $fatal(1, "DP16KD %m: ADA3MUX = %s is not modelled", ADA3MUX);
    if (ADA4MUX != "ADA4") $fatal(1, "DP16KD %m: ADA4MUX = %s is not modelled", ADA4MUX);
    if (ADA5MUX != "ADA5") $fatal(1, "DP16KD %m: ADA5MUX = %s is not modelled", ADA5MUX);
    if (ADA6MUX != "ADA6") $fatal(1, "DP16KD %m: ADA6MUX = %s is not modelled", ADA6MUX);
    if (ADA7MUX != "ADA7") $fatal(1, "DP16KD %m: ADA7MUX = %s is not modelled", ADA7MUX);
    if (ADA8MUX != "ADA8") $fatal(1, "DP16KD %m: ADA8MUX = %s is not modelled", ADA8MUX);
    if (ADA9MUX != "ADA9") $fatal(1, "DP16KD %m: ADA9MUX = %s is not modelled", ADA9MUX);
    if (ADA10MUX != "ADA10") $fatal(1, "DP16KD %m: ADA10MUX = %s is not modelled", ADA10MUX);
    if (ADA11MUX != "ADA11") $fatal(1, "DP16KD %m: ADA11MUX = %s is not modelled", ADA11MUX);
    if (ADA12MUX != "ADA12") $fatal(1, "DP16KD %m: ADA12MUX = %s is not modelled", ADA12MUX);
    if (ADA13MUX != "ADA13") $fatal(1, "DP16KD %m: ADA13MUX = %s is not modelled", ADA13MUX);
    if (CEAMUX != "CEA") $fatal(1, "DP16KD %m: CEAMUX = %s is not modelled", CEAMUX);
    if (OCEAMUX != "OCEA") $fatal(1, "DP16KD %m: OCEAMUX = %s is not modelled", OCEAMUX);
    if (RSTAMUX != "RSTA") $fatal(1, "DP16KD %m: RSTAMUX = %s is not modelled", RSTAMUX);
    if (WEAMUX != "WEA") $fatal(1, "DP16KD %m: WEAMUX = %s is not modelled", WEAMUX);
    if (CSA0MUX != "CSA0") $fatal(1, "DP16KD %m: CSA0MUX = %s is not modelled", CSA0MUX);
    if (CSA1MUX != "CSA1") $fatal(1, "DP16KD %m: CSA1MUX = %s is not modelled", CSA1MUX);
    if (CSA2MUX != "CSA2") $fatal(1, "DP16KD %m: CSA2MUX = %s is not modelled", CSA2MUX);
    if (DIA0MUX != "DIA0") $fatal(1, "DP16KD %m: DIA0MUX = %s is not modelled", DIA0MUX);
    if (DIA1MUX != "DIA1") $fatal(1, "DP16KD %m: DIA1MUX = %s is not modelled", DIA1MUX);
    if (DIA2MUX != "DIA2") $fatal(1, "DP16KD %m: DIA2MUX = %s is not modelled", DIA2MUX);
    if (DIA3MUX != "DIA3") $fatal(1, "DP16KD %m: DIA3MUX = %s is not modelled", DIA3MUX);
    if (DIA4MUX != "DIA4") $fatal(1, "DP16KD %m: DIA4MUX = %s is not modelled", DIA4MUX);
    if (DIA5MUX != "DIA5") $fatal(1, "DP16KD %m: DIA5MUX = %s is not modelled", DIA5MUX);
    if (DIA6MUX != "DIA6") $fatal(1, "DP16KD %m: DIA6MUX = %s is not modelled", DIA6MUX);
    if (DIA7MUX != "DIA7") $fatal(1, "DP16KD %m: DIA7MUX = %s is not modelled", DIA7MUX);
    if (DIA8MUX != "DIA8") $fatal(1, "DP16KD %m: DIA8MUX = %s is not modelled", DIA8MUX);
    if (DIA9MUX != "DIA9") $fatal(1, "DP16KD %m: DIA9MUX = %s is not modelled", DIA9MUX);
    if (DIA10MUX != "DIA10") $fatal(1, "DP16KD %m: DIA10MUX = %s is not modelled", DIA10MUX);
    if (DIA11MUX != "DIA11") $fatal(1, "DP16KD %m: DIA11MUX = %s is not modelled", DIA11MUX);
    if (DIA12MUX != "DIA12") $fatal(1, "DP16KD %m: DIA12MUX = %s is not modelled", DIA12MUX);
    if (DIA13MUX != "DIA13") $fatal(1, "DP16KD %m: DIA13MUX = %s is not modelled", DIA13MUX);
    if (DIA14MUX != "DIA14") $fatal(1, "DP16KD %m: DIA14MUX = %s is not modelled", DIA14MUX);
    if (DIA15MUX != "DIA15") $fatal(1, "DP16KD %m: DIA15MUX = %s is not modelled", DIA15MUX);
    if (DIA16MUX != "DIA16") $fatal(1, "DP16KD %m: DIA16MUX = %s is not modelled", DIA16MUX);
    if (DIA17MUX != "DIA17") $fatal(1, "DP16KD %m: DIA17MUX = %s is not modelled", DIA17MUX);
    if (DOA0MUX != "DOA0") $fatal(1, "DP16KD %m: DOA0MUX = %s is not modelled", DOA0MUX);
    if (DOA1MUX != "DOA1") $fatal(1, "DP16KD %m: DOA1MUX = %s is not modelled", DOA1MUX);
    if (DOA2MUX != "DOA2") $fatal(1, "DP16KD %m: DOA2MUX = %s is not modelled", DOA2MUX);
    if (DOA3MUX != "DOA3") $fatal(1, "DP16KD %m: DOA3MUX = %s is not modelled", DOA3MUX);
    if (DOA4MUX != "DOA4") $fatal(1, "DP16KD %m: DOA4MUX = %s is not modelled", DOA4MUX);
    if (DOA5MUX != "DOA5") $fatal(1, "DP16KD %m: DOA5MUX = %s is not modelled", DOA5MUX);
    if (DOA6MUX != "DOA6") $fatal(1, "DP16KD %m: DOA6MUX = %s is not modelled", DOA6MUX);
    if (DOA7MUX != "DOA7") $fatal(1, "DP16KD %m: DOA7MUX = %s is not modelled", DOA7MUX);
    if (DOA8MUX != "DOA8") $fatal(1, "DP16KD %m: DOA8MUX = %s is not modelled", DOA8MUX);
    if (DOA9MUX != "DOA9") $fatal(1, "DP16KD %m: DOA9MUX = %s is not modelled", DOA9MUX);
    if (DOA10MUX != "DOA10") $fatal(1, "DP16KD %m: DOA10MUX = %s is not modelled", DOA10MUX);
    if (DOA11MUX != "DOA11") $fatal(1, "DP16KD %m: DOA11MUX = %s is not modelled", DOA11MUX);
    if (DOA12MUX != "DOA12") $fatal(1, "DP16KD %m: DOA12MUX = %s is not modelled", DOA12MUX);
    if (DOA13MUX != "DOA13") $fatal(1, "DP16KD %m: DOA13MUX = %s is not modelled", DOA13MUX);
    if (DOA14MUX != "DOA14") $fatal(1, "DP16KD %m: DOA14MUX = %s is not modelled", DOA14MUX);
    if (DOA15MUX != "DOA15") $fatal(1, "DP16KD %m: DOA15MUX = %s is not modelled", DOA15MUX);
    if (DOA16MUX != "DOA16") $fatal(1, "DP16KD %m: DOA16MUX = %s is not modelled", DOA16MUX);
    if (DOA17MUX != "DOA17") $fatal(1, "DP16KD %m: DOA17MUX = %s is not modelled", DOA17MUX);
    if (ADB0MUX != "ADB0") $fatal(1, "DP16KD %m: ADB0MUX = %s is not modelled", ADB0MUX);
    if (ADB1MUX != "ADB1") $fatal(1, "DP16KD %m: ADB1MUX = %s is not modelled", ADB1MUX);
    if (ADB2MUX != "ADB2") $fatal(1, "DP16KD %m: ADB2MUX = %s is not modelled", ADB2MUX);
    if (ADB3MUX != "ADB3") $fatal(1, "DP16KD %m: ADB3MUX = %s is not modelled", ADB3MUX);
    if (ADB4MUX != "ADB4") $fatal(1, "DP16KD %m: ADB4MUX = %s is not modelled", ADB4MUX);
    if (ADB5MUX != "ADB5") $fatal(1, "DP16KD %m: ADB5MUX = %s is not modelled", ADB5MUX);
    if (ADB6MUX != "ADB6") $fatal(1, "DP16KD %m: ADB6MUX = %s is not modelled", ADB6MUX);
    if (ADB7MUX != "ADB7") $fatal(1, "DP16KD %m: ADB7MUX = %s is not modelled", ADB7MUX);
    if (ADB8MUX != "ADB8") $fatal(1, "DP16KD %m: ADB8MUX = %s is not modelled", ADB8MUX);
    if (ADB9MUX != "ADB9") $fatal(1, "DP16KD %m: ADB9MUX = %s is not modelled", ADB9MUX);
    if (ADB10MUX != "ADB10") $fatal(1, "DP16KD %m: ADB10MUX = %s is not modelled", ADB10MUX);
    if (ADB11MUX != "ADB11") $fatal(1, "DP16KD %m: ADB11MUX = %s is not modelled", ADB11MUX);
    if (ADB12MUX != "ADB12") $fatal(1, "DP16KD %m: ADB12MUX = %s is not modelled", ADB12MUX);
    if (ADB13MUX != "ADB13") $fatal(1, "DP16KD %m: ADB13MUX = %s is not modelled", ADB13MUX);
    if (CEBMUX != "CEB") $fatal(1, "DP16KD %m: CEBMUX = %s is not modelled", CEBMUX);
    if (OCEBMUX != "OCEB") $fatal(1, "DP16KD %m: OCEBMUX = %s is not modelled", OCEBMUX);
    if (RSTBMUX != "RSTB") $fatal(1, "DP16KD %m: RSTBMUX = %s is not modelled", RSTBMUX);
    if (WEBMUX != "WEB") $fatal(1, "DP16KD %m: WEBMUX = %s is not modelled", WEBMUX);
    if (CSB0MUX != "CSB0") $fatal(1, "DP16KD %m: CSB0MUX = %s is not modelled", CSB0MUX);
    if (CSB1MUX != "CSB1") $fatal(1, "DP16KD %m: CSB1MUX = %s is not modelled", CSB1MUX);
    if (CSB2MUX != "CSB2") $fatal(1, "DP16KD %m: CSB2MUX = %s is not modelled", CSB2MUX);
    if (DIB0MUX != "DIB0") $fatal(1, "DP16KD %m: DIB0MUX = %s is not modelled", DIB0MUX);
    if (DIB1MUX != "DIB1") $fatal(1, "DP16KD %m: DIB1MUX = %s is not modelled", DIB1MUX);
    if (DIB2MUX != "DIB2") $fatal(1, "DP16KD %m: DIB2MUX = %s is not modelled", DIB2MUX);
    if (DIB3MUX != "DIB3") $fatal(1, "DP16KD %m: DIB3MUX = %s is not modelled", DIB3MUX);
    if (DIB4MUX != "DIB4") $fatal(1, "DP16KD %m: DIB4MUX = %s is not modelled", DIB4MUX);
    if (DIB5MUX != "DIB5") $fatal(1, "DP16KD %m: DIB5MUX = %s is not modelled", DIB5MUX);
    if (DIB6MUX != "DIB6") $fatal(1, "DP16KD %m: DIB6MUX = %s is not modelled", DIB6MUX);
    if (DIB7MUX != "DIB7") $fatal(1, "DP16KD %m: DIB7MUX = %s is not modelled", DIB7MUX);
    if (DIB8MUX != "DIB8") $fatal(1, "DP16KD %m: DIB8MUX = %s is not modelled", DIB8MUX);
    if (DIB9MUX != "DIB9") $fatal(1, "DP16KD %m: DIB9MUX = %s is not modelled", DIB9MUX);
    if (DIB10MUX != "DIB10") $fatal(1, "DP16KD %m: DIB10MUX = %s is not modelled", DIB10MUX);
    if (DIB11MUX != "DIB11") $fatal(1, "DP16KD %m: DIB11MUX = %s is not modelled", DIB11MUX);
    if (DIB12MUX != "DIB12") $fatal(1, "DP16KD %m: DIB12MUX = %s is not modelled", DIB12MUX);
    if (DIB13MUX != "DIB13") $fatal(1, "DP16KD %m: DIB13MUX = %s is not modelled", DIB13MUX);
    if (DIB14MUX != "DIB14") $fatal(1, "DP16KD %m: DIB14MUX = %s is not modelled", DIB14MUX);
    if (DIB15MUX != "DIB15") $fatal(1, "DP16KD %m: DIB15MUX = %s is not modelled", DIB15MUX);
    if (DIB16MUX != "DIB16") $fatal(1, "DP16KD %m: DIB16MUX = %s is not modelled", DIB16MUX);
    if (DIB17MUX != "DIB17") $fatal(1, "DP16KD %m: DIB17MUX = %s is not modelled", DIB17MUX);
    if (DOB0MUX != "DOB0") $fatal(1, "DP16KD %m: DOB0MUX = %s is not modelled", DOB0MUX);
    if (DOB1MUX != "DOB1") $fatal(1, "DP16KD %m: DOB1MUX = %s is not modelled", DOB1MUX);
    if (DOB2MUX != "DOB2") $fatal(1, "DP16KD %m: DOB2MUX = %s is not modelled", DOB2MUX);
    if (DOB3MUX != "DOB3") $fatal(1, "DP16KD %m: DOB3MUX = %s is not modelled", DOB3MUX);
    if (DOB4MUX != "DOB4") $fatal(1, "DP16KD %m: DOB4MUX = %s is not modelled", DOB4MUX);
    if (DOB5MUX != "DOB5") $fatal(1, "DP16KD %m: DOB5MUX = %s is not modelled", DOB5MUX);
    if (DOB6MUX != "DOB6") $fatal(1, "DP16KD %m: DOB6MUX = %s is not modelled", DOB6MUX);
    if (DOB7MUX != "DOB7") $fatal(1, "DP16KD %m: DOB7MUX = %s is not modelled", DOB7MUX);
    if (DOB8MUX != "DOB8") $fatal(1, "DP16KD %m: DOB8MUX = %s is not modelled", DOB8MUX);
    if (DOB9MUX != "DOB9") $fatal(1, "DP16KD %m: DOB9MUX = %s is not modelled", DOB9MUX);
    if (DOB10MUX != "DOB10") $fatal(1, "DP16KD %m: DOB10MUX = %s is not modelled", DOB10MUX);
    if (DOB11MUX != "DOB11") $fatal(1, "DP16KD %m: DOB11MUX = %s is not modelled", DOB11MUX);
    if (DOB12MUX != "DOB12") $fatal(1, "DP16KD %m: DOB12MUX = %s is not modelled", DOB12MUX);
    if (DOB13MUX != "DOB13") $fatal(1, "DP16KD %m: DOB13MUX = %s is not modelled", DOB13MUX);
    if (DOB14MUX != "DOB14") $fatal(1, "DP16KD %m: DOB14MUX = %s is not modelled", DOB14MUX);
    if (DOB15MUX != "DOB15") $fatal(1, "DP16KD %m: DOB15MUX = %s is not modelled", DOB15MUX);
    if (DOB16MUX != "DOB16") $fatal(1, "DP16KD %m: DOB16MUX = %s is not modelled", DOB16MUX);
    if (DOB17MUX != "DOB17") $fatal(1, "DP16KD %m: DOB17MUX = %s is not modelled", DOB17MUX);
  end

endmodule

/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on ZERODLY */
/* verilator lint_on REALCVT */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on LATCH */
/* verilator lint_on BLKSEQ */
