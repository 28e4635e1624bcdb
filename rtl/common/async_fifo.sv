// Dual-clock FIFO with gray pointers and a reset handshake between its two sides.
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clock,
  input  logic                  read_reset,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_level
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
  // Either reset clears both pointers at once, asynchronously, and the far
  // side is released two of its own cycles after the reset ends. A one-sided
  // pointer reset would look like a multi-bit jump to the other side.
  logic read_reset_seen;
  logic write_reset_seen;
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
  localparam bit BLOCK_STORAGE = DEPTH_LOG2 >= 6;

  // WRITE SIDE
  pointer_t write_pointer;
  pointer_t write_pointer_ahead;   // write_pointer + 1
  pointer_t write_gray;
  (* async_reg = "true" *) pointer_t read_gray_meta;
  (* async_reg = "true" *) pointer_t read_gray_sync;
  pointer_t read_gray;
  pointer_t write_pointer_next;
  pointer_t read_pointer_seen;
  pointer_t distance;
  pointer_t distance_after_write;
  logic write_take;
  logic full;

  // Level and full flag are registered, both candidates being worked out
  // before the write strobe is known, so the ready output comes from flops.
  // The level never exceeds the depth, so its top bit is the full flag.
  // The read pointer gets a third register after its synchronizer, which
  // costs the writer a cycle of level and keeps the receive clock fast.
  // Inside the FIFO a word is taken whenever one is offered and the FIFO is
  // not full, because every register here is held in reset while the port
  // is closed. That keeps the reset nets out of the pointer logic. A word
  // offered while closed may still be stored at address 0, which no reader
  // sees, because the write pointer does not move.
  assign write_ready          = !write_closed && !full;
  assign write_take           = write_valid && !full;
  assign write_pointer_next   = write_take ? write_pointer_ahead : write_pointer;
  assign distance             = write_pointer - read_pointer_seen;
  assign distance_after_write = write_pointer_ahead - read_pointer_seen;

  always_ff @(posedge write_clock or posedge write_closed)
    if (write_closed) begin
      write_pointer       <= '0;
      write_pointer_ahead <= pointer_t'(1);
      write_gray          <= '0;
      read_gray_meta      <= '0;
      read_gray_sync      <= '0;
      read_pointer_seen   <= '0;
      write_level         <= '0;
      full                <= 1'b0;
    end else begin
      read_gray_meta      <= read_gray;
      read_gray_sync      <= read_gray_meta;
      read_pointer_seen   <= to_binary(read_gray_sync);
      write_pointer       <= write_pointer_next;
      if (write_take)
        write_pointer_ahead <= write_pointer_ahead + 1'b1;
      write_gray          <= to_gray(write_pointer_next);
      write_level         <= write_take ? distance_after_write : distance;
      full                <= write_take ? distance_after_write[DEPTH_LOG2] : distance[DEPTH_LOG2];
    end

  // READ SIDE
  pointer_t read_pointer;
  pointer_t read_pointer_ahead;    // read_pointer + 1
  pointer_t read_pointer_next;
  (* async_reg = "true" *) pointer_t write_gray_meta;
  (* async_reg = "true" *) pointer_t write_gray_sync;

  pointer_t write_pointer_seen_next;
  pointer_t backlog;
  pointer_t backlog_after_read;
  logic     read_accept;

  assign read_accept             = read_valid && read_ready;
  assign read_pointer_next       = read_accept ? read_pointer_ahead : read_pointer;
  assign write_pointer_seen_next = to_binary(write_gray_sync);
  assign backlog                 = write_pointer_seen_next - read_pointer;
  assign backlog_after_read      = write_pointer_seen_next - read_pointer_ahead;

  always_ff @(posedge read_clock or posedge read_closed)
    if (read_closed) begin
      read_pointer       <= '0;
      read_pointer_ahead <= pointer_t'(1);
      read_gray          <= '0;
      write_gray_meta    <= '0;
      write_gray_sync    <= '0;
      read_level         <= '0;
    end else begin
      write_gray_meta    <= write_gray;
      write_gray_sync    <= write_gray_meta;
      read_pointer       <= read_pointer_next;
      if (read_accept)
        read_pointer_ahead <= read_pointer_ahead + 1'b1;
      read_gray          <= to_gray(read_pointer_next);
      read_level         <= read_accept ? backlog_after_read : backlog;
    end

  if (BLOCK_STORAGE) begin : block_storage
    // SHOW-AHEAD STAGES
    // The RAM's read latch and output register are two stages of a pipeline,
    // each with its own valid flag and enable, so read_data is the DP16KD
    // output register itself. A fetch runs ahead of the reader by at most
    // two words, and the read pointer sent to the writer counts only the
    // words taken, so a fetched word keeps its place until it is read.
    pointer_t fetch_pointer;
    pointer_t fetch_pointer_ahead;   // fetch_pointer + 1
    logic     latch_valid;
    logic     output_valid;
    logic     latch_load;
    logic     output_load;
    logic     fetch;

    assign output_load = !output_valid || read_ready;
    assign latch_load  = !latch_valid || output_load;
    assign fetch       = latch_load && write_pointer_seen_next != fetch_pointer;
    assign read_valid  = output_valid;

    always_ff @(posedge read_clock or posedge read_closed)
      if (read_closed) begin
        fetch_pointer       <= '0;
        fetch_pointer_ahead <= pointer_t'(1);
        latch_valid         <= 1'b0;
        output_valid        <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_pointer       <= fetch_pointer_ahead;
          fetch_pointer_ahead <= fetch_pointer_ahead + 1'b1;
        end
        if (latch_load)
          latch_valid <= fetch;
        if (output_load)
          output_valid <= latch_valid;
      end

    block_ram #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) storage (
      .write_clock   (write_clock),
      .write_enable  (write_take),
      .write_address (write_pointer[DEPTH_LOG2-1:0]),
      .write_data    (write_data),
      .read_clock    (read_clock),
      .read_enable   (latch_load),
      .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
      .output_enable (output_load),
      .output_reset  (1'b0),
      .read_data     (read_data)
    );
  end else begin : lut_storage
    // The empty flag is set by the reset, so read_valid needs no reset term.
    logic [WIDTH-1:0] memory [DEPTH];
    logic             empty;

    assign read_valid = !empty;

    always_ff @(posedge write_clock)
      if (write_take)
        memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always_ff @(posedge read_clock or posedge read_closed)
      if (read_closed)
        empty <= 1'b1;
      else
        empty <= read_accept ? write_pointer_seen_next == read_pointer_ahead
                             : write_pointer_seen_next == read_pointer;

    // The word at the read pointer is fetched every cycle, so the output is
    // fresh by the time the synchronized write pointer reports it.
    always_ff @(posedge read_clock)
      read_data <= memory[read_pointer_next[DEPTH_LOG2-1:0]];
  end

endmodule
