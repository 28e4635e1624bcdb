// Small three-clock design with one of each crossing cell, for the sign-off tool tests.
module crossing_case (
  input  logic       clock_a,        // 100 MHz pin
  input  logic       clock_b,        // 100 MHz pin
  input  logic       osc,            // 25 MHz pin, PLL reference for clock_c
  input  logic       reset_n,
  input  logic [3:0] data_pins,
  output logic [7:0] status
);

  // CLOCKS
  // VCO 600 MHz = 25 MHz x 24 / 1, CLKOP 600 / 12 = 50 MHz.
  logic clock_c;
  logic locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (2),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (12),
    .CLKOP_CPHASE (11),
    .CLKOP_FPHASE (0)
  ) pll (
    .CLKI         (osc),
    .CLKFB        (clock_c),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_c),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // RESETS
  logic reset_a;
  logic reset_b;
  logic reset_c;
  logic software_reset;  // domain a

  reset_sync reset_a_sync (.clock(clock_a), .reset_in(!reset_n), .reset_out(reset_a));
  reset_sync reset_b_sync (.clock(clock_b), .reset_in(!reset_n | software_reset), .reset_out(reset_b));
  reset_sync reset_c_sync (.clock(clock_c), .reset_in(!reset_n | !locked), .reset_out(reset_c));

  // DOMAIN A
  logic [3:0]  rising;
  logic [3:0]  falling;
  logic [15:0] count_a;
  logic        fifo_a_ready;
  logic [7:0]  setting_a;
  logic        setting_valid;

  for (genvar pin = 0; pin < 4; pin++) begin : capture
    IDDRX1F buffer (
      .D    (data_pins[pin]),
      .SCLK (clock_a),
      .RST  (1'b0),
      .Q0   (rising[pin]),
      .Q1   (falling[pin])
    );
  end

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) begin
      count_a <= '0;
      software_reset <= 1'b0;
    end else begin
      count_a <= count_a + {12'd0, rising ^ falling} + {15'd0, setting_valid};
      software_reset <= count_a == 16'hfff0 && fifo_a_ready;
    end

  // A TO B
  logic       fifo_b_valid;
  logic [7:0] fifo_b_data;
  logic       bit_b;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) small_fifo (
    .write_clock (clock_a),
    .write_reset (reset_a),
    .write_valid (count_a[0]),
    .write_ready (fifo_a_ready),
    .write_data  (count_a[11:4] ^ setting_a),
    .write_level (),
    .read_clock  (clock_b),
    .read_reset  (reset_b),
    .read_valid  (fifo_b_valid),
    .read_ready  (1'b1),
    .read_data   (fifo_b_data),
    .read_level  ()
  );

  sync_bit bit_sync (.clock(clock_b), .data_in(count_a[15]), .data_out(bit_b));

  // DOMAIN B
  logic [35:0] word_b;
  logic        word_b_ready;
  logic [7:0]  setting_b;
  logic        pulse_b;
  logic [1:0]  pins_b;
  logic        word_b_valid;

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      word_b <= '0;
      setting_b <= '0;
      pulse_b <= 1'b0;
      pins_b <= '0;
      word_b_valid <= 1'b0;
    end else begin
      word_b_valid <= fifo_b_valid;
      pins_b <= {setting_b[0], word_b_ready};
      if (fifo_b_valid)
        word_b <= {word_b[27:0], fifo_b_data};
      setting_b <= setting_b + {7'd0, bit_b};
      pulse_b <= fifo_b_valid && fifo_b_data == 8'h5a;
    end

`ifdef PLANT_UNSANCTIONED
  // A domain-a bit sampled straight into a domain-b register.
  logic stray_b;

  always_ff @(posedge clock_b)
    stray_b <= count_a[3] ^ pulse_b;
`endif

  // B TO A
  config_crossing #(.WIDTH(8)) setting_crossing (
    .control_clock (clock_b),
    .control_reset (reset_b),
    .control_value (setting_b),
    .reader_clock  (clock_a),
    .reader_reset  (reset_a),
    .reader_idle   (count_a[2:0] == 3'd0),
    .reader_value  (setting_a),
    .reader_valid  (setting_valid)
  );

  // B TO C
  logic        fifo_c_valid;
  logic [35:0] fifo_c_data;
  logic [31:0] pulse_count;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) block_fifo (
    .write_clock (clock_b),
    .write_reset (reset_b),
    .write_valid (word_b_valid),
    .write_ready (word_b_ready),
    .write_data  (word_b),
    .write_level (),
    .read_clock  (clock_c),
    .read_reset  (reset_c),
    .read_valid  (fifo_c_valid),
    .read_ready  (1'b1),
    .read_data   (fifo_c_data),
    .read_level  ()
  );

  count_crossing pulse_counter (
    .source_clock  (clock_b),
    .source_reset  (reset_b),
    .increment     (pulse_b),
    .control_clock (clock_c),
    .control_reset (reset_c),
    .count         (pulse_count)
  );

  // A TO C
  logic alarm_c;

  pulse_crossing alarm_crossing (
    .source_clock      (clock_a),
    .source_reset      (reset_a),
    .pulse_in          (count_a == 16'h1234),
    .destination_clock (clock_c),
    .destination_reset (reset_c),
    .pulse_out         (alarm_c)
  );

  // A TO C, FRAMES
  logic       frame_valid;
  logic [7:0] frame_data;

  async_frame_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) frame_fifo (
    .write_clock   (clock_a),
    .write_reset   (reset_a),
    .write_valid   (count_a[1]),
    .write_ready   (),
    .write_data    (count_a[9:2]),
    .write_last    (count_a[5:2] == 4'hf),
    .write_discard (1'b0),
    .read_clock    (clock_c),
    .read_reset    (reset_c),
    .read_valid    (frame_valid),
    .read_ready    (1'b1),
    .read_data     (frame_data),
    .read_last     (),
    .read_abort    ()
  );

  // DOMAIN C
  logic [7:0] total_c;

  // A AND B TO C, COUNTER BANK
  logic        bank_read;
  logic [31:0] bank_count;

  counter_bank #(.COUNTERS(3)) event_bank (
    .source_clock  ({clock_b, clock_a, clock_a}),
    .source_reset  ({reset_b, reset_a, reset_a}),
    .increment     ({pulse_b, count_a[4], rising[0]}),
    .control_clock (clock_c),
    .control_reset (reset_c),
    .read_enable   (bank_read),
    .read_index    (total_c[1:0]),
    .read_count    (bank_count)
  );

  always_ff @(posedge clock_c or posedge reset_c)
    if (reset_c) begin
      total_c <= '0;
      bank_read <= 1'b0;
    end else begin
      bank_read <= !bank_read && total_c[7];
      if (fifo_c_valid)
        total_c <= total_c ^ fifo_c_data[7:0] ^ fifo_c_data[35:28] ^ pulse_count[7:0] ^ {alarm_c, 7'd0}
                   ^ (frame_valid ? frame_data : 8'd0) ^ (bank_read ? bank_count[7:0] : 8'd0);
    end

  // OUTPUTS
  // Bit 0 leaves through an output DDR cell in domain b.
  logic [7:0] status_c;

  always_ff @(posedge clock_c)
    status_c <= total_c;

`ifdef PLANT_UNSANCTIONED
  assign status[7:1] = {status_c[7:2], stray_b ^ status_c[1]};
`else
  assign status[7:1] = status_c[7:1];
`endif

  logic unused;
  assign unused = status_c[0];

  ODDRX1F output_cell (
    .SCLK (clock_b),
    .RST  (1'b0),
    .D0   (pins_b[0]),
    .D1   (pins_b[1]),
    .Q    (status[0])
  );

endmodule
