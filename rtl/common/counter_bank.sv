// Event counters of one unit, tallied in their source domains and summed in one LUT RAM on the control side.
module counter_bank #(
  parameter int  COUNTERS     = 8,
  parameter int  TALLY_BITS   = 6,
  parameter real SOURCE_RATIO = 2.5005,   // fastest source over slowest control clock
  parameter int  READ_CYCLES  = 1         // longest run of cycles with read_enable high
) (
  input  logic [COUNTERS-1:0]         source_clock,
  input  logic [COUNTERS-1:0]         source_reset,
  input  logic [COUNTERS-1:0]         increment,

  input  logic                        control_clock,
  input  logic                        control_reset,
  input  logic                        read_enable,
  input  logic [$clog2(COUNTERS)-1:0] read_index,
  output logic [31:0]                 read_count
);

  localparam int INDEX_BITS = $clog2(COUNTERS);
  localparam int WORDS      = 2 ** INDEX_BITS;

  typedef logic [TALLY_BITS-1:0] tally_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // ELABORATION CHECKS
  // A tally must not advance by 2^TALLY_BITS - 1 between two visits, counting
  // the visit spacing with reads, the synchronizer's cycle and the gray skew.
  localparam real LARGEST_DIFFERENCE = real'(COUNTERS * (READ_CYCLES + 1) + 1) * SOURCE_RATIO + 2.0;

  if (COUNTERS < 3) begin : too_few_counters
    $fatal(1, "counter_bank: COUNTERS is %0d, the scanner needs at least 3", COUNTERS);
  end

  if (LARGEST_DIFFERENCE > real'(2 ** TALLY_BITS - 2)) begin : tally_too_narrow
    $fatal(1, "counter_bank: a tally can advance by %0.1f counts between visits, over %0d for %0d bits",
           LARGEST_DIFFERENCE, 2 ** TALLY_BITS - 2, TALLY_BITS);
  end

  function automatic tally_t to_binary(tally_t gray);
    tally_t binary;
    binary[TALLY_BITS-1] = gray[TALLY_BITS-1];
    for (int bit_index = TALLY_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // The code steps without a binary adder, which is smaller in LUTs. Bit 0
  // flips on even parity, otherwise the bit above the lowest set bit flips,
  // and the top bit also flips from the last code back to zero.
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

  // SOURCE TALLIES
  // The source keeps only the gray code, so an increment cut by the
  // asynchronous assertion of its reset can change one bit at most. The code
  // has no reset, because a clear would be a jump of many counts.
  tally_t synced [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    tally_t source_gray;
    (* async_reg = "true" *) tally_t gray_meta;
    (* async_reg = "true" *) tally_t gray_sync;

    initial source_gray = '0;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge source_clock[i])
      if (increment[i] && !source_reset[i])
        source_gray <= next_gray(source_gray);
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge control_clock) begin
      gray_meta <= source_gray;
      gray_sync <= gray_meta;
    end

    assign synced[i] = gray_sync;
  end

  // SCANNER
  tally_t           seen [COUNTERS];   // gray code at the last visit
  logic [WORDS-1:0] loaded;
  logic [31:0]      words [WORDS];
  index_t           scan_index;
  index_t           ram_address;
  logic [31:0]      ram_word;

  assign ram_address = read_enable ? read_index : scan_index;
  assign ram_word    = words[ram_address];

  logic        visit_valid;
  index_t      visit_index;
  tally_t      visit_difference;
  logic [31:0] visit_word;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      scan_index  <= '0;
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= !read_enable;
      if (!read_enable)
        scan_index <= scan_index == index_t'(COUNTERS - 1) ? '0 : scan_index + 1'b1;
    end

  always_ff @(posedge control_clock)
    if (!read_enable) begin
      visit_index      <= scan_index;
      visit_difference <= to_binary(synced[scan_index]) - to_binary(seen[scan_index]);
      visit_word       <= loaded[scan_index] ? ram_word : 32'd0;
    end

  // SEEN TALLIES
  // The tallies are reloaded from the synchronizers in every cycle of the
  // control reset, so counting restarts from the codes held at its release.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar i = 0; i < COUNTERS; i++) begin : seen_tally
    always_ff @(posedge control_clock)
      if (control_reset || (!read_enable && scan_index == index_t'(i)))
        seen[i] <= synced[i];
  end
  /* verilator lint_on SYNCASYNCNET */

  // WRITE BACK
  // A word is taken as zero until its first write after a control reset, and
  // its loaded flag is set by that same write.
  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset)
      loaded <= '0;
    else if (visit_valid)
      loaded[visit_index] <= 1'b1;

  always_ff @(posedge control_clock)
    if (visit_valid)
      words[visit_index] <= visit_word + 32'(visit_difference);

  // REGISTER READ
  assign read_count = loaded[read_index] ? ram_word : 32'd0;

endmodule
