// Small first-in first-out queue held in distributed RAM, read from a register.
module flattener_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      head,
  output logic [DEPTH_BITS:0]   free                  // places left in the storage, the head not counted
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] read_pointer;
  logic                stored;
  logic                refill;

  always_ff @(posedge clock)
    if (push)
      storage[write_pointer[DEPTH_BITS-1:0]] <= push_data;

  // HEAD REGISTER
  // The head is refilled from the storage when it is taken or empty, so that no reader sees the
  // distributed RAM's read path. An item pushed into an empty queue is offered a cycle later.
  assign stored = write_pointer != read_pointer;
  assign refill = pop || !valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (refill) begin
        valid <= stored;
        if (stored)
          read_pointer <= read_pointer + 1'b1;
      end
    end

  always_ff @(posedge clock)
    if (refill)
      head <= storage[read_pointer[DEPTH_BITS-1:0]];

  assign free = (DEPTH_BITS + 1)'(DEPTH) - (write_pointer - read_pointer);

endmodule
