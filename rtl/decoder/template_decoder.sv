// Template lookup and double-buffered descriptor store of one channel.
module template_decoder #(
  parameter int DESCRIPTOR_READ_LATENCY = 2
) (
  input  logic        clock,
  // The counter bank uses the core reset as a synchronous hold on its tallies.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        control_clock,
  input  logic        control_reset,

  // DECODER REGISTERS
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  // Only bit 0 (swap) and bit 2 (clear) of a write are defined.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_read_data,

  // SHADOW BANK WINDOW
  input  logic        bank_reg_request,
  input  logic        bank_reg_write,
  // Offsets are word aligned.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] bank_reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bank_reg_write_data,
  output logic        bank_reg_ack,
  output logic        bank_reg_error,
  output logic [31:0] bank_reg_read_data,

  // LOOKUP
  input  logic        lookup_request,
  input  logic [15:0] lookup_template,
  input  logic [15:0] lookup_schema,
  output logic        lookup_done,
  output logic        lookup_known,
  output logic [10:0] lookup_address,
  output logic [3:0]  lookup_group_count,
  output logic [15:0] lookup_root_bound,
  output logic [10:0] lookup_root_field_address,
  output logic [3:0]  lookup_root_field_count,
  output logic        lookup_bank,

  // DESCRIPTOR READ PORTS
  input  logic        walker_read_enable,
  input  logic [9:0]  walker_read_pair,
  output logic [63:0] walker_read_data,
  input  logic        extractor_read_enable,
  input  logic [9:0]  extractor_read_pair,
  output logic [63:0] extractor_read_data,

  // SWAP
  output logic        swap_pending,
  input  logic        swap_grant,
  output logic        swap_done,
  output logic        swap_bank,
  output logic [31:0] swap_count,

  // FLATTENER COUNTS
  input  logic        count_message,
  input  logic        count_unknown_template,
  input  logic        count_message_error,
  input  logic        count_data_event,
  input  logic        count_control_event,
  input  logic        count_void,
  input  logic        count_replacement
);

  localparam int LATENCY = DESCRIPTOR_READ_LATENCY;

  if (LATENCY < 2) begin : latency_check
    $error("DESCRIPTOR_READ_LATENCY must be 2 or more");
  end

  // ACTIVE BANK AND SWAP
  // The active bank, the swap count and the requested bank have no reset,
  // because no domain reset may change the active bank or drop a pending swap.
  // They start from zero at configuration.
  logic        active_bank;
  logic [31:0] swap_total;
  logic        requested_bank;
  logic        requested_seen;
  logic        swap_now;

  initial begin
    active_bank    = 1'b0;
    swap_total     = '0;
    requested_bank = 1'b0;
  end

  sync_bit request_sync (
    .clock    (clock),
    .data_in  (requested_bank),
    .data_out (requested_seen)
  );

  assign swap_pending = requested_seen != active_bank;
  assign swap_now     = swap_grant && swap_pending;

  always_ff @(posedge clock)
    if (swap_now) begin
      active_bank <= !active_bank;
      swap_total  <= swap_total + 1'b1;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      swap_done <= 1'b0;
    else
      swap_done <= swap_now;

  assign swap_bank  = active_bank;
  assign swap_count = swap_total;

  // SHADOW COMMANDS
  // Shadow accesses reach the core through a FIFO, and every command is
  // answered through a second FIFO once the core has carried it out, so a
  // write is acknowledged only after it is in the bank.
  localparam int COMMAND_DEPTH_LOG2 = 4;

  typedef struct packed {
    logic        write;
    logic [10:0] word;
    logic [31:0] data;
  } command_t;

  command_t                    command_in;
  logic                        command_push;
  logic                        command_ready;
  logic [COMMAND_DEPTH_LOG2:0] command_level;
  command_t                    command;
  logic                        command_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COMMAND_DEPTH_LOG2:0] command_backlog;   // the core takes every command at once
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(
    .WIDTH      ($bits(command_t)),
    .DEPTH_LOG2 (COMMAND_DEPTH_LOG2)
  ) command_fifo (
    .write_clock (control_clock),
    .write_reset (control_reset),
    .write_valid (command_push),
    .write_ready (command_ready),
    .write_data  (command_in),
    .write_level (command_level),
    .read_clock  (clock),
    .read_reset  (reset),
    .read_valid  (command_valid),
    .read_ready  (1'b1),
    .read_data   (command),
    .read_level  (command_backlog)
  );

  // SHADOW ACCESS, CORE SIDE
  // Every command is carried out in the cycle it is taken, on the bank that
  // is the shadow in that cycle. The answer follows two cycles later, with
  // the word for a read.
  logic        shadow_taken;
  logic        shadow_bank;
  logic        shadow_upper;
  logic        response_valid;
  logic [31:0] response_word;
  // Only one access is outstanding, so the response FIFO always has room. An
  // answer offered while a reset holds it closed is dropped, which is wanted.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        response_ready;
  logic [4:0]  response_level;
  logic [4:0]  answer_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] port_a_data [2];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      shadow_taken   <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      shadow_taken   <= command_valid;
      response_valid <= shadow_taken;
    end

  always_ff @(posedge clock) begin
    if (command_valid) begin
      shadow_bank  <= !active_bank;
      shadow_upper <= command.word[0];
    end
    if (shadow_taken)
      response_word <= shadow_upper ? port_a_data[shadow_bank][63:32] : port_a_data[shadow_bank][31:0];
  end

  logic        answer_valid;
  logic        answer_ready;
  logic [31:0] answer_word;

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (4)
  ) response_fifo (
    .write_clock (clock),
    .write_reset (reset),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  (response_word),
    .write_level (response_level),
    .read_clock  (control_clock),
    .read_reset  (control_reset),
    .read_valid  (answer_valid),
    .read_ready  (answer_ready),
    .read_data   (answer_word),
    .read_level  (answer_level)
  );

  // BANK STORAGE
  // Each bank is an even-word and an odd-word RAM of 1024 x 32 bits, so a pair
  // is read in one access and a single word is written without byte enables.
  // Port A serves the walker and the lookup on the active bank and the control
  // accesses on the shadow bank. Port B serves the extractor.
  logic [9:0]  active_pair;
  logic        lookup_issue;
  logic [9:0]  lookup_pair;
  logic [63:0] port_b_data [2];

  assign active_pair = walker_read_enable ? walker_read_pair : lookup_pair;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic       is_active;
    logic       enable_a;
    logic [9:0] address_a;
    logic       write_even;
    logic       write_odd;

    assign is_active  = active_bank == 1'(bank);
    assign enable_a   = is_active ? walker_read_enable || lookup_issue : command_valid;
    assign address_a  = is_active ? active_pair : command.word[10:1];
    assign write_even = !is_active && command_valid && command.write && !command.word[0];
    assign write_odd  = !is_active && command_valid && command.write && command.word[0];

    descriptor_ram even_words (
      .clock             (clock),
      .port_a_enable     (enable_a),
      .port_a_write      (write_even),
      .port_a_address    (address_a),
      .port_a_write_data (command.data),
      .port_a_read_data  (port_a_data[bank][31:0]),
      .port_b_enable     (extractor_read_enable),
      .port_b_address    (extractor_read_pair),
      .port_b_read_data  (port_b_data[bank][31:0])
    );

    descriptor_ram odd_words (
      .clock             (clock),
      .port_a_enable     (enable_a),
      .port_a_write      (write_odd),
      .port_a_address    (address_a),
      .port_a_write_data (command.data),
      .port_a_read_data  (port_a_data[bank][63:32]),
      .port_b_enable     (extractor_read_enable),
      .port_b_address    (extractor_read_pair),
      .port_b_read_data  (port_b_data[bank][63:32])
    );
  end

  // READ PORTS
  // Reads are tagged with the bank that was active when they were issued, so
  // a read in flight across a swap still returns the bank it addressed.
  logic [LATENCY-2:0] walker_pending;
  logic [LATENCY-2:0] extractor_pending;
  logic               walker_bank;
  logic               extractor_bank;
  logic [63:0]        walker_stage    [LATENCY-1];
  logic [63:0]        extractor_stage [LATENCY-1];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      walker_pending    <= '0;
      extractor_pending <= '0;
    end else begin
      walker_pending    <= (LATENCY-1)'({walker_pending, walker_read_enable});
      extractor_pending <= (LATENCY-1)'({extractor_pending, extractor_read_enable});
    end

  always_ff @(posedge clock) begin
    if (walker_read_enable)
      walker_bank <= active_bank;
    if (extractor_read_enable)
      extractor_bank <= active_bank;

    if (walker_pending[0])
      walker_stage[0] <= port_a_data[walker_bank];
    if (extractor_pending[0])
      extractor_stage[0] <= port_b_data[extractor_bank];
    for (int i = 1; i < LATENCY - 1; i++) begin
      if (walker_pending[i])
        walker_stage[i] <= walker_stage[i-1];
      if (extractor_pending[i])
        extractor_stage[i] <= extractor_stage[i-1];
    end
  end

  assign walker_read_data    = walker_stage[LATENCY-2];
  assign extractor_read_data = extractor_stage[LATENCY-2];

  // LOOKUP
  // The lookup shares port A with the walker and only issues a read in a cycle
  // in which the walker does not read. A swap during a lookup restarts it on
  // the new active bank.
  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_DIRECTORY,
    LOOKUP_DIRECTORY_FETCH,
    LOOKUP_DIRECTORY_CHECK,
    LOOKUP_HEADER,
    LOOKUP_HEADER_FETCH,
    LOOKUP_HEADER_CHECK
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic [7:0]    template_id;
  logic [15:0]   schema_id;
  // The zero bits 31:20 of the template header are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   lookup_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          lookup_read_bank;
  logic          directory_valid;
  logic [10:0]   directory_address;
  logic [10:0]   descriptor_address;
  logic [10:0]   group_table_end;
  logic          header_sane;

  always_comb begin
    lookup_issue = 1'b0;
    lookup_pair  = 10'(template_id[7:1]);
    case (lookup_state)
      LOOKUP_IDLE: begin
        lookup_issue = lookup_request && lookup_template[15:8] == '0 && !walker_read_enable;
        lookup_pair  = 10'(lookup_template[7:1]);
      end
      LOOKUP_DIRECTORY:
        lookup_issue = !walker_read_enable;
      LOOKUP_DIRECTORY_CHECK: begin
        lookup_issue = directory_valid && !directory_address[0] && !walker_read_enable;
        lookup_pair  = directory_address[10:1];
      end
      LOOKUP_HEADER: begin
        lookup_issue = !walker_read_enable;
        lookup_pair  = descriptor_address[10:1];
      end
      default: ;
    endcase
  end

  assign directory_valid   = template_id[0] ? lookup_word[63] : lookup_word[31];
  assign directory_address = template_id[0] ? lookup_word[42:32] : lookup_word[10:0];

  // The group table must end inside the bank: address + 2 + 2 x groups <= 2048,
  // counted in pairs to stay within 11 bits.
  assign group_table_end = {1'b0, descriptor_address[10:1]} + 11'd1 + 11'(lookup_word[19:16]);
  assign header_sane     = group_table_end <= 11'd1024;

  always_ff @(posedge clock) begin
    if (lookup_issue)
      lookup_read_bank <= active_bank;
    if (lookup_state == LOOKUP_DIRECTORY_FETCH || lookup_state == LOOKUP_HEADER_FETCH)
      lookup_word <= port_a_data[lookup_read_bank];
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      lookup_state              <= LOOKUP_IDLE;
      template_id               <= '0;
      schema_id                 <= '0;
      descriptor_address        <= '0;
      lookup_done               <= 1'b0;
      lookup_known              <= 1'b0;
      lookup_address            <= '0;
      lookup_group_count        <= '0;
      lookup_root_bound         <= '0;
      lookup_root_field_address <= '0;
      lookup_root_field_count   <= '0;
      lookup_bank               <= 1'b0;
    end else begin
      lookup_done <= 1'b0;

      if (swap_now && lookup_state != LOOKUP_IDLE)
        lookup_state <= LOOKUP_DIRECTORY;
      else
      case (lookup_state)
        LOOKUP_IDLE:
          if (lookup_request) begin
            template_id <= lookup_template[7:0];
            schema_id   <= lookup_schema;
            if (lookup_template[15:8] != '0) begin
              lookup_done  <= 1'b1;
              lookup_known <= 1'b0;
            end else if (lookup_issue && !swap_now)
              lookup_state <= LOOKUP_DIRECTORY_FETCH;
            else
              lookup_state <= LOOKUP_DIRECTORY;
          end
        LOOKUP_DIRECTORY:
          if (lookup_issue)
            lookup_state <= LOOKUP_DIRECTORY_FETCH;
        LOOKUP_DIRECTORY_FETCH:
          lookup_state <= LOOKUP_DIRECTORY_CHECK;
        LOOKUP_DIRECTORY_CHECK: begin
          descriptor_address <= directory_address;
          if (!directory_valid || directory_address[0]) begin
            lookup_done  <= 1'b1;
            lookup_known <= 1'b0;
            lookup_state <= LOOKUP_IDLE;
          end else if (lookup_issue)
            lookup_state <= LOOKUP_HEADER_FETCH;
          else
            lookup_state <= LOOKUP_HEADER;
        end
        LOOKUP_HEADER:
          if (lookup_issue)
            lookup_state <= LOOKUP_HEADER_FETCH;
        LOOKUP_HEADER_FETCH:
          lookup_state <= LOOKUP_HEADER_CHECK;
        LOOKUP_HEADER_CHECK: begin
          lookup_done               <= 1'b1;
          lookup_known              <= lookup_word[15:0] == schema_id && header_sane;
          lookup_address            <= descriptor_address;
          lookup_group_count        <= lookup_word[19:16];
          lookup_root_bound         <= lookup_word[47:32];
          lookup_root_field_address <= lookup_word[58:48];
          lookup_root_field_count   <= lookup_word[62:59];
          lookup_bank               <= lookup_read_bank;
          lookup_state              <= LOOKUP_IDLE;
        end
        default:
          lookup_state <= LOOKUP_IDLE;
      endcase
    end

  // SHADOW ACCESS, CONTROL SIDE
  // An access is acknowledged when the core's answer comes back, 8 or 9
  // cycles after the request. A write that the channel's state does not
  // allow is refused at once with bank_reg_error. A request that finds the
  // command FIFO still closed after a reset is held until it opens.
  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_HOLD,
    BANK_WAIT
  } bank_state_t;

  bank_state_t bank_state;
  command_t    request_command;
  command_t    held_command;
  logic        in_window;
  logic        fresh_push;
  logic        active_seen;
  logic        pending_seen;
  logic        swap_write;
  logic        shadow_closed;
  logic        core_held;
  logic        refused_pulse;
  logic        dropped_pulse;
  logic        dropped_flag;
  logic        swap_waiting;

  sync_bit active_sync (
    .clock    (control_clock),
    .data_in  (active_bank),
    .data_out (active_seen)
  );

  reset_sync core_reset_seen (
    .clock     (control_clock),
    .reset_in  (reset),
    .reset_out (core_held)
  );

  // A swap request closes the shadow bank to writes in its own cycle, so a
  // write strobed beside it is refused too.
  assign swap_write      = reg_request && reg_write && reg_address == 16'h000 && reg_write_data[0];
  assign pending_seen    = requested_bank != active_seen || swap_waiting;
  assign shadow_closed   = pending_seen || swap_write;
  assign in_window       = bank_reg_address[15:13] == '0;
  assign request_command = {bank_reg_write, bank_reg_address[12:2], bank_reg_write_data};
  assign fresh_push      = bank_state == BANK_IDLE && bank_reg_request && in_window
                           && !(bank_reg_write && shadow_closed);
  assign command_push    = !core_held && command_ready && (fresh_push || bank_state == BANK_HOLD);
  assign command_in      = bank_state == BANK_IDLE ? request_command : held_command;
  assign answer_ready    = bank_state == BANK_WAIT;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      bank_state         <= BANK_IDLE;
      held_command       <= '0;
      bank_reg_ack       <= 1'b0;
      bank_reg_error     <= 1'b0;
      bank_reg_read_data <= '0;
      refused_pulse      <= 1'b0;
      dropped_pulse      <= 1'b0;
    end else begin
      bank_reg_ack   <= 1'b0;
      bank_reg_error <= 1'b0;
      refused_pulse  <= 1'b0;
      dropped_pulse  <= 1'b0;

      case (bank_state)
        BANK_IDLE:
          if (bank_reg_request) begin
            held_command       <= request_command;
            bank_reg_read_data <= '0;
            if (!in_window)
              bank_reg_ack <= 1'b1;
            else if (core_held) begin
              bank_reg_ack   <= 1'b1;
              bank_reg_error <= bank_reg_write;
              refused_pulse  <= bank_reg_write;
            end else if (bank_reg_write && shadow_closed) begin
              bank_reg_ack   <= 1'b1;
              bank_reg_error <= 1'b1;
              dropped_pulse  <= 1'b1;
            end else if (!command_ready)
              bank_state <= BANK_HOLD;
            else
              bank_state <= BANK_WAIT;
          end

        BANK_HOLD:
          if (core_held) begin
            bank_reg_ack   <= 1'b1;
            bank_reg_error <= held_command.write;
            refused_pulse  <= held_command.write;
            bank_state     <= BANK_IDLE;
          end else if (command_ready)
            bank_state <= BANK_WAIT;

        // A core reset that cuts a write may come after the word reached the
        // bank, so the write is refused although it may have landed.
        BANK_WAIT:
          if (core_held) begin
            bank_reg_ack   <= 1'b1;
            bank_reg_error <= held_command.write;
            refused_pulse  <= held_command.write;
            bank_state     <= BANK_IDLE;
          end else if (answer_valid) begin
            bank_reg_ack       <= 1'b1;
            bank_reg_read_data <= held_command.write ? '0 : answer_word;
            bank_state         <= BANK_IDLE;
          end

        default:
          bank_state <= BANK_IDLE;
      endcase
    end

  // SWAP REQUEST
  // The wanted bank changes only when every write accepted before the request
  // has left the command FIFO, and the core writes a command in the cycle it
  // takes it, so the bank is complete before swap_pending can rise. Writes
  // that arrive in the meantime are refused as pending.
  logic repeated_pulse;

  initial swap_waiting = 1'b0;

  assign repeated_pulse = swap_write && pending_seen;

  always_ff @(posedge control_clock)
    if (swap_write && !pending_seen)
      swap_waiting <= 1'b1;
    else if (swap_waiting && command_level == '0 && bank_state != BANK_HOLD) begin
      swap_waiting   <= 1'b0;
      requested_bank <= !requested_bank;
    end

  // CONTROL COUNTERS
  logic [31:0] dropped_writes;
  logic [31:0] refused_writes;
  logic [31:0] repeated_requests;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      dropped_writes    <= '0;
      refused_writes    <= '0;
      repeated_requests <= '0;
      dropped_flag      <= 1'b0;
    end else begin
      if (dropped_pulse)
        dropped_writes <= dropped_writes + 1'b1;
      if (refused_pulse)
        refused_writes <= refused_writes + 1'b1;
      if (repeated_pulse)
        repeated_requests <= repeated_requests + 1'b1;

      if (reg_request && reg_write && reg_address == 16'h004 && reg_write_data[2])
        dropped_flag <= 1'b0;
      if (dropped_pulse)
        dropped_flag <= 1'b1;
    end

  // SWAP COUNT CROSSING
  // The cell's control side is the writer, which is the core here. The count
  // only changes at a swap, so the copy is refreshed continually.
  logic [31:0] swap_count_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        swap_count_loaded;   // the copy reads zero until it is loaded
  /* verilator lint_on UNUSEDSIGNAL */

  config_crossing #(
    .WIDTH (32)
  ) swap_count_crossing (
    .control_clock (clock),
    .control_reset (reset),
    .control_value (swap_total),
    .reader_clock  (control_clock),
    .reader_reset  (control_reset),
    .reader_idle   (1'b1),
    .reader_value  (swap_count_seen),
    .reader_valid  (swap_count_loaded)
  );

  // FLATTENER COUNTERS
  // They sit at 0x020 to 0x038 of the window.
  localparam int FLATTENER_COUNTS = 7;

  logic [FLATTENER_COUNTS-1:0] flattener_increment;
  logic                        flattener_read;
  logic [31:0]                 flattener_count;

  assign flattener_increment = {count_replacement, count_void, count_control_event, count_data_event,
                                count_message_error, count_unknown_template, count_message};
  assign flattener_read      = reg_request && !reg_write && reg_address[15:5] == 11'd1
                               && reg_address[4:2] != 3'd7;

  counter_bank #(
    .COUNTERS (FLATTENER_COUNTS)
  ) flattener_counters (
    .source_clock  ({FLATTENER_COUNTS{clock}}),
    .source_reset  ({FLATTENER_COUNTS{reset}}),
    .increment     (flattener_increment),
    .control_clock,
    .control_reset,
    .read_enable   (flattener_read),
    .read_index    (reg_address[4:2]),
    .read_count    (flattener_count)
  );

  // DECODER REGISTERS
  logic [31:0] readable [16];

  always_comb begin
    for (int i = 0; i < 16; i++)
      readable[i] = '0;
    readable[1]  = {28'd0, core_held, dropped_flag, pending_seen, active_seen};
    readable[2]  = swap_count_seen;
    readable[3]  = dropped_writes;
    readable[4]  = refused_writes;
    readable[5]  = repeated_requests;
    for (int i = 0; i < FLATTENER_COUNTS; i++)
      readable[8+i] = flattener_count;
  end

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack       <= reg_request;
      reg_error     <= repeated_pulse;
      reg_read_data <= '0;
      if (reg_request && !reg_write && reg_address[15:6] == '0)
        reg_read_data <= readable[reg_address[5:2]];
    end

endmodule
