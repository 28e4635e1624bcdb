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
  logic        entry_length_wide;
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
  assign entry_length_wide = entry[18];
  assign entry_count_wide = entry[22];
  assign entry_field_count = entry[26:23];
  assign entry_field_address = entry[42:32];
  assign entry_count_bound = entry[52:43];
  assign entry_length_bound = entry[63:53];

  // PARENT STACK
  // Levels 1 and 2 only, because a group at level 3 is always a leaf.
  logic [2:1][3:0]  stack_child;
  logic [2:1][3:0]  stack_sibling;
  logic [2:1]       stack_has_sibling;
  logic [2:1][9:0]  stack_count;
  logic [2:1]       stack_last;                     // current entry is the last
  logic [2:1][9:0]  stack_next_index;               // index + 1, kept to avoid an adder
  logic [2:1]       stack_next_last;                // the entry after the current one is the last
  logic [2:1][9:0]  stack_index;
  position_t   stack_start [1:2];
  logic [2:1][10:0] stack_length;
  logic [63:0] stack_child_entry [1:2];            // group entries of the first child and the sibling,
  logic [63:0] stack_sibling_entry [1:2];          // kept so that a step reads no descriptor RAM
  logic [11:0] root_start;

  // DESCRIPTOR CACHE
  // Group entries arrive in walk order after the lookup. Two copies give two read ports, one for
  // the child of the current group and one for the continuation.
  logic [63:0] cache_child [16];
  logic [63:0] cache_next [16];
  logic [8:0]  cache_layout [16];                  // count and length offsets and header length
  logic [8:0]  first_layout;                       // of the first group, for the header after the root block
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
      if (return_index[DESCRIPTOR_READ_LATENCY-1] == 4'd0)
        first_layout <= {walker_read_data[21:19], walker_read_data[17:12]};
    end
    return_index[0] <= load_index;
    for (int i = 1; i < DESCRIPTOR_READ_LATENCY; i++)
      return_index[i] <= return_index[i-1];
  end

  // BYTE WINDOW
  // Four words of the packet from the position on, fetched ahead of the walker so that a step reads
  // its header from registers and not through the block RAM. A header and the one after it fit, and
  // every byte pick is a 32-to-1 multiplexer.
  localparam int RING_WORDS = 4;
  localparam int RING_BITS = $clog2(RING_WORDS * 8);

  typedef logic [RING_BITS-1:0] ring_byte_t;       // byte address in the ring

  logic [RING_WORDS-1:0][63:0] ring;               // packed, so that it stays in flip-flops
  logic [RING_WORDS*8-1:0] ring_zero;              // byte of the ring is zero
  logic [9:0]  fetch_word;                         // next word to request, packet-relative
  logic [9:0]  fill_word;                          // words below this one are in the ring
  logic        ring_generation;
  logic [1:0]  fetch_valid;
  logic [1:0][9:0]  fetch_index;
  logic [1:0]  fetch_generation;
  logic        fetch_now;
  logic [9:0]  position_word;
  logic [9:0]  fetch_base;                         // first word the walker will read
  logic [9:0]  prefetch_word;                      // of the root block's end or the message end
  logic [12:0] fetch_end;

  assign position_word = position[12:3];

  // From the lookup to the first step the walker reads no ring byte, so the fetch runs ahead from the
  // root block's end, or from the message end if that comes first, made in MESSAGE_CHECK. The walk
  // goes on from one of the two, so the base only moves forward and every word below the fill is
  // still in the ring.
  assign fetch_base = state == LOOKUP || state == ROOT || state == GROUP ? prefetch_word : position_word;
  assign fetch_end = {fetch_word, 3'b000} + 13'd8;
  assign fetch_now = view_ready && fetch_word < fetch_base + 10'(RING_WORDS) && fetch_word < 10'd256
                     && (fetch_end <= 13'(seen.available) || (seen.closed && {fetch_word, 3'b000} < 13'(seen.available)));
  assign buffer_read_word = seen.base_word + fetch_word;

  // A fetched word is written even when the position has passed it, which leaves the words at or
  // after the position alone, because words land in the order they were fetched. Only the fill
  // pointer waits for the compare, so the compare drives no ring enable.
  logic        ring_write;
  logic        land;
  assign ring_write = fetch_valid[1] && fetch_generation[1] == ring_generation;
  assign land = ring_write && fetch_index[1] >= fetch_base;

  always_ff @(posedge clock)
    if (ring_write) begin
      ring[fetch_index[1][RING_BITS-4:0]] <= buffer_read_data;
      for (int i = 0; i < 8; i++) begin
        ring_zero[{fetch_index[1][RING_BITS-4:0], 3'(i)}] <= buffer_read_data[8*i +: 8] == 8'd0;
      end
    end

  // message header at the position
  // The header multiplexer reads a copy of the position's low bits of its own, loaded through a
  // different copy of the count test than the position, so that it stays a separate register.
  ring_byte_t   header_position;
  logic [127:0] pair;
  logic [63:0]  header_bytes;

  assign pair = {ring[header_position[RING_BITS-1:3] + 1'b1], ring[header_position[RING_BITS-1:3]]};
  assign header_bytes = 64'(pair >> {header_position[2:0], 3'b000});

  // STEP
  // The ring byte of each header field is addressed by a register that the step before has loaded for
  // this header, so that no adder and no position multiplexer lies between the window and the step
  // decision. The count is tested for zero through flags kept per ring byte.
  typedef struct packed {
    ring_byte_t zero_low;                          // count bytes, for the zero test alone
    ring_byte_t zero_high;
    ring_byte_t count_low;
    ring_byte_t count_high;
    ring_byte_t length_low;
    ring_byte_t length_high;
  } picks_t;

  picks_t      picks;
  logic [RING_WORDS*8-1:0][7:0] ring_bytes;
  logic [15:0] block_length;
  logic [15:0] count;
  position_t   header_end;                         // position plus the header length, kept with the picks

  function automatic picks_t picks_at(input ring_byte_t base, input logic [2:0] length_offset,
                                      input logic [2:0] count_offset);
    picks_t result;
    // the byte after a field is made in the same adder, with a carry in
    result.zero_low = base + RING_BITS'(count_offset);
    result.zero_high = RING_BITS'(({base, 1'b1} + {(RING_BITS-3)'(0), count_offset, 1'b1}) >> 1);
    result.count_low = result.zero_low;
    result.count_high = result.zero_high;
    result.length_low = base + RING_BITS'(length_offset);
    result.length_high = RING_BITS'(({base, 1'b1} + {(RING_BITS-3)'(0), length_offset, 1'b1}) >> 1);
    return result;
  endfunction

  function automatic picks_t picks_moved(input picks_t from, input ring_byte_t distance);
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

  // EMPTY GROUP
  // Whether the count of the current header is zero is a register, made in the cycle before for the
  // header that the walk goes to, and again on every cycle that a step waits, from the ring as it is
  // then. A step goes ahead only with its bytes in the ring when the flag was made, because the fast
  // test is made from words that had landed cycles before, and the exact test from the same cycle's
  // fill. Every register of the walk that depends on the count is loaded from one of its two next
  // values, chosen by a copy of the flag, so that each copy drives a few tens of multiplexers. Each
  // copy is made with its own copy of the count width, which keeps synthesis from merging the copies.
  localparam int EMPTY_COPIES = 6;

  logic [EMPTY_COPIES-1:0] wide_copy;
  logic [EMPTY_COPIES-1:0] empty_pick;

  function automatic logic count_empty(input logic [RING_WORDS*8-1:0] zero, input ring_byte_t low,
                                       input ring_byte_t high, input logic wide);
    return zero[low] && (!wide || zero[high]);
  endfunction

  // Low bits of a product, from AND and XOR terms alone, so that it maps to LUTs and not to a
  // multiplier or a carry chain.
  function automatic ring_byte_t low_product(input ring_byte_t a, input ring_byte_t b);
    ring_byte_t sum;
    ring_byte_t term;
    ring_byte_t carry;
    sum = '0;
    for (int i = 0; i < RING_BITS; i++) begin
      term = b[i] ? ring_byte_t'(a << i) : '0;
      carry = '0;
      for (int k = 0; k < RING_BITS; k++) begin
        logic bit_sum;
        bit_sum = sum[k] ^ term[k] ^ (k > 0 ? carry[k-1] : 1'b0);
        carry[k] = (sum[k] & term[k]) | ((sum[k] ^ term[k]) & (k > 0 ? carry[k-1] : 1'b0));
        sum[k] = bit_sum;
      end
    end
    return sum;
  endfunction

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

  // The continuation of the current group is a register, loaded when the walk enters the group, so
  // that the choice between the candidates for the next header comes from flip-flops. None set means
  // that the walk ends with the group.
  typedef struct packed {
    logic sibling;                                 // next group at the same level
    logic entry3;                                  // next entry of the level 2 parent
    logic sibling2;                                // next group after the level 2 parent's group
    logic entry2;                                  // next entry of the level 1 parent
    logic sibling1;                                // next group after the level 1 parent's group
  } continuation_t;

  function automatic continuation_t continuation_of(input logic has_sibling, input logic [1:0] depth,
                                                    input logic last1, input logic last2,
                                                    input logic has_sibling1, input logic has_sibling2);
    continuation_t result;
    result = '0;
    if (has_sibling)
      result.sibling = 1'b1;
    else if (depth == 2'd3 && !last2)
      result.entry3 = 1'b1;
    else if (depth == 2'd3 && has_sibling2)
      result.sibling2 = 1'b1;
    else if (depth >= 2'd2 && !last1)
      result.entry2 = 1'b1;
    else if (depth >= 2'd2 && has_sibling1)
      result.sibling1 = 1'b1;
    return result;
  endfunction

  continuation_t continuation;
  continuation_t continuation_after;               // of the group that the continuation goes to
  // Copies of the continuation, one for the entry and one for the header candidates, share out its
  // fan-out over the two wide multiplexers. Each is loaded through a different copy of the count
  // test, which keeps synthesis from merging them.
  /* verilator lint_off UNUSEDSIGNAL */            // the next group after the level 1 parent's is the default
  continuation_t continuation_entry;
  continuation_t continuation_header;
  /* verilator lint_on UNUSEDSIGNAL */

  continue_t   continue_kind;
  logic [1:0]  continue_level;                     // level of the group that follows
  logic [3:0]  continue_group;
  logic [10:0] continue_skip;                      // block of the next parent entry
  position_t   continue_position;

  // The header that follows is found from the header end and one operand for each kind of
  // continuation, so that a single adder follows the continuation's choice. The operands of a next
  // parent entry are made a cycle after its stack level is written, which is never later than needed,
  // because DESCEND stands between the write and the first step below it.
  picks_t      entry_picks [1:2];                  // first header of the next entry, from the header end
  position_t   entry_end [1:2];
  position_t   entry_limit [1:2];                  // fast limit less the parent block
  logic        entry_limit_valid [1:2];
  logic [8:0]  sibling_layout;                     // layout of the current group's sibling
  logic [8:0]  next_sibling_layout;                // and of the sibling of the group that follows
  logic [8:0]  child_sibling_layout;               // and of the sibling of the first child

  assign child_sibling_layout = cache_layout[child_entry[10:7]];
  position_t   continue_limit;

  // The groups that the stack offers, for every continuation but the sibling at the same level. The
  // sibling's entry comes from the cache, so it is kept out of the terms of the other continuations.
  logic [63:0] stack_entry;
  logic [3:0]  stack_group;

  always_comb begin
    stack_entry = stack_sibling_entry[1];
    stack_group = stack_sibling[1];
    continue_kind = CONTINUE_DONE;
    continue_level = level;
    continue_skip = '0;
    if (continuation_entry.entry3) begin
      stack_entry = stack_child_entry[2];
      stack_group = stack_child[2];
      continue_kind = CONTINUE_ENTRY;
      continue_level = 2'd3;
      continue_skip = stack_length[2];
    end else if (continuation_entry.sibling2) begin
      stack_entry = stack_sibling_entry[2];
      stack_group = stack_sibling[2];
      continue_kind = CONTINUE_SIBLING;
      continue_level = 2'd2;
    end else if (continuation_entry.entry2) begin
      stack_entry = stack_child_entry[1];
      stack_group = stack_child[1];
      continue_kind = CONTINUE_ENTRY;
      continue_level = 2'd2;
      continue_skip = stack_length[1];
    end else if (continuation.sibling1) begin
      continue_kind = CONTINUE_SIBLING;
      continue_level = 2'd1;
    end
    if (continuation.sibling) begin
      continue_kind = CONTINUE_SIBLING;
      continue_level = level;
      continue_skip = '0;
    end

    // The sibling at the same level is the usual case, and its layout is a register read a step ahead.
    next_entry = continuation_entry.sibling ? sibling_entry : stack_entry;
    continue_group = continuation_entry.sibling ? entry_sibling : stack_group;
    next_sibling_layout = continuation_entry.sibling ? cache_layout[sibling_entry[10:7]]
                                                     : cache_layout[stack_entry[10:7]];
    continue_limit = fast_limit;
    if (continuation.entry3)
      continue_limit = entry_limit[2];
    else if (continuation.entry2)
      continue_limit = entry_limit[1];
  end

  assign continue_position = header_end + POSITION_BITS'(continue_skip);
  assign continuation_after = continuation_of(next_entry[11], continue_level,
                                              continuation.entry2 ? stack_next_last[1] : stack_last[1],
                                              continuation.entry3 ? stack_next_last[2] : stack_last[2],
                                              stack_has_sibling[1], stack_has_sibling[2]);

  for (genvar l = 1; l <= 2; l++) begin : entry_level
    always_ff @(posedge clock) begin
      entry_picks[l] <= picks_at(stack_length[l][RING_BITS-1:0], stack_child_entry[l][17:15], stack_child_entry[l][21:19]);
      entry_end[l] <= POSITION_BITS'(stack_length[l]) + POSITION_BITS'(header_length(stack_child_entry[l][14:12]));
      entry_limit[l] <= fast_limit - POSITION_BITS'(stack_length[l]);
      entry_limit_valid[l] <= fast_limit_valid && POSITION_BITS'(stack_length[l]) <= fast_limit;
    end
  end

  // the header that follows an empty group or a leaf run
  // Each candidate is moved to the header end on its own, and the continuation only picks one of the
  // sums, so that no adder follows its choice.
  picks_t      next_picks;
  position_t   next_end;
  logic        next_ready;
  logic [8:0]  parent_sibling_layout;              // of the next group after a parent's group
  picks_t      sibling_picks;
  picks_t      parent_sibling_picks;
  picks_t      parent_entry_picks [1:2];
  position_t   sibling_end;
  position_t   parent_sibling_end;
  position_t   parent_entry_end [1:2];
  logic        fast_next_ready;
  logic        parent_entry_ready [1:2];

  assign parent_sibling_layout = continuation_header.sibling2 ? {stack_sibling_entry[2][21:19], stack_sibling_entry[2][17:12]}
                                                       : {stack_sibling_entry[1][21:19], stack_sibling_entry[1][17:12]};
  assign sibling_picks = picks_at(header_end[RING_BITS-1:0], sibling_layout[5:3], sibling_layout[8:6]);
  assign parent_sibling_picks = picks_at(header_end[RING_BITS-1:0], parent_sibling_layout[5:3],
                                         parent_sibling_layout[8:6]);
  assign sibling_end = header_end + POSITION_BITS'(header_length(sibling_layout[2:0]));
  assign parent_sibling_end = header_end + POSITION_BITS'(header_length(parent_sibling_layout[2:0]));
  assign fast_next_ready = fast_limit_valid && header_end <= fast_limit;

  for (genvar l = 1; l <= 2; l++) begin : parent_entry
    assign parent_entry_picks[l] = picks_moved(entry_picks[l], header_end[RING_BITS-1:0]);
    assign parent_entry_end[l] = header_end + entry_end[l];
    assign parent_entry_ready[l] = entry_limit_valid[l] && header_end <= entry_limit[l];
  end

  always_comb begin
    next_picks = parent_sibling_picks;
    next_end = parent_sibling_end;
    next_ready = fast_next_ready;
    if (continuation_header.sibling) begin
      next_picks = sibling_picks;
      next_end = sibling_end;
    end else if (continuation_header.entry3) begin
      next_picks = parent_entry_picks[2];
      next_end = parent_entry_end[2];
      next_ready = parent_entry_ready[2];
    end else if (continuation_header.entry2) begin
      next_picks = parent_entry_picks[1];
      next_end = parent_entry_end[1];
      next_ready = parent_entry_ready[1];
    end
  end


  // A header that ends at least 8 bytes before the available bytes, the fetched words and the message
  // end needs no exact test, and the step goes on at once. Otherwise the walker stays one cycle and
  // takes the exact tests from registers, so that the header end adder is never on the step path.
  logic        exact_ready;
  logic        exact_past;
  logic        exact_lost;
  logic        exact_beyond;                       // position past the message end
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
      exact_beyond <= 1'b0;
      fast_limit <= '0;
      fast_limit_valid <= 1'b0;
    end else begin
      exact_ready <= view_ready && header_end <= 13'(seen.available) && header_end <= {fill_word, 3'b000};
      exact_past <= header_end > message_end;
      exact_lost <= view_ready && seen.closed && header_end > 13'(seen.available);

      // A header past the message waits for no byte beyond the message end, because past the packet
      // end its own bytes never arrive.
      exact_beyond <= position > message_end;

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

  // The bounds of a message at the position are made while MESSAGE waits, for the checks of the cycle
  // after it. The position does not move in either state, and MESSAGE_CHECK is only reached with the
  // position below the packet length.
  logic [12:0] packet_left;                        // bytes from the position to the packet end
  logic        header_cut;                         // fewer than 2 bytes left
  logic        template_cut;                       // fewer than 6 bytes left
  position_t   header_need;

  always_ff @(posedge clock) begin
    if (state == MESSAGE_CHECK)
      prefetch_word <= 17'(position_after_header) + 17'(message_header[31:16]) < 17'(position) + 17'(message_size)
                       ? 10'((17'(position_after_header) + 17'(message_header[31:16])) >> 3)
                       : 10'((17'(position) + 17'(message_size)) >> 3);
    packet_left <= 13'(packet_length) - position;
    header_cut <= position + 13'd2 > 13'(packet_length);
    template_cut <= position + 13'd6 > 13'(packet_length);
    header_need <= message_need;
  end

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
      DESCEND:
        position_other = descend_position;
      LEAF, NEXT_MESSAGE:
        position_other = message_end;
      default: ;
    endcase
  end

  (* keep *) position_t position_empty;            // after an empty group
  position_t position_next;

  assign position_empty = step_go ? (continue_kind == CONTINUE_DONE ? message_end : continue_position)
                                  : position_other;
  assign leaf_take = state == LEAF && continue_kind != CONTINUE_DONE;
  assign position_next = leaf_take ? leaf_next : empty_pick[0] ? position_empty : position_other;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      position <= '0;
      header_position <= '0;
    end else begin
      position <= position_next;
      header_position <= RING_BITS'(leaf_take ? leaf_next : empty_pick[4] ? position_empty : position_other);
    end

  // NEXT HEADER
  // The picks, the fast test and the descriptor check are loaded for the header that the walk goes to:
  // the sibling or next entry after an empty group, the first nested header after DESCEND, the
  // continuation after a leaf run, the first group of the template. A leaf's continuation is prepared
  // in its step, and the LEAF cycle moves the picks by the low product bits and tests the product
  // against the room left below the fast limit, so no adder follows the multiplier.
  picks_t      leaf_picks;
  picks_t      descend_picks;                      // first nested header, made in the step
  ring_byte_t  leaf_low_product;                   // the product's low bits, for the count test after the run
  position_t   leaf_header_end;                    // continuation plus the header length that follows
  logic [12:0] leaf_limit;                         // fast limit less the continuation
  logic        leaf_limit_valid;

  // The multiplier output arrives late, which abc9 does not know, so the nets made from it are kept
  // and meet only the last multiplexer in front of their registers. The fast test after a run has a
  // register of its own, chosen after it, so that the compare feeds a register directly.
  (* keep *) picks_t    leaf_moved;
  (* keep *) logic      leaf_ready;
  (* keep *) position_t leaf_moved_end;

  assign leaf_moved = picks_moved(leaf_picks, leaf_product[RING_BITS-1:0]);
  assign leaf_moved_end = leaf_header_end + leaf_product[POSITION_BITS-1:0];
  assign leaf_ready = leaf_limit_valid && leaf_product[20:13] == 8'd0 && leaf_product[12:0] <= leaf_limit;

  (* keep *) logic      leaf_select;
  (* keep *) picks_t    picks_other;
  (* keep *) position_t header_end_other;
  (* keep *) logic      fast_ready_other;
  (* keep *) picks_t    picks_empty;
  (* keep *) position_t header_end_empty;
  (* keep *) logic      fast_ready_empty;
  (* keep *) logic      malformed_other;
  (* keep *) logic      malformed_empty;

  assign leaf_select = state == LEAF;
  assign picks_empty = step_go ? next_picks : picks_other;
  assign header_end_empty = step_go ? next_end : header_end_other;
  assign fast_ready_empty = step_go ? next_ready : fast_ready_other;

  always_comb begin
    malformed_other = malformed;
    case (state)
      GROUP:
        malformed_other = malformed_at(4'd0, 2'd1, child_entry, group_count);
      STEP:
        if (step_go && !entry_leaf)
          malformed_other = malformed_at(entry_child, level + 2'd1, child_entry, group_count);
      // An entry that runs past its message is code 6 ahead of its nested group's descriptor, so the
      // descriptor error is dropped here and the header test past the message reports the entry.
      DESCEND:
        malformed_other = malformed && 13'(leaf_length) <= leaf_room;
      LEAF:
        malformed_other = malformed_at(continue_group, continue_level, next_entry, group_count);
      default: ;
    endcase
  end

  assign malformed_empty = step_go ? malformed_at(continue_group, continue_level, next_entry, group_count)
                                   : malformed_other;

  always_comb begin
    picks_other = picks;
    header_end_other = header_end;
    fast_ready_other = fast_limit_valid && position <= fast_limit;
    case (state)
      GROUP: begin
        picks_other = picks_at(position[RING_BITS-1:0], first_layout[5:3], first_layout[8:6]);
        header_end_other = position + POSITION_BITS'(header_length(first_layout[2:0]));
      end
      DESCEND: begin
        picks_other = descend_picks;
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
      descend_picks <= '0;
      leaf_low_product <= '0;
      leaf_header_end <= '0;
      leaf_limit <= '0;
      leaf_limit_valid <= 1'b0;
      malformed <= 1'b0;
      queue_room <= 1'b0;
      queue_room_error <= 1'b0;
      queue_room_root <= 1'b0;
      queue_drained <= 1'b0;
    end else begin
      picks <= leaf_select ? leaf_moved : empty_pick[1] ? picks_empty : picks_other;
      header_end <= leaf_select ? leaf_moved_end : empty_pick[0] ? header_end_empty : header_end_other;
      fast_ready <= empty_pick[0] ? fast_ready_empty : fast_ready_other;
      malformed <= empty_pick[3] ? malformed_empty : malformed_other;
      leaf_fast_ready <= leaf_ready;
      after_leaf <= leaf_select;

      queue_room <= queue_free >= 5'd5;
      queue_room_error <= queue_free >= 5'd3;
      queue_room_root <= queue_free >= 5'd4;
      queue_drained <= queue_free == 5'd16 && !queue_push;

      // made on every cycle for a step, and read in the LEAF or DESCEND cycle after it
      leaf_low_product <= low_product(block_length[RING_BITS-1:0], count[RING_BITS-1:0]);
      descend_picks <= picks_moved(picks_at(header_end[RING_BITS-1:0], child_entry[17:15], child_entry[21:19]),
                                   block_length[RING_BITS-1:0]);
      leaf_picks <= next_picks;
      leaf_header_end <= next_end;
      leaf_limit <= continue_limit - header_end;
      leaf_limit_valid <= next_ready;
    end

  // ENTRY STARTS OF THE PARENT STACK
  // Written on a push and on the next entry of a parent, the leaf sum again last.
  for (genvar l = 1; l <= 2; l++) begin : start_of
    logic next_parent_entry;
    (* keep *) position_t start_other;
    (* keep *) position_t start_empty;

    assign next_parent_entry = continue_kind == CONTINUE_ENTRY && continue_level == 2'(l + 1);
    assign start_other = state == LEAF && next_parent_entry ? leaf_end
                         : step_go && level == 2'(l) ? header_end : stack_start[l];
    assign start_empty = step_go && next_parent_entry ? header_end : start_other;

    always_ff @(posedge clock or posedge reset)
      if (reset)
        stack_start[l] <= '0;
      else
        stack_start[l] <= empty_pick[5] ? start_empty : start_other;
  end

  // RUN ITEM
  // The run of a leaf, or of a template without groups in ROOT, is built on every cycle. It is read
  // only in the cycle after LEAF or ROOT, when run_pending pushes it.
  always_ff @(posedge clock) begin
    run_item <= '0;
    run_item.kind <= ITEM_RUN;
    run_item.slot <= slot;
    run_item.bank <= bank;
    run_item.template_id <= template_id;
    run_item.message_index <= message_index;
    run_item.message_start <= message_start;
    run_item.message_end <= message_end;
    run_item.body.run.root_length <= root_length;
    if (state == ROOT) begin
      run_item.body.run.level <= 2'd0;
      run_item.body.run.field_address <= root_field_address;
      run_item.body.run.field_count <= root_field_count;
      run_item.body.run.base <= position_after_header[11:0];
      run_item.body.run.block_length <= root_length;
      run_item.body.run.count <= 10'd1;
      run_item.body.run.root_start <= position_after_header[11:0];
    end else begin
      run_item.body.run.level <= level;
      run_item.body.run.leaf_group <= group;
      run_item.body.run.field_address <= entry_field_address;
      run_item.body.run.field_count <= entry_field_count;
      run_item.body.run.base <= leaf_base[11:0];
      run_item.body.run.block_length <= leaf_length;
      run_item.body.run.count <= leaf_count;
      run_item.body.run.root_start <= root_start;
      run_item.body.run.level1_start <= stack_start[1][11:0];
      run_item.body.run.level1_length <= stack_length[1];
      run_item.body.run.level1_index <= stack_index[1];
      run_item.body.run.level2_start <= stack_start[2][11:0];
      run_item.body.run.level2_length <= stack_length[2];
      run_item.body.run.level2_index <= stack_index[2];
    end
  end

  // QUEUE ITEM
  // The item is built on every cycle from the state and registers, and only the push waits for the
  // decision, so that no readiness test reaches the item's data. An item is pushed in the cycle after
  // the one it was built in, so it is the one that the push decision saw.
  queue_item_t queue_candidate;

  always_comb begin
    queue_candidate = '0;
    if (run_pending)
      queue_candidate = run_item;
    else
      case (state)
        IDLE:
          if (item.kind == BEAT_START) begin
            queue_candidate.kind = ITEM_END;
            queue_candidate.slot = forwarded_slot;
            queue_candidate.body.control.words = {8'd0, messages, 16'd0, 32'b100};
          end else begin
            queue_candidate.kind = ITEM_CONTROL;
            queue_candidate.body.control.sequence_number = item.payload[31:0];
            case (item.kind)
              BEAT_GAP: begin
                queue_candidate.body.control.event_type = EVENT_GAP;
                queue_candidate.body.control.words = item.payload[63:0];
              end
              BEAT_SEQUENCE_RESET: begin
                queue_candidate.body.control.event_type = EVENT_SEQUENCE_RESET;
                queue_candidate.body.control.words = {31'd0, item.payload[64], item.payload[63:32]};
              end
              BEAT_LINE_DOWN: begin
                queue_candidate.body.control.event_type = EVENT_LINE_DOWN;
                queue_candidate.body.control.sequence_number = '0;
                queue_candidate.body.control.line = item.payload[0];
                queue_candidate.body.control.words = {63'd0, item.payload[1]};
              end
              default: begin
                queue_candidate.body.control.event_type = EVENT_LINE_UP;
                queue_candidate.body.control.sequence_number = '0;
                queue_candidate.body.control.line = item.payload[0];
              end
            endcase
          end
        SWAP: begin
          queue_candidate.kind = ITEM_CONTROL;
          queue_candidate.body.control.event_type = EVENT_SCHEMA_SWAP;
          queue_candidate.body.control.bank = swap_bank;
          queue_candidate.body.control.words = {32'd0, swap_count};
        end
        ERROR: begin
          queue_candidate.kind = ITEM_ERROR;
          queue_candidate.slot = slot;
          queue_candidate.template_id = error_template;
          queue_candidate.message_index = message_index;
          queue_candidate.message_start = message_start;
          queue_candidate.body.control.event_type = EVENT_MESSAGE_ERROR;
          queue_candidate.body.control.words = {32'd0, 4'd0, message_start, 8'd0, error_code};
        end
        default: begin
          queue_candidate.slot = slot;
          if (!replacement && seen.verdict[1] && !seen.verdict[0])
            queue_candidate.kind = ITEM_COPY_END;
          else begin
            queue_candidate.kind = ITEM_END;
            queue_candidate.body.control.words = {8'd0, messages, 16'd0, 29'd0, verdict};
          end
        end
      endcase
  end

  always_ff @(posedge clock)
    queue_item <= queue_candidate;

  // MAIN
  // The next state of the walk is made twice, for a count that is zero and for one that is not, and
  // the count's flags choose between them at the register, so that the flags meet only the last
  // multiplexer. The two cases share every term that does not depend on the count.
  for (genvar empty_case = 0; empty_case < 2; empty_case++) begin : walk_case
    localparam logic empty = 1'(empty_case);

    // Only the registers that depend on the count read the case of an empty group.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) state_t state_next;
    logic [11:0] message_start_next;
    position_t message_end_next;
    (* keep *) logic [7:0] message_index_next;
    logic [7:0] messages_next;
    logic [15:0] template_id_next;
    logic [10:0] root_length_next;
    logic [15:0] root_length_field_next;
    logic [16:0] root_end_next;
    logic root_past_next;
    logic [47:0] message_header_next;
    logic replacement_next;
    logic awaiting_replacement_next;
    logic [SLOT_BITS-1:0] forwarded_slot_next;
    logic [SLOT_BITS-1:0] slot_next;
    logic [1:0] view_wait_next;
    logic [9:0] descriptor_pair_next;
    logic [3:0] group_count_next;
    logic [15:0] root_bound_next;
    logic [10:0] root_field_address_next;
    logic [3:0] root_field_count_next;
    logic bank_next;
    (* keep *) logic [3:0] group_next;
    (* keep *) logic [1:0] level_next;
    (* keep *) logic [63:0] entry_next;
    (* keep *) logic [3:0] child_read_next;
    (* keep *) logic [3:0] sibling_read_next;
    (* keep *) logic [8:0] sibling_layout_next;
    (* keep *) continuation_t continuation_next;
    logic [2:1][3:0] stack_child_next;
    logic [2:1][3:0] stack_sibling_next;
    logic [2:1] stack_has_sibling_next;
    logic [2:1][9:0] stack_count_next;
    (* keep *) logic [2:1] stack_last_next;
    (* keep *) logic [2:1] stack_next_last_next;
    (* keep *) logic [2:1][9:0] stack_next_index_next;
    (* keep *) logic [2:1][9:0] stack_index_next;
    logic [2:1][10:0] stack_length_next;
    logic [11:0] root_start_next;
    logic [4:0] loaded_next;
    logic [3:0] load_index_next;
    logic loading_next;
    logic load_generation_next;
    logic [DESCRIPTOR_READ_LATENCY-1:0] return_valid_next;
    logic [DESCRIPTOR_READ_LATENCY-1:0] return_generation_next;
    logic [9:0] fetch_word_next;
    logic [9:0] fill_word_next;
    logic ring_generation_next;
    logic [1:0] fetch_valid_next;
    logic [1:0] fetch_generation_next;
    logic [1:0][9:0] fetch_index_next;
    logic check_valid_next;
    (* keep *) logic step_finished_next;
    logic [15:0] check_block_length_next;
    logic [15:0] check_count_next;
    logic [10:0] check_length_bound_next;
    logic [9:0] check_count_bound_next;
    position_t check_position_next;
    logic overrun_valid_next;
    logic overrun_next;
    logic window_stale_next;
    logic settled_next;
    logic [10:0] leaf_length_next;
    logic [9:0] leaf_count_next;
    position_t leaf_base_next;
    logic [12:0] leaf_room_next;
    position_t leaf_continue_next;
    logic run_pending_next;
    logic [7:0] error_code_next;
    position_t error_depends_next;
    logic error_packet_next;
    logic [15:0] error_template_next;
    logic item_pop_next;
    logic lookup_request_next;
    logic lookup_pending_next;
    logic [15:0] lookup_template_next;
    logic [15:0] lookup_schema_next;
    logic queue_push_next;
    logic swap_grant_next;
    logic count_message_next;
    logic count_unknown_template_next;
    logic count_replacement_next;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      state_next = state;
      message_start_next = message_start;
      message_end_next = message_end;
      message_index_next = message_index;
      messages_next = messages;
      template_id_next = template_id;
      root_length_next = root_length;
      root_length_field_next = root_length_field;
      root_end_next = root_end;
      root_past_next = root_past;
      message_header_next = message_header;
      replacement_next = replacement;
      awaiting_replacement_next = awaiting_replacement;
      forwarded_slot_next = forwarded_slot;
      slot_next = slot;
      view_wait_next = view_wait;
      descriptor_pair_next = descriptor_pair;
      group_count_next = group_count;
      root_bound_next = root_bound;
      root_field_address_next = root_field_address;
      root_field_count_next = root_field_count;
      bank_next = bank;
      group_next = group;
      level_next = level;
      entry_next = entry;
      child_read_next = child_read;
      sibling_read_next = sibling_read;
      sibling_layout_next = sibling_layout;
      continuation_next = continuation;
      stack_child_next = stack_child;
      stack_sibling_next = stack_sibling;
      stack_has_sibling_next = stack_has_sibling;
      stack_count_next = stack_count;
      stack_last_next = stack_last;
      stack_next_last_next = stack_next_last;
      stack_next_index_next = stack_next_index;
      stack_index_next = stack_index;
      stack_length_next = stack_length;
      root_start_next = root_start;
      loaded_next = loaded;
      load_index_next = load_index;
      loading_next = loading;
      load_generation_next = load_generation;
      return_valid_next = return_valid;
      return_generation_next = return_generation;
      fetch_word_next = fetch_word;
      fill_word_next = fill_word;
      ring_generation_next = ring_generation;
      fetch_valid_next = fetch_valid;
      fetch_generation_next = fetch_generation;
      fetch_index_next = fetch_index;
      check_valid_next = check_valid;
      step_finished_next = step_finished;
      check_block_length_next = check_block_length;
      check_count_next = check_count;
      check_length_bound_next = check_length_bound;
      check_count_bound_next = check_count_bound;
      check_position_next = check_position;
      overrun_valid_next = overrun_valid;
      overrun_next = overrun;
      window_stale_next = window_stale;
      settled_next = settled;
      leaf_length_next = leaf_length;
      leaf_count_next = leaf_count;
      leaf_base_next = leaf_base;
      leaf_room_next = leaf_room;
      leaf_continue_next = leaf_continue;
      run_pending_next = run_pending;
      error_code_next = error_code;
      error_depends_next = error_depends;
      error_packet_next = error_packet;
      error_template_next = error_template;
      item_pop_next = item_pop;
      lookup_request_next = lookup_request;
      lookup_pending_next = lookup_pending;
      lookup_template_next = lookup_template;
      lookup_schema_next = lookup_schema;
      queue_push_next = queue_push;
      swap_grant_next = swap_grant;
      count_message_next = count_message;
      count_unknown_template_next = count_unknown_template;
      count_replacement_next = count_replacement;

        item_pop_next = 1'b0;
        lookup_request_next = 1'b0;
        queue_push_next = 1'b0;
        swap_grant_next = 1'b0;
        count_message_next = 1'b0;
        count_unknown_template_next = 1'b0;
        count_replacement_next = 1'b0;
        check_valid_next = 1'b0;
        overrun_valid_next = 1'b0;
        settled_next = state == STEP && !step_go;
        step_finished_next = step_go && empty && continue_kind == CONTINUE_DONE;

        if (lookup_done)
          lookup_pending_next = 1'b0;

        if (view_wait != 2'd0)
          view_wait_next = view_wait - 1'b1;

        // DESCRIPTOR LOADER
        return_valid_next = DESCRIPTOR_READ_LATENCY'({return_valid, loading});
        return_generation_next = DESCRIPTOR_READ_LATENCY'({return_generation, load_generation});
        if (loading) begin
          load_index_next = load_index + 1'b1;
          if (load_index + 1'b1 == group_count)
            loading_next = 1'b0;
        end
        if (return_valid[DESCRIPTOR_READ_LATENCY-1]
            && return_generation[DESCRIPTOR_READ_LATENCY-1] == load_generation) begin
          loaded_next = 5'(return_index[DESCRIPTOR_READ_LATENCY-1]) + 5'd1;
        end

        // BYTE WINDOW FILL
        fetch_valid_next = {fetch_valid[0], fetch_now};
        fetch_index_next[0] = fetch_word;
        fetch_index_next[1] = fetch_index[0];
        fetch_generation_next = {fetch_generation[0], ring_generation};
        if (fetch_now)
          fetch_word_next = fetch_word + 1'b1;
        if (land)
          fill_word_next = fetch_index[1] + 1'b1;
        // A position past the fetched words restarts the fetch there.
        if (fill_word < fetch_base && !land)
          fill_word_next = fetch_base;
        if (fetch_word < fetch_base)
          fetch_word_next = fetch_base;

        // STEP DATA
        // The header fields of the step are loaded on every cycle, whatever the state, so that no
        // decoded state enables them. They are read only in the cycle after a step. The stack level of
        // the current group is free while the walk is at it, and the step that enters the group is the
        // last to write it before the walk goes below.
        check_block_length_next = block_length;
        check_count_next = count;
        check_length_bound_next = entry_length_bound;
        check_count_bound_next = entry_count_bound;
        check_position_next = header_end;
        if (level != 2'd3) begin
          stack_child_next[level] = entry_child;
          stack_sibling_next[level] = entry_sibling;
          stack_has_sibling_next[level] = entry_has_sibling;
          stack_count_next[level] = count[9:0];
          stack_next_index_next[level] = 10'd1;
          stack_index_next[level] = '0;
          stack_length_next[level] = block_length[10:0];
        end
        leaf_length_next = block_length[10:0];    // also the first entry's block of a non-leaf group
        leaf_count_next = count[9:0];
        leaf_base_next = header_end;
        leaf_room_next = message_end - header_end;
        leaf_continue_next = continue_position;

        // RUN OUTPUT
        if (run_pending) begin
          queue_push_next = 1'b1;
          run_pending_next = 1'b0;
        end

        case (state)
          IDLE: begin
            // A pending swap holds back the next item until the extractor has drained.
            if (swap_pending && !awaiting_replacement) begin
              if (extractor_idle && queue_drained && !run_pending && !queue_push && !lookup_pending) begin
                swap_grant_next = 1'b1;
                state_next = SWAP;
              end
            end else if (item_valid && !item_pop && !queue_push && !run_pending && queue_room_error) begin
              if (item.kind == BEAT_START && awaiting_replacement && !item.replacement) begin
                // The promised kept copy never came, so the forwarded copy ends with no good copy.
                queue_push_next = 1'b1;
                awaiting_replacement_next = 1'b0;
              end else if (item.kind == BEAT_START) begin
                item_pop_next = 1'b1;
                slot_next = item.slot;
                view_wait_next = 2'd2;
                replacement_next = item.replacement;
                awaiting_replacement_next = 1'b0;
                count_replacement_next = item.replacement;
                message_index_next = '0;
                messages_next = '0;
                ring_generation_next = !ring_generation;
                fetch_word_next = 10'd1;
                fill_word_next = 10'd1;
                state_next = PACKET;
              end else begin
                item_pop_next = 1'b1;
                queue_push_next = 1'b1;
              end
            end
          end

          SWAP:
            if (swap_done) begin
              queue_push_next = 1'b1;
              state_next = IDLE;
            end

          PACKET:
            if (view_ready) begin
              if (seen.length < 12'd12) begin
                error_code_next = CODE_SHORT_PAYLOAD;
                error_depends_next = '0;
                error_packet_next = 1'b1;
                error_template_next = '0;
                message_start_next = '0;
                state_next = ERROR;
              end else
                state_next = MESSAGE;
            end

          // The header bytes are latched on every cycle of the state, so that the byte window feeds the
          // header register without the readiness test on its enable.
          // The lookup is asked for as soon as the header is in, beside the checks of MESSAGE_CHECK. A
          // message that fails them leaves its answer to arrive later, and the next lookup waits for it.
          MESSAGE: begin
            message_header_next = header_bytes[47:0];
            if (!lookup_pending) begin
              lookup_template_next = header_bytes[47:32];
              lookup_schema_next = header_bytes[63:48];
            end
            if (position >= 13'(packet_length) && view_ready)
              state_next = PACKET_END;
            else if (header_lost)
              state_next = PACKET_END;
            else if (header_ready && !lookup_pending) begin
              lookup_request_next = 1'b1;
              lookup_pending_next = 1'b1;
              state_next = MESSAGE_CHECK;
            end
          end

          // The message's own registers are written whatever the checks find, because a failed check
          // ends the packet, so that only the state and the error wait for the compares.
          MESSAGE_CHECK: begin
            messages_next = messages + 1'b1;
            message_start_next = position[11:0];
            message_end_next = position + message_size[12:0];
            template_id_next = message_header[47:32];
            root_length_next = message_header[26:16];
            root_length_field_next = message_header[31:16];
            root_end_next = 17'(position_after_header) + 17'(message_header[31:16]);
            error_template_next = template_cut ? 16'd0 : message_header[47:32];
            error_depends_next = header_need;
            error_packet_next = 1'b1;
            if (header_cut) begin
              error_code_next = CODE_PAST_PACKET;
              error_template_next = '0;
              state_next = ERROR;
            end else if (message_size < 16'd10) begin
              error_code_next = CODE_SIZE_BELOW_HEADER;
              state_next = ERROR;
            end else if (message_size > 16'(packet_left)) begin
              error_code_next = CODE_PAST_PACKET;
              state_next = ERROR;
            end else begin
              count_message_next = message_counted;
              error_depends_next = position_after_header;
              error_packet_next = 1'b0;
              error_template_next = message_header[47:32];
              state_next = LOOKUP;
            end
          end

          LOOKUP: begin
            root_past_next = root_end > 17'(message_end);
            if (lookup_done) begin
              if (!lookup_known) begin
                count_unknown_template_next = message_counted;
                message_index_next = message_index + 1'b1;
                state_next = MESSAGE;
              end else begin
                descriptor_pair_next = lookup_address[10:1];
                group_count_next = lookup_group_count;
                root_bound_next = lookup_root_bound;
                root_field_address_next = lookup_root_field_address;
                root_field_count_next = lookup_root_field_count;
                bank_next = lookup_bank;
                // The group entries are loaded from the answer on, beside the root checks.
                loading_next = lookup_group_count != 4'd0;
                load_index_next = '0;
                loaded_next = '0;
                load_generation_next = !load_generation;
                state_next = ROOT;
              end
            end
          end

          ROOT:
            if (root_length_field > root_bound) begin
              error_code_next = CODE_ROOT_LENGTH;
              state_next = ERROR;
            end else if (root_past) begin
              error_code_next = CODE_PAST_MESSAGE;
              state_next = ERROR;
            end else if (group_count == 4'd0) begin
              if (queue_room_root && !run_pending) begin
                run_pending_next = 1'b1;
                message_index_next = message_index + 1'b1;
                state_next = MESSAGE;
              end
            end else begin
              root_start_next = position_after_header[11:0];
              child_read_next = '0;
              group_next = '0;
              level_next = 2'd1;
              state_next = GROUP;
            end

          // Every group entry of the template is loaded before the first step, so that no step waits
          // for the entry it goes to.
          GROUP:
            if (loaded == 5'(group_count)) begin
              entry_next = child_entry;
              child_read_next = child_entry[6:3];
              sibling_read_next = child_entry[10:7];
              sibling_layout_next = child_sibling_layout;
              continuation_next = continuation_of(child_entry[11], 2'd1, 1'b1, 1'b1, 1'b0, 1'b0);
              state_next = STEP;
            end

          STEP: begin
            if (malformed) begin
              error_code_next = CODE_MALFORMED;
              error_depends_next = position;
              state_next = ERROR;
            end else if (past_message) begin
              error_code_next = CODE_PAST_MESSAGE;
              error_depends_next = exact_beyond ? message_end : position;
              state_next = ERROR;
            end else if (bytes_lost)
              state_next = PACKET_END;
            else if (step_go) begin
              check_valid_next = 1'b1;
              if (empty) begin
                // empty group: go on at the header end, or at the next message
                if (continue_kind == CONTINUE_DONE) begin
                  message_index_next = message_index + 1'b1;
                  state_next = MESSAGE;
                end
                if (continue_kind == CONTINUE_ENTRY) begin
                  stack_index_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1];
                  stack_next_index_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1] + 1'b1;
                  stack_last_next[continue_level - 2'd1] = stack_next_last[continue_level - 2'd1];
                  stack_next_last_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1] + 10'd2
                                                            == stack_count[continue_level - 2'd1];
                end
                group_next = continue_group;
                level_next = continue_level;
                entry_next = next_entry;
                child_read_next = next_entry[6:3];
                sibling_read_next = next_entry[10:7];
                sibling_layout_next = next_sibling_layout;
                continuation_next = continuation_after;
              end else if (!entry_leaf) begin
                // non-leaf group: its first entry, whose nested header is found next cycle
                group_next = entry_child;
                level_next = level + 1'b1;
                entry_next = child_entry;
                child_read_next = child_entry[6:3];
                sibling_read_next = child_entry[10:7];
                sibling_layout_next = child_sibling_layout;
                state_next = DESCEND;
              end else
                state_next = LEAF;
            end
          end

          // The last-entry flags of the group just entered are made here from its count, off the step.
          DESCEND: begin
            stack_last_next[level - 2'd1] = stack_count[level - 2'd1] == 10'd1;
            stack_next_last_next[level - 2'd1] = stack_count[level - 2'd1] == 10'd2;
            continuation_next = continuation_of(entry_has_sibling, level,
                                                level == 2'd2 ? stack_count[1] == 10'd1 : stack_last[1],
                                                level == 2'd3 ? stack_count[2] == 10'd1 : stack_last[2],
                                                stack_has_sibling[1], stack_has_sibling[2]);
            state_next = STEP;
          end

          // A failed check of the leaf's header holds back only the run and the overrun test. The error
          // then takes the walker, so the rest of the cycle does no harm.
          LEAF: begin
            run_pending_next = !bound_error;
            overrun_valid_next = !bound_error && continue_kind != CONTINUE_DONE;
            overrun_next = 21'(leaf_product) > 21'(leaf_room);
            case (continue_kind)
              CONTINUE_DONE: begin
                message_index_next = message_index + 1'b1;
                state_next = MESSAGE;
              end
              CONTINUE_SIBLING: begin
                group_next = continue_group;
                level_next = continue_level;
                entry_next = next_entry;
                child_read_next = next_entry[6:3];
                sibling_read_next = next_entry[10:7];
                sibling_layout_next = next_sibling_layout;
                continuation_next = continuation_after;
                state_next = STEP;
              end
              default: begin
                stack_index_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1];
                stack_next_index_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1] + 1'b1;
                stack_last_next[continue_level - 2'd1] = stack_next_last[continue_level - 2'd1];
                stack_next_last_next[continue_level - 2'd1] = stack_next_index[continue_level - 2'd1] + 10'd2
                                                          == stack_count[continue_level - 2'd1];
                group_next = continue_group;
                level_next = continue_level;
                entry_next = next_entry;
                child_read_next = next_entry[6:3];
                sibling_read_next = next_entry[10:7];
                sibling_layout_next = next_sibling_layout;
                continuation_next = continuation_after;
                state_next = STEP;
              end
            endcase
          end

          NEXT_MESSAGE: begin
            loading_next = 1'b0;
            message_index_next = message_index + 1'b1;
            state_next = MESSAGE;
            window_stale_next = 1'b0;
            if (window_stale || message_end < position) begin
              ring_generation_next = !ring_generation;
              fetch_word_next = message_end[12:3];
              fill_word_next = message_end[12:3];
            end
          end

          ERROR:
            if (error_lost)
              state_next = PACKET_END;
            else if (error_ready) begin
              if (!error_repeats) begin
                queue_push_next = 1'b1;
              end
              state_next = state_t'(error_packet ? PACKET_END : NEXT_MESSAGE);
            end

          PACKET_END:
            if (view_ready && seen.closed && !run_pending && !queue_push && queue_room_error) begin
              loading_next = 1'b0;
              queue_push_next = 1'b1;
              if (!replacement && seen.verdict[1] && !seen.verdict[0]) begin
                awaiting_replacement_next = 1'b1;
                forwarded_slot_next = slot;
              end else begin
              end
              state_next = IDLE;
            end

          default:
            state_next = IDLE;
        endcase

        // A failed bound check ends the message, whatever the step after it did.
        if (bound_error) begin
          error_code_next = bound_code;
          error_depends_next = check_position;
          message_index_next = step_finished ? message_index - 1'b1 : message_index;
          check_valid_next = 1'b0;
          window_stale_next = 1'b1;
          state_next = ERROR;
        end

        // A leaf run past its message also ends the message, and the extractor reports the entry. A run
        // that ends the walk goes on at the next message anyway, so only a walk that went on is stopped.
        if (overrun_valid && overrun) begin
          check_valid_next = 1'b0;
          window_stale_next = 1'b1;
          state_next = NEXT_MESSAGE;
        end
    end
  end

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
      continuation <= '0;
      for (int l = 1; l <= 2; l++) begin
        stack_child[l] <= '0;
        stack_sibling[l] <= '0;
        stack_has_sibling[l] <= 1'b0;
        stack_count[l] <= '0;
        stack_last[l] <= 1'b0;
        stack_next_last[l] <= 1'b0;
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
      swap_grant <= 1'b0;
      count_message <= 1'b0;
      count_unknown_template <= 1'b0;
      count_replacement <= 1'b0;
    end else begin
      state <= state_t'(empty_pick[3] ? walk_case[1].state_next : walk_case[0].state_next);
      message_start <= walk_case[0].message_start_next;
      message_end <= walk_case[0].message_end_next;
      message_index <= empty_pick[3] ? walk_case[1].message_index_next : walk_case[0].message_index_next;
      messages <= walk_case[0].messages_next;
      template_id <= walk_case[0].template_id_next;
      root_length <= walk_case[0].root_length_next;
      root_length_field <= walk_case[0].root_length_field_next;
      root_end <= walk_case[0].root_end_next;
      root_past <= walk_case[0].root_past_next;
      message_header <= walk_case[0].message_header_next;
      replacement <= walk_case[0].replacement_next;
      awaiting_replacement <= walk_case[0].awaiting_replacement_next;
      forwarded_slot <= walk_case[0].forwarded_slot_next;
      slot <= walk_case[0].slot_next;
      view_wait <= walk_case[0].view_wait_next;
      descriptor_pair <= walk_case[0].descriptor_pair_next;
      group_count <= walk_case[0].group_count_next;
      root_bound <= walk_case[0].root_bound_next;
      root_field_address <= walk_case[0].root_field_address_next;
      root_field_count <= walk_case[0].root_field_count_next;
      bank <= walk_case[0].bank_next;
      group <= empty_pick[3] ? walk_case[1].group_next : walk_case[0].group_next;
      level <= empty_pick[3] ? walk_case[1].level_next : walk_case[0].level_next;
      entry <= empty_pick[2] ? walk_case[1].entry_next : walk_case[0].entry_next;
      child_read <= empty_pick[3] ? walk_case[1].child_read_next : walk_case[0].child_read_next;
      sibling_read <= empty_pick[3] ? walk_case[1].sibling_read_next : walk_case[0].sibling_read_next;
      sibling_layout <= empty_pick[3] ? walk_case[1].sibling_layout_next : walk_case[0].sibling_layout_next;
      continuation <= empty_pick[3] ? walk_case[1].continuation_next : walk_case[0].continuation_next;
      stack_child <= walk_case[0].stack_child_next;
      stack_sibling <= walk_case[0].stack_sibling_next;
      stack_has_sibling <= walk_case[0].stack_has_sibling_next;
      stack_count <= walk_case[0].stack_count_next;
      stack_last <= empty_pick[5] ? walk_case[1].stack_last_next : walk_case[0].stack_last_next;
      stack_next_last <= empty_pick[5] ? walk_case[1].stack_next_last_next : walk_case[0].stack_next_last_next;
      stack_next_index <= empty_pick[4] ? walk_case[1].stack_next_index_next : walk_case[0].stack_next_index_next;
      stack_index <= empty_pick[4] ? walk_case[1].stack_index_next : walk_case[0].stack_index_next;
      stack_length <= walk_case[0].stack_length_next;
      root_start <= walk_case[0].root_start_next;
      loaded <= walk_case[0].loaded_next;
      load_index <= walk_case[0].load_index_next;
      loading <= walk_case[0].loading_next;
      load_generation <= walk_case[0].load_generation_next;
      return_valid <= walk_case[0].return_valid_next;
      return_generation <= walk_case[0].return_generation_next;
      fetch_word <= walk_case[0].fetch_word_next;
      fill_word <= walk_case[0].fill_word_next;
      ring_generation <= walk_case[0].ring_generation_next;
      fetch_valid <= walk_case[0].fetch_valid_next;
      fetch_generation <= walk_case[0].fetch_generation_next;
      fetch_index <= walk_case[0].fetch_index_next;
      check_valid <= walk_case[0].check_valid_next;
      step_finished <= empty_pick[3] ? walk_case[1].step_finished_next : walk_case[0].step_finished_next;
      check_block_length <= walk_case[0].check_block_length_next;
      check_count <= walk_case[0].check_count_next;
      check_length_bound <= walk_case[0].check_length_bound_next;
      check_count_bound <= walk_case[0].check_count_bound_next;
      check_position <= walk_case[0].check_position_next;
      overrun_valid <= walk_case[0].overrun_valid_next;
      overrun <= walk_case[0].overrun_next;
      window_stale <= walk_case[0].window_stale_next;
      settled <= walk_case[0].settled_next;
      leaf_length <= walk_case[0].leaf_length_next;
      leaf_count <= walk_case[0].leaf_count_next;
      leaf_base <= walk_case[0].leaf_base_next;
      leaf_room <= walk_case[0].leaf_room_next;
      leaf_continue <= walk_case[0].leaf_continue_next;
      run_pending <= walk_case[0].run_pending_next;
      error_code <= walk_case[0].error_code_next;
      error_depends <= walk_case[0].error_depends_next;
      error_packet <= walk_case[0].error_packet_next;
      error_template <= walk_case[0].error_template_next;
      item_pop <= walk_case[0].item_pop_next;
      lookup_request <= walk_case[0].lookup_request_next;
      lookup_pending <= walk_case[0].lookup_pending_next;
      lookup_template <= walk_case[0].lookup_template_next;
      lookup_schema <= walk_case[0].lookup_schema_next;
      queue_push <= walk_case[0].queue_push_next;
      swap_grant <= walk_case[0].swap_grant_next;
      count_message <= walk_case[0].count_message_next;
      count_unknown_template <= walk_case[0].count_unknown_template_next;
      count_replacement <= walk_case[0].count_replacement_next;
    end

  // count test of the header that the walk goes to
  logic group_empty;                               // first group, or first nested header after DESCEND
  logic leaf_empty;
  logic continue_empty;

  assign group_empty = count_empty(ring_zero, picks_other.zero_low, picks_other.zero_high,
                                   state == GROUP ? child_entry[22] : entry_count_wide);
  assign leaf_empty = count_empty(ring_zero, leaf_picks.zero_low + leaf_low_product,
                                  leaf_picks.zero_high + leaf_low_product, next_entry[22]);
  assign continue_empty = count_empty(ring_zero, next_picks.zero_low, next_picks.zero_high, next_entry[22]);

  always_ff @(posedge clock or posedge reset)
    if (reset)
      empty_pick <= '0;
    else
      for (int k = 0; k < EMPTY_COPIES; k++)
        case (state)
          GROUP, DESCEND:
            empty_pick[k] <= group_empty;
          LEAF:
            empty_pick[k] <= leaf_empty;
          default:
            empty_pick[k] <= step_go && empty_pick[k] ? continue_empty
                                                      : count_empty(ring_zero, picks.zero_low, picks.zero_high,
                                                                    wide_copy[k]);
        endcase

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      continuation_entry <= '0;
      continuation_header <= '0;
    end else begin
      continuation_entry <= empty_pick[2] ? walk_case[1].continuation_next : walk_case[0].continuation_next;
      continuation_header <= empty_pick[1] ? walk_case[1].continuation_next : walk_case[0].continuation_next;
    end

  // STACK ENTRIES
  // The entries of the first child and the sibling are written on every cycle at the current level.
  // A stack level is free while the walk is at it, and the last write before the walk goes below is
  // the step that enters the group. Their 256 flip-flops take enables that are registers of their own,
  // one for each 32 bits, made the cycle before from the next level, so that no decoded enable spreads
  // over all of them.
  logic [3:0] stack_write [1:2];

  always_ff @(posedge clock or posedge reset)
    if (reset)
      for (int l = 1; l <= 2; l++)
        stack_write[l] <= '0;
    else
      for (int l = 1; l <= 2; l++)
        for (int r = 0; r < 4; r++)
          stack_write[l][r] <= (empty_pick[r] ? walk_case[1].level_next : walk_case[0].level_next) == 2'(l);

  always_ff @(posedge clock or posedge reset)
    if (reset)
      for (int l = 1; l <= 2; l++) begin
        stack_child_entry[l] <= '0;
        stack_sibling_entry[l] <= '0;
      end
    else
      for (int l = 1; l <= 2; l++) begin
        if (stack_write[l][0])
          stack_child_entry[l][31:0] <= child_entry[31:0];
        if (stack_write[l][1])
          stack_child_entry[l][63:32] <= child_entry[63:32];
        if (stack_write[l][2])
          stack_sibling_entry[l][31:0] <= sibling_entry[31:0];
        if (stack_write[l][3])
          stack_sibling_entry[l][63:32] <= sibling_entry[63:32];
      end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      wide_copy <= '0;
    else
      for (int k = 0; k < EMPTY_COPIES; k++)
        wide_copy[k] <= empty_pick[k] ? walk_case[1].entry_next[22] : walk_case[0].entry_next[22];

  assign idle = state == IDLE && !item_valid && !run_pending && !loading && !queue_push;

endmodule
