// Subscription filter of one packer: set search, pass or drop, ordinals, change handshake and registers.
module subscription_filter #(
  parameter int CAPACITY = 8
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        config_reset,     // core-side copy of the board reset and loss of lock

  // BEATS ENTERING THE ASSEMBLY
  input  logic        enter,
  input  logic        enter_first,
  input  logic        enter_data,
  input  logic [1:0]  enter_mark,       // valid field slots with the instrument mark
  input  logic        enter_key,        // slot 0 holds field 0
  input  logic        enter_null,
  input  logic [1:0]  enter_width,
  input  logic [31:0] enter_value,      // slot 0 as written into the event
  output logic        search_wait_next,

  // EVENTS LEAVING THE ASSEMBLY
  input  logic        leave,
  input  logic        leave_data,
  input  logic        leave_end,
  input  logic        leave_void,
  input  logic [11:0] void_ordinal,
  output logic        drop,
  output logic        filter_on,
  output logic [11:0] ordinal,
  output logic        first_owed,

  // CHANGES
  input  logic        swap_leave_next,  // the swap event leaves the assembly in the next cycle
  input  logic        inject,
  output logic        change_waiting,
  output logic [9:0]  change_word,      // word 4 of the swap event

  // REGISTERS
  input  logic        control_clock,
  input  logic        control_reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_refused,
  output logic [23:0] reg_value         // zero but in the cycle after a read of 0x020 to 0x02C
);

  localparam int SLOT_BITS  = $clog2(CAPACITY);
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);
  localparam int PROBES     = SLOT_BITS + 1;

  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [SLOT_BITS-1:0]  slot_t;

  // STORE
  logic        id_write;
  logic        count_write;
  logic        change_write;
  logic        wanted_enable;
  logic        wanted_bank;
  count_t      bank_count [2];
  logic        change_pending;
  logic        answer;
  logic        request_seen;
  logic        applied_bank;
  slot_t       slot;
  logic [31:0] entry;

  subscription_store #(
    .CAPACITY (CAPACITY)
  ) store (
    .control_clock,
    .control_reset,
    .id_write,
    .id_slot        (reg_address[SLOT_BITS+1:2]),
    .id_value       (reg_write_data),
    .count_write,
    .count_value    (COUNT_BITS'(reg_write_data[5:0])),
    .change_write,
    .change_enable  (reg_write_data[0]),
    .change_swap    (reg_write_data[1]),
    .wanted_enable,
    .wanted_bank,
    .bank_count,
    .change_pending,
    .clock,
    .answer,
    .request_seen,
    .read_bank      (applied_bank),
    .read_slot      (slot),
    .read_id        (entry)
  );

  // APPLIED STATE
  // Every applied value loads from the one strobe, which has no reset, so a
  // core reset asserted at the swap event's hand-over either loads them all or
  // none. The wanted values stay still while a change is pending.
  logic       apply;
  logic       applied_enable;
  logic [7:0] change_count;
  logic [7:0] count_after;
  logic       in_flight;
  logic       silent_next;

  // The strobe starts from zero at configuration, and so do the values it loads.
  initial begin
    apply          = 1'b0;
    applied_enable = 1'b0;
    applied_bank   = 1'b0;
    answer         = 1'b0;
    change_count   = '0;
  end

  assign silent_next = request_seen != answer && !in_flight && !wanted_enable && !applied_enable && !apply;
  assign count_after = change_count + 8'd1;

  always_ff @(posedge clock)
    apply <= swap_leave_next || silent_next;

  always_ff @(posedge clock or posedge config_reset)
    if (config_reset) begin
      applied_enable <= 1'b0;
      applied_bank   <= 1'b0;
      answer         <= 1'b0;
      change_count   <= '0;
    end else if (apply) begin
      applied_enable <= wanted_enable;
      applied_bank   <= wanted_bank;
      answer         <= request_seen;
      if (applied_enable || wanted_enable)
        change_count <= count_after;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      in_flight <= 1'b0;
    else if (inject)
      in_flight <= 1'b1;
    else if (apply)
      in_flight <= 1'b0;

  assign change_waiting = request_seen != answer && !in_flight && (wanted_enable || applied_enable);
  assign change_word    = {wanted_enable, wanted_bank, count_after};
  assign filter_on      = applied_enable;

  // EVENT CHECKS
  // The key is field 0 in slot 0 of the first beat. A mark anywhere else
  // drops the event.
  logic        keyed;
  logic        misplaced;
  logic        key_unusable;
  logic [31:0] key;

  always_ff @(posedge clock)
    if (enter) begin
      if (enter_first) begin
        keyed        <= enter_data && enter_key && enter_mark[0];
        misplaced    <= enter_data && (enter_mark[1] || enter_mark[0] && !enter_key);
        key_unusable <= enter_null || enter_width == 2'd3;
        key          <= {enter_width[1] ? enter_value[31:16] : 16'd0,
                         enter_width != 2'd0 ? enter_value[15:8] : 8'd0, enter_value[7:0]};
      end else
        misplaced <= misplaced || enter_data && |enter_mark;
    end

  // SEARCH
  // The search finds how many IDs lie below the key, one bit of that number
  // per probe from the top, and then compares the key with the ID there. Slot
  // position + stride - 1 is position | (stride - 1), so the probe slot needs
  // no adder, and both next slots are ready before the compare picks one.
  logic              search_enable;
  logic              start;
  logic [PROBES-1:0] phase;            // one-hot, the last bit is the equality probe
  slot_t             position;
  slot_t             stride;
  slot_t             mask_next;
  logic              in_range;
  logic [32:0]       difference;
  logic              below;            // the ID read is below the key
  logic              found;

  assign search_enable = apply ? wanted_enable : applied_enable;
  assign start         = enter && enter_first;
  assign in_range      = COUNT_BITS'(slot) < bank_count[applied_bank];
  assign difference    = {1'b0, entry} - {1'b0, key};
  assign below         = in_range && difference[32];
  assign stride        = phase[PROBES-1:1];

  // The next stride is half the current one, and its mask the bits below it.
  always_comb
    for (int k = 0; k < SLOT_BITS; k++) begin
      mask_next[k] = 1'b0;
      for (int j = k + 3; j < PROBES; j++)
        mask_next[k] |= phase[j];
    end

  assign search_wait_next = start ? enter_data && search_enable : |phase[PROBES-1:1];

  always_ff @(posedge clock or posedge reset)
    if (reset)
      phase <= '0;
    else if (start)
      phase <= enter_data && search_enable ? PROBES'(1) << (PROBES - 1) : '0;
    else
      phase <= phase >> 1;

  always_ff @(posedge clock)
    if (start) begin
      position <= '0;
      slot     <= slot_t'(CAPACITY / 2 - 1);
      found    <= 1'b0;
    end else if (phase[0])
      found <= in_range && difference[31:0] == 32'd0;
    else begin
      position <= below ? position | stride : position;
      slot     <= below ? position | stride | mask_next : position | mask_next;
    end

  assign drop = applied_enable && (misplaced || keyed && (key_unusable || !found));

  // ORDINAL AND FIRST EVENT
  logic [11:0] flagged;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      ordinal    <= '0;
      first_owed <= 1'b1;
      flagged    <= '0;
    end else if (leave) begin
      if (leave_end) begin
        ordinal    <= '0;
        first_owed <= 1'b1;
      end else if (leave_void) begin
        ordinal <= void_ordinal;
        if (void_ordinal <= flagged)
          first_owed <= 1'b1;
      end else if (leave_data) begin
        ordinal <= ordinal + 1'b1;
        if (first_owed && !drop) begin
          first_owed <= 1'b0;
          flagged    <= ordinal;
        end
      end
    end

  // REGISTERS
  logic       core_held;
  logic       closed;
  logic       filter_page;
  logic       id_access;
  logic [5:0] id_index;
  logic       settled_bank;
  logic [9:0] applied_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       applied_loaded;   // the copy reads zero until it is loaded
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync core_reset_seen (
    .clock     (control_clock),
    .reset_in  (reset),
    .reset_out (core_held)
  );

  // The applied values return for the status register only.
  config_crossing #(
    .WIDTH (10)
  ) applied_crossing (
    .control_clock (clock),
    .control_reset (reset),
    .control_value ({change_count, applied_enable, applied_bank}),
    .reader_clock  (control_clock),
    .reader_reset  (control_reset),
    .reader_idle   (1'b1),
    .reader_value  (applied_seen),
    .reader_valid  (applied_loaded)
  );

  assign closed      = change_pending || core_held;
  assign filter_page = reg_address[15:4] == 12'h002;
  assign id_access   = reg_address[15:8] == 8'h01;
  assign id_index    = reg_address[7:2];

  always_comb begin
    id_write     = 1'b0;
    count_write  = 1'b0;
    change_write = 1'b0;
    reg_refused  = 1'b0;
    if (reg_request && reg_write) begin
      if (id_access) begin
        reg_refused = closed || id_index >= 6'(CAPACITY);
        id_write    = !reg_refused;
      end else if (filter_page && reg_address[3:0] == 4'h8) begin
        reg_refused = closed || reg_write_data[5:0] > 6'(CAPACITY);
        count_write = !reg_refused;
      end else if (filter_page && reg_address[3:0] == 4'h0) begin
        reg_refused  = closed;
        change_write = !closed && (reg_write_data[1] || reg_write_data[0] != wanted_enable);
      end
    end
  end

  // The shadow bank reads as the one not active, also while a swap is pending.
  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset)
      settled_bank <= 1'b0;
    else if (!change_pending)
      settled_bank <= wanted_bank;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset)
      reg_value <= '0;
    else if (reg_request && !reg_write && filter_page)
      case (reg_address[3:2])
        2'd0:    reg_value <= {23'd0, wanted_enable};
        2'd1:    reg_value <= {8'(CAPACITY), applied_seen[9:2], 4'd0, core_held, applied_seen[1], change_pending,
                               applied_seen[0]};
        2'd2:    reg_value <= 24'(bank_count[!settled_bank]);
        default: reg_value <= '0;
      endcase
    else
      reg_value <= '0;

endmodule
