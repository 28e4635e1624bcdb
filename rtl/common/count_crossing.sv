// Event counter whose increments come from another clock domain.
module count_crossing #(
  parameter int TALLY_BITS = 6
) (
  input  logic        source_clock,
  input  logic        source_reset,
  input  logic        increment,

  input  logic        control_clock,
  input  logic        control_reset,
  output logic [31:0] count
);

  typedef logic [TALLY_BITS-1:0] tally_t;

  function automatic tally_t to_binary(tally_t gray);
    tally_t binary;
    binary[TALLY_BITS-1] = gray[TALLY_BITS-1];
    for (int bit_index = TALLY_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // Bit 0 flips on even parity, otherwise the bit above the lowest set bit
  // flips, and the top bit also flips from the last code back to zero.
  function automatic tally_t next_gray(tally_t gray);
    tally_t                next;
    logic                  odd;
    logic [TALLY_BITS-1:0] clear_below;   // bit j: every bit below j is clear

    odd = ^gray;
    clear_below[0] = 1'b1;
    for (int bit_index = 1; bit_index < TALLY_BITS; bit_index++)
      clear_below[bit_index] = clear_below[bit_index-1] && !gray[bit_index-1];

    next[0] = gray[0] ^ !odd;
    for (int bit_index = 1; bit_index < TALLY_BITS - 1; bit_index++)
      next[bit_index] = gray[bit_index] ^ (odd && gray[bit_index-1] && clear_below[bit_index-1]);
    next[TALLY_BITS-1] = gray[TALLY_BITS-1]
                         ^ (odd && (gray[TALLY_BITS-2] && clear_below[TALLY_BITS-2]
                                    || gray[TALLY_BITS-1] && clear_below[TALLY_BITS-1]));
    return next;
  endfunction

  // SOURCE TALLY
  // Only the gray code is kept, so an increment cut by the asynchronous
  // assertion of the source reset changes one bit at most. The code has no
  // reset, because a clear would be a jump that reads as a burst of counts.
  tally_t source_gray;

  initial source_gray = '0;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge source_clock)
    if (increment && !source_reset)
      source_gray <= next_gray(source_gray);
  /* verilator lint_on SYNCASYNCNET */

  // CONTROL SIDE
  (* async_reg = "true" *) tally_t gray_meta;
  (* async_reg = "true" *) tally_t gray_sync;
  tally_t tally_seen;

  always_ff @(posedge control_clock) begin
    gray_meta  <= source_gray;
    gray_sync  <= gray_meta;
    tally_seen <= to_binary(gray_sync);
  end

  tally_t tally_previous;
  logic   primed;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      tally_previous <= '0;
      primed         <= 1'b0;
      count          <= '0;
    end else begin
      tally_previous <= tally_seen;
      primed         <= 1'b1;
      if (primed)
        count <= count + 32'(tally_t'(tally_seen - tally_previous));
    end

endmodule
