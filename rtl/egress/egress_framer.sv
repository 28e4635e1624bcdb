// Link framer: copies whole events out of the burst buffer and sends start, data, idle and training words.
module egress_framer (
  input  logic        clock,
  input  logic        reset,
  input  logic        drop_copy,           // core side was reset, drop a partly copied event

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [71:0] read_data,

  input  logic        train_request,   // one-cycle pulse
  output logic [31:0] link_word,
  output logic        event_sent,      // one-cycle pulse per start word
  output logic        training_started,
  output logic        training
);

  localparam logic [7:0]  EVENT_START = 8'h01;
  localparam logic [7:0]  SYNC_BYTE = 8'hE7;
  localparam logic [31:0] TRAINING_WORD = 32'h1111_1111;
  localparam logic [31:0] IDLE_WORD = 32'h0000_0000;

  // One flop per state, so the start state can steer the 384-bit load
  // of the send register without decoding.
  logic in_train;
  logic in_idle;
  logic in_start;
  logic in_data;
  logic train_pending;
  logic sending_starts;

  // COPY
  // An event is copied whole before its start word goes out, because the
  // start word carries the CRC from the last two buffer words. Each word is
  // staged for a cycle before it is stored, so the read handshake does not
  // drive the enables of the 384 copy flops directly.
  logic [11:0][31:0] copy_words;
  logic [15:0]       copy_crc;
  logic [2:0]        copy_position;
  logic              copying;       // reading, until six words are taken
  logic              copy_ready;    // and all six stored
  logic              take;
  logic              keep;
  logic [63:0]       staged_word;
  logic [5:0]        staged_enable;

  // The ready flag is a flop of its own, because it goes straight into the
  // crossing FIFO's read pointer and LUT RAM address.
  assign read_ready = copying;
  assign take = read_valid && copying;

  // A word that is not an event start at position 0 is dropped, so the copy
  // always begins on an event boundary.
  assign keep = take && !drop_copy && (copy_position != 3'd0 || read_data[71:64] == EVENT_START);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      copy_position <= '0;
      copying <= 1'b1;
      copy_ready <= 1'b0;
      copy_crc <= '0;
      staged_enable <= '0;
    end else begin
      staged_enable <= keep ? 6'(1 << copy_position) : 6'd0;
      copy_ready <= !copying && !sending_starts;
      if (drop_copy) begin
        copy_position <= '0;
      end else if (keep) begin
        if (copy_position == 3'd4)
          copy_crc[7:0] <= read_data[71:64];
        if (copy_position == 3'd5) begin
          copy_crc[15:8] <= read_data[71:64];
          copy_position <= '0;
          copying <= 1'b0;
        end else begin
          copy_position <= copy_position + 3'd1;
        end
      end
      if (sending_starts)
        copying <= 1'b1;
    end

  always_ff @(posedge clock)
    staged_word <= read_data[63:0];

  for (genvar position = 0; position < 6; position++) begin : store
    always_ff @(posedge clock)
      if (staged_enable[position])
        copy_words[2*position +: 2] <= staged_word;
  end

  // SEND
  logic [7:0]        training_count;
  logic [3:0]        data_index;
  logic [7:0]        link_sequence;
  logic [11:0][31:0] send_words;  // shifts down one word per cycle
  logic              next_is_start;
  logic              first_cycle;

  assign sending_starts = in_start;
  assign training = in_train;

  // The next event starts straight after the last data word, or one idle
  // word after the copy is ready when the link was idle.
  assign next_is_start = copy_ready && !train_pending;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      in_train <= 1'b1;
      in_idle <= 1'b0;
      in_start <= 1'b0;
      in_data <= 1'b0;
      training_count <= '0;
      data_index <= '0;
      link_sequence <= '0;
      train_pending <= 1'b0;
      link_word <= IDLE_WORD;
      event_sent <= 1'b0;
      training_started <= 1'b0;
      first_cycle <= 1'b1;
    end else begin
      // The training after a reset is reported in the first cycle out of it,
      // not during the reset, so a counter whose own reset copy releases a
      // cycle apart from this one still counts it exactly once.
      event_sent <= 1'b0;
      training_started <= first_cycle;
      first_cycle <= 1'b0;
      if (train_request)
        train_pending <= 1'b1;

      if (in_train) begin
        link_word <= TRAINING_WORD;
        training_count <= training_count + 8'd1;
        if (training_count == 8'd255) begin
          in_train <= 1'b0;
          in_idle <= 1'b1;
          link_sequence <= '0;
        end
      end

      if (in_start) begin
        link_word <= {SYNC_BYTE, link_sequence, copy_crc};
        link_sequence <= link_sequence + 8'd1;
        event_sent <= 1'b1;
        data_index <= '0;
        in_start <= 1'b0;
        in_data <= 1'b1;
      end

      if (in_data) begin
        link_word <= send_words[0];
        data_index <= data_index + 4'd1;
        if (data_index == 4'd11) begin
          in_data <= 1'b0;
          in_start <= next_is_start;
          in_idle <= !next_is_start;
        end
      end

      // Training waits for an event boundary, which this state always is.
      if (in_idle) begin
        link_word <= IDLE_WORD;
        if (train_pending) begin
          in_idle <= 1'b0;
          in_train <= 1'b1;
          train_pending <= train_request;
          training_count <= 8'd1;
          training_started <= 1'b1;
          link_word <= TRAINING_WORD;
        end else if (copy_ready) begin
          in_idle <= 1'b0;
          in_start <= 1'b1;
        end
      end
    end

  always_ff @(posedge clock)
    send_words <= in_start ? copy_words : {IDLE_WORD, send_words[11:1]};

endmodule
