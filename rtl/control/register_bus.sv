// Register bus master with its address decoder, one access at a time.
module register_bus
  import control_pkg::*;
#(
  parameter logic [SLAVES-1:0] PRESENT = '1   // a cleared bit makes the decoder answer that window itself
) (
  input  logic        clock,
  input  logic        reset,

  // MASTER PORT
  output logic        master_ready,
  input  logic        master_request,
  input  logic        master_write,
  input  logic [31:0] master_address,
  input  logic [31:0] master_write_data,
  output logic        master_done,
  output logic        master_timeout,
  output logic        master_error,     // the slave refused the access
  output logic [31:0] master_read_data,

  // SLAVE PORTS
  output logic [SLAVES-1:0]       slave_request,
  output logic                    slave_write,
  output logic [SLAVES-1:0][15:0] slave_address,
  output logic [31:0]             slave_write_data,
  input  logic [SLAVES-1:0]       slave_ack,
  input  logic [SLAVES-1:0]       slave_error,   // valid with slave_ack
  input  logic [SLAVES-1:0][31:0] slave_read_data
);

  // DECODE
  logic [SLAVES-1:0] hit;

  always_comb begin
    for (int s = 0; s < SLAVES; s++) begin
      hit[s] = (master_address & ~(window_size(s) - 32'd1)) == window_base(s);
      slave_address[s] = master_address[15:0] & 16'(window_size(s) - 32'd1);
    end
  end

  // The request passes through the decoder in the cycle it is made, so a
  // slave that acknowledges in the next cycle completes an access every two
  // cycles. The master must hold address and data until done.
  wire accepted = master_request && master_ready;

  assign slave_request    = {SLAVES{accepted}} & hit & PRESENT;
  assign slave_write      = master_write;
  assign slave_write_data = master_write_data;

  // ACCESS TRACKING
  logic [SLAVES-1:0] selected;
  logic              busy;
  logic              local_ack;
  logic [7:0]        elapsed;
  logic [8:0]        holdoff;

  // Waiting 256 cycles after reset lets a slave that was mid-access finish
  // before the first new request.
  assign master_ready = holdoff[8] && !busy;

  wire acknowledged = busy && (|(slave_ack & selected & PRESENT) || local_ack);
  wire refused      = busy && |(slave_ack & slave_error & selected & PRESENT);
  wire expired      = busy && !acknowledged && elapsed == 8'(BUS_TIMEOUT - 1);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy      <= 1'b0;
      selected  <= '0;
      local_ack <= 1'b0;
      elapsed   <= '0;
      holdoff   <= '0;
    end else begin
      if (!holdoff[8])
        holdoff <= holdoff + 9'd1;

      local_ack <= 1'b0;
      if (accepted) begin
        busy      <= 1'b1;
        selected  <= hit;
        local_ack <= |(hit & ~PRESENT);
        elapsed   <= '0;
      end else if (busy) begin
        elapsed <= elapsed + 8'd1;
        if (acknowledged || expired)
          busy <= 1'b0;
      end
    end
  end

  // RETURN PATH
  always_comb begin
    master_read_data = '0;
    for (int s = 0; s < SLAVES; s++)
      if (selected[s] && PRESENT[s])
        master_read_data |= slave_read_data[s];
  end

  assign master_done    = acknowledged || expired;
  assign master_timeout = expired;
  assign master_error   = refused;

endmodule
