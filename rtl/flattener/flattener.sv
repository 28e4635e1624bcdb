// Nested group flattener of one channel: packet buffer, walker, parent stack and extractor.
module flattener
  import flattener_pkg::*;
#(
  parameter bit CHANNEL = 1'b0,
  parameter int DESCRIPTOR_READ_LATENCY = 2
) (
  input  logic         clock,
  input  logic         reset,

  // PACKET STREAM
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [71:0]  in_beat,

  // DESCRIPTOR LOOKUP
  output logic         lookup_request,
  output logic [15:0]  lookup_template,
  output logic [15:0]  lookup_schema,
  input  logic         lookup_done,
  input  logic         lookup_known,
  input  logic [10:0]  lookup_address,
  input  logic [3:0]   lookup_group_count,
  input  logic [15:0]  lookup_root_bound,
  input  logic [10:0]  lookup_root_field_address,
  input  logic [3:0]   lookup_root_field_count,
  input  logic         lookup_bank,

  // DESCRIPTOR READ PORTS
  output logic         walker_read_enable,
  output logic [9:0]   walker_read_pair,
  input  logic [63:0]  walker_read_data,
  output logic         extractor_read_enable,
  output logic [9:0]   extractor_read_pair,
  input  logic [63:0]  extractor_read_data,

  // DESCRIPTOR SWAP
  input  logic         swap_pending,
  output logic         swap_grant,
  input  logic         swap_done,
  input  logic         swap_bank,
  input  logic [31:0]  swap_count,

  // RAW EVENT BEATS
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_header,
  output logic [1:0]   out_field_valid,
  output logic [7:0]   out_field_index,
  output logic [127:0] out_field_raw,
  output logic [1:0]   out_field_absent,
  output logic [63:0]  out_field_spec,
  output logic [63:0]  out_control,

  // COUNTER PULSES AND STATUS
  output logic         count_message,
  output logic         count_unknown_template,
  output logic         count_message_error,
  output logic         count_data_event,
  output logic         count_control_event,
  output logic         count_void,
  output logic         count_replacement,
  output logic         busy
);

  // PACKET BUFFER
  // Four copies share the write port: the walker, two extractor field slots and the compare of a kept copy.
  // The walker and the compare read one word a cycle, and each extractor slot a pair of words. Bytes
  // count as available only cycles after their write, so no reader uses a word in the cycle it is
  // written, and the RAMs need no read-during-write order.
  logic         buffer_write_enable;
  logic [9:0]   buffer_write_word;
  logic [63:0]  buffer_write_data;
  logic [9:0]   walker_word;
  logic [63:0]  walker_data;
  logic [9:0]   compare_word;
  logic [63:0]  compare_data;
  logic         extractor_window_enable;
  logic [9:0]   extractor_word [2];
  logic [127:0] extractor_window [2];

  block_ram #(.WIDTH(64), .DEPTH(1024)) walker_copy (
    .write_clock(clock),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_word),
    .write_data(buffer_write_data),
    .read_clock(clock),
    .read_enable(1'b1),
    .read_address(walker_word),
    .output_enable(1'b1),
    .output_reset(1'b0),
    .read_data(walker_data)
  );

  block_ram #(.WIDTH(64), .DEPTH(1024)) compare_copy (
    .write_clock(clock),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_word),
    .write_data(buffer_write_data),
    .read_clock(clock),
    .read_enable(1'b1),
    .read_address(compare_word),
    .output_enable(1'b1),
    .output_reset(1'b0),
    .read_data(compare_data)
  );

  for (genvar j = 0; j < 2; j++) begin : extractor_copy
    flattener_window_ram copy (
      .clock,
      .write_enable(buffer_write_enable),
      .write_word(buffer_write_word),
      .write_data(buffer_write_data),
      .read_enable(extractor_window_enable),
      .read_word(extractor_word[j]),
      .read_window(extractor_window[j])
    );
  end

  // STREAM INTAKE
  logic                 item_push;
  stream_item_t         item;
  logic                 item_pop;
  logic                 item_valid;
  stream_item_t         item_head;
  logic [4:0]           item_free;
  logic [SLOT_BITS-1:0] walker_slot;
  slot_view_t           walker_view;
  logic [SLOT_BITS-1:0] extractor_slot;
  slot_view_t           extractor_view;
  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_slot;
  logic                 writer_idle;

  flattener_writer writer (
    .clock,
    .reset,
    .in_valid,
    .in_ready,
    .in_beat,
    .buffer_write_enable,
    .buffer_write_word,
    .buffer_write_data,
    .compare_read_word(compare_word),
    .compare_read_data(compare_data),
    .item_push,
    .item,
    .item_free,
    .walker_slot,
    .walker_view,
    .extractor_slot,
    .extractor_view,
    .release_valid,
    .release_slot,
    .idle(writer_idle)
  );

  flattener_fifo #(.WIDTH($bits(stream_item_t)), .DEPTH_BITS(4)) item_queue (
    .clock,
    .reset,
    .push(item_push),
    .push_data(item),
    .pop(item_pop),
    .valid(item_valid),
    .head(item_head),
    .free(item_free)
  );

  // WALKER
  logic        queue_push;
  queue_item_t queue_item;
  logic        queue_pop;
  logic        queue_valid;
  queue_item_t queue_head;
  logic [4:0]  queue_free;
  logic        walker_idle;
  logic        extractor_idle;

  flattener_walker #(.DESCRIPTOR_READ_LATENCY(DESCRIPTOR_READ_LATENCY)) walker (
    .clock,
    .reset,
    .item_valid,
    .item(item_head),
    .item_pop,
    .slot(walker_slot),
    .view(walker_view),
    .buffer_read_word(walker_word),
    .buffer_read_data(walker_data),
    .lookup_request,
    .lookup_template,
    .lookup_schema,
    .lookup_done,
    .lookup_known,
    .lookup_address,
    .lookup_group_count,
    .lookup_root_bound,
    .lookup_root_field_address,
    .lookup_root_field_count,
    .lookup_bank,
    .walker_read_enable,
    .walker_read_pair,
    .walker_read_data,
    .queue_push,
    .queue_item,
    .queue_free,
    .swap_pending,
    .swap_grant,
    .swap_done,
    .swap_bank,
    .swap_count,
    .extractor_idle,
    .count_message,
    .count_unknown_template,
    .count_replacement,
    .idle(walker_idle)
  );

  flattener_fifo #(.WIDTH($bits(queue_item_t)), .DEPTH_BITS(4)) run_queue (
    .clock,
    .reset,
    .push(queue_push),
    .push_data(queue_item),
    .pop(queue_pop),
    .valid(queue_valid),
    .head(queue_head),
    .free(queue_free)
  );

  // EXTRACTOR
  flattener_extractor #(.CHANNEL(CHANNEL), .DESCRIPTOR_READ_LATENCY(DESCRIPTOR_READ_LATENCY)) extractor (
    .clock,
    .reset,
    .queue_valid,
    .queue_head,
    .queue_pop,
    .slot(extractor_slot),
    .view(extractor_view),
    .release_valid,
    .release_slot,
    .extractor_read_enable,
    .extractor_read_pair,
    .extractor_read_data,
    .window_enable(extractor_window_enable),
    .window_word(extractor_word),
    .window(extractor_window),
    .out_valid,
    .out_ready,
    .out_last,
    .out_header,
    .out_field_valid,
    .out_field_index,
    .out_field_raw,
    .out_field_absent,
    .out_field_spec,
    .out_control,
    .count_data_event,
    .count_control_event,
    .count_void,
    .count_message_error,
    .idle(extractor_idle)
  );

  assign busy = !(writer_idle && walker_idle && extractor_idle && !item_valid && !queue_valid
                  && item_free == 5'd16 && queue_free == 5'd16);

endmodule
