// Packet stream intake: buffer writes, packet slots and the compare of a kept copy.
module flattener_writer
  import flattener_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 in_valid,
  output logic                 in_ready,
  /* verilator lint_off UNUSEDSIGNAL */            // bits 68:67 are unused in every beat kind
  input  logic [71:0]          in_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 buffer_write_enable,
  output logic [9:0]           buffer_write_word,
  output logic [63:0]          buffer_write_data,
  output logic [9:0]           compare_read_word,
  input  logic [63:0]          compare_read_data,

  output logic                 item_push,
  output stream_item_t         item,
  input  logic [4:0]           item_free,

  input  logic [SLOT_BITS-1:0] walker_slot,
  output slot_view_t           walker_view,
  input  logic [SLOT_BITS-1:0] extractor_slot,
  output slot_view_t           extractor_view,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic                 idle
);

  localparam int LIMIT_WORDS = PACKET_LIMIT / 8;

  // SLOT TABLE
  logic [9:0]  slot_base_word [SLOTS];
  logic [11:0] slot_length [SLOTS];
  logic [31:0] slot_sequence [SLOTS];
  logic        slot_line [SLOTS];
  logic        slot_replacement [SLOTS];
  logic [11:0] slot_available [SLOTS];
  logic        slot_closed [SLOTS];
  logic [2:0]  slot_verdict [SLOTS];
  logic        slot_differs [SLOTS];
  logic [11:0] slot_difference [SLOTS];

  logic [SLOT_BITS:0] slot_head;                   // oldest slot still in use
  logic [SLOT_BITS:0] slot_tail;                   // next slot to allocate

  // WRITE STATE
  logic                 open;
  logic [SLOT_BITS-1:0] slot;
  logic [8:0]           word_index;
  logic [9:0]           write_pointer;
  logic                 comparing;
  logic [9:0]           old_base_word;
  logic [11:0]          old_available;
  logic [11:0]          byte_count;
  logic                 ended;                     // last packet ended and nothing opened since
  logic [1:0]           ended_verdict;
  logic [11:0]          ended_bytes;

  // BEAT DECODE
  logic [2:0]  kind;
  logic        accept;
  logic        space;
  logic [9:0]  used_words;
  logic [9:0]  free_base;
  logic [SLOT_BITS:0] slots_used;
  logic        start_write;
  logic [SLOT_BITS-1:0] previous_slot;
  logic        previous_live;
  logic        start_replacement;
  logic [11:0] start_length;
  logic        item_room;
  logic        slot_room;
  logic [SLOT_BITS:0] head_next;
  logic [SLOT_BITS:0] tail_next;
  logic [SLOT_BITS:0] slots_next;

  assign kind = in_beat[71:69];
  assign slots_used = slot_tail - slot_head;
  assign start_write = in_valid && kind == BEAT_START && slot_room;
  assign used_words = write_pointer - free_base;

  // Room is tested from a register, one word short to cover the write of the cycle it lags behind.
  // The oldest packet's first word is taken a cycle earlier still. It only moves forward, so the
  // words in use are then counted high, never low.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      free_base <= '0;
      space <= 1'b0;
    end else begin
      free_base <= slots_used != 0 ? slot_base_word[slot_head[SLOT_BITS-1:0]] : write_pointer;
      space <= used_words < 10'd1022;
    end

  // An item is pushed a cycle after its beat, and the free count is taken from a register a cycle old,
  // so a beat that makes an item needs three free places. Room for a packet is made for the next cycle
  // from the slots in use after this cycle's start and release, so it is exact.
  assign head_next = release_valid ? slot_head + (SLOT_BITS + 1)'(SLOT_BITS'(release_slot - slot_head[SLOT_BITS-1:0])) + 1'b1
                                   : slot_head;
  assign tail_next = slot_tail + (SLOT_BITS + 1)'(accept && kind == BEAT_START);
  assign slots_next = tail_next - head_next;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      slot_room <= 1'b1;
    else
      slot_room <= !slots_next[SLOT_BITS];

  always_ff @(posedge clock or posedge reset)
    if (reset)
      item_room <= 1'b1;
    else
      item_room <= item_free > 5'd2;

  always_comb begin
    case (kind)
      BEAT_START:
        in_ready = slot_room && item_room;
      BEAT_DATA:
        in_ready = !open || word_index >= 9'(LIMIT_WORDS) || space;
      BEAT_END:
        in_ready = 1'b1;
      BEAT_GAP, BEAT_SEQUENCE_RESET, BEAT_LINE_DOWN, BEAT_LINE_UP:
        in_ready = item_room;
      default:
        in_ready = 1'b1;
    endcase
    if (reset)
      in_ready = 1'b0;
  end

  assign accept = in_valid && in_ready;

  // A start beat is a replacement only when the copy just before it ended with "a replacement copy follows".
  assign previous_slot = slot_tail[SLOT_BITS-1:0] - 1'b1;
  assign previous_live = slots_used != 0;
  assign start_replacement = in_beat[49] && previous_live && !open && ended
                             && ended_verdict[1] && !ended_verdict[0] && !slot_replacement[previous_slot];
  assign start_length = in_beat[47:32] > 16'(PACKET_LIMIT) ? 12'(PACKET_LIMIT) : in_beat[43:32];

  // ITEMS
  // The push and the buffer write are registered, so that the accept decision drives no RAM enable.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      item_push <= 1'b0;
    else
      item_push <= accept && kind != BEAT_DATA && kind != BEAT_END && kind != 3'd7;

  always_ff @(posedge clock) begin
    item.kind <= kind;
    item.slot <= slot_tail[SLOT_BITS-1:0];
    item.replacement <= start_replacement;
    item.payload <= in_beat[64:0];
  end

  // BUFFER WRITE
  logic write_data_beat;

  assign write_data_beat = accept && kind == BEAT_DATA && open && word_index < 9'(LIMIT_WORDS);
  assign compare_read_word = old_base_word + 10'(word_index);

  always_ff @(posedge clock or posedge reset)
    if (reset)
      buffer_write_enable <= 1'b0;
    else
      buffer_write_enable <= write_data_beat;

  always_ff @(posedge clock) begin
    buffer_write_word <= write_pointer;
    buffer_write_data <= in_beat[63:0];
  end

  // COMPARE PIPELINE
  // Data and close operations pass three stages in order, so a slot is never seen closed before its
  // last bytes count as available. The compare result is registered before it reaches the slot table.
  logic                 stage1_data;
  logic                 stage1_close;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic [8:0]           stage1_word;
  logic [2:0]           stage1_last_byte;
  logic [63:0]          stage1_bytes;
  logic                 stage1_compare;
  logic [11:0]          stage1_old_available;
  logic [2:0]           stage1_verdict;

  logic                 stage2_data;
  logic                 stage2_close;
  logic [SLOT_BITS-1:0] stage2_slot;
  logic [8:0]           stage2_word;
  logic [2:0]           stage2_last_byte;
  logic [63:0]          stage2_bytes;
  logic                 stage2_compare;
  logic [7:0]           stage2_beyond;           // byte lies past the forwarded copy
  logic [2:0]           stage2_verdict;

  logic                 stage3_data;
  logic                 stage3_close;
  logic [SLOT_BITS-1:0] stage3_slot;
  logic [11:0]          stage3_available;
  logic                 stage3_differs;
  logic [11:0]          stage3_difference;
  logic [2:0]           stage3_verdict;

  logic       forced_close;
  logic       close_now;
  logic [2:0] close_verdict;

  assign forced_close = accept && kind == BEAT_START && open;
  assign close_now = forced_close || (accept && kind == BEAT_END && open);
  assign close_verdict = forced_close ? 3'b100 : in_beat[2:0];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stage1_data <= 1'b0;
      stage1_close <= 1'b0;
      stage2_data <= 1'b0;
      stage2_close <= 1'b0;
      stage3_data <= 1'b0;
      stage3_close <= 1'b0;
    end else begin
      stage1_data <= write_data_beat;
      stage1_close <= close_now;
      stage2_data <= stage1_data;
      stage2_close <= stage1_close;
      stage3_data <= stage2_data;
      stage3_close <= stage2_close;
    end

  always_ff @(posedge clock) begin
    stage1_slot <= slot;
    stage1_word <= word_index;
    stage1_last_byte <= in_beat[66:64];
    stage1_bytes <= in_beat[63:0];
    stage1_compare <= comparing;
    stage1_old_available <= old_available;
    stage1_verdict <= close_verdict;
    stage2_slot <= stage1_slot;
    stage2_word <= stage1_word;
    stage2_last_byte <= stage1_last_byte;
    stage2_bytes <= stage1_bytes;
    stage2_compare <= stage1_compare;
    for (int i = 0; i < 8; i++)
      stage2_beyond[i] <= {stage1_word, 3'b000} + 12'(i) >= stage1_old_available;
    stage2_verdict <= stage1_verdict;
  end

  // byte compare against the forwarded copy
  logic [7:0]  byte_differs;
  logic        beat_differs;
  logic [2:0]  first_difference;
  logic [11:0] beat_position;

  assign beat_position = {stage2_word[8:0], 3'b000};

  // The test against the forwarded copy's length is made a stage early, off the compare.
  always_comb begin
    first_difference = 3'd0;
    for (int i = 0; i < 8; i++)
      byte_differs[i] = 3'(i) <= stage2_last_byte
                        && (stage2_beyond[i] || compare_read_data[8*i +: 8] != stage2_bytes[8*i +: 8]);
    for (int i = 7; i >= 0; i--)
      if (byte_differs[i])
        first_difference = 3'(i);
    beat_differs = stage2_compare && byte_differs != 8'd0;
  end

  always_ff @(posedge clock) begin
    stage3_slot <= stage2_slot;
    stage3_available <= beat_position + 12'(stage2_last_byte) + 12'd1;
    stage3_differs <= beat_differs;
    stage3_difference <= beat_position + 12'(first_difference);
    stage3_verdict <= stage2_verdict;
  end

  // START ENTRY
  // A start beat writes the entry at the tail whether or not it is taken, and a cycle later, so that
  // the table waits neither for in_ready nor for the beat's decode. That entry is free unless every
  // slot is in use, and a refused beat writes it again with the same values. No reader looks at the
  // entry before the cycle after the write. The first data beat reaches it two cycles later, the
  // walker and the extractor see the slot through the item queue and their view copies, and a kept
  // copy's start reads the entry of the copy before it only after an end beat between the two.
  logic                 entry_write;
  logic [SLOT_BITS-1:0] entry_slot;
  logic [9:0]           entry_base_word;
  logic [11:0]          entry_length;
  logic [31:0]          entry_sequence;
  logic                 entry_line;
  logic                 entry_replacement;
  logic                 entry_differs;             // copies of different lengths differ from byte 0

  always_ff @(posedge clock or posedge reset)
    if (reset)
      entry_write <= 1'b0;
    else
      entry_write <= start_write;

  always_ff @(posedge clock) begin
    entry_slot <= slot_tail[SLOT_BITS-1:0];
    entry_base_word <= write_pointer;
    entry_length <= start_length;
    entry_sequence <= in_beat[31:0];
    entry_line <= in_beat[48];
    entry_replacement <= start_replacement;
    entry_differs <= start_replacement && start_length != slot_length[previous_slot];
  end

  // SLOT TABLE UPDATES
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      slot_head <= '0;
      slot_tail <= '0;
      open <= 1'b0;
      slot <= '0;
      word_index <= '0;
      write_pointer <= '0;
      comparing <= 1'b0;
      old_base_word <= '0;
      old_available <= '0;
      byte_count <= '0;
      ended <= 1'b0;
      ended_verdict <= '0;
      ended_bytes <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_base_word[i] <= '0;
        slot_length[i] <= '0;
        slot_sequence[i] <= '0;
        slot_line[i] <= 1'b0;
        slot_replacement[i] <= 1'b0;
        slot_available[i] <= '0;
        slot_closed[i] <= 1'b0;
        slot_verdict[i] <= '0;
        slot_differs[i] <= 1'b0;
        slot_difference[i] <= '0;
      end
    end else begin
      slot_head <= head_next;

      if (accept && kind == BEAT_START) begin
        slot <= slot_tail[SLOT_BITS-1:0];
        slot_tail <= slot_tail + 1'b1;
        open <= 1'b1;
        word_index <= '0;
        comparing <= start_replacement;
        old_base_word <= slot_base_word[previous_slot];
        old_available <= ended_bytes;
        byte_count <= '0;
        ended <= 1'b0;
      end

      if (entry_write) begin
        slot_base_word[entry_slot] <= entry_base_word;
        slot_length[entry_slot] <= entry_length;
        slot_sequence[entry_slot] <= entry_sequence;
        slot_line[entry_slot] <= entry_line;
        slot_replacement[entry_slot] <= entry_replacement;
        slot_available[entry_slot] <= '0;
        slot_closed[entry_slot] <= 1'b0;
        slot_verdict[entry_slot] <= '0;
        slot_differs[entry_slot] <= entry_differs;
        slot_difference[entry_slot] <= '0;
      end

      if (accept && kind == BEAT_END && open) begin
        open <= 1'b0;
        ended <= 1'b1;
        ended_verdict <= in_beat[1:0];
        ended_bytes <= byte_count;
      end

      if (write_data_beat) begin
        write_pointer <= write_pointer + 1'b1;
        word_index <= word_index + 1'b1;
        byte_count <= {word_index, 3'b000} + 12'(in_beat[66:64]) + 12'd1;
      end

      if (stage3_data) begin
        slot_available[stage3_slot] <= stage3_available;
        if (stage3_differs && !slot_differs[stage3_slot]) begin
          slot_differs[stage3_slot] <= 1'b1;
          slot_difference[stage3_slot] <= stage3_difference;
        end
      end

      if (stage3_close) begin
        slot_closed[stage3_slot] <= 1'b1;
        slot_verdict[stage3_slot] <= stage3_verdict;
      end
    end

  // VIEWS
  function automatic slot_view_t view_of(input logic [SLOT_BITS-1:0] index);
    slot_view_t view;
    view.slot = index;
    view.base_word = slot_base_word[index];
    view.length = slot_length[index];
    view.sequence_number = slot_sequence[index];
    view.line = slot_line[index];
    view.replacement = slot_replacement[index];
    view.available = slot_available[index];
    view.closed = slot_closed[index];
    view.verdict = slot_verdict[index];
    view.differs = slot_differs[index];
    view.difference = slot_difference[index];
    return view;
  endfunction

  always_ff @(posedge clock) begin
    walker_view <= view_of(walker_slot);
    extractor_view <= view_of(extractor_slot);
  end

  assign idle = !open && !item_push && !stage1_data && !stage1_close && !stage2_data && !stage2_close
                && !stage3_data && !stage3_close;

endmodule
