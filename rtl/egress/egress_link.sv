// One LVDS egress link: burst buffer, framer, serializers on eight pairs and a forwarded clock, and its registers.
module egress_link (
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [71:0] event_word,

  input  logic        link_clock,       // 120 MHz SCLK
  input  logic        link_edge_clock,  // 240 MHz ECLK
  input  logic        link_reset,
  input  logic        link_io_reset,    // ODDRX2F RST from the edge clock start-up
  output logic [7:0]  link_data,
  output logic        link_forwarded_clock,
  output logic        sending,          // link domain, for the status LED

  input  logic        ctrl_clock,
  input  logic        ctrl_reset,
  input  logic        ctrl_config_reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_read_data
);

  // LINK RESET COPY
  // The activity counter and the link side of the registers
  logic register_link_reset;

  reset_sync register_reset_copy (
    .clock     (link_clock),
    .reset_in  (link_reset),
    .reset_out (register_link_reset)
  );

  // DATAPATH
  logic [31:0] link_word;
  logic        event_sent;
  logic        training_started;
  logic        training;
  logic        train_request;
  logic        high_water_clear;
  logic [11:0] high_water_words;
  logic [8:0]  high_water_events;
  logic        overflow;

  egress_datapath datapath (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_word        (event_word),
    .link_clock        (link_clock),
    .link_reset        (link_reset),
    .train_request     (train_request),
    .link_word         (link_word),
    .event_sent        (event_sent),
    .training_started  (training_started),
    .training          (training),
    .high_water_clear  (high_water_clear),
    .high_water_words  (high_water_words),
    .high_water_events (high_water_events),
    .overflow          (overflow)
  );

  // SERIALIZERS
  // Pair k sends link word bits 4k to 4k+3, bit 4k first.
  for (genvar pair = 0; pair < 8; pair++) begin : data_pair
    ODDRX2F serializer (
      .SCLK (link_clock),
      .ECLK (link_edge_clock),
      .RST  (link_io_reset),
      .D0   (link_word[4*pair]),
      .D1   (link_word[4*pair + 1]),
      .D2   (link_word[4*pair + 2]),
      .D3   (link_word[4*pair + 3]),
      .Q    (link_data[pair])
    );
  end

  // 1010 per link cycle is a 240 MHz clock with its edges on the bit edges.
  ODDRX2F clock_serializer (
    .SCLK (link_clock),
    .ECLK (link_edge_clock),
    .RST  (link_io_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (link_forwarded_clock)
  );

  // ACTIVITY
  // The LED stays on for 2^23 link cycles (70 ms) after each event.
  logic [22:0] activity;

  always_ff @(posedge link_clock or posedge register_link_reset)
    if (register_link_reset)
      activity <= '0;
    else if (event_sent)
      activity <= '1;
    else if (activity != '0)
      activity <= activity - 23'd1;

  assign sending = activity != '0;

  // REGISTERS
  egress_registers registers (
    .ctrl_clock        (ctrl_clock),
    .ctrl_reset        (ctrl_reset),
    .ctrl_config_reset (ctrl_config_reset),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_read_data     (reg_read_data),
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .high_water_words  (high_water_words),
    .high_water_events (high_water_events),
    .high_water_clear  (high_water_clear),
    .overflow          (overflow),
    .link_clock        (link_clock),
    .link_reset        (register_link_reset),
    .event_sent        (event_sent),
    .training_started  (training_started),
    .training          (training),
    .train_request     (train_request)
  );

endmodule
