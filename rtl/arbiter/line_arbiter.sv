// A/B line arbiter of one channel: two rings merged into one gap-free packet stream.
module line_arbiter
  import arbiter_pkg::*;
#(
  parameter int          OUTPUT_DEPTH    = 4,
  parameter logic [23:0] DEFAULT_TIMEOUT = 24'd8625   // 115 us at 75 MHz
) (
  input  logic        core_clock,
  input  logic        core_reset,

  input  logic [1:0]  feed_valid,
  output logic [1:0]  feed_ready,
  input  logic [35:0] feed_word_a,
  input  logic [35:0] feed_word_b,
  input  logic [1:0]  line_up,
  input  logic [1:0]  line_stopped,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_beat,

  input  logic        control_clock,
  input  logic        control_reset,
  input  logic        config_reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data
);

  typedef enum logic [1:0] {
    CENTRAL_IDLE,
    CENTRAL_STREAM,
    CENTRAL_REPLACE
  } central_t;

  localparam int COUNTERS = 11;   // event bits in register order from offset 0x10

  // CONFIGURATION
  logic        config_enable;
  logic [23:0] config_timeout;
  logic        config_loaded;
  logic        enable;
  central_t    state;

  assign enable = config_loaded && config_enable;

  // LINES
  logic [1:0]          up;
  logic [1:0]          stopped;
  logic [1:0][35:0]    feed_word;
  logic [1:0][31:0]    head_sequence;
  logic [1:0][63:0]    head_time;
  logic [1:0][15:0]    head_length;
  logic [1:0]          class_valid;
  packet_class_t [1:0] head_class;
  logic [1:0][15:0]    head_distance;
  logic [1:0]          verdict_known;
  logic [1:0]          verdict_good;
  logic [1:0]          busy;
  logic [1:0]          ring_full;
  logic [1:0]          owned;
  logic [1:0]          pop;
  logic [1:0]          stream_begin;
  logic [1:0]          stream_issue;
  logic [1:0]          stream_available;
  logic [1:0]          stream_at_end;
  logic [1:0][66:0]    stream_word;
  logic [1:0]          count_duplicate;
  logic [1:0]          count_stale;
  logic [1:0]          count_short;

  logic        synced;
  logic [31:0] expected;
  logic [63:0] last_time;
  logic        times_change;

  // The rings follow the configuration a cycle late. The central logic
  // already stops with the enable, so the lag changes no beat.
  logic hold;
  logic flush;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      up      <= 2'b11;
      stopped <= '0;
      hold    <= 1'b1;
      flush   <= 1'b0;
    end else begin
      up      <= line_up;
      stopped <= line_stopped;
      hold    <= !config_loaded;
      flush   <= config_loaded && !config_enable;
    end

  // A ternary in the port list would stop Icarus resolving the genvar in the ports after it.
  assign feed_word = {feed_word_b, feed_word_a};

  for (genvar l = 0; l < 2; l++) begin : line
    arbiter_line ring (
      .clock            (core_clock),
      .reset            (core_reset),
      .hold             (hold),
      .flush            (flush),
      .line_up          (up[l]),
      .feed_valid       (feed_valid[l]),
      .feed_ready       (feed_ready[l]),
      .feed_word        (feed_word[l]),
      .synced,
      .expected,
      .last_time,
      .times_change,
      .head_sequence    (head_sequence[l]),
      .head_time        (head_time[l]),
      .head_length      (head_length[l]),
      .class_valid      (class_valid[l]),
      .head_class       (head_class[l]),
      .head_distance    (head_distance[l]),
      .verdict_known    (verdict_known[l]),
      .verdict_good     (verdict_good[l]),
      .busy             (busy[l]),
      .ring_full        (ring_full[l]),
      .owned            (owned[l]),
      .pop              (pop[l]),
      .stream_begin     (stream_begin[l]),
      .stream_issue     (stream_issue[l]),
      .stream_available (stream_available[l]),
      .stream_at_end    (stream_at_end[l]),
      .stream_word      (stream_word[l]),
      .count_duplicate  (count_duplicate[l]),
      .count_stale      (count_stale[l]),
      .count_short      (count_short[l])
    );
  end

  // LINE STATUS
  logic [1:0] failed;
  logic [1:0] line_expected;
  logic [1:0] line_blocked;
  logic [1:0] line_silent;
  logic [1:0] line_absent;
  logic [1:0] line_ahead;
  logic [1:0] quiet;
  logic [1:0] silent_wait;        // line silent while the arbiter waited, a cycle late
  logic       waiting;
  logic       resolvable;

  always_comb
    for (int l = 0; l < 2; l++) begin
      failed[l]        = verdict_known[l] && !verdict_good[l];
      line_expected[l] = class_valid[l] && !failed[l] && synced && head_class[l] == CLASS_EXPECTED;
      line_ahead[l]    = class_valid[l] && !failed[l] && head_class[l] == CLASS_AHEAD;
      line_blocked[l]  = line_ahead[l] ||
                         (class_valid[l] && !failed[l] && head_class[l] == CLASS_CANDIDATE);
      line_silent[l]   = !line_expected[l] && !line_blocked[l] && !busy[l] && up[l];
      line_absent[l]   = !line_expected[l] && !line_blocked[l] && !busy[l] && !up[l];
    end

  // Only a copy with a good FCS proves how far its line has got.
  assign waiting    = state == CENTRAL_IDLE && line_expected == '0 && line_blocked != '0;
  assign resolvable = waiting &&
                      (line_blocked[0] && verdict_known[0] && verdict_good[0] ||
                       line_absent[0] || line_silent[0] && (quiet[0] && silent_wait[0] || |ring_full)) &&
                      (line_blocked[1] && verdict_known[1] && verdict_good[1] ||
                       line_absent[1] || line_silent[1] && (quiet[1] && silent_wait[1] || |ring_full));

  // GAP TIMERS
  // The timer follows the silence a cycle late and its expiry is a cycle
  // later again. The expiry counts only together with the silence of the
  // last two cycles, so a flag that is still set after a break never counts.
  logic [1:0][23:0] silence;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      silent_wait <= '0;
      silence     <= '0;
      quiet       <= '0;
    end else
      for (int l = 0; l < 2; l++) begin
        silent_wait[l] <= waiting && line_silent[l];
        if (!silent_wait[l]) begin
          silence[l] <= '0;
          quiet[l]   <= 1'b0;
        end else begin
          if (!quiet[l])
            silence[l] <= silence[l] + 1'b1;
          quiet[l] <= silence[l] >= config_timeout;
        end
      end

  // PICK FOR A GAP OR A RESTART
  // Numbers ahead of the expected one go first. Among restart candidates the
  // older sending time wins, because two sessions' numbers do not compare.
  // The comparisons are registered, and they are current whenever both class
  // registers are valid, because a head change clears its class for a cycle.
  logic [1:0]  class_ahead;
  logic [1:0]  class_blocked;
  logic [1:0]  eligible;
  logic        pick;
  logic        pick_ahead;
  logic        second_smaller;
  logic        second_earlier;
  logic        same_time;

  assign pick_ahead = |class_ahead;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      second_smaller <= 1'b0;
      second_earlier <= 1'b0;
      same_time      <= 1'b0;
    end else begin
      second_smaller <= $signed(head_sequence[1] - head_sequence[0]) < 0;
      second_earlier <= head_time[1] < head_time[0];
      same_time      <= head_time[1] == head_time[0];
    end

  // A failed head is never blocked, so the pick can leave the verdict out of
  // its path. It only counts when every waiting head is good.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      class_ahead[l]   = class_valid[l] && head_class[l] == CLASS_AHEAD;
      class_blocked[l] = class_ahead[l] || (class_valid[l] && head_class[l] == CLASS_CANDIDATE);
      eligible[l]      = class_blocked[l] && (class_ahead[l] == pick_ahead);
    end
    if (eligible == 2'b11)
      pick = pick_ahead ? second_smaller : second_earlier || (same_time && second_smaller);
    else
      pick = eligible[1];
  end

  // OUTPUT BUFFER
  localparam int OUTPUT_LOG2 = $clog2(OUTPUT_DEPTH);

  logic [71:0]            output_memory [OUTPUT_DEPTH];
  logic [OUTPUT_LOG2-1:0] output_write_index;
  logic [OUTPUT_LOG2-1:0] output_read_index;
  logic [OUTPUT_LOG2:0]   output_count;
  logic                   push;
  logic [71:0]            push_beat;
  logic [1:0]             read_stage;     // ring read, then flop copy
  logic [OUTPUT_LOG2:0]   space;

  assign out_valid = output_count != '0;
  assign out_beat  = output_memory[output_read_index];

  // Space ignores this cycle's output, and each read in flight keeps its
  // place. It is computed a cycle ahead from the next counts, which keeps the
  // arithmetic off the decisions that use it.
  logic                   stream_read;
  logic [1:0]             read_stage_next;
  logic [OUTPUT_LOG2:0]   output_count_next;

  assign stream_read       = stream_issue != '0;
  assign read_stage_next   = {read_stage[0], stream_read};
  assign output_count_next = output_count + (OUTPUT_LOG2+1)'(push) -
                             (OUTPUT_LOG2+1)'(out_valid && out_ready);

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      space <= (OUTPUT_LOG2+1)'(OUTPUT_DEPTH);
    else
      space <= (OUTPUT_LOG2+1)'(OUTPUT_DEPTH) - output_count_next -
               (OUTPUT_LOG2+1)'(read_stage_next[0]) - (OUTPUT_LOG2+1)'(read_stage_next[1]);

  always_ff @(posedge core_clock)
    if (push)
      output_memory[output_write_index] <= push_beat;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      output_write_index <= '0;
      output_read_index  <= '0;
      output_count       <= '0;
    end else begin
      output_write_index <= output_write_index + OUTPUT_LOG2'(push);
      output_read_index  <= output_read_index + OUTPUT_LOG2'(out_valid && out_ready);
      output_count       <= output_count_next;
    end

  // LINE EVENTS
  logic [1:0] up_last;
  logic [1:0] down_pending;
  logic [1:0] down_stopped;       // reason of the pending line-down event
  logic [1:0] reported_up;
  logic [1:0] event_due;
  logic       event_line;
  logic       event_down;

  always_comb begin
    for (int l = 0; l < 2; l++)
      event_due[l] = down_pending[l] || (!reported_up[l] && up[l]);
    event_line = !event_due[0];
    event_down = down_pending[event_line];
  end

  // CENTRAL
  // Each control beat takes two cycles. The first decides from the line
  // states and registers the action, and the second pushes the beat and
  // updates the state. This keeps the wide beat multiplexer and the register
  // enables off the decision logic. The action is held one-hot, so the
  // second cycle decodes nothing.
  typedef enum int {
    ACTION_EVENT,
    ACTION_START,
    ACTION_GAP,
    ACTION_RESET,
    ACTION_END_GOOD,
    ACTION_END_REPLACE,
    ACTION_END_NONE,
    ACTION_REPLACE_START,
    ACTIONS
  } action_t;

  logic        owner;
  logic        other;
  logic        start;
  logic        start_line;
  logic        issue;
  logic        finish;
  logic        after_reset;
  logic [31:0] missing_pending;
  logic [COUNTERS-1:0] count_event;
  logic        full_last;
  logic [2:0][1:0] pair_input;
  logic [2:0][1:0] pair_pending;
  logic [2:0][1:0] pair_total;
  logic [2:0]      pair_event;

  logic [ACTIONS-1:0] action;
  logic               action_line;
  logic [ACTIONS-1:0] pending;             // action decided in the previous cycle
  logic               pending_line;        // line of a start or an event, pick of a gap or reset
  logic               pending_down;
  logic               pending_stopped;
  logic               pending_one_line;
  logic               pending_end;

  assign other       = !owner;
  assign start       = |line_expected;
  assign start_line  = !line_expected[0];
  assign pending_end = pending[ACTION_END_GOOD] || pending[ACTION_END_REPLACE] || pending[ACTION_END_NONE];
  assign issue       = state == CENTRAL_STREAM && !failed[owner] && stream_available[owner] &&
                       space >= (OUTPUT_LOG2+1)'(1);
  assign finish     = state == CENTRAL_STREAM && verdict_known[owner] && read_stage == '0 &&
                      (!verdict_good[owner] || stream_at_end[owner]);

  // A line is owned from the cycle after the decision to start it, and the
  // kept copy from the cycle after the decision to replace.
  always_comb begin
    owned        = '0;
    owned[owner] = state != CENTRAL_IDLE;
    if (pending[ACTION_START])
      owned[pending_line] = 1'b1;
    if (pending[ACTION_END_REPLACE])
      owned[other] = 1'b1;
  end

  // DECISION
  // A replacement starts on the line that is already the owner.
  always_comb begin
    action      = '0;
    action_line = owner;
    if (enable && pending == '0 && space != '0)
      case (state)
        CENTRAL_IDLE:
          if (event_due != '0) begin
            action[ACTION_EVENT] = 1'b1;
            action_line          = event_line;
          end else if (start) begin
            action[ACTION_START] = 1'b1;
            action_line          = start_line;
          end else if (resolvable) begin
            action[ACTION_GAP]   = pick_ahead;
            action[ACTION_RESET] = !pick_ahead;
            action_line          = pick;
          end
        CENTRAL_STREAM:
          if (finish) begin
            action[ACTION_END_GOOD]    = verdict_good[owner];
            action[ACTION_END_REPLACE] = !verdict_good[owner] && line_expected[other];
            action[ACTION_END_NONE]    = !verdict_good[owner] && !line_expected[other];
          end
        CENTRAL_REPLACE:
          action[ACTION_REPLACE_START] = 1'b1;
        default: ;
      endcase
  end

  // ACTION
  // The configuration loads in any idle cycle, so the enable can fall at the
  // edge that registers a start. That start is dropped without a beat, because
  // the rings are emptied in the next cycle and its packet could not follow.
  logic start_dropped;
  logic start_now;

  assign start_dropped = pending[ACTION_START] && !enable;
  assign start_now     = pending[ACTION_START] && enable || pending[ACTION_REPLACE_START];

  always_comb begin
    push_beat = '0;
    if (read_stage[1]) begin
      push_beat[71:69] = BEAT_DATA;
      push_beat[66:0]  = stream_word[owner];
    end
    if (pending[ACTION_EVENT]) begin
      push_beat[71:69] = pending_down ? BEAT_LINE_DOWN : BEAT_LINE_UP;
      push_beat[0]     = pending_line;
      push_beat[1]     = pending_down && pending_stopped;
    end
    if (start_now) begin
      push_beat[71:69] = BEAT_START;
      push_beat[31:0]  = head_sequence[pending_line];
      push_beat[47:32] = head_length[pending_line];
      push_beat[48]    = pending_line;
      push_beat[49]    = pending[ACTION_REPLACE_START];
      push_beat[50]    = pending[ACTION_START] && after_reset;
    end
    if (pending[ACTION_GAP]) begin
      push_beat[71:69] = BEAT_GAP;
      push_beat[31:0]  = expected;
      push_beat[63:32] = head_sequence[pending_line] - 1'b1;
    end
    if (pending[ACTION_RESET]) begin
      push_beat[71:69] = BEAT_RESET;
      push_beat[31:0]  = head_sequence[pending_line];
      push_beat[63:32] = synced ? expected : '0;
      push_beat[64]    = pending_one_line;
    end
    if (pending_end) begin
      push_beat[71:69] = BEAT_END;
      push_beat[0]     = pending[ACTION_END_GOOD];
      push_beat[1]     = pending[ACTION_END_REPLACE];
      push_beat[2]     = pending[ACTION_END_NONE];
    end
  end

  assign push         = read_stage[1] || pending != '0 && !start_dropped;
  assign pop          = {pending_end && owner, pending_end && !owner};
  assign stream_begin = {start_now && pending_line, start_now && !pending_line};
  assign stream_issue = {issue && owner, issue && !owner};
  assign times_change = pending[ACTION_GAP] || pending[ACTION_RESET] || pending[ACTION_END_GOOD];

  always_comb begin
    count_event     = '0;
    count_event[0]  = pending[ACTION_END_GOOD] && !owner;
    count_event[1]  = pending[ACTION_END_GOOD] && owner;
    count_event[2]  = pair_event[0];
    count_event[3]  = pair_event[1];
    count_event[4]  = pending[ACTION_GAP];
    count_event[5]  = missing_pending != '0;
    count_event[6]  = pending[ACTION_END_REPLACE];
    count_event[7]  = pending[ACTION_END_NONE];
    count_event[8]  = pending[ACTION_RESET];
    count_event[9]  = |ring_full && !full_last;
    count_event[10] = pair_event[2];
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      state            <= CENTRAL_IDLE;
      owner            <= 1'b0;
      read_stage       <= '0;
      synced           <= 1'b0;
      expected         <= '0;
      last_time        <= '0;
      after_reset      <= 1'b0;
      up_last          <= 2'b11;
      down_pending     <= '0;
      down_stopped     <= '0;
      reported_up      <= 2'b11;
      pending          <= '0;
      pending_line     <= 1'b0;
      pending_down     <= 1'b0;
      pending_stopped  <= 1'b0;
      pending_one_line <= 1'b0;
    end else begin
      read_stage       <= read_stage_next;
      up_last          <= up;
      pending          <= action;
      pending_line     <= action_line;
      pending_down     <= event_down;
      pending_stopped  <= down_stopped[event_line];
      pending_one_line <= eligible != 2'b11;

      // The monitor raises its stopped flag a cycle before it lowers line_up,
      // so the flag is already registered when the fall is seen.
      for (int l = 0; l < 2; l++)
        if (up_last[l] && !up[l]) begin
          down_pending[l] <= 1'b1;
          down_stopped[l] <= stopped[l];
        end

      if (pending[ACTION_EVENT]) begin
        if (pending_down) begin
          down_pending[pending_line] <= 1'b0;
          reported_up[pending_line]  <= 1'b0;
        end else
          reported_up[pending_line]  <= 1'b1;
      end

      if (!enable)
        state <= CENTRAL_IDLE;
      else begin
        if (pending[ACTION_START]) begin
          state <= CENTRAL_STREAM;
          owner <= pending_line;
        end
        if (pending[ACTION_END_GOOD] || pending[ACTION_END_NONE])
          state <= CENTRAL_IDLE;
        if (pending[ACTION_END_REPLACE]) begin
          state <= CENTRAL_REPLACE;
          owner <= other;
        end
        if (pending[ACTION_REPLACE_START])
          state <= CENTRAL_STREAM;
      end

      // The sequence state is cleared with the rings, a cycle after the
      // enable falls, which keeps the enable off its wide register enables.
      // No decision is made meanwhile.
      if (flush) begin
        synced      <= 1'b0;
        expected    <= '0;
        last_time   <= '0;
        after_reset <= 1'b0;
      end else begin
        if (pending[ACTION_START])
          after_reset <= 1'b0;
        if (pending[ACTION_GAP])
          expected <= head_sequence[pending_line];
        if (pending[ACTION_RESET]) begin
          expected    <= head_sequence[pending_line];
          synced      <= 1'b1;
          last_time   <= head_time[pending_line];
          after_reset <= 1'b1;
        end
        if (pending[ACTION_END_GOOD]) begin
          expected  <= expected + 1'b1;
          last_time <= head_time[owner];
        end
      end
    end

  // EVENTS OF BOTH LINES
  // Both lines can drop a packet in the same cycle, and a counter takes one
  // event per cycle, so the second one is counted in a later cycle.
  assign pair_input = {count_short, count_stale, count_duplicate};

  // The pair is added as {AND, XOR} because Icarus cannot select a bit after a variable index.
  always_comb
    for (int k = 0; k < 3; k++) begin
      pair_total[k] = pair_pending[k] + {&pair_input[k], ^pair_input[k]};
      pair_event[k] = pair_total[k] != '0;
    end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      pair_pending <= '0;
    else
      for (int k = 0; k < 3; k++)
        pair_pending[k] <= pair_total[k] - 2'(pair_event[k]);

  // MISSING PACKETS
  // A gap's size is held for a cycle and then added, and the count is passed
  // on one per cycle.
  logic [31:0] missing_add;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      missing_add     <= '0;
      missing_pending <= '0;
    end else begin
      missing_add     <= pending[ACTION_GAP] ? 32'(head_distance[pending_line]) : '0;
      missing_pending <= missing_pending - 32'(missing_pending != '0) + missing_add;
    end

  // RING FULL EVENTS
  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      full_last <= 1'b0;
    else
      full_last <= |ring_full;

  // REGISTERS
  // Counter pulses are registered once to keep the decisions off the tallies.
  logic [COUNTERS-1:0] count_pulse;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      count_pulse <= '0;
    else
      count_pulse <= count_event;

  arbiter_registers #(
    .COUNTERS        (COUNTERS),
    .DEFAULT_TIMEOUT (DEFAULT_TIMEOUT)
  ) registers (
    .core_clock,
    .core_reset,
    .core_idle      (state == CENTRAL_IDLE && pending == '0),
    .count_event    (count_pulse),
    .enable         (config_enable),
    .timeout        (config_timeout),
    .config_loaded,
    .control_clock,
    .control_reset,
    .config_reset,
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_ack,
    .reg_read_data
  );

endmodule
