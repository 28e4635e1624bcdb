// Dual-clock FIFO that shows the reader only whole frames.
module async_frame_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                write_clock,
  input  logic                write_reset,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  input  logic                write_last,
  input  logic                write_discard,

  input  logic                read_clock,
  input  logic                read_reset,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_last,
  output logic                read_abort
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each binary bit is the XOR of the gray bits above it, written out per bit
  // so that synthesis builds a tree rather than a ripple chain.
  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t binary;
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++)
      binary[bit_index] = ^(gray >> bit_index);
    return binary;
  endfunction

  // RESET HANDSHAKE
  // The far resets are also sampled as data, through a synchronizer, by the
  // cut-frame logic below. Each is held for two cycles of the sampling clock.
  /* verilator lint_off SYNCASYNCNET */
  logic read_reset_seen;
  logic write_reset_seen;
  /* verilator lint_on SYNCASYNCNET */
  logic write_closed;
  logic read_closed;

  reset_sync write_sees_read (
    .clock     (write_clock),
    .reset_in  (read_reset),
    .reset_out (read_reset_seen)
  );

  reset_sync read_sees_write (
    .clock     (read_clock),
    .reset_in  (write_reset),
    .reset_out (write_reset_seen)
  );

  assign write_closed = write_reset | read_reset_seen;
  assign read_closed  = read_reset | write_reset_seen;

  // STORAGE
  // A memory of 64 words or more is a block RAM read through its output
  // register, and a smaller one stays in LUT RAM with a register behind it.
  // Each word carries its last flag above the data.
  localparam bit BLOCK_STORAGE = DEPTH_LOG2 >= 6;

  logic           store;
  logic [WIDTH:0] word;

  // WRITE SIDE
  // Words go in at the working pointer, and only the commit pointer, moved
  // by a last word, is passed to the reader.
  pointer_t write_pointer;
  pointer_t write_pointer_ahead;   // write_pointer + 1
  pointer_t commit_pointer;
  pointer_t commit_gray;
  pointer_t read_pointer_seen;
  pointer_t read_gray;
  (* async_reg = "true" *) pointer_t read_gray_meta;
  (* async_reg = "true" *) pointer_t read_gray_sync;
  logic write_accept;

  logic writer_in_frame;
  logic dropping;
  logic cut_seen;

  // The full flag is registered from candidates worked out before the write
  // strobe is known, each the top bit of a distance that never exceeds the
  // depth. It may stay set a cycle longer than needed.
  logic     full;
  pointer_t distance;
  pointer_t distance_after_write;
  pointer_t commit_distance;

  // The port state is a flop cleared by the reset, so no reset net reaches
  // the ready logic. The port opens one cycle after the reset ends.
  logic port_open;

  always_ff @(posedge write_clock or posedge write_closed)
    if (write_closed)
      port_open <= 1'b0;
    else
      port_open <= 1'b1;

  assign write_ready     = port_open && (dropping || !full);
  assign write_accept    = write_valid && write_ready && !dropping;
  assign distance             = write_pointer - read_pointer_seen;
  assign distance_after_write = write_pointer_ahead - read_pointer_seen;
  assign commit_distance      = commit_pointer - read_pointer_seen;

  always_ff @(posedge write_clock or posedge write_closed)
    if (write_closed) begin
      write_pointer       <= '0;
      write_pointer_ahead <= pointer_t'(1);
      commit_pointer    <= '0;
      commit_gray       <= '0;
      read_gray_meta    <= '0;
      read_gray_sync    <= '0;
      read_pointer_seen <= '0;
      full              <= 1'b0;
    end else begin
      read_gray_meta    <= read_gray;
      read_gray_sync    <= read_gray_meta;
      read_pointer_seen <= to_binary(read_gray_sync);
      full              <= write_discard ? commit_distance[DEPTH_LOG2]
                         : write_accept  ? distance_after_write[DEPTH_LOG2]
                                         : distance[DEPTH_LOG2];
      if (write_discard) begin
        write_pointer       <= commit_pointer;
        write_pointer_ahead <= commit_pointer + 1'b1;
      end else if (write_accept) begin
        write_pointer       <= write_pointer_ahead;
        write_pointer_ahead <= write_pointer_ahead + 1'b1;
        if (write_last) begin
          commit_pointer <= write_pointer_ahead;
          commit_gray    <= to_gray(write_pointer_ahead);
        end
      end
    end

  assign store = write_accept && !write_discard;

  // A reset of the read side flushes a frame that the writer has only partly
  // written. The rest of that frame is taken and dropped, so its tail never
  // shows up as a frame of its own.
  sync_bit cut_sync (
    .clock    (write_clock),
    .data_in  (read_reset_seen),
    .data_out (cut_seen)
  );

  always_ff @(posedge write_clock or posedge write_reset)
    if (write_reset) begin
      writer_in_frame <= 1'b0;
      dropping        <= 1'b0;
    end else if (cut_seen && writer_in_frame) begin
      writer_in_frame <= 1'b0;
      dropping        <= 1'b1;
    end else if (write_valid && write_ready) begin
      if (dropping)
        dropping <= !write_last;
      else
        writer_in_frame <= !write_last && !write_discard;
    end else if (write_discard)
      writer_in_frame <= 1'b0;

  // READ SIDE
  // The committed pointer gets a third register after its synchronizer, as
  // the read pointer does on the write side, so a frame shows one read edge
  // later and the word flags come from a short compare.
  pointer_t read_pointer;
  pointer_t read_pointer_ahead;    // read_pointer + 1
  pointer_t read_pointer_next;
  pointer_t commit_pointer_seen;
  (* async_reg = "true" *) pointer_t commit_gray_meta;
  (* async_reg = "true" *) pointer_t commit_gray_sync;
  logic           word_valid;
  logic           read_accept;
  logic           abort_pending;
  logic           abort_next;
  logic           flush_seen;

  assign read_accept       = word_valid && !abort_pending && read_ready;
  assign read_pointer_next = read_accept ? read_pointer_ahead : read_pointer;

  always_ff @(posedge read_clock or posedge read_closed)
    if (read_closed) begin
      read_pointer        <= '0;
      read_pointer_ahead  <= pointer_t'(1);
      read_gray           <= '0;
      commit_gray_meta    <= '0;
      commit_gray_sync    <= '0;
      commit_pointer_seen <= '0;
    end else begin
      commit_gray_meta    <= commit_gray;
      commit_gray_sync    <= commit_gray_meta;
      commit_pointer_seen <= to_binary(commit_gray_sync);
      read_pointer        <= read_pointer_next;
      if (read_accept)
        read_pointer_ahead <= read_pointer_ahead + 1'b1;
      read_gray           <= to_gray(read_pointer_next);
    end

  if (BLOCK_STORAGE) begin : block_storage
    // SHOW-AHEAD STAGES
    // The RAM's read latch and output register are two stages of a pipeline
    // with a valid flag each, so the word register is the DP16KD output
    // register itself. The abort word's zero data comes from that register's
    // synchronous reset, which is held from the moment the flush is seen
    // until the abort word is taken. Both stages stand still meanwhile, and
    // both are empty when the reset begins, because the flush has closed the
    // port two read edges earlier.
    pointer_t fetch_pointer;
    pointer_t fetch_pointer_ahead;   // fetch_pointer + 1
    logic     latch_valid;
    logic     latch_load;
    logic     output_load;
    logic     clearing;
    logic     fetch;

    assign clearing    = flush_seen || abort_pending;
    assign output_load = !clearing && (!word_valid || read_ready);
    assign latch_load  = !clearing && (!latch_valid || output_load);
    assign fetch       = latch_load && commit_pointer_seen != fetch_pointer;

    always_ff @(posedge read_clock or posedge read_closed)
      if (read_closed) begin
        fetch_pointer       <= '0;
        fetch_pointer_ahead <= pointer_t'(1);
        latch_valid         <= 1'b0;
        word_valid          <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_pointer       <= fetch_pointer_ahead;
          fetch_pointer_ahead <= fetch_pointer_ahead + 1'b1;
        end
        if (latch_load)
          latch_valid <= fetch;
        if (output_load)
          word_valid <= latch_valid;
      end

    // The output enable stays high during the reset, so the clear does not
    // depend on how the cell orders the two.
    block_ram #(
      .WIDTH (WIDTH + 1),
      .DEPTH (DEPTH)
    ) storage (
      .write_clock   (write_clock),
      .write_enable  (store),
      .write_address (write_pointer[DEPTH_LOG2-1:0]),
      .write_data    ({write_last, write_data}),
      .read_clock    (read_clock),
      .read_enable   (latch_load),
      .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
      .output_enable (output_load || clearing),
      .output_reset  (clearing),
      .read_data     (word)
    );
  end else begin : lut_storage
    // The word flag is registered from both candidates, like the full flag,
    // and is cleared by the reset. The word register is cleared while the
    // abort word is shown.
    logic [WIDTH:0] memory [DEPTH];

    always_ff @(posedge write_clock)
      if (store)
        memory[write_pointer[DEPTH_LOG2-1:0]] <= {write_last, write_data};

    always_ff @(posedge read_clock or posedge read_closed)
      if (read_closed)
        word_valid <= 1'b0;
      else
        word_valid <= read_accept ? commit_pointer_seen != read_pointer_ahead
                                  : commit_pointer_seen != read_pointer;

    always_ff @(posedge read_clock)
      if (abort_next)
        word <= '0;
      else
        word <= memory[read_pointer_next[DEPTH_LOG2-1:0]];
  end

  // CUT FRAMES
  // A reset of the write side flushes the FIFO under a reader that may be in
  // the middle of a frame. That frame is closed with one extra word marked
  // last and abort, so the reader always sees frame boundaries.
  logic in_frame;

  sync_bit flush_sync (
    .clock    (read_clock),
    .data_in  (write_reset_seen),
    .data_out (flush_seen)
  );

  // The last flag of a word taken is registered straight from the RAM, and
  // the reader's frame state follows a cycle later, so no logic sits behind
  // the RAM output here either.
  logic took;
  logic took_last;
  logic in_frame_now;

  assign in_frame_now = took ? !took_last : in_frame;
  assign abort_next   = abort_pending ? !read_ready : flush_seen && in_frame_now;

  always_ff @(posedge read_clock)
    took_last <= word[WIDTH];

  always_ff @(posedge read_clock or posedge read_reset)
    if (read_reset) begin
      took          <= 1'b0;
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      took          <= read_accept;
      abort_pending <= abort_next;
      in_frame      <= !abort_pending && flush_seen && in_frame_now ? 1'b0 : in_frame_now;
    end

  assign read_valid = abort_pending || word_valid;
  assign read_data  = word[WIDTH-1:0];
  assign read_last  = abort_pending || word[WIDTH];
  assign read_abort = abort_pending;

endmodule
