// Ring, packet queue and head of one line of the A/B arbiter.
module arbiter_line
  import arbiter_pkg::*;
#(
  parameter int MAX_PACKET_WORDS  = 1024,   // 8 KB, longer payloads are cut and fail
  parameter int FULL_MARGIN_WORDS = 192     // one 1,536-byte frame
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          hold,           // no word is taken
  input  logic          flush,          // every word is taken and discarded

  input  logic          line_up,
  input  logic          feed_valid,
  output logic          feed_ready,
  input  logic [35:0]   feed_word,

  input  logic          synced,
  input  logic [31:0]   expected,
  input  logic [63:0]   last_time,
  input  logic          times_change,

  output logic [31:0]   head_sequence,
  output logic [63:0]   head_time,
  output logic [15:0]   head_length,
  output logic          class_valid,
  output packet_class_t head_class,
  output logic [15:0]   head_distance,      // head number minus the expected one, valid when ahead
  output logic          verdict_known,
  output logic          verdict_good,
  output logic          busy,
  output logic          ring_full,

  input  logic          owned,
  input  logic          pop,
  input  logic          stream_begin,
  input  logic          stream_issue,
  output logic          stream_available,
  output logic          stream_at_end,
  output logic [66:0]   stream_word,        // two cycles after stream_issue

  output logic          count_duplicate,
  output logic          count_stale,
  output logic          count_short
);

  localparam int RING_WORDS  = 2 ** RING_LOG2;
  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;

  typedef logic [RING_LOG2-1:0]  ring_index_t;
  typedef logic [QUEUE_LOG2-1:0] queue_index_t;
  typedef logic [QUEUE_LOG2:0]   queue_count_t;

  typedef enum logic [2:0] {
    HEAD_EMPTY,
    HEAD_FETCH_FIRST,
    HEAD_FETCH_SECOND,
    HEAD_FETCH_THIRD,
    HEAD_LOADED
  } head_state_t;

  // STATE
  ring_index_t  write_pointer;
  ring_index_t  head_pointer;
  ring_index_t  head_following;       // head_pointer plus one
  ring_index_t  stream_pointer;
  ring_index_t  used;
  logic         in_packet;
  logic         seen_last;
  logic         oversize;
  logic         low_valid;
  logic [31:0]  low_half;
  logic [10:0]  open_words;
  logic [3:0]   open_bytes;           // saturates at 12, the packet header
  logic [15:0]  open_length;

  queue_index_t queue_write_index;
  queue_index_t queue_read_index;
  queue_count_t queue_count;
  queue_count_t queue_ready;
  logic [27:0]  entry;                // end, good, length of the oldest packet
  logic         entry_valid;

  head_state_t  head_state;
  logic         head_loaded;

  ring_index_t  entry_end;
  logic         entry_good;
  logic [15:0]  entry_length;

  assign entry_end    = entry[RING_LOG2-1:0];
  assign entry_good   = entry[11];
  assign entry_length = entry[27:12];

  assign used = write_pointer - head_pointer;

  // INPUT REGISTERS
  // The FIFO's word reaches the writer from flops and feed_ready is a flop,
  // so no path runs from the FIFO's block RAM through the writer and back.
  // The spare register catches the word that arrives while the first waits.
  logic        word_valid;
  logic [35:0] word;
  logic        spare_valid;
  logic [35:0] spare_word;
  logic        word_ready;
  logic        arrive;
  logic        advance;

  assign arrive  = feed_valid && feed_ready;
  assign advance = !word_valid || word_ready;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
      feed_ready  <= 1'b0;
    end else begin
      if (advance) begin
        word_valid  <= spare_valid || arrive;
        spare_valid <= 1'b0;
      end else if (arrive)
        spare_valid <= 1'b1;
      feed_ready <= advance || !(spare_valid || arrive);
    end

  always_ff @(posedge clock) begin
    if (advance)
      word <= spare_valid ? spare_word : feed_word;
    if (!spare_valid)
      spare_word <= feed_word;
  end

  // FEED WORDS
  feed_kind_t  kind;
  logic        take;
  logic        ring_room;
  logic        start_allowed;

  assign kind = feed_kind_t'(word[35:34]);

  always_comb begin
    if (hold)
      word_ready = 1'b0;
    else if (flush || !line_up)
      word_ready = 1'b1;
    else
      case (kind)
        WORD_START:           word_ready = start_allowed;
        WORD_DATA, WORD_LAST: word_ready = !in_packet || ring_room;
        default:              word_ready = 1'b1;
      endcase
  end

  assign take = word_valid && word_ready && line_up && !flush;

  // RING WRITE
  logic        write_enable;
  logic [66:0] write_data;
  logic        word_complete;
  logic [2:0]  last_bytes;

  assign word_complete = take && in_packet && !seen_last &&
                         ((kind == WORD_DATA && low_valid) || kind == WORD_LAST);
  assign write_enable  = word_complete && open_words != 11'(MAX_PACKET_WORDS);
  assign last_bytes    = low_valid ? 3'd4 + {1'b0, word[33:32]} : {1'b0, word[33:32]};

  always_comb begin
    write_data = '0;
    if (low_valid)
      write_data[63:0] = {word[31:0], low_half};
    else
      write_data[31:0] = word[31:0];
    write_data[66:64] = kind == WORD_LAST ? last_bytes : 3'd7;
  end

  // PACKET CLOSE
  // The verdict is a set of bits, and bit 0 alone marks a good frame.
  logic        verdict_good_word;
  logic        header_complete;
  logic        close;
  logic        close_good;
  logic [27:0] close_entry;

  always_comb begin
    close      = 1'b0;
    close_good = 1'b0;
    if (!flush && in_packet) begin
      if (!line_up)
        close = 1'b1;
      else if (take && kind == WORD_START)
        close = 1'b1;
      else if (take && kind == WORD_VERDICT) begin
        close      = 1'b1;
        close_good = verdict_good_word && seen_last && !oversize && header_complete;
      end
    end
  end

  assign verdict_good_word = word[3:0] == 4'b0001;
  assign header_complete   = open_bytes >= 4'd12;
  assign close_entry       = {open_length, close_good, ring_index_t'(write_pointer)};
  assign count_short = close && take && kind == WORD_VERDICT && verdict_good_word &&
                       !oversize && !header_complete;

  // WRITER
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      in_packet     <= 1'b0;
      seen_last     <= 1'b0;
      oversize      <= 1'b0;
      low_valid     <= 1'b0;
      low_half      <= '0;
      open_words    <= '0;
      open_bytes    <= '0;
      open_length   <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      in_packet     <= 1'b0;
      low_valid     <= 1'b0;
    end else begin
      if (close)
        in_packet <= 1'b0;

      if (take && kind == WORD_START) begin
        in_packet   <= 1'b1;
        seen_last   <= 1'b0;
        oversize    <= 1'b0;
        low_valid   <= 1'b0;
        open_words  <= '0;
        open_bytes  <= '0;
        open_length <= word[15:0];
      end

      if (take && in_packet && !seen_last && (kind == WORD_DATA || kind == WORD_LAST)) begin
        if (!header_complete)
          open_bytes <= open_bytes + (kind == WORD_LAST ? 4'(word[33:32]) + 4'd1 : 4'd4);
        if (kind == WORD_LAST) begin
          seen_last <= 1'b1;
          low_valid <= 1'b0;
        end else if (!low_valid) begin
          low_half  <= word[31:0];
          low_valid <= 1'b1;
        end else
          low_valid <= 1'b0;
      end

      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        open_words    <= open_words + 1'b1;
      end else if (word_complete)
        oversize <= 1'b1;
    end

  // RING MEMORY
  // The read address comes from registers alone. A line reads its head words
  // until the head is loaded, and from then on the stream pointer.
  ring_index_t read_address;

  always_comb
    case (head_state)
      HEAD_EMPTY:  read_address = head_pointer;
      HEAD_LOADED: read_address = stream_pointer;
      default:     read_address = head_following;
    endcase

  block_ram #(
    .WIDTH (67),
    .DEPTH (RING_WORDS)
  ) ring (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_clock    (clock),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .output_enable (1'b1),
    .output_reset  (1'b0),
    .read_data     (stream_word)
  );

  // PACKET QUEUE
  logic         queue_push;
  logic         queue_pop;
  logic         drop;

  assign queue_push = close;
  assign queue_pop  = pop || drop;

  block_ram #(
    .WIDTH (28),
    .DEPTH (QUEUE_DEPTH)
  ) queue (
    .write_clock   (clock),
    .write_enable  (queue_push),
    .write_address (queue_write_index),
    .write_data    (close_entry),
    .read_clock    (clock),
    .read_enable   (1'b1),
    .read_address  (queue_read_index),
    .output_enable (1'b1),
    .output_reset  (1'b0),
    .read_data     (entry)
  );

  // An entry is written at the edge after its push, its address is taken at
  // the next edge and the output register loads at the one after, so it is
  // trusted from the third cycle after its push. The read address is the
  // registered index, so after a pop the next entry is trusted from the
  // third cycle as well. No read that meets a write at one address is used.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      queue_ready       <= '0;
    end else if (flush) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      queue_ready       <= '0;
    end else begin
      queue_write_index <= queue_write_index + queue_index_t'(queue_push);
      queue_read_index  <= queue_read_index + queue_index_t'(queue_pop);
      queue_count       <= queue_count + queue_count_t'(queue_push) - queue_count_t'(queue_pop);
      queue_ready       <= queue_count - queue_count_t'(queue_pop);
    end

  logic popped;
  logic entry_valid_next;

  assign entry_valid_next = !flush && !queue_pop && !popped && queue_ready != '0;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      popped      <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      popped      <= queue_pop;
      entry_valid <= entry_valid_next;
    end

  assign verdict_known = entry_valid;
  assign verdict_good  = entry_good;

  // START WAIT
  // A start waits until the previous packet's entry can be read, so that a
  // stream bounded by the write pointer cannot run into the next packet, and
  // while the queue has no place for another entry. The flag is a cycle late,
  // so a push or a pop clears it for a cycle.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      start_allowed <= 1'b0;
    else
      start_allowed <= !queue_push && !queue_pop &&
                       queue_ready == queue_count && (queue_count == '0 || entry_valid) &&
                       queue_count < queue_count_t'(QUEUE_DEPTH - 1);

  // HEAD
  // Each head word leaves the ring's output register two cycles after its
  // address, so the sequence number arrives in the second fetch cycle and
  // the upper half of the sending time in the third.
  logic head_fetch;
  logic head_changes;

  assign head_fetch   = verdict_known ||
                        (queue_count == '0 && in_packet && open_words >= 11'd2);
  assign head_changes = queue_pop || head_state == HEAD_FETCH_THIRD;
  assign head_loaded  = head_state == HEAD_LOADED;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      head_state     <= HEAD_EMPTY;
      head_pointer   <= '0;
      head_following <= ring_index_t'(1);
      head_sequence  <= '0;
      head_time      <= '0;
      head_length    <= '0;
      stream_pointer <= '0;
    end else if (flush) begin
      head_state     <= HEAD_EMPTY;
      head_pointer   <= '0;
      head_following <= ring_index_t'(1);
    end else begin
      if (queue_pop) begin
        head_pointer   <= entry_end;
        head_following <= entry_end + 1'b1;
        head_state     <= HEAD_EMPTY;
      end else
        case (head_state)
          HEAD_EMPTY:
            if (head_fetch)
              head_state <= HEAD_FETCH_FIRST;
          HEAD_FETCH_FIRST:  head_state <= HEAD_FETCH_SECOND;
          HEAD_FETCH_SECOND: head_state <= HEAD_FETCH_THIRD;
          HEAD_FETCH_THIRD:  head_state <= HEAD_LOADED;
          default: ;
        endcase

      // The head registers load by state alone, which keeps the pop off
      // their enables. A load in the cycle of a pop is never used, because
      // the head is fetched again.
      if (head_state == HEAD_EMPTY && head_fetch)
        head_length <= verdict_known ? entry_length : open_length;
      if (head_state == HEAD_FETCH_SECOND) begin
        head_sequence   <= stream_word[31:0];
        head_time[31:0] <= stream_word[63:32];
      end
      if (head_state == HEAD_FETCH_THIRD)
        head_time[63:32] <= stream_word[31:0];

      if (stream_begin)
        stream_pointer <= head_pointer;
      else if (stream_issue)
        stream_pointer <= stream_pointer + 1'b1;
    end

  // STREAM BOUNDS
  // The stream pointer moves by one word a cycle at most, so its compares
  // are made a cycle ahead for each value it can take, and the move picks
  // one. A write in the last cycle always leaves a word to read, because the
  // write pointer only moves away from the stream. The packet's end is used
  // once the entry has been valid for two cycles in a row, which proves that
  // the compare was made against the same entry.
  ring_index_t stream_following;
  logic        moved_begin;
  logic        moved_issue;
  logic        wrote;
  logic        entry_settled;
  logic [2:0]  unread;             // stream, next and head pointer differ from the write pointer
  logic [2:0]  at_end;             // the same pointers equal the packet's end
  logic        words_left;
  logic        end_reached;

  assign stream_following = stream_pointer + 1'b1;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      moved_begin   <= 1'b0;
      moved_issue   <= 1'b0;
      wrote         <= 1'b0;
      entry_settled <= 1'b0;
      unread        <= '0;
      at_end        <= '0;
    end else begin
      moved_begin   <= stream_begin;
      moved_issue   <= stream_issue;
      wrote         <= write_enable;
      entry_settled <= entry_valid && entry_valid_next;
      unread        <= {head_pointer != write_pointer, stream_following != write_pointer,
                        stream_pointer != write_pointer};
      at_end        <= {head_pointer == entry_end, stream_following == entry_end,
                        stream_pointer == entry_end};
    end

  assign words_left  = wrote || (moved_begin ? unread[2] : moved_issue ? unread[1] : unread[0]);
  assign end_reached = moved_begin ? at_end[2] : moved_issue ? at_end[1] : at_end[0];

  assign stream_available = entry_settled ? !end_reached : words_left;
  assign stream_at_end    = entry_settled && end_reached;

  // CLASS REGISTER
  // The comparisons are registered a cycle before the class, so the class is
  // trusted only when nothing it was computed from changed at this edge or
  // at the one before.
  head_compare_t head_compare;
  logic          changed_last;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      head_compare  <= '0;
      head_distance <= '0;
      changed_last  <= 1'b1;
      class_valid   <= 1'b0;
      head_class    <= CLASS_DUPLICATE;
    end else begin
      head_compare  <= compare_head(head_sequence, head_time, expected, last_time);
      head_distance <= 16'(head_sequence - expected);
      changed_last  <= head_changes || times_change;
      class_valid   <= !flush && head_state == HEAD_LOADED && !head_changes && !times_change &&
                       !changed_last;
      head_class    <= classify(synced, head_compare);
    end

  // DROPS
  // A drop is decided from this cycle's head and carried out in the next,
  // which keeps the class and the ownership off the queue's pop. Meanwhile
  // the line is busy and neither expected nor waiting, and a line is owned
  // only after a decision on an expected head, so nothing acts on the head
  // in between.
  logic drop_due;

  assign drop_due = !owned && verdict_known && !drop &&
                    (!entry_good || (head_loaded && class_valid &&
                                     (head_class == CLASS_DUPLICATE || head_class == CLASS_STALE)));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      drop            <= 1'b0;
      count_duplicate <= 1'b0;
      count_stale     <= 1'b0;
    end else begin
      drop            <= !flush && drop_due;
      count_duplicate <= !flush && drop_due && entry_good && head_class == CLASS_DUPLICATE;
      count_stale     <= !flush && drop_due && entry_good && head_class == CLASS_STALE;
    end

  assign busy = queue_count != '0 || in_packet || head_state != HEAD_EMPTY;

  // ROOM
  // Both flags are a cycle late. One ring word is written per cycle at most,
  // so a margin of one more word keeps a free word at all times.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      ring_room <= 1'b1;
      ring_full <= 1'b0;
    end else begin
      ring_room <= used < ring_index_t'(RING_WORDS - 3);
      ring_full <= used >= ring_index_t'(RING_WORDS - FULL_MARGIN_WORDS) ||
                   queue_count >= queue_count_t'(QUEUE_DEPTH - 2);
    end

endmodule
