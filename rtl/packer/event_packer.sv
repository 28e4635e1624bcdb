// Field normalizer and event packer of one channel.
module event_packer #(
  parameter bit CHANNEL  = 1'b0,
  parameter int CAPACITY = 8      // IDs in each subscription bank
) (
  input  logic         clock,
  // The counter bank uses the core reset as a synchronous hold on its tallies.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         config_reset,     // core-side copy of the board reset and loss of lock

  // RAW EVENT BEATS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_header,
  input  logic [1:0]   in_field_valid,
  input  logic [7:0]   in_field_index,
  input  logic [127:0] in_field_raw,
  input  logic [1:0]   in_field_absent,
  input  logic [63:0]  in_field_spec,
  input  logic [63:0]  in_control,

  // BURST BUFFER WORDS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [71:0]  out_word,

  // PACKER REGISTERS
  input  logic         control_clock,
  input  logic         control_reset,
  input  logic         reg_request,
  input  logic         reg_write,
  // Offsets are word aligned.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_write_data,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_read_data
);

  localparam int SLOTS = 2;

  typedef struct packed {
    logic       valid;
    logic [3:0] index;
    logic       mark;       // instrument ID field
    logic       null_flag;
    logic [1:0] shift;      // 0 none, 1 six bits, 2 eight bits
    logic [1:0] width;      // output width code, 1 << width bytes
    logic [4:0] place;
  } slot_t;

  typedef struct packed {
    logic         last;
    logic         data;       // event type 0x01
    logic         closing;    // end of packet
    logic         voiding;    // void
    logic         swap;       // subscription swap
    logic [127:0] header;
    logic [63:0]  control;
  } beat_t;

  // 10^e as a factor times 2^shift, with shifts of 0, 6 and 8 only. The
  // factor's low 18 bits go to a multiplier port, and its part above them (0,
  // 1 or 14) is added as shifted copies of the value. Exponents above 9 are
  // taken as 9.
  typedef struct packed {
    logic [1:0]  high;      // 0 none, 1 one, 2 fourteen
    logic [17:0] low;
    logic [1:0]  shift;
  } scale_t;

  function automatic scale_t scale(input logic [3:0] exponent);
    case (exponent)
      4'd0:    return '{2'd0, 18'd1, 2'd0};
      4'd1:    return '{2'd0, 18'd10, 2'd0};
      4'd2:    return '{2'd0, 18'd100, 2'd0};
      4'd3:    return '{2'd0, 18'd1000, 2'd0};
      4'd4:    return '{2'd0, 18'd10000, 2'd0};
      4'd5:    return '{2'd0, 18'd100000, 2'd0};
      4'd6:    return '{2'd0, 18'd15625, 2'd1};
      4'd7:    return '{2'd0, 18'd156250, 2'd1};
      4'd8:    return '{2'd1, 18'd128481, 2'd2};
      default: return '{2'd2, 18'd236234, 2'd2};
    endcase
  endfunction

  // CRC-16 (polynomial 0x1021, no reflection) over 8 bytes, byte 0 first.
  // Each result bit is the parity of a fixed set of state and data bits. The
  // sets come from running the serial CRC on bit masks at elaboration, which
  // gives balanced XOR trees instead of a 64-step chain.
  typedef logic [15:0][79:0] crc_masks_t;

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  function automatic crc_masks_t crc_masks();
    crc_masks_t   state;
    logic [79:0]  feedback;
    for (int k = 0; k < 16; k++)
      state[k] = 80'd1 << (64 + k);
    for (int b = 0; b < 8; b++)
      for (int i = 7; i >= 0; i--) begin
        feedback = state[15] ^ (80'd1 << (8 * b + i));
        for (int k = 15; k > 0; k--)
          state[k] = state[k-1] ^ (CRC_POLYNOMIAL[k] ? feedback : '0);
        state[0] = feedback;
      end
    return state;
  endfunction

  // Flat because Icarus takes no packed array parameter.
  localparam logic [16*80-1:0] CRC_MASKS = crc_masks();

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [63:0] data);
    logic [15:0] next;
    for (int k = 0; k < 16; k++)
      next[k] = ^({crc, data} & CRC_MASKS[80*k +: 80]);
    return next;
  endfunction

  // PIPELINE CONTROL
  // All stages move together. They stop only when a finished event finds the
  // pending register full, the CRC busy or its search not done. The enable is
  // a register, worked out a cycle ahead from the next values of the registers
  // it depends on, because it fans out to some 2,000 flip-flops. out_ready
  // reaches only its input.
  logic advance;
  logic ready;
  logic accept;
  logic inject;

  assign in_ready = ready;
  assign accept   = in_valid && ready;

  // STAGE 1: VALUE ORDER, NULL TEST, EXTENSION
  beat_t       beat_1;
  logic        valid_1;
  slot_t [SLOTS-1:0] slot_1;
  logic [63:0] value_1 [SLOTS];
  scale_t [SLOTS-1:0] scale_1;

  for (genvar s = 0; s < SLOTS; s++) begin : front
    // Source block and offset (bits 12:0) are of no use here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] spec;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] raw;
    logic [2:0]  top;          // source width minus one
    logic        big_endian;
    logic [63:0] reversed;
    logic [63:0] ordered;
    logic [7:0]  top_byte;
    logic [7:0]  lower;
    logic [7:0]  byte_zero;
    logic [7:0]  byte_ones;
    logic        lower_zero;
    logic        lower_ones;
    logic        matches_null;
    logic        negative;
    logic [63:0] extended;
    scale_t      factor;

    assign spec       = in_field_spec[32*s +: 32];
    assign raw        = in_field_raw[64*s +: 64];
    assign top        = spec[15:13];
    assign big_endian = spec[18];

    // A big-endian source is reversed across all eight bytes and shifted down,
    // so its last byte lands in byte 0.
    for (genvar k = 0; k < 8; k++) begin : bytes
      assign reversed[8*k +: 8] = raw[8*(7-k) +: 8];
      assign byte_zero[k]       = raw[8*k +: 8] == 8'h00;
      assign byte_ones[k]       = raw[8*k +: 8] == 8'hFF;
      assign lower[k]           = big_endian ? k != 0 && k <= int'(top) : k < int'(top);
    end

    assign ordered    = big_endian ? reversed >> {3'd7 - top, 3'd0} : raw;
    assign top_byte   = big_endian ? raw[7:0] : raw[8*top +: 8];
    assign lower_zero = &(byte_zero | ~lower);
    assign lower_ones = &(byte_ones | ~lower);

    always_comb
      case (spec[25:24])
        2'd1:    matches_null = top_byte == 8'hFF && lower_ones;
        2'd2:    matches_null = top_byte == 8'h80 && lower_zero;
        2'd3:    matches_null = top_byte == 8'h7F && lower_ones;
        default: matches_null = 1'b0;
      endcase

    assign negative = spec[19] && top_byte[7];
    assign factor   = scale(spec[23:20]);

    for (genvar k = 0; k < 8; k++) begin : extension
      assign extended[8*k +: 8] = k > int'(top) ? {8{negative}} : ordered[8*k +: 8];
    end

    always_ff @(posedge clock or posedge reset)
      if (reset)
        slot_1[s] <= '0;
      else if (advance) begin
        slot_1[s].valid     <= accept && in_field_valid[s];
        slot_1[s].index     <= in_field_index[4*s +: 4];
        slot_1[s].mark      <= spec[31];
        slot_1[s].null_flag <= in_field_absent[s] || matches_null;
        slot_1[s].shift     <= factor.shift;
        slot_1[s].width     <= spec[17:16];
        slot_1[s].place     <= spec[30:26];
      end

    always_ff @(posedge clock)
      if (advance) begin
        value_1[s] <= extended;
        scale_1[s] <= factor;
      end
  end

  // A subscription swap event takes stage 1 in a cycle in which no beat is
  // accepted.
  logic [9:0] change_word;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      valid_1 <= 1'b0;
    else if (advance)
      valid_1 <= accept || inject;

  always_ff @(posedge clock)
    if (advance) begin
      if (inject) begin
        beat_1         <= '0;
        beat_1.last    <= 1'b1;
        beat_1.swap    <= 1'b1;
        beat_1.header  <= 128'({CHANNEL, 8'h0A});
        beat_1.control <= 64'(change_word);
      end else begin
        beat_1.last    <= in_last;
        beat_1.data    <= in_header[7:0] == 8'h01;
        beat_1.closing <= in_header[7:0] == 8'h02;
        beat_1.voiding <= in_header[7:0] == 8'h03;
        beat_1.swap    <= 1'b0;
        beat_1.header  <= in_header;
        beat_1.control <= in_control;
      end
    end

  // STAGE 2: PARTIAL PRODUCTS
  // Only the low 64 bits of the product are kept, so the two upper partial
  // products need only their low 28 and 10 bits. The factor's part above bit
  // 17 enters as the value or as 16 x value - 2 x value.
  beat_t       beat_2;
  logic        valid_2;
  slot_t [SLOTS-1:0] slot_2;
  logic [35:0] product_0   [SLOTS];
  logic [35:0] product_1   [SLOTS];
  logic [27:0] product_2   [SLOTS];
  logic [9:0]  product_3   [SLOTS];
  logic [45:0] high_factor [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : products
    logic [17:0] power_low;
    logic [63:0] value;

    assign power_low = scale_1[s].low;
    assign value     = value_1[s];

    always_ff @(posedge clock or posedge reset)
      if (reset)
        slot_2[s] <= '0;
      else if (advance)
        slot_2[s] <= slot_1[s];

    always_ff @(posedge clock)
      if (advance) begin
        product_0[s] <= value[17:0] * power_low;
        product_1[s] <= value[35:18] * power_low;
        product_2[s] <= 28'(value[53:36] * power_low);
        product_3[s] <= 10'(value[63:54] * power_low);
        case (scale_1[s].high)
          2'd1:    high_factor[s] <= value[45:0];
          2'd2:    high_factor[s] <= {value[41:0], 4'b0000} - {value[44:0], 1'b0};
          default: high_factor[s] <= '0;
        endcase
      end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      valid_2 <= 1'b0;
    else if (advance)
      valid_2 <= valid_1;

  always_ff @(posedge clock)
    if (advance)
      beat_2 <= beat_1;

  // STAGE 3: SUM, NULL
  beat_t       beat_3;
  logic        valid_3;
  slot_t [SLOTS-1:0] slot_3;
  logic [63:0] value_3 [SLOTS];

  // The three terms above bit 17 go through a carry-save layer, so only one
  // carry chain lies in front of the shift.
  for (genvar s = 0; s < SLOTS; s++) begin : sums
    logic [45:0] term_a;
    logic [45:0] term_b;
    logic [45:0] term_c;
    logic [45:0] partial_sum;
    logic [44:0] partial_carry;
    logic [45:0] upper;

    assign term_a        = {product_2[s], product_0[s][35:18]};
    assign term_b        = {product_3[s], product_1[s]};
    assign term_c        = high_factor[s];
    assign partial_sum   = term_a ^ term_b ^ term_c;
    assign partial_carry = (term_a[44:0] & term_b[44:0]) | (term_a[44:0] & term_c[44:0])
                         | (term_b[44:0] & term_c[44:0]);
    assign upper         = partial_sum + {partial_carry, 1'b0};

    always_ff @(posedge clock or posedge reset)
      if (reset)
        slot_3[s] <= '0;
      else if (advance)
        slot_3[s] <= slot_2[s];

    always_ff @(posedge clock)
      if (advance)
        value_3[s] <= slot_2[s].null_flag ? '0 : {upper, product_0[s][17:0]};
  end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      valid_3 <= 1'b0;
    else if (advance)
      valid_3 <= valid_2;

  always_ff @(posedge clock)
    if (advance)
      beat_3 <= beat_2;

  // STAGE 4: POWER OF TWO, PLACEMENT, ASSEMBLY
  // The value is repeated across eight bytes at its output width, so byte j
  // of the field area takes byte j mod 8 of it. A field is written at its
  // place rounded down to a multiple of its output width, so it always lies
  // inside one 8-byte lane of the 32-byte area.
  logic [63:0] repeated [SLOTS];
  logic [31:0] enable   [SLOTS];
  logic [11:0] null_bit [SLOTS];
  logic [63:0] scaled   [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : placement
    logic        write;
    logic [3:0]  lane_hit;
    logic [7:0]  byte_hit;

    assign write = slot_3[s].valid && beat_3.data;

    always_comb
      case (slot_3[s].shift)
        2'd1:    scaled[s] = value_3[s] << 6;
        2'd2:    scaled[s] = value_3[s] << 8;
        default: scaled[s] = value_3[s];
      endcase

    for (genvar k = 0; k < 8; k++) begin : replicate
      assign repeated[s][8*k +: 8] = scaled[s][8*(k % (1 << slot_3[s].width)) +: 8];
      assign byte_hit[k]           = (3'(k) >> slot_3[s].width) == (slot_3[s].place[2:0] >> slot_3[s].width);
    end

    for (genvar l = 0; l < 4; l++) begin : lanes
      assign lane_hit[l] = write && slot_3[s].place[4:3] == 2'(l);
    end

    for (genvar j = 0; j < 32; j++) begin : bytes
      assign enable[s][j] = lane_hit[j / 8] && byte_hit[j % 8];
    end

    assign null_bit[s] = write && slot_3[s].null_flag && slot_3[s].index < 4'd12 ? 12'd1 << slot_3[s].index : '0;
  end

  // Slot 1 wins where two fields of one beat overlap, and a later beat wins
  // over an earlier one. The area holds an event up to its latest beat. A
  // finished event leaves it in the cycle that the next beat is written, and
  // the bytes which that beat leaves alone are cleared then. It leaves either
  // to the pending register or, when the filter drops it, nowhere.
  beat_t        beat_4;
  logic         valid_4;
  logic [1:0]   null_count_4;
  logic [255:0] area;
  logic [11:0]  nulls;
  logic [383:0] event_next;
  logic [127:0] header_next;
  logic         leave;
  logic         drop;
  logic         handover;
  logic         pending_valid;

  assign leave    = valid_4 && beat_4.last && advance;
  assign handover = leave && !drop;

  for (genvar j = 0; j < 32; j++) begin : assembly
    always_ff @(posedge clock or posedge reset)
      if (reset)
        area[8*j +: 8] <= '0;
      else if (advance && (leave || enable[0][j] || enable[1][j]))
        area[8*j +: 8] <= enable[1][j] ? repeated[1][8*(j % 8) +: 8]
                        : enable[0][j] ? repeated[0][8*(j % 8) +: 8] : '0;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      valid_4      <= 1'b0;
      null_count_4 <= '0;
      nulls        <= '0;
    end else if (advance) begin
      valid_4      <= valid_3;
      null_count_4 <= valid_3 ? 2'(slot_3[0].valid && slot_3[0].null_flag && beat_3.data)
                              + 2'(slot_3[1].valid && slot_3[1].null_flag && beat_3.data)
                              : '0;
      nulls        <= (leave ? '0 : nulls) | null_bit[0] | null_bit[1];
    end

  always_ff @(posedge clock)
    if (advance)
      beat_4 <= beat_3;

  // SUBSCRIPTION FILTER
  logic        event_open;      // a beat of an unfinished event is in the assembly
  logic        filter_on;
  logic [11:0] ordinal;
  logic        first_owed;
  logic        search_wait_next;
  logic        swap_leave_next;
  logic        change_waiting;
  logic        filter_refused;
  logic [23:0] filter_value;
  logic        next_advance;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      event_open <= 1'b0;
    else if (advance && valid_3)
      event_open <= !beat_3.last;

  assign swap_leave_next = next_advance && (advance ? valid_3 && beat_3.swap : valid_4 && beat_4.swap);

  subscription_filter #(
    .CAPACITY (CAPACITY)
  ) filter (
    .clock,
    .reset,
    .config_reset,
    .enter            (advance && valid_3),
    .enter_first      (!event_open),
    .enter_data       (beat_3.data),
    .enter_mark       ({slot_3[1].valid && slot_3[1].mark, slot_3[0].valid && slot_3[0].mark}),
    .enter_key        (slot_3[0].index == 4'd0),
    .enter_null       (slot_3[0].null_flag),
    .enter_width      (slot_3[0].width),
    .enter_value      (scaled[0][31:0]),
    .search_wait_next,
    .leave,
    .leave_data       (beat_4.data),
    .leave_end        (beat_4.closing),
    .leave_void       (beat_4.voiding),
    .void_ordinal     (beat_4.control[11:0]),
    .drop,
    .filter_on,
    .ordinal,
    .first_owed,
    .swap_leave_next,
    .inject,
    .change_waiting,
    .change_word,
    .control_clock,
    .control_reset,
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_refused      (filter_refused),
    .reg_value        (filter_value)
  );

  // With the filter on, the packer owns the first-event flag, and a data
  // event carries its ordinal and the bit that marks it.
  always_comb begin
    header_next = beat_4.header;
    if (beat_4.data)
      header_next[83:72] = nulls;
    if (filter_on) begin
      header_next[10] = first_owed && (beat_4.data || beat_4.closing);
      if (beat_4.data) begin
        header_next[95:84] = ordinal;
        header_next[127]   = 1'b1;
      end
    end
  end

  // A control event writes no field, so its area is zero when its control
  // words are laid over bytes 0 to 7.
  assign event_next = {area[255:64], area[63:0] | (beat_4.data ? 64'd0 : beat_4.control), header_next};

  // PENDING EVENT AND OUTPUT
  // Word 0 of an event is sent straight from the pending register while the
  // output register copies it, so the output register is loaded under a
  // registered enable and out_ready only reaches the word counter.
  logic [383:0] pending;
  logic         pending_data;
  logic [383:0] buffered;
  logic         buffered_data;
  logic         busy;
  logic [2:0]   word;
  logic         push;
  logic         take;
  logic [7:0]   tag;
  logic [63:0]  word_data;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      pending_valid <= 1'b0;
    else if (handover)
      pending_valid <= 1'b1;
    else if (push && word == 3'd0)
      pending_valid <= 1'b0;

  // A dropped event is loaded too but never marked valid, so the wide load
  // enable does not wait for the filter's decision.
  always_ff @(posedge clock)
    if (leave) begin
      pending      <= event_next;
      pending_data <= beat_4.data;
    end

  // EVENT CRC
  // The CRC takes 8 bytes a cycle, word 0 from the header in the hand-over
  // cycle and words 1 to 5 from a register loaded a cycle ahead, so it is
  // final five cycles after the hand-over, in time for word 4. The next
  // hand-over waits for it, which keeps hand-overs at least six cycles apart,
  // the output's own rate. Once the next event has taken the CRC over, the
  // output reads its own event's CRC from the held copy.
  logic [15:0] crc;
  logic [63:0] crc_input;
  logic [2:0]  crc_word;      // next word of the pending event, 6 when final
  logic [15:0] crc_held;
  logic        crc_follows;   // the output's event is the one the CRC is for
  logic        crc_busy;
  logic        crc_ready;
  logic [15:0] crc_out;

  assign crc_busy  = crc_word != 3'd6;
  assign crc_ready = !crc_follows || !crc_busy;
  assign crc_out   = crc_follows ? crc : crc_held;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      crc_word    <= 3'd6;
      crc_follows <= 1'b0;
    end else begin
      if (handover)
        crc_word <= 3'd1;
      else if (crc_busy)
        crc_word <= crc_word + 3'd1;

      if (handover)
        crc_follows <= 1'b0;
      else if (take)
        crc_follows <= 1'b1;
    end

  always_ff @(posedge clock) begin
    if (handover || crc_busy)
      crc <= crc_busy ? crc_step(crc, crc_input) : crc_step('1, header_next[63:0]);

    if (handover)
      crc_held <= crc;

    if (leave)
      crc_input <= event_next[127:64];
    else
      case (crc_word)
        3'd1:    crc_input <= pending[191:128];
        3'd2:    crc_input <= pending[255:192];
        3'd3:    crc_input <= pending[319:256];
        default: crc_input <= pending[383:320];
      endcase
  end

  // OUTPUT WORDS
  assign push = busy && out_ready && (word < 3'd4 || crc_ready);
  assign take = pending_valid && (!busy || (push && word == 3'd5));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      busy <= 1'b0;
      word <= '0;
    end else if (take) begin
      busy <= 1'b1;
      word <= '0;
    end else if (push) begin
      word <= word + 3'd1;
      if (word == 3'd5)
        busy <= 1'b0;
    end

  always_ff @(posedge clock)
    if (busy && word == 3'd0) begin
      buffered      <= pending;
      buffered_data <= pending_data;
    end

  always_comb begin
    case (word)
      3'd0:    tag = 8'h01;
      3'd4:    tag = crc_out[7:0];
      3'd5:    tag = crc_out[15:8];
      default: tag = 8'h00;
    endcase
    word_data = word == 3'd0 ? pending[63:0] : buffered[64*word +: 64];
  end

  assign out_valid = busy && (word < 3'd4 || crc_ready);
  assign out_word  = {tag, word_data};

  // STAGE ENABLE
  // in_ready is a second register with the enable's next value, cleared in reset. It drives only the
  // extractor's stall, so the placer can put it beside the extractor, and the stall no longer starts
  // at the enable and the reset copy on the far side of the packer. A beat is therefore refused in
  // the first cycle after the reset as well. A finished data event also waits for its search while
  // the filter is on.
  assign next_advance = !((advance ? valid_3 && beat_3.last : valid_4 && beat_4.last)
                          && (leave || (pending_valid && !(push && word == 3'd0)) || crc_word < 3'd5
                              || search_wait_next));

  // SWAP EVENT INJECTION
  // A waiting change takes the first advancing cycle between packets, with in_ready held low in it.
  // A beat accepted in the current cycle counts, so the event never lands inside a packet.
  logic between;          // no data, void or message error beat since the last end of packet
  logic between_next;
  logic opens;
  logic next_inject;

  assign opens        = in_header[7:0] == 8'h01 || in_header[7:0] == 8'h03 || in_header[7:0] == 8'h07;
  assign between_next = accept ? !opens && (between || in_last && in_header[7:0] == 8'h02) : between;
  assign next_inject  = next_advance && change_waiting && between_next && !inject;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      advance <= 1'b1;
      ready   <= 1'b0;
      inject  <= 1'b0;
      between <= 1'b1;
    end else begin
      advance <= next_advance;
      ready   <= next_advance && !next_inject;
      inject  <= next_inject;
      between <= between_next;
    end

  // COUNTERS
  localparam int COUNTS = 7;

  logic [COUNTS-1:0] increment;
  logic              sent;

  assign sent      = push && word == 3'd5;
  assign increment = {leave && drop,
                      valid_4 && advance && null_count_4 == 2'd2,
                      valid_4 && advance && null_count_4 != 2'd0,
                      out_valid && !out_ready,
                      sent && !buffered_data,
                      sent && buffered_data,
                      sent};

  // PACKER REGISTERS
  // 0x010 adds two counters, which the single read port gives in successive
  // cycles, so its read is acknowledged a cycle later than the others. The
  // filter registers its own read value, which is zero unless it was read.
  logic [31:0] count_data;

  assign reg_read_data = count_data | 32'(filter_value);

  logic        count_read;
  logic        pair_read;
  logic        pair_second;
  logic [2:0]  count_index;
  logic [31:0] count_value;
  logic [31:0] pair_first;

  assign count_read  = reg_request && !reg_write && (reg_address[15:4] == '0 || reg_address == 16'h014);
  assign pair_read   = reg_request && !reg_write && reg_address == 16'h010;
  assign count_index = pair_second ? 3'd5 : pair_read ? 3'd4 : reg_address[4] ? 3'd6 : {1'b0, reg_address[3:2]};

  counter_bank #(
    .COUNTERS    (COUNTS),
    .READ_CYCLES (2)
  ) counters (
    .source_clock  ({COUNTS{clock}}),
    .source_reset  ({COUNTS{reset}}),
    .increment,
    .control_clock,
    .control_reset,
    .read_enable   (count_read || pair_read || pair_second),
    .read_index    (count_index),
    .read_count    (count_value)
  );

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      count_data    <= '0;
      pair_second   <= 1'b0;
      pair_first    <= '0;
    end else begin
      pair_second   <= pair_read;
      reg_ack       <= reg_request && !pair_read || pair_second;
      reg_error     <= filter_refused;
      count_data    <= '0;
      if (count_read)
        count_data <= count_value;
      if (pair_read)
        pair_first <= count_value;
      if (pair_second)
        count_data <= pair_first + count_value;
    end

endmodule
