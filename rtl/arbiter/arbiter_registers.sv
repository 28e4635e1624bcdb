// Register slave of the line arbiter, with its counters and configuration crossing.
module arbiter_registers #(
  parameter int          COUNTERS        = 11,
  parameter logic [23:0] DEFAULT_TIMEOUT = 24'd8625
) (
  input  logic                core_clock,
  input  logic                core_reset,
  input  logic                core_idle,
  input  logic [COUNTERS-1:0] count_event,
  output logic                enable,
  output logic [23:0]         timeout,
  output logic                config_loaded,

  input  logic                control_clock,
  input  logic                control_reset,
  input  logic                config_reset,
  input  logic                reg_request,
  input  logic                reg_write,
  input  logic [15:0]         reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_write_data,   // bits 31:24 are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                reg_ack,
  output logic [31:0]         reg_read_data
);

  localparam logic [15:0] REG_CONTROL  = 16'h0000;
  localparam logic [15:0] REG_TIMEOUT  = 16'h0004;
  localparam logic [15:0] REG_COUNTERS = 16'h0010;

  // CONFIGURATION
  logic        control_enable;
  logic [23:0] control_timeout;
  logic        write_access;

  assign write_access = reg_request && reg_write;

  always_ff @(posedge control_clock or posedge config_reset)
    if (config_reset) begin
      control_enable  <= 1'b1;
      control_timeout <= DEFAULT_TIMEOUT;
    end else if (write_access) begin
      if (reg_address == REG_CONTROL)
        control_enable <= reg_write_data[0];
      if (reg_address == REG_TIMEOUT)
        control_timeout <= reg_write_data[23:0];
    end

  config_crossing #(
    .WIDTH         (25),
    .INITIAL_VALUE ({1'b1, DEFAULT_TIMEOUT})
  ) configuration (
    .control_clock,
    .control_reset,
    .control_value ({control_enable, control_timeout}),
    .reader_clock  (core_clock),
    .reader_reset  (core_reset),
    .reader_idle   (core_idle),
    .reader_value  ({enable, timeout}),
    .reader_valid  (config_loaded)
  );

  // COUNTERS
  logic [13:0] counter_index;
  logic        counter_read;
  logic [31:0] counter_value;

  assign counter_index = reg_address[15:2] - REG_COUNTERS[15:2];
  assign counter_read  = reg_request && !reg_write && reg_address >= REG_COUNTERS
                         && counter_index < 14'(COUNTERS);

  counter_bank #(
    .COUNTERS (COUNTERS)
  ) counters (
    .source_clock  ({COUNTERS{core_clock}}),
    .source_reset  ({COUNTERS{core_reset}}),
    .increment     (count_event),
    .control_clock,
    .control_reset (config_reset),
    .read_enable   (counter_read),
    .read_index    ($clog2(COUNTERS)'(counter_index)),
    .read_count    (counter_value)
  );

  // READS
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_address == REG_CONTROL)
      read_value = {31'd0, control_enable};
    else if (reg_address == REG_TIMEOUT)
      read_value = {8'd0, control_timeout};
    else if (reg_address >= REG_COUNTERS && counter_index < 14'(COUNTERS))
      read_value = counter_value;
  end

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      reg_ack       <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack       <= reg_request;
      reg_read_data <= reg_request && !reg_write ? read_value : '0;
    end

endmodule
