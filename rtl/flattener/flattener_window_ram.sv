// One copy of the packet buffer, read as two adjacent 64-bit words.
module flattener_window_ram (
  input  logic         clock,
  input  logic         write_enable,
  input  logic [9:0]   write_word,
  input  logic [63:0]  write_data,
  input  logic         read_enable,                // advances both read stages
  input  logic [9:0]   read_word,
  output logic [127:0] read_window                 // words read_word + 1 and read_word, two enabled cycles later
);

  // Even and odd words sit in separate banks, so any two adjacent words come out together. The
  // banks give their words from the RAM's output register, and the order is set after it.
  logic [8:0]  even_row;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        odd_first;
  logic        odd_first_out;

  assign even_row = read_word[9:1] + 9'(read_word[0]);

  block_ram #(.WIDTH(64), .DEPTH(512)) even_bank (
    .write_clock(clock),
    .write_enable(write_enable && !write_word[0]),
    .write_address(write_word[9:1]),
    .write_data,
    .read_clock(clock),
    .read_enable,
    .read_address(even_row),
    .output_enable(read_enable),
    .output_reset(1'b0),
    .read_data(even_data)
  );

  block_ram #(.WIDTH(64), .DEPTH(512)) odd_bank (
    .write_clock(clock),
    .write_enable(write_enable && write_word[0]),
    .write_address(write_word[9:1]),
    .write_data,
    .read_clock(clock),
    .read_enable,
    .read_address(read_word[9:1]),
    .output_enable(read_enable),
    .output_reset(1'b0),
    .read_data(odd_data)
  );

  always_ff @(posedge clock)
    if (read_enable) begin
      odd_first <= read_word[0];
      odd_first_out <= odd_first;
    end

  assign read_window = odd_first_out ? {even_data, odd_data} : {odd_data, even_data};

endmodule
