// Burst buffer: 72-bit event words held on the core clock and passed to the link clock through a short dual-clock FIFO.
module egress_buffer (
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [71:0] event_word,

  input  logic        link_clock,
  input  logic        link_reset,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [71:0] read_data,
  output logic        drop_copy,        // link domain, the core side has been reset

  input  logic        high_water_clear, // core domain pulse
  output logic [11:0] high_water_words,
  output logic [8:0]  high_water_events,
  output logic        overflow          // core domain pulse, a word was refused by a full buffer
);

  localparam int STORE_LOG2 = 11;       // 2,048 words, 341 events
  localparam int CROSSING_LOG2 = 4;     // 16 words

  // RESET VIEW
  // Each side sees the other's reset exactly as the FIFO's own handshake
  // does, asserted at once and released two of its own cycles later.
  logic link_reset_seen;
  logic write_closed;

  reset_sync link_reset_in_core (
    .clock     (core_clock),
    .reset_in  (link_reset),
    .reset_out (link_reset_seen)
  );

  reset_sync core_reset_in_link (
    .clock     (link_clock),
    .reset_in  (core_reset),
    .reset_out (drop_copy)
  );

  assign write_closed = link_reset_seen;

  // EVENT BOUNDARY
  // A link reset flushes the words of an event that the packer is part way
  // through. The rest of that event is accepted and dropped after the buffer
  // reopens, so the link side only ever sees whole events.
  logic [2:0] position;
  logic       dropping;
  logic       store_reset;
  logic       store_full;
  logic       transfer;
  logic       store_write;

  assign store_reset = core_reset | write_closed;
  assign event_ready = !store_reset && (dropping || !store_full);
  assign transfer = event_valid && event_ready;
  assign store_write = transfer && !dropping;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      position <= '0;
      dropping <= 1'b0;
    end else begin
      if (transfer)
        position <= position == 3'd5 ? 3'd0 : position + 3'd1;
      if (write_closed && position != 3'd0)
        dropping <= 1'b1;
      else if (transfer && position == 3'd5)
        dropping <= 1'b0;
    end

  // STORE
  // The depth is held on the core clock, which has time for the block RAM
  // output and a 12-bit count, and only 16 words cross to the link clock.
  // A 2,048-word dual-clock FIFO missed 160 MHz on its 12-bit pointer
  // compare in the link domain. The store is cleared by either reset, as the
  // crossing FIFO is.
  logic [71:0]         store [2**STORE_LOG2];
  logic [STORE_LOG2-1:0] store_write_address;
  logic [STORE_LOG2-1:0] store_read_address;
  logic [STORE_LOG2:0] store_count;     // words written and not yet fetched
  logic [STORE_LOG2:0] store_count_next;
  logic                store_empty;
  logic                fetch;
  logic                fetched;         // ram_data holds a word not yet moved on
  logic                move;
  logic [71:0]         ram_data;
  logic                crossing_valid;
  logic                crossing_ready;
  logic [71:0]         crossing_word;

  assign move = fetched && (!crossing_valid || crossing_ready);
  assign fetch = !store_empty && (!fetched || move);

  always_comb
    case ({store_write, fetch})
      2'b10:   store_count_next = store_count + 1'b1;
      2'b01:   store_count_next = store_count - 1'b1;
      default: store_count_next = store_count;
    endcase

  always_ff @(posedge core_clock or posedge store_reset)
    if (store_reset) begin
      store_write_address <= '0;
      store_read_address <= '0;
      store_count <= '0;
      store_empty <= 1'b1;
      store_full <= 1'b0;
      fetched <= 1'b0;
      crossing_valid <= 1'b0;
    end else begin
      if (store_write)
        store_write_address <= store_write_address + 1'b1;
      if (fetch)
        store_read_address <= store_read_address + 1'b1;
      store_count <= store_count_next;
      store_empty <= store_count_next == '0;
      store_full <= store_count_next[STORE_LOG2];
      fetched <= fetch || (fetched && !move);
      if (move)
        crossing_valid <= 1'b1;
      else if (crossing_ready)
        crossing_valid <= 1'b0;
    end

  always_ff @(posedge core_clock)
    if (store_write)
      store[store_write_address] <= event_word;

  // The block RAM output feeds only the crossing register.
  always_ff @(posedge core_clock)
    if (fetch)
      ram_data <= store[store_read_address];

  always_ff @(posedge core_clock)
    if (move)
      crossing_word <= ram_data;

  // CROSSING
  async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (CROSSING_LOG2)
  ) crossing (
    .write_clock (core_clock),
    .write_reset (core_reset),
    .write_valid (crossing_valid),
    .write_ready (crossing_ready),
    .write_data  (crossing_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_level (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clock  (link_clock),
    .read_reset  (link_reset),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_level  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // HIGH-WATER MARK
  // The count rises by at most one word per cycle, so the mark can follow it
  // one step at a time and count events (rounded up) without a divider.
  logic [2:0] words_in_event;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      high_water_words <= '0;
      high_water_events <= '0;
      words_in_event <= '0;
    end else if (high_water_clear) begin
      high_water_words <= '0;
      high_water_events <= '0;
      words_in_event <= '0;
    end else if (store_count > high_water_words) begin
      high_water_words <= high_water_words + 12'd1;
      if (words_in_event == 3'd0)
        high_water_events <= high_water_events + 9'd1;
      words_in_event <= words_in_event == 3'd5 ? 3'd0 : words_in_event + 3'd1;
    end

  // OVERFLOW ATTEMPTS
  // Counted once per word that the packer offers while the store is full.
  logic refusal_counted;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      refusal_counted <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= 1'b0;
      if (transfer)
        refusal_counted <= 1'b0;
      else if (event_valid && !dropping && !write_closed && store_full && !refusal_counted) begin
        refusal_counted <= 1'b1;
        overflow <= 1'b1;
      end
    end

endmodule
