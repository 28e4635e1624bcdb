// Extractor: one raw event per entry of each leaf run, and the control events, in queue order.
module flattener_extractor
  import flattener_pkg::*;
#(
  parameter bit CHANNEL = 1'b0,
  parameter int DESCRIPTOR_READ_LATENCY = 2
) (
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 queue_valid,
  input  queue_item_t          queue_head,
  output logic                 queue_pop,

  output logic [SLOT_BITS-1:0] slot,
  input  slot_view_t           view,
  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot,

  output logic                 extractor_read_enable,
  output logic [9:0]           extractor_read_pair,
  input  logic [63:0]          extractor_read_data,

  output logic                 window_enable,
  output logic [9:0]           window_word [2],
  input  logic [127:0]         window [2],

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [127:0]         out_header,
  output logic [1:0]           out_field_valid,
  output logic [7:0]           out_field_index,
  output logic [127:0]         out_field_raw,
  output logic [1:0]           out_field_absent,
  output logic [63:0]          out_field_spec,
  output logic [63:0]          out_control,

  output logic                 count_data_event,
  output logic                 count_control_event,
  output logic                 count_void,
  output logic                 count_message_error,
  output logic                 idle
);

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    LOAD,
    RUN,
    SINGLE,
    END_VOID,
    END_EVENT
  } state_t;

  state_t      state;
  queue_item_t item;
  logic        advance;
  logic        view_ready;

  // The extractor works from its own registered copy of the slot view, which comes from the writer
  // across the unit. The copy is a cycle late and stays consistent, and a slot number comes back only
  // after its release, long before the walker has queued an item of the new packet.
  /* verilator lint_off UNUSEDSIGNAL */            // the extractor needs no length
  slot_view_t  seen;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock)
    seen <= view;

  assign advance = !out_valid || out_ready;
  assign window_enable = advance;
  assign slot = item.slot;
  assign view_ready = seen.slot == item.slot;

  // RUN
  logic [1:0]  level;
  logic [10:0] block_length;
  logic [9:0]  count;
  logic [3:0]  field_count;
  logic [10:0] field_address;
  logic [12:0] parent_start [3];                   // root, level 1, level 2, buffer addresses
  logic [10:0] parent_length [3];
  logic [9:0]  parent_index [1:2];
  logic [9:0]  entry;                              // entry index in the run
  position_t   entry_start;
  position_t   entry_end;
  logic [12:0] entry_address;
  logic [2:0]  beat;
  logic [2:0]  beats;
  logic        beat_zero;                          // beat is 0
  logic        beat_last;                          // beat is the last of the event
  logic        entries_done;                       // entry has reached count
  logic        first_entry;                        // entry is 0
  logic        slot_ready;                         // view_ready, for a run in progress

  // FIELD LIST CACHE
  logic [31:0] field_word [12];
  logic [11:0] field_end [12];                     // offset plus width, kept with the field
  logic [10:0] cache_address;
  logic [2:0]  cache_pairs;
  logic        cache_valid;
  logic [2:0]  needed_pairs;
  logic [2:0]  load_pair;
  logic        loading;
  logic [DESCRIPTOR_READ_LATENCY-1:0] return_valid;
  logic [2:0]  return_pair [DESCRIPTOR_READ_LATENCY];
  logic        cache_hit;

  assign needed_pairs = field_count > 4'd11 ? 3'd6 : 3'((field_count + 4'd1) >> 1);
  assign cache_hit = cache_valid && cache_address == item.body.run.field_address && cache_pairs >= needed_pairs;
  assign extractor_read_enable = loading;
  assign extractor_read_pair = field_address[10:1] + 10'(load_pair);

  // beats of each event of the run in item
  logic [2:0]  run_beats;

  assign run_beats = item.body.run.field_count > 4'd10 ? 3'd6
                     : item.body.run.field_count == 4'd0 ? 3'd1 : 3'((item.body.run.field_count + 4'd1) >> 1);

  // PACKET
  logic [15:0] ordinal;                            // data events numbered so far in the packet
  logic [15:0] forwarded_sent;                     // data events the forwarded copy sent
  logic        ordinal_below;                      // ordinal below forwarded_sent, kept as a register
  logic        ordinal_step;
  logic        data_sent;
  logic        keep_copy;                          // walking a kept copy
  logic        void_sent;
  logic [7:0]  first_message;
  logic [29:0] first_indexes;
  logic        aborted;
  logic [7:0]  aborted_message;

  // ENTRY DECISIONS
  // The compares of an entry are registers, made in the cycle before from the bounds that the entry
  // will have and from the writer's view, which is what the local copy holds a cycle later.
  logic        entry_past;
  logic        entry_available;
  logic        copy_dead;
  logic        entry_repeats;
  logic        start_repeats;
  logic        sources_ok;
  logic        list_bad;
  logic [29:0] entry_indexes;
  logic        item_aborted;
  logic        entry_moves;
  position_t   entry_end_plus;                     // end of the entry after this one

  // Each compare is made for the entry in hand and for the one after it, and the decision to move on
  // only chooses between the two results.
  always_ff @(posedge clock) begin
    entry_past <= entry_moves ? entry_end_plus > item.message_end : entry_end > item.message_end;
    entry_available <= entry_moves ? entry_end_plus <= 13'(view.available) : entry_end <= 13'(view.available);
    entry_repeats <= keep_copy && !(view.differs && (entry_moves ? 13'(view.difference) < entry_end_plus
                                                                  : 13'(view.difference) < entry_end));
    start_repeats <= keep_copy && !(view.differs && (entry_moves ? 13'(view.difference) < entry_end
                                                                  : 13'(view.difference) < entry_start));
  end

  always_ff @(posedge clock) begin
    entries_done <= entry_moves ? entry + 1'b1 == count : entry == count;
    first_entry <= !entry_moves && entry == 10'd0;
    slot_ready <= view.slot == item.slot;
  end

  assign copy_dead = seen.closed && !seen.verdict[0] && !(seen.verdict[1] && !seen.replacement);
  assign item_aborted = aborted && aborted_message == item.message_index;

  always_comb begin
    sources_ok = 1'b1;
    for (int i = 0; i < 12; i++)
      if (4'(i) < field_count && field_word[i][1:0] > level)
        sources_ok = 1'b0;
  end

  // The field list and the level do not change during a run, and the list is in place a cycle before it.
  always_ff @(posedge clock)
    list_bad <= field_count == 4'd0 || field_count > 4'd12 || 12'(field_address) + 12'(field_count) > 12'd2048
                || !sources_ok;

  always_comb
    case (level)
      2'd0: entry_indexes = '0;
      2'd1: entry_indexes = {20'd0, entry};
      2'd2: entry_indexes = {10'd0, entry, parent_index[1]};
      default: entry_indexes = {entry, parent_index[2], parent_index[1]};
    endcase

  // ISSUE
  // The issue stage decides one beat a cycle and registers a short descriptor of it (stage I).
  // Stage A builds the header and the field addresses from that descriptor, off the decision path.
  typedef enum logic [2:0] {
    BEAT_DATA_EVENT,
    BEAT_RUN_ERROR,
    BEAT_VOID,
    BEAT_ITEM,
    BEAT_END_OF_PACKET
  } beat_kind_t;

  logic         issue;
  logic         issue_last;
  beat_kind_t   issue_kind;
  logic [7:0]   issue_message;
  logic [29:0]  issue_indexes;
  logic [15:0]  issue_ordinal;
  logic         issue_first;
  logic         event_first;                       // first flag of the data event in progress
  logic         issue_fields;
  logic         next_entry;
  logic [7:0]   error_code;

  logic         i_valid;
  logic         i_last;
  beat_kind_t   i_kind;
  logic [7:0]   i_message;
  logic [29:0]  i_indexes;
  logic [15:0]  i_ordinal;
  logic         i_first;
  logic [7:0]   i_code;
  logic [2:0]   i_beat;
  logic [12:0]  i_entry_address;
  logic [31:0]  i_spec [2];                        // field words of the beat's two slots
  logic [11:0]  i_end [2];

  always_ff @(posedge clock or posedge reset)
    if (reset)
      i_valid <= 1'b0;
    else if (advance)
      i_valid <= issue;

  always_ff @(posedge clock)
    if (advance) begin
      i_last <= issue_last;
      i_kind <= issue_kind;
      i_message <= issue_message;
      i_indexes <= issue_indexes;
      i_ordinal <= issue_ordinal;
      i_first <= issue_first;
      i_code <= error_code;
      i_beat <= beat;
      i_entry_address <= entry_address;
      for (int j = 0; j < 2; j++) begin
        logic [3:0] index;
        index = {beat, 1'(j)} > 4'd11 ? 4'd11 : {beat, 1'(j)};
        i_spec[j] <= field_word[index];
        i_end[j] <= field_end[index];
      end
    end

  // header and control words of the beat
  logic [127:0] beat_header;
  logic [63:0]  beat_control;
  logic         beat_fields;

  function automatic logic [127:0] control_header(input logic [7:0] event_type, input logic [15:0] template_id,
                                                  input logic line, input logic bank, input logic [31:0] sequence_number,
                                                  input logic [7:0] message, input logic [29:0] indexes);
    return {2'b00, indexes, 24'd0, message, sequence_number, template_id, 4'd0, bank, 1'b0, line, CHANNEL, event_type};
  endfunction

  always_comb begin
    beat_fields = 1'b0;
    beat_control = '0;
    case (i_kind)
      BEAT_DATA_EVENT: begin
        beat_fields = 1'b1;
        beat_header = {2'b00, i_indexes, 24'd0, i_message, seen.sequence_number, item.template_id,
                       item.body.run.leaf_group, item.bank, i_first, seen.line, CHANNEL, EVENT_DATA};
      end
      BEAT_RUN_ERROR: begin
        beat_header = control_header(EVENT_MESSAGE_ERROR, item.template_id, 1'b0, 1'b0, seen.sequence_number,
                                     item.message_index, 30'd0);
        beat_control = {36'd0, item.message_start, 8'd0, i_code};
      end
      BEAT_VOID: begin
        beat_header = control_header(EVENT_VOID, 16'd0, 1'b0, 1'b0, seen.sequence_number, i_message, i_indexes);
        beat_control = {48'd0, i_ordinal};
      end
      BEAT_END_OF_PACKET: begin
        beat_header = control_header(EVENT_END_OF_PACKET, 16'd0, 1'b0, 1'b0, seen.sequence_number, 8'd0, 30'd0);
        beat_control = {8'd0, item.body.control.words[55:48], i_ordinal, item.body.control.words[31:0]};
      end
      default: begin
        if (item.kind == ITEM_ERROR)
          beat_header = control_header(EVENT_MESSAGE_ERROR, item.template_id, 1'b0, 1'b0, seen.sequence_number,
                                       item.message_index, 30'd0);
        else
          beat_header = control_header(item.body.control.event_type, 16'd0, item.body.control.line,
                                       item.body.control.bank, item.body.control.sequence_number, 8'd0, 30'd0);
        beat_control = item.body.control.words;
      end
    endcase
  end

  // STAGE A
  logic         a_valid;
  logic         a_last;
  logic [127:0] a_header;
  logic [63:0]  a_control;
  logic [1:0]   a_field_valid;
  logic [7:0]   a_field_index;
  logic [63:0]  a_field_spec;
  logic [1:0]   a_field_absent;
  logic [12:0]  a_address [2];
  logic [2:0]   a_width [2];

  // field slots of the beat
  logic [31:0] slot_spec [2];
  logic [3:0]  slot_index [2];
  logic        slot_valid [2];
  logic [12:0] slot_address [2];
  logic        slot_absent [2];

  always_comb
    for (int j = 0; j < 2; j++) begin
      logic [1:0]  source;
      logic [10:0] offset;
      logic [12:0] start;
      logic [10:0] length;
      slot_index[j] = {i_beat, 1'(j)};
      slot_valid[j] = slot_index[j] < field_count;
      slot_spec[j] = i_spec[j];
      source = slot_spec[j][1:0];
      offset = slot_spec[j][12:2];
      if (source == level) begin
        start = i_entry_address;
        length = block_length;
      end else begin
        start = parent_start[source];
        length = parent_length[source];
      end
      slot_address[j] = start + 13'(offset);
      slot_absent[j] = i_end[j] > 12'(length);
    end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      a_valid <= 1'b0;
    else if (advance)
      a_valid <= i_valid;

  always_ff @(posedge clock)
    if (advance) begin
      a_last <= i_last;
      a_header <= beat_header;
      a_control <= beat_control;
      for (int j = 0; j < 2; j++) begin
        a_field_valid[j] <= beat_fields && slot_valid[j];
        a_field_index[4*j +: 4] <= beat_fields ? slot_index[j] : 4'd0;
        a_field_spec[32*j +: 32] <= beat_fields && slot_valid[j] ? slot_spec[j] : 32'd0;
        a_field_absent[j] <= beat_fields && slot_valid[j] && slot_absent[j];
        a_address[j] <= slot_address[j];
        a_width[j] <= slot_spec[j][15:13];
      end
    end

  // MAIN

  always_comb begin
    issue = 1'b0;
    issue_last = 1'b1;
    issue_kind = BEAT_ITEM;
    issue_message = item.message_index;
    issue_indexes = entry_indexes;
    issue_ordinal = ordinal;
    issue_first = event_first;
    issue_fields = 1'b0;
    next_entry = 1'b0;
    error_code = entry_past ? CODE_PAST_MESSAGE : CODE_MALFORMED;
    case (state)
      RUN:
        if (slot_ready && !beat_zero) begin
          issue = 1'b1;
          issue_fields = 1'b1;
          issue_kind = BEAT_DATA_EVENT;
          issue_last = beat_last;
          next_entry = issue_last;
        end else if (slot_ready && !entries_done) begin
          if (entry_past || (first_entry && list_bad)) begin
            issue = !start_repeats;
            issue_kind = BEAT_RUN_ERROR;
          end else if (entry_available && !copy_dead) begin
            if (entry_repeats)
              next_entry = 1'b1;
            else if (keep_copy && ordinal_below && !void_sent) begin
              issue = 1'b1;
              issue_kind = BEAT_VOID;
            end else begin
              issue = 1'b1;
              issue_fields = 1'b1;
              issue_kind = BEAT_DATA_EVENT;
              issue_first = !data_sent;
              issue_last = beat_last;
              next_entry = issue_last;
            end
          end
        end
      SINGLE:
        issue = 1'b1;
      END_VOID: begin
        issue_kind = BEAT_VOID;
        if (item.body.control.words[2] && data_sent) begin
          issue = 1'b1;
          issue_message = first_message;
          issue_indexes = first_indexes;
          issue_ordinal = '0;
        end else if (keep_copy && !void_sent && ordinal_below) begin
          issue = 1'b1;
          issue_message = '0;
          issue_indexes = '0;
        end
      end
      END_EVENT: begin
        issue = 1'b1;
        issue_kind = BEAT_END_OF_PACKET;
        issue_ordinal = item.body.control.words[2] ? 16'd0 : ordinal;
      end
      default: ;
    endcase
    if (!advance)
      issue = 1'b0;
  end

  assign entry_moves = state == RUN && advance && next_entry;
  assign ordinal_step = state == RUN && advance && beat_zero && (issue_fields || (next_entry && !issue));

  always_ff @(posedge clock or posedge reset)
    if (reset)
      ordinal_below <= 1'b0;
    else if (state == DISPATCH && item.kind == ITEM_COPY_END && view_ready)
      ordinal_below <= ordinal != 16'd0;
    else if (state == END_EVENT && advance)
      ordinal_below <= 1'b0;
    else if (ordinal_step)
      ordinal_below <= ordinal + 1'b1 < forwarded_sent;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      item <= '0;
      queue_pop <= 1'b0;
      release_valid <= 1'b0;
      release_slot <= '0;
      level <= '0;
      block_length <= '0;
      count <= '0;
      field_count <= '0;
      field_address <= '0;
      for (int i = 0; i < 3; i++) begin
        parent_start[i] <= '0;
        parent_length[i] <= '0;
      end
      parent_index[1] <= '0;
      parent_index[2] <= '0;
      entry <= '0;
      entry_start <= '0;
      entry_end <= '0;
      entry_end_plus <= '0;
      entry_address <= '0;
      beat <= '0;
      beats <= 3'd1;
      beat_zero <= 1'b1;
      beat_last <= 1'b1;
      cache_address <= '0;
      cache_pairs <= '0;
      cache_valid <= 1'b0;
      load_pair <= '0;
      loading <= 1'b0;
      return_valid <= '0;
      ordinal <= '0;
      forwarded_sent <= '0;
      data_sent <= 1'b0;
      keep_copy <= 1'b0;
      void_sent <= 1'b0;
      first_message <= '0;
      first_indexes <= '0;
      aborted <= 1'b0;
      aborted_message <= '0;
      event_first <= 1'b0;
    end else begin
      queue_pop <= 1'b0;

      // The slot is released once the end of packet has left stage I, because stage A still reads the
      // slot's sequence number for it.
      release_valid <= advance && i_valid && i_kind == BEAT_END_OF_PACKET;
      release_slot <= item.slot;

      // FIELD LIST LOAD
      return_valid <= DESCRIPTOR_READ_LATENCY'({return_valid, loading});
      if (loading) begin
        load_pair <= load_pair + 1'b1;
        if (load_pair + 1'b1 == needed_pairs)
          loading <= 1'b0;
      end
      if (return_valid[DESCRIPTOR_READ_LATENCY-1]) begin
        if (return_pair[DESCRIPTOR_READ_LATENCY-1] + 1'b1 == needed_pairs) begin
          cache_valid <= 1'b1;
          cache_address <= field_address;
          cache_pairs <= needed_pairs;
        end
      end

      case (state)
        IDLE:
          if (queue_valid && !queue_pop && advance) begin
            queue_pop <= 1'b1;
            item <= queue_head;
            state <= DISPATCH;
          end

        DISPATCH:
          if (item.kind == ITEM_CONTROL) begin
            if (item.body.control.event_type == EVENT_SCHEMA_SWAP)
              cache_valid <= 1'b0;
            state <= SINGLE;
          end else if (view_ready)
            case (item.kind)
              ITEM_RUN:
                if (item_aborted)
                  state <= IDLE;
                else begin
                  level <= item.body.run.level;
                  block_length <= item.body.run.block_length;
                  count <= item.body.run.count;
                  field_count <= item.body.run.field_count;
                  field_address <= item.body.run.field_address;
                  parent_start[0] <= {seen.base_word, 3'b000} + 13'(item.body.run.root_start);
                  parent_start[1] <= {seen.base_word, 3'b000} + 13'(item.body.run.level1_start);
                  parent_start[2] <= {seen.base_word, 3'b000} + 13'(item.body.run.level2_start);
                  parent_length[0] <= item.body.run.root_length;
                  parent_length[1] <= item.body.run.level1_length;
                  parent_length[2] <= item.body.run.level2_length;
                  parent_index[1] <= item.body.run.level1_index;
                  parent_index[2] <= item.body.run.level2_index;
                  entry <= '0;
                  entry_start <= 13'(item.body.run.base);
                  entry_end <= 13'(item.body.run.base) + 13'(item.body.run.block_length);
                  entry_end_plus <= 13'(item.body.run.base) + {1'b0, item.body.run.block_length, 1'b0};
                  entry_address <= {seen.base_word, 3'b000} + 13'(item.body.run.base);
                  beat <= '0;
                  beats <= run_beats;
                  beat_zero <= 1'b1;
                  beat_last <= run_beats == 3'd1;
                  state <= LOAD;
                end
              ITEM_ERROR:
                state <= state_t'(item_aborted ? IDLE : SINGLE);
              ITEM_COPY_END: begin
                forwarded_sent <= ordinal;
                ordinal <= '0;
                keep_copy <= 1'b1;
                void_sent <= 1'b0;
                aborted <= 1'b0;
                state <= IDLE;
              end
              default:
                state <= END_VOID;
            endcase

        LOAD:
          if (cache_hit && !loading)
            state <= RUN;
          else if (!loading && return_valid == '0) begin
            if (needed_pairs == 3'd0)
              state <= RUN;
            else begin
              cache_valid <= 1'b0;
              loading <= 1'b1;
              load_pair <= '0;
            end
          end

        RUN:
          if (advance && slot_ready) begin
            if (beat_zero && entries_done)
              state <= IDLE;
            else if (beat_zero && (entry_past || (first_entry && list_bad))) begin
              aborted <= 1'b1;
              aborted_message <= item.message_index;
              state <= IDLE;
            end else if (beat_zero && !entry_available && seen.closed)
              state <= IDLE;
            else if (beat_zero && entry_available && copy_dead)
              state <= IDLE;
            else if (issue || next_entry) begin
              if (beat_zero && issue_fields) begin
                event_first <= issue_first;
                ordinal <= ordinal + 1'b1;
                data_sent <= 1'b1;
                if (!data_sent) begin
                  first_message <= item.message_index;
                  first_indexes <= entry_indexes;
                end
              end
              if (beat_zero && !issue_fields && issue)
                void_sent <= 1'b1;
              if (beat_zero && entry_repeats && !issue)
                ordinal <= ordinal + 1'b1;
              if (next_entry) begin
                entry <= entry + 1'b1;
                entry_start <= entry_end;
                entry_end <= entry_end_plus;
                entry_end_plus <= entry_end_plus + 13'(block_length);
                entry_address <= entry_address + 13'(block_length);
                beat <= '0;
                beat_zero <= 1'b1;
                beat_last <= beats == 3'd1;
              end else if (issue_fields) begin
                beat <= beat + 1'b1;
                beat_zero <= 1'b0;
                beat_last <= beat + 3'd2 == beats;
              end
            end
          end

        SINGLE:
          if (advance)
            state <= IDLE;

        END_VOID:
          if (advance)
            state <= END_EVENT;

        END_EVENT:
          if (advance) begin
            ordinal <= '0;
            forwarded_sent <= '0;
            data_sent <= 1'b0;
            keep_copy <= 1'b0;
            void_sent <= 1'b0;
            aborted <= 1'b0;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clock) begin
    if (return_valid[DESCRIPTOR_READ_LATENCY-1] && return_pair[DESCRIPTOR_READ_LATENCY-1] < 3'd6) begin
      field_word[{return_pair[DESCRIPTOR_READ_LATENCY-1], 1'b0}] <= extractor_read_data[31:0];
      field_word[{return_pair[DESCRIPTOR_READ_LATENCY-1], 1'b1}] <= extractor_read_data[63:32];
      field_end[{return_pair[DESCRIPTOR_READ_LATENCY-1], 1'b0}] <= 12'(extractor_read_data[12:2])
                                                                    + 12'(extractor_read_data[15:13]) + 12'd1;
      field_end[{return_pair[DESCRIPTOR_READ_LATENCY-1], 1'b1}] <= 12'(extractor_read_data[44:34])
                                                                    + 12'(extractor_read_data[47:45]) + 12'd1;
    end
    return_pair[0] <= load_pair;
    for (int i = 1; i < DESCRIPTOR_READ_LATENCY; i++)
      return_pair[i] <= return_pair[i-1];
  end

  // BUFFER READ
  logic         b_valid;
  logic         b_last;
  logic [127:0] b_header;
  logic [63:0]  b_control;
  logic [1:0]   b_field_valid;
  logic [7:0]   b_field_index;
  logic [63:0]  b_field_spec;
  logic [1:0]   b_field_absent;
  logic [2:0]   b_offset [2];
  logic [2:0]   b_width [2];

  logic         c_valid;
  logic         c_last;
  logic [127:0] c_header;
  logic [63:0]  c_control;
  logic [1:0]   c_field_valid;
  logic [7:0]   c_field_index;
  logic [63:0]  c_field_spec;
  logic [1:0]   c_field_absent;
  logic [2:0]   c_offset [2];
  logic [2:0]   c_width [2];

  assign window_word[0] = a_address[0][12:3];
  assign window_word[1] = a_address[1][12:3];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      out_valid <= c_valid;
    end

  always_ff @(posedge clock)
    if (advance) begin
      b_last <= a_last;
      b_header <= a_header;
      b_control <= a_control;
      b_field_valid <= a_field_valid;
      b_field_index <= a_field_index;
      b_field_spec <= a_field_spec;
      b_field_absent <= a_field_absent;
      c_last <= b_last;
      c_header <= b_header;
      c_control <= b_control;
      c_field_valid <= b_field_valid;
      c_field_index <= b_field_index;
      c_field_spec <= b_field_spec;
      c_field_absent <= b_field_absent;
      for (int j = 0; j < 2; j++) begin
        b_offset[j] <= a_address[j][2:0];
        b_width[j] <= a_width[j];
        c_offset[j] <= b_offset[j];
        c_width[j] <= b_width[j];
      end
    end

  // BYTE ROTATORS
  always_ff @(posedge clock)
    if (advance) begin
      out_last <= c_last;
      out_header <= c_header;
      out_control <= c_control;
      out_field_valid <= c_field_valid;
      out_field_index <= c_field_index;
      out_field_spec <= c_field_spec;
      out_field_absent <= c_field_absent;
      for (int j = 0; j < 2; j++) begin
        logic [63:0] bytes;
        bytes = 64'(window[j] >> {c_offset[j], 3'b000});
        for (int i = 0; i < 8; i++)
          if (3'(i) > c_width[j] || !c_field_valid[j] || c_field_absent[j])
            bytes[8*i +: 8] = 8'd0;
        out_field_raw[64*j +: 64] <= bytes;
      end
    end

  // COUNTERS
  logic accepted;
  assign accepted = out_valid && out_ready && out_last;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      count_data_event <= 1'b0;
      count_control_event <= 1'b0;
      count_void <= 1'b0;
      count_message_error <= 1'b0;
    end else begin
      count_data_event <= accepted && out_header[7:0] == EVENT_DATA;
      count_control_event <= accepted && out_header[7:0] != EVENT_DATA;
      count_void <= accepted && out_header[7:0] == EVENT_VOID;
      count_message_error <= accepted && out_header[7:0] == EVENT_MESSAGE_ERROR;
    end

  assign idle = state == IDLE && !queue_valid && !queue_pop && !loading && !i_valid && !a_valid && !b_valid && !c_valid
                && !out_valid;

endmodule
