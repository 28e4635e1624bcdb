// Burst buffer and framer of one egress link, without the I/O cells and registers.
module egress_datapath (
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [71:0] event_word,

  input  logic        link_clock,
  input  logic        link_reset,
  input  logic        train_request,
  output logic [31:0] link_word,
  output logic        event_sent,
  output logic        training_started,
  output logic        training,

  input  logic        high_water_clear,
  output logic [11:0] high_water_words,
  output logic [8:0]  high_water_events,
  output logic        overflow
);

  // LINK RESET COPIES
  // The buffer and the framer each take the link reset through a synchronizer
  // of their own, placed beside the flops it resets.
  logic buffer_reset;
  logic framer_reset;

  reset_sync buffer_reset_copy (
    .clock     (link_clock),
    .reset_in  (link_reset),
    .reset_out (buffer_reset)
  );

  reset_sync framer_reset_copy (
    .clock     (link_clock),
    .reset_in  (link_reset),
    .reset_out (framer_reset)
  );

  // BUFFER AND FRAMER
  logic        read_valid;
  logic        read_ready;
  logic [71:0] read_data;
  logic        drop_copy;

  egress_buffer buffer (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_word        (event_word),
    .link_clock        (link_clock),
    .link_reset        (buffer_reset),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_data         (read_data),
    .drop_copy         (drop_copy),
    .high_water_clear  (high_water_clear),
    .high_water_words  (high_water_words),
    .high_water_events (high_water_events),
    .overflow          (overflow)
  );

  egress_framer framer (
    .clock            (link_clock),
    .reset            (framer_reset),
    .drop_copy        (drop_copy),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .train_request    (train_request),
    .link_word        (link_word),
    .event_sent       (event_sent),
    .training_started (training_started),
    .training         (training)
  );

endmodule
