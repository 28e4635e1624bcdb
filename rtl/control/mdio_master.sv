// Clause 22 MDIO master driven by one command at a time.
module mdio_master #(
  // Control cycles per MDC period. 20 would sit exactly on the 400 ns minimum of clause 22, which an
  // oscillator running fast undercuts, so 22 (440 ns, 2.27 MHz) is used.
  parameter int DIVIDER = 22
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        board_reset,   // clears the status only, which a control reset keeps

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        no_response,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_output_enable,
  input  logic        mdio_in
);

  localparam int HALF = DIVIDER / 2;
  localparam int FRAME_BITS = 64;
  localparam int RELEASE_BIT = 46;   // first turnaround bit of a read

  logic [$clog2(DIVIDER)-1:0] phase;
  logic [6:0]                 bit_number;
  logic [FRAME_BITS-1:0]      shift;
  logic                       reading;
  logic                       mdio_sync;
  logic [15:0]                read_shift;
  logic                       silent;      // turnaround bit seen high
  logic                       frame_done;

  sync_bit synchronizer (.clock, .data_in(mdio_in), .data_out(mdio_sync));

  // Output bits change with the falling edge of MDC and are sampled by the
  // PHY on the rising edge, half a period later. Input bits are taken at the
  // rising edge from the synchronizer, which shows the pin two cycles earlier,
  // still after the PHY's 300 ns output delay.
  wire bit_end = phase == ($bits(phase))'(DIVIDER - 1);
  wire rising  = phase == ($bits(phase))'(HALF - 1);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy               <= 1'b0;
      phase              <= '0;
      bit_number         <= '0;
      shift              <= '0;
      reading            <= 1'b0;
      read_shift         <= '0;
      silent             <= 1'b0;
      mdc                <= 1'b0;
      mdio_out           <= 1'b1;
      mdio_output_enable <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start) begin
        busy               <= 1'b1;
        phase              <= '0;
        bit_number         <= '0;
        reading            <= !write;
        shift              <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10,
                               phy_address, register_address, 2'b10, write ? write_data : 16'h0000};
        mdio_out           <= 1'b1;
        mdio_output_enable <= 1'b1;
      end
    end else begin
      phase <= bit_end ? '0 : phase + 1'b1;

      if (rising && bit_number < 7'(FRAME_BITS)) begin
        mdc <= 1'b1;
        if (reading && bit_number == 7'(RELEASE_BIT + 1))
          silent <= mdio_sync;
        if (reading && bit_number > 7'(RELEASE_BIT + 1))
          read_shift <= {read_shift[14:0], mdio_sync};
      end

      // one idle period with MDIO released closes the frame
      if (bit_end) begin
        mdc        <= 1'b0;
        bit_number <= bit_number + 7'd1;
        shift      <= {shift[FRAME_BITS-2:0], 1'b1};
        mdio_out   <= shift[FRAME_BITS-2];
        if (bit_number + 7'd1 >= 7'(FRAME_BITS) ||
            (reading && bit_number + 7'd1 >= 7'(RELEASE_BIT)))
          mdio_output_enable <= 1'b0;
        if (bit_number == 7'(FRAME_BITS))
          busy <= 1'b0;
      end
    end
  end

  // STATUS
  // The status changes only when a read frame is complete, so it never shows a half-shifted value.
  assign frame_done = busy && bit_end && bit_number == 7'(FRAME_BITS);

  always_ff @(posedge clock or posedge board_reset)
    if (board_reset) begin
      read_data   <= '0;
      no_response <= 1'b0;
    end else if (frame_done && reading) begin
      read_data   <= read_shift;
      no_response <= silent;
    end

endmodule
