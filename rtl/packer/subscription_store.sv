// Subscription ID banks and their change request, written on the control clock and read by the core.
module subscription_store #(
  parameter int CAPACITY = 8
) (
  // CONTROL SIDE
  input  logic                          control_clock,
  input  logic                          control_reset,    // board reset and loss of lock only
  input  logic                          id_write,         // into the shadow bank
  input  logic [$clog2(CAPACITY)-1:0]   id_slot,
  input  logic [31:0]                   id_value,
  input  logic                          count_write,      // into the shadow bank
  input  logic [$clog2(CAPACITY+1)-1:0] count_value,
  input  logic                          change_write,     // flips the request
  input  logic                          change_enable,
  input  logic                          change_swap,
  output logic                          wanted_enable,
  output logic                          wanted_bank,
  output logic [$clog2(CAPACITY+1)-1:0] bank_count [2],
  output logic                          change_pending,

  // CORE SIDE
  input  logic                          clock,
  input  logic                          answer,
  output logic                          request_seen,
  input  logic                          read_bank,
  input  logic [$clog2(CAPACITY)-1:0]   read_slot,
  output logic [31:0]                   read_id
);

  // WANTED STATE AND REQUEST
  // A change holds the wanted values still from the request until the answer
  // comes back, so the core can read them without a synchronizer.
  logic request;
  logic answer_seen;

  initial begin
    wanted_enable = 1'b0;
    wanted_bank   = 1'b0;
    request       = 1'b0;
  end

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      wanted_enable <= 1'b0;
      wanted_bank   <= 1'b0;
      request       <= 1'b0;
      bank_count[0] <= '0;
      bank_count[1] <= '0;
    end else begin
      if (change_write) begin
        wanted_enable <= change_enable;
        wanted_bank   <= wanted_bank ^ change_swap;
        request       <= !request;
      end
      if (count_write)
        bank_count[!wanted_bank] <= count_value;
    end

  assign change_pending = request != answer_seen;

  sync_bit request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_bit answer_sync (
    .clock    (control_clock),
    .data_in  (answer),
    .data_out (answer_seen)
  );

  // ID RAM
  // Bank b, slot s sits at {b, s}. The core reads only the active bank, which
  // the control side never writes.
  logic [31:0] ids [2 * CAPACITY];

  always_ff @(posedge control_clock)
    if (id_write)
      ids[{!wanted_bank, id_slot}] <= id_value;

  assign read_id = ids[{read_bank, read_slot}];

endmodule
