// Walker of packets, messages and the group tree, holding the offset recursion.
module flattener_walker
  import flattener_pkg::*;
#(
  parameter int DESCRIPTOR_READ_LATENCY = 2
) (
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 item_valid,
  input  stream_item_t         item,
  output logic                 item_pop,

  output logic [SLOT_BITS-1:0] slot,
  input  slot_view_t           view,

  output logic [9:0]           buffer_read_word,
  input  logic [63:0]          buffer_read_data,

  output logic                 lookup_request,
  output logic [15:0]          lookup_template,
  output logic [15:0]          lookup_schema,
  input  logic                 lookup_done,
  input  logic                 lookup_known,
  /* verilator lint_off UNUSEDSIGNAL */            // descriptors start on an even word
  input  logic [10:0]          lookup_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]           lookup_group_count,
  input  logic [15:0]          lookup_root_bound,
  input  logic [10:0]          lookup_root_field_address,
  input  logic [3:0]           lookup_root_field_count,
  input  logic                 lookup_bank,

  output logic                 walker_read_enable,
  output logic [9:0]           walker_read_pair,
  input  logic [63:0]          walker_read_data,

  output logic                 queue_push,
  output queue_item_t          queue_item,
  input  logic [4:0]           queue_free,

  input  logic                 swap_pending,
  output logic                 swap_grant,
  input  logic                 swap_done,
  input  logic                 swap_bank,
  input  logic [31:0]          swap_count,
  input  logic                 extractor_idle,

  output logic                 count_message,
  output logic                 count_unknown_template,
  output logic                 count_replacement,
  output logic                 idle
);

  typedef enum logic [3:0] {
    IDLE,
    SWAP,
    PACKET,
    MESSAGE,
    MESSAGE_CHECK,
    LOOKUP,
    ROOT,
    GROUP,
    STEP,
    DESCEND,
    LEAF,
    NEXT_MESSAGE,
    ERROR,
    PACKET_END
  } state_t;

  state_t state;

  // PACKET AND MESSAGE STATE
  position_t   position;                           // next header
  logic [11:0] message_start;
  position_t   message_end;
  logic [7:0]  message_index;
  logic [7:0]  messages;
  logic [15:0] template_id;
  logic [10:0] root_length;
  logic [15:0] root_length_field;
  logic [16:0] root_end;                           // end of the root block
  logic        root_past;
  logic        replacement;                        // walking a kept copy
  logic        lookup_pending;                     // asked for and not yet answered
  logic        awaiting_replacement;
  logic [SLOT_BITS-1:0] forwarded_slot;
  // The walker works from its own registered copy of the slot view, which comes from the writer
  // across the unit. The copy is a cycle late and stays consistent, because the writer updates the
  // bytes available, the closed flag and the first difference together, and the bytes available only
  // grow. A slot is never seen closed before its last bytes are available.
  /* verilator lint_off UNUSEDSIGNAL */            // the walker needs no sequence or line
  slot_view_t  seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  view_wait;                          // cycles until the copy shows a newly opened slot
  logic        view_ready;

  always_ff @(posedge clock)
    seen <= view;

  // A new packet may reuse the slot number of the last one, so the copy is trusted only once it was
  // made after the slot was opened.
  assign view_ready = seen.slot == slot && view_wait == 2'd0;

  // DESCRIPTOR FROM THE LOOKUP
  logic [9:0]  descriptor_pair;
  logic [3:0]  group_count;
  logic [15:0] root_bound;
  logic [10:0] root_field_address;
  logic [3:0]  root_field_count;
  logic        bank;

  // CURRENT GROUP
  logic [3:0]  group;
  logic [1:0]  level;
  /* verilator lint_off UNUSEDSIGNAL */            // bits 31:27 of the entry are zero
  logic [63:0] entry;                              // group entry of the current group
  /* verilator lint_on UNUSEDSIGNAL */

  logic        entry_leaf;
  logic [3:0]  entry_child;
  logic [3:0]  entry_sibling;
  logic        entry_has_sibling;
  logic [3:0]  entry_header_length;
  logic [2:0]  entry_length_offset;
  logic        entry_length_wide;
  logic [2:0]  entry_count_offset;
  logic        entry_count_wide;
  logic [3:0]  entry_field_count;
  logic [10:0] entry_field_address;
  logic [9:0]  entry_count_bound;
  logic [10:0] entry_length_bound;

  assign entry_leaf = entry[2];
  assign entry_child = entry[6:3];
  assign entry_sibling = entry[10:7];
  assign entry_has_sibling = entry[11];
  assign entry_header_length = header_length(entry[14:12]);
  assign entry_length_offset = entry[17:15];
  assign entry_length_wide = entry[18];
  assign entry_count_offset = entry[21:19];
  assign entry_count_wide = entry[22];
  assign entry_field_count = entry[26:23];
  assign entry_field_address = entry[42:32];
  assign entry_count_bound = entry[52:43];
  assign entry_length_bound = entry[63:53];

  // PARENT STACK
  // Levels 1 and 2 only, because a group at level 3 is always a leaf.
  logic [3:0]  stack_child [1:2];
  logic [3:0]  stack_sibling [1:2];
  logic        stack_has_sibling [1:2];
  logic [9:0]  stack_count [1:2];
  logic        stack_last [1:2];                   // current entry is the last
  logic [9:0]  stack_next_index [1:2];             // index + 1, kept to avoid an adder
  logic [9:0]  stack_index [1:2];
  position_t   stack_start [1:2];
  logic [10:0] stack_length [1:2];
  logic [63:0] stack_child_entry [1:2];            // group entries of the first child and the sibling,
  logic [63:0] stack_sibling_entry [1:2];          // kept so that a step reads no descriptor RAM
  logic [11:0] root_start;

  // DESCRIPTOR CACHE
  // Group entries arrive in walk order after the lookup. Two copies give two read ports, one for
  // the child of the current group and one for the continuation.
  logic [63:0] cache_child [16];
  logic [63:0] cache_next [16];
  logic [8:0]  cache_layout [16];                  // count and length offsets and header length
  logic [4:0]  loaded;
  logic [3:0]  load_index;
  logic        loading;
  logic        load_generation;
  logic [DESCRIPTOR_READ_LATENCY-1:0] return_valid;
  logic [3:0]  return_index [DESCRIPTOR_READ_LATENCY];
  logic [DESCRIPTOR_READ_LATENCY-1:0] return_generation;

  assign walker_read_enable = loading;
  assign walker_read_pair = descriptor_pair + 10'd1 + 10'(load_index);

  always_ff @(posedge clock) begin
    if (return_valid[DESCRIPTOR_READ_LATENCY-1]
        && return_generation[DESCRIPTOR_READ_LATENCY-1] == load_generation) begin
      cache_child[return_index[DESCRIPTOR_READ_LATENCY-1]] <= walker_read_data;
      cache_next[return_index[DESCRIPTOR_READ_LATENCY-1]] <= walker_read_data;
      cache_layout[return_index[DESCRIPTOR_READ_LATENCY-1]] <= {walker_read_data[21:19], walker_read_data[17:12]};
    end
    return_index[0] <= load_index;
    for (int i = 1; i < DESCRIPTOR_READ_LATENCY; i++)
      return_index[i] <= return_index[i-1];
  end

  // BYTE WINDOW
  // Eight words of the packet around the position, fetched ahead of the walker so that a step reads
  // its header from registers and not through the block RAM.
  logic [7:0][63:0] ring;                          // packed, so that it stays in flip-flops
  logic [63:0] ring_zero;                          // byte of the ring is zero
  logic [63:0] ring_one;                           // byte of the ring is one
  logic [9:0]  fetch_word;                         // next word to request, packet-relative
  logic [9:0]  fill_word;                          // words below this one are in the ring
  logic        ring_generation;
  logic [1:0]  fetch_valid;
  logic [9:0]  fetch_index [2];
  logic [1:0]  fetch_generation;
  logic        fetch_now;
  logic [9:0]  position_word;
  logic [12:0] fetch_end;

  assign position_word = position[12:3];
  assign fetch_end = {fetch_word, 3'b000} + 13'd8;
  assign fetch_now = view_ready && fetch_word < position_word + 10'd8 && fetch_word < 10'd256
                     && (fetch_end <= 13'(seen.available) || (seen.closed && {fetch_word, 3'b000} < 13'(seen.available)));
  assign buffer_read_word = seen.base_word + fetch_word;

  logic        land;
  assign land = fetch_valid[1] && fetch_generation[1] == ring_generation && fetch_index[1] >= position_word;

  always_ff @(posedge clock)
    if (land) begin
      ring[fetch_index[1][2:0]] <= buffer_read_data;
      for (int i = 0; i < 8; i++) begin
        ring_zero[{fetch_index[1][2:0], 3'(i)}] <= buffer_read_data[8*i +: 8] == 8'd0;
        ring_one[{fetch_index[1][2:0], 3'(i)}] <= buffer_read_data[8*i +: 8] == 8'd1;
      end
    end

  // message header at the position
  logic [127:0] pair;
  logic [63:0]  header_bytes;

  assign pair = {ring[position[5:3] + 3'd1], ring[position[5:3]]};
  assign header_bytes = 64'(pair >> {position[2:0], 3'b000});

  // STEP
  // The ring byte of each header field is addressed by a register that the step before has loaded for
  // this header, so that no adder and no position multiplexer lies between the window and the step
  // decision. The count is tested for zero through flags kept per ring byte.
  typedef struct packed {
    logic [5:0] zero_low;                          // count bytes, for the zero test alone
    logic [5:0] zero_high;
    logic [5:0] count_low;
    logic [5:0] count_high;
    logic [5:0] length_low;
    logic [5:0] length_high;
  } picks_t;

  picks_t      picks;
  logic [63:0][7:0] ring_bytes;
  logic [15:0] block_length;
  logic [15:0] count;
  logic        count_zero;
  logic        count_one;
  position_t   header_end;                         // position plus the header length, kept with the picks

  function automatic picks_t picks_at(input logic [5:0] base, input logic [2:0] length_offset,
                                      input logic [2:0] count_offset);
    picks_t result;
    // the byte after a field is made in the same adder, with a carry in
    result.zero_low = base + 6'(count_offset);
    result.zero_high = 6'(({base, 1'b1} + {3'd0, count_offset, 1'b1}) >> 1);
    result.count_low = result.zero_low;
    result.count_high = result.zero_high;
    result.length_low = base + 6'(length_offset);
    result.length_high = 6'(({base, 1'b1} + {3'd0, length_offset, 1'b1}) >> 1);
    return result;
  endfunction

  function automatic picks_t picks_moved(input picks_t from, input logic [5:0] distance);
    picks_t result;
    result.zero_low = from.zero_low + distance;
    result.zero_high = from.zero_high + distance;
    result.count_low = from.count_low + distance;
    result.count_high = from.count_high + distance;
    result.length_low = from.length_low + distance;
    result.length_high = from.length_high + distance;
    return result;
  endfunction

  assign ring_bytes = ring;
  assign block_length = {entry_length_wide ? ring_bytes[picks.length_high] : 8'd0, ring_bytes[picks.length_low]};
  assign count = {entry_count_wide ? ring_bytes[picks.count_high] : 8'd0, ring_bytes[picks.count_low]};
  assign count_zero = ring_zero[picks.zero_low] && (!entry_count_wide || ring_zero[picks.zero_high]);
  assign count_one = ring_one[picks.count_low] && (!entry_count_wide || ring_zero[picks.count_high]);

  logic [63:0] child_entry;
  logic [63:0] sibling_entry;
  logic [63:0] next_entry;
  // The cache read addresses are copies of the entry's child and sibling fields, kept apart from the
  // entry's other loads. The child address is zero in GROUP, for the first group of the template.
  (* keep *) logic [3:0] child_read;
  (* keep *) logic [3:0] sibling_read;

  assign child_entry = cache_child[child_read];
  assign sibling_entry = cache_next[sibling_read];

  position_t   fast_limit;                         // the last header position that needs no exact test
  logic        fast_limit_valid;
  logic        fast_ready;                         // header at the position is within the fast limit
  logic        leaf_fast_ready;                    // the same after a leaf run, in its own register
  logic        after_leaf;

  // continuation once the current group is finished
  typedef enum logic [1:0] {CONTINUE_DONE, CONTINUE_SIBLING, CONTINUE_ENTRY} continue_t;

  continue_t   continue_kind;
  logic [1:0]  continue_level;                     // level of the group that follows
  logic [3:0]  continue_group;
  logic [10:0] continue_skip;                      // block of the next parent entry
  logic        last_entry [1:2];
  position_t   continue_position;

  // The header that follows is found from the header end and one operand for each kind of
  // continuation, so that a single adder follows the continuation's choice. The operands of a next
  // parent entry are made a cycle after its stack level is written, which is never later than needed,
  // because DESCEND stands between the write and the first step below it.
  picks_t      entry_picks [1:2];                  // first header of the next entry, from the header end
  position_t   entry_end [1:2];
  position_t   entry_limit [1:2];                  // fast limit less the parent block
  logic        entry_limit_valid [1:2];
  picks_t      continue_picks;
  position_t   continue_end;
  logic [8:0]  sibling_layout;                     // layout of the current group's sibling
  logic [8:0]  next_sibling_layout;                // and of the sibling of the group that follows
  logic [8:0]  child_sibling_layout;               // and of the sibling of the first child

  assign child_sibling_layout = cache_layout[child_entry[10:7]];
  position_t   continue_limit;
  logic        continue_limit_valid;

  assign last_entry[1] = stack_last[1];
  assign last_entry[2] = stack_last[2];

  always_comb begin
    continue_kind = CONTINUE_DONE;
    continue_level = level;
    continue_group = entry_sibling;
    continue_skip = '0;
    next_entry = sibling_entry;
    if (entry_has_sibling)
      continue_kind = CONTINUE_SIBLING;
    else if (level == 2'd3 && !last_entry[2]) begin
      continue_kind = CONTINUE_ENTRY;
      continue_level = 2'd3;
      continue_group = stack_child[2];
      continue_skip = stack_length[2];
      next_entry = stack_child_entry[2];
    end else if (level == 2'd3 && stack_has_sibling[2]) begin
      continue_kind = CONTINUE_SIBLING;
      continue_level = 2'd2;
      continue_group = stack_sibling[2];
      next_entry = stack_sibling_entry[2];
    end else if (level >= 2'd2 && !last_entry[1]) begin
      continue_kind = CONTINUE_ENTRY;
      continue_level = 2'd2;
      continue_group = stack_child[1];
      continue_skip = stack_length[1];
      next_entry = stack_child_entry[1];
    end else if (level >= 2'd2 && stack_has_sibling[1]) begin
      continue_kind = CONTINUE_SIBLING;
      continue_level = 2'd1;
      continue_group = stack_sibling[1];
      next_entry = stack_sibling_entry[1];
    end

    // The sibling at the same level is the usual case, and its layout is a register read a step ahead.
    continue_picks = picks_at(6'd0, sibling_layout[5:3], sibling_layout[8:6]);
    continue_end = POSITION_BITS'(header_length(sibling_layout[2:0]));
    next_sibling_layout = cache_layout[sibling_entry[10:7]];
    if (!entry_has_sibling) begin
      continue_picks = picks_at(6'd0, next_entry[17:15], next_entry[21:19]);
      continue_end = POSITION_BITS'(header_length(next_entry[14:12]));
      next_sibling_layout = cache_layout[next_entry[10:7]];
    end
    continue_limit = fast_limit;
    continue_limit_valid = fast_limit_valid;
    for (int l = 1; l <= 2; l++)
      if (continue_kind == CONTINUE_ENTRY && continue_level == 2'(l + 1)) begin
        continue_picks = entry_picks[l];
        continue_end = entry_end[l];
        continue_limit = entry_limit[l];
        continue_limit_valid = entry_limit_valid[l];
      end
  end

  assign continue_position = header_end + POSITION_BITS'(continue_skip);

  always_ff @(posedge clock)
    for (int l = 1; l <= 2; l++) begin
      entry_picks[l] <= picks_at(stack_length[l][5:0], stack_child_entry[l][17:15], stack_child_entry[l][21:19]);
      entry_end[l] <= POSITION_BITS'(stack_length[l]) + POSITION_BITS'(header_length(stack_child_entry[l][14:12]));
      entry_limit[l] <= fast_limit - POSITION_BITS'(stack_length[l]);
      entry_limit_valid[l] <= fast_limit_valid && POSITION_BITS'(stack_length[l]) <= fast_limit;
    end

  // the header that follows an empty group or a leaf run
  picks_t      next_picks;
  position_t   next_end;
  logic        next_ready;

  assign next_picks = picks_moved(continue_picks, header_end[5:0]);
  assign next_end = header_end + continue_end;
  assign next_ready = continue_limit_valid && header_end <= continue_limit;


  // A header that ends at least 8 bytes before the available bytes, the fetched words and the message
  // end needs no exact test, and the step goes on at once. Otherwise the walker stays one cycle and
  // takes the exact tests from registers, so that the header end adder is never on the step path.
  logic        exact_ready;
  logic        exact_past;
  logic        exact_lost;
  logic        settled;                            // exact tests are for this position and group

  // The fast limit lags the view by two more cycles, which is safe because it only grows during a
  // walk, and a walk starts long after the message end is set.
  position_t   available_limit;
  position_t   fill_limit;
  position_t   end_limit;
  logic        available_limit_valid;
  logic        fill_limit_valid;
  logic        end_limit_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      available_limit <= '0;
      fill_limit <= '0;
      end_limit <= '0;
      available_limit_valid <= 1'b0;
      fill_limit_valid <= 1'b0;
      end_limit_valid <= 1'b0;
      exact_ready <= 1'b0;
      exact_past <= 1'b0;
      exact_lost <= 1'b0;
      fast_limit <= '0;
      fast_limit_valid <= 1'b0;
    end else begin
      exact_ready <= view_ready && header_end <= 13'(seen.available) && header_end <= {fill_word, 3'b000};
      exact_past <= header_end > message_end;
      exact_lost <= view_ready && seen.closed && header_end > 13'(seen.available);

      // The fast limit is the least of three limits, each less 8, taken a cycle after they are made.
      available_limit <= 13'(seen.available) - 13'd8;
      available_limit_valid <= view_ready && seen.available >= 12'd8;
      fill_limit <= {fill_word, 3'b000} - 13'd8;
      fill_limit_valid <= fill_word != 10'd0;
      end_limit <= message_end - 13'd8;
      end_limit_valid <= message_end >= 13'd8;
      begin
        logic available_least;
        logic fill_least;
        available_least = available_limit <= fill_limit && available_limit <= end_limit;
        fill_least = fill_limit <= end_limit;
        fast_limit <= available_least ? available_limit : fill_least ? fill_limit : end_limit;
        fast_limit_valid <= available_limit_valid && fill_limit_valid && end_limit_valid;
      end
    end

  // checks that need no header byte
  // The descriptor check is made when the walk goes to a group, and kept with its entry.
  logic        malformed;
  logic        past_message;

  /* verilator lint_off UNUSEDSIGNAL */            // the check reads only the layout bits of the entry
  function automatic logic malformed_at(input logic [3:0] index, input logic [1:0] depth,
                                        input logic [63:0] group_entry, input logic [3:0] groups);
    logic [3:0] length;
    length = header_length(group_entry[14:12]);
    return index >= groups || group_entry[1:0] != depth || (!group_entry[2] && depth == 2'd3)
           || length < 4'd3
           || 4'(group_entry[17:15]) + 4'(group_entry[18]) >= length
           || 4'(group_entry[21:19]) + 4'(group_entry[22]) >= length;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign past_message = settled && exact_past;

  // Bound checks on the header bytes are made one cycle after the step, from registers, so that they
  // stay off the step loop. The step that follows a failed check goes ahead, and the error then takes
  // the walker whatever that step did. Only a run of its leaf is held back, because it would reach
  // the queue.
  logic        check_valid;
  logic        step_finished;                      // the step checked went on to the next message
  logic [15:0] check_block_length;
  logic [15:0] check_count;
  logic [10:0] check_length_bound;
  logic [9:0]  check_count_bound;
  position_t   check_position;
  logic        bound_error;
  logic [7:0]  bound_code;

  assign bound_error = check_valid && (check_block_length > 16'(check_length_bound)
                                       || check_count > 16'(check_count_bound));
  assign bound_code = check_block_length > 16'(check_length_bound) ? CODE_BLOCK_LENGTH : CODE_COUNT;

  // leaf run that overran its message ends the message, and the extractor reports the entry
  logic        overrun_valid;
  logic        overrun;
  // After an aborted step the position may have moved anywhere, so the byte window starts again at
  // the next message.
  logic        window_stale;

  // step readiness
  // The fast test is registered for the position that the walk goes to, and the queue tests are made
  // a cycle early with one place to spare, so that both stay off the step decision. The fast limit only
  // grows during a walk, so a test made against the limit of the cycle before is safe.
  logic        bytes_ready;
  logic        bytes_lost;
  logic        step_ready;
  logic        queue_room;                         // four places free, for a step
  logic        queue_room_error;                   // two places, for an error or an item
  logic        queue_room_root;                    // three places, for a root run
  logic        queue_drained;                      // queue empty and nothing being pushed

  assign bytes_ready = (after_leaf ? leaf_fast_ready : fast_ready) || (settled && exact_ready);
  assign bytes_lost = settled && exact_lost;
  assign step_ready = bytes_ready && queue_room;

  logic        step_go;
  assign step_go = state == STEP && !malformed && !past_message && !bytes_lost && step_ready;

  // LEAF MULTIPLY-ADD
  logic [10:0] leaf_length;
  logic [9:0]  leaf_count;
  position_t   leaf_base;
  position_t   leaf_continue;
  logic [20:0] leaf_product;
  (* keep *) position_t leaf_end;
  logic [12:0] leaf_room;                          // message bytes after the leaf header
  (* keep *) position_t leaf_next;
  position_t   descend_position;

  assign descend_position = leaf_base + POSITION_BITS'(leaf_length);
  assign leaf_end = leaf_base + leaf_product[POSITION_BITS-1:0];
  assign leaf_next = leaf_continue + leaf_product[POSITION_BITS-1:0];

  // LEAF MULTIPLIER
  // The operands are loaded into the input registers of the MULT18X18D in the step, beside the fabric
  // copies, so that the product leaves the multiplier early in the LEAF cycle.
  logic [17:0] a_operand;
  logic [17:0] b_operand;
  logic [20:0] product_pins;
  logic        operand_load;

  assign a_operand = 18'(block_length[10:0]);
  assign b_operand = 18'(count[9:0]);
  assign operand_load = state == STEP;

  // The cascade inputs and the spare clock groups are left open. Tied to ground, the cascade inputs
  // cannot be routed, because only a neighbouring multiplier drives them.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off PINCONNECTEMPTY */         // the upper product bits are not used
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0")
  ) leaf_multiplier (
    .A17(a_operand[17]), .A16(a_operand[16]), .A15(a_operand[15]), .A14(a_operand[14]), .A13(a_operand[13]),
    .A12(a_operand[12]), .A11(a_operand[11]), .A10(a_operand[10]), .A9(a_operand[9]), .A8(a_operand[8]),
    .A7(a_operand[7]), .A6(a_operand[6]), .A5(a_operand[5]), .A4(a_operand[4]), .A3(a_operand[3]),
    .A2(a_operand[2]), .A1(a_operand[1]), .A0(a_operand[0]), .B17(b_operand[17]), .B16(b_operand[16]),
    .B15(b_operand[15]), .B14(b_operand[14]), .B13(b_operand[13]), .B12(b_operand[12]), .B11(b_operand[11]),
    .B10(b_operand[10]), .B9(b_operand[9]), .B8(b_operand[8]), .B7(b_operand[7]), .B6(b_operand[6]),
    .B5(b_operand[5]), .B4(b_operand[4]), .B3(b_operand[3]), .B2(b_operand[2]), .B1(b_operand[1]),
    .B0(b_operand[0]), .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0),
    .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0),
    .C1(1'b0), .C0(1'b0), .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clock),
    .CE0(operand_load), .RST0(1'b0), .P35(), .P34(), .P33(), .P32(), .P31(), .P30(), .P29(), .P28(), .P27(),
    .P26(), .P25(), .P24(), .P23(), .P22(), .P21(), .P20(product_pins[20]), .P19(product_pins[19]),
    .P18(product_pins[18]), .P17(product_pins[17]), .P16(product_pins[16]), .P15(product_pins[15]),
    .P14(product_pins[14]), .P13(product_pins[13]), .P12(product_pins[12]), .P11(product_pins[11]),
    .P10(product_pins[10]), .P9(product_pins[9]), .P8(product_pins[8]), .P7(product_pins[7]),
    .P6(product_pins[6]), .P5(product_pins[5]), .P4(product_pins[4]), .P3(product_pins[3]),
    .P2(product_pins[2]), .P1(product_pins[1]), .P0(product_pins[0]), .SIGNEDP()
  );
  /* verilator lint_on PINCONNECTEMPTY */
  /* verilator lint_on PINMISSING */

  assign leaf_product = product_pins;

  // RUN AND ITEM OUTPUT
  logic        run_pending;
  queue_item_t run_item;

  // MESSAGE HEADER
  logic [47:0] message_header;                     // first six bytes of the message
  logic [15:0] message_size;
  logic [11:0] packet_length;
  position_t   message_need;
  position_t   position_after_header;
  logic        header_ready;
  logic        header_lost;

  assign message_size = message_header[15:0];
  assign packet_length = seen.length;
  assign position_after_header = position + 13'd10;
  assign message_need = position_after_header > 13'(packet_length) ? 13'(packet_length) : position_after_header;
  // The header is needed up to the packet end at most. Each test is split in two to keep the minimum
  // off the path.
  logic header_written;
  logic length_written;
  logic header_fetched;
  logic length_fetched;

  // The header end of the next message is kept in registers, loaded with the position that MESSAGE
  // will start from, so that its tests compare registers.
  position_t   next_header_end;                    // position plus 10 in MESSAGE
  position_t   next_header_word_end;               // position plus 8 in MESSAGE

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      next_header_end <= 13'd22;
      next_header_word_end <= 13'd20;
    end else if (state == IDLE || state == SWAP) begin
      next_header_end <= 13'd22;
      next_header_word_end <= 13'd20;
    end else if (state != MESSAGE && state != PACKET) begin
      next_header_end <= message_end + 13'd10;
      next_header_word_end <= message_end + 13'd8;
    end

  assign header_written = next_header_end <= 13'(seen.available);
  assign length_written = packet_length <= seen.available;
  assign header_fetched = next_header_word_end <= {fill_word, 3'b000};
  assign length_fetched = 13'(packet_length) <= {fill_word, 3'b000};
  assign header_ready = view_ready && (header_written || length_written) && (header_fetched || length_fetched);
  assign header_lost = view_ready && seen.closed && !header_written && !length_written;

  // ERROR
  logic [7:0]  error_code;
  position_t   error_depends;                      // bytes the check depends on
  logic        error_packet;
  logic [15:0] error_template;
  logic        error_ready;
  logic        error_lost;
  logic        error_repeats;

  assign error_ready = view_ready && (error_depends <= 13'(seen.available)) && queue_room_error && !run_pending;
  assign error_lost = view_ready && seen.closed && error_depends > 13'(seen.available);
  assign error_repeats = replacement && !(seen.differs && 13'(seen.difference) < error_depends);

  // In a kept copy, a message is counted again only if its header reaches the first differing byte.
  logic        message_counted;
  assign message_counted = !replacement || (seen.differs && 13'(seen.difference) < position_after_header);

  // END OF PACKET
  logic [2:0]  verdict;                            // good, kept copy took over, no good copy
  assign verdict = {!seen.verdict[0], replacement, seen.verdict[0]};

  // POSITION
  // The leaf sum comes late from the multiplier, so it is given the last multiplexer before the register.
  (* keep *) position_t position_other;
  (* keep *) logic      leaf_take;

  always_comb begin
    position_other = position;
    case (state)
      IDLE, SWAP:
        position_other = 13'd12;
      LOOKUP:
        if (lookup_done && !lookup_known)
          position_other = message_end;
      ROOT:
        if (root_length_field <= root_bound && !root_past && group_count != 4'd0)
          position_other = root_end[POSITION_BITS-1:0];
        else if (root_length_field <= root_bound && !root_past && queue_room_root && !run_pending)
          position_other = message_end;
      STEP:
        if (step_go && count_zero)
          position_other = continue_kind == CONTINUE_DONE ? message_end : continue_position;
      DESCEND:
        position_other = descend_position;
      LEAF, NEXT_MESSAGE:
        position_other = message_end;
      default: ;
    endcase
  end

  position_t position_next;

  assign leaf_take = state == LEAF && continue_kind != CONTINUE_DONE;
  assign position_next = leaf_take ? leaf_next : position_other;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      position <= '0;
    else
      position <= position_next;

  // NEXT HEADER
  // The picks, the fast test and the descriptor check are loaded for the header that the walk goes to:
  // the sibling or next entry after an empty group, the first nested header after DESCEND, the
  // continuation after a leaf run, the first group of the template. A leaf's continuation is prepared
  // in its step, and the LEAF cycle moves the picks by the low product bits and tests the product
  // against the room left below the fast limit, so no adder follows the multiplier.
  picks_t      leaf_picks;
  position_t   leaf_header_end;                    // continuation plus the header length that follows
  logic [12:0] leaf_limit;                         // fast limit less the continuation
  logic        leaf_limit_valid;

  // The multiplier output arrives late, which abc9 does not know, so the nets made from it are kept
  // and meet only the last multiplexer in front of their registers. The fast test after a run has a
  // register of its own, chosen after it, so that the compare feeds a register directly.
  (* keep *) picks_t    leaf_moved;
  (* keep *) logic      leaf_ready;
  (* keep *) position_t leaf_moved_end;

  assign leaf_moved = picks_moved(leaf_picks, leaf_product[5:0]);
  assign leaf_moved_end = leaf_header_end + leaf_product[POSITION_BITS-1:0];
  assign leaf_ready = leaf_limit_valid && leaf_product[20:13] == 8'd0 && leaf_product[12:0] <= leaf_limit;

  (* keep *) logic      leaf_select;
  (* keep *) picks_t    picks_other;
  (* keep *) position_t header_end_other;
  (* keep *) logic      fast_ready_other;

  assign leaf_select = state == LEAF;

  always_comb begin
    picks_other = picks;
    header_end_other = header_end;
    fast_ready_other = fast_limit_valid && position <= fast_limit;
    case (state)
      GROUP: begin
        picks_other = picks_at(position[5:0], child_entry[17:15], child_entry[21:19]);
        header_end_other = position + POSITION_BITS'(header_length(child_entry[14:12]));
      end
      STEP:
        if (step_go && count_zero) begin
          picks_other = next_picks;
          header_end_other = next_end;
          fast_ready_other = next_ready;
        end
      DESCEND: begin
        picks_other = picks_at(descend_position[5:0], entry_length_offset, entry_count_offset);
        header_end_other = descend_position + POSITION_BITS'(entry_header_length);
        fast_ready_other = fast_limit_valid && descend_position <= fast_limit;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      picks <= '0;
      header_end <= '0;
      fast_ready <= 1'b0;
      leaf_fast_ready <= 1'b0;
      after_leaf <= 1'b0;
      leaf_picks <= '0;
      leaf_header_end <= '0;
      leaf_limit <= '0;
      leaf_limit_valid <= 1'b0;
      malformed <= 1'b0;
      queue_room <= 1'b0;
      queue_room_error <= 1'b0;
      queue_room_root <= 1'b0;
      queue_drained <= 1'b0;
    end else begin
      picks <= leaf_select ? leaf_moved : picks_other;
      header_end <= leaf_select ? leaf_moved_end : header_end_other;
      fast_ready <= fast_ready_other;
      leaf_fast_ready <= leaf_ready;
      after_leaf <= leaf_select;

      queue_room <= queue_free >= 5'd5;
      queue_room_error <= queue_free >= 5'd3;
      queue_room_root <= queue_free >= 5'd4;
      queue_drained <= queue_free == 5'd16 && !queue_push;

      case (state)
        GROUP:
          malformed <= malformed_at(4'd0, 2'd1, child_entry, group_count);
        STEP: begin
          if (step_go && count_zero)
            malformed <= malformed_at(continue_group, continue_level, next_entry, group_count);
          else if (step_go && !entry_leaf)
            malformed <= malformed_at(entry_child, level + 2'd1, child_entry, group_count);
          leaf_picks <= next_picks;
          leaf_header_end <= next_end;
          leaf_limit <= continue_limit - header_end;
          leaf_limit_valid <= next_ready;
        end
        LEAF:
          malformed <= malformed_at(continue_group, continue_level, next_entry, group_count);
        default: ;
      endcase
    end

  // ENTRY STARTS OF THE PARENT STACK
  // Written on a push and on the next entry of a parent, the leaf sum again last.
  for (genvar l = 1; l <= 2; l++) begin : start_of
    logic leaf_entry;
    logic step_entry;

    assign leaf_entry = state == LEAF && continue_kind == CONTINUE_ENTRY
                        && continue_level == 2'(l + 1);
    assign step_entry = step_go && (level == 2'(l)
                                    || (count_zero && continue_kind == CONTINUE_ENTRY && continue_level == 2'(l + 1)));

    always_ff @(posedge clock or posedge reset)
      if (reset)
        stack_start[l] <= '0;
      else if (leaf_entry)
        stack_start[l] <= leaf_end;
      else if (step_entry)
        stack_start[l] <= header_end;
  end

  // MAIN
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      message_start <= '0;
      message_end <= '0;
      message_index <= '0;
      messages <= '0;
      template_id <= '0;
      root_length <= '0;
      root_length_field <= '0;
      root_end <= '0;
      root_past <= 1'b0;
      message_header <= '0;
      replacement <= 1'b0;
      awaiting_replacement <= 1'b0;
      forwarded_slot <= '0;
      slot <= '0;
      view_wait <= 2'd2;
      descriptor_pair <= '0;
      group_count <= '0;
      root_bound <= '0;
      root_field_address <= '0;
      root_field_count <= '0;
      bank <= 1'b0;
      group <= '0;
      level <= 2'd1;
      entry <= '0;
      child_read <= '0;
      sibling_read <= '0;
      sibling_layout <= '0;
      for (int l = 1; l <= 2; l++) begin
        stack_child[l] <= '0;
        stack_sibling[l] <= '0;
        stack_has_sibling[l] <= 1'b0;
        stack_count[l] <= '0;
        stack_child_entry[l] <= '0;
        stack_sibling_entry[l] <= '0;
        stack_last[l] <= 1'b0;
        stack_next_index[l] <= '0;
        stack_index[l] <= '0;
        stack_length[l] <= '0;
      end
      root_start <= '0;
      loaded <= '0;
      load_index <= '0;
      loading <= 1'b0;
      load_generation <= 1'b0;
      return_valid <= '0;
      return_generation <= '0;
      fetch_word <= '0;
      fill_word <= '0;
      ring_generation <= 1'b0;
      fetch_valid <= '0;
      fetch_generation <= '0;
      fetch_index[0] <= '0;
      fetch_index[1] <= '0;
      check_valid <= 1'b0;
      step_finished <= 1'b0;
      check_block_length <= '0;
      check_count <= '0;
      check_length_bound <= '0;
      check_count_bound <= '0;
      check_position <= '0;
      overrun_valid <= 1'b0;
      overrun <= 1'b0;
      window_stale <= 1'b0;
      settled <= 1'b0;
      leaf_length <= '0;
      leaf_count <= '0;
      leaf_base <= '0;
      leaf_room <= '0;
      leaf_continue <= '0;
      run_pending <= 1'b0;
      run_item <= '0;
      error_code <= '0;
      error_depends <= '0;
      error_packet <= 1'b0;
      error_template <= '0;
      item_pop <= 1'b0;
      lookup_request <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_template <= '0;
      lookup_schema <= '0;
      queue_push <= 1'b0;
      queue_item <= '0;
      swap_grant <= 1'b0;
      count_message <= 1'b0;
      count_unknown_template <= 1'b0;
      count_replacement <= 1'b0;
    end else begin
      item_pop <= 1'b0;
      lookup_request <= 1'b0;
      queue_push <= 1'b0;
      swap_grant <= 1'b0;
      count_message <= 1'b0;
      count_unknown_template <= 1'b0;
      count_replacement <= 1'b0;
      check_valid <= 1'b0;
      overrun_valid <= 1'b0;
      settled <= state == STEP && !step_go;
      step_finished <= step_go && count_zero && continue_kind == CONTINUE_DONE;

      if (lookup_done)
        lookup_pending <= 1'b0;

      if (view_wait != 2'd0)
        view_wait <= view_wait - 1'b1;

      // DESCRIPTOR LOADER
      return_valid <= DESCRIPTOR_READ_LATENCY'({return_valid, loading});
      return_generation <= DESCRIPTOR_READ_LATENCY'({return_generation, load_generation});
      if (loading) begin
        load_index <= load_index + 1'b1;
        if (load_index + 1'b1 == group_count)
          loading <= 1'b0;
      end
      if (return_valid[DESCRIPTOR_READ_LATENCY-1]
          && return_generation[DESCRIPTOR_READ_LATENCY-1] == load_generation) begin
        loaded <= 5'(return_index[DESCRIPTOR_READ_LATENCY-1]) + 5'd1;
      end

      // BYTE WINDOW FILL
      fetch_valid <= {fetch_valid[0], fetch_now};
      fetch_index[0] <= fetch_word;
      fetch_index[1] <= fetch_index[0];
      fetch_generation <= {fetch_generation[0], ring_generation};
      if (fetch_now)
        fetch_word <= fetch_word + 1'b1;
      if (land)
        fill_word <= fetch_index[1] + 1'b1;
      // A position past the fetched words restarts the fetch there.
      if (fill_word < position_word && !land)
        fill_word <= position_word;
      if (fetch_word < position_word)
        fetch_word <= position_word;

      // RUN OUTPUT
      if (run_pending) begin
        queue_push <= 1'b1;
        queue_item <= run_item;
        run_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          // A pending swap holds back the next item until the extractor has drained.
          if (swap_pending && !awaiting_replacement) begin
            if (extractor_idle && queue_drained && !run_pending && !queue_push && !lookup_pending) begin
              swap_grant <= 1'b1;
              state <= SWAP;
            end
          end else if (item_valid && !item_pop && !queue_push && !run_pending && queue_room_error) begin
            if (item.kind == BEAT_START && awaiting_replacement && !item.replacement) begin
              // The promised kept copy never came, so the forwarded copy ends with no good copy.
              queue_push <= 1'b1;
              queue_item <= '0;
              queue_item.kind <= ITEM_END;
              queue_item.slot <= forwarded_slot;
              queue_item.body.control.words <= {8'd0, messages, 16'd0, 32'b100};
              awaiting_replacement <= 1'b0;
            end else if (item.kind == BEAT_START) begin
              item_pop <= 1'b1;
              slot <= item.slot;
              view_wait <= 2'd2;
              replacement <= item.replacement;
              awaiting_replacement <= 1'b0;
              count_replacement <= item.replacement;
              message_index <= '0;
              messages <= '0;
              ring_generation <= !ring_generation;
              fetch_word <= 10'd1;
              fill_word <= 10'd1;
              state <= PACKET;
            end else begin
              item_pop <= 1'b1;
              queue_push <= 1'b1;
              queue_item <= '0;
              queue_item.kind <= ITEM_CONTROL;
              queue_item.body.control.sequence_number <= item.payload[31:0];
              case (item.kind)
                BEAT_GAP: begin
                  queue_item.body.control.event_type <= EVENT_GAP;
                  queue_item.body.control.words <= item.payload[63:0];
                end
                BEAT_SEQUENCE_RESET: begin
                  queue_item.body.control.event_type <= EVENT_SEQUENCE_RESET;
                  queue_item.body.control.words <= {31'd0, item.payload[64], item.payload[63:32]};
                end
                BEAT_LINE_DOWN: begin
                  queue_item.body.control.event_type <= EVENT_LINE_DOWN;
                  queue_item.body.control.sequence_number <= '0;
                  queue_item.body.control.line <= item.payload[0];
                  queue_item.body.control.words <= {63'd0, item.payload[1]};
                end
                default: begin
                  queue_item.body.control.event_type <= EVENT_LINE_UP;
                  queue_item.body.control.sequence_number <= '0;
                  queue_item.body.control.line <= item.payload[0];
                end
              endcase
            end
          end
        end

        SWAP:
          if (swap_done) begin
            queue_push <= 1'b1;
            queue_item <= '0;
            queue_item.kind <= ITEM_CONTROL;
            queue_item.body.control.event_type <= EVENT_SCHEMA_SWAP;
            queue_item.body.control.bank <= swap_bank;
            queue_item.body.control.words <= {32'd0, swap_count};
            state <= IDLE;
          end

        PACKET:
          if (view_ready) begin
            if (seen.length < 12'd12) begin
              error_code <= CODE_SHORT_PAYLOAD;
              error_depends <= '0;
              error_packet <= 1'b1;
              error_template <= '0;
              message_start <= '0;
              state <= ERROR;
            end else
              state <= MESSAGE;
          end

        // The header bytes are latched on every cycle of the state, so that the byte window feeds the
        // header register without the readiness test on its enable.
        // The lookup is asked for as soon as the header is in, beside the checks of MESSAGE_CHECK. A
        // message that fails them leaves its answer to arrive later, and the next lookup waits for it.
        MESSAGE: begin
          message_header <= header_bytes[47:0];
          if (!lookup_pending) begin
            lookup_template <= header_bytes[47:32];
            lookup_schema <= header_bytes[63:48];
          end
          if (position >= 13'(packet_length) && view_ready)
            state <= PACKET_END;
          else if (header_lost)
            state <= PACKET_END;
          else if (header_ready && !lookup_pending) begin
            lookup_request <= 1'b1;
            lookup_pending <= 1'b1;
            state <= MESSAGE_CHECK;
          end
        end

        // The message's own registers are written whatever the checks find, because a failed check
        // ends the packet, so that only the state and the error wait for the compares.
        MESSAGE_CHECK: begin
          messages <= messages + 1'b1;
          message_start <= position[11:0];
          message_end <= position + message_size[12:0];
          template_id <= message_header[47:32];
          root_length <= message_header[26:16];
          root_length_field <= message_header[31:16];
          root_end <= 17'(position_after_header) + 17'(message_header[31:16]);
          error_template <= position + 13'd6 <= 13'(packet_length) ? message_header[47:32] : 16'd0;
          error_depends <= message_need;
          error_packet <= 1'b1;
          if (position + 13'd2 > 13'(packet_length)) begin
            error_code <= CODE_PAST_PACKET;
            error_template <= '0;
            state <= ERROR;
          end else if (message_size < 16'd10) begin
            error_code <= CODE_SIZE_BELOW_HEADER;
            state <= ERROR;
          end else if (17'(position) + 17'(message_size) > 17'(packet_length)) begin
            error_code <= CODE_PAST_PACKET;
            state <= ERROR;
          end else begin
            count_message <= message_counted;
            error_depends <= position_after_header;
            error_packet <= 1'b0;
            error_template <= message_header[47:32];
            state <= LOOKUP;
          end
        end

        LOOKUP: begin
          root_past <= root_end > 17'(message_end);
          if (lookup_done) begin
            if (!lookup_known) begin
              count_unknown_template <= message_counted;
              message_index <= message_index + 1'b1;
              state <= MESSAGE;
            end else begin
              descriptor_pair <= lookup_address[10:1];
              group_count <= lookup_group_count;
              root_bound <= lookup_root_bound;
              root_field_address <= lookup_root_field_address;
              root_field_count <= lookup_root_field_count;
              bank <= lookup_bank;
              // The group entries are loaded from the answer on, beside the root checks.
              loading <= lookup_group_count != 4'd0;
              load_index <= '0;
              loaded <= '0;
              load_generation <= !load_generation;
              state <= ROOT;
            end
          end
        end

        ROOT:
          if (root_length_field > root_bound) begin
            error_code <= CODE_ROOT_LENGTH;
            state <= ERROR;
          end else if (root_past) begin
            error_code <= CODE_PAST_MESSAGE;
            state <= ERROR;
          end else if (group_count == 4'd0) begin
            if (queue_room_root && !run_pending) begin
              run_pending <= 1'b1;
              run_item <= '0;
              run_item.kind <= ITEM_RUN;
              run_item.slot <= slot;
              run_item.bank <= bank;
              run_item.template_id <= template_id;
              run_item.message_index <= message_index;
              run_item.message_start <= message_start;
              run_item.message_end <= message_end;
              run_item.body.run.level <= 2'd0;
              run_item.body.run.field_address <= root_field_address;
              run_item.body.run.field_count <= root_field_count;
              run_item.body.run.base <= position_after_header[11:0];
              run_item.body.run.block_length <= root_length;
              run_item.body.run.count <= 10'd1;
              run_item.body.run.root_start <= position_after_header[11:0];
              run_item.body.run.root_length <= root_length;
              message_index <= message_index + 1'b1;
              state <= MESSAGE;
            end
          end else begin
            root_start <= position_after_header[11:0];
            child_read <= '0;
            group <= '0;
            level <= 2'd1;
            state <= GROUP;
          end

        // Every group entry of the template is loaded before the first step, so that no step waits
        // for the entry it goes to.
        GROUP:
          if (loaded == 5'(group_count)) begin
            entry <= child_entry;
            child_read <= child_entry[6:3];
            sibling_read <= child_entry[10:7];
            sibling_layout <= child_sibling_layout;
            state <= STEP;
          end

        STEP: begin
          // The header fields are loaded on every cycle of the step, so that only the registers of
          // the walk wait for its decision. The stack level of the current group is free until the
          // group is entered, and only the entry of a non-empty group keeps it.
          check_block_length <= block_length;
          check_count <= count;
          check_length_bound <= entry_length_bound;
          check_count_bound <= entry_count_bound;
          check_position <= header_end;
          if (level != 2'd3) begin
            stack_child[level] <= entry_child;
            stack_sibling[level] <= entry_sibling;
            stack_has_sibling[level] <= entry_has_sibling;
            stack_count[level] <= count[9:0];
            stack_child_entry[level] <= child_entry;
            stack_sibling_entry[level] <= sibling_entry;
            stack_last[level] <= count_one;
            stack_next_index[level] <= 10'd1;
            stack_index[level] <= '0;
            stack_length[level] <= block_length[10:0];
          end
          leaf_length <= block_length[10:0];    // also the first entry's block of a non-leaf group
          leaf_count <= count[9:0];
          leaf_base <= header_end;
          leaf_room <= message_end - header_end;
          leaf_continue <= continue_position;

          if (malformed) begin
            error_code <= CODE_MALFORMED;
            error_depends <= position;
            state <= ERROR;
          end else if (past_message) begin
            error_code <= CODE_PAST_MESSAGE;
            error_depends <= position;
            state <= ERROR;
          end else if (bytes_lost)
            state <= PACKET_END;
          else if (step_go) begin
            check_valid <= 1'b1;
            if (count_zero) begin
              // empty group: go on at the header end, or at the next message
              if (continue_kind == CONTINUE_DONE) begin
                message_index <= message_index + 1'b1;
                state <= MESSAGE;
              end
              if (continue_kind == CONTINUE_ENTRY) begin
                stack_index[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1];
                stack_next_index[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1] + 1'b1;
                stack_last[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1] + 1'b1
                                                     == stack_count[continue_level - 2'd1];
              end
              group <= continue_group;
              level <= continue_level;
              entry <= next_entry;
              child_read <= next_entry[6:3];
              sibling_read <= next_entry[10:7];
              sibling_layout <= next_sibling_layout;
            end else if (!entry_leaf) begin
              // non-leaf group: its first entry, whose nested header is found next cycle
              group <= entry_child;
              level <= level + 1'b1;
              entry <= child_entry;
              child_read <= child_entry[6:3];
              sibling_read <= child_entry[10:7];
              sibling_layout <= child_sibling_layout;
              state <= DESCEND;
            end else
              state <= LEAF;
          end
        end

        DESCEND:
          state <= STEP;

        // A failed check of the leaf's header holds back only the run and the overrun test. The error
        // then takes the walker, so the rest of the cycle does no harm.
        LEAF: begin
          run_pending <= !bound_error;
          run_item <= '0;
          run_item.kind <= ITEM_RUN;
          run_item.slot <= slot;
          run_item.bank <= bank;
          run_item.template_id <= template_id;
          run_item.message_index <= message_index;
          run_item.message_start <= message_start;
          run_item.message_end <= message_end;
          run_item.body.run.level <= level;
          run_item.body.run.leaf_group <= group;
          run_item.body.run.field_address <= entry_field_address;
          run_item.body.run.field_count <= entry_field_count;
          run_item.body.run.base <= leaf_base[11:0];
          run_item.body.run.block_length <= leaf_length;
          run_item.body.run.count <= leaf_count;
          run_item.body.run.root_start <= root_start;
          run_item.body.run.root_length <= root_length;
          run_item.body.run.level1_start <= stack_start[1][11:0];
          run_item.body.run.level1_length <= stack_length[1];
          run_item.body.run.level1_index <= stack_index[1];
          run_item.body.run.level2_start <= stack_start[2][11:0];
          run_item.body.run.level2_length <= stack_length[2];
          run_item.body.run.level2_index <= stack_index[2];
          overrun_valid <= !bound_error && continue_kind != CONTINUE_DONE;
          overrun <= 21'(leaf_product) > 21'(leaf_room);
          case (continue_kind)
            CONTINUE_DONE: begin
              message_index <= message_index + 1'b1;
              state <= MESSAGE;
            end
            CONTINUE_SIBLING: begin
              group <= continue_group;
              level <= continue_level;
              entry <= next_entry;
              child_read <= next_entry[6:3];
              sibling_read <= next_entry[10:7];
              sibling_layout <= next_sibling_layout;
              state <= STEP;
            end
            default: begin
              stack_index[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1];
              stack_next_index[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1] + 1'b1;
              stack_last[continue_level - 2'd1] <= stack_next_index[continue_level - 2'd1] + 1'b1
                                                   == stack_count[continue_level - 2'd1];
              group <= continue_group;
              level <= continue_level;
              entry <= next_entry;
              child_read <= next_entry[6:3];
              sibling_read <= next_entry[10:7];
              sibling_layout <= next_sibling_layout;
              state <= STEP;
            end
          endcase
        end

        NEXT_MESSAGE: begin
          loading <= 1'b0;
          message_index <= message_index + 1'b1;
          state <= MESSAGE;
          window_stale <= 1'b0;
          if (window_stale || message_end < position) begin
            ring_generation <= !ring_generation;
            fetch_word <= message_end[12:3];
            fill_word <= message_end[12:3];
          end
        end

        ERROR:
          if (error_lost)
            state <= PACKET_END;
          else if (error_ready) begin
            if (!error_repeats) begin
              queue_push <= 1'b1;
              queue_item <= '0;
              queue_item.kind <= ITEM_ERROR;
              queue_item.slot <= slot;
              queue_item.template_id <= error_template;
              queue_item.message_index <= message_index;
              queue_item.message_start <= message_start;
              queue_item.body.control.event_type <= EVENT_MESSAGE_ERROR;
              queue_item.body.control.words <= {32'd0, 4'd0, message_start, 8'd0, error_code};
            end
            state <= state_t'(error_packet ? PACKET_END : NEXT_MESSAGE);
          end

        PACKET_END:
          if (view_ready && seen.closed && !run_pending && !queue_push && queue_room_error) begin
            loading <= 1'b0;
            queue_push <= 1'b1;
            queue_item <= '0;
            queue_item.slot <= slot;
            if (!replacement && seen.verdict[1] && !seen.verdict[0]) begin
              queue_item.kind <= ITEM_COPY_END;
              awaiting_replacement <= 1'b1;
              forwarded_slot <= slot;
            end else begin
              queue_item.kind <= ITEM_END;
              queue_item.body.control.words <= {8'd0, messages, 16'd0, 29'd0, verdict};
            end
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase

      // A failed bound check ends the message, whatever the step after it did.
      if (bound_error) begin
        error_code <= bound_code;
        error_depends <= check_position;
        message_index <= step_finished ? message_index - 1'b1 : message_index;
        check_valid <= 1'b0;
        window_stale <= 1'b1;
        state <= ERROR;
      end

      // A leaf run past its message also ends the message, and the extractor reports the entry. A run
      // that ends the walk goes on at the next message anyway, so only a walk that went on is stopped.
      if (overrun_valid && overrun) begin
        check_valid <= 1'b0;
        window_stale <= 1'b1;
        state <= NEXT_MESSAGE;
      end
    end

  assign idle = state == IDLE && !item_valid && !run_pending && !loading && !queue_push;

endmodule
