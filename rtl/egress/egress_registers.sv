// Register slave of one egress link: training command, status, counters and the burst buffer high-water mark.
module egress_registers (
  input  logic        ctrl_clock,
  input  logic        ctrl_reset,
  input  logic        ctrl_config_reset,  // counters survive a ctrl reset

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  // Only bit 0 of the control register is defined, so the other write bits are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,          // with reg_ack, the write was refused
  output logic [31:0] reg_read_data,

  input  logic        core_clock,
  input  logic        core_reset,
  input  logic [11:0] high_water_words,
  input  logic [8:0]  high_water_events,
  output logic        high_water_clear,   // core domain pulse
  input  logic        overflow,           // core domain pulse

  input  logic        link_clock,
  input  logic        link_reset,
  input  logic        event_sent,         // link domain pulse
  input  logic        training_started,   // link domain pulse
  input  logic        training,           // link domain level
  output logic        train_request       // link domain pulse
);

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] EVENTS_SENT = 16'h0008;
  localparam logic [15:0] HIGH_WATER = 16'h000C;
  localparam logic [15:0] OVERFLOW_ATTEMPTS = 16'h0010;
  localparam logic [15:0] TRAININGS = 16'h0014;

  localparam int SNAPSHOT_TIMEOUT = 128;  // control cycles, inside the bus master's 256

  // COUNTERS
  logic [31:0] events_sent_count;
  logic [31:0] overflow_count;
  logic [31:0] training_count;

  count_crossing events_counter (
    .source_clock  (link_clock),
    .source_reset  (link_reset),
    .increment     (event_sent),
    .control_clock (ctrl_clock),
    .control_reset (ctrl_config_reset),
    .count         (events_sent_count)
  );

  count_crossing overflow_counter (
    .source_clock  (core_clock),
    .source_reset  (core_reset),
    .increment     (overflow),
    .control_clock (ctrl_clock),
    .control_reset (ctrl_config_reset),
    .count         (overflow_count)
  );

  count_crossing training_counter (
    .source_clock  (link_clock),
    .source_reset  (link_reset),
    .increment     (training_started),
    .control_clock (ctrl_clock),
    .control_reset (ctrl_config_reset),
    .count         (training_count)
  );

  // STATUS
  logic link_running;
  logic training_seen;

  sync_bit link_state_sync (
    .clock    (ctrl_clock),
    .data_in  (!link_reset),
    .data_out (link_running)
  );

  sync_bit training_sync (
    .clock    (ctrl_clock),
    .data_in  (training),
    .data_out (training_seen)
  );

  // TRAINING COMMAND
  // The pulse starts known, because the toggle behind it is never reset and would keep an unknown.
  logic train_pulse;

  initial train_pulse = 1'b0;

  pulse_crossing train_crossing (
    .source_clock      (ctrl_clock),
    .source_reset      (ctrl_reset),
    .pulse_in          (train_pulse),
    .destination_clock (link_clock),
    .destination_reset (link_reset),
    .pulse_out         (train_request)
  );

  // HIGH-WATER SNAPSHOT
  // Four-phase handshake: the control side raises snapshot_request (with
  // snapshot_clear set a cycle earlier), the core copies the mark, clears it
  // if asked, and raises snapshot_done. The done flag travels back together
  // with the snapshot in one config_crossing value, so the control side never
  // sees done without the snapshot that it belongs to.
  logic        snapshot_request;
  logic        snapshot_clear;
  logic        request_seen;
  logic        clear_seen;
  logic        request_taken;
  logic        snapshot_done;
  logic [20:0] snapshot;
  logic        done_seen;
  logic [20:0] snapshot_seen;

  sync_bit request_sync (
    .clock    (core_clock),
    .data_in  (snapshot_request),
    .data_out (request_seen)
  );

  sync_bit clear_sync (
    .clock    (core_clock),
    .data_in  (snapshot_clear),
    .data_out (clear_seen)
  );

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      request_taken <= 1'b0;
      snapshot_done <= 1'b0;
      snapshot <= '0;
      high_water_clear <= 1'b0;
    end else begin
      high_water_clear <= 1'b0;
      if (request_seen && !request_taken) begin
        snapshot <= {high_water_words, high_water_events};
        high_water_clear <= clear_seen;
        request_taken <= 1'b1;
      end else if (request_taken && request_seen) begin
        snapshot_done <= 1'b1;
      end else if (!request_seen) begin
        request_taken <= 1'b0;
        snapshot_done <= 1'b0;
      end
    end

  // The core domain is the writing side of this crossing and the control
  // domain the reader, which may take a copy in any cycle.
  config_crossing #(
    .WIDTH (22)
  ) snapshot_crossing (
    .control_clock (core_clock),
    .control_reset (core_reset),
    .control_value ({snapshot_done, snapshot}),
    .reader_clock  (ctrl_clock),
    .reader_reset  (ctrl_reset),
    .reader_idle   (1'b1),
    .reader_value  ({done_seen, snapshot_seen}),
    /* verilator lint_off PINCONNECTEMPTY */
    .reader_valid  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // BUS SLAVE
  typedef enum logic [2:0] {WAITING, ANSWER, ASK_CORE, HOLD_CORE, RELEASE_CORE} step_t;

  step_t       step;
  logic        pending_write;
  logic [15:0] pending_address;
  logic [7:0]  wait_cycles;
  logic        access_pending;
  logic        train_refused;

  always_ff @(posedge ctrl_clock or posedge ctrl_reset)
    if (ctrl_reset) begin
      step <= WAITING;
      access_pending <= 1'b0;
      pending_write <= 1'b0;
      pending_address <= '0;
      wait_cycles <= '0;
      snapshot_request <= 1'b0;
      snapshot_clear <= 1'b0;
      train_pulse <= 1'b0;
      train_refused <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      train_pulse <= 1'b0;

      // A request is held until the slave is free, because a release of the
      // snapshot handshake can still be running when the next access starts.
      if (reg_request) begin
        access_pending <= 1'b1;
        pending_write <= reg_write;
        pending_address <= reg_address;
        train_refused <= 1'b0;
        // A training command is refused while the link domain is seen in reset, because the pulse
        // would be absorbed there. One that meets a later reset is covered by the reset's own training.
        if (reg_write && reg_address == CONTROL) begin
          train_pulse <= reg_write_data[0] && link_running;
          train_refused <= reg_write_data[0] && !link_running;
        end
      end

      case (step)
        WAITING:
          if (access_pending || reg_request) begin
            if ((reg_request ? reg_address : pending_address) == HIGH_WATER) begin
              step <= ASK_CORE;
              snapshot_clear <= reg_request ? reg_write : pending_write;
              wait_cycles <= '0;
            end else begin
              step <= ANSWER;
            end
          end

        ANSWER: begin
          reg_ack <= 1'b1;
          reg_error <= train_refused;
          access_pending <= 1'b0;
          step <= WAITING;
          reg_read_data <= '0;
          if (!pending_write)
            case (pending_address)
              STATUS: reg_read_data <= {30'd0, training_seen, link_running};
              EVENTS_SENT: reg_read_data <= events_sent_count;
              OVERFLOW_ATTEMPTS: reg_read_data <= overflow_count;
              TRAININGS: reg_read_data <= training_count;
              default: reg_read_data <= '0;
            endcase
        end

        // A done flag still set here is left from a handshake that a core reset or a stopped core
        // clock cut, so the request waits for it to clear. The wait counts toward the same time-out,
        // and an access that times out here is answered without a request, so nothing is released.
        ASK_CORE: begin
          wait_cycles <= wait_cycles + 8'd1;
          if (!done_seen) begin
            snapshot_request <= 1'b1;
            step <= HOLD_CORE;
          end else if (wait_cycles == 8'(SNAPSHOT_TIMEOUT - 1)) begin
            reg_ack <= 1'b1;
            reg_error <= pending_write;
            access_pending <= 1'b0;
            reg_read_data <= pending_write ? 32'd0 : 32'hFFFF_FFFF;
            snapshot_clear <= 1'b0;
            wait_cycles <= '0;
            step <= WAITING;
          end
        end

        HOLD_CORE: begin
          wait_cycles <= wait_cycles + 8'd1;
          if (done_seen || wait_cycles == 8'(SNAPSHOT_TIMEOUT - 1)) begin
            reg_ack <= 1'b1;
            reg_error <= pending_write && !done_seen;
            access_pending <= 1'b0;
            reg_read_data <= done_seen && !pending_write
                             ? {4'd0, snapshot_seen[20:9], 7'd0, snapshot_seen[8:0]}
                             : pending_write ? 32'd0 : 32'hFFFF_FFFF;
            snapshot_request <= 1'b0;
            wait_cycles <= '0;
            step <= RELEASE_CORE;
          end
        end

        default: begin
          wait_cycles <= wait_cycles + 8'd1;
          if (!done_seen || wait_cycles == 8'(SNAPSHOT_TIMEOUT - 1)) begin
            snapshot_clear <= 1'b0;
            step <= WAITING;
          end
        end
      endcase
    end

endmodule
